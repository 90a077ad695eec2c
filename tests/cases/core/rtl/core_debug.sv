// Debug unit on dbg_clk: array reads and writes in the debug mode, halt control in both modes.
module core_debug #(
  parameter int NARRAYS = 31
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     debug_mode,

  input  logic                     req_valid,
  output logic                     req_ready,
  input  logic                     req_write,
  input  logic [13:0]              req_addr,
  input  logic [63:0]              req_wdata,
  output logic                     resp_valid,
  input  logic                     resp_ready,
  output logic [63:0]              resp_data,
  output logic                     resp_error,

  output logic                     halt_request,
  input  logic                     halted,

  output logic [NARRAYS-1:0]       array_ce,
  output logic                     array_we,
  output logic [7:0]               array_row,
  output logic [63:0]              array_wdata,
  input  logic [NARRAYS-1:0][63:0] array_rdata
);

  localparam logic [5:0] CONTROL = 6'h3f;

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    CAPTURE,
    RESPOND
  } state_t;

  state_t     state;
  logic       resp_pending;
  logic [5:0] array;
  logic [5:0] id;
  logic [7:0] row;
  logic       accept;
  logic       is_array;

  assign id        = req_addr[13:8];
  assign row       = req_addr[7:0];
  // The synchronized reset asserts at once, so both channels close before the registers reset
  assign req_ready  = state == IDLE && rst_n;
  assign resp_valid = resp_pending && rst_n;
  assign accept    = req_valid && req_ready;
  assign is_array  = 32'(id) < NARRAYS;

  // CONTROL REGISTERS
  logic [63:0] control_rdata;

  always_comb
    case (row)
      8'd0:    control_rdata = 64'(halt_request);
      8'd1:    control_rdata = {61'b0, halt_request, debug_mode, halted};
      8'd2:    control_rdata = 64'(NARRAYS);
      default: control_rdata = '0;
    endcase

  // REQUEST SEQUENCE
  always_ff @(posedge clk)
    if (!rst_n) begin
      state        <= IDLE;
      array_ce     <= '0;
      resp_pending <= 1'b0;
      halt_request <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (accept) begin
            array       <= id;
            array_we    <= req_write;
            array_row   <= row;
            array_wdata <= req_wdata;
            resp_data   <= '0;
            resp_error  <= 1'b0;
            if (is_array && debug_mode) begin
              array_ce <= NARRAYS'(1) << id;
              state    <= ISSUE;
            end else begin
              if (id == CONTROL && !req_write) resp_data <= control_rdata;
              if (id == CONTROL && req_write && row == 8'd0) halt_request <= req_wdata[0];
              resp_error <= id != CONTROL;
              resp_pending <= 1'b1;
              state      <= RESPOND;
            end
          end
        ISSUE: begin
          array_ce <= '0;
          state    <= CAPTURE;
        end
        CAPTURE: begin
          if (!array_we) resp_data <= array_rdata[array];
          resp_pending <= 1'b1;
          state      <= RESPOND;
        end
        default:
          if (resp_ready) begin
            resp_pending <= 1'b0;
            state      <= IDLE;
          end
      endcase
    end

endmodule
