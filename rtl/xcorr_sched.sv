module xcorr_sched
  import xcorr_pkg::*;
(
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             win_first,
  input  logic             win_last,
  input  logic [1:0]       set,
  input  logic [27:0]      pair_mask,
  input  logic             freeze,
  input  logic             config_change,
  input  logic             table_busy,
  input  logic             written_clear,
  input  logic [2:0]       clear_slot,
  output logic             pass_start,
  output logic             write_enable,
  output logic [2:0]       write_slot,
  output logic [1:0]       window_set,
  output logic [27:0]      window_mask,
  output logic [15:0]      window_number,
  output logic             window_restart,
  output logic [SLOTS-1:0] written,
  output logic [15:0]      window_count,
  output logic [15:0]      last_written,
  output logic             last_valid,
  output logic             engine_active,
  output logic [1:0]       set_in_use,
  output logic [3:0]       set_pending,
  output logic             frozen
);

  // The countdown is loaded at the edge after a window's last sample and
  // stands at 3, 2 and 1 in the cycles before the pass start (A0 - 3), the
  // first table read (A0 - 2) and the last bank write (A0 - 1).
  localparam int LEAD = 8 + HALF + UNLOAD;

  // restart flag
  // A change that lands at a window's first edge belongs to the next window.
  logic change_seen;
  logic dirty;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      change_seen <= 1'b0;
      dirty <= 1'b0;
    end else begin
      change_seen <= config_change;
      if (win_first)
        dirty <= config_change || change_seen;
      else
        dirty <= dirty || config_change;
    end
  end

  // Tag of the window in the input register. The window's first edge is only
  // known one cycle later, so the tag follows the registers every cycle until
  // then and holds from the cycle after that edge to the window's last edge.
  logic        sampling;
  logic        holding;
  logic        tag_follow;
  logic        tag_clk;
  logic [1:0]  input_set;
  logic [27:0] input_mask;
  logic        input_enable;
  logic        input_restart;
  logic [15:0] input_number;

  assign sampling = holding || win_first;
  assign tag_follow = !sampling || win_last;

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      holding <= 1'b0;
    else if (win_first)
      holding <= 1'b1;
    else if (win_last)
      holding <= 1'b0;
  end

  xcorr_clkgate u_tag_gate (
    .clk     (clk_core),
    .en      (tag_follow),
    .test_en (test_mode),
    .gclk    (tag_clk)
  );

  // written run
  // A freeze stops the bank writes only once eight windows in a row have
  // been written since the last release or core reset, so that the slots
  // hold eight consecutive windows whenever FROZEN is set.
  logic       freeze_last;
  logic [3:0] run_length;
  logic       filled;

  assign filled = run_length[3];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      freeze_last <= 1'b0;
      run_length <= '0;
    end else begin
      freeze_last <= freeze;
      if (freeze_last && !freeze)
        run_length <= 4'(win_first && input_enable);
      else if (win_first && input_enable && !filled)
        run_length <= run_length + 1'b1;
    end
  end

  always_ff @(posedge tag_clk) begin
    input_set <= set;
    input_mask <= pair_mask;
    input_enable <= !freeze || !filled;
    input_restart <= dirty;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      window_count <= '0;
    else if (win_first)
      window_count <= window_count + 1'b1;
  end

  always_ff @(posedge clk_core) begin
    if (win_first)
      input_number <= window_count;
  end

  // tag of the window being unloaded and written
  logic window_clk;
  logic writing;
  logic waiting;

  xcorr_clkgate u_window_gate (
    .clk     (clk_core),
    .en      (win_last),
    .test_en (test_mode),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_set <= input_set;
    window_mask <= input_mask;
    window_number <= input_number;
    window_restart <= input_restart;
    write_enable <= input_enable;
  end

  assign write_slot = window_number[2:0];

  // countdown to the engine pass
  logic [5:0] lead;

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      lead <= '0;
    else if (win_last)
      lead <= 6'(LEAD);
    else if (lead != '0)
      lead <= lead - 1'b1;
  end

  assign pass_start = lead == 6'd3;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      writing <= 1'b0;
      waiting <= 1'b0;
    end else begin
      if (win_last)
        writing <= 1'b1;
      else if (lead == 6'd1)
        writing <= 1'b0;
      if (win_last)
        waiting <= 1'b1;
      else if (lead == 6'd2)
        waiting <= 1'b0;
    end
  end

  // written flags
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    always_ff @(posedge clk_core) begin
      if (!rst_n)
        written[s] <= 1'b0;
      else if (lead == 6'd1 && write_enable && write_slot == 3'(s))
        written[s] <= 1'b1;
      else if (written_clear && clear_slot == 3'(s))
        written[s] <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      last_written <= '0;
      last_valid <= 1'b0;
    end else if (lead == 6'd1 && write_enable) begin
      last_written <= window_number;
      last_valid <= 1'b1;
    end
  end

  assign frozen = freeze && filled && !(sampling && input_enable) && !(writing && write_enable);

  // set in use and pending sets
  logic [1:0] use_set;

  assign engine_active = sampling || waiting || table_busy;
  assign set_in_use = engine_active ? use_set : set;

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      use_set <= '0;
    else if (!engine_active)
      use_set <= set;
    else if (lead == 6'd2)
      use_set <= window_set;
  end

  for (genvar x = 0; x < 4; x++) begin : g_pending
    assign set_pending[x] = set_in_use != 2'(x)
      && (set == 2'(x) || (sampling && input_set == 2'(x)) || (waiting && window_set == 2'(x)));
  end

endmodule
