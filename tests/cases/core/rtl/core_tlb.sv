// Direct-mapped TLB of 64 entries in one array, with the untranslated upper half of the address space.
module core_tlb #(
  parameter int XLEN      = 64,
  parameter int PA_BITS   = 31,
  parameter int WIDTH     = 25,
  parameter bit HAS_WRITE = 0,
  localparam int PPN_BITS = PA_BITS - 12
) (
  input  logic                clk,
  input  logic                debug_mode,

  input  logic                init_en,
  input  logic [5:0]          init_index,
  input  logic                write_en,
  input  logic [XLEN-1:0]     write_va,
  input  logic [XLEN-1:0]     write_entry,
  input  logic                lookup_en,
  input  logic [XLEN-1:0]     lookup_va,

  input  logic [XLEN-1:0]     compare_va,
  output logic                hit,
  output logic [PPN_BITS-1:0] ppn,
  output logic                writable,

  input  logic                dbg_ce,
  input  logic                dbg_we,
  input  logic [7:0]          dbg_addr,
  input  logic [63:0]         dbg_wdata,
  output logic [63:0]         dbg_rdata
);

  localparam int VTAG_BITS = WIDTH - 1 - int'(HAS_WRITE) - PPN_BITS;

  logic             ce;
  logic             we;
  logic [5:0]       index;
  logic [WIDTH-1:0] wdata;
  logic [WIDTH-1:0] entry;

  // PORT SELECT
  always_comb begin
    ce    = init_en | write_en | lookup_en;
    we    = init_en | write_en;
    index = init_en ? init_index : write_en ? write_va[17:12] : lookup_va[17:12];
    wdata = '0;
    if (!init_en) begin
      wdata[0] = write_entry[0];
      if (HAS_WRITE) wdata[1] = write_entry[1];
      wdata[1 + int'(HAS_WRITE) +: VTAG_BITS] = write_va[18 +: VTAG_BITS];
      wdata[WIDTH-1 -: PPN_BITS] = write_entry[12 +: PPN_BITS];
    end
  end

  core_ram #(.DEPTH(64), .WIDTH(WIDTH)) u_ram (
    .clk, .debug_mode, .func_ce(ce), .func_we(we), .dbg_ce, .dbg_we,
    .addr(debug_mode ? dbg_addr[5:0] : index), .wdata(debug_mode ? dbg_wdata[WIDTH-1:0] : wdata),
    .rdata(entry)
  );

  assign dbg_rdata = 64'(entry);

  core_tlb_compare #(.XLEN(XLEN), .PA_BITS(PA_BITS), .WIDTH(WIDTH), .HAS_WRITE(HAS_WRITE)) u_compare (
    .entry, .va(compare_va), .hit, .ppn, .writable
  );

endmodule
