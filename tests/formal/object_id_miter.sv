module object_id_miter
  import hds_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        mac_rst_n,
  input obj_cmd_t    cmd,
  input logic [31:0] operand
);
  localparam logic [ID_W-1:0] FLIP = ID_W'(2);

  logic original_valid;
  logic [31:0] original_data;
  logic mutant_valid;
  logic [31:0] mutant_data;

  hds_obj_slice #(.SLICE(3)) original (
    .clk        (clk),
    .rst_n      (rst_n),
    .mac_rst_n  (mac_rst_n),
    .scan_en    (1'b0),
    .cmd        (cmd),
    .operand    (operand),
    .close_valid(original_valid),
    .close_data (original_data),
    .bist_op    ('0),
    .bist_reply ()
  );

  hds_obj_slice_mutant #(.SLICE(3)) mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .mac_rst_n  (mac_rst_n),
    .scan_en    (1'b0),
    .cmd        (cmd),
    .operand    (operand),
    .close_valid(mutant_valid),
    .close_data (mutant_data),
    .bist_op    ('0),
    .bist_reply ()
  );

  // outputs
  always_comb begin
    same_valid: assert (mutant_valid == original_valid);
    same_data: assert (mutant_data == original_data);
  end

  // object numbers, which the mutant carries with bit 1 inverted
  logic ids_related;

  assign ids_related = mutant.s0_id == (original.s0_id ^ FLIP)
                    && mutant.s1_id == (original.s1_id ^ FLIP)
                    && mutant.s2_id == (original.s2_id ^ FLIP)
                    && mutant.fwd_id == (original.fwd_id ^ FLIP)
                    && mutant.w2_id == (original.w2_id ^ FLIP);

  // every other register of the slice and of its macro
  logic registers_equal;

  assign registers_equal = mutant.s0_op == original.s0_op
                        && mutant.s0_operand == original.s0_operand
                        && mutant.rd_en == original.rd_en
                        && mutant.s1_op == original.s1_op
                        && mutant.s1_operand == original.s1_operand
                        && mutant.s2_new == original.s2_new
                        && mutant.s2_add == original.s2_add
                        && mutant.s2_fold_add == original.s2_fold_add
                        && mutant.s2_fold_read == original.s2_fold_read
                        && mutant.s2_close == original.s2_close
                        && mutant.sel_fwd == original.sel_fwd
                        && mutant.sel_w2 == original.sel_w2
                        && mutant.sel_w3 == original.sel_w3
                        && mutant.sel_cap == original.sel_cap
                        && mutant.s2_operand == original.s2_operand
                        && mutant.cap_rec == original.cap_rec
                        && mutant.fwd_wr == original.fwd_wr
                        && mutant.fwd_close == original.fwd_close
                        && mutant.fwd_rec == original.fwd_rec
                        && mutant.w2_wr == original.w2_wr
                        && mutant.w2_rec == original.w2_rec
                        && mutant.w3_rec == original.w3_rec
                        && mutant.wr_en == original.wr_en
                        && mutant.fold_rec == original.fold_rec
                        && mutant.close_valid == original.close_valid
                        && mutant.close_data == original.close_data
                        && mutant.u_rec.u_mem.A_DOUT == original.u_rec.u_mem.A_DOUT
                        && mutant.u_rec_bist.late_rst_n == original.u_rec_bist.late_rst_n
                        && !original.u_rec_bist.bist_en && !mutant.u_rec_bist.bist_en
                        && !original.u_rec_bist.bist_read && !mutant.u_rec_bist.bist_read
                        && !original.u_rec_bist.bist_write && !mutant.u_rec_bist.bist_write;

  // record words, which the mutant keeps at the word with bit 1 of the address inverted
  logic [255:0] words_related;

  for (genvar a = 0; a < 256; a++) begin : g_word
    assign words_related[a] = mutant.u_rec.u_mem.mem[a ^ 2] == original.u_rec.u_mem.mem[a];
  end

  // Registers and macro words have no defined power-up value, so the mutant starts in the state that corresponds to
  // the original's (object numbers with bit 1 inverted, word a at a ^ 2). A read that meets a write of the same word
  // returns the same unknown data in both.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (ids_related && registers_equal && &words_related);
    end
    assume (mutant.u_rec.u_mem.collision_data == original.u_rec.u_mem.collision_data);
  end

  // the relation holds at every step, which lets the induction close
  always_comb begin
    relation_ids: assert (ids_related);
    relation_registers: assert (registers_equal);
    relation_words: assert (&words_related);
  end

endmodule
