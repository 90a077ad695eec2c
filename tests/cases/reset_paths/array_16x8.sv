// Behavioural model of a 16x8 single-port array, kept as a black box by the reset path check.
module array_16x8 (
  input  logic       clk,
  input  logic       ce_in,
  input  logic       we_in,
  input  logic [3:0] addr_in,
  input  logic [7:0] wd_in,
  output logic [7:0] rd_out
);

  logic [7:0] memory [16];

  always_ff @(posedge clk)
    if (ce_in) begin
      if (we_in) memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end

endmodule
