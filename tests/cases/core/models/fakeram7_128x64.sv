// Behavioural model of fakeram7_128x64, read data registered and valid the cycle after the address.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [128];

  // Read data is undefined after a cycle without ce_in, so nothing may rely on it holding
  always_ff @(posedge clk)
    if (ce_in) begin
      if (we_in) mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end

endmodule
