// Integer ALU with the RV64 32-bit word operations.
module core_alu
  import core_pkg::*;
#(
  parameter int XLEN = 64
) (
  input  alu_t            op,
  input  logic            word,
  input  logic [XLEN-1:0] a,
  input  logic [XLEN-1:0] b,
  output logic [XLEN-1:0] result
);

  localparam int SB = $clog2(XLEN);

  logic [XLEN:0]   difference;
  logic [XLEN-1:0] sum;
  logic            less;
  logic            less_unsigned;
  logic [XLEN-1:0] shift_in;
  logic [XLEN-1:0] shift_right_in;
  logic [SB-1:0]   shamt;
  logic            fill;
  logic [XLEN-1:0] shifted_right;
  logic [XLEN-1:0] shifted;
  logic [XLEN-1:0] full;

  assign difference    = {1'b0, a} - {1'b0, b};
  assign sum           = op == ALU_ADD ? a + b : difference[XLEN-1:0];
  assign less_unsigned = difference[XLEN];
  assign less          = a[XLEN-1] != b[XLEN-1] ? a[XLEN-1] : difference[XLEN-1];

  // Word shifts see a 32-bit operand, extended by their own kind
  always_comb begin
    shift_in = a;
    shamt    = b[SB-1:0];
    if (word) begin
      shift_in = op == ALU_SRA ? XLEN'(signed'(a[31:0])) : XLEN'(a[31:0]);
      shamt    = SB'(b[4:0]);
    end
  end

  // One right shifter serves left shifts through bit reversal
  assign shift_right_in = op == ALU_SLL ? {<<{shift_in}} : shift_in;
  assign fill           = op == ALU_SRA && shift_in[XLEN-1];
  assign shifted_right  = XLEN'({{XLEN{fill}}, shift_right_in} >> shamt);
  assign shifted        = op == ALU_SLL ? {<<{shifted_right}} : shifted_right;

  always_comb
    case (op)
      ALU_ADD, ALU_SUB:          full = sum;
      ALU_SLL, ALU_SRL, ALU_SRA: full = shifted;
      ALU_SLT:                   full = XLEN'(less);
      ALU_SLTU:                  full = XLEN'(less_unsigned);
      ALU_XOR:                   full = a ^ b;
      ALU_OR:                    full = a | b;
      default:                   full = a & b;
    endcase

  assign result = word ? XLEN'(signed'(full[31:0])) : full;

endmodule
