module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  // One word is kept, at an address chosen freely at the first step and held. A read of another word returns a
  // free value, which the miter relates between its two macros.
  (* anyseq *) logic [8:0] watch_free;
  (* anyseq *) logic [31:0] other_data;
  logic [8:0] watch_kept;
  logic [8:0] watch;
  logic [31:0] word;
  logic first;

  initial_step u_first (
    .first(first)
  );

  assign watch = first ? watch_free : watch_kept;

  always_ff @(posedge B_CLK) begin
    watch_kept <= watch;
  end

  // A read that meets a write of the same word at the same edge returns any value. The kit's model gives the old
  // word there and the bench's model its inverse.
  (* anyseq *) logic [31:0] collision_data;

  // the profile wrapper reads on port A and writes on port B, so no other mode is modelled
  always_comb begin
    assert (!A_WEN && !B_REN && !A_BIST_EN && !B_BIST_EN);
  end

  // port B writes
  always_ff @(posedge B_CLK) begin
    if (B_MEN && B_WEN && B_ADDR == watch) begin
      word <= (word & ~B_BM) | (B_DIN & B_BM);
    end
  end

  // port A reads, and the output holds between reads
  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_REN) begin
      if (B_MEN && B_WEN && B_ADDR == A_ADDR) begin
        A_DOUT <= collision_data;
      end else if (A_ADDR == watch) begin
        A_DOUT <= word;
      end else begin
        A_DOUT <= other_data;
      end
    end
  end

  // port B never reads
  (* anyseq *) logic [31:0] unread;

  assign B_DOUT = unread;

endmodule
