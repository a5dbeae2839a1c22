module hds_run_builder
  import hds_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   smp_valid,
  input  logic [15:0]            smp_angle,
  input  logic                   smp_track,

  input  cfg_t                   cfg,
  input  logic                   cfg_new,

  output ctl_t                   ctl,
  output logic [3:0][7:0]        ctl_k,
  output logic [3:0][15:0]       ctl_minres,
  output logic [1:0]             ctl_refch,

  input  logic [3:0]             ch_flag,
  input  logic [3:0]             ch_above,
  input  logic [3:0][SMP_W-1:0]  ch_pres,

  output run_t                   run_head,
  output logic                   run_avail,
  input  logic                   run_pop,
  output logic [POS_W-1:0]       retire_pos,
  output logic                   retire_ok,

  output logic                   ev_take,
  output logic                   ev_sweep_start,
  output logic                   ev_runfifo,
  output logic                   stat_sweep_done,
  output logic                   stat_learn,
  output logic                   stat_active,

  // memory self-test: its start, the test and its last cycle
  input  logic                   bist_start,
  input  logic                   bist_busy,
  input  logic                   bist_finish
);

  localparam int FIFO_AW = $clog2(RUN_FIFO_DEPTH);
  localparam int COUNT_W = $clog2(RUN_MAX_SETS) + 1;

  // input register (e0)
  logic valid0;
  logic track0;
  logic [15:0] angle0;

  // sequencer state
  logic started;
  logic sweep;
  logic [9:0] sweep_count;
  logic sweep_clk;
  logic processing;
  logic pending;
  logic clear_pending;
  logic clear_request;
  logic learning;
  logic learn_due;
  cfg_t active_x;
  cfg_t active;
  cfg_t incoming;
  logic active_clk;

  // sequencer decision
  logic live;
  logic strobe;
  logic apply;
  logic sweep_start;
  logic sweep_next;
  logic [9:0] count_next;
  cfg_t active_next;
  logic processing_next;
  logic take;
  logic boundary;
  logic learn_set;

  // position
  logic [15:0] furthest;
  logic [15:0] relative;
  logic signed [15:0] angle_step;
  logic [16:0] relative_sum;
  logic [15:0] relative_next;

  // e1 control
  logic take1;
  logic first1;
  logic learn1;
  logic sweep_write1;
  logic boundary1;
  logic [BIN_W-1:0] bin1;
  logic [3:0] shift1;
  logic [BIN_W-1:0] sweep_addr1;
  logic [POS_W-1:0] pos1;

  // e2 to e5
  logic take2;
  logic take3;
  logic take4;
  logic take5;
  logic boundary2;
  logic boundary3;
  logic boundary4;
  logic boundary5;
  logic [POS_W-1:0] pos2;
  logic [POS_W-1:0] pos3;
  logic [POS_W-1:0] pos4;
  logic [POS_W-1:0] pos5;
  logic [3:0] mask2;
  logic [3:0] mask3;
  logic [3:0] mask4;
  logic [3:0] mask5;
  logic [3:0] flag5;
  logic [3:0][SMP_W-1:0] pres5;

  // run formation
  logic flagged;
  logic at_limit;
  logic run_end;
  logic run_start;
  logic [EXT_W-1:0] set_peak;
  logic [EXT_W-1:0] peak01;
  logic [EXT_W-1:0] peak23;
  logic open;
  logic cont_run;
  logic [POS_W-1:0] start_run;
  logic [POS_W-1:0] stop_run;
  logic [3:0][SUM_W-1:0] sum_run;
  logic [EXT_W-1:0] peak_run;
  logic [COUNT_W-1:0] sets_run;
  logic [POS_W-1:0] last_pos;
  logic start_clk;
  logic run_clk;

  // run fifo
  run_t [RUN_FIFO_DEPTH-1:0] fifo_mem;
  logic [FIFO_AW-1:0] wr_ptr;
  logic [FIFO_AW-1:0] rd_ptr;
  logic [FIFO_AW:0] used;
  logic run_fits;
  logic push;
  run_t entry;
  logic run_dropped;
  logic boundary_lost;
  logic [1:0] owed;
  logic [1:0] owed_next;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
      track0 <= 1'b0;
    end else begin
      valid0 <= smp_valid;
      track0 <= smp_track;
    end
  end

  always_ff @(posedge clk) begin
    angle0 <= smp_angle;
  end

  // sequencer: a strobe set applies the pending configuration and opens or
  // closes processing. strobe sets that meet a sweep are ignored.
  // the self-test wins over a strobe set at its start, and no set is taken during it
  assign live = started && !sweep && !bist_start && !bist_busy;
  assign strobe = live && valid0 && track0;
  assign apply = strobe && (pending || cfg_new);
  // a clear stays requested until a strobe applies it, so a later word without it can't cancel it
  assign clear_request = clear_pending || (cfg_new && cfg.clear);
  assign sweep_start = !started || (apply && clear_request) || bist_finish;
  assign sweep_next = sweep_start || (sweep && sweep_count != 10'(SWEEP_CYCLES - 1));
  assign count_next = sweep_start ? '0 : sweep_count + 10'd1;

  always_comb begin
    incoming = cfg;
    incoming.clear = 1'b0;
  end

  assign active_next = apply ? incoming : active;

  always_comb begin
    processing_next = processing;
    if (sweep_start) begin
      processing_next = 1'b0;
    end else if (strobe) begin
      processing_next = active_next.enable;
    end
  end

  assign take = valid0 && processing_next;
  assign boundary = strobe && (processing || processing_next);
  assign learn_set = strobe ? processing_next && learn_due : learning;

  // the active configuration is held as its difference from the default, so
  // that it resets to the default without set flip-flops
  assign active = active_x ^ CFG_DEFAULT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      sweep <= 1'b0;
      processing <= 1'b0;
      pending <= 1'b0;
      clear_pending <= 1'b0;
      learning <= 1'b0;
      learn_due <= 1'b0;
    end else begin
      started <= 1'b1;
      sweep <= sweep_next;
      processing <= processing_next;
      pending <= !apply && (pending || cfg_new);
      clear_pending <= !apply && clear_request;
      learning <= learn_set && !sweep_start;
      learn_due <= sweep_start || (learn_due && !(strobe && processing_next));
    end
  end

  // open in reset too, so that a simulator applies a reset that is low from the start
  hds_clock_gate u_active_gate (
    .clk    (clk),
    .en     (apply || !rst_n),
    .test_en(scan_en),
    .gclk   (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_x <= '0;
    end else begin
      active_x <= incoming ^ CFG_DEFAULT;
    end
  end

  hds_clock_gate u_sweep_gate (
    .clk    (clk),
    .en     (sweep_next),
    .test_en(scan_en),
    .gclk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    sweep_count <= count_next;
  end

  // position within the track
  assign angle_step = $signed(angle0 - furthest);
  assign relative_sum = {1'b0, relative} + {1'b0, angle_step};
  assign relative_next = relative_sum[16] ? 16'hFFFF : relative_sum[15:0];

  always_ff @(posedge clk) begin
    if (strobe) begin
      furthest <= angle0;
      relative <= '0;
    end else if (take && angle_step > 0) begin
      furthest <= angle0;
      relative <= relative_next;
    end
  end

  // broadcast control (e1)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take1 <= 1'b0;
      first1 <= 1'b0;
      learn1 <= 1'b0;
      sweep_write1 <= 1'b0;
      boundary1 <= 1'b0;
    end else begin
      take1 <= take;
      first1 <= take && strobe;
      learn1 <= learn_set;
      sweep_write1 <= sweep_next && count_next >= 10'(SWEEP_DRAIN);
      boundary1 <= boundary;
    end
  end

  always_ff @(posedge clk) begin
    bin1 <= angle0[15:7];
    shift1 <= learn_set ? 4'(LEARN_SHIFT) : active_next.shift;
    sweep_addr1 <= 9'(count_next - 10'(SWEEP_DRAIN));
    pos1 <= strobe ? '0 : (angle_step > 0 ? relative_next[15:4] : relative[15:4]);
  end

  assign ctl.take = take1;
  assign ctl.first = first1;
  assign ctl.learn = learn1;
  assign ctl.bin = bin1;
  assign ctl.shift = shift1;
  assign ctl.sweep = sweep;
  assign ctl.sweep_write = sweep_write1;
  assign ctl.sweep_addr = sweep_addr1;
  assign ctl_k = active.k;
  assign ctl_minres = active.minres;
  assign ctl_refch = active.refch;

  // status
  assign ev_take = take1;
  assign stat_learn = learning;
  assign stat_active = processing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_sweep_start <= 1'b0;
      stat_sweep_done <= 1'b0;
    end else begin
      ev_sweep_start <= sweep_start || bist_start;
      stat_sweep_done <= !sweep_next && !bist_start && (stat_sweep_done || sweep);
    end
  end

  // set pipeline to the flag combine (e2 to e5)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take2 <= 1'b0;
      take3 <= 1'b0;
      take4 <= 1'b0;
      take5 <= 1'b0;
      boundary2 <= 1'b0;
      boundary3 <= 1'b0;
      boundary4 <= 1'b0;
      boundary5 <= 1'b0;
      flag5 <= '0;
    end else if (bist_busy) begin
      take2 <= 1'b0;
      take3 <= 1'b0;
      take4 <= 1'b0;
      take5 <= 1'b0;
      boundary2 <= 1'b0;
      boundary3 <= 1'b0;
      boundary4 <= 1'b0;
      boundary5 <= 1'b0;
      flag5 <= '0;
    end else begin
      take2 <= take1;
      take3 <= take2;
      take4 <= take3;
      take5 <= take4;
      boundary2 <= boundary1;
      boundary3 <= boundary2;
      boundary4 <= boundary3;
      boundary5 <= boundary4;
      flag5 <= ch_flag & ch_above;
    end
  end

  always_ff @(posedge clk) begin
    pos2 <= pos1;
    pos3 <= pos2;
    pos4 <= pos3;
    pos5 <= pos4;
    mask2 <= active.mask;
    mask3 <= mask2;
    mask4 <= mask3;
    mask5 <= mask4;
    pres5 <= ch_pres;
  end

  // run formation (e5)
  // the channels give no flag for untaken sets, so flagged implies take5
  assign flagged = |(flag5 & mask5);
  assign at_limit = sets_run == COUNT_W'(RUN_MAX_SETS);
  assign run_end = open && (boundary5 || (take5 && (!flagged || at_limit)));
  assign run_start = flagged && (!open || run_end);

  assign peak01 = pres5[0][15:4] > pres5[1][15:4] ? pres5[0][15:4] : pres5[1][15:4];
  assign peak23 = pres5[2][15:4] > pres5[3][15:4] ? pres5[2][15:4] : pres5[3][15:4];
  assign set_peak = peak01 > peak23 ? peak01 : peak23;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else if (bist_busy) begin
      open <= 1'b0;
    end else begin
      open <= flagged || (open && !run_end);
    end
  end

  // run registers: the start fields load at a run's first set, the others at every flagged set
  hds_clock_gate u_start_gate (
    .clk    (clk),
    .en     (run_start),
    .test_en(scan_en),
    .gclk   (start_clk)
  );

  hds_clock_gate u_run_gate (
    .clk    (clk),
    .en     (flagged),
    .test_en(scan_en),
    .gclk   (run_clk)
  );

  always_ff @(posedge start_clk) begin
    cont_run <= run_end;
    start_run <= pos5;
  end

  always_ff @(posedge run_clk) begin
    stop_run <= pos5;
    if (run_start) begin
      for (int c = 0; c < 4; c++) begin
        sum_run[c] <= SUM_W'(pres5[c]);
      end
      peak_run <= set_peak;
      sets_run <= COUNT_W'(1);
    end else begin
      for (int c = 0; c < 4; c++) begin
        sum_run[c] <= saturate_add(sum_run[c], pres5[c]);
      end
      peak_run <= set_peak > peak_run ? set_peak : peak_run;
      sets_run <= sets_run + COUNT_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (take5) begin
      last_pos <= pos5;
    end
  end

  function automatic logic [SUM_W-1:0] saturate_add(logic [SUM_W-1:0] a, logic [SMP_W-1:0] b);
    logic [SUM_W:0] total;
    total = {1'b0, a} + (SUM_W + 1)'(b);
    return total[SUM_W] ? '1 : total[SUM_W-1:0];
  endfunction

  // run fifo: a run needs two free entries so that a boundary always finds one
  assign run_fits = used < (FIFO_AW + 1)'(RUN_FIFO_DEPTH - 1);
  assign push = (run_end && run_fits) || (boundary5 && used != (FIFO_AW + 1)'(RUN_FIFO_DEPTH));
  assign run_dropped = run_end && !run_fits;
  assign boundary_lost = boundary5 && used == (FIFO_AW + 1)'(RUN_FIFO_DEPTH);

  assign entry.is_run = run_end && run_fits;
  assign entry.marker = boundary5;
  assign entry.cont = cont_run;
  assign entry.start = start_run;
  assign entry.stop = stop_run;
  assign entry.sum = sum_run;
  assign entry.peak = peak_run;

  // one clock gate an entry, so the stored bits need no hold mux
  for (genvar i = 0; i < RUN_FIFO_DEPTH; i++) begin : g_entry
    logic entry_clk;

    hds_clock_gate u_gate (
      .clk    (clk),
      .en     (push && wr_ptr == FIFO_AW'(i)),
      .test_en(scan_en),
      .gclk   (entry_clk)
    );

    run_t stored;

    always_ff @(posedge entry_clk) begin
      stored <= entry;
    end

    assign fifo_mem[i] = stored;
  end

  // pointers and fill count move only on a push or a pop
  logic pointer_clk;

  hds_clock_gate u_pointer_gate (
    .clk    (clk),
    .en     (push || run_pop || !rst_n || bist_busy),
    .test_en(scan_en),
    .gclk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      used <= '0;
    end else if (bist_busy) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      used <= '0;
    end else begin
      wr_ptr <= wr_ptr + FIFO_AW'(push);
      rd_ptr <= rd_ptr + FIFO_AW'(run_pop);
      used <= used + (FIFO_AW + 1)'(push) - (FIFO_AW + 1)'(run_pop);
    end
  end

  assign run_head = fifo_mem[rd_ptr];
  assign run_avail = used != '0;

  // a strobe can lose both its run and its boundary, so one event may be owed
  // to the next cycle
  assign owed_next = owed + 2'(run_dropped) + 2'(boundary_lost);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed <= '0;
      ev_runfifo <= 1'b0;
    end else if (bist_busy) begin
      owed <= '0;
      ev_runfifo <= 1'b0;
    end else begin
      owed <= owed_next - 2'(owed_next != '0);
      ev_runfifo <= owed_next != '0;
    end
  end

  // retire position for the grouper
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_ok <= 1'b0;
    end else if (bist_busy) begin
      retire_ok <= 1'b0;
    end else begin
      retire_ok <= !run_avail || run_head.is_run;
    end
  end

  always_ff @(posedge clk) begin
    if (run_avail) begin
      retire_pos <= run_head.start;
    end else if (open) begin
      retire_pos <= start_run;
    end else begin
      retire_pos <= last_pos;
    end
  end

  assert property (@(posedge clk) run_pop |-> run_avail);

endmodule
