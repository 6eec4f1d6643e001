module scan_shift_tb #(
  parameter int CYCLES = 1024
);

`ifdef SCAN_SHIFT_TOP
  localparam int CHAINS = 6;
`else
  localparam int CHAINS = 1;
`endif

  logic              clock = 1'b0;
  logic              reg_enable = 1'b0;
  logic              reg_clock;
  logic [CHAINS-1:0] shifts;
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
    .clk_reg    (reg_clock),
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

  // shift clock, 25 MHz
  always #20 clock = ~clock;

  // clk_reg pulses on every other clk_core edge, so that a chain which
  // mixes the two domains drops or repeats bits
  assign reg_clock = clock & reg_enable;

`ifdef SCAN_SHIFT_TOP
  assign shifts = {reg_enable, 5'b11111};
`else
  assign shifts = 1'b1;
`endif

  // scan_in changes on the falling edge and scan_out is read just before
  // the next rising one, so a chain of n registers reads back n cycles late
  initial begin
    $readmemb("pattern.mem", pattern);
    trace = $fopen("trace.txt", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      scan_in = pattern[cycle];
      reg_enable = cycle[0];
      #19;
      $fdisplay(trace, "%b %b %b", scan_in, scan_out, shifts);
    end
    $fclose(trace);
    $finish;
  end

endmodule
