// Counter behind a reset synchronizer, with no array.
module no_array (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       step,
  output logic [7:0] count
);

  logic reset_n;

  reset_sync u_reset_sync (.clk(clk), .rst_async_n(rst_n), .rst_n(reset_n));

  always_ff @(posedge clk)
    if (!reset_n) count <= '0;
    else if (step) count <= count + 8'd1;

endmodule
