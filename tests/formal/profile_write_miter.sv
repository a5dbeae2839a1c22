// every register of the channel but those that hold a profile read and the write enable
`define CHANNEL_REGISTERS_EQUAL(original, mutant) ( \
     mutant.rd_en == original.rd_en \
  && mutant.stage_hold == original.stage_hold \
  && mutant.stage_enable == original.stage_enable \
  && mutant.stage_read == original.stage_read \
  && mutant.stage_write == original.stage_write \
  && mutant.u_prof_bist.late_rst_n == original.u_prof_bist.late_rst_n \
  && mutant.u_prof_bist.bist_en == original.u_prof_bist.bist_en \
  && mutant.u_prof_bist.bist_read == original.u_prof_bist.bist_read \
  && mutant.u_prof_bist.bist_write == original.u_prof_bist.bist_write \
  && mutant.rd_addr == original.rd_addr \
  && mutant.x0 == original.x0 \
  && mutant.x1 == original.x1 \
  && mutant.dither_q == original.dither_q \
  && mutant.last_valid == original.last_valid \
  && mutant.last_bin == original.last_bin \
  && mutant.cont2 == original.cont2 \
  && mutant.sel_state == original.sel_state \
  && mutant.sel_w1 == original.sel_w1 \
  && mutant.sel_w2 == original.sel_w2 \
  && mutant.sel_w3 == original.sel_w3 \
  && mutant.sel_cap == original.sel_cap \
  && mutant.take2 == original.take2 \
  && mutant.learn2 == original.learn2 \
  && mutant.leave2 == original.leave2 \
  && mutant.leave_addr2 == original.leave_addr2 \
  && mutant.shift2 == original.shift2 \
  && mutant.k2 == original.k2 \
  && mutant.minres2 == original.minres2 \
  && mutant.x2 == original.x2 \
  && mutant.xr2 == original.xr2 \
  && mutant.r2 == original.r2 \
  && mutant.sel_filt == original.sel_filt \
  && mutant.take3 == original.take3 \
  && mutant.learn3 == original.learn3 \
  && mutant.leave3 == original.leave3 \
  && mutant.leave_addr3 == original.leave_addr3 \
  && mutant.shift3 == original.shift3 \
  && mutant.k3 == original.k3 \
  && mutant.minres3 == original.minres3 \
  && mutant.x3 == original.x3 \
  && mutant.xr3 == original.xr3 \
  && mutant.r3 == original.r3 \
  && mutant.filt_est == original.filt_est \
  && mutant.filt_mad == original.filt_mad \
  && mutant.dev_prev == original.dev_prev \
  && mutant.take4 == original.take4 \
  && mutant.learn4 == original.learn4 \
  && mutant.k4 == original.k4 \
  && mutant.minres4 == original.minres4 \
  && mutant.wr_addr == original.wr_addr \
  && mutant.wr_data == original.wr_data \
  && mutant.w2_addr == original.w2_addr \
  && mutant.w2_data == original.w2_data \
  && mutant.w3_data == original.w3_data )

// profile read registers, which the same set loads in both copies
`define READ_REGISTERS_EQUAL(original, mutant) ( \
     mutant.u_prof.u_mem.A_DOUT == original.u_prof.u_mem.A_DOUT \
  && mutant.cap == original.cap \
  && mutant.profile == original.profile \
  && mutant.res4 == original.res4 \
  && mutant.mad4 == original.mad4 )

module profile_write_miter
  import hds_pkg::*;
(
  input logic        clk,
  input logic        rst_core_n,
  input logic        smp_valid,
  input logic [15:0] smp_x,
  input logic [15:0] smp_angle,
  input logic        smp_track,
  input cfg_t        cfg,
  input logic        cfg_new
);

  logic core_rst_n;
  logic mac_rst_n;

  ctl_t ctl;
  logic [3:0][7:0] ctl_k;
  logic [3:0][15:0] ctl_minres;
  logic [1:0] ctl_refch;

  logic original_flag;
  logic original_above;
  logic [15:0] original_pres;
  logic [15:0] original_leave_est;
  logic mutant_flag;
  logic mutant_above;
  logic [15:0] mutant_pres;
  logic [15:0] mutant_leave_est;

  logic first;

  initial_step u_first (
    .first(first)
  );

  // resets, as the top makes them
  hds_reset_sync u_core_rst (
    .clk      (clk),
    .rst_in_n (rst_core_n),
    .scan_en  (1'b0),
    .rst_out_n(core_rst_n)
  );

  hds_sync u_mac_rst (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (rst_core_n),
    .q    (mac_rst_n)
  );

  // The sequencer drives both channels. The configuration word and its strobe are free inputs, which covers every
  // sequence the crossing can deliver. The channels' compares feed only the runs, so they are tied off here.
  hds_run_builder u_runb (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (1'b0),
    .smp_valid      (smp_valid),
    .smp_angle      (smp_angle),
    .smp_track      (smp_track),
    .cfg            (cfg),
    .cfg_new        (cfg_new),
    .ctl            (ctl),
    .ctl_k          (ctl_k),
    .ctl_minres     (ctl_minres),
    .ctl_refch      (ctl_refch),
    .ch_flag        (4'b0),
    .ch_above       (4'b0),
    .ch_pres        ('0),
    .run_head       (),
    .run_avail      (),
    .run_pop        (1'b0),
    .retire_pos     (),
    .retire_ok      (),
    .ev_take        (),
    .ev_sweep_start (),
    .ev_runfifo     (),
    .stat_sweep_done(),
    .stat_learn     (),
    .stat_active    (),
    .bist_start     (1'b0),
    .bist_busy      (1'b0),
    .bist_finish    (1'b0)
  );

  hds_channel #(.CHANNEL(3)) original (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .mac_rst_n(mac_rst_n),
    .scan_en  (1'b0),
    .smp_valid(smp_valid),
    .smp_x    (smp_x),
    .smp_bin  (smp_angle[15:7]),
    .ctl      (ctl),
    .k        (ctl_k[3]),
    .minres   (ctl_minres[3]),
    .flag     (original_flag),
    .above    (original_above),
    .pres     (original_pres),
    .leave_est(original_leave_est),
    .bist_in  ('0),
    .bist_op  (),
    .reply_in ('0),
    .slice_reply('0),
    .reply_out()
  );

  hds_channel_mutant #(.CHANNEL(3)) mutant (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .mac_rst_n(mac_rst_n),
    .scan_en  (1'b0),
    .smp_valid(smp_valid),
    .smp_x    (smp_x),
    .smp_bin  (smp_angle[15:7]),
    .ctl      (ctl),
    .k        (ctl_k[3]),
    .minres   (ctl_minres[3]),
    .flag     (mutant_flag),
    .above    (mutant_above),
    .pres     (mutant_pres),
    .leave_est(mutant_leave_est),
    .bist_in  ('0),
    .bist_op  (),
    .reply_in ('0),
    .slice_reply('0),
    .reply_out()
  );

  // self-test collar and stream stage at rest
  logic bist_idle;

  assign bist_idle = !original.u_prof_bist.bist_en && !original.u_prof_bist.bist_read && !original.u_prof_bist.bist_write
                  && !original.stage_enable && !original.stage_read && !original.stage_write;

  // profile words
  // Until the original first writes the address that the write registers hold at power-up, the mutant's word
  // there may differ, because the mutant writes the registers' unknown word after the first reset.
  logic [BIN_W-1:0] stray_addr;
  logic [BIN_W-1:0] stray_kept;
  logic stray_live = 1'b1;

  assign stray_addr = first ? original.wr_addr : stray_kept;

  always_ff @(posedge clk) begin
    stray_kept <= stray_addr;
    if (original.wr_en && original.wr_addr == stray_addr) begin
      stray_live <= 1'b0;
    end
  end

  // Each macro keeps the word at one address, the same in both and free at the first step. A read of another word
  // returns free data, equal in both but for the stray word. Since the watched address can be any, the relation
  // proved at it holds at every address, which is what the equal reads elsewhere stand for.
  logic [BIN_W-1:0] watch;
  logic watch_related;
  logic watch_held;

  assign watch = original.u_prof.u_mem.watch;

  assign watch_related = mutant.u_prof.u_mem.word == original.u_prof.u_mem.word
                      || (stray_live && watch == stray_addr);

  // the word of the write registers, once written, at the watched address
  assign watch_held = original.wr_en || original.wr_addr != watch
                   || original.u_prof.u_mem.word == original.wr_data
                   || (stray_live && watch == stray_addr);

  always_comb begin
    assume (mutant.u_prof.u_mem.watch == watch);
    if (!(stray_live && original.rd_addr == stray_addr)) begin
      assume (mutant.u_prof.u_mem.other_data == original.u_prof.u_mem.other_data);
    end
  end

  // Both copies start as one chip in the first reset step: registers and words equal, without a defined value.
  always_comb begin
    if (first) begin
      assume (!rst_core_n);
      assume (`CHANNEL_REGISTERS_EQUAL(original, mutant) && `READ_REGISTERS_EQUAL(original, mutant));
      // the macro models no self-test, which is never started here
      assume (bist_idle);
      assume (mutant.wr_en == original.wr_en);
      assume (mutant.u_prof.u_mem.word == original.u_prof.u_mem.word);
    end
  end

  // outputs
  // The run builder takes above and pres only with a flag, and a channel flags only a taken set, so both are
  // compared in the cycles of a taken set at E4. In other cycles the mutant's pres can differ after a read that
  // met its extra write.
  always_comb begin
    same_flag: assert (mutant_flag == original_flag);
    same_leave_est: assert (mutant_leave_est == original_leave_est);
    if (original.take4) begin
      same_above: assert (mutant_above == original_above);
      same_pres: assert (mutant_pres == original_pres);
    end
  end

  // the residual limit, a product, is equal for equal operands
  always_comb begin
    if (mutant.k4 == original.k4 && mutant.mad4 == original.mad4) begin
      assume (mutant.limit == original.limit);
    end
  end

  // resets: the macro enables' reset is low only while the core reset is
  always_comb begin
    relation_resets: assert ((!u_core_rst.meta || u_mac_rst.meta) && (!u_core_rst.held || u_mac_rst.q));
  end

  // registers of the two channels
  logic hit;

  assign hit = original.hit_state || original.hit_w1 || original.hit_w2 || original.hit_w3;

  always_comb begin
    relation_registers: assert (`CHANNEL_REGISTERS_EQUAL(original, mutant));
    relation_bist_idle: assert (bist_idle);
    relation_write_enable: assert (!original.wr_en || mutant.wr_en);
    if (!first) begin
      relation_read_address: assert (original.rd_addr == u_runb.angle0[15:7]);
    end
    if (ctl.take && !hit) begin
      relation_read: assert (mutant.u_prof.u_mem.A_DOUT == original.u_prof.u_mem.A_DOUT);
    end
    if (original.take2 && original.sel_cap) begin
      relation_capture: assert (mutant.cap == original.cap);
    end
    if (original.take3 && !original.sel_filt) begin
      relation_profile: assert (mutant.profile == original.profile);
    end
    if (original.take4) begin
      relation_operands: assert (mutant.res4 == original.res4 && mutant.mad4 == original.mad4);
    end
  end

  // The word of the write registers is in the macro once it is written, so the mutant's rewrites change nothing.
  always_comb begin
    relation_held: assert (watch_held);
    relation_word: assert (watch_related);
  end

  // While the stray word may differ, no set is taken, and the clear sweep after the reset has yet to write it.
  always_comb begin
    if (stray_live) begin
      relation_stray: assert (!u_runb.processing && !ctl.take && !original.take2 && !original.take3
                              && !original.take4 && !original.leave2 && !original.leave3
                              && (!u_runb.started
                                  || (u_runb.sweep && u_runb.sweep_count <= 10'(stray_addr) + 10'd5)
                                  || (original.wr_en && original.wr_addr == stray_addr)));
    end
  end

  // The searches hold the core reset released after the first step and leave the inputs still during the clear
  // sweep, which only narrows the traces that they look through. The proof removes these assumptions.
  always_comb begin
    if (!first) begin
      search_reset: assume (rst_core_n);
    end
    if (u_runb.sweep) begin
      search_still: assume (!smp_valid && !cfg_new);
    end
  end

  // Reach targets, written as assertions that a bounded search must see fail, because the first taken set comes
  // after the clear sweep, over 500 cycles from reset. The proof removes them.
  always_comb begin
    reach_above: assert (!(original.take4 && original_above));
    reach_rewrite: assert (!(ctl.take && !original.wr_en
                             && mutant.u_prof.u_mem.A_DOUT != original.u_prof.u_mem.A_DOUT));
  end

endmodule
