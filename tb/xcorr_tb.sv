module xcorr_tb;

  import xcorr_pkg::*;
  import xcorr_model::*;

  localparam real REG_PERIOD = 40.0;
  localparam int REG_TIMEOUT = 2000;
  localparam int LEAD_IN = 40;
  localparam int MAX_PRINTED = 40;
  localparam int SNAP_LEAD = 20;
  localparam int SNAP_DIRECT = 9;
  localparam real EDGE_MARGIN = 0.05;
  localparam int PORT_SETTLE = 6;

  typedef enum int {
    DATA_ZERO,
    DATA_NOISE,
    DATA_CONSTANT,
    DATA_ALTERNATE,
    DATA_SPARSE
  } data_mode_t;

  // ports
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b1;
  logic [31:0] smp_data = '0;
  logic        smp_win = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_reg_n = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        trg_valid;
  logic        trg_fire;
  logic [15:0] trg_window;
  logic [5:0]  trg_dir;
  logic [17:0] trg_excess;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [5:0]  scan_in = '0;
  logic [5:0]  scan_out;

  xcorr_top dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .smp_data   (smp_data),
    .smp_win    (smp_win),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .trg_valid  (trg_valid),
    .trg_fire   (trg_fire),
    .trg_window (trg_window),
    .trg_dir    (trg_dir),
    .trg_excess (trg_excess),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run options
  function automatic string test_option();
    string name = "workload";
    void'($value$plusargs("test=%s", name));
    return name;
  endfunction

  function automatic int seed_option();
    int number = 1;
    void'($value$plusargs("seed=%d", number));
    return number;
  endfunction

  function automatic real period_option();
    real period = 13.333;
    void'($value$plusargs("period_ns=%f", period));
    return period;
  endfunction

  string test_name = test_option();
  int seed = seed_option();
  real core_period = period_option();
  real reg_phase = 2.0 + real'((seed * 7919) % 3600) / 100.0;
  bit trace = $test$plusargs("trace") != 0;

  // results
  int checks = 0;
  int errors = 0;
  int unchecked_reads = 0;
  int reported_model_errors = 0;
  event core_stepped;
  xcorr_reference model;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_PRINTED)
      $display("ERROR at %0.3f ns (core cycle %0d): %s", $realtime, model.cycle, message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  // own generator, so a run repeats on every simulator and netlist
  bit [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic bit [31:0] random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  // clocks
  initial begin
    #(core_period / 2.0);
    forever begin
      clk_core = ~clk_core;
      #(core_period / 2.0);
    end
  end

  // a longer low phase moves clk_reg against clk_core
  realtime reg_slip = 0;

  initial begin
    #(reg_phase);
    forever begin
      clk_reg = ~clk_reg;
      #(REG_PERIOD / 2.0);
      if (!clk_reg && reg_slip > 0) begin
        #(reg_slip);
        reg_phase += reg_slip;
        reg_slip = 0;
      end
    end
  end

  // sample stream
  int lead_in = LEAD_IN;
  bit start_request = 1'b0;
  bit strobe_missing = 1'b0;
  int strobe_at_index = -1;
  int strobe_stuck = 0;
  bit idle_strobes = 1'b0;
  data_mode_t data_mode = DATA_ZERO;
  int noise_level = 0;
  longint sample_number = 0;
  int source_signal [64];
  int source_direction [int];
  int source_amplitude [int];
  data_mode_t window_pattern [int];
  int cable [CHANNELS];
  int antenna [DIRECTIONS][CHANNELS];

  function automatic int next_window();
    if (model.in_window && model.index < WINDOW - 1)
      return int'(model.window_count) - 1;
    if ((model.in_window && model.run) || (!model.in_window && start_request && model.run))
      return int'(model.window_count);
    return -1;
  endfunction

  function automatic bit [31:0] make_sample(int window);
    bit [31:0] data = '0;
    data_mode_t mode = data_mode;
    int value;
    int direction = -1;
    int amplitude = 0;
    int shift;
    if (window >= 0 && window_pattern.exists(window))
      mode = window_pattern[window];
    if (window >= 0 && source_direction.exists(window)) begin
      direction = source_direction[window];
      amplitude = source_amplitude[window];
    end
    source_signal[sample_number % 64] = amplitude > 0 ? random_range(-amplitude, amplitude) : 0;
    for (int c = 0; c < CHANNELS; c++) begin
      case (mode)
        DATA_NOISE: begin
          value = noise_level > 0 ? random_range(-noise_level, noise_level) : 0;
          if (direction >= 0) begin
            shift = HALF + cable[c] + antenna[direction][c];
            value += source_signal[(sample_number - shift + 64) % 64];
          end
        end
        DATA_CONSTANT: value = -8;
        DATA_ALTERNATE: value = sample_number % 2 == 1 ? 7 : -8;
        DATA_SPARSE: value = sample_number % 2 == 1 ? random_range(0, noise_level) : 0;
        default: value = 0;
      endcase
      if (value > 7)
        value = 7;
      if (value < -8)
        value = -8;
      data[4*c +: 4] = 4'(value);
    end
    return data;
  endfunction

  function automatic void drive_sample();
    bit strobe = 1'b0;
    int index_next;
    sample_number++;
    if (lead_in > 0) begin
      lead_in--;
      smp_data = '0;
      smp_win = 1'b0;
      source_signal[sample_number % 64] = 0;
      return;
    end
    index_next = (model.in_window && model.index < WINDOW - 1) ? model.index + 1 : 0;
    if (model.next_starts_by_count()) begin
      strobe = !strobe_missing;
      strobe_missing = 1'b0;
    end else if (!model.in_window || model.index == WINDOW - 1) begin
      if (start_request && model.run) begin
        strobe = 1'b1;
        start_request = 1'b0;
      end else if (idle_strobes) begin
        strobe = random_range(0, 3) == 0;
      end
    end
    if (model.in_window && model.index < WINDOW - 1 && index_next == strobe_at_index) begin
      strobe = 1'b1;
      strobe_at_index = -1;
    end
    if (strobe_stuck > 0) begin
      strobe = 1'b1;
      strobe_stuck--;
    end
    smp_data = make_sample(next_window());
    smp_win = strobe;
  endfunction

  // core edge: model step, record check, next sample
  bit trg_checking = 1'b0;
  int core_release_wait = 0;
  longint sustained_first = -1;
  longint sustained_last = -1;
  int sustained_records = 0;
  bit measure_sustained = 1'b0;
  int latency_max = 0;
  int observed_excess [int][DIRECTIONS];
  bit observed_fire [int][DIRECTIONS];
  int observed_count [int];
  longint core_reset_cycle = -1000;

  // register access under way, as the model sees it
  realtime access_request_time = 0;
  realtime ack_rise_time = -1;
  realtime core_fall_time = -1;
  bit watch_active = 1'b0;
  bit [15:0] watch_address = '0;
  bit watch_unknown = 1'b0;
  bit [31:0] watch_values [$];
  bit table_pending = 1'b0;
  bit [15:0] table_pending_address = '0;
  table_outcome_t table_first = TABLE_WRITTEN;
  bit table_changed = 1'b0;
  longint table_release = -1;

  function automatic void watch_add();
    bit known;
    bit [31:0] value = model.read_value(watch_address, known);
    if (!known) begin
      watch_unknown = 1'b1;
      return;
    end
    foreach (watch_values[i])
      if (watch_values[i] == value)
        return;
    watch_values.push_back(value);
  endfunction

  function automatic bit access_acknowledged();
    return ack_rise_time > access_request_time;
  endfunction

  // an access that the core reset meets before reg_ack rises starts again
  // after the reset
  function automatic void restart_access();
    if (access_acknowledged())
      return;
    if (watch_active) begin
      watch_values.delete();
      watch_unknown = 1'b0;
    end
    if (table_pending) begin
      table_first = model.table_outcome(table_pending_address);
      table_changed = 1'b0;
      table_release = -1;
    end
  endfunction

  function automatic void core_edge();
    table_outcome_t outcome;
    if (test_mode)
      core_release_wait = 0;
    if (!rst_core_n && !test_mode) begin
      model.reset_step();
      core_reset_cycle = model.cycle;
      core_release_wait = 3;
      lead_in = LEAD_IN;
      start_request = 1'b0;
      trg_checking = 1'b1;
      restart_access();
    end else if (core_release_wait > 0) begin
      model.reset_step();
      core_reset_cycle = model.cycle;
      core_release_wait--;
      restart_access();
    end else begin
      model.step(smp_data, smp_win);
    end

    if (model.model_errors != reported_model_errors) begin
      reported_model_errors = model.model_errors;
      fail({"model: ", model.model_message});
    end

    // every trg_ output in every cycle
    if (trg_checking) begin
      checks++;
      if (trg_valid !== model.out_valid || trg_fire !== model.out_fire || trg_window !== model.out_window ||
          trg_dir !== model.out_dir || trg_excess !== model.out_excess)
        fail($sformatf("record: seen valid %0b fire %0b window %0d dir 0x%02x excess %0d, expected valid %0b fire %0b window %0d dir 0x%02x excess %0d",
                       trg_valid, trg_fire, trg_window, trg_dir, $signed(trg_excess),
                       model.out_valid, model.out_fire, model.out_window, model.out_dir, $signed(model.out_excess)));
    end

    if (trg_valid === 1'b1)
      note_record();
    if (trace && model.out_valid)
      $display("record cycle %0d window %0d dir 0x%02x fire %0b excess %0d", model.cycle, model.out_window, model.out_dir,
               model.out_fire, $signed(model.out_excess));

    if (watch_active && !access_acknowledged())
      watch_add();
    if (table_pending && !access_acknowledged()) begin
      outcome = model.table_outcome(table_pending_address);
      if (table_first == TABLE_HELD && outcome != TABLE_HELD && table_release < 0)
        table_release = model.cycle;
      else if (table_first != TABLE_HELD && outcome != table_first)
        table_changed = 1'b1;
    end

    drive_sample();
    ->core_stepped;
  endfunction

  function automatic void note_record();
    int window = int'(trg_window);
    int latency;
    if (model.last_sample_cycle.exists(window)) begin
      latency = int'(model.cycle - model.last_sample_cycle[window]);
      if (latency > latency_max)
        latency_max = latency;
    end
    observed_excess[window][int'(trg_dir[3:0])] = int'($signed(trg_excess));
    observed_fire[window][int'(trg_dir[3:0])] = trg_fire;
    if (!observed_count.exists(window))
      observed_count[window] = 0;
    observed_count[window]++;
    if (measure_sustained) begin
      if (sustained_first < 0)
        sustained_first = model.cycle;
      sustained_last = model.cycle;
      sustained_records++;
    end
  endfunction

  always @(negedge clk_core)
    core_edge();

  // register port monitor
  bit reg_checking = 1'b0;
  logic req_sampled = 1'b0;
  logic ack_previous = 1'b0;
  int acknowledges = 0;

  logic reset_sampled = 1'b0;
  logic [31:0] rdata_previous = '0;

  realtime port_reset_time = 0;

  // The front end holds the core reset from the fall of rst_core_n to the
  // second clk_reg edge after its rise, and no reg_ack may rise at those edges.
  int core_reset_edges = 2;
  bit ack_barred = 1'b0;
  int barred_acknowledges = 0;

  always @(negedge rst_core_n) begin
    core_fall_time = $realtime;
    if (!test_mode)
      core_reset_edges = 0;
  end

  always @(posedge reg_ack)
    ack_rise_time = $realtime;

  always @(posedge clk_reg) begin
    req_sampled <= reg_req;
    reset_sampled <= !rst_reg_n && !test_mode;
    if (!rst_reg_n)
      port_reset_time = $realtime;
    ack_barred = !test_mode && (!rst_core_n || core_reset_edges < 2);
    if (test_mode)
      core_reset_edges = 2;
    else if (!rst_core_n)
      core_reset_edges = 0;
    else if (core_reset_edges < 2)
      core_reset_edges++;
  end

  // the port resets at the first clk_reg edge after rst_reg_n falls
  always @(negedge clk_reg) begin
    if (!rst_reg_n && !test_mode)
      reg_checking <= 1'b1;
    if (reg_checking && reset_sampled) begin
      checks++;
      if (reg_ack !== 1'b0 || reg_rdata !== '0)
        fail($sformatf("reg_ack %0b reg_rdata 0x%08x during the register port reset", reg_ack, reg_rdata));
    end else if (reg_checking && rst_reg_n) begin
      checks++;
      if (reg_ack !== 1'b1 && reg_rdata !== '0)
        fail($sformatf("reg_rdata 0x%08x without reg_ack", reg_rdata));
      if (reg_ack === 1'b1 && req_sampled !== 1'b1)
        fail("reg_ack high while reg_req is low");
      if (reg_ack !== 1'b1 && ack_previous === 1'b1 && req_sampled === 1'b1)
        fail("reg_ack fell while reg_req is held");
      if (reg_ack === 1'b1 && ack_previous === 1'b1 && reg_rdata !== rdata_previous)
        fail($sformatf("reg_rdata changed from 0x%08x to 0x%08x while reg_ack is high", rdata_previous, reg_rdata));
    end
    if (reg_checking && reg_ack === 1'b1 && ack_previous !== 1'b1) begin
      acknowledges++;
      checks++;
      if (ack_barred) begin
        barred_acknowledges++;
        fail($sformatf("reg_ack rose at %0.3f ns with the core in reset (rst_core_n fell at %0.3f ns)",
                       ack_rise_time, core_fall_time));
      end
    end
    ack_previous <= reg_ack;
    rdata_previous <= reg_rdata;
  end

  // A DIR_MASK write is loaded at C4, three core edges after C1, the first
  // core edge after the clk_reg edge that raises the request. The port raises
  // it at the first clk_reg edge that samples reg_req once the previous
  // access has closed, so the model takes the write at that exact edge.
  realtime core_edge_time = 0;
  realtime core_edge_period = 13.333;
  longint core_edge_index = 0;
  realtime port_free_time = 0;
  bit mask_raise_pending = 1'b0;
  realtime mask_raise_time = 0;
  bit [15:0] mask_write_value = '0;
  longint mask_write_edge = -1;

  function automatic realtime port_quiet_time();
    realtime quiet = port_free_time;
    if (port_reset_time > quiet)
      quiet = port_reset_time;
    return quiet + PORT_SETTLE * REG_PERIOD;
  endfunction

  always @(posedge clk_core) begin
    core_edge_period = $realtime - core_edge_time;
    if (mask_raise_pending && $realtime > mask_raise_time) begin
      mask_raise_pending = 1'b0;
      mask_write_edge = -1;
      if (rst_core_n && rst_reg_n && !test_mode && core_release_wait == 0 && model.cycle - core_reset_cycle >= 8 &&
          mask_raise_time >= port_quiet_time() && $realtime - mask_raise_time >= EDGE_MARGIN &&
          mask_raise_time - core_edge_time >= EDGE_MARGIN) begin
        mask_write_edge = model.cycle + 4;
        model.schedule_dir_mask(mask_write_edge, mask_write_value);
      end
    end
    core_edge_time = $realtime;
    core_edge_index = model.cycle + 1;
  end

  // the edge that would load a DIR_MASK write whose request rises at the
  // clk_reg falling edge at request_time, or -1 if it can't be told
  function automatic longint landing_edge(realtime request_time);
    realtime raise = request_time + REG_PERIOD / 2.0;
    real ahead = (raise - core_edge_time) / core_edge_period;
    real fraction = ahead - $floor(ahead);
    if (raise < port_quiet_time() || fraction * core_edge_period < EDGE_MARGIN ||
        (1.0 - fraction) * core_edge_period < EDGE_MARGIN)
      return -1;
    return core_edge_index + longint'($floor(ahead)) + 1 + 3;
  endfunction

  function automatic realtime next_reg_fall();
    real cycles = $floor(($realtime - reg_phase - REG_PERIOD / 2.0) / REG_PERIOD) + 1.0;
    return reg_phase + REG_PERIOD / 2.0 + cycles * REG_PERIOD;
  endfunction

  // register access
  bit [15:0] uncertain_address = '0;
  bit [31:0] uncertain_data = '0;
  bit uncertain_valid = 1'b0;
  longint access_cycles_max = 0;
  longint last_access_cycles = 0;
  bit hold_through_reset = 1'b0;
  int completed_accesses = 0;
  int interrupted_writes = 0;

  function automatic bit sensitive_write(bit [15:0] address, bit [31:0] data, longint since);
    bit [31:0] old;
    bit known;
    old = model.read_value(address, known);
    case (address)
      REG_CTRL:
        return ((old[1:0] != data[1:0]) && model.last_start_cycle >= since) ||
               ((old[2] || data[2]) && model.last_fire_cycle >= since);
      REG_SET, REG_DELAY, REG_PAIR_MASK:
        return old != data && model.last_start_cycle >= since;
      REG_THRESHOLD_K, REG_AVG_SHIFT, REG_WARMUP:
        return old != data && (model.records_pending() || model.last_decision_cycle >= since);
      REG_DIR_MASK:
        return old[15:0] != data[15:0] && (model.records_pending() || model.last_decision_cycle >= since);
      default:
        return 1'b0;
    endcase
  endfunction

  task automatic agent_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                              output bit [31:0] rdata, output bit done);
    int waited = 0;
    longint since;
    realtime requested;
    bit [31:0] candidate;
    bit known;
    bit matched;

    @(negedge clk_reg);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    since = model.cycle;
    requested = $realtime;
    access_request_time = requested;
    if (!write) begin
      watch_address = address;
      watch_values.delete();
      watch_unknown = 1'b0;
      watch_active = 1'b1;
      watch_add();
    end else if (address == REG_DIR_MASK) begin
      mask_write_value = data[15:0];
      mask_raise_time = requested + REG_PERIOD / 2.0;
      mask_write_edge = -1;
      mask_raise_pending = 1'b1;
    end else if (is_table_address(address)) begin
      table_pending_address = address;
      table_first = model.table_outcome(address);
      table_changed = 1'b0;
      table_release = -1;
      table_pending = 1'b1;
    end

    done = 1'b0;
    rdata = '0;
    forever begin
      @(negedge clk_reg);
      if (!rst_reg_n && !test_mode && !hold_through_reset)
        break;
      if (reg_ack === 1'b1) begin
        rdata = reg_rdata;
        done = 1'b1;
        break;
      end
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("register access to 0x%04x (%s) never acknowledged", address, write ? "write" : "read"));
        finish_run();
      end
    end

    reg_req = 1'b0;
    port_free_time = $realtime;
    mask_raise_pending = 1'b0;
    reg_we = random32() % 2 == 1;
    reg_addr = 16'(random32());
    reg_wdata = random32();
    watch_active = 1'b0;
    table_pending = 1'b0;
    last_access_cycles = model.cycle - since;
    if (last_access_cycles > access_cycles_max)
      access_cycles_max = last_access_cycles;
    if (done)
      completed_accesses++;
    if (!done) begin
      if (write) begin
        interrupted_writes++;
        uncertain_address = address;
        uncertain_data = data;
        uncertain_valid = 1'b1;
      end
      return;
    end

    if (!write) begin
      checks++;
      if (uncertain_valid && address == uncertain_address) begin
        candidate = model.read_value(address, known);
        matched = rdata == uncertain_data || (known && rdata == candidate) || !known;
        if (!matched)
          fail($sformatf("read 0x%04x after an interrupted write: seen 0x%08x, expected 0x%08x or 0x%08x",
                         address, rdata, candidate, uncertain_data));
        if (rdata == uncertain_data)
          apply_write(address, uncertain_data, TABLE_WRITTEN);
        uncertain_valid = 1'b0;
      end else if (watch_unknown) begin
        unchecked_reads++;
      end else begin
        matched = 1'b0;
        foreach (watch_values[i])
          if (watch_values[i] == rdata)
            matched = 1'b1;
        if (!matched)
          fail($sformatf("read 0x%04x: seen 0x%08x, expected 0x%08x%s", address, rdata, watch_values[0],
                         watch_values.size() > 1 ? " or a later value" : ""));
      end
      return;
    end

    check(rdata == '0, $sformatf("write 0x%04x acknowledged with reg_rdata 0x%08x", address, rdata));
    if (is_table_address(address)) begin
      if (table_changed)
        fail($sformatf("bench: table write 0x%04x met a change of the set in use", address));
      if (table_first == TABLE_HELD)
        check(table_release >= 0 && table_release <= model.cycle,
              $sformatf("held table write 0x%04x acknowledged before set %0d left use", address, address[7:6]));
      apply_write(address, data, table_first);
    end else if (address == REG_DIR_MASK && mask_write_edge >= 0 && model.mask_loaded_cycle == mask_write_edge) begin
      check(model.cycle > mask_write_edge, $sformatf("DIR_MASK write loaded at core edge %0d acknowledged before it",
                                                     mask_write_edge));
      apply_write(address, data, TABLE_WRITTEN);
    end else begin
      if (address == REG_DIR_MASK)
        mask_write_edge = -1;
      if (sensitive_write(address, data, since))
        fail($sformatf("bench: write 0x%04x overlapped a window start or a decision", address));
      apply_write(address, data, TABLE_WRITTEN);
    end
  endtask

  // one process carries out every access, so its code is built once
  bit agent_request = 1'b0;
  bit agent_write = 1'b0;
  bit [15:0] agent_address = '0;
  bit [31:0] agent_data = '0;
  bit [31:0] agent_rdata = '0;
  bit agent_done = 1'b0;

  initial
    forever begin
      wait (agent_request);
      agent_access(agent_write, agent_address, agent_data, agent_rdata, agent_done);
      agent_request = 1'b0;
    end

  task automatic reg_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                            output bit [31:0] rdata, output bit done);
    agent_write = write;
    agent_address = address;
    agent_data = data;
    agent_request = 1'b1;
    wait (!agent_request);
    rdata = agent_rdata;
    done = agent_done;
  endtask

  function automatic void apply_write(bit [15:0] address, bit [31:0] data, table_outcome_t outcome);
    if (is_table_address(address)) begin
      if (outcome == TABLE_REFUSED)
        model.table_refused = 1'b1;
      else
        model.table_write(address, data);
    end else begin
      model.register_write(address, data);
    end
  endfunction

  task automatic reg_write(input bit [15:0] address, input bit [31:0] data);
    bit [31:0] rdata;
    bit done;
    reg_access(1'b1, address, data, rdata, done);
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] rdata);
    bit done;
    reg_access(1'b0, address, '0, rdata, done);
  endtask

  task automatic reg_check(input bit [15:0] address);
    bit [31:0] rdata;
    reg_read(address, rdata);
  endtask

  task automatic reg_expect(input bit [15:0] address, input bit [31:0] expected);
    bit [31:0] rdata;
    reg_read(address, rdata);
    check(rdata == expected, $sformatf("read 0x%04x: seen 0x%08x, expected 0x%08x", address, rdata, expected));
  endtask

  task automatic table_write(input bit [15:0] address, input bit [31:0] data, input table_outcome_t expected);
    table_outcome_t outcome = model.table_outcome(address);
    if (outcome != expected)
      fail($sformatf("bench: table write 0x%04x would be %s, the test expects %s", address, outcome.name(), expected.name()));
    reg_write(address, data);
  endtask

  // waits
  task automatic wait_core(int cycles);
    repeat (cycles) @(core_stepped);
  endtask

  task automatic wait_reg(int cycles);
    repeat (cycles) @(negedge clk_reg);
  endtask

  task automatic wait_index(int index);
    do @(core_stepped); while (!(model.in_window && model.index == index));
  endtask

  task automatic wait_windows(int count);
    while (int'(model.window_count) < count)
      @(core_stepped);
  endtask

  task automatic wait_idle();
    while (!model.idle())
      @(core_stepped);
    wait_core(8);
  endtask

  task automatic wait_records();
    while (model.records_pending())
      @(core_stepped);
    wait_core(4);
  endtask

  // a write of DELAY, SET, PAIR_MASK or CTRL lands between two window starts
  task automatic config_write(input bit [15:0] address, input bit [31:0] data);
    if (model.in_window && model.run)
      wait_index(random_range(1, 6));
    reg_write(address, data);
  endtask

  task automatic start_windows();
    start_request = 1'b1;
    while (!model.in_window)
      @(core_stepped);
  endtask

  task automatic stop_windows();
    config_write(REG_CTRL, {29'd0, model.auto_freeze, model.freeze, 1'b0});
    wait_idle();
  endtask

  // resets
  int core_resets = 0;
  realtime core_reset_time = 0;

  task automatic core_reset(int cycles);
    @(negedge clk_core);
    #0.5;
    rst_core_n = 1'b0;
    core_resets++;
    core_reset_time = $realtime;
    repeat (cycles) @(negedge clk_core);
    #0.5;
    rst_core_n = 1'b1;
  endtask

  task automatic reg_reset(int cycles);
    rst_reg_n = 1'b0;
    repeat (cycles) @(posedge clk_reg);
    #3;
    rst_reg_n = 1'b1;
  endtask

  task automatic startup();
    #1;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (12) @(negedge clk_core);
    #0.5;
    rst_core_n = 1'b1;
    repeat (2) @(posedge clk_reg);
    #5;
    rst_reg_n = 1'b1;
    wait_core(LEAD_IN);
  endtask

  // tables, for eight antennas on a circle
  function automatic int antenna_delay(int channel, int direction);
    real radius = real'(HALF) * 0.45;
    real angle = 6.283185307 * (real'(direction) / 16.0 - real'(channel) / 8.0);
    return int'($floor(radius * $cos(angle) + 0.5));
  endfunction

  function automatic bit [31:0] path_entry(int direction, int phase);
    bit [31:0] entry = random32();
    int a;
    int b;
    int lag_index;
    for (int bank = 0; bank < BANKS; bank++) begin
      a = lane_channel(phase, (bank - phase + 7) % 7);
      b = lane_channel(phase, (bank - phase + 7) % 7 + 1);
      lag_index = antenna[direction][a] - antenna[direction][b] + HALF;
      if (lag_index < 0)
        lag_index = 0;
      if (lag_index > LAGS - 1)
        lag_index = LAGS - 1;
      entry[4*bank +: 4] = 4'(lag_index);
    end
    return entry;
  endfunction

  // random lags, each of LAGS to 15 now and then
  function automatic bit [31:0] random_entry(bit wide);
    bit [31:0] entry = random32();
    for (int bank = 0; bank < BANKS; bank++)
      entry[4*bank +: 4] = 4'(wide ? random_range(0, 15) : random_range(0, LAGS - 1));
    return entry;
  endfunction

  function automatic bit [15:0] table_address(int set, int direction, int phase);
    return TABLE_BASE | 16'((set << 6) | (direction << 2) | phase);
  endfunction

  task automatic load_paths(int set);
    for (int d = 0; d < DIRECTIONS; d++)
      for (int f = 0; f < PHASES; f++)
        reg_write(table_address(set, d, f), path_entry(d, f));
  endtask

  task automatic load_random(int set, bit wide);
    for (int d = 0; d < DIRECTIONS; d++)
      for (int f = 0; f < PHASES; f++)
        reg_write(table_address(set, d, f), random_entry(wide));
  endtask

  function automatic bit [31:0] delay_word(int delays [CHANNELS]);
    bit [31:0] word = '0;
    for (int c = 0; c < CHANNELS; c++)
      word[4*c +: 4] = 4'(delays[c]);
    return word;
  endfunction

  // delays that take out the cable lengths of the stream
  function automatic bit [31:0] matched_delays();
    int delays [CHANNELS];
    for (int c = 0; c < CHANNELS; c++)
      delays[c] = 8 - cable[c];
    return delay_word(delays);
  endfunction

  function automatic bit [31:0] random_delays();
    int delays [CHANNELS];
    for (int c = 0; c < CHANNELS; c++)
      delays[c] = random_range(0, 15);
    return delay_word(delays);
  endfunction

  function automatic void add_source(int window, int direction, int amplitude);
    source_direction[window] = direction;
    source_amplitude[window] = amplitude;
  endfunction

  // snapshot reads
  function automatic bit [15:0] bank_address(int bank, int slot, int pair_slot, int word);
    return BANK_BASE | 16'((bank << 8) | (slot << 5) | (pair_slot << 3) | word);
  endfunction

  // the last words that the newest window wrote, then a spread of others
  task automatic read_snapshot(int samples);
    int slot = int'(model.last_written % SLOTS);
    int u;
    for (int p = 0; p < PARTS; p++) begin
      u = UNLOAD - 1;
      reg_check(bank_address((u / WORDS + p) % BANKS, slot, p, u % WORDS));
    end
    repeat (samples)
      reg_check(bank_address(random_range(0, BANKS - 1), random_range(0, SLOTS - 1), random_range(0, PARTS - 1),
                             random_range(0, WORDS - 1)));
  endtask

  task automatic wait_frozen();
    bit [31:0] status;
    int polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
      if (polls > 200) begin
        fail("FROZEN never rose");
        finish_run();
      end
    end while (status[0] !== 1'b1);
  endtask

  // end of a run
  task automatic finish_run();
    $display("checks %0d errors %0d unchecked reads %0d decisions %0d fired %0d windows %0d longest access %0d core cycles",
             checks, errors, unchecked_reads, model.decisions, model.fires, model.window_count, access_cycles_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #2000000;
    fail("watchdog: the run did not finish");
    finish_run();
  end

  // common set-up of a streaming run
  task automatic begin_run();
    startup();
    for (int c = 0; c < CHANNELS; c++)
      cable[c] = random_range(0, 7);
    reg_expect(REG_PARAMS, {16'd0, 8'(WORDS), 8'(LAGS)});
  endtask

  // sustained workload with correlated sources, then one window per bank
  // with that bank's pairs alone to measure its read latency
  task automatic test_workload();
    int measured [BANKS];
    int observed [DIRECTIONS];
    int latency [BANKS];
    int current;
    int worst = 0;
    int best = 1000;
    int direction_cycles;

    begin_run();
    load_paths(0);
    reg_write(REG_DELAY, matched_delays());
    reg_write(REG_WARMUP, 3);
    reg_write(REG_AVG_SHIFT, 3);
    reg_write(REG_THRESHOLD_K, 32'h50);
    data_mode = DATA_NOISE;
    noise_level = 3;
    for (int w = 6; w < 44; w += random_range(3, 6))
      add_source(w, random_range(0, DIRECTIONS - 1), random_range(3, 5));

    reg_write(REG_CTRL, 32'h1);
    measure_sustained = 1'b1;
    start_windows();

    // lags for the measurement, loaded while set 0 runs
    wait_windows(4);
    for (int d = 0; d < DIRECTIONS; d++)
      for (int f = 0; f < PHASES; f++)
        table_write(table_address(1, d, f), random_entry(1'b0), TABLE_WRITTEN);
    reg_check(REG_STATUS);
    reg_check(REG_WINDOW_COUNT);
    reg_check(REG_LAST_WRITTEN);

    wait_windows(44);
    config_write(REG_SET, 32'h1);
    current = int'(model.window_count) - 1;
    for (int b = 0; b < BANKS; b++) begin
      wait_windows(current + 2 + b);
      config_write(REG_PAIR_MASK, {4'd0, bank_pairs(b)});
      measured[b] = current + 2 + b;
    end
    wait_windows(current + 2 + BANKS);
    config_write(REG_PAIR_MASK, {4'd0, FULL_MASK});
    config_write(REG_SET, 32'h0);
    wait_windows(current + 4 + BANKS);
    stop_windows();
    measure_sustained = 1'b0;

    for (int b = 0; b < BANKS; b++) begin
      latency[b] = 0;
      if (observed_count.exists(measured[b]) && observed_count[measured[b]] == DIRECTIONS) begin
        for (int d = 0; d < DIRECTIONS; d++)
          observed[d] = observed_excess[measured[b]][d];
        latency[b] = model.bank_latency(measured[b], b, observed);
      end
      check(latency[b] != 0, $sformatf("no read latency of bank %0d explains the records of window %0d", b, measured[b]));
      $display("bank %0d read latency %0d cycles, bound %0d", b, latency[b], BANK_LATENCY);
      if (latency[b] > worst)
        worst = latency[b];
      if (latency[b] < best)
        best = latency[b];
    end

    direction_cycles = sustained_records > 1 ?
                       int'((sustained_last - sustained_first + sustained_records - 2) / (sustained_records - 1)) : 0;
    check(sustained_records == DIRECTIONS * int'(model.window_count), "the sustained run lost records");
    $display("FIGURE direction_cycles %0d", direction_cycles);
    $display("FIGURE trigger_latency_cycles %0d", latency_max);
    $display("FIGURE bank_latency_cycles %0d", worst);
    $display("FIGURE bank_latency_spread_cycles %0d", worst - best);
  endtask

  // freeze by a firing decision in mid-window, snapshot, release
  task automatic wait_freeze(int windows);
    int limit = int'(model.window_count) + windows;
    while (!model.freeze) begin
      @(core_stepped);
      if (int'(model.window_count) > limit) begin
        fail("bench: no decision fired within the planned windows");
        finish_run();
      end
    end
  endtask

  task automatic test_freeze();
    int direction;
    int first;
    bit [31:0] delays;

    begin_run();
    load_paths(0);
    delays = matched_delays();
    reg_write(REG_DELAY, delays);
    reg_write(REG_WARMUP, 2);
    reg_write(REG_AVG_SHIFT, 2);
    reg_write(REG_THRESHOLD_K, 32'h40);
    data_mode = DATA_NOISE;
    noise_level = 2;
    direction = random_range(0, DIRECTIONS - 1);
    add_source(7, direction, 6);

    reg_write(REG_CTRL, 32'h5);
    start_windows();

    // auto-freeze, then FROZEN after the last enabled bank write
    wait_freeze(12);
    $display("auto-freeze at core cycle %0d in window %0d", model.cycle, model.out_window);
    wait_frozen();
    reg_check(REG_LAST_WRITTEN);
    read_snapshot(20);
    reg_check(REG_CTRL);
    reg_check(REG_WINDOW_COUNT);

    // a restart requested while frozen waits for the first written pass
    wait_records();
    delays[3:0] = delays[3:0] + 4'd1;
    config_write(REG_DELAY, delays);
    wait_windows(int'(model.window_count) + 2);
    reg_check(REG_STATUS);
    config_write(REG_CTRL, 32'h5);
    first = int'(model.window_count);
    add_source(first, direction, 6);
    add_source(first + 1, direction, 6);
    add_source(first + 9, (direction + 5) % DIRECTIONS, 6);
    reg_check(REG_STATUS);
    reg_check(REG_WARMUP_LEFT);

    // the second firing freezes again
    wait_freeze(14);
    $display("auto-freeze at core cycle %0d in window %0d", model.cycle, model.out_window);
    wait_frozen();
    reg_check(REG_LAST_WRITTEN);
    read_snapshot(12);

    // freeze and release by writes
    config_write(REG_CTRL, 32'h1);
    wait_windows(int'(model.window_count) + 3);
    config_write(REG_CTRL, 32'h3);
    wait_frozen();
    reg_check(REG_LAST_WRITTEN);
    read_snapshot(12);
    wait_windows(int'(model.window_count) + 2);
    config_write(REG_CTRL, 32'h1);
    reg_check(REG_STATUS);
    wait_windows(int'(model.window_count) + 3);
    stop_windows();
    reg_check(REG_LAST_WRITTEN);
    reg_check(REG_WARMUP_LEFT);
    reg_check(REG_STATUS);
  endtask

  // each reset alone in mid-transfer, and an access right after it
  realtime core_release_time = 0;

  task automatic core_reset_at(int cycles);
    core_reset(cycles);
    core_release_time = $realtime;
  endtask

  // non-default values in every control register, so a missing reset shows
  task automatic scramble_config();
    reg_write(REG_SET, 32'(random_range(1, 3)));
    reg_write(REG_DELAY, random32() | 32'h1);
    reg_write(REG_PAIR_MASK, random32() & 32'h07FFFFFF);
    reg_write(REG_THRESHOLD_K, 32'(random_range(0, 255)) ^ 32'h40 | 32'h1);
    reg_write(REG_AVG_SHIFT, 32'(random_range(5, 15)));
    reg_write(REG_WARMUP, 32'(random_range(17, 65535)));
    reg_write(REG_CTRL, 32'h4);
  endtask

  bit [15:0] kept_registers [] = '{REG_CTRL, REG_SET, REG_AVG_SHIFT, REG_WINDOW_COUNT, REG_LAST_WRITTEN, REG_PARAMS};

  task automatic check_control();
    for (int a = 0; a < 16; a++)
      reg_check(16'(a));
  endtask

  // wait until the crossbar writes the bank for at least two runs
  task automatic wait_busy_bank(input int bank);
    do @(core_stepped); while (model.busy_cycles(bank) < 2 * WORDS);
  endtask

  // unload word that the crossbar takes at this edge, and its slot
  function automatic int unload_word(output int slot);
    longint word;
    slot = 0;
    foreach (model.windows[i]) begin
      if (!model.windows[i].closed || !model.windows[i].write_enable)
        continue;
      word = model.cycle - model.windows[i].last_cycle - FIRST_WRITE;
      if (word >= 0 && word < UNLOAD) begin
        slot = int'(model.windows[i].number % SLOTS);
        return int'(word);
      end
    end
    return -1;
  endfunction

  task automatic test_resets();
    int slot;
    bit [31:0] rdata;
    bit done;
    int bank;
    int reads_completed = 0;
    bit [15:0] address;
    realtime started;

    begin_run();
    load_paths(0);
    for (int e = 0; e < 40; e++)
      reg_write(table_address(2, e / 4, e % 4), random32());
    data_mode = DATA_NOISE;
    noise_level = 4;
    reg_write(REG_CTRL, 32'h1);
    start_windows();

    // rst_reg_n while a snapshot read waits for its bank
    for (int trial = 0; trial < 8; trial++) begin
      bank = random_range(0, BANKS - 1);
      wait_busy_bank(bank);
      fork
        reg_access(1'b0, bank_address(bank, random_range(0, SLOTS - 1), random_range(0, PARTS - 1),
                                      random_range(0, WORDS - 1)), '0, rdata, done);
        begin
          #(real'(random_range(30, 140)));
          reg_reset(2 + trial % 2);
        end
      join
      if (done)
        reads_completed++;
      address = table_address(2, trial / 4, trial % 4);
      reg_write(address, random32());
      reg_check(address);
    end

    // rst_reg_n while the core is about to carry out a write
    for (int trial = 0; trial < 16; trial++) begin
      address = table_address(2, 4 + trial / 4, trial % 4);
      fork
        reg_write(address, random32());
        begin
          #(5.0 + real'(trial) * 9.0);
          reg_reset(2);
        end
      join
      reg_write(table_address(2, 8 + (trial % 2), trial / 2 % 4), random32());
      reg_check(address);
      reg_check(table_address(2, 8 + (trial % 2), trial / 2 % 4));
      reg_check(table_address(2, 4 + (trial + 1) / 4 % 6, (trial + 1) % 4));
    end

    // rst_core_n while a snapshot read waits, which is carried out after it
    for (int trial = 0; trial < 3; trial++) begin
      if (!model.run) begin
        reg_write(REG_CTRL, 32'h1);
        start_windows();
      end
      bank = random_range(0, BANKS - 1);
      wait_busy_bank(bank);
      fork
        reg_check(bank_address(bank, random_range(0, SLOTS - 1), random_range(0, PARTS - 1), random_range(0, WORDS - 1)));
        begin
          wait_core(random_range(4, 20));
          core_reset_at(3);
        end
      join
      reg_check(REG_WINDOW_COUNT);
    end
    wait_idle();

    // rst_core_n in mid-unload: the words that the window had not yet
    // written still hold the older window
    for (int trial = 0; trial < 3; trial++) begin
      reg_write(REG_CTRL, 32'h1);
      start_windows();
      wait_windows(int'(model.window_count) + 1);
      do @(core_stepped); while (unload_word(slot) != 3 * WORDS + 2 + trial * (WORDS - 2));
      core_reset_at(3);
      for (int b = 0; b < BANKS; b++)
        for (int p = 0; p < PARTS; p++)
          for (int w = 0; w < WORDS; w++)
            reg_check(bank_address(b, slot, p, w));
    end

    // a request held through rst_reg_n is carried out after it
    hold_through_reset = 1'b1;
    fork
      reg_reset(4);
      begin
        wait_reg(1);
        reg_write(REG_THRESHOLD_K, 32'h33);
      end
    join
    hold_through_reset = 1'b0;
    reg_check(REG_THRESHOLD_K);

    // rst_reg_n alone leaves the control registers, rst_core_n resets them
    scramble_config();
    reg_reset(3);
    check_control();
    core_reset_at(3);
    check_control();

    // rst_core_n just after an acknowledge: nothing is repeated
    for (int trial = 0; trial < 4; trial++) begin
      reg_write(REG_THRESHOLD_K, 32'h10 + trial);
      wait_core(trial);
      core_reset_at(3);
      reg_check(REG_THRESHOLD_K);
    end

    // rst_core_n during an access: carried out after the reset
    for (int trial = 0; trial < 10; trial++) begin
      fork
        reg_write(REG_WARMUP, 32'd100 + trial);
        begin
          wait_core(trial * 2);
          core_reset_at(3);
        end
      join
      reg_check(REG_WARMUP);
      reg_check(REG_PARAMS);
    end

    // a request raised while rst_core_n is low waits for the core
    fork
      core_reset_at(20);
      begin
        wait_core(4);
        started = $realtime;
        reg_write(REG_AVG_SHIFT, 32'h7);
        check(core_release_time > started && $realtime > core_release_time,
              "a request during rst_core_n was acknowledged before the core left reset");
      end
    join
    reg_check(REG_AVG_SHIFT);

    // windows after the resets start from 0 with fresh statistics
    reg_write(REG_DELAY, matched_delays());
    reg_write(REG_WARMUP, 1);
    add_source(3, random_range(0, DIRECTIONS - 1), 5);
    reg_write(REG_CTRL, 32'h1);
    start_windows();
    wait_windows(6);
    stop_windows();
    reg_check(REG_WINDOW_COUNT);
    reg_check(REG_LAST_WRITTEN);
    $display("%0d of 8 waiting snapshot reads were acknowledged before rst_reg_n, %0d writes were cut by a reset",
             reads_completed, interrupted_writes);
    wait_reg(2);
    check(acknowledges == completed_accesses, $sformatf("%0d acknowledges for %0d completed accesses", acknowledges, completed_accesses));
  endtask

  // DELAY, SET and PAIR_MASK changed in mid-window while running
  task automatic test_config();
    int next;

    begin_run();
    load_paths(0);
    load_random(1, 1'b1);
    reg_write(REG_DELAY, matched_delays());
    reg_write(REG_WARMUP, 1);
    reg_write(REG_AVG_SHIFT, 2);
    data_mode = DATA_NOISE;
    noise_level = 3;
    for (int w = 3; w < 40; w += 4)
      add_source(w, random_range(0, DIRECTIONS - 1), 4);
    reg_write(REG_CTRL, 32'h1);
    start_windows();

    wait_windows(4);
    config_write(REG_DELAY, random_delays());
    wait_windows(int'(model.window_count) + 3);
    config_write(REG_SET, 32'h1);
    wait_windows(int'(model.window_count) + 3);
    config_write(REG_PAIR_MASK, {4'd0, 28'(random32())});
    wait_windows(int'(model.window_count) + 3);
    config_write(REG_DELAY, matched_delays());
    config_write(REG_PAIR_MASK, {4'd0, 28'(random32())});
    wait_windows(int'(model.window_count) + 3);
    config_write(REG_SET, 32'h0);
    config_write(REG_DELAY, random_delays());
    config_write(REG_PAIR_MASK, {4'd0, FULL_MASK});
    wait_windows(int'(model.window_count) + 3);
    stop_windows();

    // threshold and averaging act on the next decision, WARMUP at the next restart
    reg_write(REG_THRESHOLD_K, 32'h28);
    reg_write(REG_AVG_SHIFT, 32'h5);
    reg_write(REG_WARMUP, 32'h3);
    next = int'(model.window_count);
    for (int w = next + 1; w < next + 12; w += 3)
      add_source(w, random_range(0, DIRECTIONS - 1), 4);
    reg_write(REG_CTRL, 32'h1);
    start_windows();
    wait_windows(next + 3);
    config_write(REG_SET, 32'h1);
    wait_windows(next + 9);
    stop_windows();
    reg_check(REG_WARMUP_LEFT);
    reg_check(REG_STATUS);
  endtask

  // table reloads around a set switch
  task automatic test_table();
    begin_run();

    // with RUN = 0 the set in use follows SET, so a load of set 0 goes through
    reg_write(REG_SET, 32'h1);
    reg_check(REG_STATUS);
    for (int d = 0; d < DIRECTIONS; d++)
      for (int f = 0; f < PHASES; f++)
        table_write(table_address(0, d, f), path_entry(d, f), TABLE_WRITTEN);
    reg_write(REG_SET, 32'h0);
    load_random(1, 1'b0);
    reg_check(REG_STATUS);

    reg_write(REG_DELAY, matched_delays());
    reg_write(REG_WARMUP, 2);
    data_mode = DATA_NOISE;
    noise_level = 3;
    for (int w = 3; w < 60; w += 5)
      add_source(w, random_range(0, DIRECTIONS - 1), 4);
    reg_write(REG_CTRL, 32'h1);
    start_windows();
    wait_windows(3);

    // switch to set 1 and reload set 0 at once
    config_write(REG_SET, 32'h1);
    table_write(table_address(1, 0, 0), random_entry(1'b0), TABLE_REFUSED);
    table_write(table_address(0, 0, 0), random_entry(1'b1), TABLE_HELD);
    reg_check(REG_STATUS);
    reg_write(REG_STATUS, 32'h4);
    table_write(table_address(2, 5, 1), random_entry(1'b1), TABLE_WRITTEN);
    for (int e = 1; e < DIRECTIONS * PHASES; e++)
      table_write(table_address(0, e / 4, e % 4), random_entry(1'b1), TABLE_WRITTEN);
    table_write(table_address(1, 3, 2), random_entry(1'b0), TABLE_REFUSED);
    reg_check(REG_STATUS);
    reg_write(REG_STATUS, 32'h3);
    reg_check(REG_STATUS);
    reg_write(REG_STATUS, 32'h4);
    reg_check(REG_STATUS);

    // table reads beside the engine's
    for (int e = 0; e < 6; e++) begin
      reg_check(table_address(0, random_range(0, 15), random_range(0, 3)));
      reg_check(table_address(1, random_range(0, 15), random_range(0, 3)));
    end
    reg_check(table_address(2, 5, 1));

    // back to the reloaded set 0
    config_write(REG_SET, 32'h0);
    wait_windows(int'(model.window_count) + 4);

    // a set change, RUN cleared right after, then a write to the old set
    config_write(REG_SET, 32'h1);
    reg_write(REG_CTRL, 32'h0);
    table_write(table_address(0, 7, 1), random_entry(1'b0), TABLE_HELD);
    reg_check(REG_STATUS);
    table_write(table_address(0, 7, 2), random_entry(1'b0), TABLE_WRITTEN);
    table_write(table_address(1, 7, 2), random_entry(1'b0), TABLE_WRITTEN);
    reg_check(table_address(0, 7, 1));
    reg_check(table_address(1, 7, 2));
    wait_idle();

    // set 1 runs, then set 0 again
    reg_write(REG_CTRL, 32'h1);
    start_windows();
    wait_windows(int'(model.window_count) + 2);
    config_write(REG_SET, 32'h0);
    wait_windows(int'(model.window_count) + 3);
    stop_windows();
    reg_check(REG_STATUS);
  endtask

  // early, late, missing and stuck strobes
  task automatic test_framing();
    begin_run();
    load_paths(0);
    reg_write(REG_DELAY, matched_delays());
    reg_write(REG_WARMUP, 1);
    data_mode = DATA_NOISE;
    noise_level = 3;
    add_source(4, random_range(0, DIRECTIONS - 1), 5);

    // strobes with RUN = 0 are ignored
    idle_strobes = 1'b1;
    wait_core(150);
    idle_strobes = 1'b0;
    reg_check(REG_FRAMING_ERRORS);
    reg_check(REG_WINDOW_COUNT);
    reg_check(REG_STATUS);

    reg_write(REG_CTRL, 32'h1);
    start_windows();
    reg_check(REG_STATUS);
    wait_windows(2);
    wait_index(5);
    strobe_at_index = 40;
    wait_windows(3);
    wait_index(5);
    strobe_missing = 1'b1;
    wait_windows(4);
    strobe_at_index = 3;
    wait_windows(5);
    wait_index(20);
    strobe_stuck = 2 * WINDOW + 10;
    wait_windows(9);
    wait_index(5);
    strobe_at_index = WINDOW - 1;
    wait_windows(10);
    reg_check(REG_FRAMING_ERRORS);
    stop_windows();
    reg_check(REG_FRAMING_ERRORS);
    reg_check(REG_WINDOW_COUNT);
    reg_check(REG_STATUS);

    // strobes while RUN = 0, then a clear by any write
    idle_strobes = 1'b1;
    wait_core(100);
    idle_strobes = 1'b0;
    reg_check(REG_FRAMING_ERRORS);
    reg_write(REG_FRAMING_ERRORS, random32());
    reg_check(REG_FRAMING_ERRORS);

    // a new strobe starts framing, RUN cleared in a window stops it
    reg_write(REG_CTRL, 32'h1);
    wait_core(random_range(10, 60));
    start_windows();
    wait_windows(int'(model.window_count) + 2);
    wait_index(30);
    reg_write(REG_CTRL, 32'h0);
    strobe_stuck = 80;
    wait_idle();
    reg_check(REG_FRAMING_ERRORS);
    reg_check(REG_WINDOW_COUNT);
    reg_check(REG_LAST_WRITTEN);
  endtask

  // register map
  task automatic test_registers();
    bit [15:0] unused [] = '{16'h0007, 16'h000D, 16'h000E, 16'h0010, 16'h0042, 16'h00FF, 16'h0100, 16'h0102,
                             16'h1003, 16'h3FFF, 16'h4100, 16'h4142, 16'h7FFF, 16'h8700, 16'h8F05, 16'hC001,
                             16'hFFFF};
    bit [15:0] writable [] = '{REG_SET, REG_DELAY, REG_PAIR_MASK, REG_THRESHOLD_K, REG_AVG_SHIFT, REG_WARMUP};
    bit [15:0] fixed [] = '{REG_STATUS, REG_WINDOW_COUNT, REG_LAST_WRITTEN, REG_FRAMING_ERRORS, REG_WARMUP_LEFT,
                            REG_PARAMS};
    int slot;
    int bank;
    longint quick;
    longint slowest = 0;

    startup();

    // reset values
    for (int a = 0; a < 16; a++)
      reg_check(16'(a));
    foreach (unused[i])
      reg_check(unused[i]);

    // read and write
    foreach (writable[i]) begin
      reg_write(writable[i], 32'hFFFFFFFF);
      reg_check(writable[i]);
      reg_write(writable[i], random32());
      reg_check(writable[i]);
      reg_write(writable[i], 32'h0);
      reg_check(writable[i]);
    end
    reg_write(REG_CTRL, 32'hFFFFFFFF);
    reg_check(REG_CTRL);
    reg_check(REG_STATUS);
    reg_write(REG_CTRL, 32'h2);
    reg_check(REG_CTRL);
    reg_check(REG_STATUS);
    reg_write(REG_CTRL, 32'h4);
    reg_check(REG_CTRL);
    reg_check(REG_STATUS);
    reg_write(REG_CTRL, 32'h0);
    reg_check(REG_STATUS);

    // read-only registers ignore writes
    foreach (fixed[i]) begin
      if (fixed[i] == REG_FRAMING_ERRORS)
        continue;
      reg_write(fixed[i], 32'hFFFFFFFB);
      reg_check(fixed[i]);
    end

    // writes outside the map must not alias a register
    reg_write(REG_SET, 32'h2);
    reg_write(REG_DELAY, random32());
    reg_write(REG_PAIR_MASK, random32());
    reg_write(REG_THRESHOLD_K, 32'h40);
    reg_write(REG_AVG_SHIFT, 32'h4);
    reg_write(REG_WARMUP, 32'h2);
    foreach (unused[i])
      reg_write(unused[i], random32());
    for (int a = 0; a < 16; a++)
      reg_check(16'(a));

    // the whole table
    for (int a = 0; a < TABLE_WORDS; a++)
      reg_write(TABLE_BASE | 16'(a), random_entry(1'b1));
    for (int a = 0; a < TABLE_WORDS; a++)
      reg_check(TABLE_BASE | 16'(a));

    // a run on set 2, a refused write, the sticky flag
    data_mode = DATA_NOISE;
    noise_level = 4;
    reg_write(REG_CTRL, 32'h1);
    start_windows();
    wait_windows(3);
    reg_check(REG_STATUS);
    reg_check(REG_WINDOW_COUNT);
    table_write(table_address(2, 2, 3), random32(), TABLE_REFUSED);
    reg_check(table_address(2, 2, 3));
    reg_check(REG_STATUS);
    reg_write(REG_STATUS, 32'h1B);
    reg_check(REG_STATUS);
    reg_write(REG_STATUS, 32'h4);
    reg_check(REG_STATUS);
    reg_check(REG_LAST_WRITTEN);

    // snapshot reads that wait for their bank wait at most 4 * WORDS cycles
    reg_check(REG_PARAMS);
    quick = last_access_cycles;
    for (int trial = 0; trial < 2 * BANKS; trial++) begin
      bank = trial % BANKS;
      wait_busy_bank(bank);
      reg_check(bank_address(bank, random_range(0, SLOTS - 1), random_range(0, PARTS - 1), random_range(0, WORDS - 1)));
      check(last_access_cycles <= quick + 4 * WORDS + 6,
            $sformatf("a snapshot read of bank %0d took %0d core cycles against %0d for a register", bank,
                      last_access_cycles, quick));
      slowest = last_access_cycles > slowest ? last_access_cycles : slowest;
    end
    $display("snapshot reads that wait: at most %0d core cycles, a register read %0d", slowest, quick);

    // A read started SNAP_LEAD edges before the crossbar writes its bank
    // again must not wait. For banks 3 to 6 the read lands while the other
    // banks take the first pairs of an unload.
    slowest = 0;
    for (int trial = 0; trial < 2 * BANKS; trial++) begin
      bank = BANKS - 1 - trial % BANKS;
      do @(core_stepped); while (model.free_cycles(bank, 64) != SNAP_LEAD);
      reg_check(bank_address(bank, random_range(0, SLOTS - 1), random_range(0, PARTS - 1), random_range(0, WORDS - 1)));
      check(last_access_cycles <= quick + SNAP_DIRECT,
            $sformatf("a snapshot read of idle bank %0d took %0d core cycles against %0d for a register", bank,
                      last_access_cycles, quick));
      slowest = last_access_cycles > slowest ? last_access_cycles : slowest;
    end
    $display("snapshot reads of an idle bank: at most %0d core cycles", slowest);

    // snapshot reads while frozen, bank writes ignored
    config_write(REG_CTRL, 32'h3);
    wait_frozen();
    reg_check(REG_LAST_WRITTEN);
    slot = int'(model.last_written % SLOTS);
    for (int b = 0; b < BANKS; b++)
      for (int w = 0; w < WORDS; w++)
        reg_check(bank_address(b, slot, b % PARTS, w));
    for (int s = 0; s < SLOTS; s++)
      reg_check(bank_address(random_range(0, BANKS - 1), s, random_range(0, PARTS - 1), random_range(0, WORDS - 1)));
    reg_write(bank_address(3, slot, 1, 2), random32());
    reg_check(bank_address(3, slot, 1, 2));
    reg_write(bank_address(6, slot, 3, WORDS - 1), random32());
    reg_check(bank_address(6, slot, 3, WORDS - 1));
    reg_check(REG_CTRL);

    config_write(REG_CTRL, 32'h1);
    wait_windows(int'(model.window_count) + 2);
    stop_windows();
    for (int a = 0; a < 16; a++)
      reg_check(16'(a));
  endtask

  // tracker arithmetic at its limits
  task automatic test_tracker();
    bit [31:0] entry;
    int next;

    begin_run();
    for (int d = 0; d < DIRECTIONS; d++)
      for (int f = 0; f < PHASES; f++) begin
        entry = random_entry(1'b1);
        if (d < 3)
          for (int b = 0; b < BANKS; b++)
            entry[4*b +: 4] = 4'(HALF + (d == 1 ? 1 : 0) - (d == 2 ? 1 : 0));
        reg_write(table_address(0, d, f), entry);
      end
    reg_write(REG_WARMUP, 32'h0);
    reg_write(REG_AVG_SHIFT, 32'h0);
    reg_write(REG_THRESHOLD_K, 32'h0);
    data_mode = DATA_NOISE;
    noise_level = 5;

    // saturated excess at full-scale sums
    next = 0;
    window_pattern[next + 1] = DATA_CONSTANT;
    window_pattern[next + 2] = DATA_ALTERNATE;
    window_pattern[next + 3] = DATA_CONSTANT;
    window_pattern[next + 4] = DATA_ALTERNATE;
    window_pattern[next + 5] = DATA_ALTERNATE;
    reg_write(REG_CTRL, 32'h1);
    start_windows();
    wait_windows(next + 7);
    stop_windows();

    reg_write(REG_THRESHOLD_K, 32'hFF);
    reg_write(REG_AVG_SHIFT, 32'h1);
    next = int'(model.window_count);
    window_pattern[next] = DATA_CONSTANT;
    window_pattern[next + 1] = DATA_CONSTANT;
    window_pattern[next + 2] = DATA_ALTERNATE;
    window_pattern[next + 3] = DATA_CONSTANT;
    window_pattern[next + 4] = DATA_ALTERNATE;
    reg_write(REG_CTRL, 32'h1);
    start_windows();
    wait_windows(next + 6);
    stop_windows();

    // long averaging and a small threshold
    reg_write(REG_THRESHOLD_K, 32'h11);
    reg_write(REG_AVG_SHIFT, 32'hF);
    next = int'(model.window_count);
    window_pattern[next + 2] = DATA_CONSTANT;
    window_pattern[next + 4] = DATA_ALTERNATE;
    reg_write(REG_CTRL, 32'h1);
    start_windows();
    wait_windows(next + 6);
    stop_windows();
    reg_check(REG_WARMUP_LEFT);
  endtask

  // test_mode with scan_en low: resets held off, clock gates open
  task automatic enter_test_mode();
    @(negedge clk_reg);
    test_mode = 1'b1;
  endtask

  task automatic leave_test_mode();
    @(negedge clk_reg);
    test_mode = 1'b0;
    wait_reg(2);
  endtask

  // one clk_reg cycle of slack against a write in steady test mode
  function automatic void check_quick(string when, longint steady);
    check(last_access_cycles <= steady + 3,
          $sformatf("a write %s took %0d core cycles, %0d in steady test mode", when, last_access_cycles, steady));
  endfunction

  task automatic test_modes();
    longint steady;

    begin_run();
    load_paths(0);
    reg_write(REG_DELAY, matched_delays());
    data_mode = DATA_NOISE;
    noise_level = 3;
    reg_write(REG_CTRL, 32'h1);
    start_windows();
    wait_windows(3);
    stop_windows();
    reg_write(REG_SET, 32'(random_range(1, 3)));
    reg_write(REG_AVG_SHIFT, 32'(random_range(5, 15)));
    reg_write(REG_CTRL, 32'h4);

    // In test mode the open gates reload DELAY, PAIR_MASK, THRESHOLD_K,
    // WARMUP, the active delays, the statistics and the core's read data
    // every cycle. Only the other registers are written, nothing is read in
    // test mode, and the rest counts again only after a core reset.
    enter_test_mode();
    wait_reg(3);
    reg_write(REG_SET, 32'(random_range(0, 3)));
    steady = last_access_cycles;

    // both resets low in test mode
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    wait_reg(3);
    reg_write(REG_AVG_SHIFT, 32'(random_range(0, 15)));
    check_quick("with both resets low in test mode", steady);
    reg_write(REG_CTRL, 32'h0);
    wait_core(5);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    wait_reg(3);
    leave_test_mode();
    foreach (kept_registers[i])
      reg_check(kept_registers[i]);

    // a port reset in func mode ends as test_mode rises
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    wait_reg(3);
    enter_test_mode();
    reg_write(REG_SET, 32'(random_range(0, 3)));
    check_quick("right after test_mode ended a port reset", steady);
    rst_reg_n = 1'b1;
    wait_reg(2);
    leave_test_mode();

    // the same for a core reset
    rst_core_n = 1'b0;
    wait_core(6);
    enter_test_mode();
    reg_write(REG_AVG_SHIFT, 32'(random_range(0, 15)));
    check_quick("right after test_mode ended a core reset", steady);
    rst_core_n = 1'b1;
    wait_reg(2);
    leave_test_mode();
    foreach (kept_registers[i])
      reg_check(kept_registers[i]);

    // back to func mode through a core reset, then windows as usual
    core_reset(3);
    wait_core(8);
    check_control();
    load_paths(0);
    reg_write(REG_DELAY, matched_delays());
    reg_write(REG_WARMUP, 1);
    add_source(int'(model.window_count) + 2, random_range(0, DIRECTIONS - 1), 5);
    reg_write(REG_CTRL, 32'h1);
    start_windows();
    wait_windows(4);
    stop_windows();
    check_control();
  endtask

  // DIR_MASK writes wait until the port has settled and the request stays
  // clear of a core edge, so the model knows the edge that loads them
  task automatic mask_write(input bit [15:0] value);
    while (landing_edge(next_reg_fall()) < 0)
      @(negedge clk_reg);
    reg_write(REG_DIR_MASK, {16'd0, value});
    check(mask_write_edge >= 0, "bench: a DIR_MASK write was not taken at a known edge");
  endtask

  function automatic int count_of(int counts [DIRECTIONS], bit [15:0] directions);
    int total = 0;
    for (int d = 0; d < DIRECTIONS; d++)
      if (directions[d])
        total += counts[d];
    return total;
  endfunction

  // windows run until every direction of the mask has exceeded while masked
  // and every other one has fired, or until the limit
  task automatic wait_mask_seen(input bit [15:0] value, input int limit);
    int masked [DIRECTIONS] = model.masked_exceeding;
    int fired [DIRECTIONS] = model.direction_fires;
    int last = int'(model.window_count) + limit;
    bit seen;
    do begin
      @(core_stepped);
      seen = 1'b1;
      for (int d = 0; d < DIRECTIONS; d++)
        if (value[d] ? model.masked_exceeding[d] == masked[d] : model.direction_fires[d] == fired[d])
          seen = 1'b0;
    end while (!seen && int'(model.window_count) < last);
  endtask

  // Directions d and d + 8 of set 1 share their lag paths, so they see the
  // same sums. Their excess must stay equal whichever of them is masked.
  task automatic mask_twins();
    bit [31:0] entry;
    int compared = 0;
    int masked [DIRECTIONS];
    int fired [DIRECTIONS];
    bit [15:0] value;

    for (int d = 0; d < DIRECTIONS / 2; d++)
      for (int f = 0; f < PHASES; f++) begin
        entry = random_entry(1'b0);
        reg_write(table_address(1, d, f), entry);
        reg_write(table_address(1, d + DIRECTIONS / 2, f), entry);
      end
    reg_write(REG_SET, 32'h1);
    reg_write(REG_THRESHOLD_K, 32'h0);
    masked = model.masked_exceeding;
    fired = model.direction_fires;
    mask_write(16'h00FF);
    observed_excess.delete();
    observed_fire.delete();
    observed_count.delete();
    reg_write(REG_CTRL, 32'h1);
    start_windows();
    wait_mask_seen(16'h00FF, 16);
    mask_write(16'hFF00);
    wait_mask_seen(16'hFF00, 16);
    value = 16'(random32());
    mask_write(value);
    wait_windows(int'(model.window_count) + 2);
    mask_write(~value);
    wait_windows(int'(model.window_count) + 2);
    mask_write(16'h0000);
    wait_windows(int'(model.window_count) + 1);
    stop_windows();

    foreach (observed_count[window]) begin
      if (observed_count[window] != DIRECTIONS)
        continue;
      for (int d = 0; d < DIRECTIONS / 2; d++) begin
        check(observed_excess[window][d] == observed_excess[window][d + DIRECTIONS / 2],
              $sformatf("window %0d: excess %0d in direction %0d, %0d in its twin %0d", window,
                        observed_excess[window][d], d, observed_excess[window][d + DIRECTIONS / 2],
                        d + DIRECTIONS / 2));
        compared++;
      end
    end
    check(compared >= 8 * (DIRECTIONS / 2), $sformatf("bench: only %0d twin decisions compared", compared));

    for (int d = 0; d < DIRECTIONS; d++)
      check(model.masked_exceeding[d] > masked[d] && model.direction_fires[d] > fired[d],
            $sformatf("bench: direction %0d was not both masked and fired over its threshold", d));
    $display("twin directions: %0d decisions compared, %0d exceeding decisions masked",
             compared, count_of(model.masked_exceeding, 16'hFFFF) - count_of(masked, 16'hFFFF));
  endtask

  // a decision of the window in its pass that the given write would meet at
  // stage 4 + offset, one that exceeds and whose bit the write changes
  function automatic bit find_landing(int offset, bit set_bit, output int number, output int direction,
                                      output int slot, output longint landing);
    window_entry w;
    longint relative;
    longint pass;
    longint stage;
    realtime fall = next_reg_fall();
    foreach (model.windows[i]) begin
      w = model.windows[i];
      relative = model.cycle - w.last_cycle;
      if (!w.closed || !w.issued || relative < PASS_START + 12 || relative > PASS_START + PASS_CYCLES)
        continue;
      pass = w.last_cycle + PASS_START;
      for (int j = 0; j < 3; j++) begin
        landing = landing_edge(fall + j * REG_PERIOD);
        stage = landing - offset;
        if (landing < 0 || stage - pass - 14 < 0 || (stage - pass - 14) % 4 != 0 || stage <= model.cycle + 1)
          continue;
        direction = int'(stage - pass - 14) / 4;
        if (direction >= DIRECTIONS || model.dir_mask[direction] == set_bit || !model.will_exceed(w, direction))
          continue;
        number = int'(w.number);
        slot = j;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // a write loaded one edge before, at and after the stage that reads it
  task automatic mask_landing(int offset, bit set_bit);
    int number;
    int direction;
    int slot;
    longint landing;
    longint record;
    int waited = 0;
    bit expected;
    logic seen;
    bit [15:0] value;
    string when;
    string change;

    while (!find_landing(offset, set_bit, number, direction, slot, landing)) begin
      @(core_stepped);
      waited++;
      if (waited > 40 * WINDOW) begin
        fail("bench: no decision to meet with a DIR_MASK write");
        return;
      end
    end
    value = model.dir_mask;
    value[direction] = set_bit;
    record = landing - offset + 1;
    repeat (slot) @(negedge clk_reg);
    reg_write(REG_DIR_MASK, {16'd0, value});
    check(mask_write_edge == landing, $sformatf("bench: DIR_MASK write planned for core edge %0d was taken at %0d",
                                             landing, mask_write_edge));
    while (model.cycle < record)
      @(core_stepped);
    expected = set_bit ? offset >= 0 : offset < 0;
    seen = observed_fire.exists(number) ? observed_fire[number][direction] : 1'bx;
    if (offset < 0)
      when = "one edge before";
    else if (offset == 0)
      when = "at";
    else
      when = "one edge after";
    if (set_bit)
      change = "set";
    else
      change = "cleared";
    check(seen === expected, $sformatf("DIR_MASK bit %0d %s %s stage 4: window %0d fire %0b, expected %0b",
                                       direction, change, when, number, seen, expected));
    $display("DIR_MASK bit %0d %s %s stage 4 (core edge %0d): window %0d fire %0b", direction, change, when, landing,
             number, seen);
  endtask

  // AUTO_FREEZE with the only exceeding direction masked, then unmasked. In
  // set 2 every other direction reads lag index 15, which adds zero, so only
  // the source's direction can exceed its threshold. AVG_SHIFT 0 lets the
  // statistics forget a source within two windows.
  task automatic mask_freeze();
    int direction = random_range(0, DIRECTIONS - 1);
    int first;
    int masked;

    for (int d = 0; d < DIRECTIONS; d++)
      for (int f = 0; f < PHASES; f++)
        reg_write(table_address(2, d, f), d == direction ? path_entry(d, f) : 32'hFFFFFFFF);
    reg_write(REG_SET, 32'h2);
    reg_write(REG_THRESHOLD_K, 32'hA0);
    reg_write(REG_AVG_SHIFT, 32'h0);
    reg_write(REG_WARMUP, 32'h3);
    mask_write(16'(1 << direction));
    first = int'(model.window_count);
    add_source(first + 6, direction, 6);
    masked = model.masked_exceeding[direction];
    reg_write(REG_CTRL, 32'h5);
    start_windows();
    wait_windows(first + 11);
    check(model.masked_exceeding[direction] > masked,
          $sformatf("bench: masked direction %0d never exceeded its threshold", direction));
    reg_check(REG_CTRL);
    reg_check(REG_STATUS);

    // the same source unmasked freezes
    mask_write(16'h0000);
    add_source(int'(model.window_count) + 1, direction, 6);
    wait_freeze(6);
    check(model.out_dir == {2'd2, 4'(direction)}, $sformatf("auto-freeze by 0x%02x, the source is in direction %0d",
                                                            model.out_dir, direction));
    wait_frozen();
    reg_check(REG_LAST_WRITTEN);

    // while frozen the write changes neither FREEZE nor FROZEN, and acts after the release
    mask_write(16'(1 << direction));
    reg_check(REG_CTRL);
    reg_check(REG_STATUS);
    reg_check(REG_DIR_MASK);
    masked = model.masked_exceeding[direction];
    config_write(REG_CTRL, 32'h5);
    first = int'(model.window_count);
    add_source(first + 3, direction, 6);
    add_source(first + 5, direction, 6);
    wait_windows(first + 7);
    stop_windows();
    check(model.masked_exceeding[direction] > masked,
          $sformatf("bench: masked direction %0d did not exceed after the release", direction));
    reg_check(REG_CTRL);
    reg_check(REG_STATUS);
  endtask

  // each reset alone, with a mask set and windows running
  task automatic mask_resets();
    bit [15:0] value = 16'(random32()) | 16'h0101;
    bit [31:0] rdata;
    bit done;
    int masked;
    int fired;

    config_write(REG_SET, 32'h0);
    reg_write(REG_THRESHOLD_K, 32'h0);
    reg_write(REG_WARMUP, 32'h0);
    mask_write(value);
    reg_write(REG_CTRL, 32'h1);
    start_windows();
    wait_windows(int'(model.window_count) + 2);

    // rst_reg_n alone, in a DIR_MASK read, leaves the mask
    fork
      reg_access(1'b0, REG_DIR_MASK, '0, rdata, done);
      begin
        #(real'(random_range(10, 60)));
        reg_reset(2);
      end
    join
    reg_check(REG_DIR_MASK);
    reg_check(REG_CTRL);
    masked = count_of(model.masked_exceeding, value);
    wait_windows(int'(model.window_count) + 3);
    check(count_of(model.masked_exceeding, value) > masked, "bench: no masked decision exceeded after rst_reg_n");

    // rst_core_n alone, in a DIR_MASK read, clears it
    wait_index(random_range(10, 50));
    fork
      reg_check(REG_DIR_MASK);
      begin
        wait_core(random_range(2, 10));
        core_reset_at(3);
      end
    join
    reg_check(REG_DIR_MASK);
    check_control();

    // the directions that were masked fire again
    fired = count_of(model.direction_fires, value);
    reg_write(REG_THRESHOLD_K, 32'h0);
    reg_write(REG_WARMUP, 32'h0);
    reg_write(REG_DELAY, matched_delays());
    reg_write(REG_CTRL, 32'h1);
    start_windows();
    wait_windows(4);
    stop_windows();
    check(count_of(model.direction_fires, value) > fired, "bench: no direction fired after rst_core_n cleared the mask");
    reg_check(REG_DIR_MASK);
  endtask

  task automatic test_dir_mask();
    begin_run();
    load_paths(0);
    reg_write(REG_DELAY, matched_delays());
    reg_write(REG_WARMUP, 32'h1);
    reg_write(REG_AVG_SHIFT, 32'h2);
    data_mode = DATA_NOISE;
    noise_level = 3;
    for (int w = 2; w < 14; w += 3)
      add_source(w, random_range(0, DIRECTIONS - 1), 4);

    // read-back, upper bits zero
    reg_write(REG_DIR_MASK, 32'hFFFFFFFF);
    reg_check(REG_DIR_MASK);
    reg_write(REG_DIR_MASK, random32());
    reg_check(REG_DIR_MASK);

    mask_twins();

    // set 0, each bit change one edge before, at and after stage 4
    config_write(REG_SET, 32'h0);
    mask_write(16'h0000);
    reg_write(REG_CTRL, 32'h1);
    start_windows();
    wait_windows(int'(model.window_count) + 2);
    for (int offset = -1; offset <= 1; offset++)
      mask_landing(offset, 1'b1);
    mask_write(16'hFFFF);
    for (int offset = -1; offset <= 1; offset++)
      mask_landing(offset, 1'b0);
    stop_windows();

    mask_freeze();
    mask_resets();
  endtask

  // rst_core_n falls in half clk_core steps from 1.5 to 5.5 clk_reg cycles
  // after reg_req rises
  task automatic core_reset_after_request(int step, int cycles);
    @(posedge reg_req);
    #(1.5 * REG_PERIOD + real'(step) * core_period / 2.0);
    rst_core_n = 1'b0;
    core_resets++;
    core_reset_time = $realtime;
    #(real'(cycles) * core_period);
    rst_core_n = 1'b1;
    core_release_time = $realtime;
  endtask

  // whether the last core reset fell before the access's reg_ack rose
  function automatic bit reset_met_access();
    return !(ack_rise_time > access_request_time && ack_rise_time < core_fall_time);
  endfunction

  task automatic wait_core_running();
    while (!rst_core_n || core_release_wait > 0)
      @(core_stepped);
    wait_core(2);
  endtask

  task automatic test_reset_access();
    bit [31:0] rdata;
    bit [31:0] value;
    bit [31:0] expected;
    bit [31:0] old_entry;
    bit [15:0] address;
    bit write;
    bit done;
    bit met;
    int step;
    int cycles;
    int met_count = 0;
    int acknowledged_count = 0;
    int lost = 0;
    int repeated = 0;
    int misread = 0;
    string when;

    begin_run();
    load_paths(0);

    // DIR_MASK writes and PARAMS or PAIR_MASK reads with RUN 0
    for (int trial = 0; trial < 120; trial++) begin
      step = trial % 25;
      cycles = random_range(2, 6);
      reg_slip = real'(random_range(0, 13332)) / 1000.0;
      wait_reg(2);
      write = trial % 3 == 0;
      if (write) begin
        address = REG_DIR_MASK;
        value = 32'(random_range(1, 65535));
      end else if (trial % 3 == 1) begin
        address = REG_PARAMS;
        value = {16'd0, 8'(WORDS), 8'(LAGS)};
      end else begin
        address = REG_PAIR_MASK;
        value = {4'd0, 28'(random32())};
        if (value[27:0] == FULL_MASK)
          value[0] = 1'b0;
        reg_write(REG_PAIR_MASK, value);
      end

      fork
        reg_access(write, address, write ? value : '0, rdata, done);
        core_reset_after_request(step, cycles);
      join
      met = reset_met_access();
      if (met)
        met_count++;
      else
        acknowledged_count++;
      when = $sformatf("rst_core_n fell %0.1f clk_reg cycles after reg_req for %0d clk_core cycles, %s reg_ack",
                       1.5 + real'(step) * core_period / 2.0 / REG_PERIOD, cycles, met ? "before" : "after");

      if (!write) begin
        expected = address == REG_PAIR_MASK && met ? {4'd0, FULL_MASK} : value;
        if (rdata != expected)
          misread++;
        check(rdata == expected, $sformatf("0x%04x read 0x%08x, expected 0x%08x (%s)", address, rdata, expected, when));
      end

      wait_core_running();
      reg_read(REG_DIR_MASK, rdata);
      expected = write && met ? value : '0;
      if (write && rdata != expected) begin
        if (met)
          lost++;
        else
          repeated++;
      end
      if (write)
        check(rdata == expected, $sformatf("DIR_MASK reads 0x%04x after a write of 0x%04x, expected 0x%04x (%s)",
                                           rdata, value, expected, when));
      else
        check(rdata == expected, $sformatf("DIR_MASK reads 0x%04x after the reset (%s)", rdata, when));
    end

    // a table write refused while windows run, then met by the reset
    for (int trial = 0; trial < 10; trial++) begin
      reg_write(REG_CTRL, 32'h1);
      start_windows();
      wait_windows(int'(model.window_count) + 1);
      address = table_address(0, random_range(0, DIRECTIONS - 1), random_range(0, PHASES - 1));
      old_entry = model.table_word[address[7:0]];
      value = random32();
      if (model.table_outcome(address) != TABLE_REFUSED)
        fail($sformatf("bench: table write 0x%04x would not be refused", address));
      step = 2 * trial;
      cycles = random_range(2, 6);
      fork
        reg_access(1'b1, address, value, rdata, done);
        core_reset_after_request(step, cycles);
      join
      met = reset_met_access();
      if (met)
        met_count++;
      else
        acknowledged_count++;
      when = $sformatf("rst_core_n fell %0.1f clk_reg cycles after reg_req for %0d clk_core cycles, %s reg_ack",
                       1.5 + real'(step) * core_period / 2.0 / REG_PERIOD, cycles, met ? "before" : "after");
      wait_core_running();
      reg_read(address, rdata);
      expected = met ? value : old_entry;
      if (rdata != expected)
        lost++;
      check(rdata == expected, $sformatf("table entry 0x%04x reads 0x%08x after a refused write of 0x%08x, expected 0x%08x (%s)",
                                         address, rdata, value, expected, when));
      reg_read(REG_STATUS, rdata);
      check(rdata[2] == 1'b0, $sformatf("TABLE_REFUSED set after the core reset (%s)", when));
    end

    $display("%0d accesses met by rst_core_n before reg_ack, %0d acknowledged before it", met_count, acknowledged_count);
    $display("reg_ack rose %0d times with the core in reset, %0d writes lost, %0d repeated, %0d reads wrong",
             barred_acknowledges, lost, repeated, misread);
    check(met_count >= 40 && acknowledged_count >= 5, "bench: the sweep did not reach both sides of the acknowledge");
    wait_reg(2);
    check(acknowledges == completed_accesses, $sformatf("%0d acknowledges for %0d completed accesses", acknowledges,
                                                        completed_accesses));
  endtask

  // Every slot must hold the window that LAST_WRITTEN names for it. With
  // every_word clear, one word of each bank and slot is read.
  task automatic check_slots(bit every_word);
    bit [31:0] rdata;
    bit [31:0] expected;
    window_entry entry;
    int newest;
    int number;
    int pair_slot;
    int word;
    int compared = 0;
    int differing = 0;

    reg_read(REG_LAST_WRITTEN, rdata);
    check(rdata[16] == 1'b1, "LAST_WRITTEN is not valid while frozen");
    newest = int'(rdata[15:0]);
    for (int slot = 0; slot < SLOTS; slot++) begin
      number = newest - ((newest - slot) % SLOTS + SLOTS) % SLOTS;
      entry = number >= 0 ? model.find_window(number) : null;
      if (entry == null) begin
        fail($sformatf("slot %0d: LAST_WRITTEN %0d names window %0d, which never ran", slot, newest, number));
        continue;
      end
      for (int bank = 0; bank < BANKS; bank++)
        for (int i = 0; i < (every_word ? PARTS * WORDS : 1); i++) begin
          pair_slot = every_word ? i / WORDS : random_range(0, PARTS - 1);
          word = every_word ? i % WORDS : random_range(0, WORDS - 1);
          expected = model.stored_word(entry, bank, pair_slot, word);
          reg_read(bank_address(bank, slot, pair_slot, word), rdata);
          compared++;
          checks++;
          if (rdata != expected) begin
            differing++;
            fail($sformatf("bank %0d slot %0d pair slot %0d word %0d: seen 0x%08x, window %0d wrote 0x%08x", bank, slot,
                           pair_slot, word, rdata, number, expected));
          end
        end
    end
    $display("frozen with LAST_WRITTEN %0d: %0d of %0d words read differ from the windows their numbers name", newest,
             differing, compared);
  endtask

  // In set 0 one direction reads odd lags and the others add zero. Noise
  // on odd samples alone, never negative, gives it sums of zero or less, so
  // only a constant window fires, and AVG_SHIFT 0 forgets it two windows on.
  // Directions 0 to 12 leave their record within the second window after it.
  task automatic test_second_freeze();
    int direction = random_range(0, 12);
    int first;
    int first_after_release;
    int lag;
    bit [31:0] entry;

    begin_run();
    for (int d = 0; d < DIRECTIONS; d++)
      for (int f = 0; f < PHASES; f++) begin
        entry = 32'hFFFFFFFF;
        if (d == direction)
          for (int b = 0; b < BANKS; b++) begin
            do lag = random_range(-HALF, HALF); while (lag % 2 == 0);
            entry[4*b +: 4] = 4'(HALF + lag);
          end
        reg_write(table_address(0, d, f), entry);
      end
    reg_write(REG_THRESHOLD_K, 32'hFF);
    reg_write(REG_AVG_SHIFT, 32'h0);
    reg_write(REG_WARMUP, 32'h0);
    data_mode = DATA_SPARSE;
    noise_level = 5;
    reg_write(REG_CTRL, 32'h1);
    start_windows();

    // freeze after twelve windows, release in the sixth frozen window,
    // freeze again in the second written window
    wait_windows(12);
    config_write(REG_CTRL, 32'h3);
    first = int'(model.window_count);
    wait_frozen();
    check_slots(1'b0);
    wait_windows(first + 6);
    config_write(REG_CTRL, 32'h1);
    wait_windows(first + 8);
    config_write(REG_CTRL, 32'h3);
    reg_check(REG_STATUS);
    wait_frozen();
    check_slots(1'b1);

    // AUTO_FREEZE: a first trigger after ten written windows, then second
    // triggers 4 to 9 windows after each release
    config_write(REG_CTRL, 32'h5);
    first_after_release = int'(model.window_count);
    window_pattern[first_after_release + 10] = DATA_CONSTANT;
    wait_freeze(14);
    wait_frozen();
    check_slots(1'b0);
    for (int distance = 4; distance <= 9; distance++) begin
      config_write(REG_CTRL, 32'h5);
      first_after_release = int'(model.window_count);
      window_pattern[first_after_release + distance - 3] = DATA_CONSTANT;
      wait_freeze(distance + 2);
      check(int'(model.window_count) - first_after_release == distance,
            $sformatf("bench: FREEZE set %0d windows after the release, planned %0d", int'(model.window_count) - first_after_release,
                      distance));
      wait_frozen();
      check_slots(1'b0);
    end

    // FREEZE in the third window after a core reset, which keeps the banks
    core_reset_at(3);
    wait_core_running();
    reg_write(REG_CTRL, 32'h1);
    start_windows();
    wait_windows(3);
    config_write(REG_CTRL, 32'h3);
    reg_check(REG_STATUS);
    wait_frozen();
    check_slots(1'b0);
    config_write(REG_CTRL, 32'h1);
    wait_windows(int'(model.window_count) + 2);
    stop_windows();
    reg_check(REG_LAST_WRITTEN);
    reg_check(REG_STATUS);
  endtask

  initial begin
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hD1B54A32D192ED03);
    void'(random32());
    model = new();
    for (int d = 0; d < DIRECTIONS; d++)
      for (int c = 0; c < CHANNELS; c++)
        antenna[d][c] = antenna_delay(c, d);
    foreach (source_signal[i])
      source_signal[i] = 0;
    foreach (cable[c])
      cable[c] = 0;
    $display("test %s seed %0d, LAGS %0d, clk_core %0.3f ns, clk_reg %0.1f ns", test_name, seed, LAGS, core_period, REG_PERIOD);
    case (test_name)
      "workload": test_workload();
      "freeze": test_freeze();
      "resets": test_resets();
      "config": test_config();
      "table": test_table();
      "framing": test_framing();
      "registers": test_registers();
      "tracker": test_tracker();
      "modes": test_modes();
      "dir_mask": test_dir_mask();
      "reset_access": test_reset_access();
      "second_freeze": test_second_freeze();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
