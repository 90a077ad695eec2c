// Write enable reached from the synchronized reset through three gates and a mux.
module mux_levels (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       req,
  input  logic       write,
  input  logic       hold,
  input  logic       debug,
  input  logic       debug_write,
  input  logic [3:0] addr,
  input  logic [7:0] wdata,
  output logic [7:0] rdata
);

  logic reset_n;
  logic open_port, accepted, kept, write_enable;

  reset_sync u_reset_sync (.clk(clk), .rst_async_n(rst_n), .rst_n(reset_n));

  assign open_port    = reset_n & ~hold;
  assign accepted     = open_port & write;
  assign kept         = accepted | (write & hold & debug);
  assign write_enable = debug ? debug_write : kept;

  array_16x8 u_array (
    .clk(clk), .ce_in(req), .we_in(write_enable), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)
  );

endmodule
