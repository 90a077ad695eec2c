// Behavioural model of fakeram7_256x34, read data registered and valid the cycle after the address.
module fakeram7_256x34 (
  output logic [33:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [33:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [33:0] mem [256];

  // Read data is undefined after a cycle without ce_in, so nothing may rely on it holding
  always_ff @(posedge clk)
    if (ce_in) begin
      if (we_in) mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end

endmodule
