// Tag match of one cache way.
module core_tag_compare #(
  parameter int TAG_BITS = 20
) (
  input  logic                valid,
  input  logic [TAG_BITS-1:0] stored_tag,
  input  logic [TAG_BITS-1:0] lookup_tag,
  output logic                hit
);

  assign hit = valid && stored_tag == lookup_tag;

endmodule
