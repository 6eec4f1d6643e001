module scan_shift_tb #(
  parameter int CYCLES = 1024
);

`ifdef SCAN_SHIFT_TOP
  localparam int CHAINS = 6;
`else
  localparam int CHAINS = 1;
`endif

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  int                trace;

`ifdef SCAN_SHIFT_TOP
  xcorr_top dut (
    .clk_core   (clock),
    .rst_core_n (1'b1),
    .smp_data   (32'd0),
    .smp_win    (1'b0),
    .clk_reg    (clock),
    .rst_reg_n  (1'b1),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (16'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (),
    .reg_rdata  (),
    .trg_valid  (),
    .trg_fire   (),
    .trg_window (),
    .trg_dir    (),
    .trg_excess (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  xcorr_corr dut (
    .clk_core   (clock),
    .rst_core_n (1'b1),
    .smp_data   (32'd0),
    .smp_win    (1'b0),
    .acc_data   (),
    .acc_valid  (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // both clocks shift together at 25 MHz
  always #20 clock = ~clock;

  // scan_in changes on the falling edge and scan_out is read just before
  // the next rising one, so a chain of n registers reads back n cycles late
  initial begin
    $readmemb("pattern.mem", pattern);
    trace = $fopen("trace.txt", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      scan_in = pattern[cycle];
      #19;
      $fdisplay(trace, "%b %b", scan_in, scan_out);
    end
    $fclose(trace);
    $finish;
  end

endmodule
