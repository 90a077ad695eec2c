// Two arrays addressed from small tables, one read asynchronously and one through a clocked read port.
module memory_read (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       req,
  input  logic       load,
  input  logic [1:0] slot,
  input  logic [3:0] row,
  input  logic [7:0] wdata,
  output logic [7:0] rdata_async,
  output logic [7:0] rdata_clocked
);

  logic       reset_n;
  logic [1:0] entry;
  logic [3:0] async_table [4];
  logic [3:0] clocked_table [4];
  logic [3:0] async_row, clocked_row;

  reset_sync u_reset_sync (.clk(clk), .rst_async_n(rst_n), .rst_n(reset_n));

  assign entry = {slot[1] & reset_n, slot[0]};

  // TABLES
  always_ff @(posedge clk)
    if (load) begin
      async_table[slot]   <= row;
      clocked_table[slot] <= row;
    end

  assign async_row = async_table[entry];

  always_ff @(posedge clk)
    clocked_row <= clocked_table[entry];

  // ARRAYS
  array_16x8 u_async_read (
    .clk(clk), .ce_in(req), .we_in(1'b0), .addr_in(async_row), .wd_in(wdata), .rd_out(rdata_async)
  );

  array_16x8 u_clocked_read (
    .clk(clk), .ce_in(req), .we_in(1'b0), .addr_in(clocked_row), .wd_in(wdata), .rd_out(rdata_clocked)
  );

endmodule
