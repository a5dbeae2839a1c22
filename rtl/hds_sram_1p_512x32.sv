module hds_sram_1p_512x32 (
  input  logic        clk,
  input  logic        en,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [31:0] wr_data,
  output logic [31:0] rd_data
);

  // one port for reads and writes; bist pins tied off
  RM_IHPSG13_1P_512x32_c2_bm_bist u_mem (
    .A_CLK      (clk),
    .A_MEN      (en),
    .A_WEN      (en & write),
    .A_REN      (en & ~write),
    .A_ADDR     (addr),
    .A_DIN      (wr_data),
    .A_DLY      (1'b1),
    .A_DOUT     (rd_data),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN (32'd0),
    .A_BIST_BM  (32'd0)
  );

endmodule
