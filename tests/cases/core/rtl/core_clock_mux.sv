// Array clock select between the functional and debug clocks.
module core_clock_mux (
  input  logic clk,
  input  logic dbg_clk,
  input  logic debug_mode,
  output logic array_clk
);

`ifdef SYNTHESIS
  logic select_n;

  // Explicit cells so that the floorplan can hold them as dont-touch instances
  INVx2_ASAP7_75t_R u_select_inv (.A(debug_mode), .Y(select_n));
  AO22x2_ASAP7_75t_R u_mux (.A1(clk), .A2(select_n), .B1(dbg_clk), .B2(debug_mode), .Y(array_clk));
`else
  assign array_clk = debug_mode ? dbg_clk : clk;
`endif

endmodule
