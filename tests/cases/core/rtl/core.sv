// In-order 64-bit integer core with split caches, TLBs, branch predictor and an array debug port.
module core #(
  parameter int XLEN       = 64,
  parameter int NREGS      = 16,
  parameter int DC_WAYS    = 4,
  parameter int DC_BANKS   = 4,
  parameter int IC_WAYS    = 2,
  parameter int IC_BANKS   = 2,
  parameter bit BHT_ENABLE = 1,
  parameter int PA_BITS    = 31
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                dbg_clk,
  input  logic                dbg_rst_n,
  input  logic                debug_mode,

  output logic                mem_req_valid,
  input  logic                mem_req_ready,
  output logic                mem_req_write,
  output logic [PA_BITS-1:0]  mem_req_addr,
  output logic [XLEN-1:0]     mem_req_wdata,
  input  logic                mem_resp_valid,
  output logic                mem_resp_ready,
  input  logic [XLEN-1:0]     mem_resp_data,

  input  logic                dbg_req_valid,
  output logic                dbg_req_ready,
  input  logic                dbg_req_write,
  input  logic [13:0]         dbg_req_addr,
  input  logic [63:0]         dbg_req_wdata,
  output logic                dbg_resp_valid,
  input  logic                dbg_resp_ready,
  output logic [63:0]         dbg_resp_data,
  output logic                dbg_resp_error,

  output logic                halted
);

  // ==== SIZES ====
  localparam int DC_DEPTH    = XLEN == 64 ? 128 : 256;
  localparam int WBY         = $clog2(XLEN / 8);
  localparam int DC_LO       = WBY + $clog2(DC_BANKS) + $clog2(DC_DEPTH / 64);
  localparam int DC_TAG_BITS = PA_BITS - DC_LO - 6;
  localparam int DC_WAY_BITS = $clog2(DC_WAYS > 1 ? DC_WAYS : 2);
  localparam int IC_LO       = 4 + $clog2(IC_BANKS);
  localparam int IC_TAG_BITS = PA_BITS - IC_LO - 6;
  localparam int IC_WAY_BITS = $clog2(IC_WAYS > 1 ? IC_WAYS : 2);
  localparam int PPN_BITS    = PA_BITS - 12;

  // Debug array numbers
  localparam int DC_ARRAYS   = DC_WAYS * DC_BANKS + DC_WAYS;
  localparam int IC_ARRAYS   = IC_WAYS * IC_BANKS + IC_WAYS;
  localparam int BP_ARRAYS   = BHT_ENABLE ? 2 : 1;
  localparam int DC_FIRST    = 0;
  localparam int IC_FIRST    = DC_FIRST + DC_ARRAYS;
  localparam int BP_FIRST    = IC_FIRST + IC_ARRAYS;
  localparam int ITLB_ID     = BP_FIRST + BP_ARRAYS;
  localparam int DTLB_ID     = ITLB_ID + 1;
  localparam int RB_ID       = DTLB_ID + 1;
  localparam int NARRAYS     = RB_ID + 1;

  // ==== CLOCKS AND RESETS ====
  logic array_clk;
  logic core_rst_n;
  logic debug_rst_n;

  core_clock_mux u_clock_mux (.clk, .dbg_clk, .debug_mode, .array_clk);

  core_reset_sync u_reset_sync (.clk, .rst_async_n(rst_n), .rst_n(core_rst_n));
  core_reset_sync u_dbg_reset_sync (.clk(dbg_clk), .rst_async_n(dbg_rst_n), .rst_n(debug_rst_n));

  // ==== CROSSINGS ====
  logic halt_request_dbg;
  logic halt_request;
  logic halted_dbg;

  core_sync u_halt_sync (.clk, .rst_n(core_rst_n), .d(halt_request_dbg), .q(halt_request));
  core_sync u_halted_sync (.clk(dbg_clk), .rst_n(debug_rst_n), .d(halted), .q(halted_dbg));

  // ==== DEBUG UNIT ====
  logic [NARRAYS-1:0]       dbg_ce;
  logic                     dbg_we;
  logic [7:0]               dbg_row;
  logic [63:0]              dbg_wdata;
  logic [NARRAYS-1:0][63:0] dbg_rdata;

  core_debug #(.NARRAYS(NARRAYS)) u_debug (
    .clk(dbg_clk), .rst_n(debug_rst_n), .debug_mode,
    .req_valid(dbg_req_valid), .req_ready(dbg_req_ready), .req_write(dbg_req_write),
    .req_addr(dbg_req_addr), .req_wdata(dbg_req_wdata),
    .resp_valid(dbg_resp_valid), .resp_ready(dbg_resp_ready), .resp_data(dbg_resp_data),
    .resp_error(dbg_resp_error),
    .halt_request(halt_request_dbg), .halted(halted_dbg),
    .array_ce(dbg_ce), .array_we(dbg_we), .array_row(dbg_row), .array_wdata(dbg_wdata),
    .array_rdata(dbg_rdata)
  );

  // ==== INITIALIZATION ====
  logic       init_busy;
  logic       init_write;
  logic [7:0] init_index;
  logic       run;

  core_init u_init (
    .clk, .rst_n(core_rst_n), .debug_mode, .busy(init_busy), .write(init_write), .index(init_index)
  );

  assign run = !debug_mode && !init_busy;

  // ==== FETCH ====
  logic                   launch_en;
  logic [XLEN-1:0]        launch_pc;
  logic [XLEN-1:0]        fetch_pc;
  logic                   fetch_pred_valid;
  logic                   itlb_hit;
  logic                   itlb_writable;
  logic [PPN_BITS-1:0]    itlb_ppn;
  logic                   ic_hit;
  logic [31:0]            ic_instr;
  logic                   pred_lookup_done;
  logic                   pred_taken;
  logic [XLEN-1:0]        pred_target;
  logic                   history_valid;
  logic [7:0]             history_index;
  logic [31:0]            history_row;
  logic                   i_req;
  logic [PA_BITS-1:IC_LO] i_line;
  logic [IC_WAY_BITS-1:0] i_way;
  logic                   i_busy;
  logic                   i_done;
  logic                   decode_ready;
  logic                   fetch_valid;
  logic                   fetch_fault;
  logic                   fetch_pred_taken;
  logic [XLEN-1:0]        fetch_pred_target;
  logic                   redirect;
  logic [XLEN-1:0]        redirect_pc;
  logic                   halt_state;
  logic                   itlb_write;
  logic [XLEN-1:0]        tlb_write_va;
  logic [XLEN-1:0]        tlb_write_entry;

  core_fetch #(.XLEN(XLEN), .PA_BITS(PA_BITS), .IC_WAYS(IC_WAYS), .IC_LO(IC_LO)) u_fetch (
    .clk, .rst_n(core_rst_n), .run, .halt(halt_state), .redirect, .redirect_pc, .itlb_busy(itlb_write),
    .launch_en, .launch_pc, .pc(fetch_pc), .pred_valid(fetch_pred_valid),
    .itlb_hit, .itlb_ppn, .ic_hit,
    .pred_lookup_done, .pred_taken, .pred_target,
    .i_req, .i_line, .i_way, .i_busy, .i_done,
    .decode_ready, .out_valid(fetch_valid), .out_fault(fetch_fault),
    .out_pred_taken(fetch_pred_taken), .out_pred_target(fetch_pred_target)
  );

  // ==== INSTRUCTION TLB ====
  logic [63:0] itlb_dbg_rdata;

  core_tlb #(.XLEN(XLEN), .PA_BITS(PA_BITS), .WIDTH(25), .HAS_WRITE(0)) u_itlb (
    .clk(array_clk), .debug_mode,
    .init_en(init_write), .init_index(init_index[5:0]),
    .write_en(itlb_write), .write_va(tlb_write_va), .write_entry(tlb_write_entry),
    .lookup_en(launch_en), .lookup_va(launch_pc),
    .compare_va(fetch_pc), .hit(itlb_hit), .ppn(itlb_ppn), .writable(itlb_writable),
    .dbg_ce(dbg_ce[ITLB_ID]), .dbg_we, .dbg_addr(dbg_row), .dbg_wdata, .dbg_rdata(itlb_dbg_rdata)
  );

  assign dbg_rdata[ITLB_ID] = itlb_dbg_rdata;

  // ==== INSTRUCTION CACHE ====
  logic                   ic_fill;
  logic [IC_WAY_BITS-1:0] ic_fill_way;
  logic [5:0]             ic_fill_set;
  logic [IC_LO-WBY-1:0]   ic_fill_word;
  logic [XLEN-1:0]        ic_fill_data;
  logic                   ic_fill_tag_write;
  logic [IC_TAG_BITS-1:0] ic_fill_tag;
  logic [IC_ARRAYS-1:0][63:0] ic_dbg_rdata;

  core_icache #(.XLEN(XLEN), .WAYS(IC_WAYS), .BANKS(IC_BANKS), .PA_BITS(PA_BITS)) u_icache (
    .clk(array_clk), .debug_mode,
    .init_en(init_write), .init_index(init_index[5:0]),
    .fill_en(ic_fill), .fill_way(ic_fill_way), .fill_set(ic_fill_set), .fill_word(ic_fill_word),
    .fill_data(ic_fill_data), .fill_tag_en(ic_fill_tag_write), .fill_tag(ic_fill_tag),
    .lookup_en(launch_en), .lookup_pc(launch_pc[11:0]),
    .compare_pc(fetch_pc[11:0]), .compare_ppn(itlb_ppn), .hit(ic_hit), .instr(ic_instr),
    .dbg_ce(dbg_ce[IC_FIRST +: IC_ARRAYS]), .dbg_we, .dbg_addr(dbg_row), .dbg_wdata, .dbg_rdata(ic_dbg_rdata)
  );

  assign dbg_rdata[IC_FIRST +: IC_ARRAYS] = ic_dbg_rdata;

  // ==== BRANCH PREDICTOR ====
  logic                   resolve_en;
  logic [XLEN-1:0]        resolve_pc;
  logic                   resolve_branch;
  logic                   resolve_cond;
  logic                   resolve_taken;
  logic [XLEN-1:0]        resolve_target;
  logic                   resolve_pred_taken;
  logic [XLEN-1:0]        resolve_pred_target;
  logic                   resolve_history_valid;
  logic [7:0]             resolve_history_index;
  logic [31:0]            resolve_history_row;
  logic [BP_ARRAYS-1:0][63:0] bp_dbg_rdata;

  core_predictor #(.XLEN(XLEN), .BHT_ENABLE(BHT_ENABLE)) u_predictor (
    .clk, .rst_n(core_rst_n), .array_clk, .debug_mode,
    .init_en(init_write), .init_index,
    .lookup_en(launch_en), .lookup_pc(launch_pc), .lookup_done(pred_lookup_done),
    .compare_pc(fetch_pc), .compare_valid(fetch_pred_valid), .pred_taken, .pred_target,
    .history_valid, .history_index, .history_row,
    .resolve_en, .resolve_pc, .resolve_branch, .resolve_cond, .resolve_taken, .resolve_target,
    .resolve_pred_taken, .resolve_pred_target, .resolve_history_valid, .resolve_history_index,
    .resolve_history_row,
    .dbg_ce(dbg_ce[BP_FIRST +: BP_ARRAYS]), .dbg_we, .dbg_addr(dbg_row), .dbg_wdata, .dbg_rdata(bp_dbg_rdata)
  );

  assign dbg_rdata[BP_FIRST +: BP_ARRAYS] = bp_dbg_rdata;

  // ==== DATA TLB ====
  logic                dtlb_lookup;
  logic [XLEN-1:0]     dtlb_lookup_va;
  logic                dtlb_write;
  logic [XLEN-1:0]     dtlb_compare_va;
  logic                dtlb_hit;
  logic [PPN_BITS-1:0] dtlb_ppn;
  logic                dtlb_writable;
  logic [63:0]         dtlb_dbg_rdata;

  core_tlb #(.XLEN(XLEN), .PA_BITS(PA_BITS), .WIDTH(28), .HAS_WRITE(1)) u_dtlb (
    .clk(array_clk), .debug_mode,
    .init_en(init_write), .init_index(init_index[5:0]),
    .write_en(dtlb_write), .write_va(tlb_write_va), .write_entry(tlb_write_entry),
    .lookup_en(dtlb_lookup), .lookup_va(dtlb_lookup_va),
    .compare_va(dtlb_compare_va), .hit(dtlb_hit), .ppn(dtlb_ppn), .writable(dtlb_writable),
    .dbg_ce(dbg_ce[DTLB_ID]), .dbg_we, .dbg_addr(dbg_row), .dbg_wdata, .dbg_rdata(dtlb_dbg_rdata)
  );

  assign dbg_rdata[DTLB_ID] = dtlb_dbg_rdata;

  // ==== DATA CACHE ====
  logic                        dc_lookup;
  logic [11:0]                 dc_lookup_addr;
  logic                        dc_store;
  logic [DC_WAY_BITS-1:0]      dc_store_way;
  logic [11:0]                 dc_store_addr;
  logic [XLEN-1:0]             dc_store_data;
  logic [DC_TAG_BITS-1:0]      dc_store_tag;
  logic [DC_TAG_BITS-1:0]      dc_compare_tag;
  logic [11:0]                 dc_select_addr;
  logic                        dc_hit;
  logic [DC_WAY_BITS-1:0]      dc_hit_way;
  logic [XLEN-1:0]             dc_rdata;
  logic [DC_WAY_BITS-1:0]      dc_victim_way;
  logic                        dc_victim_dirty;
  logic [DC_TAG_BITS-1:0]      dc_victim_tag;
  logic                        rf_dc_read;
  logic                        rf_dc_write;
  logic [DC_WAY_BITS-1:0]      rf_dc_way;
  logic [5:0]                  rf_dc_set;
  logic [DC_LO-WBY-1:0]        rf_dc_word;
  logic [XLEN-1:0]             rf_dc_wdata;
  logic                        rf_dc_tag_write;
  logic [DC_TAG_BITS-1:0]      rf_dc_tag;
  logic                        rf_dc_select_victim;
  logic [DC_LO-WBY-1:0]        rf_dc_select_word;
  logic [DC_ARRAYS-1:0][63:0]  dc_dbg_rdata;
  logic [11:0]                 dc_select;

  // The refill's victim read-out picks its own bank
  assign dc_select = rf_dc_select_victim ? 12'({rf_dc_select_word, WBY'(0)}) : dc_select_addr;

  core_dcache #(.XLEN(XLEN), .WAYS(DC_WAYS), .BANKS(DC_BANKS), .PA_BITS(PA_BITS)) u_dcache (
    .clk, .rst_n(core_rst_n), .array_clk, .debug_mode,
    .init_en(init_write), .init_index(init_index[5:0]),
    .refill_read(rf_dc_read), .refill_write(rf_dc_write), .refill_way(rf_dc_way), .refill_set(rf_dc_set),
    .refill_word(rf_dc_word), .refill_wdata(rf_dc_wdata), .refill_tag_write(rf_dc_tag_write),
    .refill_tag(rf_dc_tag),
    .lookup_en(dc_lookup), .lookup_addr(dc_lookup_addr),
    .store_en(dc_store), .store_way(dc_store_way), .store_addr(dc_store_addr), .store_data(dc_store_data),
    .store_tag(dc_store_tag),
    .compare_tag(dc_compare_tag), .select_bank(dc_select[WBY +: (DC_BANKS > 1 ? $clog2(DC_BANKS) : 1)]),
    .select_victim(rf_dc_select_victim), .select_way(rf_dc_way),
    .hit(dc_hit), .hit_way(dc_hit_way), .rdata(dc_rdata),
    .victim_way(dc_victim_way), .victim_dirty(dc_victim_dirty), .victim_tag(dc_victim_tag),
    .dbg_ce(dbg_ce[DC_FIRST +: DC_ARRAYS]), .dbg_we, .dbg_addr(dbg_row), .dbg_wdata, .dbg_rdata(dc_dbg_rdata)
  );

  assign dbg_rdata[DC_FIRST +: DC_ARRAYS] = dc_dbg_rdata;

  // ==== REFILL ====
  logic                   d_req;
  logic [PA_BITS-1:DC_LO] d_line;
  logic                   d_done;
  logic                   refill_busy;
  logic                   refill_dc_active;
  logic [63:0]            rb_dbg_rdata;

  core_refill #(
    .XLEN(XLEN), .PA_BITS(PA_BITS), .DC_WAYS(DC_WAYS), .DC_LO(DC_LO), .IC_WAYS(IC_WAYS), .IC_LO(IC_LO)
  ) u_refill (
    .clk, .rst_n(core_rst_n), .array_clk, .debug_mode,
    .d_req, .d_line, .d_way(dc_victim_way), .d_victim_dirty(dc_victim_dirty), .d_victim_tag(dc_victim_tag),
    .d_done, .i_req, .i_line, .i_way, .i_done, .busy(refill_busy), .i_busy,
    .dc_read(rf_dc_read), .dc_write(rf_dc_write), .dc_way(rf_dc_way), .dc_set(rf_dc_set),
    .dc_word(rf_dc_word), .dc_wdata(rf_dc_wdata), .dc_tag_write(rf_dc_tag_write), .dc_tag(rf_dc_tag),
    .dc_select_victim(rf_dc_select_victim), .dc_select_word(rf_dc_select_word), .dc_rdata,
    .ic_fill, .ic_way(ic_fill_way), .ic_set(ic_fill_set), .ic_word(ic_fill_word), .ic_wdata(ic_fill_data),
    .ic_tag_write(ic_fill_tag_write), .ic_tag(ic_fill_tag),
    .mem_req_valid, .mem_req_ready, .mem_req_write, .mem_req_addr, .mem_req_wdata,
    .mem_resp_valid, .mem_resp_ready, .mem_resp_data,
    .dbg_ce(dbg_ce[RB_ID]), .dbg_we, .dbg_addr(dbg_row), .dbg_wdata, .dbg_rdata(rb_dbg_rdata)
  );

  assign dbg_rdata[RB_ID]   = rb_dbg_rdata;
  assign refill_dc_active   = rf_dc_read || rf_dc_write || rf_dc_tag_write;

  // ==== PIPELINE ====
  core_pipeline #(
    .XLEN(XLEN), .NREGS(NREGS), .PA_BITS(PA_BITS), .DC_WAYS(DC_WAYS), .DC_LO(DC_LO)
  ) u_pipeline (
    .clk, .rst_n(core_rst_n), .run,
    .fetch_valid, .fetch_fault, .fetch_pc, .fetch_instr(ic_instr), .fetch_pred_taken, .fetch_pred_target,
    .fetch_history_valid(history_valid), .fetch_history_index(history_index), .fetch_history_row(history_row),
    .decode_ready, .redirect, .redirect_pc, .halt_state, .halted,
    .itlb_write, .tlb_write_va, .tlb_write_entry,
    .resolve_en, .resolve_pc, .resolve_branch, .resolve_cond, .resolve_taken, .resolve_target,
    .resolve_pred_taken, .resolve_pred_target, .resolve_history_valid, .resolve_history_index,
    .resolve_history_row,
    .dtlb_lookup, .dtlb_lookup_va, .dtlb_write, .dtlb_compare_va, .dtlb_hit, .dtlb_ppn, .dtlb_writable,
    .dc_lookup, .dc_lookup_addr, .dc_store, .dc_store_way, .dc_store_addr, .dc_store_data, .dc_store_tag,
    .dc_compare_tag, .dc_select_addr, .dc_hit, .dc_hit_way, .dc_rdata,
    .d_req, .d_line, .refill_dc_active, .refill_busy,
    .halt_request
  );

endmodule
