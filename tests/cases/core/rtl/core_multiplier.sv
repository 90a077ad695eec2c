// Two-stage pipelined multiplier for the low product, eight partial products summed in the second stage.
module core_multiplier #(
  parameter int XLEN = 64
) (
  input  logic            clk,
  input  logic            advance,
  input  logic [XLEN-1:0] a,
  input  logic [XLEN-1:0] b,
  input  logic            word,
  output logic [XLEN-1:0] product
);

  localparam int SLICES = 8;
  localparam int SLICE  = XLEN / SLICES;

  logic [SLICES-1:0][XLEN-1:0] partial;
  logic                 word_q;

  // STAGE ONE
  always_ff @(posedge clk)
    if (advance) begin
      for (int i = 0; i < SLICES; i++)
        partial[i] <= (a * XLEN'(b[SLICE*i +: SLICE])) << (SLICE * i);
      word_q <= word;
    end

  // STAGE TWO
  logic [XLEN-1:0] sum;

  assign sum     = ((partial[0] + partial[1]) + (partial[2] + partial[3])) +
                   ((partial[4] + partial[5]) + (partial[6] + partial[7]));
  assign product = word_q ? XLEN'(signed'(sum[31:0])) : sum;

endmodule
