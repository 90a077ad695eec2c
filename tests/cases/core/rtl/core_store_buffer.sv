// One-entry store buffer that holds a committed store until the data-cache port is free.
module core_store_buffer #(
  parameter int XLEN     = 64,
  parameter int WAY_BITS = 2,
  parameter int TAG_BITS = 19,
  parameter int WBY      = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                push,
  input  logic [11:0]         push_addr,
  input  logic [WAY_BITS-1:0] push_way,
  input  logic [TAG_BITS-1:0] push_tag,
  input  logic [XLEN-1:0]     push_data,
  input  logic                drain,
  input  logic [11:0]         lookup_addr,
  output logic                valid,
  output logic                match,
  output logic [11:0]         addr,
  output logic [WAY_BITS-1:0] way,
  output logic [TAG_BITS-1:0] tag,
  output logic [XLEN-1:0]     data
);

  always_ff @(posedge clk)
    if (!rst_n) valid <= 1'b0;
    else if (push) valid <= 1'b1;
    else if (drain) valid <= 1'b0;

  always_ff @(posedge clk)
    if (push) begin
      addr <= push_addr;
      way  <= push_way;
      tag  <= push_tag;
      data <= push_data;
    end

  assign match = valid && addr[11:WBY] == lookup_addr[11:WBY];

endmodule
