// Synchronized reset reaching the data, enable and synchronous reset pins of registers that drive the array.
module flop_pins (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       req,
  input  logic       write,
  input  logic [3:0] addr,
  input  logic [7:0] wdata,
  output logic [7:0] rdata
);

  logic       reset_n;
  logic       enable_q, write_q;
  logic [3:0] addr_q;

  reset_sync u_reset_sync (.clk(clk), .rst_async_n(rst_n), .rst_n(reset_n));

  // DATA, ENABLE AND SYNCHRONOUS RESET
  always_ff @(posedge clk)
    enable_q <= req & reset_n;

  always_ff @(posedge clk)
    if (reset_n) write_q <= write;

  always_ff @(posedge clk)
    if (!reset_n) addr_q <= '0;
    else addr_q <= addr;

  array_16x8 u_array (
    .clk(clk), .ce_in(enable_q), .we_in(write_q), .addr_in(addr_q), .wd_in(wdata), .rd_out(rdata)
  );

endmodule
