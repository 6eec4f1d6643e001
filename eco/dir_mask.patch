diff --git a/doc/interface.rst b/doc/interface.rst
index 5e290fd..8d1e79e 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -88,6 +88,8 @@ Address  Name            Access  Reset        Fields
 0x04     THRESHOLD_K     RW      0x40         [7:0] K, unsigned, 4 fraction bits
 0x05     AVG_SHIFT       RW      4            [3:0] averaging shift of the statistics
 0x06     WARMUP          RW      16           [15:0] warm-up windows after a restart
+0x07     DIR_MASK        RW      0            [15:0] bit d keeps direction d of the set in use from firing
+                                              (from release 1.1)
 0x08     STATUS          RO/W1C  0            [0] FROZEN, [1] SWITCH_PENDING, [2] TABLE_REFUSED (write 1
                                               to clear), [3] ENGINE_ACTIVE, [4] FRAMING
 0x09     WINDOW_COUNT    RO      0            [15:0] windows started since reset
@@ -147,6 +149,15 @@ write of DELAY, SET or PAIR_MASK while windows run     taken by the next window
                                                        restart of statistics and warm-up
 write of K, AVG_SHIFT, WARMUP while windows run        K and AVG_SHIFT act on the next decision processed;
                                                        WARMUP at the next restart
+DIR_MASK write meeting a decision of that direction    the decision reads DIR_MASK at tracker stage 4
+(from release 1.1)                                     (``A0 + 14 + 4d``): a write loaded at that edge or later
+                                                       acts from the direction's next decision, one loaded
+                                                       earlier acts on this one; statistics, warm-up and the
+                                                       record are the same either way, only ``trg_fire`` differs
+DIR_MASK write while frozen (from release 1.1)         carried out at once like any control register write;
+                                                       FREEZE and FROZEN do not change; the mask acts on every
+                                                       decision whose stage 4 loads after the write, those
+                                                       after the release included
 RUN cleared in a window                                the window completes and is processed, then framing stops
 FREEZE set, by write or by a firing decision           windows started afterwards are not written; FROZEN rises
                                                        after the last bank write of the windows already started
diff --git a/doc/specification.rst b/doc/specification.rst
index 98f9e22..3b85ca1 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -290,7 +290,7 @@ sum ``S`` of a decision, with all divisions rounding toward minus infinity:
    \begin{aligned}
    x &= 256 S, \qquad \delta = x - m, \qquad e = |\delta| \\
    t &= m + \lfloor K a / 16 \rfloor \\
-   \mathrm{fire} &= \mathrm{enabled} \wedge (x > t) \\
+   \mathrm{fire} &= \mathrm{enabled} \wedge \neg\,\mathrm{masked}_d \wedge (x > t) \\
    \mathrm{excess} &= \mathrm{sat}_{18}\left(\lfloor (x - t) / 256 \rfloor\right) \\
    m' &= m + \lfloor \delta / 2^s \rfloor \\
    a' &= a + \lfloor (e - a) / 2^s \rfloor
@@ -301,6 +301,16 @@ statistics before the update. K is read at ``A0 + 12 + 4d`` and AVG_SHIFT at
 ``A0 + 13 + 4d``, so a write takes effect from the first decision whose stage
 reads it.
 
+From release 1.1, ``masked_d`` is bit ``d`` of DIR_MASK, read at
+``A0 + 14 + 4d`` by tracker stage 4, the decision register. The mask acts on
+the direction of the set in use, whatever that set is. A masked decision is
+processed as any other: its statistics update by the same rule, it counts as
+warm-up like the rest of its pass, and its record leaves with its window,
+direction and excess, with ``trg_fire`` 0. A masked decision never sets FREEZE
+(see Freeze). A DIR_MASK write loaded at the edge ``A0 + 14 + 4d`` or later
+does not act on direction ``d`` of that window; one loaded at
+``A0 + 13 + 4d`` or earlier does.
+
 Statistics and warm-up restart when a window with the restart flag reaches the
 engine, and after reset. The restart stays pending through passes over slots
 that were not written, and is applied by the first pass over a written slot: in
@@ -323,7 +333,9 @@ Freeze
 ------
 
 FREEZE can be set by a register write, or by the first firing decision while
-AUTO_FREEZE is 1, at the edge of that decision's record. It is cleared only by a
+AUTO_FREEZE is 1, at the edge of that decision's record. A decision of a
+direction masked by DIR_MASK does not fire, so it never sets FREEZE (from
+release 1.1). It is cleared only by a
 register write of 0 (release). A firing decision at the edge of a release keeps
 FREEZE set. A window whose first sample is captured while
 FREEZE is 1 is not written, so the eight stored windows stay readable. Windows
@@ -354,6 +366,13 @@ what the core is carrying out. The front end raises a request only after the
 synchronized acknowledge from the core has been low for two consecutive
 ``clk_reg`` cycles, and it drops the request when it sees the acknowledge.
 
+The front end raises the request at the first ``clk_reg`` edge at which ``reg_req`` is high,
+no acknowledge is pending and the synchronized acknowledge has been low for two
+cycles. The core synchronizes the request in two stages. Counting ``C1`` as the first
+``clk_core`` edge at which the first stage captures a raised request, the
+second stage holds it from ``C2``, the core loads address, write enable and
+write data at ``C3``, and a write to a control register is loaded at ``C4``.
+
 The core synchronizes the request, loads address, write enable and write data
 into its own registers, carries out the access and raises its acknowledge with
 the read data held in a register that ``rst_core_n`` does not clear. It drops the
@@ -383,7 +402,7 @@ from the synchronizer through one register near each partition.
 =============================  ==========================================  ==========================================
 Effect                         ``rst_core_n`` alone                        ``rst_reg_n`` alone
 =============================  ==========================================  ==========================================
-control registers              to reset values                             unchanged
+control registers, DIR_MASK    to reset values                             unchanged
 framing, windows in flight     stopped and lost, count 0                   unchanged
 written flags, statistics      cleared, restart pending                    unchanged
 banks and table contents       unchanged                                   unchanged
diff --git a/rtl/xcorr_regs.sv b/rtl/xcorr_regs.sv
index d56a55e..10a6c2c 100644
--- a/rtl/xcorr_regs.sv
+++ b/rtl/xcorr_regs.sv
@@ -17,6 +17,7 @@ module xcorr_regs
   output logic [27:0]            pair_mask,
   output logic [7:0]             threshold_k,
   output logic [3:0]             avg_shift,
+  output logic [15:0]            dir_mask,
   output logic [15:0]            warmup,
   output logic                   config_change,
   input  logic                   fire_next,
@@ -217,6 +218,7 @@ module xcorr_regs
   logic write_k;
   logic write_shift;
   logic write_warmup;
+  logic write_dir_mask;
   logic write_status;
   logic write_errors;
 
@@ -227,6 +229,7 @@ module xcorr_regs
   assign write_k = control_write && access_addr[7:0] == 8'h04;
   assign write_shift = control_write && access_addr[7:0] == 8'h05;
   assign write_warmup = control_write && access_addr[7:0] == 8'h06;
+  assign write_dir_mask = control_write && access_addr[7:0] == 8'h07;
   assign write_status = control_write && access_addr[7:0] == 8'h08;
   assign write_errors = control_write && access_addr[7:0] == 8'h0B;
 
@@ -254,11 +257,14 @@ module xcorr_regs
     if (!rst_n) begin
       set <= '0;
       avg_shift <= 4'd4;
+      dir_mask <= '0;
     end else begin
       if (write_set)
         set <= access_data[1:0];
       if (write_shift)
         avg_shift <= access_data[3:0];
+      if (write_dir_mask)
+        dir_mask <= access_data[15:0];
     end
   end
 
@@ -362,6 +368,7 @@ module xcorr_regs
       8'h04: control_rdata[7:0] = threshold_k;
       8'h05: control_rdata[3:0] = avg_shift;
       8'h06: control_rdata[15:0] = warmup;
+      8'h07: control_rdata[15:0] = dir_mask;
       8'h08: control_rdata[4:0] = {framing, engine_active, table_refused, set_pending != '0,
                                    freeze && !writes_pending};
       8'h09: control_rdata[15:0] = window_count;
diff --git a/rtl/xcorr_top.sv b/rtl/xcorr_top.sv
index e1580b6..da800bc 100644
--- a/rtl/xcorr_top.sv
+++ b/rtl/xcorr_top.sv
@@ -83,6 +83,7 @@ module xcorr_top
   logic [27:0] pair_mask;
   logic [7:0]  threshold_k;
   logic [3:0]  avg_shift;
+  logic [15:0] dir_mask;
   logic [15:0] warmup;
   logic        config_change;
   logic        fire_next;
@@ -124,6 +125,7 @@ module xcorr_top
     .pair_mask      (pair_mask),
     .threshold_k    (threshold_k),
     .avg_shift      (avg_shift),
+    .dir_mask       (dir_mask),
     .warmup         (warmup),
     .config_change  (config_change),
     .fire_next      (fire_next),
@@ -505,6 +507,7 @@ module xcorr_top
     .sum           (sum),
     .threshold_k   (threshold_k),
     .avg_shift     (avg_shift),
+    .dir_mask      (dir_mask),
     .warmup        (warmup),
     .warmup_left   (warmup_left),
     .fire_next     (fire_next),
diff --git a/rtl/xcorr_tracker.sv b/rtl/xcorr_tracker.sv
index 96f6487..ccbc929 100644
--- a/rtl/xcorr_tracker.sv
+++ b/rtl/xcorr_tracker.sv
@@ -14,6 +14,7 @@ module xcorr_tracker
   input  logic signed [SUM_W-1:0] sum,
   input  logic [7:0]              threshold_k,
   input  logic [3:0]              avg_shift,
+  input  logic [15:0]             dir_mask,
   input  logic [15:0]             warmup,
   output logic [15:0]             warmup_left,
   output logic                    fire_next,
@@ -205,6 +206,8 @@ module xcorr_tracker
   end
 
   // stage 4: decision and x - t
+  // DIR_MASK is read here: a masked direction is decided, recorded and
+  // updated as any other, but never fires.
   logic                     valid4;
   logic [3:0]               direction4;
   logic                     fire4;
@@ -219,7 +222,7 @@ module xcorr_tracker
 
   always_ff @(posedge clk_core) begin
     direction4 <= direction3;
-    fire4 <= record_enabled && LIMIT_W'(x3) > limit3;
+    fire4 <= record_enabled && !dir_mask[direction3] && LIMIT_W'(x3) > limit3;
     diff4 <= DIFF_W'(x3) - DIFF_W'(limit3);
   end
 
diff --git a/tb/xcorr_model.sv b/tb/xcorr_model.sv
index 1e97369..532887f 100644
--- a/tb/xcorr_model.sv
+++ b/tb/xcorr_model.sv
@@ -24,6 +24,7 @@ package xcorr_model;
   localparam bit [15:0] REG_THRESHOLD_K = 16'h0004;
   localparam bit [15:0] REG_AVG_SHIFT = 16'h0005;
   localparam bit [15:0] REG_WARMUP = 16'h0006;
+  localparam bit [15:0] REG_DIR_MASK = 16'h0007;
   localparam bit [15:0] REG_STATUS = 16'h0008;
   localparam bit [15:0] REG_WINDOW_COUNT = 16'h0009;
   localparam bit [15:0] REG_LAST_WRITTEN = 16'h000A;
@@ -75,6 +76,7 @@ package xcorr_model;
     bit issued;
     bit restarts_statistics;
     bit enabled;
+    bit masked [DIRECTIONS];
     int lag_value [PARTS][PAIRS][LAGS];
     int contribution [BANKS][PASS_CYCLES];
     int sum [DIRECTIONS];
@@ -93,6 +95,7 @@ package xcorr_model;
       issued = 1'b0;
       restarts_statistics = 1'b0;
       enabled = 1'b0;
+      foreach (masked[d]) masked[d] = 1'b0;
       foreach (lag_value[p, k, i]) lag_value[p][k][i] = 0;
       foreach (contribution[b, t]) contribution[b][t] = 0;
       foreach (sum[d]) sum[d] = 0;
@@ -111,8 +114,15 @@ package xcorr_model;
     bit [7:0] threshold_k;
     bit [3:0] avg_shift;
     bit [15:0] warmup;
+    bit [15:0] dir_mask;
     bit config_changed;
 
+    // DIR_MASK write on its way through the port, loaded at mask_edge
+    bit mask_scheduled;
+    longint mask_edge;
+    bit [15:0] mask_value;
+    longint mask_loaded_cycle;
+
     // status
     bit frozen;
     bit table_refused;
@@ -159,6 +169,8 @@ package xcorr_model;
     longint last_sample_cycle [int];
     int decisions;
     int fires;
+    int masked_exceeding [DIRECTIONS];
+    int direction_fires [DIRECTIONS];
     int model_errors;
     string model_message;
 
@@ -180,6 +192,11 @@ package xcorr_model;
       model_message = "";
       decisions = 0;
       fires = 0;
+      foreach (masked_exceeding[d]) begin
+        masked_exceeding[d] = 0;
+        direction_fires[d] = 0;
+      end
+      mask_loaded_cycle = -1;
       reset();
     endfunction
 
@@ -196,6 +213,8 @@ package xcorr_model;
       threshold_k = 8'h40;
       avg_shift = 4'd4;
       warmup = 16'd16;
+      dir_mask = '0;
+      mask_scheduled = 1'b0;
       config_changed = 1'b0;
       frozen = 1'b0;
       table_refused = 1'b0;
@@ -307,6 +326,21 @@ package xcorr_model;
 
       update_set_in_use();
       update_frozen();
+      load_dir_mask();
+    endfunction
+
+    function void schedule_dir_mask(longint load_edge, bit [15:0] value);
+      mask_scheduled = 1'b1;
+      mask_edge = load_edge;
+      mask_value = value;
+    endfunction
+
+    function void load_dir_mask();
+      if (!mask_scheduled || cycle != mask_edge)
+        return;
+      dir_mask = mask_value;
+      mask_scheduled = 1'b0;
+      mask_loaded_cycle = cycle;
     endfunction
 
     function void count_framing_error();
@@ -366,6 +400,13 @@ package xcorr_model;
       if (relative == PASS_START)
         start_pass(w);
 
+      // tracker stage 4 reads DIR_MASK one edge before the record
+      if (w.issued && relative >= FIRST_RECORD - 1 && relative <= LAST_RECORD - 1 &&
+          (relative - FIRST_RECORD + 1) % 4 == 0) begin
+        d = int'(relative - FIRST_RECORD + 1) / 4;
+        w.masked[d] = dir_mask[d];
+      end
+
       if (w.issued && relative >= FIRST_RECORD && relative <= LAST_RECORD && (relative - FIRST_RECORD) % 4 == 0) begin
         d = int'(relative - FIRST_RECORD) / 4;
         decide(w, d);
@@ -476,6 +517,7 @@ package xcorr_model;
       longint magnitude;
       longint threshold;
       longint quotient;
+      bit exceeds;
       bit fire;
       if (w.restarts_statistics) begin
         mean[d] = 0;
@@ -485,7 +527,10 @@ package xcorr_model;
       delta = x - mean[d];
       magnitude = delta < 0 ? -delta : delta;
       threshold = mean[d] + ((longint'(threshold_k) * deviation[d]) >>> 4);
-      fire = w.enabled && (x > threshold);
+      exceeds = w.enabled && (x > threshold);
+      fire = exceeds && !w.masked[d];
+      if (exceeds && w.masked[d])
+        masked_exceeding[d]++;
       quotient = (x - threshold) >>> 8;
       if (quotient > 131071)
         quotient = 131071;
@@ -505,12 +550,23 @@ package xcorr_model;
       last_decision_cycle = cycle;
       if (fire) begin
         fires++;
+        direction_fires[d]++;
         last_fire_cycle = cycle;
         if (auto_freeze)
           freeze = 1'b1;
       end
     endfunction
 
+    // whether decision d of window w will exceed its threshold, mask aside;
+    // known once the window's sums are formed and the previous decision of d
+    // has updated the statistics
+    function bit will_exceed(window_entry w, int d);
+      longint x = longint'(w.sum[d]) * 256;
+      longint m = w.restarts_statistics ? 0 : mean[d];
+      longint a = w.restarts_statistics ? 0 : deviation[d];
+      return w.issued && w.enabled && x > m + ((longint'(threshold_k) * a) >>> 4);
+    endfunction
+
     // engine activity and table sets
     function bit engine_active();
       foreach (windows[i])
@@ -645,6 +701,7 @@ package xcorr_model;
         REG_THRESHOLD_K: threshold_k = data[7:0];
         REG_AVG_SHIFT: avg_shift = data[3:0];
         REG_WARMUP: warmup = data[15:0];
+        REG_DIR_MASK: dir_mask = data[15:0];
         REG_STATUS: if (data[2]) table_refused = 1'b0;
         REG_FRAMING_ERRORS: framing_errors = '0;
         default: ;
@@ -675,6 +732,7 @@ package xcorr_model;
         REG_THRESHOLD_K: return {24'd0, threshold_k};
         REG_AVG_SHIFT: return {28'd0, avg_shift};
         REG_WARMUP: return {16'd0, warmup};
+        REG_DIR_MASK: return {16'd0, dir_mask};
         REG_STATUS: return status();
         REG_WINDOW_COUNT: return {16'd0, window_count};
         REG_LAST_WRITTEN: return {15'd0, last_valid, last_written};
diff --git a/tb/xcorr_tb.sv b/tb/xcorr_tb.sv
index ef2a72b..e48183b 100644
--- a/tb/xcorr_tb.sv
+++ b/tb/xcorr_tb.sv
@@ -9,6 +9,8 @@ module xcorr_tb;
   localparam int MAX_PRINTED = 40;
   localparam int SNAP_LEAD = 20;
   localparam int SNAP_DIRECT = 9;
+  localparam real EDGE_MARGIN = 0.05;
+  localparam int PORT_SETTLE = 6;
 
   typedef enum int {
     DATA_ZERO,
@@ -245,7 +247,9 @@ module xcorr_tb;
   bit measure_sustained = 1'b0;
   int latency_max = 0;
   int observed_excess [int][DIRECTIONS];
+  bit observed_fire [int][DIRECTIONS];
   int observed_count [int];
+  longint core_reset_cycle = -1000;
 
   // register access under way, as the model sees it
   bit watch_active = 1'b0;
@@ -277,12 +281,14 @@ module xcorr_tb;
       core_release_wait = 0;
     if (!rst_core_n && !test_mode) begin
       model.reset_step();
+      core_reset_cycle = model.cycle;
       core_release_wait = 3;
       lead_in = LEAD_IN;
       start_request = 1'b0;
       trg_checking = 1'b1;
     end else if (core_release_wait > 0) begin
       model.reset_step();
+      core_reset_cycle = model.cycle;
       core_release_wait--;
     end else begin
       model.step(smp_data, smp_win);
@@ -332,6 +338,7 @@ module xcorr_tb;
         latency_max = latency;
     end
     observed_excess[window][int'(trg_dir[3:0])] = int'($signed(trg_excess));
+    observed_fire[window][int'(trg_dir[3:0])] = trg_fire;
     if (!observed_count.exists(window))
       observed_count[window] = 0;
     observed_count[window]++;
@@ -354,9 +361,13 @@ module xcorr_tb;
 
   logic reset_sampled = 1'b0;
 
+  realtime port_reset_time = 0;
+
   always @(posedge clk_reg) begin
     req_sampled <= reg_req;
     reset_sampled <= !rst_reg_n && !test_mode;
+    if (!rst_reg_n)
+      port_reset_time = $realtime;
   end
 
   // the port resets at the first clk_reg edge after rst_reg_n falls
@@ -381,6 +392,59 @@ module xcorr_tb;
     ack_previous <= reg_ack;
   end
 
+  // A DIR_MASK write is loaded at C4, three core edges after C1, the first
+  // core edge after the clk_reg edge that raises the request. The port raises
+  // it at the first clk_reg edge that samples reg_req once the previous
+  // access has closed, so the model takes the write at that exact edge.
+  realtime core_edge_time = 0;
+  realtime core_edge_period = 13.333;
+  longint core_edge_index = 0;
+  realtime port_free_time = 0;
+  bit mask_raise_pending = 1'b0;
+  realtime mask_raise_time = 0;
+  bit [15:0] mask_write_value = '0;
+  longint mask_write_edge = -1;
+
+  function automatic realtime port_quiet_time();
+    realtime quiet = port_free_time;
+    if (port_reset_time > quiet)
+      quiet = port_reset_time;
+    return quiet + PORT_SETTLE * REG_PERIOD;
+  endfunction
+
+  always @(posedge clk_core) begin
+    core_edge_period = $realtime - core_edge_time;
+    if (mask_raise_pending && $realtime > mask_raise_time) begin
+      mask_raise_pending = 1'b0;
+      mask_write_edge = -1;
+      if (rst_core_n && rst_reg_n && !test_mode && core_release_wait == 0 && model.cycle - core_reset_cycle >= 8 &&
+          mask_raise_time >= port_quiet_time() && $realtime - mask_raise_time >= EDGE_MARGIN &&
+          mask_raise_time - core_edge_time >= EDGE_MARGIN) begin
+        mask_write_edge = model.cycle + 4;
+        model.schedule_dir_mask(mask_write_edge, mask_write_value);
+      end
+    end
+    core_edge_time = $realtime;
+    core_edge_index = model.cycle + 1;
+  end
+
+  // the edge that would load a DIR_MASK write whose request rises at the
+  // clk_reg falling edge at request_time, or -1 if it can't be told
+  function automatic longint landing_edge(realtime request_time);
+    realtime raise = request_time + REG_PERIOD / 2.0;
+    real ahead = (raise - core_edge_time) / core_edge_period;
+    real fraction = ahead - $floor(ahead);
+    if (raise < port_quiet_time() || fraction * core_edge_period < EDGE_MARGIN ||
+        (1.0 - fraction) * core_edge_period < EDGE_MARGIN)
+      return -1;
+    return core_edge_index + longint'($floor(ahead)) + 1 + 3;
+  endfunction
+
+  function automatic realtime next_reg_fall();
+    real cycles = $floor(($realtime - reg_phase - REG_PERIOD / 2.0) / REG_PERIOD) + 1.0;
+    return reg_phase + REG_PERIOD / 2.0 + cycles * REG_PERIOD;
+  endfunction
+
   // register access
   bit [15:0] uncertain_address = '0;
   bit [31:0] uncertain_data = '0;
@@ -403,6 +467,8 @@ module xcorr_tb;
         return old != data && model.last_start_cycle >= since;
       REG_THRESHOLD_K, REG_AVG_SHIFT, REG_WARMUP:
         return old != data && (model.records_pending() || model.last_decision_cycle >= since);
+      REG_DIR_MASK:
+        return old[15:0] != data[15:0] && (model.records_pending() || model.last_decision_cycle >= since);
       default:
         return 1'b0;
     endcase
@@ -431,6 +497,11 @@ module xcorr_tb;
       watch_unknown = 1'b0;
       watch_active = 1'b1;
       watch_add();
+    end else if (address == REG_DIR_MASK) begin
+      mask_write_value = data[15:0];
+      mask_raise_time = requested + REG_PERIOD / 2.0;
+      mask_write_edge = -1;
+      mask_raise_pending = 1'b1;
     end else if (is_table_address(address)) begin
       table_pending_address = address;
       table_first = model.table_outcome(address);
@@ -458,6 +529,8 @@ module xcorr_tb;
     end
 
     reg_req = 1'b0;
+    port_free_time = $realtime;
+    mask_raise_pending = 1'b0;
     reg_we = random32() % 2 == 1;
     reg_addr = 16'(random32());
     reg_wdata = random32();
@@ -515,7 +588,13 @@ module xcorr_tb;
         check(table_release >= 0 && table_release <= model.cycle,
               $sformatf("held table write 0x%04x acknowledged before set %0d left use", address, address[7:6]));
       apply_write(address, data, table_first);
+    end else if (address == REG_DIR_MASK && mask_write_edge >= 0 && model.mask_loaded_cycle == mask_write_edge) begin
+      check(model.cycle > mask_write_edge, $sformatf("DIR_MASK write loaded at core edge %0d acknowledged before it",
+                                                     mask_write_edge));
+      apply_write(address, data, TABLE_WRITTEN);
     end else begin
+      if (address == REG_DIR_MASK)
+        mask_write_edge = -1;
       if (sensitive_write(address, data, since))
         fail($sformatf("bench: write 0x%04x overlapped a window start or a decision", address));
       apply_write(address, data, TABLE_WRITTEN);
@@ -1635,6 +1714,322 @@ module xcorr_tb;
     check_control();
   endtask
 
+  // DIR_MASK writes wait until the port has settled and the request stays
+  // clear of a core edge, so the model knows the edge that loads them
+  task automatic mask_write(input bit [15:0] value);
+    while (landing_edge(next_reg_fall()) < 0)
+      @(negedge clk_reg);
+    reg_write(REG_DIR_MASK, {16'd0, value});
+    check(mask_write_edge >= 0, "bench: a DIR_MASK write was not taken at a known edge");
+  endtask
+
+  function automatic int count_of(int counts [DIRECTIONS], bit [15:0] directions);
+    int total = 0;
+    for (int d = 0; d < DIRECTIONS; d++)
+      if (directions[d])
+        total += counts[d];
+    return total;
+  endfunction
+
+  // windows run until every direction of the mask has exceeded while masked
+  // and every other one has fired, or until the limit
+  task automatic wait_mask_seen(input bit [15:0] value, input int limit);
+    int masked [DIRECTIONS] = model.masked_exceeding;
+    int fired [DIRECTIONS] = model.direction_fires;
+    int last = int'(model.window_count) + limit;
+    bit seen;
+    do begin
+      @(core_stepped);
+      seen = 1'b1;
+      for (int d = 0; d < DIRECTIONS; d++)
+        if (value[d] ? model.masked_exceeding[d] == masked[d] : model.direction_fires[d] == fired[d])
+          seen = 1'b0;
+    end while (!seen && int'(model.window_count) < last);
+  endtask
+
+  // Directions d and d + 8 of set 1 share their lag paths, so they see the
+  // same sums. Their excess must stay equal whichever of them is masked.
+  task automatic mask_twins();
+    bit [31:0] entry;
+    int compared = 0;
+    int masked [DIRECTIONS];
+    int fired [DIRECTIONS];
+    bit [15:0] value;
+
+    for (int d = 0; d < DIRECTIONS / 2; d++)
+      for (int f = 0; f < PHASES; f++) begin
+        entry = random_entry(1'b0);
+        reg_write(table_address(1, d, f), entry);
+        reg_write(table_address(1, d + DIRECTIONS / 2, f), entry);
+      end
+    reg_write(REG_SET, 32'h1);
+    reg_write(REG_THRESHOLD_K, 32'h0);
+    masked = model.masked_exceeding;
+    fired = model.direction_fires;
+    mask_write(16'h00FF);
+    observed_excess.delete();
+    observed_fire.delete();
+    observed_count.delete();
+    reg_write(REG_CTRL, 32'h1);
+    start_windows();
+    wait_mask_seen(16'h00FF, 16);
+    mask_write(16'hFF00);
+    wait_mask_seen(16'hFF00, 16);
+    value = 16'(random32());
+    mask_write(value);
+    wait_windows(int'(model.window_count) + 2);
+    mask_write(~value);
+    wait_windows(int'(model.window_count) + 2);
+    mask_write(16'h0000);
+    wait_windows(int'(model.window_count) + 1);
+    stop_windows();
+
+    foreach (observed_count[window]) begin
+      if (observed_count[window] != DIRECTIONS)
+        continue;
+      for (int d = 0; d < DIRECTIONS / 2; d++) begin
+        check(observed_excess[window][d] == observed_excess[window][d + DIRECTIONS / 2],
+              $sformatf("window %0d: excess %0d in direction %0d, %0d in its twin %0d", window,
+                        observed_excess[window][d], d, observed_excess[window][d + DIRECTIONS / 2],
+                        d + DIRECTIONS / 2));
+        compared++;
+      end
+    end
+    check(compared >= 8 * (DIRECTIONS / 2), $sformatf("bench: only %0d twin decisions compared", compared));
+
+    for (int d = 0; d < DIRECTIONS; d++)
+      check(model.masked_exceeding[d] > masked[d] && model.direction_fires[d] > fired[d],
+            $sformatf("bench: direction %0d was not both masked and fired over its threshold", d));
+    $display("twin directions: %0d decisions compared, %0d exceeding decisions masked",
+             compared, count_of(model.masked_exceeding, 16'hFFFF) - count_of(masked, 16'hFFFF));
+  endtask
+
+  // a decision of the window in its pass that the given write would meet at
+  // stage 4 + offset, one that exceeds and whose bit the write changes
+  function automatic bit find_landing(int offset, bit set_bit, output int number, output int direction,
+                                      output int slot, output longint landing);
+    window_entry w;
+    longint relative;
+    longint pass;
+    longint stage;
+    realtime fall = next_reg_fall();
+    foreach (model.windows[i]) begin
+      w = model.windows[i];
+      relative = model.cycle - w.last_cycle;
+      if (!w.closed || !w.issued || relative < PASS_START + 12 || relative > PASS_START + PASS_CYCLES)
+        continue;
+      pass = w.last_cycle + PASS_START;
+      for (int j = 0; j < 3; j++) begin
+        landing = landing_edge(fall + j * REG_PERIOD);
+        stage = landing - offset;
+        if (landing < 0 || stage - pass - 14 < 0 || (stage - pass - 14) % 4 != 0 || stage <= model.cycle + 1)
+          continue;
+        direction = int'(stage - pass - 14) / 4;
+        if (direction >= DIRECTIONS || model.dir_mask[direction] == set_bit || !model.will_exceed(w, direction))
+          continue;
+        number = int'(w.number);
+        slot = j;
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // a write loaded one edge before, at and after the stage that reads it
+  task automatic mask_landing(int offset, bit set_bit);
+    int number;
+    int direction;
+    int slot;
+    longint landing;
+    longint record;
+    int waited = 0;
+    bit expected;
+    logic seen;
+    bit [15:0] value;
+    string when;
+    string change;
+
+    while (!find_landing(offset, set_bit, number, direction, slot, landing)) begin
+      @(core_stepped);
+      waited++;
+      if (waited > 40 * WINDOW) begin
+        fail("bench: no decision to meet with a DIR_MASK write");
+        return;
+      end
+    end
+    value = model.dir_mask;
+    value[direction] = set_bit;
+    record = landing - offset + 1;
+    repeat (slot) @(negedge clk_reg);
+    reg_write(REG_DIR_MASK, {16'd0, value});
+    check(mask_write_edge == landing, $sformatf("bench: DIR_MASK write planned for core edge %0d was taken at %0d",
+                                             landing, mask_write_edge));
+    while (model.cycle < record)
+      @(core_stepped);
+    expected = set_bit ? offset >= 0 : offset < 0;
+    seen = observed_fire.exists(number) ? observed_fire[number][direction] : 1'bx;
+    if (offset < 0)
+      when = "one edge before";
+    else if (offset == 0)
+      when = "at";
+    else
+      when = "one edge after";
+    if (set_bit)
+      change = "set";
+    else
+      change = "cleared";
+    check(seen === expected, $sformatf("DIR_MASK bit %0d %s %s stage 4: window %0d fire %0b, expected %0b",
+                                       direction, change, when, number, seen, expected));
+    $display("DIR_MASK bit %0d %s %s stage 4 (core edge %0d): window %0d fire %0b", direction, change, when, landing,
+             number, seen);
+  endtask
+
+  // AUTO_FREEZE with the only exceeding direction masked, then unmasked. In
+  // set 2 every other direction reads lag index 15, which adds zero, so only
+  // the source's direction can exceed its threshold. AVG_SHIFT 0 lets the
+  // statistics forget a source within two windows.
+  task automatic mask_freeze();
+    int direction = random_range(0, DIRECTIONS - 1);
+    int first;
+    int masked;
+
+    for (int d = 0; d < DIRECTIONS; d++)
+      for (int f = 0; f < PHASES; f++)
+        reg_write(table_address(2, d, f), d == direction ? path_entry(d, f) : 32'hFFFFFFFF);
+    reg_write(REG_SET, 32'h2);
+    reg_write(REG_THRESHOLD_K, 32'hA0);
+    reg_write(REG_AVG_SHIFT, 32'h0);
+    reg_write(REG_WARMUP, 32'h3);
+    mask_write(16'(1 << direction));
+    first = int'(model.window_count);
+    add_source(first + 6, direction, 6);
+    masked = model.masked_exceeding[direction];
+    reg_write(REG_CTRL, 32'h5);
+    start_windows();
+    wait_windows(first + 11);
+    check(model.masked_exceeding[direction] > masked,
+          $sformatf("bench: masked direction %0d never exceeded its threshold", direction));
+    reg_check(REG_CTRL);
+    reg_check(REG_STATUS);
+
+    // the same source unmasked freezes
+    mask_write(16'h0000);
+    add_source(int'(model.window_count) + 1, direction, 6);
+    wait_freeze(6);
+    check(model.out_dir == {2'd2, 4'(direction)}, $sformatf("auto-freeze by 0x%02x, the source is in direction %0d",
+                                                            model.out_dir, direction));
+    wait_frozen();
+    reg_check(REG_LAST_WRITTEN);
+
+    // while frozen the write changes neither FREEZE nor FROZEN, and acts after the release
+    mask_write(16'(1 << direction));
+    reg_check(REG_CTRL);
+    reg_check(REG_STATUS);
+    reg_check(REG_DIR_MASK);
+    masked = model.masked_exceeding[direction];
+    config_write(REG_CTRL, 32'h5);
+    first = int'(model.window_count);
+    add_source(first + 3, direction, 6);
+    add_source(first + 5, direction, 6);
+    wait_windows(first + 7);
+    stop_windows();
+    check(model.masked_exceeding[direction] > masked,
+          $sformatf("bench: masked direction %0d did not exceed after the release", direction));
+    reg_check(REG_CTRL);
+    reg_check(REG_STATUS);
+  endtask
+
+  // each reset alone, with a mask set and windows running
+  task automatic mask_resets();
+    bit [15:0] value = 16'(random32()) | 16'h0101;
+    bit [31:0] rdata;
+    bit done;
+    int masked;
+    int fired;
+
+    config_write(REG_SET, 32'h0);
+    reg_write(REG_THRESHOLD_K, 32'h0);
+    reg_write(REG_WARMUP, 32'h0);
+    mask_write(value);
+    reg_write(REG_CTRL, 32'h1);
+    start_windows();
+    wait_windows(int'(model.window_count) + 2);
+
+    // rst_reg_n alone, in a DIR_MASK read, leaves the mask
+    fork
+      reg_access(1'b0, REG_DIR_MASK, '0, rdata, done);
+      begin
+        #(real'(random_range(10, 60)));
+        reg_reset(2);
+      end
+    join
+    reg_check(REG_DIR_MASK);
+    reg_check(REG_CTRL);
+    masked = count_of(model.masked_exceeding, value);
+    wait_windows(int'(model.window_count) + 3);
+    check(count_of(model.masked_exceeding, value) > masked, "bench: no masked decision exceeded after rst_reg_n");
+
+    // rst_core_n alone, in a DIR_MASK read, clears it
+    wait_index(random_range(10, 50));
+    fork
+      reg_check(REG_DIR_MASK);
+      begin
+        wait_core(random_range(2, 10));
+        core_reset_at(3);
+      end
+    join
+    reg_check(REG_DIR_MASK);
+    check_control();
+
+    // the directions that were masked fire again
+    fired = count_of(model.direction_fires, value);
+    reg_write(REG_THRESHOLD_K, 32'h0);
+    reg_write(REG_WARMUP, 32'h0);
+    reg_write(REG_DELAY, matched_delays());
+    reg_write(REG_CTRL, 32'h1);
+    start_windows();
+    wait_windows(4);
+    stop_windows();
+    check(count_of(model.direction_fires, value) > fired, "bench: no direction fired after rst_core_n cleared the mask");
+    reg_check(REG_DIR_MASK);
+  endtask
+
+  task automatic test_dir_mask();
+    begin_run();
+    load_paths(0);
+    reg_write(REG_DELAY, matched_delays());
+    reg_write(REG_WARMUP, 32'h1);
+    reg_write(REG_AVG_SHIFT, 32'h2);
+    data_mode = DATA_NOISE;
+    noise_level = 3;
+    for (int w = 2; w < 14; w += 3)
+      add_source(w, random_range(0, DIRECTIONS - 1), 4);
+
+    // read-back, upper bits zero
+    reg_write(REG_DIR_MASK, 32'hFFFFFFFF);
+    reg_check(REG_DIR_MASK);
+    reg_write(REG_DIR_MASK, random32());
+    reg_check(REG_DIR_MASK);
+
+    mask_twins();
+
+    // set 0, each bit change one edge before, at and after stage 4
+    config_write(REG_SET, 32'h0);
+    mask_write(16'h0000);
+    reg_write(REG_CTRL, 32'h1);
+    start_windows();
+    wait_windows(int'(model.window_count) + 2);
+    for (int offset = -1; offset <= 1; offset++)
+      mask_landing(offset, 1'b1);
+    mask_write(16'hFFFF);
+    for (int offset = -1; offset <= 1; offset++)
+      mask_landing(offset, 1'b0);
+    stop_windows();
+
+    mask_freeze();
+    mask_resets();
+  endtask
+
   initial begin
     random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hD1B54A32D192ED03);
     void'(random32());
@@ -1657,6 +2052,7 @@ module xcorr_tb;
       "registers": test_registers();
       "tracker": test_tracker();
       "modes": test_modes();
+      "dir_mask": test_dir_mask();
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
