// Self-checking testbench of the SRAM buffer against a reference model of its word store.
`timescale 1ns / 1ps

module tb_ihp_small;

  localparam int DATA_WIDTH = 57;
  localparam int ADDR_WIDTH = 10;
  localparam int WORDS      = 1 << ADDR_WIDTH;
  localparam int TIMEOUT    = 100;  // cycles a request may wait for ready

  typedef logic [DATA_WIDTH-1:0] word_t;
  typedef logic [ADDR_WIDTH-1:0] address_t;

  // ==== CLOCK AND PORTS ====
  logic clk = 0;
  logic rst_n = 1;

  always #5 clk = !clk;

  logic     wr_valid = 0;
  logic     wr_ready;
  address_t wr_addr = '0;
  word_t    wr_data = '0;
  logic     rd_valid = 0;
  logic     rd_ready;
  address_t rd_addr = '0;
  logic     rd_data_valid;
  word_t    rd_data;
  logic     rd_corrected;
  logic     rd_uncorrectable;

  ihp_small #(.DATA_WIDTH(DATA_WIDTH), .ADDR_WIDTH(ADDR_WIDTH)) dut (.*);

  // ==== RESULTS ====
  int passed = 0;
  int failed = 0;
  int shown = 0;  // failures printed in the current phase

  function automatic void check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      shown++;
      if (shown <= 12) $display("FAIL %0t: %s", $time, what);
      if (shown == 12) $display("FAIL: further failures of this phase are counted only");
    end
  endfunction

  function automatic void phase(input string name);
    $display("phase: %s", name);
    shown = 0;
  endfunction

  // ==== REFERENCE MODEL ====
  word_t model [WORDS];
  word_t stale [WORDS];          // earlier word, still allowed after a write that a reset caught
  bit    stale_allowed [WORDS];
  int    flips [WORDS];          // bits flipped in the array since the last write

  typedef struct {
    address_t addr;
    word_t    option [3];
    int       options;
    int       flips;
    int       taken_edge;
    bit       may_wait;
    bit       optional;  // outstanding when a reset asserted
  } read_t;

  read_t    reads [$];
  int       edge_count = 0;
  int       writes_taken = 0;
  int       reads_taken = 0;
  int       last_write_edge [4] = '{default: -10};
  int       pending_edge = -10;  // edge that took the newest write
  address_t pending_addr;
  word_t    pending_old;
  word_t    last_response;

  // coverage
  int       count_waited;
  int       count_either;
  int       count_corrected;
  int       count_uncorrectable;
  int       count_caught_writes;

  function automatic word_t random_word();
    return word_t'({$urandom, $urandom});
  endfunction

  function automatic void check_closed(input string when);
    if (!rst_n) check(!wr_ready && !rd_ready && !rd_data_valid,
                      $sformatf("%s: wr_ready %b rd_ready %b rd_data_valid %b", when, wr_ready, rd_ready,
                                rd_data_valid));
  endfunction

  function automatic bit latency_fits(input read_t read);
    int latency = edge_count - 1 - read.taken_edge;
    return latency == 3 || (read.may_wait && latency == 4);
  endfunction

  function automatic bit word_fits(input read_t read);
    bit match = 0;
    for (int i = 0; i < read.options; i++) if (rd_data === read.option[i]) match = 1;
    if (read.flips == 2) return rd_uncorrectable && !rd_corrected;
    return match && rd_corrected == (read.flips == 1) && !rd_uncorrectable;
  endfunction

  function automatic void take_response();
    read_t read;

    if (reads.size() == 0) begin
      check(0, $sformatf("response %h with no read outstanding", rd_data));
      return;
    end

    // A read caught by a reset may be answered or dropped, so the first of them that this response
    // fits is taken and those ahead of it are dropped.
    for (int i = 0; i < reads.size() && reads[i].optional; i++)
      if (latency_fits(reads[i]) && word_fits(reads[i])) begin
        repeat (i) void'(reads.pop_front());
        break;
      end

    read = reads.pop_front();
    last_response = rd_data;
    if (edge_count - 1 - read.taken_edge == 4) count_waited++;
    if (read.options > 1) count_either++;
    if (rd_corrected) count_corrected++;
    if (rd_uncorrectable) count_uncorrectable++;
    check(latency_fits(read), $sformatf("read of %h taken at edge %0d answered after %0d edges", read.addr,
                                        read.taken_edge, edge_count - 1 - read.taken_edge));
    check(word_fits(read), $sformatf("read of %h returned %h (corrected %b, uncorrectable %b), expected %h%s%s",
                                     read.addr, rd_data, rd_corrected, rd_uncorrectable, read.option[0],
                                     read.options > 1 ? $sformatf(" or %h", read.option[1]) : "",
                                     read.flips > 0 ? $sformatf(" with %0d bits flipped", read.flips) : ""));
  endfunction

  // Sampled before the edge updates anything, so a transfer is exactly valid and ready here.
  always @(posedge clk) begin
    edge_count++;

    // RESPONSES
    if (rd_data_valid) take_response();
    while (reads.size() > 0 && edge_count - 1 - reads[0].taken_edge >= (reads[0].may_wait ? 4 : 3)) begin
      if (!reads[0].optional)
        check(0, $sformatf("read of %h taken at edge %0d never answered", reads[0].addr, reads[0].taken_edge));
      void'(reads.pop_front());
    end

    check_closed("edge in reset");

    // TRANSFERS
    if (rd_valid && rd_ready) begin
      read_t read;
      read.addr       = rd_addr;
      read.option[0]  = model[rd_addr];
      read.options    = 1;
      read.flips      = flips[rd_addr];
      read.taken_edge = edge_count;
      read.may_wait   = last_write_edge[rd_addr[1:0]] >= edge_count - 1
                        || (wr_valid && wr_ready && wr_addr[1:0] == rd_addr[1:0]);
      read.optional   = 0;
      if (stale_allowed[rd_addr]) begin
        read.option[read.options] = stale[rd_addr];
        read.options++;
      end
      if (wr_valid && wr_ready && wr_addr == rd_addr) begin
        read.option[read.options] = wr_data;
        read.options++;
        read.flips = 0;
      end
      if (!rst_n) check(0, $sformatf("read of %h taken in reset", rd_addr));
      reads.push_back(read);
      reads_taken++;
    end

    if (wr_valid && wr_ready) begin
      if (!rst_n) check(0, $sformatf("write of %h to %h taken in reset", wr_data, wr_addr));
      pending_edge = edge_count;
      pending_addr = wr_addr;
      pending_old  = model[wr_addr];
      model[wr_addr] = wr_data;
      stale_allowed[wr_addr] = 0;
      flips[wr_addr] = 0;
      last_write_edge[wr_addr[1:0]] = edge_count;
      writes_taken++;
    end
  end

  // ==== RESET CHECKS ====
  // A read outstanding when a reset asserts may be answered after it or dropped, so either is
  // accepted. The newest write may be lost if it had not reached its bank, so either word is
  // accepted for its address afterwards.
  always @(negedge rst_n) begin
    foreach (reads[i]) reads[i].optional = 1;
    if (pending_edge >= edge_count - 1 && !stale_allowed[pending_addr]) begin
      stale[pending_addr] = pending_old;
      stale_allowed[pending_addr] = 1;
      count_caught_writes++;
    end
    #1;
    check_closed("1 ns after rst_n fell");
  end

  always @(negedge clk) begin
    check_closed("falling edge in reset");
    #4;
    check_closed("1 ns before an edge in reset");
  end

  // ==== DRIVERS ====
  // Every task is entered and left just after a falling edge of clk, and leaves its valid as it was
  // when the request was taken, so requests can follow each other without a gap.
  task automatic send_write(input address_t addr, input word_t data);
    int count_before = writes_taken;
    int cycles = 0;
    wr_valid = 1;
    wr_addr  = addr;
    wr_data  = data;
    do begin
      @(negedge clk);
      cycles++;
    end while (writes_taken == count_before && cycles < TIMEOUT);
    check(writes_taken != count_before, $sformatf("write to %h not taken in %0d cycles", addr, TIMEOUT));
  endtask

  task automatic send_read(input address_t addr);
    int count_before = reads_taken;
    int cycles = 0;
    rd_valid = 1;
    rd_addr  = addr;
    do begin
      @(negedge clk);
      cycles++;
    end while (reads_taken == count_before && cycles < TIMEOUT);
    check(reads_taken != count_before, $sformatf("read of %h not taken in %0d cycles", addr, TIMEOUT));
  endtask

  task automatic idle(input int cycles);
    wr_valid = 0;
    rd_valid = 0;
    repeat (cycles) begin
      wr_addr = address_t'($urandom);
      wr_data = random_word();
      rd_addr = address_t'($urandom);
      @(negedge clk);
    end
  endtask

  task automatic drain();
    idle(8);
    check(reads.size() == 0, $sformatf("%0d reads outstanding after the ports went idle", reads.size()));
  endtask

  // Half the requests go to eight hot words, two rows in every bank, to make bank conflicts and
  // reads of a word written in the same or the previous cycle common.
  function automatic address_t pick_address();
    if ($urandom_range(1)) return address_t'($urandom_range(7));
    return address_t'($urandom);
  endfunction

  task automatic write_stream(input int count, input int idle_percent);
    repeat (count) begin
      if ($urandom_range(99) < idle_percent) begin
        wr_valid = 0;
        wr_addr  = address_t'($urandom);
        wr_data  = random_word();
        @(negedge clk);
      end else begin
        send_write(pick_address(), random_word());
      end
    end
    wr_valid = 0;
  endtask

  task automatic read_stream(input int count, input int idle_percent);
    repeat (count) begin
      if ($urandom_range(99) < idle_percent) begin
        rd_valid = 0;
        rd_addr  = address_t'($urandom);
        @(negedge clk);
      end else begin
        send_read(pick_address());
      end
    end
    rd_valid = 0;
  endtask

  // ==== ARRAY FAULTS ====
  task automatic flip_bits(input address_t addr, input logic [63:0] mask);
    logic [7:0] row = addr[ADDR_WIDTH-1:2];
    case (addr[1:0])
      2'd0: dut.g_bank[0].u_bank.u_sram.memory[row] = dut.g_bank[0].u_bank.u_sram.memory[row] ^ mask;
      2'd1: dut.g_bank[1].u_bank.u_sram.memory[row] = dut.g_bank[1].u_bank.u_sram.memory[row] ^ mask;
      2'd2: dut.g_bank[2].u_bank.u_sram.memory[row] = dut.g_bank[2].u_bank.u_sram.memory[row] ^ mask;
      default: dut.g_bank[3].u_bank.u_sram.memory[row] = dut.g_bank[3].u_bank.u_sram.memory[row] ^ mask;
    endcase
    flips[addr] += $countones(mask);
  endtask

  // ==== RESETS ====
  // rst_n never changes at a time when a check samples the ports (0, 5 and 9 ns after a rising
  // edge), since the check would race with the design's own reset.
  task automatic reset_between_edges(input int edges);
    @(posedge clk);
    if (edges == 0) begin
      #1 rst_n = 0;
      #2 rst_n = 1;
    end else begin
      #($urandom_range(1) ? $urandom_range(1, 4) : $urandom_range(6, 8));
      rst_n = 0;
      repeat (edges) @(posedge clk);
      #($urandom_range(1, 4));
      rst_n = 1;
    end
  endtask

  initial begin
    #5ms;
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1, "time-out");
  end

  // ==== TEST SEQUENCE ====
  initial begin
    address_t word_a, word_b, word_c;
    word_t    earlier, during, fresh;
    int       writes_before, reads_before;

    phase("start-up reset, then fill every word of every bank");
    // rst_n starts high and falls at 1 ns, because a reset already low at time 0 makes no edge
    // and the asynchronous resets would wait for the first clock edge.
    #1 rst_n = 0;
    repeat (3) @(negedge clk);
    rst_n = 1;
    for (int a = 0; a < WORDS; a++) send_write(address_t'(a), random_word());
    idle(1);
    for (int a = 0; a < WORDS; a++) send_read(address_t'(a));
    drain();

    phase("random traffic on both ports");
    fork
      write_stream(3000, 30);
      read_stream(3000, 30);
    join
    drain();

    fork
      write_stream(2000, 0);
      read_stream(2000, 0);
    join
    drain();

    phase("a read and a write of one word taken at the same edge");
    for (int i = 0; i < 32; i++) begin
      writes_before = writes_taken;
      reads_before  = reads_taken;
      wr_valid = 1;
      rd_valid = 1;
      wr_addr  = pick_address();
      rd_addr  = wr_addr;
      wr_data  = random_word();
      @(negedge clk);
      check(writes_taken == writes_before + 1 && reads_taken == reads_before + 1,
            "read and write offered to idle ports not both taken at one edge");
      idle($urandom_range(1, 3));
    end
    drain();

    phase("one and two flipped bits in the array");
    for (int i = 0; i < 64; i++) begin
      int first, second;
      word_c = address_t'($urandom);
      first  = $urandom_range(63);
      second = (first + $urandom_range(1, 63)) % 64;
      send_write(word_c, random_word());
      idle(4);
      flip_bits(word_c, 64'd1 << first);
      send_read(word_c);
      idle(4);
      flip_bits(word_c, 64'd1 << second);
      send_read(word_c);
      idle(4);
      send_write(word_c, random_word());
      drain();
    end

    phase("reset with both ports requesting throughout");
    // rst_n falls between edges and stays low for four edges while a write of a new word to A and a
    // read of B are offered. Neither may be taken, and A must keep its earlier word.
    word_a  = 10'h135;
    word_b  = 10'h2c6;
    earlier = random_word();
    during  = ~earlier;
    send_write(word_a, earlier);
    drain();
    writes_before = writes_taken;
    reads_before  = reads_taken;
    @(posedge clk);
    #2;
    rst_n    = 0;
    wr_valid = 1;
    wr_addr  = word_a;
    wr_data  = during;
    rd_valid = 1;
    rd_addr  = word_b;
    repeat (4) @(posedge clk);
    #1;
    wr_valid = 0;
    rd_valid = 0;
    #1;
    rst_n = 1;
    check(writes_taken == writes_before, "write of A taken in reset");
    check(reads_taken == reads_before, "read of B taken in reset");

    phase("read of A after the reset");
    @(negedge clk);
    send_read(word_a);
    drain();
    check(last_response === earlier, $sformatf("A holds %h after the reset, expected %h", last_response, earlier));

    phase("every word after the reset, then a write and a read");
    for (int a = 0; a < WORDS; a++) send_read(address_t'(a));
    drain();
    fresh = random_word();
    send_write(word_a, fresh);
    send_read(word_a);
    drain();
    check(last_response === fresh, $sformatf("A holds %h after a write following the reset, expected %h",
                                             last_response, fresh));

    phase("resets in mid-traffic");
    // The streams hold their requests through each reset, so a request offered in reset is taken at
    // the first edge with ready after it.
    fork
      write_stream(2500, 20);
      read_stream(2500, 20);
      repeat (12) begin
        repeat ($urandom_range(40, 160)) @(negedge clk);
        reset_between_edges($urandom_range(0, 6));
      end
    join
    drain();

    phase("every word after the resets, then traffic");
    for (int a = 0; a < WORDS; a++) send_read(address_t'(a));
    drain();
    fork
      write_stream(1000, 30);
      read_stream(1000, 30);
    join
    drain();

    $display("coverage: %0d reads waited for a write, %0d could return either of two words", count_waited,
             count_either);
    $display("coverage: %0d corrected and %0d uncorrectable reads", count_corrected, count_uncorrectable);
    $display("coverage: %0d writes in flight at a reset", count_caught_writes);
    check(count_waited > 0 && count_either > 0, "bank conflicts and same-edge accesses seen");
    check(count_corrected > 0 && count_uncorrectable > 0, "corrected and uncorrectable reads seen");
    check(count_caught_writes > 0, "a reset with a write in flight seen");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "ihp_small testbench failed");
    $finish;
  end

endmodule
