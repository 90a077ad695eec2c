// Self-checking testbench of the four-bank array block against a reference model of its rows.
`timescale 1ns / 1ps

module tb_mini;

  localparam int BANKS   = 4;
  localparam int ROWS    = 64;
  localparam int LATENCY = 3;  // edges from the one taking a read to the one that puts out its word

  // ==== CLOCK AND PORTS ====
  logic        clk = 0;
  logic        en = 0;
  logic        we = 0;
  logic [1:0]  bank_sel = '0;
  logic [5:0]  addr = '0;
  logic [20:0] wdata = '0;
  wire  [20:0] rdata;

  always #5 clk = !clk;

  mini dut (.*);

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
  logic [20:0] model [BANKS][ROWS];
  bit          written [BANKS][ROWS];

  typedef struct {
    int          bank;
    int          row;
    int          taken_edge;
    logic [20:0] word;
  } read_t;

  read_t due [int];  // keyed by the edge after which rdata holds the word
  int    edge_count = 0;
  int    reads_checked = 0;

  // Sampled before the edge updates anything
  always @(posedge clk) begin
    edge_count++;
    if (en && we) begin
      model[bank_sel][addr]   = wdata ^ {wdata[0], wdata[20:1]};
      written[bank_sel][addr] = 1;
    end else if (en) begin
      if (!written[bank_sel][addr]) $fatal(1, "bench reads bank %0d row %0d before writing it", bank_sel, addr);
      due[edge_count + LATENCY] = '{bank: bank_sel, row: addr, taken_edge: edge_count,
                                    word: model[bank_sel][addr] + 21'(addr)};
    end
  end

  always @(negedge clk)
    if (due.exists(edge_count)) begin
      read_t read;
      read = due[edge_count];
      check(rdata === read.word, $sformatf("read of bank %0d row %0d taken at edge %0d returned %h, expected %h",
                                           read.bank, read.row, read.taken_edge, rdata, read.word));
      due.delete(edge_count);
      reads_checked++;
    end

  // ==== DRIVERS ====
  // Every task is entered and left just after a falling edge of clk.
  task automatic request(input bit write, input int bank, input int row, input logic [20:0] data);
    en       = 1;
    we       = write;
    bank_sel = 2'(bank);
    addr     = 6'(row);
    wdata    = data;
    @(negedge clk);
  endtask

  task automatic write_row(input int bank, input int row);
    request(1, bank, row, 21'($urandom));
  endtask

  task automatic read_row(input int bank, input int row);
    request(0, bank, row, 21'($urandom));
  endtask

  // Idle cycles carry random we, bank_sel, addr and wdata, which must have no effect with en low
  task automatic idle(input int cycles);
    repeat (cycles) begin
      en       = 0;
      we       = 1'($urandom);
      bank_sel = 2'($urandom);
      addr     = 6'($urandom);
      wdata    = 21'($urandom);
      @(negedge clk);
    end
  endtask

  task automatic drain();
    idle(LATENCY + 2);
    check(due.size() == 0, $sformatf("%0d reads not checked", due.size()));
  endtask

  initial begin
    #1ms;
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1, "time-out");
  end

  // ==== TEST SEQUENCE ====
  initial begin
    int bank, row, other;

    @(negedge clk);

    phase("writes to every row of every bank, then reads of each");
    for (int b = 0; b < BANKS; b++)
      for (int r = 0; r < ROWS; r++) write_row(b, r);
    for (int b = 0; b < BANKS; b++)
      for (int r = 0; r < ROWS; r++) read_row(b, r);
    drain();

    phase("bank 1 rows 0 to 3 back to back");
    for (int r = 0; r < 4; r++) read_row(1, r);
    en = 0;
    @(negedge clk);
    drain();

    phase("back-to-back reads in each bank");
    for (int b = 0; b < BANKS; b++) begin
      for (int r = 0; r < ROWS; r++) read_row(b, (r * 7 + b) % ROWS);
      idle($urandom_range(1, 3));
    end
    drain();

    phase("bank 0 row 0, then bank 1 row 1");
    read_row(0, 0);
    read_row(1, 1);
    drain();

    phase("a new bank at every read");
    bank = 0;
    for (int i = 0; i < 512; i++) begin
      bank = (bank + $urandom_range(1, BANKS - 1)) % BANKS;
      read_row(bank, $urandom_range(ROWS - 1));
    end
    drain();

    phase("single reads, each followed by idle cycles with another bank or row");
    for (int i = 0; i < 400; i++) begin
      bank  = $urandom_range(BANKS - 1);
      row   = $urandom_range(ROWS - 1);
      other = $urandom_range(2);
      read_row(bank, row);
      repeat ($urandom_range(1, 4)) begin
        en       = 0;
        we       = 1'($urandom);
        bank_sel = other == 1 ? 2'(bank) : 2'(bank + $urandom_range(1, BANKS - 1));
        addr     = other == 0 ? 6'(row) : 6'(row + $urandom_range(1, ROWS - 1));
        wdata    = 21'($urandom);
        @(negedge clk);
      end
    end
    drain();

    phase("writes then reads of the same row, back to back and after a gap");
    for (int i = 0; i < 400; i++) begin
      bank = $urandom_range(BANKS - 1);
      row  = $urandom_range(ROWS - 1);
      write_row(bank, row);
      if ($urandom_range(1)) idle($urandom_range(1, 3));
      read_row(bank, row);
    end
    drain();

    phase("random traffic");
    for (int i = 0; i < 4000; i++) begin
      bank = $urandom_range(BANKS - 1);
      row  = $urandom_range(ROWS - 1);
      case ($urandom_range(9))
        0, 1:    idle(1);
        2, 3, 4: write_row(bank, row);
        default: read_row(bank, row);
      endcase
    end
    drain();

    $display("coverage: %0d reads checked", reads_checked);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "mini testbench failed");
    $finish;
  end

endmodule
