// Refill sequencer: victim read-out, line fill from the bus, cache write and victim write-back.
module core_refill_ctrl
  import core_pkg::*;
#(
  parameter int DC_LO   = 6,
  parameter int IC_LO   = 5,
  parameter int WBY     = 3
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          debug_mode,

  input  logic          d_req,
  input  logic          d_victim_dirty,
  input  logic          i_req,
  input  logic          mem_req_ready,
  input  logic          mem_resp_valid,

  output refill_state_t state,
  output logic          start,
  output logic          start_i,
  output logic          serve_i,
  output logic [3:0]    count,
  output logic [3:0]    sent,
  output logic [3:0]    received,
  output logic          primed,
  output logic [3:0]    length
);

  localparam logic [3:0] DC_WORDS = 4'(1 << (DC_LO - WBY));
  localparam logic [3:0] IC_WORDS = 4'(1 << (IC_LO - WBY));

  logic victim_dirty;
  logic request_done;
  logic response_done;

  // Data requests win, because the data side's miss is the oldest instruction
  assign start   = state == REFILL_IDLE && (d_req || i_req) && !debug_mode;
  assign start_i = !d_req;

  assign request_done  = mem_req_ready && (state == REFILL_FILL ? sent < length : primed);
  assign response_done = mem_resp_valid && received != sent;

  always_ff @(posedge clk)
    if (!rst_n) begin
      state    <= REFILL_IDLE;
      serve_i  <= 1'b0;
      count    <= '0;
      sent     <= '0;
      received <= '0;
      primed   <= 1'b0;
      length   <= DC_WORDS;
      victim_dirty <= 1'b0;
    end else if (!debug_mode) begin
      case (state)
        REFILL_IDLE:
          if (start) begin
            serve_i      <= start_i;
            length       <= start_i ? IC_WORDS : DC_WORDS;
            victim_dirty <= !start_i && d_victim_dirty;
            count        <= '0;
            sent         <= '0;
            received     <= '0;
            state        <= !start_i && d_victim_dirty ? REFILL_EVICT : REFILL_FILL;
          end
        REFILL_EVICT: begin
          count <= count + 1'b1;
          if (count == length) state <= REFILL_FILL;
        end
        REFILL_FILL: begin
          if (request_done) sent <= sent + 1'b1;
          if (response_done) received <= received + 1'b1;
          if (response_done && received == length - 1'b1) begin
            count <= '0;
            state <= REFILL_WRITE;
          end
        end
        REFILL_WRITE: begin
          count <= count + 1'b1;
          if (count == length) begin
            sent   <= '0;
            primed <= 1'b0;
            state  <= victim_dirty ? REFILL_WRITEBACK : REFILL_IDLE;
          end
        end
        REFILL_WRITEBACK: begin
          primed <= !request_done;
          if (request_done) begin
            sent <= sent + 1'b1;
            if (sent == length - 1'b1) state <= REFILL_IDLE;
          end
        end
        default: state <= REFILL_IDLE;
      endcase
    end

endmodule
