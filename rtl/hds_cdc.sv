module hds_cdc
  import hds_pkg::*;
(
  // apb side
  input  logic        clk_apb,
  input  logic        apb_rst_n,
  input  logic        scan_en,
  input  cfg_t        cfg_apb,
  input  logic        cfg_apb_changed,
  output logic        cfg_clear_sent,
  input  logic        acc_req,
  input  logic        acc_table,
  input  logic        acc_write,
  input  logic [8:0]  acc_index,
  input  logic [31:0] acc_wdata,
  output logic        acc_done,
  output logic        acc_err,
  output logic [31:0] acc_rdata,

  // core side
  input  logic        clk_core,
  input  logic        core_rst_n,
  output cfg_t        cfg_core,
  output logic        cfg_core_new,
  output logic        tbl_req,
  output logic        tbl_write,
  output logic [8:0]  tbl_addr,
  output logic [31:0] tbl_wdata,
  input  logic        tbl_done,
  input  logic [31:0] tbl_rdata,
  output logic        bist_req,
  input  logic        bist_done,
  input  logic        bist_refused,
  input  logic [31:0] bist_rdata,
  input  logic        bist_busy,

  // status events
  input  logic        ev_take,
  input  logic        ev_sweep_start,
  input  logic        stat_sweep_done,
  input  logic        stat_learn,
  input  logic        stat_active,
  input  logic        ev_runfifo,
  input  logic        ev_window,
  input  logic        ev_alias,
  input  logic        ev_ids,
  input  logic        ev_store,
  input  logic        ev_dfct,
  input  logic        ev_haze,
  input  logic        ev_discard
);

  localparam int OVF_KINDS = 7;

  // apb side state
  logic apb_alive;
  logic apb_settled;
  logic core_up;
  logic core_down_seen;
  logic cfg_dirty;
  logic cfg_req;
  logic cfg_ack_seen;
  logic cfg_load;
  cfg_t cfg_xfer;
  logic acc_start;
  logic acc_pending;
  logic acc_ack_seen;
  logic xfer_table;
  logic xfer_write;
  logic [8:0] xfer_index;
  logic [31:0] xfer_wdata;
  logic acc_finish;
  logic cfg_xfer_clk;
  logic xfer_clk;
  logic result_clk;

  // core side state
  logic apb_up;
  logic down_noted;
  logic armed;
  logic cfg_req_seen;
  logic cfg_ack;
  logic acc_req_seen;
  logic acc_ack;
  logic acc_dropped;
  logic core_start;
  logic to_bist;
  logic table_refused;
  logic op_done;
  logic acc_refused;
  logic cfg_take;
  logic hold_load;
  logic cfg_core_clk;
  logic addr_clk;
  logic hold_clk;
  logic [31:0] hold;
  logic [31:0] status_word;
  logic [31:0] sets;
  logic [OVF_KINDS-1:0] ovf_event;
  logic [OVF_KINDS-1:0] sticky;
  logic discarded;
  logic [OVF_KINDS-1:0][15:0] ovf_count;
  logic loss;

  // reset state of each domain, seen from the other
  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_alive <= 1'b0;
      apb_settled <= 1'b0;
    end else begin
      apb_alive <= 1'b1;
      apb_settled <= apb_alive;
    end
  end

  hds_sync u_apb_up (
    .clk  (clk_core),
    .rst_n(core_rst_n),
    .d    (apb_alive),
    .q    (apb_up)
  );

  hds_sync u_core_up (
    .clk  (clk_apb),
    .rst_n(apb_rst_n),
    .d    (armed),
    .q    (core_up)
  );

  // the core arms only once the apb side has seen it down, so no core reset goes unseen
  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      core_down_seen <= 1'b0;
    end else begin
      core_down_seen <= !core_up;
    end
  end

  hds_sync u_down_noted (
    .clk  (clk_core),
    .rst_n(core_rst_n),
    .d    (core_down_seen),
    .q    (down_noted)
  );

  // handshake synchronizers
  hds_sync u_cfg_req (
    .clk  (clk_core),
    .rst_n(core_rst_n),
    .d    (cfg_req),
    .q    (cfg_req_seen)
  );

  hds_sync u_cfg_ack (
    .clk  (clk_apb),
    .rst_n(apb_rst_n),
    .d    (cfg_ack),
    .q    (cfg_ack_seen)
  );

  hds_sync u_acc_req (
    .clk  (clk_core),
    .rst_n(core_rst_n),
    .d    (acc_pending),
    .q    (acc_req_seen)
  );

  hds_sync u_acc_ack (
    .clk  (clk_apb),
    .rst_n(apb_rst_n),
    .d    (acc_ack),
    .q    (acc_ack_seen)
  );

  // configuration transfer, apb side
  // both synchronizers leave reset at the same edge with steady inputs, so core_up is
  // never high while cfg_ack_seen still shows a stale low
  assign cfg_load = cfg_dirty & !cfg_req & !cfg_ack_seen & core_up;

  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      cfg_dirty <= 1'b1;
      cfg_req <= 1'b0;
      cfg_clear_sent <= 1'b0;
    end else begin
      cfg_dirty <= cfg_apb_changed | !core_up | (cfg_dirty & !cfg_load);
      cfg_req <= cfg_load | (cfg_req & !cfg_ack_seen);
      cfg_clear_sent <= cfg_load & cfg_apb.clear;
    end
  end

  hds_clock_gate u_cfg_xfer_gate (
    .clk    (clk_apb),
    .en     (cfg_load),
    .test_en(scan_en),
    .gclk   (cfg_xfer_clk)
  );

  always_ff @(posedge cfg_xfer_clk) begin
    cfg_xfer <= cfg_apb;
  end

  // configuration transfer, core side
  assign cfg_take = cfg_req_seen & apb_up & !cfg_ack;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_ack <= 1'b0;
      cfg_core_new <= 1'b0;
    end else begin
      cfg_ack <= cfg_req_seen & (cfg_ack | apb_up);
      cfg_core_new <= cfg_take;
    end
  end

  // the gate opens on the synchronized request, and stays open in reset so that a simulator
  // applies a reset that is low from the start
  hds_clock_gate u_cfg_core_gate (
    .clk    (clk_core),
    .en     (cfg_take | !core_rst_n),
    .test_en(scan_en),
    .gclk   (cfg_core_clk)
  );

  always_ff @(posedge cfg_core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_core <= CFG_DEFAULT;
    end else begin
      cfg_core <= cfg_xfer;
    end
  end

  // access, apb side
  // an access that meets the core in reset ends with an error and withdraws its request,
  // which has no effect because the core ignores a request raised before its reset
  assign acc_start = acc_req & apb_settled & !acc_pending & !acc_ack_seen & !acc_done;

  assign acc_finish = acc_pending & (acc_ack_seen | !core_up);

  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      acc_pending <= 1'b0;
      acc_done <= 1'b0;
    end else begin
      acc_done <= 1'b0;
      if (acc_start) begin
        acc_pending <= core_up;
        acc_done <= !core_up;
      end else if (acc_finish) begin
        acc_pending <= 1'b0;
        acc_done <= 1'b1;
      end
    end
  end

  // access result, open in reset too; the acknowledge wins over a core seen down
  hds_clock_gate u_result_gate (
    .clk    (clk_apb),
    .en     (acc_start | acc_finish | !apb_rst_n),
    .test_en(scan_en),
    .gclk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      acc_err <= 1'b0;
      acc_rdata <= '0;
    end else if (acc_start) begin
      acc_err <= !core_up;
      acc_rdata <= '0;
    end else if (acc_ack_seen) begin
      acc_err <= acc_refused;
      acc_rdata <= hold;
    end else begin
      acc_err <= 1'b1;
      acc_rdata <= '0;
    end
  end

  hds_clock_gate u_xfer_gate (
    .clk    (clk_apb),
    .en     (acc_start),
    .test_en(scan_en),
    .gclk   (xfer_clk)
  );

  always_ff @(posedge xfer_clk) begin
    xfer_table <= acc_table;
    xfer_write <= acc_write;
    xfer_index <= acc_index;
    xfer_wdata <= acc_wdata;
  end

  // access, core side
  // armed is cleared by a core reset and set once the apb side has seen the reset and
  // the request is low; it is also the core state that the apb side sees
  assign core_start = acc_req_seen & armed & !acc_ack & !tbl_req & !bist_req;

  // the self-test's registers are served by its sequencer, and the table is refused while it runs
  assign to_bist = !xfer_table & (xfer_index[5] | (xfer_index[4] & (xfer_write | xfer_index[0])));
  assign table_refused = xfer_table & bist_busy;
  assign op_done = (tbl_req & tbl_done) | (bist_req & bist_done);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
      acc_ack <= 1'b0;
      acc_dropped <= 1'b0;
      tbl_req <= 1'b0;
      tbl_write <= 1'b0;
      bist_req <= 1'b0;
    end else begin
      armed <= armed | (down_noted & !acc_req_seen);
      if (core_start) begin
        acc_ack <= (!xfer_table | table_refused) & !to_bist;
        tbl_req <= xfer_table & !table_refused;
        bist_req <= to_bist;
        tbl_write <= xfer_write;
      end else if (tbl_req | bist_req) begin
        // a request withdrawn during the table or self-test access gets no acknowledge
        acc_dropped <= (acc_dropped | !acc_req_seen) & !op_done;
        acc_ack <= op_done & !acc_dropped & acc_req_seen;
        tbl_req <= tbl_req & !tbl_done;
        bist_req <= bist_req & !bist_done;
      end else begin
        acc_ack <= acc_ack & acc_req_seen;
      end
    end
  end

  // refusal of the access, read by the apb side with the acknowledge, as the holding register
  always_ff @(posedge clk_core) begin
    if (core_start) begin
      acc_refused <= table_refused;
    end else if (bist_req & bist_done) begin
      acc_refused <= bist_refused;
    end
  end

  // both gates open on the synchronized request, as the loads did before
  hds_clock_gate u_addr_gate (
    .clk    (clk_core),
    .en     (core_start),
    .test_en(scan_en),
    .gclk   (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    tbl_addr <= xfer_index;
  end

  // holding register, write data of a table write and then the result
  assign hold_load = core_start | (tbl_req & tbl_done & !tbl_write) | (bist_req & bist_done);

  hds_clock_gate u_hold_gate (
    .clk    (clk_core),
    .en     (hold_load),
    .test_en(scan_en),
    .gclk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (core_start) begin
      hold <= table_refused ? '0 : ((xfer_table | to_bist) ? xfer_wdata : status_word);
    end else if (tbl_req) begin
      hold <= tbl_rdata;
    end else begin
      hold <= bist_rdata;
    end
  end

  assign tbl_wdata = hold;

  // status word selected by the access index
  always_comb begin
    if (xfer_index[4]) begin
      // BIST_CTRL reads 0
      status_word = '0;
    end else begin
      case (xfer_index[3:0])
        4'(STAT_STATUS): status_word = {20'd0, discarded, sticky, loss, stat_active, stat_learn, stat_sweep_done};
        4'(STAT_SETS): status_word = sets;
        4'(STAT_OVF_RUNFIFO): status_word = {16'd0, ovf_count[0]};
        4'(STAT_OVF_WINDOW): status_word = {16'd0, ovf_count[1]};
        4'(STAT_OVF_ALIAS): status_word = {16'd0, ovf_count[2]};
        4'(STAT_OVF_IDS): status_word = {16'd0, ovf_count[3]};
        4'(STAT_OVF_STORE): status_word = {16'd0, ovf_count[4]};
        4'(STAT_OVF_DFCT): status_word = {16'd0, ovf_count[5]};
        default: status_word = {16'd0, ovf_count[6]};
      endcase
    end
  end

  // status counters
  assign ovf_event = {ev_haze, ev_dfct, ev_store, ev_ids, ev_alias, ev_window, ev_runfifo};
  assign loss = |sticky;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sets <= '0;
      sticky <= '0;
      discarded <= 1'b0;
    end else if (ev_sweep_start) begin
      sets <= '0;
      sticky <= '0;
      discarded <= 1'b0;
    end else begin
      if (ev_take & !loss) begin
        sets <= sets + 32'd1;
      end
      sticky <= sticky | ovf_event;
      // not part of LOSS
      discarded <= discarded | ev_discard;
    end
  end

  // overflow counters, a gate each, opened by a count, a sweep start or the reset
  for (genvar i = 0; i < OVF_KINDS; i++) begin : g_ovf
    logic count;
    logic ovf_clk;

    assign count = ovf_event[i] & !(&ovf_count[i]);

    hds_clock_gate u_gate (
      .clk    (clk_core),
      .en     (count | ev_sweep_start | !core_rst_n),
      .test_en(scan_en),
      .gclk   (ovf_clk)
    );

    always_ff @(posedge ovf_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        ovf_count[i] <= '0;
      end else if (ev_sweep_start) begin
        ovf_count[i] <= '0;
      end else begin
        ovf_count[i] <= ovf_count[i] + 16'd1;
      end
    end
  end

endmodule
