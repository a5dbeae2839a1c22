`timescale 1ns/1ps

// the bench's model with the one fault that macro_fault places
module RM_IHPSG13_1P_512x32_c2_bm_bist (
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
  input  logic [31:0] A_BIST_BM
);

  logic [31:0] mem [512];

  logic clk;
  logic men;
  logic wen;
  logic ren;
  logic [8:0] addr;
  logic [31:0] din;
  logic [31:0] bm;
  int word;
  logic [31:0] next;
  bit faulty = 1'b0;

  initial begin
    #1;
    faulty = macro_fault::placed($sformatf("%m"));
    if (faulty)
      $display("macro fault: %s in %m", macro_fault::kind.name());
  end

  // test pins
  assign clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign ren = A_BIST_EN ? A_BIST_REN : A_REN;
  assign addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign bm = A_BIST_EN ? A_BIST_BM : A_BM;

  assign word = macro_fault::decode(faulty, int'(addr));
  assign next = macro_fault::cell_write(faulty, word, mem[word], (mem[word] & ~bm) | (din & bm));

  always @(posedge clk) begin
    if (men && wen) begin
      mem[word] <= next;
      if (macro_fault::couples(faulty, word, mem[word], next))
        mem[macro_fault::address][macro_fault::bit_index] <= macro_fault::value;
    end
    if (men && ren) begin
      if (wen)
        A_DOUT <= macro_fault::read_line(faulty, next);
      else
        A_DOUT <= macro_fault::read_line(faulty, mem[word]);
    end
  end

endmodule
