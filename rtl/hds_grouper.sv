module hds_grouper
  import hds_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             mac_rst_n,
  input  logic             scan_en,
  input  run_t             run_head,
  input  logic             run_avail,
  output logic             run_pop,
  input  logic [POS_W-1:0] retire_pos,
  input  logic             retire_ok,
  output obj_cmd_t         obj_cmd,
  output logic [3:0][31:0] obj_operand,
  output logic             ev_window,
  output logic             ev_alias,
  output logic             ev_ids,
  output logic             ev_store,
  input  logic             flush,
  input  bist_op_t         bist_op,
  output logic [31:0]      bist_reply
);

  localparam int W = GROUP_WINDOW;
  localparam int PICK_W = $clog2(W);
  localparam int SLOT_W = $clog2(ALIAS_ENTRIES);
  localparam int HALF_W = $clog2(STORE_HALF);

  // stored runs read ahead of the window, held in a queue behind the capture register
  localparam int AHEAD = 4;
  localparam int COUNT_W = $clog2(W + AHEAD + 1);

  typedef struct packed {
    logic cont;
    logic [POS_W-1:0] start;
    logic [POS_W-1:0] stop;
    logic [3:0][SUM_W-1:0] sum;
    logic [EXT_W-1:0] peak;
  } queued_run_t;

  typedef enum logic [1:0] {
    DRAIN_IDLE,
    DRAIN_FOLD,
    DRAIN_CLOSE
  } drain_phase_e;

  typedef enum logic [1:0] {
    OFFER_FREE,
    OFFER_FOLDED,
    OFFER_CLOSED
  } offer_e;

  // run slots: the older one is grouped while the newer one is compared
  queued_run_t head;
  queued_run_t slot_old;
  queued_run_t slot_new;
  logic old_valid;
  logic new_valid;
  logic [POS_W-1:0] compare_start;
  logic [POS_W-1:0] compare_stop;
  logic compare_valid;
  logic marker_held;
  logic push;
  logic advance;
  logic done;
  logic boundary;

  // compare window and store prefetch
  logic [W-1:0] window_valid;
  logic [W-1:0][POS_W-1:0] window_start;
  logic [W-1:0][POS_W:0] window_reach;
  logic [W-1:0][ID_W-1:0] window_id;
  logic [W:0] entry_over;
  logic [W-1:0] shifted_over;
  logic window_passed;
  logic overflow;
  logic [W-1:0] joined_valid;
  logic [W-1:0] joined_over;
  logic [W-1:0] leading;
  logic unbroken;
  logic [W-1:0] shifted_valid;
  logic [W-1:0][ID_W-1:0] shifted_id;
  logic [W-1:0] place;
  logic joined_full;
  logic [POS_W:0] reach;
  logic [POS_W-1:0] retire_key;
  logic retire_active;
  logic [1:0] behind;
  logic retire;
  logic load;
  logic load_behind;
  logic [1:0] ahead_over;
  logic next_valid;
  logic next_over;
  logic none_left;
  logic ready;

  logic rd_en;
  logic [8:0] rd_addr;
  logic [31:0] rd_data;
  logic wr_en;
  logic [8:0] wr_addr;
  logic rd_pending;
  logic [31:0] store_word;
  logic store_word_valid;
  logic [AHEAD-1:0] ahead_valid;
  logic [AHEAD-1:0][31:0] ahead_word;
  logic [AHEAD-1:0] ahead_kept;
  logic [AHEAD-1:0] ahead_place;
  logic [ID_W-1:0] load_id;
  logic [POS_W-1:0] load_stop;
  logic [POS_W-1:0] load_start;
  logic [ALIAS_ENTRIES-1:0] load_hit;
  logic [ID_W-1:0] load_root;
  logic [ID_W-1:0] loaded_id;
  logic read;
  logic [HALF_W:0] read_count;
  logic [HALF_W:0] prev_count;
  logic [HALF_W:0] write_count;
  logic [COUNT_W-1:0] outstanding;
  logic write_half;
  logic store;
  logic bist_hold;
  logic bist_en;
  logic bist_read;
  logic bist_write;
  logic [8:0] bist_addr;
  logic [31:0] bist_data;

  // group stage
  logic group_valid;
  logic [W-1:0] cand_valid;
  logic [W-1:0][ID_W-1:0] cand_id;
  logic cont_valid;
  logic [ID_W-1:0] cont_id;
  logic track_grouped;
  logic cont_hit;
  logic any_cand;
  logic [ID_W-1:0] join_id;
  logic [W-1:0] need;
  logic merging;
  logic [W-1:0] pending;
  logic [W-1:0] merged;
  logic [PICK_W-1:0] pending_pick;
  logic pending_any;
  logic [ID_W-1:0] merge_child;
  logic first;
  logic merge;
  logic issue;
  logic issue_new;
  logic drop;
  logic [ID_W-1:0] issue_id;

  // object numbers; the step counts down at each boundary, and a number at step 1 is free once drained
  logic [OBJECTS-1:0] obj_child;
  logic [OBJECTS-1:0][1:0] obj_step;
  logic [ID_W-1:0] target_id;
  logic boundary_or_reset;
  logic [OBJECTS-1:0] target_hot;
  logic [OBJECTS-1:0] offer_other;
  logic offer_empty;
  offer_e offer;
  logic [OBJECTS-1:0] offer_set;
  logic offer_found;
  logic [ID_W-1:0] offer_id;
  logic offer_passed;
  logic offer_drained;
  logic free_found;
  logic free_closed;
  logic [ID_W-1:0] free_id;

  // alias table
  logic [ALIAS_ENTRIES-1:0] alias_valid;
  logic [ALIAS_ENTRIES-1:0][ID_W-1:0] alias_child;
  logic [ALIAS_ENTRIES-1:0][ID_W-1:0] alias_root;
  logic [ALIAS_ENTRIES-1:0][1:0] alias_age;
  logic alias_space;
  logic [SLOT_W-1:0] alias_slot;

  // folds and closes
  drain_phase_e drain_phase;
  logic fold_pending;
  logic [ALIAS_ENTRIES-1:0] fold_hit;
  logic [ID_W-1:0] fold_root;
  logic drain_issued;
  logic [ID_W-1:0] drain_last;
  logic [15:0] upper_above;
  logic [15:0] upper_equal;
  logic [15:0] lower_above;
  logic [OBJECTS-1:0] beyond;
  logic [OBJECTS-1:0] drain_set;
  logic drain_found;
  logic [ID_W-1:0] drain_id;
  obj_op_e drain_op;
  logic [ID_W-1:0] drain_cmd_id;
  obj_op_e cmd_op;
  logic [ID_W-1:0] cmd_id;
  logic drain_step;
  logic drain_clk;
  logic cont_clk;
  logic free_clk;
  logic operand_clk;

  // run slots
  assign head = '{cont: run_head.cont, start: run_head.start, stop: run_head.stop, sum: run_head.sum, peak: run_head.peak};

  // a popped boundary stops further pops until it has been handled
  assign run_pop = run_avail && !new_valid && !marker_held;
  assign push = run_pop && run_head.is_run;

  assign compare_start = group_valid ? slot_new.start : slot_old.start;
  assign compare_stop = group_valid ? slot_new.stop : slot_old.stop;
  assign compare_valid = group_valid ? new_valid : old_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      old_valid <= 1'b0;
      new_valid <= 1'b0;
      marker_held <= 1'b0;
    end else if (flush) begin
      old_valid <= 1'b0;
      new_valid <= 1'b0;
      marker_held <= 1'b0;
    end else begin
      if (done) begin
        old_valid <= new_valid || push;
        new_valid <= 1'b0;
      end else begin
        old_valid <= old_valid || push;
        new_valid <= new_valid || (push && old_valid);
      end
      marker_held <= (marker_held && !boundary) || (run_pop && run_head.marker);
    end
  end

  always_ff @(posedge clk) begin
    if (done) begin
      slot_old <= new_valid ? slot_new : head;
    end else if (!old_valid) begin
      slot_old <= head;
    end
    if (done || !new_valid) begin
      slot_new <= head;
    end
  end

  // compare
  assign reach = {1'b0, compare_stop} + 1'b1;
  assign load_id = ahead_word[0][31:24];
  assign load_stop = ahead_word[0][23:12];
  assign load_start = ahead_word[0][11:0];

  // retire against the oldest run not yet compared, one run per cycle
  assign retire_active = compare_valid || (retire_ok && !marker_held);
  assign retire_key = compare_valid ? compare_start : retire_pos;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      behind[i] = window_valid[i] && retire_active && window_reach[i] < {1'b0, retire_key};
    end
  end

  assign retire = behind[0];

  // window refill from the head of the queue
  always_comb begin
    shifted_valid = window_valid;
    shifted_id = window_id;
    if (retire) begin
      shifted_valid = window_valid >> 1;
      for (int i = 0; i < W - 1; i++) begin
        shifted_id[i] = window_id[i+1];
      end
    end
  end

  assign load = ahead_valid[0] && !shifted_valid[W-1];
  assign place = load ? (~shifted_valid & {shifted_valid[W-2:0], 1'b1}) : '0;

  // the run meets the window as it stands after this cycle's retirement and load. each entry is compared where
  // it stands and the results move with the retirement, so no compare waits for the shift
  always_comb begin
    for (int k = 0; k < W; k++) begin
      entry_over[k] = {1'b0, window_start[k]} <= reach;
    end
    entry_over[W] = 1'b0;
    for (int j = 0; j < 2; j++) begin
      ahead_over[j] = {1'b0, ahead_word[j][11:0]} <= reach;
    end
    for (int i = 0; i < W; i++) begin
      shifted_over[i] = retire ? entry_over[i+1] : entry_over[i];
      joined_valid[i] = shifted_valid[i] || place[i];
      joined_over[i] = shifted_valid[i] ? shifted_over[i] : place[i] && ahead_over[0];
    end
  end

  // candidates are the leading overlapping entries, which keeps them in order after a lost boundary
  always_comb begin
    unbroken = 1'b1;
    for (int i = 0; i < W; i++) begin
      unbroken = unbroken && joined_over[i];
      leading[i] = unbroken;
    end
  end

  assign joined_full = shifted_valid[W-1] || place[W-1];
  assign next_valid = load ? ahead_valid[1] : ahead_valid[0];
  assign next_over = load ? ahead_over[1] : ahead_over[0];
  assign none_left = !next_valid && !store_word_valid && !rd_en && !rd_pending && read_count == prev_count;

  // a loaded word that this run has passed retires first
  assign load_behind = {1'b0, load_stop} + 1'b1 < {1'b0, compare_start};

  // a later word beyond this run means no later previous run can meet it
  assign ready = compare_valid && !(retire && behind[1]) && !(load && load_behind)
                 && (|(joined_valid & ~joined_over) || (next_valid ? (!next_over || joined_full) : none_left));
  assign advance = ready && (!group_valid || done);

  // no overflow while an entry or the loaded word lies beyond the run. after a lost boundary the words need not
  // be in order, and a later word that meets the run is then not counted
  assign window_passed = |(shifted_valid & ~shifted_over);
  assign overflow = !window_passed && !(load && !ahead_over[0]) && joined_full && next_valid && next_over;

  always_comb begin
    load_root = '0;
    for (int e = 0; e < ALIAS_ENTRIES; e++) begin
      load_hit[e] = alias_valid[e] && alias_child[e] == load_id;
      load_root = load_root | (load_hit[e] ? alias_root[e] : '0);
    end
    loaded_id = |load_hit ? load_root : load_id;
    if (merge && loaded_id == merge_child) begin
      loaded_id = join_id;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= '0;
    end else if (flush) begin
      window_valid <= '0;
    end else if (boundary) begin
      window_valid <= '0;
    end else begin
      window_valid <= shifted_valid | place;
    end
  end

  // window entries; a retirement moves every entry but the last down one place
  for (genvar i = 0; i < W; i++) begin : g_window
    logic move;
    logic rename;
    logic span_clk;
    logic id_clk;

    assign move = place[i] || (retire && i < W - 1);
    assign rename = merge && shifted_id[i] == merge_child;

    hds_clock_gate u_span_gate (
      .clk    (clk),
      .en     (move),
      .test_en(scan_en),
      .gclk   (span_clk)
    );

    hds_clock_gate u_id_gate (
      .clk    (clk),
      .en     (move || rename),
      .test_en(scan_en),
      .gclk   (id_clk)
    );

    if (i < W - 1) begin : g_move
      always_ff @(posedge span_clk) begin
        window_start[i] <= place[i] ? load_start : window_start[i+1];
        window_reach[i] <= place[i] ? {1'b0, load_stop} + 1'b1 : window_reach[i+1];
      end
    end else begin : g_last
      always_ff @(posedge span_clk) begin
        window_start[i] <= load_start;
        window_reach[i] <= {1'b0, load_stop} + 1'b1;
      end
    end

    always_ff @(posedge id_clk) begin
      if (place[i]) begin
        window_id[i] <= loaded_id;
      end else begin
        window_id[i] <= rename ? join_id : shifted_id[i];
      end
    end
  end

  // run store; reads stay at most AHEAD runs ahead of a full window, which the queue holds
  assign read = read_count != prev_count && (outstanding < COUNT_W'(W + AHEAD) || retire) && !boundary;

  always_ff @(posedge clk) begin
    if (!mac_rst_n) begin
      rd_en <= 1'b0;
      wr_en <= 1'b0;
    end else begin
      rd_en <= read && !bist_hold;
      wr_en <= store && !bist_hold;
    end
  end

  always_ff @(posedge clk) begin
    rd_addr <= {!write_half, read_count[HALF_W-1:0]};
    wr_addr <= {write_half, write_count[HALF_W-1:0]};
  end

  hds_sram_2p_512x32 u_store (
    .clk       (clk),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data),
    .wr_en     (wr_en),
    .wr_addr   (wr_addr),
    .wr_data   ({cmd_id, obj_operand[1][31:20], obj_operand[0][31:20]}),
    .bist_en   (bist_en),
    .bist_read (bist_read),
    .bist_write(bist_write),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .scan_en   (scan_en)
  );

  hds_bist_collar #(.MACRO(MACRO_STORE)) u_store_bist (
    .clk        (clk),
    .rst_n      (rst_n),
    .mac_rst_n  (mac_rst_n),
    .scan_en    (scan_en),
    .op         (bist_op),
    .captured   (store_word),
    .hold       (bist_hold),
    .reply      (bist_reply),
    .bist_en    (bist_en),
    .bist_access(),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data)
  );

  // capture beside the macro, no logic in front of it
  always_ff @(posedge clk) begin
    store_word <= rd_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_pending <= 1'b0;
      store_word_valid <= 1'b0;
      outstanding <= '0;
    end else if (flush) begin
      rd_pending <= 1'b0;
      store_word_valid <= 1'b0;
      outstanding <= '0;
    end else if (boundary) begin
      rd_pending <= 1'b0;
      store_word_valid <= 1'b0;
      outstanding <= '0;
    end else begin
      rd_pending <= rd_en;
      store_word_valid <= rd_pending;
      outstanding <= outstanding + read - retire;
    end
  end

  // queue of stored words; a captured word always enters it, and the head loads into the window
  always_comb begin
    ahead_kept = load ? ahead_valid >> 1 : ahead_valid;
    ahead_place = store_word_valid ? (~ahead_kept & {ahead_kept[AHEAD-2:0], 1'b1}) : '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_valid <= '0;
    end else if (flush) begin
      ahead_valid <= '0;
    end else if (boundary) begin
      ahead_valid <= '0;
    end else begin
      ahead_valid <= ahead_kept | ahead_place;
    end
  end

  for (genvar i = 0; i < AHEAD; i++) begin : g_ahead
    logic word_clk;

    hds_clock_gate u_word_gate (
      .clk    (clk),
      .en     (ahead_place[i] || (load && i < AHEAD - 1)),
      .test_en(scan_en),
      .gclk   (word_clk)
    );

    if (i < AHEAD - 1) begin : g_move
      always_ff @(posedge word_clk) begin
        ahead_word[i] <= ahead_place[i] ? store_word : ahead_word[i+1];
      end
    end else begin : g_last
      always_ff @(posedge word_clk) begin
        ahead_word[i] <= store_word;
      end
    end
  end

  // store counts, each behind a gate that opens on its own step or a boundary
  logic boundary_clk;
  logic read_count_clk;
  logic write_count_clk;

  hds_clock_gate u_boundary_gate (
    .clk    (clk),
    .en     (boundary_or_reset),
    .test_en(scan_en),
    .gclk   (boundary_clk)
  );

  hds_clock_gate u_read_count_gate (
    .clk    (clk),
    .en     (read || boundary_or_reset),
    .test_en(scan_en),
    .gclk   (read_count_clk)
  );

  hds_clock_gate u_write_count_gate (
    .clk    (clk),
    .en     (store || boundary_or_reset),
    .test_en(scan_en),
    .gclk   (write_count_clk)
  );

  always_ff @(posedge boundary_clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_count <= '0;
      write_half <= 1'b0;
    end else if (flush) begin
      prev_count <= '0;
      write_half <= 1'b0;
    end else begin
      prev_count <= write_count;
      write_half <= !write_half;
    end
  end

  always_ff @(posedge read_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= '0;
    end else if (flush) begin
      read_count <= '0;
    end else if (boundary) begin
      read_count <= '0;
    end else begin
      read_count <= read_count + 1'b1;
    end
  end

  always_ff @(posedge write_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
    end else if (flush) begin
      write_count <= '0;
    end else if (boundary) begin
      write_count <= '0;
    end else begin
      write_count <= write_count + 1'b1;
    end
  end

  // group stage; a run that needs merges registers them in its first cycle
  assign cont_hit = slot_old.cont && cont_valid;
  assign any_cand = cont_hit || cand_valid[0];
  assign join_id = cont_hit ? cont_id : cand_id[0];

  always_comb begin
    for (int j = 0; j < W; j++) begin
      need[j] = cand_valid[j] && cand_id[j] != join_id;
      merged[j] = cand_id[j] == merge_child;
    end
  end

  hds_first_set #(.WIDTH(W)) u_merge_pick (
    .bits (pending),
    .found(pending_any),
    .index(pending_pick)
  );

  assign merge_child = cand_id[pending_pick];
  assign first = group_valid && !merging;
  assign merge = merging && pending_any && alias_space;

  // a new object waits for a number while the drain can still free one
  assign issue_new = first && !any_cand && free_found;
  assign drop = first && !any_cand && !free_found && free_closed && drain_phase == DRAIN_IDLE;
  assign issue = (first && any_cand && !(|need)) || issue_new || (merging && !merge);
  assign done = issue || drop;
  assign issue_id = any_cand ? join_id : free_id;
  assign store = issue && !write_count[HALF_W];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      merging <= 1'b0;
      pending <= '0;
      cand_valid <= '0;
    end else if (flush) begin
      group_valid <= 1'b0;
      merging <= 1'b0;
      pending <= '0;
      cand_valid <= '0;
    end else begin
      group_valid <= advance || (group_valid && !done);
      merging <= (first && |need) || merge;
      if (first) begin
        pending <= need;
      end else if (merge) begin
        pending <= pending & ~merged;
      end
      if (advance) begin
        cand_valid <= leading;
      end
    end
  end

  for (genvar j = 0; j < W; j++) begin : g_cand
    logic cand_clk;

    hds_clock_gate u_gate (
      .clk    (clk),
      .en     (advance || (merge && merged[j])),
      .test_en(scan_en),
      .gclk   (cand_clk)
    );

    always_ff @(posedge cand_clk) begin
      if (!advance) begin
        cand_id[j] <= join_id;
      end else begin
        cand_id[j] <= place[j] ? loaded_id : shifted_id[j];
      end
    end
  end

  // continuation object
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cont_valid <= 1'b0;
      track_grouped <= 1'b0;
    end else if (flush) begin
      cont_valid <= 1'b0;
      track_grouped <= 1'b0;
    end else if (boundary) begin
      cont_valid <= cont_valid && track_grouped;
      track_grouped <= 1'b0;
    end else if (issue) begin
      cont_valid <= 1'b1;
      track_grouped <= 1'b1;
    end else if (drop) begin
      cont_valid <= 1'b0;
    end
  end

  hds_clock_gate u_cont_gate (
    .clk    (clk),
    .en     ((issue && !boundary) || !rst_n),
    .test_en(scan_en),
    .gclk   (cont_clk)
  );

  always_ff @(posedge cont_clk or negedge rst_n) begin
    if (!rst_n) begin
      cont_id <= '0;
    end else begin
      cont_id <= issue_id;
    end
  end

  // object numbers; a run operation and a merge never meet in one cycle
  assign target_id = merge ? merge_child : issue_id;

  always_comb begin
    for (int i = 0; i < OBJECTS; i++) begin
      target_hot[i] = target_id == ID_W'(i);
    end
  end

  // a run operation makes a number an open root, a merge a child, both at step 3. each number has
  // a clock gate, which a boundary opens too, so the child bit keeps its value then. these gates and
  // the alias age gates stay open in reset, because a simulator applies a reset that is low from
  // the start only at a clock edge
  assign boundary_or_reset = boundary || !rst_n || flush;

  for (genvar i = 0; i < OBJECTS; i++) begin : g_obj
    logic obj_clk;

    hds_clock_gate u_gate (
      .clk    (clk),
      .en     (boundary_or_reset || ((issue || merge) && target_hot[i])),
      .test_en(scan_en),
      .gclk   (obj_clk)
    );

    always_ff @(posedge obj_clk or negedge rst_n) begin
      if (!rst_n) begin
        obj_child[i] <= 1'b0;
        obj_step[i] <= '0;
      end else if (flush) begin
        obj_child[i] <= 1'b0;
        obj_step[i] <= '0;
      end else if (boundary) begin
        obj_step[i] <= (obj_step[i] == 2'd0) ? 2'd0 : obj_step[i] - 2'd1;
      end else begin
        obj_child[i] <= merge;
        obj_step[i] <= 2'd3;
      end
    end
  end

  // drain position, decoded once for both searches
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      upper_above[k] = !drain_issued || 4'(k) > drain_last[7:4];
      upper_equal[k] = 4'(k) == drain_last[7:4];
      lower_above[k] = 4'(k) > drain_last[3:0];
    end
    for (int i = 0; i < OBJECTS; i++) begin
      beyond[i] = upper_above[i/16] || (upper_equal[i/16] && lower_above[i%16]);
    end
  end

  // numbers offered to new objects: those free at the boundary, then the folded ones and then the closed ones.
  // the lowest number of a kind not yet taken is the next that the drain issues or has issued
  always_comb begin
    for (int i = 0; i < OBJECTS; i++) begin
      if (offer == OFFER_FREE) begin
        offer_set[i] = obj_step[i] == 2'd0;
      end else begin
        offer_set[i] = obj_step[i] == 2'd1 && obj_child[i] == (offer == OFFER_FOLDED);
      end
      offer_other[i] = offer_set[i] && !(free_found && free_id == ID_W'(i));
    end
  end

  // the search looks past the number on offer, which stays the lowest of its set until a new object takes it
  hds_first_set #(.WIDTH(OBJECTS)) u_offer (
    .bits (offer_other),
    .found(offer_found),
    .index(offer_id)
  );

  // that number has been drained when any number of the set lies at or below the drain position
  assign offer_passed = |(offer_other & ~beyond);

  always_comb begin
    case (offer)
      OFFER_FREE: offer_drained = 1'b1;
      OFFER_FOLDED: offer_drained = drain_phase != DRAIN_FOLD || offer_passed;
      default: offer_drained = drain_phase == DRAIN_IDLE || (drain_phase == DRAIN_CLOSE && offer_passed);
    endcase
  end

  assign offer_empty = !offer_found && (!free_found || issue_new);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer <= OFFER_FREE;
    end else if (flush || boundary) begin
      offer <= OFFER_FREE;
    end else if (offer_empty && offer == OFFER_FREE) begin
      offer <= OFFER_FOLDED;
    end else if (offer_empty && offer == OFFER_FOLDED && drain_phase != DRAIN_FOLD) begin
      offer <= OFFER_CLOSED;
    end
  end

  // a boundary or a self-test changes the sets, so the number is searched anew after it
  hds_clock_gate u_free_gate (
    .clk    (clk),
    .en     (!free_found || issue_new || boundary || flush || !rst_n),
    .test_en(scan_en),
    .gclk   (free_clk)
  );

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      free_found <= 1'b1;
      free_closed <= 1'b0;
      free_id <= '0;
    end else if (flush || boundary) begin
      free_found <= 1'b0;
      free_closed <= 1'b0;
    end else begin
      free_found <= offer_found && offer_drained;
      free_closed <= offer == OFFER_CLOSED;
      free_id <= offer_id;
    end
  end

  // alias table
  hds_first_set #(.WIDTH(ALIAS_ENTRIES)) u_slot_pick (
    .bits (~alias_valid),
    .found(alias_space),
    .index(alias_slot)
  );

  // three gates an entry: age and valid, child, root
  for (genvar e = 0; e < ALIAS_ENTRIES; e++) begin : g_alias
    logic taken;
    logic age_clk;
    logic child_clk;
    logic root_clk;

    assign taken = merge && alias_slot == SLOT_W'(e);

    hds_clock_gate u_age_gate (
      .clk    (clk),
      .en     (boundary_or_reset || taken),
      .test_en(scan_en),
      .gclk   (age_clk)
    );

    hds_clock_gate u_child_gate (
      .clk    (clk),
      .en     (!boundary && taken),
      .test_en(scan_en),
      .gclk   (child_clk)
    );

    hds_clock_gate u_root_gate (
      .clk    (clk),
      .en     (!boundary && (taken || (merge && alias_root[e] == merge_child))),
      .test_en(scan_en),
      .gclk   (root_clk)
    );

    always_ff @(posedge age_clk or negedge rst_n) begin
      if (!rst_n) begin
        alias_valid[e] <= 1'b0;
      end else if (flush) begin
        alias_valid[e] <= 1'b0;
      end else if (boundary) begin
        alias_valid[e] <= alias_valid[e] && alias_age[e] != 2'd2;
      end else begin
        alias_valid[e] <= 1'b1;
      end
    end

    always_ff @(posedge age_clk) begin
      if (boundary) begin
        alias_age[e] <= alias_age[e] + 2'd1;
      end else begin
        alias_age[e] <= 2'd0;
      end
    end

    always_ff @(posedge child_clk) begin
      alias_child[e] <= merge_child;
    end

    always_ff @(posedge root_clk) begin
      alias_root[e] <= join_id;
    end
  end

  // folds, then closes, in cycles without a run operation
  always_comb begin
    for (int i = 0; i < OBJECTS; i++) begin
      drain_set[i] = obj_step[i] == 2'd1 && obj_child[i] == (drain_phase == DRAIN_FOLD) && beyond[i];
    end
  end

  hds_first_set #(.WIDTH(OBJECTS)) u_drain (
    .bits (drain_set),
    .found(drain_found),
    .index(drain_id)
  );

  always_comb begin
    fold_root = '0;
    for (int e = 0; e < ALIAS_ENTRIES; e++) begin
      fold_hit[e] = alias_valid[e] && alias_child[e] == drain_last;
      fold_root = fold_root | (fold_hit[e] ? alias_root[e] : '0);
    end
  end

  always_comb begin
    drain_op = OP_NONE;
    drain_cmd_id = drain_id;
    if (drain_phase == DRAIN_FOLD && fold_pending) begin
      drain_op = OP_FOLD_ADD;
      drain_cmd_id = fold_root;
    end else if (drain_phase == DRAIN_FOLD && drain_found) begin
      drain_op = OP_FOLD_READ;
    end else if (drain_phase == DRAIN_CLOSE && drain_found) begin
      drain_op = OP_CLOSE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_phase <= DRAIN_IDLE;
      fold_pending <= 1'b0;
      drain_issued <= 1'b0;
    end else if (flush) begin
      drain_phase <= DRAIN_IDLE;
      fold_pending <= 1'b0;
      drain_issued <= 1'b0;
    end else if (boundary) begin
      drain_phase <= DRAIN_FOLD;
      drain_issued <= 1'b0;
    end else if (drain_op == OP_NONE) begin
      drain_phase <= drain_phase == DRAIN_FOLD ? DRAIN_CLOSE : DRAIN_IDLE;
      drain_issued <= 1'b0;
    end else if (!issue) begin
      fold_pending <= drain_op == OP_FOLD_READ;
      if (drain_op != OP_FOLD_ADD) begin
        drain_issued <= 1'b1;
      end
    end
  end

  // last number a fold read or close was issued for
  assign drain_step = !boundary && !issue && drain_op inside {OP_FOLD_READ, OP_CLOSE};

  hds_clock_gate u_drain_gate (
    .clk    (clk),
    .en     (drain_step || !rst_n),
    .test_en(scan_en),
    .gclk   (drain_clk)
  );

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_last <= '0;
    end else begin
      drain_last <= drain_id;
    end
  end

  assign boundary = marker_held && !old_valid && drain_phase == DRAIN_IDLE;

  // slice commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_op <= OP_NONE;
    end else if (flush) begin
      cmd_op <= OP_NONE;
    end else if (issue) begin
      cmd_op <= any_cand ? OP_ADD : OP_NEW;
    end else begin
      cmd_op <= drain_op;
    end
  end

  // the object number is also the store's write data, so it has no reset
  always_ff @(posedge clk) begin
    if (issue) begin
      cmd_id <= issue_id;
    end else begin
      cmd_id <= drain_cmd_id;
    end
  end

  assign obj_cmd = '{op: cmd_op, id: cmd_id};

  // no reset, since part of the operands is the store's write data
  hds_clock_gate u_operand_gate (
    .clk    (clk),
    .en     (issue),
    .test_en(scan_en),
    .gclk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    obj_operand[0] <= {slot_old.start, slot_old.sum[0]};
    obj_operand[1] <= {slot_old.stop, slot_old.sum[1]};
    obj_operand[2] <= {EXT_W'(1), slot_old.sum[2]};
    obj_operand[3] <= {slot_old.peak, slot_old.sum[3]};
  end

  // status events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_window <= 1'b0;
      ev_alias <= 1'b0;
      ev_ids <= 1'b0;
      ev_store <= 1'b0;
    end else if (flush) begin
      ev_window <= 1'b0;
      ev_alias <= 1'b0;
      ev_ids <= 1'b0;
      ev_store <= 1'b0;
    end else begin
      ev_window <= advance && overflow;
      ev_alias <= merging && pending_any && !alias_space;
      ev_ids <= drop;
      ev_store <= issue && write_count[HALF_W];
    end
  end

endmodule
