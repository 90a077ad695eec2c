// Refill buffer array between the memory bus and both caches, with its sequencer.
module core_refill
  import core_pkg::*;
#(
  parameter int XLEN        = 64,
  parameter int PA_BITS     = 31,
  parameter int DC_WAYS     = 4,
  parameter int DC_LO       = 6,
  parameter int IC_WAYS     = 2,
  parameter int IC_LO       = 5,
  localparam int DEPTH      = XLEN == 64 ? 128 : 256,
  localparam int WBY        = $clog2(XLEN / 8),
  localparam int DC_WI      = DC_LO - WBY,
  localparam int IC_WI      = IC_LO - WBY,
  localparam int DC_WAY_BITS = $clog2(DC_WAYS > 1 ? DC_WAYS : 2),
  localparam int IC_WAY_BITS = $clog2(IC_WAYS > 1 ? IC_WAYS : 2)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      array_clk,
  input  logic                      debug_mode,

  input  logic                      d_req,
  input  logic [PA_BITS-1:DC_LO]    d_line,
  input  logic [DC_WAY_BITS-1:0]    d_way,
  input  logic                      d_victim_dirty,
  input  logic [PA_BITS-1:DC_LO+6]  d_victim_tag,
  output logic                      d_done,
  input  logic                      i_req,
  input  logic [PA_BITS-1:IC_LO]    i_line,
  input  logic [IC_WAY_BITS-1:0]    i_way,
  output logic                      i_done,
  output logic                      busy,
  output logic                      i_busy,

  output logic                      dc_read,
  output logic                      dc_write,
  output logic [DC_WAY_BITS-1:0]    dc_way,
  output logic [5:0]                dc_set,
  output logic [DC_WI-1:0]          dc_word,
  output logic [XLEN-1:0]           dc_wdata,
  output logic                      dc_tag_write,
  output logic [PA_BITS-DC_LO-7:0]  dc_tag,
  output logic                      dc_select_victim,
  output logic [DC_WI-1:0]          dc_select_word,
  input  logic [XLEN-1:0]           dc_rdata,

  output logic                      ic_fill,
  output logic [IC_WAY_BITS-1:0]    ic_way,
  output logic [5:0]                ic_set,
  output logic [IC_WI-1:0]          ic_word,
  output logic [XLEN-1:0]           ic_wdata,
  output logic                      ic_tag_write,
  output logic [PA_BITS-IC_LO-7:0]  ic_tag,

  output logic                      mem_req_valid,
  input  logic                      mem_req_ready,
  output logic                      mem_req_write,
  output logic [PA_BITS-1:0]        mem_req_addr,
  output logic [XLEN-1:0]           mem_req_wdata,
  input  logic                      mem_resp_valid,
  output logic                      mem_resp_ready,
  input  logic [XLEN-1:0]           mem_resp_data,

  input  logic                      dbg_ce,
  input  logic                      dbg_we,
  input  logic [7:0]                dbg_addr,
  input  logic [63:0]               dbg_wdata,
  output logic [63:0]               dbg_rdata
);

  refill_state_t             state;
  logic                      start;
  logic                      start_i;
  logic                      serve_i;
  logic [PA_BITS-1:0]        line;
  logic [5:0]                set;
  logic [DC_WAY_BITS-1:0]    way;
  logic [PA_BITS-1:DC_LO+6]  victim_tag;
  logic [3:0]                count;
  logic [3:0]                sent;
  logic [3:0]                received;
  logic                      primed;
  logic [3:0]                length;

  logic                      rb_ce;
  logic                      rb_we;
  logic [3:0]                rb_row;
  logic [XLEN-1:0]           rb_wdata;
  logic [XLEN-1:0]           rb_rdata;

  core_refill_ctrl #(.DC_LO(DC_LO), .IC_LO(IC_LO), .WBY(WBY)) u_ctrl (
    .clk, .rst_n, .debug_mode,
    .d_req, .d_victim_dirty, .i_req,
    .mem_req_ready, .mem_resp_valid,
    .state, .start, .start_i, .serve_i, .count, .sent, .received, .primed, .length
  );

  // REQUEST CAPTURE
  always_ff @(posedge clk)
    if (start) begin
      if (!start_i) begin
        line         <= {d_line, DC_LO'(0)};
        set          <= d_line[DC_LO +: 6];
        way          <= d_way;
        victim_tag   <= d_victim_tag;
      end else begin
        line         <= {i_line, IC_LO'(0)};
        set          <= i_line[IC_LO +: 6];
        way          <= DC_WAY_BITS'(i_way);
      end
    end

  // BUFFER ROWS: fill slot 0 to 7, victim slot 8 to 15
  always_comb begin
    rb_ce    = 1'b0;
    rb_we    = 1'b0;
    rb_row   = '0;
    rb_wdata = mem_resp_data;
    case (state)
      REFILL_EVICT: begin
        rb_ce    = count != 0;
        rb_we    = 1'b1;
        rb_row   = {1'b1, 3'(count - 1'b1)};
        rb_wdata = dc_rdata;
      end
      REFILL_FILL: begin
        // The sequencer's count condition, not the port's ready: the ready falls as soon as the
        // synchronized reset asserts, between clock edges, and no array pin may change there
        rb_ce  = mem_resp_valid && received != sent;
        rb_we  = 1'b1;
        rb_row = {1'b0, received[2:0]};
      end
      REFILL_WRITE: begin
        rb_ce  = count < length;
        rb_row = {1'b0, count[2:0]};
      end
      REFILL_WRITEBACK: begin
        rb_ce  = 1'b1;
        rb_row = {1'b1, sent[2:0]};
      end
      default: ;
    endcase
    if (debug_mode) rb_ce = 1'b0;
  end

  core_ram #(.DEPTH(DEPTH), .WIDTH(XLEN)) u_buffer (
    .clk(array_clk), .debug_mode, .func_ce(rb_ce), .func_we(rb_we), .dbg_ce, .dbg_we,
    .addr(debug_mode ? dbg_addr[$clog2(DEPTH)-1:0] : $clog2(DEPTH)'(rb_row)),
    .wdata(debug_mode ? dbg_wdata[XLEN-1:0] : rb_wdata),
    .rdata(rb_rdata)
  );

  assign dbg_rdata = 64'(rb_rdata);

  // CACHE PORTS
  logic writing;

  assign writing = state == REFILL_WRITE && count != 0 && !debug_mode;

  assign dc_read          = state == REFILL_EVICT && count < length && !debug_mode;
  assign dc_write         = writing && !serve_i;
  assign dc_way           = way;
  assign dc_set           = set;
  assign dc_word          = dc_read ? DC_WI'(count) : DC_WI'(count - 1'b1);
  assign dc_wdata         = rb_rdata;
  assign dc_tag_write     = dc_write && count == length;
  assign dc_tag           = line[PA_BITS-1:DC_LO+6];
  assign dc_select_victim = state == REFILL_EVICT;
  assign dc_select_word   = DC_WI'(count - 1'b1);

  assign ic_fill      = writing && serve_i;
  assign ic_way       = IC_WAY_BITS'(way);
  assign ic_set       = set;
  assign ic_word      = IC_WI'(count - 1'b1);
  assign ic_wdata     = rb_rdata;
  assign ic_tag_write = ic_fill && count == length;
  assign ic_tag       = line[PA_BITS-1:IC_LO+6];

  assign d_done = dc_tag_write;
  assign i_done = ic_tag_write;
  assign busy   = state != REFILL_IDLE;
  assign i_busy = busy && serve_i;

  // BUS
  always_comb begin
    mem_req_valid = 1'b0;
    mem_req_write = 1'b0;
    mem_req_addr  = '0;
    if (state == REFILL_FILL) begin
      mem_req_valid = sent < length;
      mem_req_addr  = line | PA_BITS'({sent, WBY'(0)});
    end else if (state == REFILL_WRITEBACK) begin
      mem_req_valid = primed;
      mem_req_write = 1'b1;
      mem_req_addr  = {victim_tag, set, DC_WI'(sent), WBY'(0)};
    end
    if (debug_mode || !rst_n) mem_req_valid = 1'b0;
  end

  assign mem_req_wdata  = rb_rdata;
  // The synchronized reset asserts at once, so the port closes before the state machine resets
  assign mem_resp_ready = state == REFILL_FILL && received != sent && !debug_mode && rst_n;

endmodule
