// Reset synchronizer, asserted asynchronously and released on the second clock edge.
module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_async_n)
    if (!rst_async_n) stages <= 2'b00;
    else stages <= {stages[0], 1'b1};

  assign rst_n = stages[1];

endmodule
