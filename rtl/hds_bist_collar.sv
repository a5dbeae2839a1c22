module hds_bist_collar
  import hds_pkg::*;
#(
  parameter int MACRO = 0,
  parameter int ADDR_W = 9,
  parameter bit ONE_PORT = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              mac_rst_n,
  input  logic              scan_en,

  input  bist_op_t          op,
  input  logic [31:0]       captured,
  output logic              hold,
  output logic [31:0]       reply,

  output logic              bist_en,
  output logic              bist_access,
  output logic              bist_read,
  output logic              bist_write,
  output logic [ADDR_W-1:0] bist_addr,
  output logic [31:0]       bist_data
);

  logic in_range;
  logic go;
  logic late_rst_n;
  logic test_clk;
  logic [1:0] pattern;
  logic inject;

  // expected word, two stages behind the pins to meet the capture register
  logic check_b;
  logic check_c;
  logic [1:0] pattern_b;
  logic [1:0] pattern_c;
  logic inject_b;
  logic inject_c;
  logic [8:0] addr_b;
  logic [8:0] addr_c;
  logic [31:0] expected;
  logic [31:0] miscompare;

  logic [31:0] mask;
  logic [8:0] first;
  logic flag;

  // a smaller macro idles above its last word
  assign in_range = (op.addr >> ADDR_W) == '0;
  assign go = bist_en & op.enable & in_range;

  // access enables, never gated, cleared at the first edge of the macro reset
  always_ff @(posedge clk) begin
    if (!mac_rst_n) begin
      bist_read <= 1'b0;
      bist_write <= 1'b0;
    end else begin
      bist_read <= go & op.read;
      bist_write <= go & op.write;
    end
  end

  if (ONE_PORT) begin : g_access
    always_ff @(posedge clk) begin
      if (!mac_rst_n) begin
        bist_access <= 1'b0;
      end else begin
        bist_access <= go & (op.read | op.write);
      end
    end
  end else begin : g_no_access
    assign bist_access = 1'b0;
  end

  // BIST_EN clears one edge after the access enables, and otherwise changes only when no
  // access was enabled in the cycle before, since go keeps the cycle after free as well
  always_ff @(posedge clk) begin
    late_rst_n <= mac_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!late_rst_n) begin
      bist_en <= 1'b0;
    end else if (!bist_read && !bist_write) begin
      bist_en <= op.enable;
    end
  end

  // functional enables stay low around the test and while BIST_EN is still high
  assign hold = op.hold | bist_en;

  // the rest runs only while a test holds the macro, and in reset
  hds_clock_gate u_test_gate (
    .clk    (clk),
    .en     (op.hold | !rst_n),
    .test_en(scan_en),
    .gclk   (test_clk)
  );

  // address and data pins
  always_ff @(posedge test_clk) begin
    bist_addr <= op.addr[ADDR_W-1:0];
    pattern <= op.pattern;
    inject <= op.inject[MACRO];
  end

  assign bist_data = {16{pattern}};

  // compare after the capture register
  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_b <= 1'b0;
      check_c <= 1'b0;
    end else begin
      check_b <= bist_read;
      check_c <= check_b;
    end
  end

  always_ff @(posedge test_clk) begin
    pattern_b <= pattern;
    pattern_c <= pattern_b;
    inject_b <= inject;
    inject_c <= inject_b;
    addr_b <= 9'(bist_addr);
    addr_c <= addr_b;
  end

  assign expected = {16{pattern_c}} ^ (32'(inject_c) << addr_c[4:0]);
  assign miscompare = captured ^ expected;

  // results: sticky failing bits and the address of the first failing read
  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      mask <= '0;
      first <= '0;
    end else if (op.clear) begin
      mask <= '0;
      first <= '0;
    end else if (check_c) begin
      mask <= mask | miscompare;
      if (!flag && miscompare != '0) begin
        first <= addr_c;
      end
    end
  end

  assign flag = mask != '0;

  // register reads, or-ed along the reply chain
  always_comb begin
    reply = '0;
    case (op.query)
      QUERY_FLAGS: reply[16+MACRO] = flag;
      QUERY_MASK: reply = (op.query_macro == 4'(MACRO)) ? mask : '0;
      QUERY_ADDR: reply[8:0] = (op.query_macro == 4'(MACRO)) ? first : '0;
      default: reply = '0;
    endcase
  end

endmodule
