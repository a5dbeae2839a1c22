module hds_sram_2p_256x32 (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        bist_en,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_data,
  input  logic        scan_en
);

  // port a reads, port b writes, in the self-test too
  RM_IHPSG13_2P_256x32_c2_bm_bist u_mem (
    .A_CLK      (clk),
    .A_MEN      (rd_en),
    .A_WEN      (1'b0),
    .A_REN      (rd_en),
    .A_ADDR     (rd_addr),
    .A_DIN      (32'd0),
    .A_DLY      (1'b1),
    .A_DOUT     (rd_data),
    .A_BM       (32'd0),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_en),
    .A_BIST_MEN (bist_read),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (bist_read),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN (32'd0),
    .A_BIST_BM  (32'd0),
    .B_CLK      (clk),
    .B_MEN      (wr_en),
    .B_WEN      (wr_en),
    .B_REN      (1'b0),
    .B_ADDR     (wr_addr),
    .B_DIN      (wr_data),
    .B_DLY      (1'b1),
    .B_DOUT     (),
    .B_BM       ({32{1'b1}}),
    .B_BIST_CLK (clk),
    .B_BIST_EN  (bist_en),
    .B_BIST_MEN (bist_write),
    .B_BIST_WEN (bist_write),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR(bist_addr),
    .B_BIST_DIN (bist_data),
    .B_BIST_BM  ({32{1'b1}})
  );

`ifndef SYNTHESIS
  // quiet cycles around BIST_EN. The check starts at the first cycle with the macro seen idle,
  // since the enables are unknown until the macro reset has acted, and stops under scan.
  logic checked;
  logic functional;
  logic any_access;
  logic en_last;
  logic functional_last;
  logic any_access_last;

  assign functional = rd_en | wr_en;
  assign any_access = functional | bist_read | bist_write;

  initial checked = 1'b0;

  always @(posedge clk) begin
    assert (scan_en || !checked || bist_en == en_last || (!any_access && !any_access_last))
      else $error("%m: access enable next to a change of BIST_EN");
    assert (scan_en || !checked || (!(functional && en_last) && !((functional || functional_last) && bist_en)))
      else $error("%m: functional enable while the self-test holds the macro");
    checked <= !scan_en && (checked || (bist_en === 1'b0 && any_access === 1'b0));
    en_last <= bist_en;
    functional_last <= functional;
    any_access_last <= any_access;
  end
`endif

endmodule
