module hds_classifier
  import hds_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             mac_rst_n,
  input  logic             scan_en,
  input  logic [1:0]       refch,

  input  logic [3:0]       close_valid,
  input  logic [3:0][31:0] close_data,

  input  logic             tbl_req,
  input  logic             tbl_write,
  input  logic [8:0]       tbl_addr,
  input  logic [31:0]      tbl_wdata,
  output logic             tbl_done,
  output logic [31:0]      tbl_rdata,

  output logic             dfct_valid,
  output logic [63:0]      dfct_data,
  input  logic             dfct_ready,
  output logic             ev_dfct,
  output logic             ev_discard,

  input  logic             flush,
  output logic             dfct_idle,
  input  bist_op_t         bist_op,
  output logic [31:0]      bist_reply
);

  localparam int LOG_W = 8;
  localparam int INT_W = SUM_W + 2;
  localparam int PART_W = INT_W + 8;
  localparam int BUF_DEPTH = DFCT_FIFO_DEPTH - 1;

  typedef struct packed {
    logic [7:0] runs;
    logic [EXT_W-1:0] peak;
    logic [POS_W-1:0] stop;
    logic [POS_W-1:0] start;
  } fields_t;

  // log value: 8 * (n + 1) + three bits below the leading one
  function automatic logic [LOG_W-1:0] log_value(input logic [SUM_W-1:0] sum);
    logic [SUM_W+2:0] padded;
    padded = {sum, 3'b000};
    log_value = '0;
    for (int i = 0; i < SUM_W; i++) begin
      if (sum[i]) begin
        log_value = {5'(i + 1), padded[i+:3]};
      end
    end
  endfunction

  // ratio step against the reference, clamped to 0..7
  function automatic logic [2:0] quantize(input logic [LOG_W-1:0] channel, input logic [LOG_W-1:0] reference);
    logic [LOG_W:0] diff;
    logic [6:0] biased;
    diff = {1'b0, channel} - {1'b0, reference};
    biased = {diff[LOG_W], diff[LOG_W:3]} + 7'd4;
    if (biased[6]) begin
      quantize = 3'd0;
    end else if (biased[5:3] != 3'd0) begin
      quantize = 3'd7;
    end else begin
      quantize = biased[2:0];
    end
  endfunction

  logic [3:0][LOG_W-1:0] log_in;
  fields_t fields_in;

  logic c2_valid;
  fields_t c2_fields;
  logic [3:0][SUM_W-1:0] c2_sum;
  logic [LOG_W-1:0] c2_log_ref;
  logic [LOG_W-1:0] c2_log_lo;
  logic [LOG_W-1:0] c2_log_mid;
  logic [LOG_W-1:0] c2_log_hi;

  logic [8:0] class_addr;
  logic tbl_go;

  logic c3_valid;
  fields_t c3_fields;
  logic [1:0][SUM_W:0] c3_pair;
  logic tbl_en;
  logic tbl_wr;
  logic [8:0] tbl_a;
  logic [31:0] tbl_d;
  logic [31:0] tbl_q;
  logic access3;

  logic c4_valid;
  fields_t c4_fields;
  logic [INT_W-1:0] c4_intensity;
  logic access4;

  logic c5_valid;
  fields_t c5_fields;
  logic [INT_W-1:0] c5_intensity;
  logic [31:0] word;

  logic c6_valid;
  fields_t c6_fields;
  logic [3:0] c6_type;
  logic [INT_W-1:0] part_lo;
  logic [PART_W-1:0] part_hi;

  logic [INT_W:0] scaled;
  logic [15:0] size;
  logic [63:0] record;

  logic [BUF_DEPTH-1:0][63:0] buf_mem;
  logic [2:0] buf_wr;
  logic [2:0] buf_rd;
  logic [2:0] buf_count;
  logic buf_empty;
  logic full;
  logic pop;
  logic take;
  logic load_out;
  logic from_buf;
  logic wr_clk;
  logic rd_clk;
  logic out_clk;

  logic bist_hold;
  logic bist_en;
  logic bist_access;
  logic bist_read;
  logic bist_write;
  logic [8:0] bist_addr;
  logic [31:0] bist_data;

  // C2 log values of the closing record
  for (genvar c = 0; c < 4; c++) begin : g_log
    assign log_in[c] = log_value(close_data[c][SUM_W-1:0]);
  end

  assign fields_in.start = close_data[0][31:SUM_W];
  assign fields_in.stop = close_data[1][31:SUM_W];
  assign fields_in.runs = (close_data[2][31:SUM_W+8] != '0) ? 8'hFF : close_data[2][SUM_W+7:SUM_W];
  assign fields_in.peak = close_data[3][31:SUM_W];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= &close_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    c2_fields <= fields_in;
    for (int c = 0; c < 4; c++) begin
      c2_sum[c] <= close_data[c][SUM_W-1:0];
    end
    c2_log_ref <= log_in[refch];
    c2_log_lo <= (refch == 2'd0) ? log_in[1] : log_in[0];
    c2_log_mid <= (refch <= 2'd1) ? log_in[2] : log_in[1];
    c2_log_hi <= (refch == 2'd3) ? log_in[2] : log_in[3];
  end

  // C3 table address
  // an access from the crossing takes the port in a cycle without a record
  assign class_addr = {quantize(c2_log_hi, c2_log_ref), quantize(c2_log_mid, c2_log_ref),
                       quantize(c2_log_lo, c2_log_ref)};
  assign tbl_go = tbl_req & !c2_valid & !access3 & !access4 & !tbl_done;

  always_ff @(posedge clk) begin
    if (!mac_rst_n) begin
      tbl_en <= 1'b0;
    end else begin
      tbl_en <= (c2_valid | tbl_go) & !bist_hold;
    end
  end

  always_ff @(posedge clk) begin
    tbl_wr <= tbl_go & tbl_write;
    tbl_a <= c2_valid ? class_addr : tbl_addr;
    tbl_d <= tbl_wdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c3_valid <= 1'b0;
      c4_valid <= 1'b0;
      c5_valid <= 1'b0;
      c6_valid <= 1'b0;
      access3 <= 1'b0;
      access4 <= 1'b0;
      tbl_done <= 1'b0;
    end else begin
      c3_valid <= c2_valid & !flush;
      c4_valid <= c3_valid & !flush;
      c5_valid <= c4_valid & !flush;
      // a word with DISCARD (bit 27) set gives no record
      c6_valid <= c5_valid & !word[27] & !flush;
      access3 <= tbl_go;
      access4 <= access3;
      tbl_done <= access4;
    end
  end

  always_ff @(posedge clk) begin
    c3_fields <= c2_fields;
    c3_pair[0] <= (SUM_W+1)'(c2_sum[0]) + (SUM_W+1)'(c2_sum[1]);
    c3_pair[1] <= (SUM_W+1)'(c2_sum[2]) + (SUM_W+1)'(c2_sum[3]);
    c4_fields <= c3_fields;
    c4_intensity <= INT_W'(c3_pair[0]) + INT_W'(c3_pair[1]);
    c5_fields <= c4_fields;
    c5_intensity <= c4_intensity;
  end

  // C4 reads the table, C5 captures the word beside the macro
  hds_sram_1p_512x32 u_tbl (
    .clk        (clk),
    .en         (tbl_en),
    .write      (tbl_wr),
    .addr       (tbl_a),
    .wr_data    (tbl_d),
    .rd_data    (tbl_q),
    .bist_en    (bist_en),
    .bist_access(bist_access),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .scan_en    (scan_en)
  );

  hds_bist_collar #(.MACRO(MACRO_TABLE), .ONE_PORT(1'b1)) u_tbl_bist (
    .clk        (clk),
    .rst_n      (rst_n),
    .mac_rst_n  (mac_rst_n),
    .scan_en    (scan_en),
    .op         (bist_op),
    .captured   (word),
    .hold       (bist_hold),
    .reply      (bist_reply),
    .bist_en    (bist_en),
    .bist_access(bist_access),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data)
  );

  always_ff @(posedge clk) begin
    word <= tbl_q;
  end

  assign tbl_rdata = word;

  // the object discarded by its word, for the crossing's sticky flag
  assign ev_discard = c5_valid & word[27];

  // C6 size product, in two halves of the coefficient
  always_ff @(posedge clk) begin
    c6_fields <= c5_fields;
    c6_type <= word[31:28];
    part_lo <= INT_W'((PART_W'(c5_intensity) * PART_W'(word[7:0])) >> 8);
    part_hi <= c5_intensity * word[15:8];
  end

  // the low half's bits below 2^8 cannot carry into the size
  assign scaled = (INT_W+1)'(((PART_W+1)'(part_hi) + (PART_W+1)'(part_lo)) >> 8);
  assign size = (scaled[INT_W:16] != '0) ? 16'hFFFF : scaled[15:0];
  assign record = {c6_fields.runs, c6_fields.peak, size, c6_type, c6_fields.stop, c6_fields.start};

  // defect fifo: seven buffered records and the output register
  // every record enters the buffer, so the ready input only reaches the read side
  assign buf_empty = buf_count == 3'd0;
  assign full = dfct_valid & (buf_count == 3'(BUF_DEPTH));
  assign pop = dfct_valid & dfct_ready;
  assign take = c6_valid & !full & !flush;
  assign load_out = !dfct_valid | pop;
  assign from_buf = load_out & !buf_empty;

  // nothing waits at the port or is about to enter the fifo, for the self-test start
  assign dfct_idle = !dfct_valid & buf_empty & !c6_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dfct_valid <= 1'b0;
      buf_count <= '0;
      ev_dfct <= 1'b0;
    end else begin
      if (load_out) begin
        dfct_valid <= !buf_empty;
      end
      buf_count <= buf_count + 3'(take) - 3'(from_buf);
      ev_dfct <= c6_valid & full;
    end
  end

  // buffer pointers, gates open in reset too
  hds_clock_gate u_wr_gate (
    .clk    (clk),
    .en     (take | !rst_n),
    .test_en(scan_en),
    .gclk   (wr_clk)
  );

  hds_clock_gate u_rd_gate (
    .clk    (clk),
    .en     (from_buf | !rst_n),
    .test_en(scan_en),
    .gclk   (rd_clk)
  );

  always_ff @(posedge wr_clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_wr <= '0;
    end else begin
      buf_wr <= (buf_wr == 3'(BUF_DEPTH - 1)) ? 3'd0 : buf_wr + 3'd1;
    end
  end

  always_ff @(posedge rd_clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_rd <= '0;
    end else begin
      buf_rd <= (buf_rd == 3'(BUF_DEPTH - 1)) ? 3'd0 : buf_rd + 3'd1;
    end
  end

  // one clock gate an entry, so the stored bits need no hold mux
  for (genvar i = 0; i < BUF_DEPTH; i++) begin : g_entry
    logic entry_clk;

    hds_clock_gate u_gate (
      .clk    (clk),
      .en     (take && buf_wr == 3'(i)),
      .test_en(scan_en),
      .gclk   (entry_clk)
    );

    logic [63:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= record;
    end

    assign buf_mem[i] = stored;
  end

  // output register
  hds_clock_gate u_out_gate (
    .clk    (clk),
    .en     (from_buf),
    .test_en(scan_en),
    .gclk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    dfct_data <= buf_mem[buf_rd];
  end

endmodule
