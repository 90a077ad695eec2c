// Array address held in a register that resets asynchronously.
module reset_address (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       req,
  input  logic       write,
  input  logic [3:0] addr,
  input  logic [7:0] wdata,
  output logic [7:0] rdata
);

  logic [3:0] addr_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) addr_q <= '0;
    else if (req) addr_q <= addr;

  array_16x8 u_array (
    .clk(clk), .ce_in(req), .we_in(write), .addr_in(addr_q), .wd_in(wdata), .rd_out(rdata)
  );

endmodule
