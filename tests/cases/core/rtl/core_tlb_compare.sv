// TLB entry match against a virtual address.
module core_tlb_compare #(
  parameter int XLEN      = 64,
  parameter int PA_BITS   = 31,
  parameter int WIDTH     = 25,
  parameter bit HAS_WRITE = 0,
  localparam int PPN_BITS = PA_BITS - 12
) (
  input  logic [WIDTH-1:0]    entry,
  input  logic [XLEN-1:0]     va,
  output logic                hit,
  output logic [PPN_BITS-1:0] ppn,
  output logic                writable
);

  localparam int VTAG_BITS = WIDTH - 1 - int'(HAS_WRITE) - PPN_BITS;
  localparam int VA_BITS   = 18 + VTAG_BITS;

  logic untranslated;
  logic upper_zero;
  logic tag_match;

  assign untranslated = va[XLEN-1];
  assign upper_zero   = va[XLEN-2:VA_BITS] == '0;
  assign tag_match    = entry[1 + int'(HAS_WRITE) +: VTAG_BITS] == va[18 +: VTAG_BITS];

  assign hit      = untranslated | (entry[0] & upper_zero & tag_match);
  assign ppn      = untranslated ? va[12 +: PPN_BITS] : entry[WIDTH-1 -: PPN_BITS];
  assign writable = untranslated | (HAS_WRITE ? entry[1] : 1'b0);

endmodule
