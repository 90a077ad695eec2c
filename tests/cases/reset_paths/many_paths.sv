// Two arrays whose address and write data come from registers that reset asynchronously.
module many_paths (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       req,
  input  logic       write,
  input  logic [3:0] addr,
  input  logic [7:0] wdata,
  output logic [7:0] rdata_low,
  output logic [7:0] rdata_high
);

  logic [3:0] addr_q;
  logic [7:0] wdata_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      addr_q  <= '0;
      wdata_q <= '0;
    end else begin
      addr_q  <= addr;
      wdata_q <= wdata;
    end

  array_16x8 u_low (
    .clk(clk), .ce_in(req), .we_in(write), .addr_in(addr_q), .wd_in(wdata_q), .rd_out(rdata_low)
  );

  array_16x8 u_high (
    .clk(clk), .ce_in(req), .we_in(write), .addr_in(addr_q), .wd_in(~wdata_q), .rd_out(rdata_high)
  );

endmodule
