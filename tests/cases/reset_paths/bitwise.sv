// Write data mixed bit by bit with an asynchronously reset flag, whose own bit leaves the block.
module bitwise (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       req,
  input  logic       write,
  input  logic       mark,
  input  logic [3:0] addr,
  input  logic [7:0] wdata,
  output logic [7:0] rdata,
  output logic       marked
);

  logic       flag_q;
  logic [7:0] data_q;
  logic [7:0] mixed;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) flag_q <= 1'b0;
    else flag_q <= mark;

  always_ff @(posedge clk)
    data_q <= wdata;

  assign mixed  = data_q ^ {flag_q, 7'd0};
  assign marked = mixed[7];

  array_16x8 u_array (
    .clk(clk), .ce_in(req), .we_in(write), .addr_in(addr), .wd_in({1'b0, mixed[6:0]}), .rd_out(rdata)
  );

endmodule
