// Row register loaded from a strap input at reset, with the strap also addressing the array.
module reset_value (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       req,
  input  logic [3:0] boot_row,
  input  logic [3:0] addr,
  input  logic [7:0] wdata,
  output logic [7:0] rdata,
  output logic [3:0] row
);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) row <= boot_row;
    else if (req) row <= addr;

  array_16x8 u_array (
    .clk(clk), .ce_in(req), .we_in(1'b0), .addr_in(boot_row), .wd_in(wdata), .rd_out(rdata)
  );

endmodule
