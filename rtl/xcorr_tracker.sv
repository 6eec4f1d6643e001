module xcorr_tracker
  import xcorr_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    pass_load,
  input  logic                    pass_written,
  input  logic                    pass_restart,
  input  logic [15:0]             pass_number,
  input  logic [1:0]              pass_set,
  input  logic                    sum_valid,
  input  logic [3:0]              sum_direction,
  input  logic signed [SUM_W-1:0] sum,
  input  logic [7:0]              threshold_k,
  input  logic [3:0]              avg_shift,
  input  logic [15:0]             dir_mask,
  input  logic [15:0]             warmup,
  output logic [15:0]             warmup_left,
  output logic                    fire_next,
  output logic                    trg_valid,
  output logic                    trg_fire,
  output logic [15:0]             trg_window,
  output logic [5:0]              trg_dir,
  output logic [17:0]             trg_excess
);

  // statistics carry 8 fraction bits
  localparam int STAT_W = SUM_W + 8;
  localparam int DELTA_W = STAT_W + 1;
  localparam int SPREAD_W = STAT_W + 2;
  localparam int PRODUCT_W = STAT_W + 8;
  localparam int LIMIT_W = STAT_W + 6;
  localparam int DIFF_W = LIMIT_W + 1;
  localparam int EXCESS_W = DIFF_W - 8;
  localparam logic signed [EXCESS_W-1:0] EXCESS_MAX = EXCESS_W'(131071);
  localparam logic signed [EXCESS_W-1:0] EXCESS_MIN = -EXCESS_W'(131072);

  // restart and warm-up per pass
  logic        restart_pending;
  logic        restart_now;
  logic [15:0] warmup_start;
  logic        pass_clk;
  logic        pass_decide;
  logic        pass_zero;
  logic        pass_enabled;
  logic [15:0] pass_window;
  logic [1:0]  pass_table;

  assign restart_now = restart_pending || pass_restart;
  assign warmup_start = restart_now ? warmup : warmup_left;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      restart_pending <= 1'b1;
      warmup_left <= '0;
    end else if (pass_load) begin
      restart_pending <= restart_now && !pass_written;
      if (pass_written)
        warmup_left <= warmup_start - 16'(warmup_start != '0);
    end
  end

  xcorr_clkgate u_pass_gate (
    .clk     (clk_core),
    .en      (pass_load),
    .test_en (test_mode),
    .gclk    (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    pass_decide <= pass_written;
    pass_zero <= pass_written && restart_now;
    pass_enabled <= warmup_start == '0;
    pass_window <= pass_number;
    pass_table <= pass_set;
  end

  // The pass flags are copied when direction 0 enters stage 1, because the
  // next pass reloads them before the last record of this one.
  logic        first;
  logic        record_clk;
  logic        record_decide;
  logic        record_zero;
  logic        record_enabled;
  logic [15:0] record_window;
  logic [1:0]  record_table;

  assign first = sum_valid && sum_direction == '0;

  xcorr_clkgate u_record_gate (
    .clk     (clk_core),
    .en      (first),
    .test_en (test_mode),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_decide <= pass_decide;
    record_zero <= pass_zero;
    record_enabled <= pass_enabled;
    record_window <= pass_window;
    record_table <= pass_table;
  end

  // statistics of the 16 directions
  logic signed [STAT_W-1:0] mean [DIRECTIONS];
  logic        [STAT_W-1:0] deviation [DIRECTIONS];

  // stage 1: statistics of the direction
  logic                     decide;
  logic                     zero;
  logic                     stage1_clk;
  logic                     valid1;
  logic [3:0]               direction1;
  logic signed [STAT_W-1:0] x1;
  logic signed [STAT_W-1:0] mean1;
  logic        [STAT_W-1:0] deviation1;

  assign decide = first ? pass_decide : record_decide;
  assign zero = first ? pass_zero : record_zero;

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      valid1 <= 1'b0;
    else
      valid1 <= sum_valid && decide;
  end

  xcorr_clkgate u_stage1_gate (
    .clk     (clk_core),
    .en      (sum_valid),
    .test_en (test_mode),
    .gclk    (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    direction1 <= sum_direction;
    x1 <= {sum, 8'd0};
    mean1 <= zero ? '0 : mean[sum_direction];
    deviation1 <= zero ? '0 : deviation[sum_direction];
  end

  // stage 2: x - m and K * a
  logic                      valid2;
  logic [3:0]                direction2;
  logic signed [STAT_W-1:0]  x2;
  logic signed [STAT_W-1:0]  mean2;
  logic        [STAT_W-1:0]  deviation2;
  logic signed [DELTA_W-1:0] delta2;
  logic [PRODUCT_W-1:0]      spread2;

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      valid2 <= 1'b0;
    else
      valid2 <= valid1;
  end

  always_ff @(posedge clk_core) begin
    direction2 <= direction1;
    x2 <= x1;
    mean2 <= mean1;
    deviation2 <= deviation1;
    delta2 <= DELTA_W'(x1) - DELTA_W'(mean1);
    spread2 <= PRODUCT_W'(threshold_k) * PRODUCT_W'(deviation1);
  end

  // stage 3: threshold, new mean, |x - m| - a
  logic signed [DELTA_W-1:0]  delta_step;
  logic signed [SPREAD_W-1:0] delta_wide;
  logic signed [SPREAD_W-1:0] deviation_wide;
  logic                       valid3;
  logic [3:0]                 direction3;
  logic signed [STAT_W-1:0]   x3;
  logic        [STAT_W-1:0]   deviation3;
  logic [3:0]                 shift3;
  logic signed [LIMIT_W-1:0]  limit3;
  logic signed [STAT_W-1:0]   mean3;
  logic signed [DELTA_W-1:0]  delta_step3;
  logic signed [SPREAD_W-1:0] error3;

  assign delta_step = delta2 >>> avg_shift;
  assign delta_wide = SPREAD_W'(delta2);
  assign deviation_wide = SPREAD_W'(signed'({1'b0, deviation2}));

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      valid3 <= 1'b0;
    else
      valid3 <= valid2;
  end

  always_ff @(posedge clk_core) begin
    direction3 <= direction2;
    x3 <= x2;
    deviation3 <= deviation2;
    shift3 <= avg_shift;
    limit3 <= LIMIT_W'(mean2) + signed'(LIMIT_W'(spread2 >> 4));
    mean3 <= mean2;
    delta_step3 <= delta_step;
    if (delta2 < 0)
      error3 <= -(delta_wide + deviation_wide);
    else
      error3 <= delta_wide - deviation_wide;
  end

  // stage 4: decision and x - t
  // DIR_MASK is read here: a masked direction is decided, recorded and
  // updated as any other, but never fires.
  logic                     valid4;
  logic [3:0]               direction4;
  logic                     fire4;
  logic signed [DIFF_W-1:0] diff4;

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      valid4 <= 1'b0;
    else
      valid4 <= valid3;
  end

  always_ff @(posedge clk_core) begin
    direction4 <= direction3;
    fire4 <= record_enabled && !dir_mask[direction3] && LIMIT_W'(x3) > limit3;
    diff4 <= DIFF_W'(x3) - DIFF_W'(limit3);
  end

  assign fire_next = valid4 && fire4;

  // new statistics at stage 4
  // A direction is read again only in the next pass, 64 cycles on, so the
  // update is written one cycle after the decision to split shift and add.
  logic signed [STAT_W-1:0]   mean_next4;
  logic        [STAT_W-1:0]   deviation4;
  logic signed [SPREAD_W-1:0] error_step4;
  logic        [STAT_W-1:0]   deviation_next;

  always_ff @(posedge clk_core) begin
    mean_next4 <= STAT_W'(DELTA_W'(mean3) + delta_step3);
    deviation4 <= deviation3;
    error_step4 <= error3 >>> shift3;
  end

  assign deviation_next = STAT_W'(SPREAD_W'(signed'({1'b0, deviation4})) + error_step4);

  // statistics written at stage 5, one clock gate per direction
  for (genvar d = 0; d < DIRECTIONS; d++) begin : g_direction
    logic                     stat_clk;
    logic signed [STAT_W-1:0] mean_kept;
    logic        [STAT_W-1:0] deviation_kept;

    xcorr_clkgate u_stat_gate (
      .clk     (clk_core),
      .en      (valid4 && direction4 == 4'(d)),
      .test_en (test_mode),
      .gclk    (stat_clk)
    );

    always_ff @(posedge stat_clk) begin
      mean_kept <= mean_next4;
      deviation_kept <= deviation_next;
    end

    assign mean[d] = mean_kept;
    assign deviation[d] = deviation_kept;
  end

  // record output register
  logic signed [EXCESS_W-1:0] excess;
  logic signed [17:0]         excess_sat;

  assign excess = EXCESS_W'(diff4 >>> 8);

  always_comb begin
    if (excess > EXCESS_MAX)
      excess_sat = 18'sd131071;
    else if (excess < EXCESS_MIN)
      excess_sat = -18'sd131072;
    else
      excess_sat = 18'(excess);
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || !valid4) begin
      trg_valid <= 1'b0;
      trg_fire <= 1'b0;
      trg_window <= '0;
      trg_dir <= '0;
      trg_excess <= '0;
    end else begin
      trg_valid <= 1'b1;
      trg_fire <= fire4;
      trg_window <= record_window;
      trg_dir <= {record_table, direction4};
      trg_excess <= excess_sat;
    end
  end

endmodule
