// Branch prediction from the target buffer and history row, and the update of both at resolution.
module core_bpred_logic #(
  parameter int XLEN       = 64,
  parameter bit BHT_ENABLE = 1
) (
  input  logic [33:0]     btb_entry,
  input  logic [31:0]     bht_row,
  input  logic [XLEN-1:0] compare_pc,
  input  logic            compare_valid,
  output logic            pred_taken,
  output logic [XLEN-1:0] pred_target,

  input  logic            resolve_en,
  input  logic [XLEN-1:0] resolve_pc,
  input  logic            resolve_branch,
  input  logic            resolve_cond,
  input  logic            resolve_taken,
  input  logic [XLEN-1:0] resolve_target,
  input  logic            resolve_pred_taken,
  input  logic [XLEN-1:0] resolve_pred_target,
  input  logic            resolve_history_valid,
  input  logic [31:0]     resolve_history_row,
  output logic            btb_write,
  output logic [33:0]     btb_wdata,
  output logic            bht_write,
  output logic [31:0]     bht_wdata
);

  // Entry: target 33:10, tag 9:2, conditional 1, valid 0
  logic       btb_hit;
  logic [1:0] counter;

  assign btb_hit     = compare_valid && btb_entry[0] && btb_entry[9:2] == compare_pc[17:10];
  assign counter     = bht_row[2*compare_pc[5:2] +: 2];
  assign pred_taken  = btb_hit && (!btb_entry[1] || !BHT_ENABLE || counter[1]);
  assign pred_target = {compare_pc[XLEN-1:26], btb_entry[33:10], 2'b00};

  // UPDATE
  logic [1:0] old_counter;
  logic [1:0] new_counter;
  logic       target_wrong;

  assign target_wrong = !resolve_pred_taken || resolve_pred_target != resolve_target;
  assign old_counter  = resolve_history_row[2*resolve_pc[5:2] +: 2];

  always_comb begin
    new_counter = old_counter;
    if (resolve_taken && old_counter != 2'b11) new_counter = old_counter + 2'd1;
    if (!resolve_taken && old_counter != 2'b00) new_counter = old_counter - 2'd1;
  end

  always_comb begin
    btb_write = 1'b0;
    btb_wdata = {resolve_target[25:2], resolve_pc[17:10], resolve_cond, 1'b1};
    if (resolve_en && resolve_taken && target_wrong) btb_write = 1'b1;
    if (resolve_en && resolve_pred_taken && (!resolve_branch || (!BHT_ENABLE && resolve_cond && !resolve_taken))) begin
      btb_write = 1'b1;
      btb_wdata = '0;
    end
  end

  always_comb begin
    bht_write = BHT_ENABLE && resolve_en && resolve_cond && resolve_history_valid && new_counter != old_counter;
    bht_wdata = resolve_history_row;
    bht_wdata[2*resolve_pc[5:2] +: 2] = new_counter;
  end

endmodule
