package xcorr_model;

  import xcorr_pkg::*;

  // edges counted from the window's last sample
  localparam int FIRST_WRITE = 10 + HALF;
  localparam int LAST_WRITE = 9 + HALF + UNLOAD;
  localparam int PASS_START = 10 + HALF + UNLOAD;
  localparam int TABLE_BEGIN = PASS_START - 3;
  localparam int FIRST_RECORD = PASS_START + 15;
  localparam int PASS_CYCLES = DIRECTIONS * PHASES;
  localparam int LAST_RECORD = FIRST_RECORD + 4 * (DIRECTIONS - 1);
  localparam int BANK_LATENCY = 4;

  localparam int HISTORY = 256;
  localparam int BANK_WORDS = 256;
  localparam int TABLE_WORDS = 256;

  // register map
  localparam bit [15:0] REG_CTRL = 16'h0000;
  localparam bit [15:0] REG_SET = 16'h0001;
  localparam bit [15:0] REG_DELAY = 16'h0002;
  localparam bit [15:0] REG_PAIR_MASK = 16'h0003;
  localparam bit [15:0] REG_THRESHOLD_K = 16'h0004;
  localparam bit [15:0] REG_AVG_SHIFT = 16'h0005;
  localparam bit [15:0] REG_WARMUP = 16'h0006;
  localparam bit [15:0] REG_DIR_MASK = 16'h0007;
  localparam bit [15:0] REG_STATUS = 16'h0008;
  localparam bit [15:0] REG_WINDOW_COUNT = 16'h0009;
  localparam bit [15:0] REG_LAST_WRITTEN = 16'h000A;
  localparam bit [15:0] REG_FRAMING_ERRORS = 16'h000B;
  localparam bit [15:0] REG_WARMUP_LEFT = 16'h000C;
  localparam bit [15:0] REG_PARAMS = 16'h000F;
  localparam bit [15:0] TABLE_BASE = 16'h4000;
  localparam bit [15:0] BANK_BASE = 16'h8000;

  localparam bit [27:0] FULL_MASK = 28'h0FFFFFFF;

  typedef enum int {
    TABLE_WRITTEN,
    TABLE_HELD,
    TABLE_REFUSED
  } table_outcome_t;

  function automatic bit is_table_address(bit [15:0] address);
    return address[15:8] == 8'h40;
  endfunction

  function automatic bit is_bank_address(bit [15:0] address);
    return address[15:11] == 5'b10000 && address[10:8] < 3'd7;
  endfunction

  // mask bit of the pair that bank b reads in phase f
  function automatic int mask_bit(int bank, int phase);
    return 7 * phase + (bank - phase + 7) % 7;
  endfunction

  function automatic bit [27:0] bank_pairs(int bank);
    bit [27:0] mask = '0;
    for (int f = 0; f < PHASES; f++)
      mask[mask_bit(bank, f)] = 1'b1;
    return mask;
  endfunction

  class window_entry;
    bit [15:0] number;
    longint first_cycle;
    longint last_cycle;
    bit closed;
    bit write_enable;
    bit [1:0] set;
    bit [27:0] mask;
    bit restart;
    bit in_flight;
    bit table_begun;
    bit issued;
    bit restarts_statistics;
    bit enabled;
    bit masked [DIRECTIONS];
    int lag_value [PARTS][PAIRS][LAGS];
    int contribution [BANKS][PASS_CYCLES];
    int sum [DIRECTIONS];

    function new();
      number = '0;
      first_cycle = 0;
      last_cycle = 0;
      closed = 1'b0;
      write_enable = 1'b0;
      set = '0;
      mask = '0;
      restart = 1'b0;
      in_flight = 1'b0;
      table_begun = 1'b0;
      issued = 1'b0;
      restarts_statistics = 1'b0;
      enabled = 1'b0;
      foreach (masked[d]) masked[d] = 1'b0;
      foreach (lag_value[p, k, i]) lag_value[p][k][i] = 0;
      foreach (contribution[b, t]) contribution[b][t] = 0;
      foreach (sum[d]) sum[d] = 0;
    endfunction
  endclass

  class xcorr_reference;

    // control registers as the core holds them
    bit run;
    bit freeze;
    bit auto_freeze;
    bit [1:0] set_register;
    bit [31:0] delay_register;
    bit [27:0] mask_register;
    bit [7:0] threshold_k;
    bit [3:0] avg_shift;
    bit [15:0] warmup;
    bit [15:0] dir_mask;
    bit config_changed;

    // DIR_MASK write on its way through the port, loaded at mask_edge
    bit mask_scheduled;
    longint mask_edge;
    bit [15:0] mask_value;
    longint mask_loaded_cycle;

    // status
    bit frozen;
    int written_since_release;
    bit table_refused;
    bit [15:0] window_count;
    bit [15:0] last_written;
    bit last_valid;
    bit [15:0] framing_errors;
    bit [1:0] set_in_use;

    // input stage
    longint cycle;
    bit in_window;
    int index;
    int active_delay [CHANNELS];
    int x_history [HISTORY][CHANNELS];
    int y_history [HISTORY][CHANNELS];
    window_entry windows [$];
    window_entry finished [int];

    // memories
    bit [31:0] bank_word [BANKS][BANK_WORDS];
    bit bank_known [BANKS][BANK_WORDS];
    bit [31:0] table_word [TABLE_WORDS];
    bit table_known [TABLE_WORDS];

    // engine and tracker
    bit written [SLOTS];
    longint mean [DIRECTIONS];
    longint deviation [DIRECTIONS];
    bit restart_pending;
    int warmup_count;

    // record of the current edge
    bit out_valid;
    bit out_fire;
    bit [15:0] out_window;
    bit [5:0] out_dir;
    bit [17:0] out_excess;

    // bookkeeping for the bench
    longint last_start_cycle;
    longint last_decision_cycle;
    longint last_fire_cycle;
    longint last_sample_cycle [int];
    int decisions;
    int fires;
    int masked_exceeding [DIRECTIONS];
    int direction_fires [DIRECTIONS];
    int model_errors;
    string model_message;

    function new();
      cycle = 0;
      foreach (x_history[n, c]) begin
        x_history[n][c] = 0;
        y_history[n][c] = 0;
      end
      foreach (bank_word[b, a]) begin
        bank_word[b][a] = '0;
        bank_known[b][a] = 1'b0;
      end
      foreach (table_word[a]) begin
        table_word[a] = '0;
        table_known[a] = 1'b0;
      end
      model_errors = 0;
      model_message = "";
      decisions = 0;
      fires = 0;
      foreach (masked_exceeding[d]) begin
        masked_exceeding[d] = 0;
        direction_fires[d] = 0;
      end
      mask_loaded_cycle = -1;
      reset();
    endfunction

    // core reset: memories keep their contents
    function void reset();
      foreach (windows[i])
        forget_unfinished_writes(windows[i]);
      run = 1'b0;
      freeze = 1'b0;
      auto_freeze = 1'b0;
      set_register = '0;
      delay_register = '0;
      mask_register = FULL_MASK;
      threshold_k = 8'h40;
      avg_shift = 4'd4;
      warmup = 16'd16;
      dir_mask = '0;
      mask_scheduled = 1'b0;
      config_changed = 1'b0;
      frozen = 1'b0;
      written_since_release = 0;
      table_refused = 1'b0;
      window_count = '0;
      last_written = '0;
      last_valid = 1'b0;
      framing_errors = '0;
      set_in_use = '0;
      in_window = 1'b0;
      index = 0;
      foreach (active_delay[c]) active_delay[c] = 0;
      windows.delete();
      foreach (written[s]) written[s] = 1'b0;
      foreach (mean[d]) begin
        mean[d] = 0;
        deviation[d] = 0;
      end
      restart_pending = 1'b1;
      warmup_count = 0;
      clear_output();
      last_start_cycle = -1000;
      last_decision_cycle = -1000;
      last_fire_cycle = -1000;
    endfunction

    // the bank-side register written before the reset may still write at the
    // first edge in reset, so the words around that edge are not known
    function void forget_unfinished_writes(window_entry w);
      longint relative;
      int word;
      if (!w.closed || !w.write_enable)
        return;
      relative = cycle - w.last_cycle;
      for (int u = int'(relative) - FIRST_WRITE - 1; u <= int'(relative) - FIRST_WRITE + 2; u++) begin
        if (u < 0 || u >= UNLOAD)
          continue;
        for (int p = 0; p < PARTS; p++) begin
          word = bank_address(w.number, p, u % WORDS);
          bank_known[(u / WORDS + p) % BANKS][word] = 1'b0;
        end
      end
    endfunction

    function void clear_output();
      out_valid = 1'b0;
      out_fire = 1'b0;
      out_window = '0;
      out_dir = '0;
      out_excess = '0;
    endfunction

    function void error(string message);
      model_errors++;
      model_message = message;
    endfunction

    // an edge with the core in reset
    function void reset_step();
      cycle++;
      reset();
    endfunction

    // one clk_core edge, with the sample that the input register captures
    function void step(bit [31:0] data, bit strobe);
      bit start;
      int slot;
      cycle++;
      clear_output();

      // input register and framing
      for (int c = 0; c < CHANNELS; c++)
        x_history[cycle % HISTORY][c] = int'($signed(data[SAMPLE_W*c +: SAMPLE_W]));
      start = 1'b0;
      if (in_window && index < WINDOW - 1) begin
        index++;
        if (strobe)
          count_framing_error();
      end else if (in_window) begin
        if (run) begin
          start = 1'b1;
          if (!strobe)
            count_framing_error();
        end else begin
          in_window = 1'b0;
        end
      end else if (strobe && run) begin
        start = 1'b1;
      end
      if (start)
        open_window();

      // delay line output
      for (int c = 0; c < CHANNELS; c++)
        y_history[cycle % HISTORY][c] = x_history[(cycle - active_delay[c]) % HISTORY][c];

      if (in_window && index == WINDOW - 1) begin
        windows[$].last_cycle = cycle;
        windows[$].closed = 1'b1;
        last_sample_cycle[int'(windows[$].number)] = cycle;
      end

      // windows in flight, oldest first
      foreach (windows[i])
        advance(windows[i]);
      while (windows.size() > 0 && windows[0].closed && cycle - windows[0].last_cycle >= LAST_RECORD) begin
        finished[int'(windows[0].number)] = windows[0];
        windows.pop_front();
      end

      update_set_in_use();
      update_frozen();
      load_dir_mask();
    endfunction

    function void schedule_dir_mask(longint load_edge, bit [15:0] value);
      mask_scheduled = 1'b1;
      mask_edge = load_edge;
      mask_value = value;
    endfunction

    function void load_dir_mask();
      if (!mask_scheduled || cycle != mask_edge)
        return;
      dir_mask = mask_value;
      mask_scheduled = 1'b0;
      mask_loaded_cycle = cycle;
    endfunction

    function void count_framing_error();
      if (framing_errors != 16'hFFFF)
        framing_errors++;
    endfunction

    function void open_window();
      window_entry w = new();
      w.number = window_count;
      window_count++;
      w.first_cycle = cycle;
      w.write_enable = !(freeze && written_since_release >= SLOTS);
      if (w.write_enable && written_since_release < SLOTS)
        written_since_release++;
      w.set = set_register;
      w.mask = mask_register;
      w.restart = config_changed;
      w.in_flight = 1'b1;
      config_changed = 1'b0;
      for (int c = 0; c < CHANNELS; c++)
        active_delay[c] = int'(delay_register[4*c +: 4]);
      in_window = 1'b1;
      index = 0;
      windows.push_back(w);
      last_start_cycle = cycle;
    endfunction

    function int bank_address(bit [15:0] number, int pair_slot, int word);
      return (int'(number % SLOTS) << 5) | (pair_slot << 3) | word;
    endfunction

    function void advance(window_entry w);
      longint relative;
      int slot;
      int d;
      if (!w.closed)
        return;
      relative = cycle - w.last_cycle;
      slot = int'(w.number % SLOTS);

      if (relative == HALF)
        compute_lags(w);

      if (w.write_enable && relative >= FIRST_WRITE && relative <= LAST_WRITE)
        write_unload_word(w, int'(relative) - FIRST_WRITE);

      if (w.write_enable && relative == LAST_WRITE) begin
        written[slot] = 1'b1;
        last_written = w.number;
        last_valid = 1'b1;
      end

      if (relative == TABLE_BEGIN) begin
        w.table_begun = 1'b1;
        set_in_use = w.set;
      end

      if (relative == PASS_START)
        start_pass(w);

      // tracker stage 4 reads DIR_MASK one edge before the record
      if (w.issued && relative >= FIRST_RECORD - 1 && relative <= LAST_RECORD - 1 &&
          (relative - FIRST_RECORD + 1) % 4 == 0) begin
        d = int'(relative - FIRST_RECORD + 1) / 4;
        w.masked[d] = dir_mask[d];
      end

      if (w.issued && relative >= FIRST_RECORD && relative <= LAST_RECORD && (relative - FIRST_RECORD) % 4 == 0) begin
        d = int'(relative - FIRST_RECORD) / 4;
        decide(w, d);
      end

      if (relative == PASS_START + PASS_CYCLES - 3)
        w.in_flight = 1'b0;

      if (relative == PASS_START + PASS_CYCLES - 1)
        written[slot] = 1'b0;
    endfunction

    function int y(longint n, int channel);
      return y_history[n % HISTORY][channel];
    endfunction

    function void compute_lags(window_entry w);
      int a;
      int b;
      int lag;
      int total;
      for (int p = 0; p < PARTS; p++) begin
        for (int k = 0; k < PAIRS; k++) begin
          a = lane_channel(p, k);
          b = lane_channel(p, k + 1);
          for (int i = 0; i < LAGS; i++) begin
            lag = i - HALF;
            total = 0;
            for (longint n = w.first_cycle; n <= w.last_cycle; n++)
              total += y(n, a) * y(n - lag, b);
            w.lag_value[p][k][i] = total;
          end
        end
      end
    endfunction

    function void write_unload_word(window_entry w, int u);
      int k = u / WORDS;
      int word = u % WORDS;
      int bank;
      int address;
      bit [15:0] low;
      bit [15:0] high;
      for (int p = 0; p < PARTS; p++) begin
        bank = (k + p) % BANKS;
        address = bank_address(w.number, p, word);
        low = 16'(w.lag_value[p][k][2 * word]);
        high = (2 * word + 1 < LAGS) ? 16'(w.lag_value[p][k][2 * word + 1]) : 16'h0000;
        bank_word[bank][address] = {high, low};
        bank_known[bank][address] = 1'b1;
      end
    endfunction

    function void start_pass(window_entry w);
      int slot = int'(w.number % SLOTS);
      if (w.restart)
        restart_pending = 1'b1;
      w.issued = written[slot];
      if (!w.issued)
        return;
      w.restarts_statistics = restart_pending;
      restart_pending = 1'b0;
      if (w.restarts_statistics)
        warmup_count = int'(warmup);
      w.enabled = (warmup_count == 0);
      if (warmup_count != 0)
        warmup_count--;
      compute_sums(w);
    endfunction

    function void compute_sums(window_entry w);
      int slot = int'(w.number % SLOTS);
      int entry_address;
      bit [31:0] entry;
      int lag_index;
      int word_address;
      bit [31:0] word;
      int value;
      for (int d = 0; d < DIRECTIONS; d++) begin
        w.sum[d] = 0;
        for (int f = 0; f < PHASES; f++) begin
          entry_address = (int'(w.set) << 6) | (d << 2) | f;
          if (!table_known[entry_address]) begin
            error($sformatf("table entry 0x%03x read by window %0d was never loaded", entry_address, w.number));
          end
          entry = table_word[entry_address];
          for (int b = 0; b < BANKS; b++) begin
            lag_index = int'(entry[4*b +: 4]);
            value = 0;
            if (lag_index < LAGS && w.mask[mask_bit(b, f)]) begin
              word_address = (slot << 5) | (f << 3) | (lag_index >> 1);
              if (!bank_known[b][word_address]) begin
                error($sformatf("bank %0d word 0x%02x read by window %0d is unknown", b, word_address, w.number));
              end
              word = bank_word[b][word_address];
              value = (lag_index % 2 == 1) ? int'($signed(word[31:16])) : int'($signed(word[15:0]));
            end
            w.contribution[b][4 * d + f] = value;
            w.sum[d] += value;
          end
        end
      end
    endfunction

    function void decide(window_entry w, int d);
      longint x;
      longint delta;
      longint magnitude;
      longint threshold;
      longint quotient;
      bit exceeds;
      bit fire;
      if (w.restarts_statistics) begin
        mean[d] = 0;
        deviation[d] = 0;
      end
      x = longint'(w.sum[d]) * 256;
      delta = x - mean[d];
      magnitude = delta < 0 ? -delta : delta;
      threshold = mean[d] + ((longint'(threshold_k) * deviation[d]) >>> 4);
      exceeds = w.enabled && (x > threshold);
      fire = exceeds && !w.masked[d];
      if (exceeds && w.masked[d])
        masked_exceeding[d]++;
      quotient = (x - threshold) >>> 8;
      if (quotient > 131071)
        quotient = 131071;
      else if (quotient < -131072)
        quotient = -131072;
      mean[d] = mean[d] + (delta >>> avg_shift);
      deviation[d] = deviation[d] + ((magnitude - deviation[d]) >>> avg_shift);
      if (mean[d] >= (64'sd1 <<< 25) || mean[d] < -(64'sd1 <<< 25) || deviation[d] >= (64'sd1 <<< 26) || deviation[d] < 0)
        error($sformatf("tracker statistics of direction %0d leave their width", d));

      out_valid = 1'b1;
      out_fire = fire;
      out_window = w.number;
      out_dir = {w.set, 4'(d)};
      out_excess = 18'(quotient);
      decisions++;
      last_decision_cycle = cycle;
      if (fire) begin
        fires++;
        direction_fires[d]++;
        last_fire_cycle = cycle;
        if (auto_freeze)
          freeze = 1'b1;
      end
    endfunction

    // whether decision d of window w will exceed its threshold, mask aside;
    // known once the window's sums are formed and the previous decision of d
    // has updated the statistics
    function bit will_exceed(window_entry w, int d);
      longint x = longint'(w.sum[d]) * 256;
      longint m = w.restarts_statistics ? 0 : mean[d];
      longint a = w.restarts_statistics ? 0 : deviation[d];
      return w.issued && w.enabled && x > m + ((longint'(threshold_k) * a) >>> 4);
    endfunction

    // engine activity and table sets
    function bit engine_active();
      foreach (windows[i])
        if (windows[i].in_flight)
          return 1'b1;
      return 1'b0;
    endfunction

    function void update_set_in_use();
      if (!engine_active())
        set_in_use = set_register;
    endfunction

    function bit set_pending(bit [1:0] set);
      if (!engine_active() || set == set_in_use)
        return 1'b0;
      if (set == set_register)
        return 1'b1;
      foreach (windows[i])
        if (windows[i].in_flight && !windows[i].table_begun && windows[i].set == set)
          return 1'b1;
      return 1'b0;
    endfunction

    function bit switch_pending();
      for (int s = 0; s < 4; s++)
        if (set_pending(2'(s)))
          return 1'b1;
      return 1'b0;
    endfunction

    function table_outcome_t table_outcome(bit [15:0] address);
      bit [1:0] set = address[7:6];
      if (!engine_active())
        return TABLE_WRITTEN;
      if (set == set_in_use)
        return switch_pending() ? TABLE_HELD : TABLE_REFUSED;
      if (set_pending(set))
        return TABLE_REFUSED;
      return TABLE_WRITTEN;
    endfunction

    function void table_write(bit [15:0] address, bit [31:0] data);
      table_word[address[7:0]] = data;
      table_known[address[7:0]] = 1'b1;
    endfunction

    function void update_frozen();
      bit busy = 1'b0;
      foreach (windows[i])
        if (windows[i].write_enable && (!windows[i].closed || cycle - windows[i].last_cycle < LAST_WRITE))
          busy = 1'b1;
      frozen = freeze && written_since_release >= SLOTS && !busy;
    endfunction

    function bit records_pending();
      foreach (windows[i])
        if (windows[i].write_enable || !windows[i].closed || windows[i].issued)
          return 1'b1;
      return 1'b0;
    endfunction

    // consecutive edges from the next one on which the crossbar writes a bank
    function int busy_cycles(int bank);
      longint word;
      bit writes;
      for (int t = 1; t <= 4 * WORDS + 1; t++) begin
        writes = 1'b0;
        foreach (windows[i]) begin
          if (!windows[i].closed || !windows[i].write_enable)
            continue;
          word = cycle + t - windows[i].last_cycle - FIRST_WRITE;
          if (word >= 0 && word < UNLOAD && (bank - int'(word / WORDS) + BANKS) % BANKS < PARTS)
            writes = 1'b1;
        end
        if (!writes)
          return t - 1;
      end
      return 4 * WORDS + 1;
    endfunction

    // consecutive edges from the next one on which the crossbar leaves a bank
    // alone, with the open window's writes placed by its count
    function int free_cycles(int bank, int limit);
      longint word;
      longint last;
      for (int t = 1; t <= limit; t++) begin
        foreach (windows[i]) begin
          if (!windows[i].write_enable)
            continue;
          last = windows[i].closed ? windows[i].last_cycle : windows[i].first_cycle + WINDOW - 1;
          word = cycle + t - last - FIRST_WRITE;
          if (word >= 0 && word < UNLOAD && (bank - int'(word / WORDS) + BANKS) % BANKS < PARTS)
            return t - 1;
        end
      end
      return limit;
    endfunction

    // the newest window of that number, in flight or finished
    function window_entry find_window(int number);
      for (int i = windows.size() - 1; i >= 0; i--)
        if (int'(windows[i].number) == number)
          return windows[i];
      if (finished.exists(number))
        return finished[number];
      return null;
    endfunction

    // the word that window w writes to a bank at {pair_slot, word}
    function bit [31:0] stored_word(window_entry w, int bank, int pair_slot, int word);
      int k = (bank - pair_slot + BANKS) % BANKS;
      bit [15:0] low = 16'(w.lag_value[pair_slot][k][2 * word]);
      bit [15:0] high = (2 * word + 1 < LAGS) ? 16'(w.lag_value[pair_slot][k][2 * word + 1]) : 16'h0000;
      return {high, low};
    endfunction

    function bit idle();
      return windows.size() == 0 && !in_window;
    endfunction

    // the next sample starts a window by the count
    function bit next_starts_by_count();
      return in_window && index == WINDOW - 1 && run;
    endfunction

    // register port
    function void register_write(bit [15:0] address, bit [31:0] data);
      case (address)
        REG_CTRL: begin
          if (freeze && !data[1])
            written_since_release = 0;
          run = data[0];
          freeze = data[1];
          auto_freeze = data[2];
        end
        REG_SET: begin
          if (data[1:0] != set_register)
            config_changed = 1'b1;
          set_register = data[1:0];
        end
        REG_DELAY: begin
          if (data != delay_register)
            config_changed = 1'b1;
          delay_register = data;
        end
        REG_PAIR_MASK: begin
          if (data[27:0] != mask_register)
            config_changed = 1'b1;
          mask_register = data[27:0];
        end
        REG_THRESHOLD_K: threshold_k = data[7:0];
        REG_AVG_SHIFT: avg_shift = data[3:0];
        REG_WARMUP: warmup = data[15:0];
        REG_DIR_MASK: dir_mask = data[15:0];
        REG_STATUS: if (data[2]) table_refused = 1'b0;
        REG_FRAMING_ERRORS: framing_errors = '0;
        default: ;
      endcase
      update_set_in_use();
      update_frozen();
    endfunction

    function bit [31:0] status();
      return {27'd0, in_window, engine_active(), table_refused, switch_pending(), frozen};
    endfunction

    function bit [31:0] read_value(bit [15:0] address, output bit known);
      known = 1'b1;
      if (is_table_address(address)) begin
        known = table_known[address[7:0]];
        return table_word[address[7:0]];
      end
      if (is_bank_address(address)) begin
        known = bank_known[address[10:8]][address[7:0]];
        return bank_word[address[10:8]][address[7:0]];
      end
      case (address)
        REG_CTRL: return {29'd0, auto_freeze, freeze, run};
        REG_SET: return {30'd0, set_register};
        REG_DELAY: return delay_register;
        REG_PAIR_MASK: return {4'd0, mask_register};
        REG_THRESHOLD_K: return {24'd0, threshold_k};
        REG_AVG_SHIFT: return {28'd0, avg_shift};
        REG_WARMUP: return {16'd0, warmup};
        REG_DIR_MASK: return {16'd0, dir_mask};
        REG_STATUS: return status();
        REG_WINDOW_COUNT: return {16'd0, window_count};
        REG_LAST_WRITTEN: return {15'd0, last_valid, last_written};
        REG_FRAMING_ERRORS: return {16'd0, framing_errors};
        REG_WARMUP_LEFT: return {16'd0, 16'(warmup_count)};
        REG_PARAMS: return {16'd0, 8'(WORDS), 8'(LAGS)};
        default: return '0;
      endcase
    endfunction

    // the read latency of one bank that explains the records of a window
    // whose pair mask keeps that bank alone, or 0 when none or several do,
    // where the window restarts the statistics so each excess equals its sum
    function int bank_latency(int number, int bank, int observed [DIRECTIONS]);
      window_entry w;
      int found = 0;
      int agreeing = 0;
      int shifted;
      int address;
      bit agree;
      if (!finished.exists(number))
        return 0;
      w = finished[number];
      if (!w.restarts_statistics)
        return 0;
      for (int latency = BANK_LATENCY - 2; latency <= BANK_LATENCY + 3; latency++) begin
        agree = 1'b1;
        for (int d = 1; d < DIRECTIONS - 1; d++) begin
          shifted = 0;
          for (int f = 0; f < PHASES; f++) begin
            address = 4 * d + f - (latency - BANK_LATENCY);
            shifted += w.contribution[bank][address];
          end
          if (shifted != observed[d])
            agree = 1'b0;
        end
        if (agree) begin
          found = latency;
          agreeing++;
        end
      end
      return agreeing == 1 ? found : 0;
    endfunction

  endclass

endpackage
