// Fetch unit: next address, array launch, hit and prediction checks, and instruction-miss requests.
module core_fetch #(
  parameter int XLEN    = 64,
  parameter int PA_BITS = 31,
  parameter int IC_WAYS = 2,
  parameter int IC_LO   = 5,
  localparam int PPN_BITS = PA_BITS - 12,
  localparam int WAY_BITS = $clog2(IC_WAYS > 1 ? IC_WAYS : 2)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  run,
  input  logic                  halt,
  input  logic                  redirect,
  input  logic [XLEN-1:0]       redirect_pc,
  input  logic                  itlb_busy,

  output logic                  launch_en,
  output logic [XLEN-1:0]       launch_pc,
  output logic [XLEN-1:0]       pc,
  output logic                  pred_valid,

  input  logic                  itlb_hit,
  input  logic [PPN_BITS-1:0]   itlb_ppn,
  input  logic                  ic_hit,
  input  logic                  pred_lookup_done,
  input  logic                  pred_taken,
  input  logic [XLEN-1:0]       pred_target,

  output logic                  i_req,
  output logic [PA_BITS-1:IC_LO] i_line,
  output logic [WAY_BITS-1:0]   i_way,
  input  logic                  i_busy,
  input  logic                  i_done,

  input  logic                  decode_ready,
  output logic                  out_valid,
  output logic                  out_fault,
  output logic                  out_pred_taken,
  output logic [XLEN-1:0]       out_pred_target
);

  logic            valid;
  logic            taken_q;
  logic [XLEN-1:0] target_q;
  logic            stopped;
  logic            miss_wait;
  logic            usable;
  logic            fault;
  logic            deliver;
  logic            miss;

  // CHECK
  assign usable    = run && valid && !taken_q && !stopped && !miss_wait && !halt && !redirect;
  assign fault     = usable && !itlb_hit;
  assign miss      = usable && itlb_hit && !ic_hit;
  assign out_valid = usable && (fault || ic_hit);
  assign deliver   = out_valid && decode_ready;

  assign out_fault       = fault;
  assign out_pred_taken  = pred_valid && pred_taken && !fault;
  assign out_pred_target = pred_target;

  // NEXT ADDRESS
  always_comb begin
    if (redirect) launch_pc = redirect_pc;
    else if (taken_q) launch_pc = target_q;
    else if (deliver && !fault) launch_pc = pc + XLEN'(4);
    else launch_pc = pc;
  end

  assign launch_en = run && !halt && !i_busy && !itlb_busy && (redirect || (!stopped && !miss_wait && !(deliver && fault)));

  always_ff @(posedge clk)
    if (!rst_n) begin
      pc         <= {1'b1, (XLEN-1)'(0)};
      valid      <= 1'b0;
      pred_valid <= 1'b0;
      taken_q    <= 1'b0;
      stopped    <= 1'b0;
      miss_wait  <= 1'b0;
    end else if (run) begin
      pc         <= launch_pc;
      valid      <= launch_en;
      pred_valid <= launch_en && pred_lookup_done;
      taken_q    <= deliver && out_pred_taken && !redirect;
      target_q   <= pred_target;
      if (redirect) stopped <= 1'b0;
      else if (deliver && fault) stopped <= 1'b1;
      if (redirect || i_done) miss_wait <= 1'b0;
      else if (miss) miss_wait <= 1'b1;
    end else begin
      valid      <= 1'b0;
      pred_valid <= 1'b0;
    end

  // MISS REQUEST
  always_ff @(posedge clk)
    if (!rst_n) i_way <= '0;
    else if (i_done) i_way <= IC_WAYS == 1 || i_way == WAY_BITS'(IC_WAYS - 1) ? '0 : i_way + 1'b1;

  always_ff @(posedge clk)
    if (miss) i_line <= {itlb_ppn, pc[11:IC_LO]};

  assign i_req = miss_wait && !i_busy;

endmodule
