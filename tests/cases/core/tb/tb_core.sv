// Self-checking testbench of the core against the reference model's trace and memory images.
`timescale 1ns / 1ps

module tb_core #(
  parameter int XLEN       = 64,
  parameter int NREGS      = 16,
  parameter int DC_WAYS    = 4,
  parameter int DC_BANKS   = 4,
  parameter int IC_WAYS    = 2,
  parameter int IC_BANKS   = 2,
  parameter bit BHT_ENABLE = 1
);

  // ==== SIZES, AS IN THE CORE ====
  localparam int PA_BITS     = 31;
  localparam int WB          = XLEN / 8;
  localparam int WBY         = $clog2(WB);
  localparam int DC_DEPTH    = XLEN == 64 ? 128 : 256;
  localparam int RPL         = DC_DEPTH / 64;
  localparam int DC_LO       = WBY + $clog2(DC_BANKS) + $clog2(RPL);
  localparam int LINE_WORDS  = DC_BANKS * RPL;
  localparam int DC_TAG_BITS = PA_BITS - DC_LO - 6;
  localparam int DC_TAG_RAM  = DC_TAG_BITS + 2 <= 21 ? 21 : DC_TAG_BITS + 2 <= 25 ? 25 : 28;
  localparam int IC_TAG_BITS = PA_BITS - 10 - $clog2(IC_BANKS);
  localparam int IC_TAG_RAM  = IC_TAG_BITS + 1 <= 21 ? 21 : IC_TAG_BITS + 1 <= 25 ? 25 : 28;
  localparam int DC_ARRAYS   = DC_WAYS * DC_BANKS + DC_WAYS;
  localparam int IC_ARRAYS   = IC_WAYS * IC_BANKS + IC_WAYS;
  localparam int IC_FIRST    = DC_ARRAYS;
  localparam int BP_FIRST    = IC_FIRST + IC_ARRAYS;
  localparam int ITLB_ID     = BP_FIRST + (BHT_ENABLE ? 2 : 1);
  localparam int DTLB_ID     = ITLB_ID + 1;
  localparam int RB_ID       = DTLB_ID + 1;
  localparam int NARRAYS     = RB_ID + 1;
  localparam logic [5:0] CONTROL = 6'h3f;

  // ==== CLOCKS AND PORTS ====
  logic clk = 0;
  logic dbg_clk = 0;
  logic clk_run = 1;
  logic dbg_clk_run = 1;
  logic rst_n = 0;
  logic dbg_rst_n = 0;
  logic debug_mode = 0;

  always #5 clk = clk_run ? !clk : 1'b0;
  always #7 dbg_clk = dbg_clk_run ? !dbg_clk : 1'b0;

  logic                mem_req_valid;
  logic                mem_req_ready;
  logic                mem_req_write;
  logic [PA_BITS-1:0]  mem_req_addr;
  logic [XLEN-1:0]     mem_req_wdata;
  logic                mem_resp_valid;
  logic                mem_resp_ready;
  logic [XLEN-1:0]     mem_resp_data;
  logic                dbg_req_valid = 0;
  logic                dbg_req_ready;
  logic                dbg_req_write = 0;
  logic [13:0]         dbg_req_addr = '0;
  logic [63:0]         dbg_req_wdata = '0;
  logic                dbg_resp_valid;
  logic                dbg_resp_ready = 1;
  logic [63:0]         dbg_resp_data;
  logic                dbg_resp_error;
  logic                halted;

  core #(
    .XLEN(XLEN), .NREGS(NREGS), .DC_WAYS(DC_WAYS), .DC_BANKS(DC_BANKS), .IC_WAYS(IC_WAYS),
    .IC_BANKS(IC_BANKS), .BHT_ENABLE(BHT_ENABLE)
  ) dut (.*);

  // ==== RESULTS ====
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endfunction

  // ==== MEMORY MODEL ====
  logic [XLEN-1:0] memory [int unsigned];
  logic [XLEN-1:0] responses [$];
  logic            response_go;
  logic            bogus_response;
  int              requests;
  int              stall_percent = 30;
  string           image_file;

  task automatic load_image(input string path, inout logic [XLEN-1:0] target [int unsigned]);
    int file;
    int unsigned address;
    logic [XLEN-1:0] word;
    target.delete();
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    while ($fscanf(file, "%h %h", address, word) == 2) target[address / WB] = word;
    $fclose(file);
  endtask

  assign mem_resp_valid = bogus_response || (responses.size() > 0 && response_go);
  assign mem_resp_data  = responses.size() > 0 ? responses[0] : '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      responses.delete();
      mem_req_ready <= 1'b0;
      response_go   <= 1'b0;
    end else begin
      if (mem_req_valid && mem_req_ready) begin
        requests++;
        if (mem_req_write) memory[mem_req_addr / WB] = mem_req_wdata;
        else responses.push_back(memory.exists(mem_req_addr / WB) ? memory[mem_req_addr / WB] : '0);
      end
      if (mem_resp_valid && mem_resp_ready && !bogus_response) void'(responses.pop_front());
      mem_req_ready <= $urandom_range(99) >= stall_percent;
      response_go   <= $urandom_range(99) >= stall_percent;
    end
  end

  // Nothing may leave or enter the bus port while its domain is in reset
  always @(negedge clk) begin
    #1;
    if (!rst_n) begin
      if (mem_req_valid) check(0, "memory request during reset");
      if (mem_resp_ready) check(0, "response accepted during reset");
    end
  end

  // ==== RETIREMENT TRACE ====
  typedef struct {
    bit              halt;
    logic [XLEN-1:0] pc;
    int              rd;
    logic [XLEN-1:0] value;
  } retire_t;

  retire_t expected [$];
  int      trace_index;
  int      trace_errors;

  task automatic load_trace(input string path);
    int file;
    string line;
    retire_t entry;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    while ($fgets(line, file)) begin
      entry = '{default: '0};
      if (line.substr(0, 3) == "halt") entry.halt = 1;
      else void'($sscanf(line, "%h %d %h", entry.pc, entry.rd, entry.value));
      expected.push_back(entry);
    end
    $fclose(file);
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      trace_index = 0;
    end else begin
      if (dut.u_pipeline.w_valid) begin
        retire_t want;
        int rd;
        logic [XLEN-1:0] value;
        rd    = dut.u_pipeline.w_rd_write ? int'(dut.u_pipeline.w_rd) : 0;
        value = dut.u_pipeline.w_rd_write ? dut.u_pipeline.w_result : '0;
        want  = trace_index < expected.size() ? expected[trace_index] : '{halt: 1, default: '0};
        if (want.halt || want.pc != dut.u_pipeline.w_pc || want.rd != rd || want.value != value) begin
          trace_errors++;
          if (trace_errors <= 10)
            $display("TRACE %0t: entry %0d retired pc %h x%0d=%h, expected %s pc %h x%0d=%h", $time, trace_index,
                     dut.u_pipeline.w_pc, rd, value, want.halt ? "halt" : "", want.pc, want.rd, want.value);
        end
        trace_index++;
      end
      if (dut.u_pipeline.ebreak_take) begin
        if (trace_index >= expected.size() || !expected[trace_index].halt) begin
          trace_errors++;
          $display("TRACE %0t: halted at entry %0d, which is no halt", $time, trace_index);
        end
        trace_index++;
      end
    end
  end

  // ==== COVERAGE ====
  int count_i_refill;
  int count_d_refill;
  int count_writeback;
  int count_predicted;
  int count_mispredict;
  int count_itlb_fault;
  int count_dtlb_fault;
  int count_other_trap;
  int count_multiply;
  int count_divide;
  int count_store_drain;

  always @(posedge clk)
    if (rst_n) begin
      if (dut.u_refill.start && dut.u_refill.start_i) count_i_refill++;
      if (dut.u_refill.start && !dut.u_refill.start_i) count_d_refill++;
      if (mem_req_valid && mem_req_ready && mem_req_write) count_writeback++;
      if (dut.u_fetch.deliver && dut.u_fetch.out_pred_taken) count_predicted++;
      if (dut.u_pipeline.mispredict) count_mispredict++;
      if (dut.u_pipeline.trap_take) begin
        if (dut.u_pipeline.trap_cause == 5'd12) count_itlb_fault++;
        else if (dut.u_pipeline.trap_cause inside {5'd13, 5'd15}) count_dtlb_fault++;
        else count_other_trap++;
      end
      if (dut.u_pipeline.m_retire && dut.u_pipeline.m_dec.op == core_pkg::OP_MUL) count_multiply++;
      if (dut.u_pipeline.m_retire && dut.u_pipeline.m_dec.op == core_pkg::OP_DIV) count_divide++;
      if (dut.u_pipeline.dc_store) count_store_drain++;
    end

  task automatic report_coverage();
    $display("coverage: %0d instruction refills, %0d data refills, %0d write-back beats, %0d predicted taken,",
             count_i_refill, count_d_refill, count_writeback, count_predicted);
    $display("coverage: %0d mispredicts, %0d ITLB and %0d DTLB faults, %0d other traps, %0d multiplies, %0d divides",
             count_mispredict, count_itlb_fault, count_dtlb_fault, count_other_trap, count_multiply, count_divide);
    check(count_i_refill > 0 && count_d_refill > 0 && count_writeback > 0, "refills and write-backs seen");
    check(count_predicted > 0 && count_mispredict > 0, "predictions and mispredicts seen");
    check(count_itlb_fault > 0 && count_dtlb_fault > 0 && count_other_trap >= 3, "TLB refills and traps seen");
    check(count_multiply > 0 && count_divide > 0 && count_store_drain > 0, "multiplies, divides and stores seen");
  endtask

  // The functional domain holds while the arrays belong to the debug unit
  logic [XLEN-1:0] frozen_pc;

  always @(posedge clk)
    if (debug_mode && dut.core_rst_n) begin
      if (dut.u_pipeline.w_valid || mem_req_valid) check(0, "functional activity in the debug mode");
      if (dut.u_fetch.pc !== frozen_pc) check(0, "fetch moved in the debug mode");
    end else begin
      frozen_pc <= dut.u_fetch.pc;
    end

  // ==== DEBUG PORT ====
  task automatic debug_access(input bit write, input logic [5:0] array, input int row, input logic [63:0] wdata,
                              output logic [63:0] rdata, output bit error);
    int cycles = 0;
    @(negedge dbg_clk);
    dbg_req_valid = 1;
    dbg_req_write = write;
    dbg_req_addr  = {array, 8'(row)};
    dbg_req_wdata = wdata;
    while (!dbg_req_ready) begin
      @(negedge dbg_clk);
      if (++cycles > 1000) $fatal(1, "debug request not accepted");
    end
    @(negedge dbg_clk);
    dbg_req_valid = 0;
    while (!dbg_resp_valid) begin
      @(negedge dbg_clk);
      if (++cycles > 1000) $fatal(1, "no debug response");
    end
    rdata = dbg_resp_data;
    error = dbg_resp_error;
    @(negedge dbg_clk);
  endtask

  function automatic int array_depth(input int id);
    if (id < DC_WAYS * DC_BANKS) return DC_DEPTH;
    if (id < DC_ARRAYS) return 64;
    if (id < IC_FIRST + IC_WAYS * IC_BANKS) return 256;
    if (id < BP_FIRST) return 64;
    if (id < ITLB_ID) return 256;
    if (id < RB_ID) return 64;
    return DC_DEPTH;
  endfunction

  function automatic int array_width(input int id);
    if (id < DC_WAYS * DC_BANKS) return XLEN;
    if (id < DC_ARRAYS) return DC_TAG_RAM;
    if (id < IC_FIRST + IC_WAYS * IC_BANKS) return 32;
    if (id < BP_FIRST) return IC_TAG_RAM;
    if (id == BP_FIRST) return 34;
    if (id < ITLB_ID) return 32;
    if (id == ITLB_ID) return 25;
    if (id == DTLB_ID) return 28;
    return XLEN;
  endfunction

  task automatic control_write(input logic [63:0] value);
    logic [63:0] rdata;
    bit error;
    debug_access(1, CONTROL, 0, value, rdata, error);
    check(!error, "control write refused");
  endtask

  task automatic wait_status_halted(input bit want);
    logic [63:0] rdata;
    bit error;
    int tries = 0;
    do begin
      debug_access(0, CONTROL, 1, '0, rdata, error);
      if (++tries > 20000) $fatal(1, "status never showed halted=%0d", want);
    end while (rdata[0] != want);
    check(!error, "status read refused");
  endtask

  // ==== MODE SWITCH ====
  task automatic set_mode(input bit mode);
    #20;
    clk_run = 0;
    dbg_clk_run = 0;
    #30;
    debug_mode = mode;
    #30;
    clk_run = 1;
    dbg_clk_run = 1;
    #20;
  endtask

  // ==== DATA-CACHE CHECKS ====
  // Dirty lines read through the debug unit are laid over the memory model, then compared with the reference
  task automatic overlay_dcache();
    logic [63:0] entry;
    logic [63:0] word;
    bit error;
    for (int w = 0; w < DC_WAYS; w++)
      for (int s = 0; s < 64; s++) begin
        debug_access(0, 6'(DC_WAYS * DC_BANKS + w), s, '0, entry, error);
        if (entry[0] && entry[1]) begin
          int unsigned line;
          line = (int'(entry[DC_TAG_BITS+1:2]) << (DC_LO + 6)) | (s << DC_LO);
          for (int i = 0; i < LINE_WORDS; i++) begin
            debug_access(0, 6'(w * DC_BANKS + i % DC_BANKS), s * RPL + i / DC_BANKS, '0, word, error);
            memory[line / WB + i] = word[XLEN-1:0];
          end
        end
      end
  endtask

  task automatic compare_memory(input string path, input string what);
    logic [XLEN-1:0] reference [int unsigned];
    int mismatches = 0;
    load_image(path, reference);
    foreach (reference[address]) begin
      logic [XLEN-1:0] actual;
      actual = memory.exists(address) ? memory[address] : '0;
      if (actual !== reference[address]) begin
        mismatches++;
        if (mismatches <= 5) $display("MEMORY %s: %h holds %h, expected %h", what, address * WB, actual, reference[address]);
      end
    end
    check(mismatches == 0, {what, ": memory differs from the reference"});
  endtask

  task automatic poke(input int unsigned address, input logic [XLEN-1:0] value);
    logic [63:0] entry;
    logic [63:0] rdata;
    bit error;
    bit found = 0;
    int s = (address >> DC_LO) & 63;
    int i = (address >> WBY) & (LINE_WORDS - 1);
    for (int w = 0; w < DC_WAYS; w++) begin
      debug_access(0, 6'(DC_WAYS * DC_BANKS + w), s, '0, entry, error);
      if (entry[0] && int'(entry[DC_TAG_BITS+1:2]) == int'(address >> (DC_LO + 6))) begin
        debug_access(1, 6'(w * DC_BANKS + i % DC_BANKS), s * RPL + i / DC_BANKS, 64'(value), rdata, error);
        check(!error, "poke data write refused");
        debug_access(1, 6'(DC_WAYS * DC_BANKS + w), s, entry | 64'd2, rdata, error);
        found = 1;
      end
    end
    if (!found) memory[address / WB] = value;
    $display("poke %h = %h, %s", address, value, found ? "cached line" : "memory");
  endtask

  // Every array: save a row, write a pattern, read it back, restore and read again
  task automatic array_patterns(input int seed_row);
    for (int id = 0; id < NARRAYS; id++) begin
      logic [63:0] mask;
      logic [63:0] original;
      logic [63:0] pattern;
      logic [63:0] rdata;
      bit error;
      int row;
      mask    = array_width(id) == 64 ? '1 : (64'd1 << array_width(id)) - 1;
      row     = (id * 37 + seed_row) % array_depth(id);
      pattern = {$urandom, $urandom} & mask;
      debug_access(0, 6'(id), row, '0, original, error);
      check(!error, $sformatf("array %0d read refused", id));
      debug_access(1, 6'(id), row, pattern, rdata, error);
      debug_access(0, 6'(id), row, '0, rdata, error);
      check(rdata == pattern, $sformatf("array %0d row %0d read %h after writing %h", id, row, rdata, pattern));
      debug_access(1, 6'(id), row, original, rdata, error);
      debug_access(0, 6'(id), row, '0, rdata, error);
      check(rdata == original, $sformatf("array %0d row %0d not restored", id, row));
    end
  endtask

  // ==== RUN CONTROL ====
  task automatic wait_halted(input string what);
    int cycles = 0;
    while (halted && cycles < 200) begin
      @(posedge clk);
      cycles++;
    end
    while (!halted) begin
      @(posedge clk);
      if (++cycles > 400000) begin
        check(0, {what, ": no halt"});
        return;
      end
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic check_trace(input string what);
    $display("%s: %0d of %0d trace entries", what, trace_index, expected.size());
    check(trace_errors == 0, {what, ": retirement trace differs from the reference"});
    trace_errors = 0;
  endtask

  // Functional reset with the image reloaded, and a stale response offered in the first cycle after it
  task automatic functional_reset(input int cycles);
    @(negedge clk);
    rst_n = 0;
    load_image(image_file, memory);
    repeat (cycles) @(negedge clk);
    rst_n = 1;
    bogus_response = 1;
    @(posedge clk);
    #1;
    check(!mem_resp_ready, "response accepted in the first cycle after reset");
    @(negedge clk);
    bogus_response = 0;
  endtask

  // ==== SEQUENCE ====
  string trace_file;
  string memory_prefix;
  int unsigned poke_address;
  logic [63:0] poke_value;

  initial begin
    logic [63:0] rdata;
    bit error;

    if (!$value$plusargs("image=%s", image_file)) $fatal(1, "+image= missing");
    if (!$value$plusargs("trace=%s", trace_file)) $fatal(1, "+trace= missing");
    if (!$value$plusargs("memory=%s", memory_prefix)) $fatal(1, "+memory= missing");
    if (!$value$plusargs("poke_address=%h", poke_address)) $fatal(1, "+poke_address= missing");
    if (!$value$plusargs("poke_value=%h", poke_value)) $fatal(1, "+poke_value= missing");
    void'($value$plusargs("stall=%d", stall_percent));
    load_trace(trace_file);
    load_image(image_file, memory);
    bogus_response = 0;

    // Both resets released, debug first
    repeat (4) @(negedge dbg_clk);
    check(!dbg_req_ready && !dbg_resp_valid, "debug port ready in reset");
    dbg_rst_n = 1;
    functional_reset(6);

    // ---- Run 1: program to its first halt, with a halt request on the way
    repeat (3000) @(posedge clk);
    debug_access(0, 6'd0, 0, '0, rdata, error);
    check(error, "array access accepted in the functional mode");
    debug_access(0, CONTROL, 2, '0, rdata, error);
    check(rdata == 64'(NARRAYS), "array count register");
    control_write(1);
    wait_status_halted(1);
    repeat (50) @(posedge clk);
    control_write(0);
    wait_status_halted(0);
    wait_halted("run 1");
    check_trace("run 1 to the first halt");

    // ---- Debug mode: memory, poke and every array
    control_write(1);
    set_mode(1);
    overlay_dcache();
    compare_memory({memory_prefix, ".1"}, "first halt");
    poke(poke_address, poke_value[XLEN-1:0]);
    array_patterns(5);

    // Debug reset in the middle of an access, then a request in its first cycle
    fork
      begin
        debug_access(0, 6'(DTLB_ID), 3, '0, rdata, error);
      end
      begin
        @(negedge dbg_clk);
        @(negedge dbg_clk);
        dbg_rst_n = 0;
      end
    join_any
    disable fork;
    dbg_req_valid = 0;
    repeat (3) begin
      @(negedge dbg_clk);
      check(!dbg_req_ready && !dbg_resp_valid, "debug port active in reset");
    end
    dbg_rst_n = 1;
    debug_access(0, CONTROL, 0, '0, rdata, error);
    check(rdata == 0 && !error, "halt request cleared by the debug reset");
    array_patterns(11);
    control_write(1);
    set_mode(0);

    // ---- Run 1 resumed to its second halt
    control_write(0);
    wait_halted("run 1 resumed");
    check_trace("run 1 to the second halt");
    report_coverage();
    control_write(1);
    set_mode(1);
    overlay_dcache();
    compare_memory({memory_prefix, ".2"}, "second halt");
    set_mode(0);
    control_write(0);

    // ---- Run 2: functional reset in the middle of bus traffic
    functional_reset(3);
    requests = 0;
    wait (requests > 40 + $urandom_range(200));
    functional_reset(5);
    wait_halted("run 2");
    check_trace("run 2 after a reset in mid-traffic");
    control_write(1);
    set_mode(1);
    overlay_dcache();
    compare_memory({memory_prefix, ".1"}, "run 2");
    set_mode(0);
    control_write(0);

    // ---- Run 3: debug reset alone while the core runs
    functional_reset(3);
    repeat (500) @(posedge clk);
    fork
      begin
        repeat (20) debug_access(0, CONTROL, 1, '0, rdata, error);
      end
      begin
        repeat (37) @(negedge dbg_clk);
        dbg_rst_n = 0;
      end
    join_any
    disable fork;
    dbg_req_valid = 0;
    repeat (4) begin
      @(negedge dbg_clk);
      check(!dbg_req_ready && !dbg_resp_valid, "debug port active in reset");
    end
    dbg_rst_n = 1;
    debug_access(0, CONTROL, 1, '0, rdata, error);
    check(!error && rdata[1] == 0, "status read in the first cycle after the debug reset");
    wait_halted("run 3");
    check_trace("run 3 with a debug reset");

    // ---- Run 4: functional reset in the debug mode, while the debug unit works the arrays
    control_write(1);
    set_mode(1);
    fork
      array_patterns(17);
      begin
        repeat (40) @(negedge clk);
        rst_n = 0;
        load_image(image_file, memory);
        repeat (30) @(negedge clk);
        rst_n = 1;
      end
    join
    set_mode(0);
    control_write(0);
    wait_halted("run 4");
    check_trace("run 4 after a reset in the debug mode");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "core smoke test failed");
    $finish;
  end

endmodule
