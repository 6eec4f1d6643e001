module xcorr_regport (
  input  logic        clk_reg,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  // The acknowledge synchronizer is cleared by the core reset alone, so a
  // reset of this domain never shows a low acknowledge from the core. Held
  // clear from the start of a core reset until two clk_reg edges after its
  // release, it passes no acknowledge from before the reset, and the core
  // carries the held request out again from the start.
  logic acknowledge_seen;
  logic acknowledge_low;

  xcorr_sync u_acknowledge_sync (
    .clk   (clk_reg),
    .rst_n (core_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // handshake
  logic raise;
  logic finish;
  logic release_ack;

  assign raise = reg_req && !request && !reg_ack && !acknowledge_seen && acknowledge_low;
  assign finish = request && acknowledge_seen;
  assign release_ack = reg_ack && !reg_req;

  always_ff @(posedge clk_reg) begin
    if (!rst_n) begin
      acknowledge_low <= 1'b0;
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      acknowledge_low <= !acknowledge_seen;
      if (raise)
        request <= 1'b1;
      else if (finish)
        request <= 1'b0;
      if (finish)
        reg_ack <= 1'b1;
      else if (release_ack)
        reg_ack <= 1'b0;
    end
  end

  // held for the core, loaded only when a request is raised and never reset
  logic hold_clk;

  xcorr_clkgate u_hold_gate (
    .clk     (clk_reg),
    .en      (raise),
    .test_en (test_mode),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    request_write <= reg_we;
    request_addr <= reg_addr;
    request_data <= reg_wdata;
  end

  // read data, zero while the acknowledge is low
  logic rdata_clk;

  xcorr_clkgate u_rdata_gate (
    .clk     (clk_reg),
    .en      (finish || release_ack || !rst_n),
    .test_en (test_mode),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n || !finish)
      reg_rdata <= '0;
    else
      reg_rdata <= read_data;
  end

endmodule
