// Instruction decoder for the RV64IM subset (RV32IM when XLEN is 32) and the TLB writes.
module core_decode
  import core_pkg::*;
#(
  parameter int XLEN  = 64,
  parameter int NREGS = 16
) (
  input  logic [31:0]     instr,
  output decoded_t        dec,
  output logic [XLEN-1:0] imm
);

  localparam bit RV64 = XLEN == 64;

  logic [6:0] opcode;
  logic [2:0] funct3;
  logic [6:0] funct7;
  logic       shift_ok;
  logic       csr_ok;

  assign opcode = instr[6:0];
  assign funct3 = instr[14:12];
  assign funct7 = instr[31:25];

  // Shift immediates above 31 exist only in RV64
  assign shift_ok = (funct7[6:1] == 6'b000000 || funct7[6:1] == 6'b010000) && (RV64 || !instr[25]);
  assign csr_ok   = instr[31:20] inside {CSR_MSCRATCH, CSR_MEPC, CSR_MCAUSE, CSR_MTVAL, CSR_MINSTRET};

  always_comb begin
    dec          = '0;
    dec.op       = OP_ALU;
    dec.alu      = ALU_ADD;
    dec.funct3   = funct3;
    dec.rd       = instr[11:7];
    dec.rs1      = instr[19:15];
    dec.rs2      = instr[24:20];
    dec.csr      = instr[31:20];
    imm          = XLEN'(signed'(instr[31:20]));

    case (opcode)
      7'b0110111: begin
        dec.a_zero = 1'b1;
        dec.b_imm = 1'b1;
        dec.rd_write = 1'b1;
        imm = XLEN'(signed'({instr[31:12], 12'b0}));
      end
      7'b0010111: begin
        dec.a_pc = 1'b1;
        dec.b_imm = 1'b1;
        dec.rd_write = 1'b1;
        imm = XLEN'(signed'({instr[31:12], 12'b0}));
      end
      7'b1101111: begin
        dec.op = OP_JAL;
        dec.rd_write = 1'b1;
        imm = XLEN'(signed'({instr[31], instr[19:12], instr[20], instr[30:21], 1'b0}));
      end
      7'b1100111: begin
        dec.op = OP_JALR;
        dec.rd_write = 1'b1;
        dec.rs1_used = 1'b1;
        dec.illegal = funct3 != 3'b000;
      end
      7'b1100011: begin
        dec.op = OP_BRANCH;
        dec.rs1_used = 1'b1;
        dec.rs2_used = 1'b1;
        dec.illegal = funct3 inside {3'b010, 3'b011};
        imm = XLEN'(signed'({instr[31], instr[7], instr[30:25], instr[11:8], 1'b0}));
      end
      7'b0000011: begin
        dec.op = OP_LOAD;
        dec.b_imm = 1'b1;
        dec.rd_write = 1'b1;
        dec.rs1_used = 1'b1;
        dec.illegal = funct3 == 3'b111 || (!RV64 && funct3 inside {3'b011, 3'b110});
      end
      7'b0100011: begin
        dec.op = OP_STORE;
        dec.b_imm = 1'b1;
        dec.rs1_used = 1'b1;
        dec.rs2_used = 1'b1;
        dec.illegal = funct3[2] || (!RV64 && funct3 == 3'b011);
        imm = XLEN'(signed'({instr[31:25], instr[11:7]}));
      end
      7'b0010011, 7'b0011011: begin
        dec.b_imm = 1'b1;
        dec.rd_write = 1'b1;
        dec.rs1_used = 1'b1;
        dec.word = opcode[3];
        case (funct3)
          3'b000: dec.alu = ALU_ADD;
          3'b010: dec.alu = ALU_SLT;
          3'b011: dec.alu = ALU_SLTU;
          3'b100: dec.alu = ALU_XOR;
          3'b110: dec.alu = ALU_OR;
          3'b111: dec.alu = ALU_AND;
          3'b001: dec.alu = ALU_SLL;
          default: dec.alu = funct7[5] ? ALU_SRA : ALU_SRL;
        endcase
        if (funct3 inside {3'b001, 3'b101}) begin
          imm = XLEN'(instr[25:20]);
          dec.illegal = !shift_ok || (funct3 == 3'b001 && funct7[5]) || (dec.word && instr[25]);
        end
        if (dec.word) dec.illegal = dec.illegal || !RV64 || !(funct3 inside {3'b000, 3'b001, 3'b101});
      end
      7'b0110011, 7'b0111011: begin
        dec.rd_write = 1'b1;
        dec.rs1_used = 1'b1;
        dec.rs2_used = 1'b1;
        dec.word = opcode[3];
        if (funct7 == 7'b0000001) begin
          dec.op = funct3[2] ? OP_DIV : OP_MUL;
          dec.illegal = funct3 inside {3'b001, 3'b010, 3'b011};
        end else begin
          case (funct3)
            3'b000: dec.alu = funct7[5] ? ALU_SUB : ALU_ADD;
            3'b001: dec.alu = ALU_SLL;
            3'b010: dec.alu = ALU_SLT;
            3'b011: dec.alu = ALU_SLTU;
            3'b100: dec.alu = ALU_XOR;
            3'b101: dec.alu = funct7[5] ? ALU_SRA : ALU_SRL;
            3'b110: dec.alu = ALU_OR;
            default: dec.alu = ALU_AND;
          endcase
          dec.illegal = !(funct7 == 7'b0000000 || (funct7 == 7'b0100000 && funct3 inside {3'b000, 3'b101}));
          if (dec.word) dec.illegal = dec.illegal || !(funct3 inside {3'b000, 3'b001, 3'b101});
        end
        if (dec.word) dec.illegal = dec.illegal || !RV64;
      end
      7'b0001111: begin
        dec.op = OP_NOP;
      end
      7'b1110011: begin
        dec.b_imm = 1'b1;
        dec.a_zero = funct3 == 3'b000;
        imm = '0;
        if (funct3 == 3'b000) begin
          case (instr)
            32'h0000_0073: dec.op = OP_ECALL;
            32'h0010_0073: dec.op = OP_EBREAK;
            32'h3020_0073: dec.op = OP_MRET;
            default: dec.illegal = 1'b1;
          endcase
        end else begin
          dec.op = OP_CSR;
          dec.rd_write = 1'b1;
          dec.rs1_used = 1'b1;
          dec.illegal = funct3[2] || !csr_ok;
        end
      end
      7'b0001011: begin
        dec.op = funct3[0] ? OP_TLBWD : OP_TLBWI;
        dec.b_imm = 1'b1;
        dec.rs1_used = 1'b1;
        dec.rs2_used = 1'b1;
        imm = '0;
        dec.illegal = funct3[2:1] != 2'b00 || funct7 != 7'b0000000;
      end
      default: dec.illegal = 1'b1;
    endcase

    if (NREGS < 32 && ((dec.rd_write && dec.rd[4]) || (dec.rs1_used && dec.rs1[4]) || (dec.rs2_used && dec.rs2[4])))
      dec.illegal = 1'b1;
    if (dec.rd == 5'd0) dec.rd_write = 1'b0;
    if (instr[1:0] != 2'b11) dec.illegal = 1'b1;
    // An illegal instruction carries its own bits to the trap value through the ALU
    if (dec.illegal) begin
      dec.op       = OP_NOP;
      dec.alu      = ALU_ADD;
      dec.word     = 1'b0;
      dec.a_pc     = 1'b0;
      dec.a_zero   = 1'b1;
      dec.b_imm    = 1'b1;
      dec.rd_write = 1'b0;
      dec.rs1_used = 1'b0;
      dec.rs2_used = 1'b0;
      imm          = XLEN'(instr);
    end
  end

endmodule
