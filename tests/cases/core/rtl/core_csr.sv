// Machine trap registers and the retired-instruction counter.
module core_csr
  import core_pkg::*;
#(
  parameter int XLEN = 64
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            access,
  input  logic [11:0]     address,
  input  logic [2:0]      funct3,
  input  logic [XLEN-1:0] wdata,
  output logic [XLEN-1:0] rdata,
  input  logic            trap,
  input  logic [XLEN-1:0] trap_pc,
  input  logic [4:0]      trap_cause,
  input  logic [XLEN-1:0] trap_value,
  input  logic            retire,
  output logic [XLEN-1:0] mepc
);

  logic [XLEN-1:0] mscratch;
  logic [XLEN-1:0] mcause;
  logic [XLEN-1:0] mtval;
  logic [XLEN-1:0] minstret;
  logic [XLEN-1:0] updated;

  always_comb
    case (address)
      CSR_MSCRATCH: rdata = mscratch;
      CSR_MEPC:     rdata = mepc;
      CSR_MCAUSE:   rdata = mcause;
      CSR_MTVAL:    rdata = mtval;
      default:      rdata = minstret;
    endcase

  always_comb
    case (funct3[1:0])
      2'b01:   updated = wdata;
      2'b10:   updated = rdata | wdata;
      default: updated = rdata & ~wdata;
    endcase

  always_ff @(posedge clk)
    if (!rst_n) begin
      mscratch <= '0;
      mepc     <= '0;
      mcause   <= '0;
      mtval    <= '0;
      minstret <= '0;
    end else begin
      if (trap) begin
        mepc   <= trap_pc;
        mcause <= XLEN'(trap_cause);
        mtval  <= trap_value;
      end else if (access) begin
        case (address)
          CSR_MSCRATCH: mscratch <= updated;
          CSR_MEPC:     mepc     <= {updated[XLEN-1:2], 2'b00};
          CSR_MCAUSE:   mcause   <= updated;
          CSR_MTVAL:    mtval    <= updated;
          default: ;
        endcase
      end
      if (retire) minstret <= minstret + 1'b1;
    end

endmodule
