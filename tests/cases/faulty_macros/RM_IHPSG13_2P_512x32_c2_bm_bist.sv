`timescale 1ns/1ps

// the bench's model with the one fault that macro_fault places; port A is the read port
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

  logic [31:0] mem [512];

  logic a_clk;
  logic a_men;
  logic a_wen;
  logic a_ren;
  logic [8:0] a_addr;
  logic [31:0] a_din;
  logic [31:0] a_bm;
  logic b_clk;
  logic b_men;
  logic b_wen;
  logic b_ren;
  logic [8:0] b_addr;
  logic [31:0] b_din;
  logic [31:0] b_bm;
  logic a_write;
  logic b_write;
  logic same;
  int a_word;
  int b_word;
  logic [31:0] a_next;
  logic [31:0] b_next;
  bit faulty = 1'b0;

  initial begin
    #1;
    faulty = macro_fault::placed($sformatf("%m"));
    if (faulty)
      $display("macro fault: %s in %m", macro_fault::kind.name());
  end

  // test pins
  assign a_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  assign a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign a_bm = A_BIST_EN ? A_BIST_BM : A_BM;
  assign b_clk = B_BIST_EN ? B_BIST_CLK : B_CLK;
  assign b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
  assign b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
  assign b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
  assign b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
  assign b_bm = B_BIST_EN ? B_BIST_BM : B_BM;

  // decoded words and the words a write leaves
  assign a_word = macro_fault::decode(faulty, int'(a_addr));
  assign b_word = macro_fault::decode(faulty, int'(b_addr));
  assign a_next = macro_fault::cell_write(faulty, a_word, mem[a_word], (mem[a_word] & ~a_bm) | (a_din & a_bm));
  assign b_next = macro_fault::cell_write(faulty, b_word, mem[b_word], (mem[b_word] & ~b_bm) | (b_din & b_bm));

  assign a_write = a_men && a_wen;
  assign b_write = b_men && b_wen;
  assign same = a_word == b_word;

  // port A
  always @(posedge a_clk) begin
    if (a_write) begin
      if (b_write && same)
        mem[a_word] <= a_din ^ b_din;
      else begin
        mem[a_word] <= a_next;
        if (macro_fault::couples(faulty, a_word, mem[a_word], a_next))
          mem[macro_fault::address][macro_fault::bit_index] <= macro_fault::value;
      end
    end
    if (a_men && a_ren) begin
      if (a_write)
        A_DOUT <= macro_fault::read_line(faulty, a_next);
      else if (b_write && same)
        A_DOUT <= macro_fault::read_line(faulty, ~mem[a_word]);
      else
        A_DOUT <= macro_fault::read_line(faulty, mem[a_word]);
    end
  end

  // port B, which leaves a write collision to port A
  always @(posedge b_clk) begin
    if (b_write && !(a_write && same)) begin
      mem[b_word] <= b_next;
      if (macro_fault::couples(faulty, b_word, mem[b_word], b_next))
        mem[macro_fault::address][macro_fault::bit_index] <= macro_fault::value;
    end
    if (b_men && b_ren) begin
      if (b_write)
        B_DOUT <= b_next;
      else if (a_write && same)
        B_DOUT <= ~mem[b_word];
      else
        B_DOUT <= mem[b_word];
    end
  end

endmodule
