// Decode, execute, memory and write-back stages with traps, halts and the store buffer.
module core_pipeline
  import core_pkg::*;
#(
  parameter int XLEN     = 64,
  parameter int NREGS    = 16,
  parameter int PA_BITS  = 31,
  parameter int DC_WAYS  = 4,
  parameter int DC_LO    = 6,
  localparam int PPN_BITS    = PA_BITS - 12,
  localparam int WBY         = $clog2(XLEN / 8),
  localparam int DC_WAY_BITS = $clog2(DC_WAYS > 1 ? DC_WAYS : 2),
  localparam int DC_TAG_BITS = PA_BITS - DC_LO - 6
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     run,

  // fetch
  input  logic                     fetch_valid,
  input  logic                     fetch_fault,
  input  logic [XLEN-1:0]          fetch_pc,
  input  logic [31:0]              fetch_instr,
  input  logic                     fetch_pred_taken,
  input  logic [XLEN-1:0]          fetch_pred_target,
  input  logic                     fetch_history_valid,
  input  logic [7:0]               fetch_history_index,
  input  logic [31:0]              fetch_history_row,
  output logic                     decode_ready,
  output logic                     redirect,
  output logic [XLEN-1:0]          redirect_pc,
  output logic                     halt_state,
  output logic                     halted,
  output logic                     itlb_write,
  output logic [XLEN-1:0]          tlb_write_va,
  output logic [XLEN-1:0]          tlb_write_entry,

  // predictor update
  output logic                     resolve_en,
  output logic [XLEN-1:0]          resolve_pc,
  output logic                     resolve_branch,
  output logic                     resolve_cond,
  output logic                     resolve_taken,
  output logic [XLEN-1:0]          resolve_target,
  output logic                     resolve_pred_taken,
  output logic [XLEN-1:0]          resolve_pred_target,
  output logic                     resolve_history_valid,
  output logic [7:0]               resolve_history_index,
  output logic [31:0]              resolve_history_row,

  // data TLB
  output logic                     dtlb_lookup,
  output logic [XLEN-1:0]          dtlb_lookup_va,
  output logic                     dtlb_write,
  output logic [XLEN-1:0]          dtlb_compare_va,
  input  logic                     dtlb_hit,
  input  logic [PPN_BITS-1:0]      dtlb_ppn,
  input  logic                     dtlb_writable,

  // data cache
  output logic                     dc_lookup,
  output logic [11:0]              dc_lookup_addr,
  output logic                     dc_store,
  output logic [DC_WAY_BITS-1:0]   dc_store_way,
  output logic [11:0]              dc_store_addr,
  output logic [XLEN-1:0]          dc_store_data,
  output logic [DC_TAG_BITS-1:0]   dc_store_tag,
  output logic [DC_TAG_BITS-1:0]   dc_compare_tag,
  output logic [11:0]              dc_select_addr,
  input  logic                     dc_hit,
  input  logic [DC_WAY_BITS-1:0]   dc_hit_way,
  input  logic [XLEN-1:0]          dc_rdata,

  // data refill
  output logic                     d_req,
  output logic [PA_BITS-1:DC_LO]   d_line,
  input  logic                     refill_dc_active,
  input  logic                     refill_busy,

  // debug halt
  input  logic                     halt_request
);

  localparam logic [XLEN-1:0] TRAP_VECTOR = {1'b1, (XLEN-1)'(0)} | XLEN'('h100);

  // ==== DECODE ====
  logic            d_valid;
  logic [XLEN-1:0] d_pc;
  logic [31:0]     d_instr;
  logic            d_fault;
  logic            d_pred_taken;
  logic [XLEN-1:0] d_pred_target;
  logic            d_history_valid;
  logic [7:0]      d_history_index;
  logic [31:0]     d_history_row;
  decoded_t        d_dec;
  decoded_t        d_ctl;
  logic [XLEN-1:0] d_imm;
  logic [XLEN-1:0] d_rs1_value;
  logic [XLEN-1:0] d_rs2_value;
  logic [XLEN-1:0] rf_rs1;
  logic [XLEN-1:0] rf_rs2;
  logic            d_advance;

  // ==== EXECUTE ====
  logic            e_valid;
  logic [XLEN-1:0] e_pc;
  decoded_t        e_dec;
  logic [XLEN-1:0] e_imm;
  logic [XLEN-1:0] e_rs1_value;
  logic [XLEN-1:0] e_rs2_value;
  logic            e_pred_taken;
  logic [XLEN-1:0] e_pred_target;
  logic            e_history_valid;
  logic [7:0]      e_history_index;
  logic [31:0]     e_history_row;
  logic            e_trap;
  logic [4:0]      e_cause;
  logic            e_advance;
  logic            e_free;
  logic            e_stall;
  logic            mispredict;
  logic [XLEN-1:0] e_next_pc;

  // ==== MEMORY ====
  logic            m_valid;
  logic [XLEN-1:0] m_pc;
  decoded_t        m_dec;
  logic [XLEN-1:0] m_result;
  logic [XLEN-1:0] m_rs2_value;
  logic            m_trap_in;
  logic [4:0]      m_cause_in;
  logic            m_data_ok;
  logic            m_stall;
  logic            m_retire;
  logic            m_flush;
  logic [XLEN-1:0] m_value;

  // ==== WRITE-BACK ====
  logic            w_valid;
  logic [XLEN-1:0] w_pc;
  logic            w_rd_write;
  logic [4:0]      w_rd;
  logic [XLEN-1:0] w_result;

  // ==== DECODE STAGE ====
  core_decode #(.XLEN(XLEN), .NREGS(NREGS)) u_decode (
    .instr(d_instr), .dec(d_dec), .imm(d_imm)
  );

  core_regfile #(.XLEN(XLEN), .NREGS(NREGS)) u_regfile (
    .clk,
    .write_en(w_valid && w_rd_write), .write_index(w_rd), .write_data(w_result),
    .read_index_a(d_dec.rs1), .read_data_a(rf_rs1),
    .read_index_b(d_dec.rs2), .read_data_b(rf_rs2)
  );

  // Write-back is one cycle ahead of the register file
  assign d_rs1_value = w_valid && w_rd_write && w_rd == d_dec.rs1 ? w_result : rf_rs1;
  assign d_rs2_value = w_valid && w_rd_write && w_rd == d_dec.rs2 ? w_result : rf_rs2;

  // A fetch fault passes its pc through the ALU as the trap value
  always_comb begin
    d_ctl = d_dec;
    if (d_fault) begin
      d_ctl.a_pc  = 1'b1;
      d_ctl.b_imm = 1'b1;
    end
  end

  assign d_advance    = run && d_valid && e_free && !mispredict && !m_flush;
  assign decode_ready = run && (!d_valid || d_advance) && !mispredict && !m_flush;

  always_ff @(posedge clk)
    if (!rst_n) d_valid <= 1'b0;
    else if (m_flush || mispredict) d_valid <= 1'b0;
    else if (!d_valid || d_advance) begin
      d_valid <= fetch_valid && decode_ready;
      d_pc            <= fetch_pc;
      d_instr         <= fetch_fault ? 32'h0000_0013 : fetch_instr;
      d_fault         <= fetch_fault;
      d_pred_taken    <= fetch_pred_taken;
      d_pred_target   <= fetch_pred_target;
      d_history_valid <= fetch_history_valid;
      d_history_index <= fetch_history_index;
      d_history_row   <= fetch_history_row;
    end

  // ==== EXECUTE STAGE ====
  logic [XLEN-1:0] e_a;
  logic [XLEN-1:0] e_b;
  logic [XLEN-1:0] alu_a;
  logic [XLEN-1:0] alu_b;
  logic [XLEN-1:0] alu_result;
  logic            m_forwardable;
  logic            m_late;
  logic            e_hazard;
  logic            e_mem;
  logic            e_misaligned;
  logic            taken;
  logic [XLEN-1:0] target;
  logic [XLEN-1:0] target_sum;
  logic [XLEN-1:0] link;
  logic [XLEN-1:0] predicted_next;
  logic [XLEN-1:0] div_result;
  logic            div_busy;
  logic            div_done;
  logic            div_start;
  logic [XLEN-1:0] product;

  // Loads, products and CSR reads are ready only in write-back
  assign m_late        = m_dec.op inside {OP_LOAD, OP_MUL, OP_CSR};
  assign m_forwardable = m_valid && m_dec.rd_write && !m_late;

  always_comb begin
    e_a = e_rs1_value;
    e_b = e_rs2_value;
    if (w_valid && w_rd_write && w_rd == e_dec.rs1) e_a = w_result;
    if (w_valid && w_rd_write && w_rd == e_dec.rs2) e_b = w_result;
    if (m_forwardable && m_dec.rd == e_dec.rs1) e_a = m_result;
    if (m_forwardable && m_dec.rd == e_dec.rs2) e_b = m_result;
  end

  assign e_hazard = m_valid && m_dec.rd_write && m_late &&
                    ((e_dec.rs1_used && m_dec.rd == e_dec.rs1) || (e_dec.rs2_used && m_dec.rd == e_dec.rs2));

  assign alu_a = e_dec.a_pc ? e_pc : e_dec.a_zero ? '0 : e_a;
  assign alu_b = e_dec.b_imm ? e_imm : e_b;

  core_alu #(.XLEN(XLEN)) u_alu (
    .op(e_dec.alu), .word(e_dec.word), .a(alu_a), .b(alu_b), .result(alu_result)
  );

  // BRANCH RESOLUTION
  always_comb begin
    case (e_dec.funct3)
      3'b000:  taken = e_a == e_b;
      3'b001:  taken = e_a != e_b;
      3'b100:  taken = $signed(e_a) < $signed(e_b);
      3'b101:  taken = $signed(e_a) >= $signed(e_b);
      3'b110:  taken = e_a < e_b;
      default: taken = e_a >= e_b;
    endcase
    if (e_dec.op inside {OP_JAL, OP_JALR}) taken = 1'b1;
    else if (e_dec.op != OP_BRANCH) taken = 1'b0;
  end

  // Targets drop both low bits, since every instruction is four bytes
  assign target_sum     = e_dec.op == OP_JALR ? e_a + e_imm : e_pc + e_imm;
  assign target         = {target_sum[XLEN-1:2], 2'b00};
  assign link           = e_pc + XLEN'(4);
  assign e_next_pc      = taken ? target : link;
  assign predicted_next = e_pred_taken ? e_pred_target : link;
  assign mispredict     = e_valid && e_advance && !m_flush && e_next_pc != predicted_next;

  assign resolve_en            = e_valid && e_advance && !m_flush &&
                                 (e_dec.op inside {OP_BRANCH, OP_JAL, OP_JALR} || e_pred_taken);
  assign resolve_pc            = e_pc;
  assign resolve_branch        = e_dec.op inside {OP_BRANCH, OP_JAL, OP_JALR};
  assign resolve_cond          = e_dec.op == OP_BRANCH;
  assign resolve_taken         = taken;
  assign resolve_target        = target;
  assign resolve_pred_taken    = e_pred_taken;
  assign resolve_pred_target   = e_pred_target;
  assign resolve_history_valid = e_history_valid;
  assign resolve_history_index = e_history_index;
  assign resolve_history_row   = e_history_row;

  // MEMORY ADDRESS
  assign e_mem = e_dec.op inside {OP_LOAD, OP_STORE};

  always_comb
    case (e_dec.funct3[1:0])
      2'b01:   e_misaligned = alu_result[0];
      2'b10:   e_misaligned = alu_result[1:0] != 2'b00;
      2'b11:   e_misaligned = alu_result[2:0] != 3'b000;
      default: e_misaligned = 1'b0;
    endcase

  // MULTIPLY AND DIVIDE
  core_multiplier #(.XLEN(XLEN)) u_multiplier (
    .clk, .advance(e_advance), .a(e_a), .b(e_b), .word(e_dec.word), .product
  );

  assign div_start = run && e_valid && e_dec.op == OP_DIV && !div_busy && !div_done && !e_hazard && !m_flush;

  core_divider #(.XLEN(XLEN)) u_divider (
    .clk, .rst_n, .start(div_start), .abort(m_flush), .clear(e_advance),
    .funct3(e_dec.funct3), .word(e_dec.word), .a(e_a), .b(e_b),
    .busy(div_busy), .done(div_done), .result(div_result)
  );

  // STAGE CONTROL
  assign e_stall   = m_stall || e_hazard || (e_dec.op == OP_DIV && !div_done) ||
                     (e_mem && m_valid && m_dec.op == OP_TLBWD);
  assign e_advance = e_valid && !e_stall && !m_flush;
  assign e_free    = !e_valid || e_advance;

  always_ff @(posedge clk)
    if (!rst_n) e_valid <= 1'b0;
    else if (m_flush) e_valid <= 1'b0;
    else if (e_free) begin
      e_valid         <= d_advance;
      e_pc            <= d_pc;
      e_dec           <= d_ctl;
      e_imm           <= d_fault ? '0 : d_imm;
      e_rs1_value     <= d_rs1_value;
      e_rs2_value     <= d_rs2_value;
      e_pred_taken    <= d_pred_taken;
      e_pred_target   <= d_pred_target;
      e_history_valid <= d_history_valid;
      e_history_index <= d_history_index;
      e_history_row   <= d_history_row;
      e_trap          <= d_fault || d_dec.illegal;
      e_cause         <= d_fault ? CAUSE_FETCH_PAGE : CAUSE_ILLEGAL;
    end else begin
      e_rs1_value <= e_a;
      e_rs2_value <= e_b;
    end

  // ==== MEMORY STAGE ====
  logic            m_mem;
  logic            m_store;
  logic            m_tlb_bad;
  logic            sb_valid;
  logic            sb_match;
  logic            sb_conflict;
  logic            sb_drain;
  logic [11:0]     sb_addr;
  logic [DC_WAY_BITS-1:0] sb_way;
  logic [DC_TAG_BITS-1:0] sb_tag;
  logic [XLEN-1:0] sb_data;
  logic            m_take;
  logic            m_wait;
  logic            m_relaunch;
  logic            e_launch;
  logic            halt_take;
  logic            trap_take;
  logic            ebreak_take;
  logic            mret_take;
  logic [4:0]      trap_cause;
  logic [XLEN-1:0] trap_value;
  logic [XLEN-1:0] mepc;
  logic [XLEN-1:0] csr_rdata;
  logic [PA_BITS-1:0] m_paddr;

  assign m_take    = run && m_valid;
  assign m_mem     = m_dec.op inside {OP_LOAD, OP_STORE} && !m_trap_in;
  assign m_store   = m_dec.op == OP_STORE;
  assign m_paddr   = {dtlb_ppn, m_result[11:0]};
  assign m_tlb_bad = m_mem && m_data_ok && (!dtlb_hit || (m_store && !dtlb_writable));

  assign dtlb_compare_va = m_result;
  assign dc_compare_tag  = m_paddr[PA_BITS-1:DC_LO+6];
  assign dc_select_addr  = m_result[11:0];

  // A store, or a load that meets the buffered store or misses, waits for the buffer to drain
  assign sb_conflict = sb_valid && (m_store || sb_match || !dc_hit);

  assign halt_take   = m_take && halt_request && !halt_state;
  assign trap_take   = m_take && !halt_take && (m_trap_in || m_tlb_bad || m_dec.op == OP_ECALL);
  assign ebreak_take = m_take && !halt_take && !trap_take && m_dec.op == OP_EBREAK;
  assign mret_take   = m_take && !halt_take && !trap_take && m_dec.op == OP_MRET;

  assign m_wait  = m_take && m_mem && !halt_take && !m_tlb_bad && (!m_data_ok || sb_conflict || !dc_hit);
  assign m_stall = (m_valid && !run) || m_wait;

  assign m_flush  = halt_take || trap_take || ebreak_take || mret_take;
  assign m_retire = m_take && !m_stall && !halt_take && !trap_take && !ebreak_take;

  assign d_req  = m_wait && m_data_ok && !sb_valid && !dc_hit;
  assign d_line = m_paddr[PA_BITS-1:DC_LO];

  // DATA-CACHE PORT
  assign m_relaunch = m_wait && !(m_data_ok && sb_conflict);
  assign e_launch   = run && e_advance && e_mem;
  assign sb_drain   = run && sb_valid && !m_relaunch && !e_launch && !refill_dc_active;

  assign dc_lookup      = m_relaunch || e_launch;
  assign dc_lookup_addr = m_relaunch ? m_result[11:0] : alu_result[11:0];
  assign dtlb_lookup    = dc_lookup;
  assign dtlb_lookup_va = m_relaunch ? m_result : alu_result;

  assign dc_store      = sb_drain;
  assign dc_store_way  = sb_way;
  assign dc_store_addr = sb_addr;
  assign dc_store_data = sb_data;
  assign dc_store_tag  = sb_tag;

  // STORE MERGE
  logic [XLEN-1:0]   store_shifted;
  logic [XLEN/8-1:0] store_bytes;
  logic [XLEN-1:0]   store_merged;
  logic [WBY-1:0]    offset;

  assign offset        = m_result[WBY-1:0];
  assign store_shifted = m_rs2_value << (8 * offset);

  always_comb begin
    case (m_dec.funct3[1:0])
      2'b00:   store_bytes = (XLEN/8)'(8'h01) << offset;
      2'b01:   store_bytes = (XLEN/8)'(8'h03) << offset;
      2'b10:   store_bytes = (XLEN/8)'(8'h0f) << offset;
      default: store_bytes = '1;
    endcase
    for (int i = 0; i < XLEN / 8; i++)
      store_merged[8*i +: 8] = store_bytes[i] ? store_shifted[8*i +: 8] : dc_rdata[8*i +: 8];
  end

  core_store_buffer #(.XLEN(XLEN), .WAY_BITS(DC_WAY_BITS), .TAG_BITS(DC_TAG_BITS), .WBY(WBY)) u_store_buffer (
    .clk, .rst_n,
    .push(m_retire && m_store && m_mem), .push_addr(m_result[11:0]), .push_way(dc_hit_way),
    .push_tag(dc_compare_tag), .push_data(store_merged),
    .drain(sb_drain), .lookup_addr(m_result[11:0]),
    .valid(sb_valid), .match(sb_match), .addr(sb_addr), .way(sb_way), .tag(sb_tag), .data(sb_data)
  );

  // LOAD ALIGN
  logic [XLEN-1:0] load_shifted;
  logic [XLEN-1:0] load_value;

  assign load_shifted = dc_rdata >> (8 * offset);

  always_comb
    case (m_dec.funct3)
      3'b000:  load_value = XLEN'(signed'(load_shifted[7:0]));
      3'b001:  load_value = XLEN'(signed'(load_shifted[15:0]));
      3'b010:  load_value = XLEN'(signed'(load_shifted[31:0]));
      3'b100:  load_value = XLEN'(load_shifted[7:0]);
      3'b101:  load_value = XLEN'(load_shifted[15:0]);
      3'b110:  load_value = XLEN'(load_shifted[31:0]);
      default: load_value = load_shifted;
    endcase

  // TRAPS AND SYSTEM
  // Every trap value is the memory stage's result: pc, instruction, address or zero
  always_comb begin
    trap_cause = m_cause_in;
    if (!m_trap_in) trap_cause = m_dec.op == OP_ECALL ? CAUSE_ECALL : m_store ? CAUSE_STORE_PAGE : CAUSE_LOAD_PAGE;
  end

  assign trap_value = m_result;

  core_csr #(.XLEN(XLEN)) u_csr (
    .clk, .rst_n,
    .access(m_retire && m_dec.op == OP_CSR), .address(m_dec.csr), .funct3(m_dec.funct3),
    .wdata(m_result), .rdata(csr_rdata),
    .trap(trap_take), .trap_pc(m_pc), .trap_cause, .trap_value,
    .retire(m_retire), .mepc
  );

  assign itlb_write      = m_retire && m_dec.op == OP_TLBWI;
  assign dtlb_write      = m_retire && m_dec.op == OP_TLBWD;
  assign tlb_write_va    = m_result;
  assign tlb_write_entry = m_rs2_value;

  // REDIRECT
  always_comb begin
    redirect    = m_flush || mispredict;
    redirect_pc = e_next_pc;
    if (trap_take) redirect_pc = TRAP_VECTOR;
    else if (mret_take) redirect_pc = mepc;
    else if (halt_take) redirect_pc = m_pc;
    else if (ebreak_take) redirect_pc = m_pc + XLEN'(4);
  end

  // HALT
  logic halt_request_q;

  always_ff @(posedge clk)
    if (!rst_n) begin
      halt_state     <= 1'b0;
      halt_request_q <= 1'b0;
    end else if (run) begin
      halt_request_q <= halt_request;
      if (halt_take || ebreak_take) halt_state <= 1'b1;
      else if (halt_state && halt_request_q && !halt_request) halt_state <= 1'b0;
    end

  // Registered, because the debug domain synchronizes it
  always_ff @(posedge clk)
    if (!rst_n) halted <= 1'b0;
    else halted <= halt_state && !sb_valid && !refill_busy && !m_valid && !w_valid;

  // STAGE REGISTERS
  always_ff @(posedge clk)
    if (!rst_n) begin
      m_valid   <= 1'b0;
      m_data_ok <= 1'b0;
    end else begin
      if (m_flush || m_retire || !m_valid) begin
        m_valid   <= e_advance;
        m_data_ok <= e_launch && !refill_dc_active;
      end else begin
        m_data_ok <= run && m_relaunch && !refill_dc_active;
      end
      if (e_advance) begin
        m_pc        <= e_pc;
        m_dec       <= e_dec;
        m_rs2_value <= e_b;
        m_result    <= e_dec.op inside {OP_JAL, OP_JALR} ? link : e_dec.op == OP_DIV ? div_result : alu_result;
        m_trap_in   <= e_trap || (e_mem && e_misaligned);
        m_cause_in  <= e_trap ? e_cause : e_dec.op == OP_STORE ? CAUSE_STORE_ALIGN : CAUSE_LOAD_ALIGN;
      end
    end

  always_comb
    case (m_dec.op)
      OP_LOAD: m_value = load_value;
      OP_MUL:  m_value = product;
      OP_CSR:  m_value = csr_rdata;
      default: m_value = m_result;
    endcase

  always_ff @(posedge clk)
    if (!rst_n) w_valid <= 1'b0;
    else begin
      w_valid    <= m_retire;
      w_pc       <= m_pc;
      w_rd_write <= m_dec.rd_write;
      w_rd       <= m_dec.rd;
      w_result   <= m_value;
    end

endmodule
