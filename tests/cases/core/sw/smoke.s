.equ KSEG, 1 << (XLEN - 1)
.equ PTE_SHIFT, XLEN // 32 + 1
.equ PAGE_TABLE, 0x10000
.equ TRAP_COUNT, 0x1000
.equ CODE_VA, 0x10000
.equ CODE_PA, 0x40000
.equ DATA_VA, 0x100000
.equ DATA_PA, 0x80000
.equ DATA_PAGES, 10
.equ ALIAS_VA, 0x140000
.equ ALIAS_PA, 0x90000
.equ RO_VA, 0x200000
.equ RO_PA, 0xA0000
.equ DEBUG_CELL, DATA_VA + 0x100
.equ RESULT, DATA_VA + 0x208

# ==== RESET AND TRAP VECTORS ====
.org KSEG
reset:
    j boot

.org KSEG + 0x100
# a3, a4 and a5 belong to the handler, and the program leaves them alone
trap:
    csrr a3, mcause
    addi a4, zero, 12
    blt a3, a4, skip
    csrr a4, mtval
    srli a5, a4, 12
    slli a5, a5, PTE_SHIFT
    la a3, KSEG + PAGE_TABLE
    add a5, a5, a3
    lx a5, 0(a5)
    csrr a3, mcause
    addi a3, a3, -12
    beqz a3, fetch_fault
    addi a3, a3, -1
    beqz a3, data_fault
    andi a3, a5, 2
    beqz a3, skip
data_fault:
    tlbwd a4, a5
    mret
fetch_fault:
    tlbwi a4, a5
    mret
skip:
    la a4, KSEG + TRAP_COUNT
    lx a5, 0(a4)
    addi a5, a5, 1
    sx a5, 0(a4)
    csrr a4, mepc
    addi a4, a4, 4
    csrw mepc, a4
    mret

boot:
    addi s0, zero, 0
    li t0, CODE_VA
    jr t0

# ==== PAGE TABLE ====
.org KSEG + PAGE_TABLE + (CODE_VA >> 12 << PTE_SHIFT)
    .xword CODE_PA + 0x0000 + 1, CODE_PA + 0x1000 + 1, CODE_PA + 0x2000 + 1, CODE_PA + 0x3000 + 1
.org KSEG + PAGE_TABLE + (DATA_VA >> 12 << PTE_SHIFT)
    .xword DATA_PA + 0x0000 + 3, DATA_PA + 0x1000 + 3, DATA_PA + 0x2000 + 3, DATA_PA + 0x3000 + 3
    .xword DATA_PA + 0x4000 + 3, DATA_PA + 0x5000 + 3, DATA_PA + 0x6000 + 3, DATA_PA + 0x7000 + 3
    .xword DATA_PA + 0x8000 + 3, DATA_PA + 0x9000 + 3
.org KSEG + PAGE_TABLE + (ALIAS_VA >> 12 << PTE_SHIFT)
    .xword ALIAS_PA + 3
.org KSEG + PAGE_TABLE + (RO_VA >> 12 << PTE_SHIFT)
    .xword RO_PA + 1

.org KSEG + RO_PA
    .xword 0x600d

# ==== TRANSLATED CODE ====
.at CODE_VA, CODE_PA
main:
    # integer operations
    li a0, 0x123456789abcdef0
    li a1, -7
    li a2, 0x7fff
    add t0, a0, a1
    add s0, s0, t0
    sub t0, a0, a2
    xor s0, s0, t0
    sll t0, a0, a2
    add s0, s0, t0
    srl t0, a0, a1
    add s0, s0, t0
    sra t0, a1, a2
    add s0, s0, t0
    slt t0, a1, a2
    add s0, s0, t0
    sltu t0, a1, a2
    add s0, s0, t0
    and t0, a0, a1
    xor s0, s0, t0
    or t0, a0, a2
    add s0, s0, t0
    xori t0, a0, -1
    add s0, s0, t0
    andi t0, a0, 0x7f0
    add s0, s0, t0
    ori t0, a1, 0x123
    add s0, s0, t0
    slti t0, a1, -8
    add s0, s0, t0
    sltiu t0, a2, -1
    add s0, s0, t0
    slli t0, a0, 7
    add s0, s0, t0
    srli t0, a1, 3
    add s0, s0, t0
    srai t0, a1, 2
    add s0, s0, t0
    lui t0, 0x80000
    add s0, s0, t0
    auipc t0, 0x12
    add s0, s0, t0
.if XLEN == 64
    addw t0, a0, a2
    add s0, s0, t0
    subw t0, a1, a0
    add s0, s0, t0
    sllw t0, a0, a1
    add s0, s0, t0
    srlw t0, a1, a2
    add s0, s0, t0
    sraw t0, a0, a2
    add s0, s0, t0
    addiw t0, a0, 2047
    add s0, s0, t0
    slliw t0, a2, 20
    add s0, s0, t0
    srliw t0, a1, 4
    add s0, s0, t0
    sraiw t0, a0, 31
    add s0, s0, t0
    slli t0, a0, 63
    add s0, s0, t0
.endif

    # multiply and divide
    mul t0, a0, a1
    add s0, s0, t0
    mul t1, t0, t0
    add s0, s0, t1
    div t0, a0, a1
    add s0, s0, t0
    divu t0, a0, a1
    add s0, s0, t0
    rem t0, a0, a1
    add s0, s0, t0
    remu t0, a1, a2
    add s0, s0, t0
    div t0, a0, zero
    add s0, s0, t0
    rem t0, a0, zero
    add s0, s0, t0
    li t1, KSEG
    addi t2, zero, -1
    div t0, t1, t2
    add s0, s0, t0
    rem t0, t1, t2
    add s0, s0, t0
    div t0, t0, a1
    add s0, s0, t0
.if XLEN == 64
    mulw t0, a0, a1
    add s0, s0, t0
    divw t0, a0, a1
    add s0, s0, t0
    divuw t0, a0, a2
    add s0, s0, t0
    remw t0, a1, a2
    add s0, s0, t0
    remuw t0, a0, a1
    add s0, s0, t0
.endif

    # branches and calls that train the predictor and conflict in the instruction cache
    addi t1, zero, 0
    addi t2, zero, 120
loop:
    andi t0, t1, 3
    bnez t0, loop_skip
    addi s0, s0, 5
loop_skip:
    slli t0, t1, 1
    xor s0, s0, t0
    andi t0, t1, 7
    bne t0, zero, loop_next
    jal ra, far0
    jal ra, far1
    jal ra, far2
loop_next:
    addi t1, t1, 1
    blt t1, t2, loop

    # memory sweep over 40 KB: misses, dirty evictions, write-backs and TLB refills
    li t0, DATA_VA
    addi t1, zero, 640
fill:
    sx t1, 0(t0)
    sb t1, 9(t0)
    sh t1, 18(t0)
    sw t1, 36(t0)
    addi t0, t0, 64
    addi t1, t1, -1
    bnez t1, fill
    li t0, DATA_VA
    addi t1, zero, 640
sum:
    lx t2, 0(t0)
    add s0, s0, t2
    lb t2, 9(t0)
    add s0, s0, t2
    lbu t2, 8(t0)
    add s0, s0, t2
    lh t2, 18(t0)
    add s0, s0, t2
    lhu t2, 16(t0)
    add s0, s0, t2
    lw t2, 36(t0)
    add s0, s0, t2
.if XLEN == 64
    lwu t2, 32(t0)
    add s0, s0, t2
.endif
    addi t0, t0, 64
    addi t1, t1, -1
    bnez t1, sum

    # a page that shares its TLB entry with the first data page
    li t0, ALIAS_VA
    li t1, DATA_VA
    addi t2, zero, 20
alias:
    sx t2, 8(t0)
    lx a0, 0(t1)
    add s0, s0, a0
    lx a0, 8(t0)
    add s0, s0, a0
    addi t2, t2, -1
    bnez t2, alias

    # traps the handler steps over
    ecall
    .word 0xffffffff
    lw t0, 2(t0)
    li t0, RO_VA
    lx t1, 0(t0)
    add s0, s0, t1
    sx s0, 0(t0)
    lx t1, 0(t0)
    add s0, s0, t1

    # machine registers
    li t0, 0x55
    csrw mscratch, t0
    csrrs t1, mscratch, a2
    add s0, s0, t1
    csrrc t1, mscratch, t0
    add s0, s0, t1
    csrr t1, mscratch
    add s0, s0, t1
    csrr t1, minstret
    add s0, s0, t1
    csrr t1, mcause
    add s0, s0, t1
    csrr t1, mtval
    add s0, s0, t1

    # first halt; the debugger rewrites the cell
    li t0, DEBUG_CELL
    li t1, 0x1111
    sx t1, 0(t0)
    ebreak
    lx t1, 0(t0)
    add s0, s0, t1
    la t0, KSEG + TRAP_COUNT
    lx s1, 0(t0)
    li t0, RESULT
    sx s0, 0(t0)
    sx s1, 8(t0)
    ebreak
done:
    j done

.at CODE_VA + 0x800, CODE_PA + 0x800
far0:
    addi s0, s0, 3
    ret
.at CODE_VA + 0x1000, CODE_PA + 0x1000
far1:
    xori s0, s0, 0x5a
    ret
.at CODE_VA + 0x1800, CODE_PA + 0x1800
far2:
    slli t0, s0, 1
    add s0, s0, t0
    ret
