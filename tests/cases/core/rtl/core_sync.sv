// Two-flop synchronizer for a level that stays stable for several destination cycles.
module core_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic [1:0] stages;

  always_ff @(posedge clk)
    if (!rst_n) stages <= 2'b00;
    else stages <= {stages[0], d};

  assign q = stages[1];

endmodule
