// Array enable gated by an asynchronous reset port, write enable by a synchronous one.
module reset_port (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sync_rst_n,
  input  logic       req,
  input  logic       write,
  input  logic [3:0] addr,
  input  logic [7:0] wdata,
  output logic [7:0] rdata,
  output logic       busy
);

  logic write_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) busy <= 1'b0;
    else busy <= req;

  always_ff @(posedge clk)
    if (!sync_rst_n) write_q <= 1'b0;
    else write_q <= write;

  array_16x8 u_array (
    .clk(clk), .ce_in(req & rst_n), .we_in(write_q & sync_rst_n), .addr_in(addr), .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
