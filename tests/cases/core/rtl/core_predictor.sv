// Branch target buffer and gshare branch history table arrays with the predictor logic.
module core_predictor #(
  parameter int XLEN       = 64,
  parameter bit BHT_ENABLE = 1,
  localparam int NARRAYS   = BHT_ENABLE ? 2 : 1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     array_clk,
  input  logic                     debug_mode,

  input  logic                     init_en,
  input  logic [7:0]               init_index,
  input  logic                     lookup_en,
  input  logic [XLEN-1:0]          lookup_pc,
  output logic                     lookup_done,

  input  logic [XLEN-1:0]          compare_pc,
  input  logic                     compare_valid,
  output logic                     pred_taken,
  output logic [XLEN-1:0]          pred_target,
  output logic                     history_valid,
  output logic [7:0]               history_index,
  output logic [31:0]              history_row,

  input  logic                     resolve_en,
  input  logic [XLEN-1:0]          resolve_pc,
  input  logic                     resolve_branch,
  input  logic                     resolve_cond,
  input  logic                     resolve_taken,
  input  logic [XLEN-1:0]          resolve_target,
  input  logic                     resolve_pred_taken,
  input  logic [XLEN-1:0]          resolve_pred_target,
  input  logic                     resolve_history_valid,
  input  logic [7:0]               resolve_history_index,
  input  logic [31:0]              resolve_history_row,

  input  logic [NARRAYS-1:0]       dbg_ce,
  input  logic                     dbg_we,
  input  logic [7:0]               dbg_addr,
  input  logic [63:0]              dbg_wdata,
  output logic [NARRAYS-1:0][63:0] dbg_rdata
);

  logic [33:0] btb_entry;
  logic [31:0] bht_row;
  logic        btb_write;
  logic [33:0] btb_wdata;
  logic        bht_write;
  logic [31:0] bht_wdata;
  logic        update;
  logic [7:0]  ghr;
  logic [7:0]  lookup_index;
  logic        btb_ce;
  logic        btb_we;
  logic [7:0]  btb_addr;

  core_bpred_logic #(.XLEN(XLEN), .BHT_ENABLE(BHT_ENABLE)) u_logic (
    .btb_entry, .bht_row, .compare_pc, .compare_valid, .pred_taken, .pred_target,
    .resolve_en, .resolve_pc, .resolve_branch, .resolve_cond, .resolve_taken, .resolve_target,
    .resolve_pred_taken, .resolve_pred_target, .resolve_history_valid, .resolve_history_row,
    .btb_write, .btb_wdata, .bht_write, .bht_wdata
  );

  // Updates take the arrays for one cycle, so that fetch gets no prediction then
  assign update      = btb_write | bht_write;
  assign lookup_done = lookup_en & !update & !init_en;

  assign btb_ce   = init_en | btb_write | lookup_done;
  assign btb_we   = init_en | btb_write;
  assign btb_addr = init_en ? init_index : btb_write ? resolve_pc[9:2] : lookup_pc[9:2];

  core_ram #(.DEPTH(256), .WIDTH(34)) u_btb (
    .clk(array_clk), .debug_mode, .func_ce(btb_ce), .func_we(btb_we), .dbg_ce(dbg_ce[0]), .dbg_we,
    .addr(debug_mode ? dbg_addr : btb_addr),
    .wdata(debug_mode ? dbg_wdata[33:0] : init_en ? '0 : btb_wdata),
    .rdata(btb_entry)
  );

  assign dbg_rdata[0] = 64'(btb_entry);
  assign lookup_index = lookup_pc[13:6] ^ ghr;

  if (BHT_ENABLE) begin : g_bht
    logic       bht_ce;
    logic       bht_we;
    logic [7:0] bht_addr;

    // Counters start weakly not taken
    assign bht_ce   = init_en | bht_write | lookup_done;
    assign bht_we   = init_en | bht_write;
    assign bht_addr = init_en ? init_index : bht_write ? resolve_history_index : lookup_index;

    core_ram #(.DEPTH(256), .WIDTH(32)) u_bht (
      .clk(array_clk), .debug_mode, .func_ce(bht_ce), .func_we(bht_we), .dbg_ce(dbg_ce[1]), .dbg_we,
      .addr(debug_mode ? dbg_addr : bht_addr),
      .wdata(debug_mode ? dbg_wdata[31:0] : init_en ? 32'h5555_5555 : bht_wdata),
      .rdata(bht_row)
    );

    assign dbg_rdata[1] = 64'(bht_row);
  end else begin : g_no_bht
    assign bht_row = '0;
  end

  // GLOBAL HISTORY
  always_ff @(posedge clk)
    if (!rst_n) ghr <= '0;
    else if (resolve_en && resolve_cond && BHT_ENABLE) ghr <= {ghr[6:0], resolve_taken};

  always_ff @(posedge clk)
    if (!rst_n) history_valid <= 1'b0;
    else if (!debug_mode) begin
      history_valid <= lookup_done & BHT_ENABLE;
      if (lookup_done) history_index <= lookup_index;
    end

  assign history_row = bht_row;

endmodule
