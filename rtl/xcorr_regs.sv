module xcorr_regs
  import xcorr_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   request,
  input  logic                   request_write,
  input  logic [15:0]            request_addr,
  input  logic [31:0]            request_data,
  output logic                   acknowledge,
  output logic [31:0]            read_data,
  output logic                   run,
  output logic                   freeze,
  output logic [1:0]             set,
  output logic [31:0]            delay,
  output logic [27:0]            pair_mask,
  output logic [7:0]             threshold_k,
  output logic [3:0]             avg_shift,
  output logic [15:0]            dir_mask,
  output logic [15:0]            warmup,
  output logic                   config_change,
  input  logic                   fire_next,
  input  logic                   framing,
  input  logic                   frame_error,
  input  logic [15:0]            window_count,
  input  logic [15:0]            last_written,
  input  logic                   last_valid,
  input  logic [15:0]            warmup_left,
  input  logic                   engine_active,
  input  logic [1:0]             set_in_use,
  input  logic [3:0]             set_pending,
  input  logic                   frozen,
  output logic                   table_access,
  output logic                   table_write,
  output logic [7:0]             table_addr,
  output logic [31:0]            table_data,
  input  logic                   table_done,
  input  logic [31:0]            table_rdata,
  output logic [BANKS-1:0]       snap_req,
  output logic [7:0]             snap_addr,
  input  logic [BANKS-1:0]       snap_valid,
  input  logic [BANKS-1:0][31:0] snap_data
);

  // The request synchronizer is not reset. It follows the front end through
  // a core reset, and the state machine starts a held request again once the
  // reset ends.
  logic request_seen;

  xcorr_sync u_request_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_seen)
  );

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    TABLE,
    BANK,
    DONE
  } state_t;

  state_t state;

  // access registers, loaded when the synchronized request is first seen
  logic        start;
  logic        access_clk;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_data;

  assign start = state == IDLE && request_seen;

  xcorr_clkgate u_access_gate (
    .clk     (clk_core),
    .en      (start),
    .test_en (test_mode),
    .gclk    (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= request_write;
    access_addr <= request_addr;
    access_data <= request_data;
  end

  // address decode
  logic       control_space;
  logic       table_space;
  logic       bank_space;
  logic [2:0] bank;

  assign control_space = access_addr[15:8] == 8'h00;
  assign table_space = access_addr[15:8] == 8'h40;
  assign bank_space = access_addr[15:11] == 5'b10000 && access_addr[10:8] != 3'd7;
  assign bank = access_addr[10:8];

  // table write rules
  logic [1:0] table_set;
  logic       table_in_use;
  logic       table_hold;
  logic       table_refuse;

  assign table_set = access_addr[7:6];
  assign table_in_use = engine_active && table_set == set_in_use;
  assign table_hold = table_in_use && set_pending != '0;
  assign table_refuse = engine_active && (table_in_use ? set_pending == '0 : set_pending[table_set]);

  // access sequence
  logic        decode;
  logic        control_write;
  logic        table_issue;
  logic        bank_issue;
  logic        complete;
  logic [31:0] result;
  logic [31:0] control_rdata;

  assign decode = state == DECODE && request_seen;
  assign control_write = decode && control_space && access_write;
  assign table_issue = decode && table_space && !(access_write && (table_hold || table_refuse));
  assign bank_issue = decode && bank_space && !access_write;

  always_comb begin
    complete = 1'b0;
    result = '0;
    case (state)
      DECODE: begin
        complete = request_seen && !table_issue && !bank_issue
          && !(table_space && access_write && table_hold);
        if (control_space && !access_write)
          result = control_rdata;
      end
      TABLE: begin
        complete = request_seen && table_done;
        if (!access_write)
          result = table_rdata;
      end
      BANK: begin
        complete = request_seen && snap_valid[bank];
        result = snap_data[bank];
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (request_seen)
            state <= DECODE;
        DECODE, TABLE, BANK:
          if (!request_seen)
            state <= IDLE;
          else if (complete)
            state <= DONE;
          else if (table_issue)
            state <= TABLE;
          else if (bank_issue)
            state <= BANK;
        default:
          if (!request_seen)
            state <= IDLE;
      endcase
      if (complete)
        acknowledge <= 1'b1;
      else if (!request_seen)
        acknowledge <= 1'b0;
    end
  end

  // The read data register is not reset, so that a core reset cannot change
  // data that the front end is still taking.
  logic result_clk;

  xcorr_clkgate u_result_gate (
    .clk     (clk_core),
    .en      (complete),
    .test_en (test_mode),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    read_data <= result;
  end

  // table port 0
  assign table_access = table_issue;
  assign table_write = access_write;
  assign table_addr = access_addr[7:0];
  assign table_data = access_data;

  // snapshot requests, held until the bank returns the word
  always_ff @(posedge clk_core) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n)
        snap_req[b] <= 1'b0;
      else if (bank_issue && bank == 3'(b))
        snap_req[b] <= 1'b1;
      else if (state != BANK || !request_seen || snap_valid[b])
        snap_req[b] <= 1'b0;
    end
  end

  assign snap_addr = access_addr[7:0];

  // control registers
  logic write_ctrl;
  logic write_set;
  logic write_delay;
  logic write_mask;
  logic write_k;
  logic write_shift;
  logic write_warmup;
  logic write_dir_mask;
  logic write_status;
  logic write_errors;

  assign write_ctrl = control_write && access_addr[7:0] == 8'h00;
  assign write_set = control_write && access_addr[7:0] == 8'h01;
  assign write_delay = control_write && access_addr[7:0] == 8'h02;
  assign write_mask = control_write && access_addr[7:0] == 8'h03;
  assign write_k = control_write && access_addr[7:0] == 8'h04;
  assign write_shift = control_write && access_addr[7:0] == 8'h05;
  assign write_warmup = control_write && access_addr[7:0] == 8'h06;
  assign write_dir_mask = control_write && access_addr[7:0] == 8'h07;
  assign write_status = control_write && access_addr[7:0] == 8'h08;
  assign write_errors = control_write && access_addr[7:0] == 8'h0B;

  // A firing decision sets FREEZE even when a release lands at the same edge.
  logic auto_freeze;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      run <= 1'b0;
      freeze <= 1'b0;
      auto_freeze <= 1'b0;
    end else begin
      if (write_ctrl) begin
        run <= access_data[0];
        auto_freeze <= access_data[2];
      end
      if (fire_next && auto_freeze)
        freeze <= 1'b1;
      else if (write_ctrl)
        freeze <= access_data[1];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      set <= '0;
      avg_shift <= 4'd4;
      dir_mask <= '0;
    end else begin
      if (write_set)
        set <= access_data[1:0];
      if (write_shift)
        avg_shift <= access_data[3:0];
      if (write_dir_mask)
        dir_mask <= access_data[15:0];
    end
  end

  logic delay_clk;
  logic mask_clk;
  logic k_clk;
  logic warmup_clk;

  xcorr_clkgate u_delay_gate (
    .clk     (clk_core),
    .en      (write_delay || !rst_n),
    .test_en (test_mode),
    .gclk    (delay_clk)
  );

  xcorr_clkgate u_mask_gate (
    .clk     (clk_core),
    .en      (write_mask || !rst_n),
    .test_en (test_mode),
    .gclk    (mask_clk)
  );

  xcorr_clkgate u_k_gate (
    .clk     (clk_core),
    .en      (write_k || !rst_n),
    .test_en (test_mode),
    .gclk    (k_clk)
  );

  xcorr_clkgate u_warmup_gate (
    .clk     (clk_core),
    .en      (write_warmup || !rst_n),
    .test_en (test_mode),
    .gclk    (warmup_clk)
  );

  always_ff @(posedge delay_clk) begin
    if (!rst_n)
      delay <= '0;
    else
      delay <= access_data;
  end

  always_ff @(posedge mask_clk) begin
    if (!rst_n)
      pair_mask <= 28'h0FFFFFFF;
    else
      pair_mask <= access_data[27:0];
  end

  always_ff @(posedge k_clk) begin
    if (!rst_n)
      threshold_k <= 8'h40;
    else
      threshold_k <= access_data[7:0];
  end

  always_ff @(posedge warmup_clk) begin
    if (!rst_n)
      warmup <= 16'd16;
    else
      warmup <= access_data[15:0];
  end

  // a write that changes DELAY, SET or PAIR_MASK restarts the statistics
  assign config_change = (write_delay && access_data != delay)
    || (write_set && access_data[1:0] != set)
    || (write_mask && access_data[27:0] != pair_mask);

  // status
  logic        table_refused;
  logic [15:0] framing_errors;

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      table_refused <= 1'b0;
    else if (decode && table_space && access_write && table_refuse)
      table_refused <= 1'b1;
    else if (write_status && access_data[2])
      table_refused <= 1'b0;
  end

  // An error at the clearing edge counts as the first one after it.
  always_ff @(posedge clk_core) begin
    if (!rst_n)
      framing_errors <= '0;
    else if (write_errors)
      framing_errors <= 16'(frame_error);
    else if (frame_error && framing_errors != 16'hFFFF)
      framing_errors <= framing_errors + 1'b1;
  end

  // register read
  always_comb begin
    control_rdata = '0;
    case (access_addr[7:0])
      8'h00: control_rdata[2:0] = {auto_freeze, freeze, run};
      8'h01: control_rdata[1:0] = set;
      8'h02: control_rdata = delay;
      8'h03: control_rdata[27:0] = pair_mask;
      8'h04: control_rdata[7:0] = threshold_k;
      8'h05: control_rdata[3:0] = avg_shift;
      8'h06: control_rdata[15:0] = warmup;
      8'h07: control_rdata[15:0] = dir_mask;
      8'h08: control_rdata[4:0] = {framing, engine_active, table_refused, set_pending != '0, frozen};
      8'h09: control_rdata[15:0] = window_count;
      8'h0A: control_rdata[16:0] = {last_valid, last_written};
      8'h0B: control_rdata[15:0] = framing_errors;
      8'h0C: control_rdata[15:0] = warmup_left;
      8'h0F: control_rdata[15:0] = {8'(WORDS), 8'(LAGS)};
      default: ;
    endcase
  end

endmodule
