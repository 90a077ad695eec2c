Core
====

The core is an in-order, single-issue 64-bit integer pipeline. It runs a
subset of RV64IM with the sixteen registers of the E base, plus two
instructions that write the TLBs. Instructions and data have their own
set-associative caches, each with a direct-mapped TLB, and fetch is steered by a
branch target buffer and a gshare branch history table. A refill buffer sits
between both caches and the memory bus. A debug unit on its own clock reads and
writes every array while the core is in the debug mode. The RTL is in
``tests/cases/core/rtl``, with the top module ``core``.

Ports
-----

Widths are given for the full configuration (``XLEN`` = 64, ``PA_BITS`` = 31).
The reduced configuration has ``XLEN`` = 32, which narrows the three bus data
ports to 32 bits. Every other width is the same in both.

=================  =========  =====  =========  ==================================================
name               direction  width  clock      meaning
=================  =========  =====  =========  ==================================================
clk                in         1      (clock)    functional clock
rst_n              in         1      async      functional reset, active low, synchronized to clk
dbg_clk            in         1      (clock)    debug clock
dbg_rst_n          in         1      async      debug reset, active low, synchronized to dbg_clk
debug_mode         in         1      static     0 clocks the arrays from clk, 1 from dbg_clk
mem_req_valid      out        1      clk        memory request valid
mem_req_ready      in         1      clk        memory request accepted
mem_req_write      out        1      clk        1 for a write, 0 for a read
mem_req_addr       out        31     clk        physical byte address, aligned to the bus word
mem_req_wdata      out        64     clk        write data
mem_resp_valid     in         1      clk        read response valid
mem_resp_ready     out        1      clk        read response accepted
mem_resp_data      in         64     clk        read data
dbg_req_valid      in         1      dbg_clk    debug request valid
dbg_req_ready      out        1      dbg_clk    debug request accepted
dbg_req_write      in         1      dbg_clk    1 for a write, 0 for a read
dbg_req_addr       in         14     dbg_clk    array number (13:8) and row (7:0)
dbg_req_wdata      in         64     dbg_clk    write data, low bits used for narrow arrays
dbg_resp_valid     out        1      dbg_clk    debug response valid
dbg_resp_ready     in         1      dbg_clk    debug response accepted
dbg_resp_data      out        64     dbg_clk    read data, zero for a write
dbg_resp_error     out        1      dbg_clk    access refused (see Debug unit)
halted             out        1      clk        the core is halted and quiet
=================  =========  =====  =========  ==================================================

A transfer takes place on a rising edge where valid and ready are both high.
Once valid is high it stays high, with its payload unchanged, until the
transfer, on every port. Every bus request carries one word. A read is answered by exactly one response,
in request order. A write has no response. The memory must keep the order of
requests, so that a read returns the data of every earlier write.

Configurations
--------------

=============  ====  =======  =====================================================
parameter      full  reduced  meaning
=============  ====  =======  =====================================================
XLEN           64    32       register and bus word width (RV64 or RV32)
NREGS          16    16       integer registers
DC_WAYS        4     1        data-cache ways
DC_BANKS       4     1        data-cache banks in each way
IC_WAYS        2     1        instruction-cache ways
IC_BANKS       2     1        instruction-cache banks in each way
BHT_ENABLE     1     0        branch history table present
PA_BITS        31    31       physical address width
=============  ====  =======  =====================================================

Adding a data-cache way is the one change ``DC_WAYS = 5``. ``IC_BANKS`` must
be a multiple of ``XLEN/32``, so that one bus word fills each bank at most once.

Instruction set
---------------

The core runs RV64I (RV32I when ``XLEN`` is 32) and the M extension without
MULH, MULHSU and MULHU. Registers x16 to x31 do not exist, and an instruction
that names one is illegal. Every MISC-MEM encoding, FENCE.I included, does
nothing. Every other encoding that the text and tables do not define is illegal
(cause 2), among them the CSR immediate forms, CSR numbers not in the table,
SYSTEM encodings with other fields, and custom-0 with funct3 above 1 or a
nonzero funct7. Every instruction is four bytes,
and the two low bits of every jump, branch and MRET target are dropped rather
than trapped.

The upper half of the virtual address space (address bit XLEN-1 set) is
untranslated: its physical address is the low 31 bits. The lower half is
translated through the TLBs, and its unused upper address bits must be zero.
The core starts at the address with only bit XLEN-1 set (physical 0) and
traps to that address plus 0x100.

================  ========================================================================
instruction       effect
================  ========================================================================
TLBWI rs1, rs2    custom-0, funct3 0: write the ITLB entry of the page at rs1 (rd ignored)
TLBWD rs1, rs2    custom-0, funct3 1: write the DTLB entry of the page at rs1 (rd ignored)
ECALL             trap with cause 11
EBREAK            halt, resume at the next instruction
MRET              jump to mepc
CSRRW/S/C         read and write the registers below (register forms only)
================  ========================================================================

The entry operand ``rs2`` holds the valid bit (0), the write permission (1,
DTLB only) and the physical page number (30:12). A TLBWI takes effect for
fetches after the next control transfer, so a handler should end with MRET. A
TLBWD takes effect for the next load or store.

==========  ========  ==========================================================
CSR         address   contents
==========  ========  ==========================================================
mscratch    0x340     scratch
mepc        0x341     pc of the trapping instruction, low two bits zero
mcause      0x342     trap cause
mtval       0x343     fault address, pc, instruction bits or zero
minstret    0xB02     completed instructions, read only (writes are ignored)
==========  ========  ==========================================================

Every CSR resets to 0.

===========  =======================================================  ============
cause        event                                                    mtval
===========  =======================================================  ============
2            illegal instruction                                      instruction
4, 6         misaligned load or store, whatever its TLB entry         address
11           ECALL                                                    0
12           instruction TLB miss                                     pc
13, 15       data TLB miss, or a store to a page without permission   address
===========  =======================================================  ============

minstret counts every instruction that completes, which excludes trapping
instructions and EBREAK.

Pipeline
--------

There are five stages: fetch, decode, execute, memory and write-back. Fetch
addresses the instruction arrays, the ITLB and the predictor arrays with the
next pc, and checks tags, TLB and prediction in the cycle after. A predicted
taken branch costs one bubble, a mispredict resolved in execute costs two. A
taken branch or jump whose target the buffer lacked or got wrong writes its
entry when it resolves, and an entry that predicted taken for an instruction
that is not a branch is cleared.

Execute forwards from the memory and write-back stages. Loads, products and CSR
reads are ready only in write-back, so an instruction that needs one waits one
cycle in execute. The multiplier has two stages (four partial products in
execute, their sum in memory) and gives the low product. The divider is
radix 2 and holds execute for 66 cycles (a start cycle, 64 iterations and a
result cycle).

Loads and stores address the data arrays and the DTLB from the execute
stage's adder, and the memory stage compares the tags with the physical page,
selects the way and aligns the data. A store hit merges its bytes into the word
it read and goes to a one-entry store buffer, which writes the word and sets the
line's dirty bit when execute leaves the port free. A load that meets the
buffered word, or a store to it, waits one cycle. A store while the buffer is
full, and a miss while it is full, wait for the buffer to drain and read again. Traps, MRET, EBREAK and halts are
taken in the memory stage, which is the commit point.

Caches and refill
-----------------

============================  ====================  ====================
figure                        data cache            instruction cache
============================  ====================  ====================
sets                          64                    64
line                          64 bytes (8 words)    32 bytes (8 instr.)
way                           4 KB                  2 KB
total                         16 KB                 4 KB
tag entry                     tag, dirty, valid     tag, valid
replacement                   lowest-numbered       round robin, one
                              invalid way, then     pointer for the
                              round robin, one      cache, advanced on
                              pointer for the       every refill
                              cache, advanced on
                              every refill
============================  ====================  ====================

Both caches are virtually indexed and physically tagged: set and word come
from the page offset, so no alias can arise. Word ``i`` of a line lives in bank
``i mod DC_BANKS`` of its way, at row ``set * 2 + i / DC_BANKS`` in the full
configuration. Instruction ``i`` of an instruction-cache line lives in bank
``i mod IC_BANKS`` at row ``set * 4 + i / IC_BANKS``. The
caches are not kept coherent with each other, so code must not be written
through the data cache.

Every tag, TLB and target-buffer row keeps its valid bit at bit 0, with the
other fields above it in this order:

=====================  ===============================================
array                  fields from bit 1 up
=====================  ===============================================
data-cache tag         dirty, tag
instruction-cache tag  tag
ITLB                   tag, page number
DTLB                   write, tag, page number
target buffer          conditional, tag, target bits 25:2
=====================  ===============================================

The refill sequencer serves one miss at a time, data before instructions. For a
data miss with a dirty victim it first copies the victim into rows 8 to 15 of
the refill buffer. It then reads the line from the bus into rows 0 to 7, writes
it into the cache with its tag, and releases the pipeline. The victim is
written back from the buffer afterwards, while the pipeline runs, and the next
miss waits for it. Refills and write-backs move a line's words in address order
from word 0, and an instruction miss passes its line through rows 0 to 3 of the
refill buffer in the same way.

After a functional reset, the sequencer ``core_init`` writes zero to every tag,
TLB and target-buffer row and 0x5555_5555 to every history row (each 2-bit
counter at 01, weakly not taken), one row a cycle for 256 cycles, and
``halted`` stays low while it runs. The data arrays and the refill buffer keep their
contents.

Debug unit
----------

The debug unit accepts one request at a time. It enables the addressed array
from its own registers in the cycle after acceptance, captures the array's
output into the response register one cycle later, and then offers the
response. A control-register access, or a refused one, is answered after the
edge that accepts it. Row numbers above an array's depth wrap, and read data
above a narrow array's width is zero. Arrays are numbered as below, with ``W`` data-cache ways,
``B`` data-cache banks and so on.

==================================  ====================================
number                              array
==================================  ====================================
way * B + bank                      data-cache data
W * B + way                         data-cache tag
IC_FIRST + way * IB + bank          instruction-cache data
IC_FIRST + IW * IB + way            instruction-cache tag
BP_FIRST                            branch target buffer
BP_FIRST + 1                        branch history table (if present)
last three                          ITLB, DTLB, refill buffer
63                                  control registers
==================================  ====================================

In the full configuration ``IC_FIRST`` is 20 and ``BP_FIRST`` 26, so the
TLBs are 28 and 29 and the refill buffer 30.

=========  =====  ==========================================================
register   row    contents
=========  =====  ==========================================================
CTRL       0      bit 0: halt request (read and write)
STATUS     1      bit 0: halted, bit 1: debug_mode, bit 2: halt request
ARRAYS     2      number of arrays
=========  =====  ==========================================================

Writes to STATUS, ARRAYS and rows 3 to 255 are ignored, and rows 3 to 255
read 0.

A control register access works in both modes. An array access in the
functional mode, or an access to an array number that does not exist, gets
``dbg_resp_error`` and changes nothing. The core halts at the instruction in
its memory stage when the halt request is set, and resumes on the falling edge
of the request, whether it halted on the request or on EBREAK. A halt request
set while the core is already halted must stay set for at least three clk
cycles before it is cleared. In the debug mode the core does not watch the
halt request. When the functional mode returns, a request that was set on
entry and is clear now resumes the core, and a set and clear within the mode
is not seen. STATUS shows
halted only when no refill, write-back or buffered store is left.

Clocks and modes
----------------

The arrays' clock comes from ``core_clock_mux``: ``u_clock_mux/u_select_inv``
(INVx2_ASAP7_75t_R) and ``u_clock_mux/u_mux`` (AO22x2_ASAP7_75t_R), both held
as dont-touch instances. The mux has no glitch protection. ``debug_mode`` may
therefore change only while clk and dbg_clk are both stopped low, and only while
STATUS shows halted or the functional domain is in reset. In the debug mode the
functional domain holds its state: fetch, the sequencers and the bus port stop.

================  =============  ===========================================================
mode              array clock    paths made critical
================  =============  ===========================================================
functional (0)    clk            array output to tag compare, way select and the stage
                                 registers behind them, and from the data tags through the
                                 hit to the stall and the next array enable
debug (1)         dbg_clk        array output through the debug unit's read select to its
                                 response register, near the debug port's pins
================  =============  ===========================================================

Resets
------

Each domain has its own reset, asserted asynchronously and released on the
second rising edge of its clock (``core_reset_sync``). Every other register
resets synchronously from the synchronized reset, so each clock must give at
least two rising edges while its reset is asserted, power-up included. Until
dbg_clk has done so, the halt request is undefined and can hold the core
halted. The port handshake outputs
(``mem_req_valid``, ``mem_resp_ready``, ``dbg_req_ready``, ``dbg_resp_valid``)
are gated by the synchronized reset, so a port closes as soon as its reset is
asserted and opens no earlier than the second edge after release.

- rst_n alone resets the pipeline, fetch, store buffer, refill sequencer and
  CSRs, abandons any bus transfer and restarts the array clearing. The memory
  side must be reset with it and drop the responses it owes. The debug unit
  keeps working, and a halt request that is still set halts the core at its
  first instruction. In the debug mode the clearing waits for the functional
  mode.
- dbg_rst_n alone resets the debug unit and abandons the access in flight,
  without a response. The halt request falls to 0, so a core halted on request
  resumes, and one halted with the request already clear stays halted. The
  functional domain runs on.

Clock crossings
---------------

=====================  =========  =========  =========================  ============================================
signal                 from       to         synchronizer               bound
=====================  =========  =========  =========================  ============================================
rst_n release          async      clk        ``u_reset_sync``, 2 flops  second clk edge
dbg_rst_n release      async      dbg_clk    ``u_dbg_reset_sync``       second dbg_clk edge
halt request           dbg_clk    clk        ``u_halt_sync``, 2 flops   level from a register, seen within 3 clk
                                                                        cycles and held until STATUS shows the result,
                                                                        or for at least 3 clk cycles when the core is
                                                                        already halted
halted                 clk        dbg_clk    ``u_halted_sync``, 2       level from a register, seen within 3 dbg_clk
                                             flops                      cycles
debug_mode             static     both       none                       changes only with both clocks stopped
array outputs          array      clk        none                       false path in the debug mode: the functional
                                                                        domain captures nothing then
array outputs          array      dbg_clk    none                       false path in the functional mode: the debug
                                                                        unit issues no array access then
array inputs           clk and    array      none                       each side reaches the arrays only in its own
                       dbg_clk                                          mode, through the select in each unit
=====================  =========  =========  =========================  ============================================

The testbench checks the two mode-exclusive paths: no write-back, bus request or
fetch change occurs in the debug mode, and every array access in the functional
mode is refused.

Memories
--------

=========================  ================  ====  =======  ==========================================
array                      master            full  reduced  logic it serves
=========================  ================  ====  =======  ==========================================
data-cache data            fakeram7_128x64   16    \-       bank select and ``core_way_mux``, store
                                                            buffer, refill
data-cache data (32-bit)   fakeram7_256x32   \-    1        as above
data-cache tag             fakeram7_64x21    4     \-       ``core_tag_compare`` of its way, victim
data-cache tag (reduced)   fakeram7_64x25    \-    1        as above
instruction-cache data     fakeram7_256x32   4     1        bank select and ``core_way_mux``
instruction-cache tag      fakeram7_64x21    2     \-       ``core_tag_compare`` of its way
instruction-cache tag      fakeram7_64x25    \-    1        as above
branch target buffer       fakeram7_256x34   1     1        ``core_bpred_logic``
branch history table       fakeram7_256x32   1     \-       ``core_bpred_logic``
instruction TLB            fakeram7_64x25    1     1        ``core_tlb_compare``
data TLB                   fakeram7_64x28    1     1        ``core_tlb_compare``
refill buffer              fakeram7_128x64   1     \-       ``core_refill_ctrl``, bus port
refill buffer (32-bit)     fakeram7_256x32   \-    1        as above
total                                        31    8
=========================  ================  ====  =======  ==========================================

Each macro is the instance ``u_macro`` under a ``core_ram`` wrapper, for example
``u_dcache/g_way[2].g_bank[1].u_data/g_128x64.u_macro``. The address and write
data of each group of arrays that shares them are selected once in the unit, and
only the enables inside the wrapper. We use no fakeram7_64x256, 256x256 or
2048x39, since the last is taller than the core.

Derivation of the main sizes
----------------------------

The array count is ``DC_WAYS * (DC_BANKS + 1) + IC_WAYS * (IC_BANKS + 1) +
BHT_ENABLE + 4``. That gives 4 x 5 + 2 x 3 + 1 + 4 = 31 in the full
configuration and 36 with a fifth data-cache way, inside the limit of 40.

- Data cache: a 64-bit bank of 128 rows over 64 sets holds two words of each
  line, so four banks give 8-word lines and 4 KB ways, exactly a page. The tag is
  31 - 12 = 19 bits, with valid and dirty 21, which is fakeram7_64x21.
- Instruction cache: a 256 x 32 bank over 64 sets holds four instructions of
  each line, so two banks give 32-byte lines and 2 KB ways. The tag is
  31 - 11 = 20 bits, with valid 21.
- ITLB: 25 bits are valid, a 5-bit tag and a 19-bit page number, so the
  translated instruction space is 2^(12+6+5) = 8 MB. The DTLB's 28 bits add the
  write permission and a 7-bit tag, for 32 MB.
- Target buffer: 34 bits are valid, conditional, an 8-bit tag and target bits
  25:2. Targets keep the upper pc bits.
- Macro area in the full configuration: 22 arrays of 343.985 um2 (128x64 and
  256x32), one of 365.484, six of 56.435, 67.185 and 75.247, 8,414 um2 in all.

Cell counts come from the flow's synthesis settings (hierarchy kept with no
minimum size, slang front end, empty adder map, ``SYNTH_ARGS = -noabc``, LVT,
RVT and SLVT, worst corner). The counts include the macros and the two clock
mux cells.

=================  ======  ======  =============================================================
configuration      cells   macros  largest modules (cells)
=================  ======  ======  =============================================================
full               47,309  31      multiplier 11,376, pipeline stages 9,103, register file 6,373,
                                   debug unit 4,720, ALU 2,946, data cache 2,818, divider 2,660
full, 5 ways       48,551  36      as above, with the debug unit at 5,145 and the data cache at 3,418
reduced            20,327  8       pipeline stages 5,045, register file 3,238, multiplier 3,181
=================  ======  ======  =============================================================

The full configuration's cell area is 14,014 um2, of which 5,600 um2 are
standard cells. At a utilization of 65% that asks for about 21,600 um2 of core,
a square of 147 um.

The reduced configuration is sized by CI's time, not by a cell count. It must
take the unit tests, the smoke test, and the flow from synthesis to global
route with ``brotula plan`` and ``brotula check`` through CI within its 20
minutes, and it keeps every unit that the smoke test exercises (the
multiplier, the divider, both TLBs and the debug unit). At 20,327 cells its
flow and the checks that follow it took 331 s of a 380 s CI run (commit
1038c4c, beside two full-size flow runs).

Verification
------------

``make -C tests/cases/core smoke CONFIG=small`` (or ``full``) assembles
``sw/smoke.s`` with ``sw/asm.py``, runs it on the reference model ``sw/iss.py``,
and runs the Verilator testbench ``tb/tb_core.sv`` against its retirement trace
and memory images. The program misses and refills both caches with dirty
write-backs, takes ITLB and DTLB misses that a handler refills, trains the
predictor, multiplies and divides, and takes an ECALL, an illegal instruction, a
misaligned load and a store to a read-only page. The memory model stalls both
bus channels at random (``STALL``, percent, default 30).

The testbench checks the trace of every run and the memory at each halt, after
laying the data cache's dirty lines, read through the debug unit, over the
memory model. At the first halt it rewrites one cached word through the debug
unit, which the reference model repeats, and writes, reads back and restores
one row of every array. It then runs four times: through both halts with a halt
request on the way, with a functional reset in mid-traffic, with a debug reset
while the core runs, and with a functional reset in the debug mode while the
debug unit works the arrays. Each reset is checked for closed ports while it is
asserted and for an access in the first cycle after it ends. The last line is
``N passed, M failed``, and the exit code is nonzero on a failure.

``make -C tests/cases/core lint`` runs ``verilator --lint-only -Wall`` on the
RTL and models, with UNUSEDSIGNAL waived because address and entry buses are
passed whole and each unit takes its own fields.

Floorplan and constraints
-------------------------

See the core's flow notes.
