// every register of the crossing but the access result, which the mutant loads in more cycles
`define CDC_REGISTERS_EQUAL(original, mutant) ( \
     mutant.apb_alive == original.apb_alive \
  && mutant.apb_settled == original.apb_settled \
  && mutant.u_apb_up.meta == original.u_apb_up.meta \
  && mutant.u_apb_up.q == original.u_apb_up.q \
  && mutant.u_core_up.meta == original.u_core_up.meta \
  && mutant.u_core_up.q == original.u_core_up.q \
  && mutant.core_down_seen == original.core_down_seen \
  && mutant.u_down_noted.meta == original.u_down_noted.meta \
  && mutant.u_down_noted.q == original.u_down_noted.q \
  && mutant.u_cfg_req.meta == original.u_cfg_req.meta \
  && mutant.u_cfg_req.q == original.u_cfg_req.q \
  && mutant.u_cfg_ack.meta == original.u_cfg_ack.meta \
  && mutant.u_cfg_ack.q == original.u_cfg_ack.q \
  && mutant.u_acc_req.meta == original.u_acc_req.meta \
  && mutant.u_acc_req.q == original.u_acc_req.q \
  && mutant.u_acc_ack.meta == original.u_acc_ack.meta \
  && mutant.u_acc_ack.q == original.u_acc_ack.q \
  && mutant.cfg_dirty == original.cfg_dirty \
  && mutant.cfg_req == original.cfg_req \
  && mutant.cfg_clear_sent == original.cfg_clear_sent \
  && mutant.cfg_xfer == original.cfg_xfer \
  && mutant.cfg_ack == original.cfg_ack \
  && mutant.cfg_core_new == original.cfg_core_new \
  && mutant.cfg_core == original.cfg_core \
  && mutant.acc_pending == original.acc_pending \
  && mutant.acc_done == original.acc_done \
  && mutant.xfer_table == original.xfer_table \
  && mutant.xfer_write == original.xfer_write \
  && mutant.xfer_index == original.xfer_index \
  && mutant.xfer_wdata == original.xfer_wdata \
  && mutant.armed == original.armed \
  && mutant.acc_ack == original.acc_ack \
  && mutant.acc_dropped == original.acc_dropped \
  && mutant.tbl_req == original.tbl_req \
  && mutant.tbl_write == original.tbl_write \
  && mutant.tbl_addr == original.tbl_addr \
  && mutant.hold == original.hold \
  && mutant.bist_req == original.bist_req \
  && mutant.acc_refused == original.acc_refused \
  && mutant.sets == original.sets \
  && mutant.sticky == original.sticky \
  && mutant.discarded == original.discarded \
  && mutant.ovf_count == original.ovf_count )

module result_gate_miter
  import hds_pkg::*;
(
  input logic        clk_apb,
  input logic        apb_rst_n,
  input cfg_t        cfg_apb,
  input logic        cfg_apb_changed,
  input logic        acc_req,
  input logic        acc_table,
  input logic        acc_write,
  input logic [8:0]  acc_index,
  input logic [31:0] acc_wdata,
  input logic        clk_core,
  input logic        core_rst_n,
  input logic        tbl_done,
  input logic [31:0] tbl_rdata,
  input logic        bist_done,
  input logic        bist_refused,
  input logic [31:0] bist_rdata,
  input logic        bist_busy,
  input logic        ev_take,
  input logic        ev_sweep_start,
  input logic        stat_sweep_done,
  input logic        stat_learn,
  input logic        stat_active,
  input logic        ev_runfifo,
  input logic        ev_window,
  input logic        ev_alias,
  input logic        ev_ids,
  input logic        ev_store,
  input logic        ev_dfct,
  input logic        ev_haze,
  input logic        ev_discard
);

  typedef struct packed {
    logic        cfg_clear_sent;
    logic        acc_done;
    logic        acc_err;
    logic [31:0] acc_rdata;
    cfg_t        cfg_core;
    logic        cfg_core_new;
    logic        tbl_req;
    logic        tbl_write;
    logic [8:0]  tbl_addr;
    logic [31:0] tbl_wdata;
    logic        bist_req;
  } cdc_out_t;

  cdc_out_t original_out;
  cdc_out_t mutant_out;

  // Both copies run in functional mode. With scan_en high, test_en opens the original's result gate too, and the
  // copies are the same circuit.
  hds_cdc original (
    .clk_apb        (clk_apb),
    .apb_rst_n      (apb_rst_n),
    .scan_en        (1'b0),
    .cfg_apb        (cfg_apb),
    .cfg_apb_changed(cfg_apb_changed),
    .cfg_clear_sent (original_out.cfg_clear_sent),
    .acc_req        (acc_req),
    .acc_table      (acc_table),
    .acc_write      (acc_write),
    .acc_index      (acc_index),
    .acc_wdata      (acc_wdata),
    .acc_done       (original_out.acc_done),
    .acc_err        (original_out.acc_err),
    .acc_rdata      (original_out.acc_rdata),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .cfg_core       (original_out.cfg_core),
    .cfg_core_new   (original_out.cfg_core_new),
    .tbl_req        (original_out.tbl_req),
    .tbl_write      (original_out.tbl_write),
    .tbl_addr       (original_out.tbl_addr),
    .tbl_wdata      (original_out.tbl_wdata),
    .tbl_done       (tbl_done),
    .tbl_rdata      (tbl_rdata),
    .bist_req       (original_out.bist_req),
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

  hds_cdc_mutant mutant (
    .clk_apb        (clk_apb),
    .apb_rst_n      (apb_rst_n),
    .scan_en        (1'b0),
    .cfg_apb        (cfg_apb),
    .cfg_apb_changed(cfg_apb_changed),
    .cfg_clear_sent (mutant_out.cfg_clear_sent),
    .acc_req        (acc_req),
    .acc_table      (acc_table),
    .acc_write      (acc_write),
    .acc_index      (acc_index),
    .acc_wdata      (acc_wdata),
    .acc_done       (mutant_out.acc_done),
    .acc_err        (mutant_out.acc_err),
    .acc_rdata      (mutant_out.acc_rdata),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .cfg_core       (mutant_out.cfg_core),
    .cfg_core_new   (mutant_out.cfg_core_new),
    .tbl_req        (mutant_out.tbl_req),
    .tbl_write      (mutant_out.tbl_write),
    .tbl_addr       (mutant_out.tbl_addr),
    .tbl_wdata      (mutant_out.tbl_wdata),
    .tbl_done       (tbl_done),
    .tbl_rdata      (tbl_rdata),
    .bist_req       (mutant_out.bist_req),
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

  // Both resets are asserted at the first step and free after it. Registers have no defined power-up value, and
  // those without a reset start equal in the two copies, which stand for one chip.
  logic first;

  initial_step u_first (
    .first(first)
  );

  always_comb begin
    if (first) begin
      assume (!apb_rst_n && !core_rst_n);
      assume (`CDC_REGISTERS_EQUAL(original, mutant));
    end
  end

  // apb side
  // The register block takes acc_err and acc_rdata into its reply only in a cycle with acc_done high (its reply
  // gate opens on acc_done, and a local access that meets it takes the other branch), so they are compared there.
  always_comb begin
    same_done: assert (mutant_out.acc_done == original_out.acc_done);
    if (original_out.acc_done) begin
      same_err: assert (mutant_out.acc_err == original_out.acc_err);
      same_rdata: assert (mutant_out.acc_rdata == original_out.acc_rdata);
    end
    same_clear: assert (mutant_out.cfg_clear_sent == original_out.cfg_clear_sent);
  end

  // core side
  always_comb begin
    same_core: assert (mutant_out.cfg_core == original_out.cfg_core
                       && mutant_out.cfg_core_new == original_out.cfg_core_new
                       && mutant_out.tbl_req == original_out.tbl_req
                       && mutant_out.tbl_write == original_out.tbl_write
                       && mutant_out.tbl_addr == original_out.tbl_addr
                       && mutant_out.tbl_wdata == original_out.tbl_wdata
                       && mutant_out.bist_req == original_out.bist_req);
  end

  // the relation holds at every step, which lets the induction close
  always_comb begin
    relation_registers: assert (`CDC_REGISTERS_EQUAL(original, mutant));
  end

  // a read that returns data, so the proof is not vacuous
  always_comb begin
    read_data: cover (original_out.acc_done && !original_out.acc_err && original_out.acc_rdata != '0);
  end

endmodule

module result_gate_apb_miter
  import hds_pkg::*;
(
  input logic        clk_apb,
  input logic        apb_rst_n,
  input logic        psel,
  input logic        penable,
  input logic        pwrite,
  input logic [11:0] paddr,
  input logic [31:0] pwdata,
  input logic        clk_core,
  input logic        core_rst_n,
  input logic        tbl_done,
  input logic [31:0] tbl_rdata,
  input logic        bist_done,
  input logic        bist_refused,
  input logic [31:0] bist_rdata,
  input logic        bist_busy,
  input logic        ev_take,
  input logic        ev_sweep_start,
  input logic        stat_sweep_done,
  input logic        stat_learn,
  input logic        stat_active,
  input logic        ev_runfifo,
  input logic        ev_window,
  input logic        ev_alias,
  input logic        ev_ids,
  input logic        ev_store,
  input logic        ev_dfct,
  input logic        ev_haze,
  input logic        ev_discard
);

  typedef struct packed {
    cfg_t        cfg;
    logic        cfg_changed;
    logic        acc_req;
    logic        acc_table;
    logic        acc_write;
    logic [8:0]  acc_index;
    logic [31:0] acc_wdata;
  } apb_out_t;

  typedef struct packed {
    logic        cfg_clear_sent;
    logic        acc_done;
    logic        acc_err;
    logic [31:0] acc_rdata;
    cfg_t        cfg_core;
    logic        cfg_core_new;
    logic        tbl_req;
    logic        tbl_write;
    logic [8:0]  tbl_addr;
    logic [31:0] tbl_wdata;
    logic        bist_req;
  } cdc_out_t;

  apb_out_t original_apb;
  apb_out_t mutant_apb;
  cdc_out_t original_out;
  cdc_out_t mutant_out;
  logic [31:0] original_prdata;
  logic original_pready;
  logic original_pslverr;
  logic [31:0] mutant_prdata;
  logic mutant_pready;
  logic mutant_pslverr;

  // register block and crossing, as the top connects them
  hds_apb_regs original_regs (
    .clk           (clk_apb),
    .rst_n         (apb_rst_n),
    .scan_en       (1'b0),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (original_prdata),
    .pready        (original_pready),
    .pslverr       (original_pslverr),
    .cfg           (original_apb.cfg),
    .cfg_changed   (original_apb.cfg_changed),
    .cfg_clear_sent(original_out.cfg_clear_sent),
    .acc_req       (original_apb.acc_req),
    .acc_table     (original_apb.acc_table),
    .acc_write     (original_apb.acc_write),
    .acc_index     (original_apb.acc_index),
    .acc_wdata     (original_apb.acc_wdata),
    .acc_done      (original_out.acc_done),
    .acc_err       (original_out.acc_err),
    .acc_rdata     (original_out.acc_rdata)
  );

  hds_cdc original (
    .clk_apb        (clk_apb),
    .apb_rst_n      (apb_rst_n),
    .scan_en        (1'b0),
    .cfg_apb        (original_apb.cfg),
    .cfg_apb_changed(original_apb.cfg_changed),
    .cfg_clear_sent (original_out.cfg_clear_sent),
    .acc_req        (original_apb.acc_req),
    .acc_table      (original_apb.acc_table),
    .acc_write      (original_apb.acc_write),
    .acc_index      (original_apb.acc_index),
    .acc_wdata      (original_apb.acc_wdata),
    .acc_done       (original_out.acc_done),
    .acc_err        (original_out.acc_err),
    .acc_rdata      (original_out.acc_rdata),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .cfg_core       (original_out.cfg_core),
    .cfg_core_new   (original_out.cfg_core_new),
    .tbl_req        (original_out.tbl_req),
    .tbl_write      (original_out.tbl_write),
    .tbl_addr       (original_out.tbl_addr),
    .tbl_wdata      (original_out.tbl_wdata),
    .tbl_done       (tbl_done),
    .tbl_rdata      (tbl_rdata),
    .bist_req       (original_out.bist_req),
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

  hds_apb_regs mutant_regs (
    .clk           (clk_apb),
    .rst_n         (apb_rst_n),
    .scan_en       (1'b0),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (mutant_prdata),
    .pready        (mutant_pready),
    .pslverr       (mutant_pslverr),
    .cfg           (mutant_apb.cfg),
    .cfg_changed   (mutant_apb.cfg_changed),
    .cfg_clear_sent(mutant_out.cfg_clear_sent),
    .acc_req       (mutant_apb.acc_req),
    .acc_table     (mutant_apb.acc_table),
    .acc_write     (mutant_apb.acc_write),
    .acc_index     (mutant_apb.acc_index),
    .acc_wdata     (mutant_apb.acc_wdata),
    .acc_done      (mutant_out.acc_done),
    .acc_err       (mutant_out.acc_err),
    .acc_rdata     (mutant_out.acc_rdata)
  );

  hds_cdc_mutant mutant (
    .clk_apb        (clk_apb),
    .apb_rst_n      (apb_rst_n),
    .scan_en        (1'b0),
    .cfg_apb        (mutant_apb.cfg),
    .cfg_apb_changed(mutant_apb.cfg_changed),
    .cfg_clear_sent (mutant_out.cfg_clear_sent),
    .acc_req        (mutant_apb.acc_req),
    .acc_table      (mutant_apb.acc_table),
    .acc_write      (mutant_apb.acc_write),
    .acc_index      (mutant_apb.acc_index),
    .acc_wdata      (mutant_apb.acc_wdata),
    .acc_done       (mutant_out.acc_done),
    .acc_err        (mutant_out.acc_err),
    .acc_rdata      (mutant_out.acc_rdata),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .cfg_core       (mutant_out.cfg_core),
    .cfg_core_new   (mutant_out.cfg_core_new),
    .tbl_req        (mutant_out.tbl_req),
    .tbl_write      (mutant_out.tbl_write),
    .tbl_addr       (mutant_out.tbl_addr),
    .tbl_wdata      (mutant_out.tbl_wdata),
    .tbl_done       (tbl_done),
    .tbl_rdata      (tbl_rdata),
    .bist_req       (mutant_out.bist_req),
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

  // registers of the register block
  logic regs_equal;

  assign regs_equal = mutant_regs.cfg == original_regs.cfg
                        && mutant_regs.cfg_changed == original_regs.cfg_changed
                        && mutant_regs.acc_req == original_regs.acc_req
                        && mutant_regs.acc_table == original_regs.acc_table
                        && mutant_regs.acc_write == original_regs.acc_write
                        && mutant_regs.acc_index == original_regs.acc_index
                        && mutant_regs.acc_wdata == original_regs.acc_wdata
                        && mutant_regs.pready == original_regs.pready
                        && mutant_regs.pslverr == original_regs.pslverr
                        && mutant_regs.prdata == original_regs.prdata;

  // start in the same state, as in the crossing miter
  logic first;

  initial_step u_first (
    .first(first)
  );

  always_comb begin
    if (first) begin
      assume (!apb_rst_n && !core_rst_n);
      assume (regs_equal && `CDC_REGISTERS_EQUAL(original, mutant));
    end
  end

  // apb outputs of the block
  always_comb begin
    same_pready: assert (mutant_pready == original_pready);
    same_pslverr: assert (mutant_pslverr == original_pslverr);
    same_prdata: assert (mutant_prdata == original_prdata);
  end

  // core side
  always_comb begin
    same_core: assert (mutant_out.cfg_core == original_out.cfg_core
                       && mutant_out.cfg_core_new == original_out.cfg_core_new
                       && mutant_out.tbl_req == original_out.tbl_req
                       && mutant_out.tbl_write == original_out.tbl_write
                       && mutant_out.tbl_addr == original_out.tbl_addr
                       && mutant_out.tbl_wdata == original_out.tbl_wdata
                       && mutant_out.bist_req == original_out.bist_req);
  end

  // the relation holds at every step, which lets the induction close
  always_comb begin
    relation_regs: assert (regs_equal);
    relation_registers: assert (`CDC_REGISTERS_EQUAL(original, mutant));
    if (original_out.acc_done) begin
      relation_result: assert (mutant_out.acc_err == original_out.acc_err
                               && mutant_out.acc_rdata == original_out.acc_rdata);
    end
  end

  // a read through the crossing that returns data, so the proof is not vacuous
  always_comb begin
    read_data: cover (original_out.acc_done && !original_out.acc_err && original_out.acc_rdata != '0);
  end

endmodule
