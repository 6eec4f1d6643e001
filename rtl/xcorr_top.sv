module xcorr_top
  import xcorr_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [31:0] smp_data,
  input  logic        smp_win,
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        trg_valid,
  output logic        trg_fire,
  output logic [15:0] trg_window,
  output logic [5:0]  trg_dir,
  output logic [17:0] trg_excess,
  input  logic        scan_en,
  input  logic        test_mode,
  // chains 4 and 5 are stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic [5:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [5:0]  scan_out
);

  // reset synchronizers, held inactive in test mode
  logic core_sync;
  logic reg_sync;
  logic core_rst_n;
  logic reg_rst_n;

  xcorr_sync u_core_reset (
    .clk   (clk_core),
    .rst_n (rst_core_n || test_mode),
    .d     (1'b1),
    .q     (core_sync)
  );

  xcorr_sync u_reg_reset (
    .clk   (clk_reg),
    .rst_n (rst_reg_n || test_mode),
    .d     (1'b1),
    .q     (reg_sync)
  );

  assign core_rst_n = core_sync || test_mode;
  assign reg_rst_n = reg_sync || test_mode;

  // The register front end keeps its own copy of the core reset, so that it
  // takes no acknowledge from a core that is in reset or has just left it.
  logic core_reg_sync;
  logic core_reg_rst_n;

  xcorr_sync u_core_reg_reset (
    .clk   (clk_reg),
    .rst_n (rst_core_n || test_mode),
    .d     (1'b1),
    .q     (core_reg_sync)
  );

  assign core_reg_rst_n = core_reg_sync || test_mode;

  // register port
  logic        request;
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] read_data;

  xcorr_regport u_regport (
    .clk_reg       (clk_reg),
    .rst_n         (reg_rst_n),
    .core_rst_n    (core_reg_rst_n),
    .test_mode     (test_mode),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request       (request),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_data  (request_data),
    .acknowledge   (acknowledge),
    .read_data     (read_data)
  );

  logic        run;
  logic        freeze;
  logic [1:0]  set;
  logic [31:0] delay;
  logic [27:0] pair_mask;
  logic [7:0]  threshold_k;
  logic [3:0]  avg_shift;
  logic [15:0] dir_mask;
  logic [15:0] warmup;
  logic        config_change;
  logic        fire_next;
  logic        framing;
  logic        frame_error;
  logic [15:0] window_count;
  logic [15:0] last_written;
  logic        last_valid;
  logic [15:0] warmup_left;
  logic        engine_active;
  logic [1:0]  set_in_use;
  logic [3:0]  set_pending;
  logic        frozen;
  logic        table_access;
  logic        table_write;
  logic [7:0]  table_addr;
  logic [31:0] table_data;
  logic        table_done;
  logic [31:0] table_rdata;
  logic [BANKS-1:0]       snap_req;
  logic [7:0]             snap_addr;
  logic [BANKS-1:0]       snap_valid;
  logic [BANKS-1:0][31:0] snap_data;

  xcorr_regs u_regs (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_data   (request_data),
    .acknowledge    (acknowledge),
    .read_data      (read_data),
    .run            (run),
    .freeze         (freeze),
    .set            (set),
    .delay          (delay),
    .pair_mask      (pair_mask),
    .threshold_k    (threshold_k),
    .avg_shift      (avg_shift),
    .dir_mask       (dir_mask),
    .warmup         (warmup),
    .config_change  (config_change),
    .fire_next      (fire_next),
    .framing        (framing),
    .frame_error    (frame_error),
    .window_count   (window_count),
    .last_written   (last_written),
    .last_valid     (last_valid),
    .warmup_left    (warmup_left),
    .engine_active  (engine_active),
    .set_in_use     (set_in_use),
    .set_pending    (set_pending),
    .frozen         (frozen),
    .table_access   (table_access),
    .table_write    (table_write),
    .table_addr     (table_addr),
    .table_data     (table_data),
    .table_done     (table_done),
    .table_rdata    (table_rdata),
    .snap_req       (snap_req),
    .snap_addr      (snap_addr),
    .snap_valid     (snap_valid),
    .snap_data      (snap_data)
  );

  // input stage
  logic                   win_first;
  logic                   win_last;
  logic [PARTS-1:0][31:0] corr_data;
  logic [PARTS-1:0]       corr_win;

  xcorr_input u_input (
    .clk_core    (clk_core),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .smp_data    (smp_data),
    .smp_win     (smp_win),
    .run         (run),
    .delay       (delay),
    .win_first   (win_first),
    .win_last    (win_last),
    .framing     (framing),
    .frame_error (frame_error),
    .corr_data   (corr_data),
    .corr_win    (corr_win)
  );

  // partitions, each with its own reset register
  logic [PARTS-1:0][31:0] acc_data;
  logic [PARTS-1:0]       acc_valid;
  logic [PARTS-1:0]       part_rst_n;

  for (genvar p = 0; p < PARTS; p++) begin : g_reset
    always_ff @(posedge clk_core) begin
      part_rst_n[p] <= core_rst_n;
    end
  end

  xcorr_corr u_corr0 (
    .clk_core   (clk_core),
    .rst_core_n (part_rst_n[0]),
    .smp_data   (corr_data[0]),
    .smp_win    (corr_win[0]),
    .acc_data   (acc_data[0]),
    .acc_valid  (acc_valid[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[0]),
    .scan_out   (scan_out[0])
  );

  xcorr_corr u_corr1 (
    .clk_core   (clk_core),
    .rst_core_n (part_rst_n[1]),
    .smp_data   (corr_data[1]),
    .smp_win    (corr_win[1]),
    .acc_data   (acc_data[1]),
    .acc_valid  (acc_valid[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[1]),
    .scan_out   (scan_out[1])
  );

  xcorr_corr u_corr2 (
    .clk_core   (clk_core),
    .rst_core_n (part_rst_n[2]),
    .smp_data   (corr_data[2]),
    .smp_win    (corr_win[2]),
    .acc_data   (acc_data[2]),
    .acc_valid  (acc_valid[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[2]),
    .scan_out   (scan_out[2])
  );

  xcorr_corr u_corr3 (
    .clk_core   (clk_core),
    .rst_core_n (part_rst_n[3]),
    .smp_data   (corr_data[3]),
    .smp_win    (corr_win[3]),
    .acc_data   (acc_data[3]),
    .acc_valid  (acc_valid[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3]),
    .scan_out   (scan_out[3])
  );

  assign scan_out[5:4] = '0;

  // windows and their tags
  logic        pass_start;
  logic        write_enable;
  logic [2:0]  write_slot;
  logic [1:0]  window_set;
  logic [27:0] window_mask;
  logic [15:0] window_number;
  logic        window_restart;
  logic [SLOTS-1:0] written;
  logic        table_busy;
  logic        written_clear;
  logic [2:0]  clear_slot;

  xcorr_sched u_sched (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .win_first      (win_first),
    .win_last       (win_last),
    .set            (set),
    .pair_mask      (pair_mask),
    .freeze         (freeze),
    .config_change  (config_change),
    .table_busy     (table_busy),
    .written_clear  (written_clear),
    .clear_slot     (clear_slot),
    .pass_start     (pass_start),
    .write_enable   (write_enable),
    .write_slot     (write_slot),
    .window_set     (window_set),
    .window_mask    (window_mask),
    .window_number  (window_number),
    .window_restart (window_restart),
    .written        (written),
    .window_count   (window_count),
    .last_written   (last_written),
    .last_valid     (last_valid),
    .engine_active  (engine_active),
    .set_in_use     (set_in_use),
    .set_pending    (set_pending),
    .frozen         (frozen)
  );

  // write crossbar
  logic [BANKS-1:0]       bank_write;
  logic [BANKS-1:0][7:0]  bank_write_addr;
  logic [BANKS-1:0][31:0] bank_write_data;

  xcorr_xbar u_xbar (
    .clk_core     (clk_core),
    .rst_n        (core_rst_n),
    .acc_data     (acc_data),
    .acc_valid    (acc_valid),
    .write_enable (write_enable),
    .write_slot   (write_slot),
    .bank_write   (bank_write),
    .bank_addr    (bank_write_addr),
    .bank_data    (bank_write_data)
  );

  // banks
  logic [BANKS-1:0]       bank_read;
  logic [BANKS-1:0][7:0]  bank_read_addr;
  logic [BANKS-1:0]       bank_half;
  logic [BANKS-1:0]       bank_keep;
  logic [BANKS-1:0][15:0] bank_read_data;

  xcorr_bank u_bank0 (
    .clk_core   (clk_core),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .write_en   (bank_write[0]),
    .write_addr (bank_write_addr[0]),
    .write_data (bank_write_data[0]),
    .snap_req   (snap_req[0]),
    .snap_addr  (snap_addr),
    .snap_valid (snap_valid[0]),
    .snap_data  (snap_data[0]),
    .read_en    (bank_read[0]),
    .read_addr  (bank_read_addr[0]),
    .read_half  (bank_half[0]),
    .read_keep  (bank_keep[0]),
    .read_data  (bank_read_data[0])
  );

  xcorr_bank u_bank1 (
    .clk_core   (clk_core),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .write_en   (bank_write[1]),
    .write_addr (bank_write_addr[1]),
    .write_data (bank_write_data[1]),
    .snap_req   (snap_req[1]),
    .snap_addr  (snap_addr),
    .snap_valid (snap_valid[1]),
    .snap_data  (snap_data[1]),
    .read_en    (bank_read[1]),
    .read_addr  (bank_read_addr[1]),
    .read_half  (bank_half[1]),
    .read_keep  (bank_keep[1]),
    .read_data  (bank_read_data[1])
  );

  xcorr_bank u_bank2 (
    .clk_core   (clk_core),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .write_en   (bank_write[2]),
    .write_addr (bank_write_addr[2]),
    .write_data (bank_write_data[2]),
    .snap_req   (snap_req[2]),
    .snap_addr  (snap_addr),
    .snap_valid (snap_valid[2]),
    .snap_data  (snap_data[2]),
    .read_en    (bank_read[2]),
    .read_addr  (bank_read_addr[2]),
    .read_half  (bank_half[2]),
    .read_keep  (bank_keep[2]),
    .read_data  (bank_read_data[2])
  );

  xcorr_bank u_bank3 (
    .clk_core   (clk_core),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .write_en   (bank_write[3]),
    .write_addr (bank_write_addr[3]),
    .write_data (bank_write_data[3]),
    .snap_req   (snap_req[3]),
    .snap_addr  (snap_addr),
    .snap_valid (snap_valid[3]),
    .snap_data  (snap_data[3]),
    .read_en    (bank_read[3]),
    .read_addr  (bank_read_addr[3]),
    .read_half  (bank_half[3]),
    .read_keep  (bank_keep[3]),
    .read_data  (bank_read_data[3])
  );

  xcorr_bank u_bank4 (
    .clk_core   (clk_core),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .write_en   (bank_write[4]),
    .write_addr (bank_write_addr[4]),
    .write_data (bank_write_data[4]),
    .snap_req   (snap_req[4]),
    .snap_addr  (snap_addr),
    .snap_valid (snap_valid[4]),
    .snap_data  (snap_data[4]),
    .read_en    (bank_read[4]),
    .read_addr  (bank_read_addr[4]),
    .read_half  (bank_half[4]),
    .read_keep  (bank_keep[4]),
    .read_data  (bank_read_data[4])
  );

  xcorr_bank u_bank5 (
    .clk_core   (clk_core),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .write_en   (bank_write[5]),
    .write_addr (bank_write_addr[5]),
    .write_data (bank_write_data[5]),
    .snap_req   (snap_req[5]),
    .snap_addr  (snap_addr),
    .snap_valid (snap_valid[5]),
    .snap_data  (snap_data[5]),
    .read_en    (bank_read[5]),
    .read_addr  (bank_read_addr[5]),
    .read_half  (bank_half[5]),
    .read_keep  (bank_keep[5]),
    .read_data  (bank_read_data[5])
  );

  xcorr_bank u_bank6 (
    .clk_core   (clk_core),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .write_en   (bank_write[6]),
    .write_addr (bank_write_addr[6]),
    .write_data (bank_write_data[6]),
    .snap_req   (snap_req[6]),
    .snap_addr  (snap_addr),
    .snap_valid (snap_valid[6]),
    .snap_data  (snap_data[6]),
    .read_en    (bank_read[6]),
    .read_addr  (bank_read_addr[6]),
    .read_half  (bank_half[6]),
    .read_keep  (bank_keep[6]),
    .read_data  (bank_read_data[6])
  );

  // lag-path table
  logic        table_read;
  logic [7:0]  table_read_addr;
  logic [27:0] table_entry;

  xcorr_table u_table (
    .clk_core     (clk_core),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .read_en      (table_read),
    .read_addr    (table_read_addr),
    .entry        (table_entry),
    .access       (table_access),
    .access_write (table_write),
    .access_addr  (table_addr),
    .access_data  (table_data),
    .access_done  (table_done),
    .access_rdata (table_rdata)
  );

  // direction engine
  logic        pass_load;
  logic        pass_written;
  logic        pass_restart;
  logic [15:0] pass_number;
  logic [1:0]  pass_set;
  logic        sum_valid;
  logic [3:0]  sum_direction;
  logic signed [SUM_W-1:0] sum;

  xcorr_engine u_engine (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .pass_start     (pass_start),
    .window_set     (window_set),
    .window_mask    (window_mask),
    .window_number  (window_number),
    .window_restart (window_restart),
    .written        (written),
    .table_busy     (table_busy),
    .written_clear  (written_clear),
    .clear_slot     (clear_slot),
    .table_read     (table_read),
    .table_addr     (table_read_addr),
    .table_entry    (table_entry),
    .bank_read      (bank_read),
    .bank_addr      (bank_read_addr),
    .bank_half      (bank_half),
    .bank_keep      (bank_keep),
    .bank_data      (bank_read_data),
    .pass_load      (pass_load),
    .pass_written   (pass_written),
    .pass_restart   (pass_restart),
    .pass_number    (pass_number),
    .pass_set       (pass_set),
    .sum_valid      (sum_valid),
    .sum_direction  (sum_direction),
    .sum            (sum)
  );

  // noise tracker and record
  xcorr_tracker u_tracker (
    .clk_core      (clk_core),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .pass_load     (pass_load),
    .pass_written  (pass_written),
    .pass_restart  (pass_restart),
    .pass_number   (pass_number),
    .pass_set      (pass_set),
    .sum_valid     (sum_valid),
    .sum_direction (sum_direction),
    .sum           (sum),
    .threshold_k   (threshold_k),
    .avg_shift     (avg_shift),
    .dir_mask      (dir_mask),
    .warmup        (warmup),
    .warmup_left   (warmup_left),
    .fire_next     (fire_next),
    .trg_valid     (trg_valid),
    .trg_fire      (trg_fire),
    .trg_window    (trg_window),
    .trg_dir       (trg_dir),
    .trg_excess    (trg_excess)
  );

endmodule
