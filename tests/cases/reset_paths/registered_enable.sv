// Array enable taken from a register that samples the synchronized reset.
module registered_enable (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       req,
  input  logic       write,
  input  logic [3:0] addr,
  input  logic [7:0] wdata,
  output logic [7:0] rdata
);

  logic reset_n;
  logic enable_q;

  reset_sync u_reset_sync (.clk(clk), .rst_async_n(rst_n), .rst_n(reset_n));

  always_ff @(posedge clk)
    enable_q <= req && reset_n;

  array_16x8 u_array (
    .clk(clk), .ce_in(enable_q), .we_in(write), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)
  );

endmodule
