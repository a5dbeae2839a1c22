module hds_sram_1p_512x32 (
  input  logic        clk,
  input  logic        en,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [31:0] wr_data,
  output logic [31:0] rd_data,
  input  logic        bist_en,
  input  logic        bist_access,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_data,
  input  logic        scan_en
);

  // one port for reads and writes, in the self-test too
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
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_en),
    .A_BIST_MEN (bist_access),
    .A_BIST_WEN (bist_write),
    .A_BIST_REN (bist_read),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN (bist_data),
    .A_BIST_BM  ({32{1'b1}})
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

  assign functional = en;
  assign any_access = functional | bist_access;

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
