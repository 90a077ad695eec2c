// Single-port array whose enables come from the debug unit in the debug mode.
module core_ram #(
  parameter int DEPTH = 64,
  parameter int WIDTH = 21,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             debug_mode,
  input  logic             func_ce,
  input  logic             func_we,
  input  logic             dbg_ce,
  input  logic             dbg_we,
  input  logic [AW-1:0]    addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata
);

  logic ce;
  logic we;

  // Address and write data are selected once for each group of arrays that shares them
  assign ce = debug_mode ? dbg_ce : func_ce;
  assign we = debug_mode ? dbg_we : func_we;

  // MACRO
  if (DEPTH == 256 && WIDTH == 32) begin : g_256x32
    fakeram7_256x32 u_macro (.clk, .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata));
  end else if (DEPTH == 256 && WIDTH == 34) begin : g_256x34
    fakeram7_256x34 u_macro (.clk, .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata));
  end else if (DEPTH == 128 && WIDTH == 64) begin : g_128x64
    fakeram7_128x64 u_macro (.clk, .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata));
  end else if (DEPTH == 64 && WIDTH == 21) begin : g_64x21
    fakeram7_64x21 u_macro (.clk, .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata));
  end else if (DEPTH == 64 && WIDTH == 25) begin : g_64x25
    fakeram7_64x25 u_macro (.clk, .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata));
  end else if (DEPTH == 64 && WIDTH == 28) begin : g_64x28
    fakeram7_64x28 u_macro (.clk, .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata));
  end else begin : g_none
    $error("core_ram: no fakeram7 master is %0dx%0d", DEPTH, WIDTH);
  end

endmodule
