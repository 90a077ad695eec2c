// Integer register file, two read ports and one write port, register 0 reads as zero.
module core_regfile #(
  parameter int XLEN  = 64,
  parameter int NREGS = 32
) (
  input  logic            clk,
  input  logic            write_en,
  input  logic [4:0]      write_index,
  input  logic [XLEN-1:0] write_data,
  input  logic [4:0]      read_index_a,
  output logic [XLEN-1:0] read_data_a,
  input  logic [4:0]      read_index_b,
  output logic [XLEN-1:0] read_data_b
);

  localparam int IB = $clog2(NREGS);

  logic [XLEN-1:0] regs [1:NREGS-1];

  always_ff @(posedge clk)
    if (write_en && write_index != 5'd0) regs[write_index[IB-1:0]] <= write_data;

  assign read_data_a = read_index_a[IB-1:0] == '0 ? '0 : regs[read_index_a[IB-1:0]];
  assign read_data_b = read_index_b[IB-1:0] == '0 ? '0 : regs[read_index_b[IB-1:0]];

endmodule
