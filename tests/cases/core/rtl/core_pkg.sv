// Shared encodings of the core.
package core_pkg;

  typedef enum logic [2:0] {
    REFILL_IDLE,
    REFILL_EVICT,
    REFILL_FILL,
    REFILL_WRITE,
    REFILL_WRITEBACK
  } refill_state_t;

  // Trap causes
  localparam logic [4:0] CAUSE_ILLEGAL      = 5'd2;
  localparam logic [4:0] CAUSE_LOAD_ALIGN   = 5'd4;
  localparam logic [4:0] CAUSE_STORE_ALIGN  = 5'd6;
  localparam logic [4:0] CAUSE_ECALL        = 5'd11;
  localparam logic [4:0] CAUSE_FETCH_PAGE   = 5'd12;
  localparam logic [4:0] CAUSE_LOAD_PAGE    = 5'd13;
  localparam logic [4:0] CAUSE_STORE_PAGE   = 5'd15;

  typedef enum logic [3:0] {
    OP_ALU,
    OP_BRANCH,
    OP_JAL,
    OP_JALR,
    OP_LOAD,
    OP_STORE,
    OP_MUL,
    OP_DIV,
    OP_CSR,
    OP_ECALL,
    OP_EBREAK,
    OP_MRET,
    OP_TLBWI,
    OP_TLBWD,
    OP_NOP
  } op_t;

  typedef enum logic [3:0] {
    ALU_ADD,
    ALU_SUB,
    ALU_SLL,
    ALU_SLT,
    ALU_SLTU,
    ALU_XOR,
    ALU_SRL,
    ALU_SRA,
    ALU_OR,
    ALU_AND
  } alu_t;

  typedef struct packed {
    op_t        op;
    alu_t       alu;
    logic       word;      // 32-bit operation of RV64
    logic       a_pc;
    logic       a_zero;
    logic       b_imm;
    logic [2:0] funct3;
    logic [4:0] rd;
    logic [4:0] rs1;
    logic [4:0] rs2;
    logic       rd_write;
    logic       rs1_used;
    logic       rs2_used;
    logic       illegal;
    logic [11:0] csr;
  } decoded_t;

  localparam logic [11:0] CSR_MSCRATCH = 12'h340;
  localparam logic [11:0] CSR_MEPC     = 12'h341;
  localparam logic [11:0] CSR_MCAUSE   = 12'h342;
  localparam logic [11:0] CSR_MTVAL    = 12'h343;
  localparam logic [11:0] CSR_MINSTRET = 12'hB02;

endpackage
