// Data cache arrays, split by way and bank, with one tag array per way and the victim choice.
module core_dcache #(
  parameter int XLEN     = 64,
  parameter int WAYS     = 4,
  parameter int BANKS    = 4,
  parameter int PA_BITS  = 31,
  localparam int DEPTH    = XLEN == 64 ? 128 : 256,
  localparam int RB       = $clog2(DEPTH / 64),
  localparam int LB       = $clog2(BANKS),
  localparam int WBY      = $clog2(XLEN / 8),
  localparam int LO       = WBY + LB + RB,
  localparam int WI       = LB + RB,
  localparam int WAY_BITS = $clog2(WAYS > 1 ? WAYS : 2),
  localparam int TAG_BITS = PA_BITS - LO - 6,
  localparam int TAG_RAM  = TAG_BITS + 2 <= 21 ? 21 : TAG_BITS + 2 <= 25 ? 25 : 28,
  localparam int NARRAYS  = WAYS * BANKS + WAYS
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          array_clk,
  input  logic                          debug_mode,

  input  logic                          init_en,
  input  logic [5:0]                    init_index,

  input  logic                          refill_read,
  input  logic                          refill_write,
  input  logic [WAY_BITS-1:0]           refill_way,
  input  logic [5:0]                    refill_set,
  input  logic [WI-1:0]                 refill_word,
  input  logic [XLEN-1:0]               refill_wdata,
  input  logic                          refill_tag_write,
  input  logic [TAG_BITS-1:0]           refill_tag,

  input  logic                          lookup_en,
  input  logic [11:0]                   lookup_addr,
  input  logic                          store_en,
  input  logic [WAY_BITS-1:0]           store_way,
  input  logic [11:0]                   store_addr,
  input  logic [XLEN-1:0]               store_data,
  input  logic [TAG_BITS-1:0]           store_tag,

  input  logic [TAG_BITS-1:0]           compare_tag,
  input  logic [(LB > 0 ? LB : 1)-1:0]  select_bank,
  input  logic                          select_victim,
  input  logic [WAY_BITS-1:0]           select_way,
  output logic                          hit,
  output logic [WAY_BITS-1:0]           hit_way,
  output logic [XLEN-1:0]               rdata,
  output logic [WAY_BITS-1:0]           victim_way,
  output logic                          victim_dirty,
  output logic [TAG_BITS-1:0]           victim_tag,

  input  logic [NARRAYS-1:0]            dbg_ce,
  input  logic                          dbg_we,
  input  logic [7:0]                    dbg_addr,
  input  logic [63:0]                   dbg_wdata,
  output logic [NARRAYS-1:0][63:0]      dbg_rdata
);

  logic [WAYS-1:0]                    way_hit;
  logic [WAYS-1:0]                    way_valid;
  logic [WAYS-1:0][TAG_RAM-1:0]       tag_entry;
  logic [WAYS-1:0][XLEN-1:0]          way_word;
  logic [WAYS-1:0][BANKS-1:0][XLEN-1:0] bank_rdata;
  logic [WAYS-1:0]                    way_select;
  logic [WAY_BITS-1:0]                round_robin;

  // ACCESS ADDRESS
  logic                      refill_active;
  logic [5:0]                row_set;
  logic [WI-1:0]             row_word;
  logic [WAY_BITS-1:0]       write_way;
  logic [XLEN-1:0]           write_data;

  assign refill_active = refill_read | refill_write | refill_tag_write;

  always_comb begin
    if (refill_active) begin
      row_set    = refill_set;
      row_word   = refill_word;
      write_way  = refill_way;
      write_data = refill_wdata;
    end else if (store_en) begin
      row_set    = store_addr[LO +: 6];
      row_word   = store_addr[WBY +: WI];
      write_way  = store_way;
      write_data = store_data;
    end else begin
      row_set    = lookup_addr[LO +: 6];
      row_word   = lookup_addr[WBY +: WI];
      write_way  = store_way;
      write_data = store_data;
    end
  end

  // SHARED ADDRESS AND DATA
  logic [RB+5:0]      data_row;
  logic [XLEN-1:0]    data_wdata;
  logic [5:0]         tag_row;
  logic [TAG_RAM-1:0] tag_wdata;

  always_comb begin
    if (init_en) tag_wdata = '0;
    else if (refill_active) tag_wdata = TAG_RAM'({refill_tag, 2'b01});
    else tag_wdata = TAG_RAM'({store_tag, 2'b11});
    if (debug_mode) tag_wdata = dbg_wdata[TAG_RAM-1:0];
  end

  assign data_row   = debug_mode ? dbg_addr[RB+5:0] : {row_set, row_word[WI-1:LB]};
  assign data_wdata = debug_mode ? dbg_wdata[XLEN-1:0] : write_data;
  assign tag_row    = debug_mode ? dbg_addr[5:0] : init_en ? init_index : row_set;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic this_way;

    assign this_way = WAYS == 1 || write_way == WAY_BITS'(w);

    // DATA BANKS
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      logic this_bank;
      logic ce;
      logic we;

      assign this_bank = BANKS == 1 || row_word[(LB > 0 ? LB : 1)-1:0] == (LB > 0 ? LB : 1)'(b);

      always_comb begin
        if (init_en) begin
          ce = 1'b0;
          we = 1'b0;
        end else if (refill_active) begin
          ce = (refill_read | (refill_write & this_way)) & this_bank;
          we = refill_write & this_way;
        end else if (store_en) begin
          ce = this_way & this_bank;
          we = 1'b1;
        end else begin
          ce = lookup_en & this_bank;
          we = 1'b0;
        end
      end

      core_ram #(.DEPTH(DEPTH), .WIDTH(XLEN)) u_data (
        .clk(array_clk), .debug_mode, .func_ce(ce), .func_we(we),
        .dbg_ce(dbg_ce[w*BANKS+b]), .dbg_we, .addr(data_row), .wdata(data_wdata),
        .rdata(bank_rdata[w][b])
      );

      assign dbg_rdata[w*BANKS+b] = 64'(bank_rdata[w][b]);
    end

    // TAG ARRAY
    logic tag_ce;
    logic tag_we;

    always_comb begin
      if (init_en) begin
        tag_ce = 1'b1;
        tag_we = 1'b1;
      end else if (refill_active) begin
        tag_ce = refill_tag_write & this_way;
        tag_we = refill_tag_write & this_way;
      end else if (store_en) begin
        tag_ce = this_way;
        tag_we = 1'b1;
      end else begin
        tag_ce = lookup_en;
        tag_we = 1'b0;
      end
    end

    core_ram #(.DEPTH(64), .WIDTH(TAG_RAM)) u_tag (
      .clk(array_clk), .debug_mode, .func_ce(tag_ce), .func_we(tag_we),
      .dbg_ce(dbg_ce[WAYS*BANKS+w]), .dbg_we, .addr(tag_row), .wdata(tag_wdata),
      .rdata(tag_entry[w])
    );

    assign dbg_rdata[WAYS*BANKS+w] = 64'(tag_entry[w]);
    assign way_valid[w] = tag_entry[w][0];

    core_tag_compare #(.TAG_BITS(TAG_BITS)) u_tag_compare (
      .valid(tag_entry[w][0]), .stored_tag(tag_entry[w][TAG_BITS+1:2]), .lookup_tag(compare_tag), .hit(way_hit[w])
    );

    if (BANKS == 1) begin : g_one_bank
      assign way_word[w] = bank_rdata[w][0];
    end else begin : g_bank_select
      assign way_word[w] = bank_rdata[w][select_bank];
    end

    assign way_select[w] = select_victim ? (WAYS == 1 || select_way == WAY_BITS'(w)) : way_hit[w];
  end

  core_way_mux #(.WAYS(WAYS), .WIDTH(XLEN)) u_way_mux (
    .data(way_word), .select(way_select), .out(rdata)
  );

  // HIT WAY AND VICTIM
  always_comb begin
    hit_way    = '0;
    victim_way = round_robin;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_hit[w]) hit_way = WAY_BITS'(w);
      if (!way_valid[w]) victim_way = WAY_BITS'(w);
    end
  end

  assign hit          = |way_hit;
  assign victim_dirty = tag_entry[victim_way][0] & tag_entry[victim_way][1];
  assign victim_tag   = tag_entry[victim_way][TAG_BITS+1:2];

  always_ff @(posedge clk)
    if (!rst_n) round_robin <= '0;
    else if (refill_tag_write && !debug_mode)
      round_robin <= WAYS == 1 || round_robin == WAY_BITS'(WAYS - 1) ? '0 : round_robin + 1'b1;

endmodule
