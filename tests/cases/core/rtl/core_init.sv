// Clears the tag, TLB and predictor arrays after a functional reset, one row a cycle.
module core_init (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       debug_mode,
  output logic       busy,
  output logic       write,
  output logic [7:0] index
);

  logic [8:0] count;

  // The sweep waits in the debug mode, because the arrays are then on the debug side
  always_ff @(posedge clk)
    if (!rst_n) count <= '0;
    else if (busy && !debug_mode) count <= count + 1'b1;

  assign busy  = !count[8];
  assign write = busy && !debug_mode;
  assign index = count[7:0];

endmodule
