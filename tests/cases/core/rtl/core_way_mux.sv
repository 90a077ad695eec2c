// One-hot read data select across the ways of a cache.
module core_way_mux #(
  parameter int WAYS  = 2,
  parameter int WIDTH = 32
) (
  input  logic [WAYS-1:0][WIDTH-1:0] data,
  input  logic [WAYS-1:0]            select,
  output logic [WIDTH-1:0]           out
);

  always_comb begin
    out = '0;
    for (int w = 0; w < WAYS; w++)
      out |= data[w] & {WIDTH{select[w]}};
  end

endmodule
