module hds_top
  import hds_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_apb,
  input  logic        apb_presetn,

  // south edge
  input  logic        smp_valid,
  input  logic [15:0] smp_ch0,
  input  logic [15:0] smp_ch1,
  input  logic [15:0] smp_ch2,
  input  logic [15:0] smp_ch3,
  input  logic [15:0] smp_angle,
  input  logic        smp_track,

  // north edge
  output logic        dfct_valid,
  output logic [63:0] dfct_data,
  input  logic        dfct_ready,
  output logic        haze_valid,
  output logic [63:0] haze_data,
  input  logic        haze_ready,

  // west edge
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic core_rst_n;
  logic mac_rst_n;
  logic apb_rst_n;

  logic [15:0] smp_ch [4];

  ctl_t ctl;
  logic [3:0][7:0] ctl_k;
  logic [3:0][15:0] ctl_minres;
  logic [1:0] ctl_refch;

  logic [3:0] ch_flag;
  logic [3:0] ch_above;
  logic [3:0][15:0] ch_pres;
  logic [3:0][15:0] ch_leave_est;

  run_t run_head;
  logic run_avail;
  logic run_pop;
  logic [POS_W-1:0] retire_pos;
  logic retire_ok;

  obj_cmd_t obj_cmd;
  logic [3:0][31:0] obj_operand;
  logic [3:0] close_valid;
  logic [3:0][31:0] close_data;

  logic tbl_req;
  logic tbl_write;
  logic [8:0] tbl_addr;
  logic [31:0] tbl_wdata;
  logic tbl_done;
  logic [31:0] tbl_rdata;

  cfg_t cfg_core;
  logic cfg_core_new;

  logic ev_take;
  logic ev_sweep_start;
  logic stat_sweep_done;
  logic stat_learn;
  logic stat_active;
  logic ev_runfifo;
  logic ev_window;
  logic ev_alias;
  logic ev_ids;
  logic ev_store;
  logic ev_dfct;
  logic ev_haze;
  logic ev_discard;

  cfg_t cfg_apb;
  logic cfg_apb_changed;
  logic cfg_clear_sent;
  logic acc_req;
  logic acc_table;
  logic acc_write;
  logic [8:0] acc_index;
  logic [31:0] acc_wdata;
  logic acc_done;
  logic acc_err;
  logic [31:0] acc_rdata;

  logic bist_req;
  logic bist_done;
  logic bist_refused;
  logic [31:0] bist_rdata;
  logic bist_start;
  logic bist_busy;
  logic bist_finish;
  logic dfct_idle;
  logic haze_idle;
  bist_op_t bist_op;
  bist_op_t [3:0] tile_op;
  logic [3:0][31:0] tile_reply;
  logic [3:0][31:0] slice_reply;
  logic [31:0] store_reply;
  logic [31:0] table_reply;

  // resets
  hds_reset_sync u_core_rst (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .scan_en  (scan_en),
    .rst_out_n(core_rst_n)
  );

  // macro enables take a reset whose assertion is synchronous too
  hds_sync u_mac_rst (
    .clk  (clk_core),
    .rst_n(1'b1),
    .d    (rst_core_n),
    .q    (mac_rst_n)
  );

  hds_reset_sync u_apb_rst (
    .clk      (clk_apb),
    .rst_in_n (apb_presetn),
    .scan_en  (scan_en),
    .rst_out_n(apb_rst_n)
  );

  // channels
  assign smp_ch[0] = smp_ch0;
  assign smp_ch[1] = smp_ch1;
  assign smp_ch[2] = smp_ch2;
  assign smp_ch[3] = smp_ch3;

  hds_channel #(.CHANNEL(0)) u_ch0 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .mac_rst_n  (mac_rst_n),
    .scan_en    (scan_en),
    .smp_valid  (smp_valid),
    .smp_x      (smp_ch[0]),
    .smp_bin    (smp_angle[15:7]),
    .ctl        (ctl),
    .k          (ctl_k[0]),
    .minres     (ctl_minres[0]),
    .flag       (ch_flag[0]),
    .above      (ch_above[0]),
    .pres       (ch_pres[0]),
    .leave_est  (ch_leave_est[0]),
    .bist_in    (tile_op[1]),
    .bist_op    (tile_op[0]),
    .reply_in   ('0),
    .slice_reply(slice_reply[0]),
    .reply_out  (tile_reply[0])
  );

  hds_channel #(.CHANNEL(1)) u_ch1 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .mac_rst_n  (mac_rst_n),
    .scan_en    (scan_en),
    .smp_valid  (smp_valid),
    .smp_x      (smp_ch[1]),
    .smp_bin    (smp_angle[15:7]),
    .ctl        (ctl),
    .k          (ctl_k[1]),
    .minres     (ctl_minres[1]),
    .flag       (ch_flag[1]),
    .above      (ch_above[1]),
    .pres       (ch_pres[1]),
    .leave_est  (ch_leave_est[1]),
    .bist_in    (bist_op),
    .bist_op    (tile_op[1]),
    .reply_in   (tile_reply[0]),
    .slice_reply(slice_reply[1]),
    .reply_out  (tile_reply[1])
  );

  hds_channel #(.CHANNEL(2)) u_ch2 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .mac_rst_n  (mac_rst_n),
    .scan_en    (scan_en),
    .smp_valid  (smp_valid),
    .smp_x      (smp_ch[2]),
    .smp_bin    (smp_angle[15:7]),
    .ctl        (ctl),
    .k          (ctl_k[2]),
    .minres     (ctl_minres[2]),
    .flag       (ch_flag[2]),
    .above      (ch_above[2]),
    .pres       (ch_pres[2]),
    .leave_est  (ch_leave_est[2]),
    .bist_in    (bist_op),
    .bist_op    (tile_op[2]),
    .reply_in   (tile_reply[3]),
    .slice_reply(slice_reply[2]),
    .reply_out  (tile_reply[2])
  );

  hds_channel #(.CHANNEL(3)) u_ch3 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .mac_rst_n  (mac_rst_n),
    .scan_en    (scan_en),
    .smp_valid  (smp_valid),
    .smp_x      (smp_ch[3]),
    .smp_bin    (smp_angle[15:7]),
    .ctl        (ctl),
    .k          (ctl_k[3]),
    .minres     (ctl_minres[3]),
    .flag       (ch_flag[3]),
    .above      (ch_above[3]),
    .pres       (ch_pres[3]),
    .leave_est  (ch_leave_est[3]),
    .bist_in    (tile_op[2]),
    .bist_op    (tile_op[3]),
    .reply_in   ('0),
    .slice_reply(slice_reply[3]),
    .reply_out  (tile_reply[3])
  );

  // sequencer, flag combine and runs
  hds_run_builder u_runb (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .smp_valid      (smp_valid),
    .smp_angle      (smp_angle),
    .smp_track      (smp_track),
    .cfg            (cfg_core),
    .cfg_new        (cfg_core_new),
    .ctl            (ctl),
    .ctl_k          (ctl_k),
    .ctl_minres     (ctl_minres),
    .ctl_refch      (ctl_refch),
    .ch_flag        (ch_flag),
    .ch_above       (ch_above),
    .ch_pres        (ch_pres),
    .run_head       (run_head),
    .run_avail      (run_avail),
    .run_pop        (run_pop),
    .retire_pos     (retire_pos),
    .retire_ok      (retire_ok),
    .ev_take        (ev_take),
    .ev_sweep_start (ev_sweep_start),
    .ev_runfifo     (ev_runfifo),
    .stat_sweep_done(stat_sweep_done),
    .stat_learn     (stat_learn),
    .stat_active    (stat_active),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy),
    .bist_finish    (bist_finish)
  );

  // grouper
  hds_grouper u_group (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .mac_rst_n  (mac_rst_n),
    .scan_en    (scan_en),
    .run_head   (run_head),
    .run_avail  (run_avail),
    .run_pop    (run_pop),
    .retire_pos (retire_pos),
    .retire_ok  (retire_ok),
    .obj_cmd    (obj_cmd),
    .obj_operand(obj_operand),
    .ev_window  (ev_window),
    .ev_alias   (ev_alias),
    .ev_ids     (ev_ids),
    .ev_store   (ev_store),
    .flush      (bist_busy),
    .bist_op    (bist_op),
    .bist_reply (store_reply)
  );

  // object slices
  hds_obj_slice #(.SLICE(0)) u_obj0 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .mac_rst_n  (mac_rst_n),
    .scan_en    (scan_en),
    .cmd        (obj_cmd),
    .operand    (obj_operand[0]),
    .close_valid(close_valid[0]),
    .close_data (close_data[0]),
    .bist_op    (tile_op[0]),
    .bist_reply (slice_reply[0])
  );

  hds_obj_slice #(.SLICE(1)) u_obj1 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .mac_rst_n  (mac_rst_n),
    .scan_en    (scan_en),
    .cmd        (obj_cmd),
    .operand    (obj_operand[1]),
    .close_valid(close_valid[1]),
    .close_data (close_data[1]),
    .bist_op    (tile_op[1]),
    .bist_reply (slice_reply[1])
  );

  hds_obj_slice #(.SLICE(2)) u_obj2 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .mac_rst_n  (mac_rst_n),
    .scan_en    (scan_en),
    .cmd        (obj_cmd),
    .operand    (obj_operand[2]),
    .close_valid(close_valid[2]),
    .close_data (close_data[2]),
    .bist_op    (tile_op[2]),
    .bist_reply (slice_reply[2])
  );

  hds_obj_slice #(.SLICE(3)) u_obj3 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .mac_rst_n  (mac_rst_n),
    .scan_en    (scan_en),
    .cmd        (obj_cmd),
    .operand    (obj_operand[3]),
    .close_valid(close_valid[3]),
    .close_data (close_data[3]),
    .bist_op    (tile_op[3]),
    .bist_reply (slice_reply[3])
  );

  // classifier and defect stream
  hds_classifier u_class (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .mac_rst_n  (mac_rst_n),
    .scan_en    (scan_en),
    .refch      (ctl_refch),
    .close_valid(close_valid),
    .close_data (close_data),
    .tbl_req    (tbl_req),
    .tbl_write  (tbl_write),
    .tbl_addr   (tbl_addr),
    .tbl_wdata  (tbl_wdata),
    .tbl_done   (tbl_done),
    .tbl_rdata  (tbl_rdata),
    .dfct_valid (dfct_valid),
    .dfct_data  (dfct_data),
    .dfct_ready (dfct_ready),
    .ev_dfct    (ev_dfct),
    .ev_discard (ev_discard),
    .flush      (bist_busy),
    .dfct_idle  (dfct_idle),
    .bist_op    (bist_op),
    .bist_reply (table_reply)
  );

  // haze stream
  hds_haze_out u_haze (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .ctl       (ctl),
    .leave_est (ch_leave_est),
    .haze_valid(haze_valid),
    .haze_data (haze_data),
    .haze_ready(haze_ready),
    .ev_haze   (ev_haze),
    .flush     (bist_busy),
    .haze_idle (haze_idle)
  );

  // memory self-test sequencer
  hds_bist u_bist (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .mac_rst_n     (mac_rst_n),
    .scan_en       (scan_en),
    .req           (bist_req),
    .write         (tbl_write),
    .index         (tbl_addr),
    .start_bit     (tbl_wdata[0]),
    .inject_addr_in(tbl_wdata[12:4]),
    .inject_in     (tbl_wdata[25:16]),
    .done          (bist_done),
    .refused       (bist_refused),
    .rdata         (bist_rdata),
    .sweep_done    (stat_sweep_done),
    .processing    (stat_active),
    .dfct_idle     (dfct_idle),
    .haze_idle     (haze_idle),
    .start         (bist_start),
    .busy          (bist_busy),
    .finish        (bist_finish),
    .op            (bist_op),
    .reply_west    (tile_reply[1]),
    .reply_east    (tile_reply[2]),
    .reply_store   (store_reply),
    .reply_table   (table_reply)
  );

  // host interface
  hds_apb_regs u_apb (
    .clk            (clk_apb),
    .rst_n          (apb_rst_n),
    .scan_en        (scan_en),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .paddr          (apb_paddr),
    .pwdata         (apb_pwdata),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .cfg            (cfg_apb),
    .cfg_changed    (cfg_apb_changed),
    .cfg_clear_sent (cfg_clear_sent),
    .acc_req        (acc_req),
    .acc_table      (acc_table),
    .acc_write      (acc_write),
    .acc_index      (acc_index),
    .acc_wdata      (acc_wdata),
    .acc_done       (acc_done),
    .acc_err        (acc_err),
    .acc_rdata      (acc_rdata)
  );

  // crossings and status
  hds_cdc u_cdc (
    .clk_apb        (clk_apb),
    .apb_rst_n      (apb_rst_n),
    .scan_en        (scan_en),
    .cfg_apb        (cfg_apb),
    .cfg_apb_changed(cfg_apb_changed),
    .cfg_clear_sent (cfg_clear_sent),
    .acc_req        (acc_req),
    .acc_table      (acc_table),
    .acc_write      (acc_write),
    .acc_index      (acc_index),
    .acc_wdata      (acc_wdata),
    .acc_done       (acc_done),
    .acc_err        (acc_err),
    .acc_rdata      (acc_rdata),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .cfg_core       (cfg_core),
    .cfg_core_new   (cfg_core_new),
    .tbl_req        (tbl_req),
    .tbl_write      (tbl_write),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_done       (tbl_done),
    .tbl_rdata      (tbl_rdata),
    .bist_req       (bist_req),
    .bist_done      (bist_done),
    .bist_refused   (bist_refused),
    .bist_rdata     (bist_rdata),
    .bist_busy      (bist_busy),
    .ev_take        (ev_take),
    .ev_sweep_start (ev_sweep_start),
    .stat_sweep_done(stat_sweep_done),
    .stat_learn     (stat_learn),
    .stat_active    (stat_active),
    .ev_runfifo     (ev_runfifo),
    .ev_window      (ev_window),
    .ev_alias       (ev_alias),
    .ev_ids         (ev_ids),
    .ev_store       (ev_store),
    .ev_dfct        (ev_dfct),
    .ev_haze        (ev_haze),
    .ev_discard     (ev_discard)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
