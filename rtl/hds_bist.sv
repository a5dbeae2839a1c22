module hds_bist
  import hds_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mac_rst_n,
  input  logic        scan_en,

  // register access from the crossing
  input  logic        req,
  input  logic        write,
  input  logic [8:0]  index,
  input  logic        start_bit,
  input  logic [8:0]  inject_addr_in,
  input  logic [BIST_MACROS-1:0] inject_in,
  output logic        done,
  output logic        refused,
  output logic [31:0] rdata,

  // core state
  input  logic        sweep_done,
  input  logic        processing,
  input  logic        dfct_idle,
  input  logic        haze_idle,
  output logic        start,
  output logic        busy,
  output logic        finish,

  // operation stream and the replies of the collars
  output bist_op_t    op,
  input  logic [31:0] reply_west,
  input  logic [31:0] reply_east,
  input  logic [31:0] reply_store,
  input  logic [31:0] reply_table
);

  localparam logic [8:0] INDEX_CTRL = 9'h010;
  localparam logic [8:0] INDEX_STATUS = 9'h011;
  localparam int REPLY_CYCLES = 5;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_LEAD,
    PHASE_ENTER,
    PHASE_MARCH,
    PHASE_GAP,
    PHASE_LEAVE,
    PHASE_DRAIN
  } phase_e;

  // request
  logic arrived;
  logic asks_start;
  logic taken;
  logic take;
  logic idle;
  logic query_start;
  logic querying;
  logic [2:0] query_count;
  logic status_read;
  logic [31:0] reply;
  logic [BIST_MACROS-1:0] flags;
  logic completed;

  // sequencer
  phase_e phase;
  logic [1:0] tail;
  logic march_clk;
  logic background;
  logic [2:0] element;
  logic second;
  logic [8:0] address;
  logic [8:0] inject_addr;
  logic [BIST_MACROS-1:0] inject_sel;
  logic two_ops;
  logic descending;
  logic last_addr;
  logic last_op;
  logic [2:0] next_element;
  logic op_reads;
  logic op_writes;
  logic invert;
  logic [1:0] base;

  // stream register
  logic op_hold;
  logic op_enable;
  logic op_read;
  logic op_write;
  logic op_clear;
  bist_query_e op_query;
  logic [3:0] op_macro;
  logic [8:0] op_addr;
  logic [1:0] op_pattern;
  logic [BIST_MACROS-1:0] op_inject;

  // the request and its kind are registered here, so the start decision has local inputs only
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived <= 1'b0;
      asks_start <= 1'b0;
      taken <= 1'b0;
    end else begin
      arrived <= req;
      asks_start <= req & write & (index == INDEX_CTRL) & start_bit;
      taken <= arrived & (taken | take);
    end
  end

  assign take = arrived & !taken;

  // start, accepted only while the core idles with both output fifos empty
  assign idle = sweep_done & !processing & dfct_idle & haze_idle & !busy;
  assign start = take & asks_start & idle;
  assign query_start = take & !write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      completed <= 1'b0;
      querying <= 1'b0;
      done <= 1'b0;
      refused <= 1'b0;
    end else begin
      busy <= start | (busy & !finish);
      completed <= !start & (completed | finish);
      querying <= query_start | (querying & query_count != 3'(REPLY_CYCLES - 1));
      done <= (take & write) | (querying & query_count == 3'(REPLY_CYCLES - 1));
      refused <= take & asks_start & !idle;
    end
  end

  // register reads wait for the replies to cross the strip
  always_ff @(posedge clk) begin
    if (query_start) begin
      query_count <= '0;
      status_read <= index == INDEX_STATUS;
    end else if (querying) begin
      query_count <= query_count + 3'd1;
    end
  end

  assign reply = reply_west | reply_east | reply_store | reply_table;
  assign flags = reply[16+:BIST_MACROS];

  always_ff @(posedge clk) begin
    if (querying & query_count == 3'(REPLY_CYCLES - 1)) begin
      rdata <= status_read ? {6'd0, flags, 13'd0, |flags, completed, busy} : reply;
    end else if (take & write) begin
      rdata <= '0;
    end
  end

  // phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      tail <= '0;
      finish <= 1'b0;
    end else begin
      finish <= phase == PHASE_DRAIN && tail == 2'd1;
      case (phase)
        PHASE_IDLE: if (start) phase <= PHASE_LEAD;
        PHASE_LEAD: phase <= PHASE_ENTER;
        PHASE_ENTER: phase <= PHASE_MARCH;
        PHASE_MARCH: if (last_op) phase <= PHASE_GAP;
        PHASE_GAP: phase <= PHASE_LEAVE;
        PHASE_LEAVE: if (tail == 2'd1) phase <= PHASE_DRAIN;
        PHASE_DRAIN: if (tail == 2'd2) phase <= PHASE_IDLE;
        default: phase <= PHASE_IDLE;
      endcase
      if (phase == PHASE_LEAVE && tail == 2'd1 || phase == PHASE_DRAIN && tail == 2'd2) begin
        tail <= '0;
      end else if (phase == PHASE_LEAVE || phase == PHASE_DRAIN) begin
        tail <= tail + 2'd1;
      end
    end
  end

  // march c-: per background w0 up, (r0 w1) up, (r1 w0) up, (r0 w1) down, (r1 w0) down, r0 up
  assign two_ops = element != 3'd0 && element != 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign last_addr = descending ? address == 9'd0 : address == 9'd511;
  assign last_op = background && element == 3'd5 && last_addr;
  assign next_element = element + 3'd1;

  assign op_reads = element == 3'd5 || (two_ops && !second);
  assign op_writes = element == 3'd0 || (two_ops && second);
  assign invert = two_ops && (second ? element[0] : !element[0]);
  assign base = background ? (address[0] ? 2'b10 : 2'b01) : 2'b00;

  hds_clock_gate u_march_gate (
    .clk    (clk),
    .en     (start | busy),
    .test_en(scan_en),
    .gclk   (march_clk)
  );

  always_ff @(posedge march_clk) begin
    if (start) begin
      background <= 1'b0;
      element <= '0;
      second <= 1'b0;
      address <= '0;
      inject_addr <= inject_addr_in;
      inject_sel <= inject_in;
    end else if (phase == PHASE_MARCH) begin
      second <= two_ops && !second;
      if (!two_ops || second) begin
        if (!last_addr) begin
          address <= descending ? address - 9'd1 : address + 9'd1;
        end else if (element != 3'd5) begin
          element <= next_element;
          address <= (next_element == 3'd3 || next_element == 3'd4) ? 9'd511 : 9'd0;
        end else begin
          background <= 1'b1;
          element <= '0;
          address <= '0;
        end
      end
    end
  end

  // stream register; its control bits are never gated and cleared by the macro reset
  always_ff @(posedge clk) begin
    if (!mac_rst_n) begin
      op_hold <= 1'b0;
      op_enable <= 1'b0;
      op_read <= 1'b0;
      op_write <= 1'b0;
      op_clear <= 1'b0;
      op_query <= QUERY_NONE;
    end else begin
      op_hold <= phase inside {PHASE_LEAD, PHASE_ENTER, PHASE_MARCH, PHASE_GAP, PHASE_LEAVE};
      op_enable <= phase inside {PHASE_ENTER, PHASE_MARCH, PHASE_GAP};
      op_read <= phase == PHASE_MARCH && op_reads;
      op_write <= phase == PHASE_MARCH && op_writes;
      op_clear <= phase == PHASE_LEAD;
      if (query_start) begin
        op_query <= (index == INDEX_STATUS) ? QUERY_FLAGS : (index[0] ? QUERY_ADDR : QUERY_MASK);
      end else if (querying & query_count == 3'(REPLY_CYCLES - 1)) begin
        op_query <= QUERY_NONE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (query_start) begin
      op_macro <= index[4:1];
    end
  end

  always_ff @(posedge march_clk) begin
    op_addr <= address;
    op_pattern <= base ^ {2{invert}};
    op_inject <= (phase == PHASE_MARCH && element == 3'd5 && address >= inject_addr) ? inject_sel : '0;
  end

  assign op = '{hold: op_hold, enable: op_enable, read: op_read, write: op_write, clear: op_clear,
                query: op_query, query_macro: op_macro, addr: op_addr, pattern: op_pattern, inject: op_inject};

endmodule
