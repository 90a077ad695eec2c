// Request registers that reset synchronously only, in front of one array.
module sync_reset_only (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       req,
  input  logic       write,
  input  logic [3:0] addr,
  input  logic [7:0] wdata,
  output logic [7:0] rdata
);

  logic       enable_q, write_q;
  logic [3:0] addr_q;

  always_ff @(posedge clk)
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q  <= 1'b0;
      addr_q   <= '0;
    end else begin
      enable_q <= req;
      write_q  <= write;
      addr_q   <= addr;
    end

  array_16x8 u_array (
    .clk(clk), .ce_in(enable_q && rst_n), .we_in(write_q), .addr_in(addr_q), .wd_in(wdata), .rd_out(rdata)
  );

endmodule
