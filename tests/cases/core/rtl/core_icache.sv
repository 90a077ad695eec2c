// Instruction cache arrays, split by way and bank, with one tag array per way.
module core_icache #(
  parameter int XLEN     = 64,
  parameter int WAYS     = 2,
  parameter int BANKS    = 2,
  parameter int PA_BITS  = 31,
  localparam int LB       = $clog2(BANKS),
  localparam int WB       = $clog2(WAYS > 1 ? WAYS : 2),
  localparam int TAG_BITS = PA_BITS - 10 - LB,
  localparam int TAG_RAM  = TAG_BITS + 1 <= 21 ? 21 : TAG_BITS + 1 <= 25 ? 25 : 28,
  localparam int LINE_WORDS = 16 * BANKS * 8 / XLEN,
  localparam int PPN_BITS = PA_BITS - 12,
  localparam int NARRAYS  = WAYS * BANKS + WAYS
) (
  input  logic                        clk,
  input  logic                        debug_mode,

  input  logic                        init_en,
  input  logic [5:0]                  init_index,
  input  logic                        fill_en,
  input  logic [WB-1:0]               fill_way,
  input  logic [5:0]                  fill_set,
  input  logic [$clog2(LINE_WORDS)-1:0] fill_word,
  input  logic [XLEN-1:0]             fill_data,
  input  logic                        fill_tag_en,
  input  logic [TAG_BITS-1:0]         fill_tag,
  input  logic                        lookup_en,
  input  logic [11:0]                 lookup_pc,

  input  logic [11:0]                 compare_pc,
  input  logic [PPN_BITS-1:0]         compare_ppn,
  output logic                        hit,
  output logic [31:0]                 instr,

  input  logic [NARRAYS-1:0]          dbg_ce,
  input  logic                        dbg_we,
  input  logic [7:0]                  dbg_addr,
  input  logic [63:0]                 dbg_wdata,
  output logic [NARRAYS-1:0][63:0]    dbg_rdata
);

  localparam int IPW = XLEN / 32;

  logic [TAG_BITS-1:0]              lookup_tag;
  logic [WAYS-1:0]                  way_hit;
  logic [WAYS-1:0][31:0]            way_instr;
  logic [WAYS-1:0][BANKS-1:0][31:0] bank_rdata;

  assign lookup_tag = {compare_ppn, compare_pc[11:10+LB]};

  // FILL WORD TO BANKS
  logic [BANKS-1:0]        fill_bank;
  logic [BANKS-1:0][7:0]   fill_row;
  logic [BANKS-1:0][31:0]  fill_instr;

  always_comb begin
    fill_bank  = '0;
    fill_row   = '0;
    fill_instr = '0;
    for (int j = 0; j < IPW; j++) begin
      int k;
      k = int'(fill_word) * IPW + j;
      fill_bank[k % BANKS]  = fill_en;
      fill_row[k % BANKS]   = {fill_set, 2'(k / BANKS)};
      fill_instr[k % BANKS] = fill_data[32*j +: 32];
    end
  end

  // SHARED ADDRESS AND DATA
  logic [BANKS-1:0][7:0]  bank_row;
  logic [BANKS-1:0][31:0] bank_wdata;
  logic [5:0]             tag_set;
  logic [TAG_RAM-1:0]     tag_wdata;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_row[b]   = fill_bank[b] ? fill_row[b] : lookup_pc[2+LB +: 8];
      bank_wdata[b] = fill_instr[b];
      if (debug_mode) begin
        bank_row[b]   = dbg_addr;
        bank_wdata[b] = dbg_wdata[31:0];
      end
    end
    tag_set   = debug_mode ? dbg_addr[5:0] : init_en ? init_index : fill_tag_en ? fill_set : lookup_pc[4+LB +: 6];
    tag_wdata = debug_mode ? dbg_wdata[TAG_RAM-1:0] : init_en ? '0 : TAG_RAM'({fill_tag, 1'b1});
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic                 this_fill;
    logic [TAG_RAM-1:0]   tag_entry;

    assign this_fill = WAYS == 1 || fill_way == WB'(w);

    // DATA BANKS
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      logic ce;
      logic we;

      always_comb begin
        if (fill_bank[b]) begin
          ce = this_fill;
          we = this_fill;
        end else begin
          ce = lookup_en && !fill_en && (BANKS == 1 || lookup_pc[2 +: (LB > 0 ? LB : 1)] == (LB > 0 ? LB : 1)'(b));
          we = 1'b0;
        end
      end

      core_ram #(.DEPTH(256), .WIDTH(32)) u_data (
        .clk, .debug_mode, .func_ce(ce), .func_we(we),
        .dbg_ce(dbg_ce[w*BANKS+b]), .dbg_we, .addr(bank_row[b]), .wdata(bank_wdata[b]),
        .rdata(bank_rdata[w][b])
      );

      assign dbg_rdata[w*BANKS+b] = 64'(bank_rdata[w][b]);
    end

    // TAG ARRAY
    logic tag_ce;
    logic tag_we;

    assign tag_ce = init_en || (fill_tag_en && this_fill) || (lookup_en && !fill_en && !fill_tag_en);
    assign tag_we = init_en || (fill_tag_en && this_fill);

    core_ram #(.DEPTH(64), .WIDTH(TAG_RAM)) u_tag (
      .clk, .debug_mode, .func_ce(tag_ce), .func_we(tag_we),
      .dbg_ce(dbg_ce[WAYS*BANKS+w]), .dbg_we, .addr(tag_set), .wdata(tag_wdata),
      .rdata(tag_entry)
    );

    assign dbg_rdata[WAYS*BANKS+w] = 64'(tag_entry);

    core_tag_compare #(.TAG_BITS(TAG_BITS)) u_tag_compare (
      .valid(tag_entry[0]), .stored_tag(tag_entry[TAG_BITS:1]), .lookup_tag, .hit(way_hit[w])
    );

    if (BANKS == 1) begin : g_one_bank
      assign way_instr[w] = bank_rdata[w][0];
    end else begin : g_bank_select
      assign way_instr[w] = bank_rdata[w][compare_pc[2 +: LB]];
    end
  end

  assign hit = |way_hit;

  core_way_mux #(.WAYS(WAYS), .WIDTH(32)) u_way_mux (
    .data(way_instr), .select(way_hit), .out(instr)
  );

endmodule
