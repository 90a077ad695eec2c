#!/usr/bin/env python3

import argparse
import sys

PA_BITS = 31
PA_MASK = (1 << PA_BITS) - 1
CSR_MSCRATCH, CSR_MEPC, CSR_MCAUSE, CSR_MTVAL, CSR_MINSTRET = 0x340, 0x341, 0x342, 0x343, 0xB02
CAUSE_ILLEGAL, CAUSE_LOAD_ALIGN, CAUSE_STORE_ALIGN, CAUSE_ECALL = 2, 4, 6, 11
CAUSE_FETCH_PAGE, CAUSE_LOAD_PAGE, CAUSE_STORE_PAGE = 12, 13, 15


class Illegal(Exception):
    pass


class Trap(Exception):
    def __init__(self, cause, value):
        super().__init__(cause)
        self.cause = cause
        self.value = value


def sext(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Tlb:
    """Direct-mapped, 64 entries, indexed by va[17:12]."""

    def __init__(self, vtag_bits, has_write):
        self.vtag_bits = vtag_bits
        self.va_bits = 18 + vtag_bits
        self.has_write = has_write
        self.entries = [(0, 0, 0, 0)] * 64

    def write(self, va, entry):
        self.entries[(va >> 12) & 63] = (entry & 1, (entry >> 1) & 1 if self.has_write else 0,
                                         (va >> 18) & ((1 << self.vtag_bits) - 1),
                                         (entry >> 12) & ((1 << (PA_BITS - 12)) - 1))

    def translate(self, va, xlen):
        """Returns (pa, writable) or None on a miss."""
        if va >> (xlen - 1):
            return va & PA_MASK, True
        valid, writable, vtag, ppn = self.entries[(va >> 12) & 63]
        upper = va >> self.va_bits
        if valid and upper == 0 and vtag == (va >> 18) & ((1 << self.vtag_bits) - 1):
            return (ppn << 12) | (va & 0xFFF), bool(writable)
        return None


class Core:
    def __init__(self, xlen, nregs, memory):
        self.xlen = xlen
        self.mask = (1 << xlen) - 1
        self.nregs = nregs
        self.memory = memory
        self.regs = [0] * 32
        self.pc = 1 << (xlen - 1)
        self.csr = {CSR_MSCRATCH: 0, CSR_MEPC: 0, CSR_MCAUSE: 0, CSR_MTVAL: 0, CSR_MINSTRET: 0}
        self.itlb = Tlb(5, False)
        self.dtlb = Tlb(7, True)
        self.trace = []
        self.halted = False
        self.trap_vector = (1 << (xlen - 1)) | 0x100

    # MEMORY
    def read(self, pa, size):
        return sum(self.memory.get(pa + i, 0) << (8 * i) for i in range(size))

    def write(self, pa, value, size):
        for i in range(size):
            self.memory[pa + i] = (value >> (8 * i)) & 0xFF

    # EXECUTION
    def step(self):
        pc = self.pc
        try:
            fetched = self.itlb.translate(pc, self.xlen)
            if fetched is None:
                raise Trap(CAUSE_FETCH_PAGE, pc)
            instr = self.read(fetched[0], 4)
            try:
                rd, value, next_pc = self.execute(instr, pc)
            except Illegal:
                raise Trap(CAUSE_ILLEGAL, instr) from None
        except Trap as trap:
            self.csr[CSR_MEPC] = pc
            self.csr[CSR_MCAUSE] = trap.cause
            self.csr[CSR_MTVAL] = trap.value & self.mask
            self.pc = self.trap_vector
            return
        if self.halted:
            self.pc = (pc + 4) & self.mask
            return
        if rd:
            self.regs[rd] = value & self.mask
        self.trace.append((pc, rd, value & self.mask if rd else 0))
        self.csr[CSR_MINSTRET] = (self.csr[CSR_MINSTRET] + 1) & self.mask
        self.pc = next_pc & self.mask

    def execute(self, instr, pc):
        xlen, mask = self.xlen, self.mask
        rv64 = xlen == 64
        opcode = instr & 0x7F
        rd = (instr >> 7) & 31
        f3 = (instr >> 12) & 7
        rs1 = (instr >> 15) & 31
        rs2 = (instr >> 20) & 31
        f7 = instr >> 25
        imm_i = sext(instr >> 20, 12)
        if instr & 3 != 3:
            raise Illegal()

        def check(rd_used, rs1_used, rs2_used):
            if self.nregs < 32 and ((rd_used and rd & 16) or (rs1_used and rs1 & 16) or (rs2_used and rs2 & 16)):
                raise Illegal()

        def s(value):
            return sext(value, xlen)

        def fix(value, word):
            return sext(value, 32) & mask if word else value & mask

        a = self.regs[rs1]
        b = self.regs[rs2]
        link = pc + 4

        if opcode == 0x37:
            check(rd != 0, False, False)
            return rd, sext((instr >> 12) << 12, 32), link
        if opcode == 0x17:
            check(rd != 0, False, False)
            return rd, pc + sext((instr >> 12) << 12, 32), link
        if opcode == 0x6F:
            check(rd != 0, False, False)
            offset = sext(((instr >> 31) << 20) | (((instr >> 12) & 0xFF) << 12) | (((instr >> 20) & 1) << 11) |
                          (((instr >> 21) & 0x3FF) << 1), 21)
            return rd, link, (pc + offset) & ~3
        if opcode == 0x67:
            if f3:
                raise Illegal()
            check(rd != 0, True, False)
            return rd, link, (a + imm_i) & ~3
        if opcode == 0x63:
            if f3 in (2, 3):
                raise Illegal()
            check(False, True, True)
            offset = sext(((instr >> 31) << 12) | (((instr >> 7) & 1) << 11) | (((instr >> 25) & 0x3F) << 5) |
                          (((instr >> 8) & 0xF) << 1), 13)
            taken = {0: a == b, 1: a != b, 4: s(a) < s(b), 5: s(a) >= s(b), 6: a < b, 7: a >= b}[f3]
            return 0, 0, ((pc + offset) & ~3) if taken else link
        if opcode == 0x03:
            if f3 == 7 or (not rv64 and f3 in (3, 6)):
                raise Illegal()
            check(rd != 0, True, False)
            va = (a + imm_i) & mask
            size = 1 << (f3 & 3)
            if va % size:
                raise Trap(CAUSE_LOAD_ALIGN, va)
            mapped = self.dtlb.translate(va, xlen)
            if mapped is None:
                raise Trap(CAUSE_LOAD_PAGE, va)
            value = self.read(mapped[0], size)
            if not f3 & 4 and size < xlen // 8:
                value = sext(value, 8 * size)
            return rd, value, link
        if opcode == 0x23:
            if f3 & 4 or (not rv64 and f3 == 3):
                raise Illegal()
            check(False, True, True)
            va = (a + sext(((instr >> 25) << 5) | ((instr >> 7) & 31), 12)) & mask
            size = 1 << f3
            if va % size:
                raise Trap(CAUSE_STORE_ALIGN, va)
            mapped = self.dtlb.translate(va, xlen)
            if mapped is None or not mapped[1]:
                raise Trap(CAUSE_STORE_PAGE, va)
            self.write(mapped[0], b, size)
            return 0, 0, link
        if opcode in (0x13, 0x1B):
            word = opcode == 0x1B
            if word and (not rv64 or f3 not in (0, 1, 5)):
                raise Illegal()
            if f3 in (1, 5):
                funct6 = instr >> 26
                if funct6 not in (0, 0x10) or (not rv64 and (instr >> 25) & 1) or (f3 == 1 and funct6) or \
                        (word and (instr >> 25) & 1):
                    raise Illegal()
            check(rd != 0, True, False)
            shamt = (instr >> 20) & (31 if word else xlen - 1)
            if word:
                a32 = a & 0xFFFFFFFF
                value = {0: a + imm_i, 1: a32 << shamt, 5: (sext(a32, 32) >> shamt) if instr >> 30 & 1
                         else a32 >> shamt}[f3]
                return rd, fix(value, True), link
            value = {0: a + imm_i, 2: int(s(a) < imm_i), 3: int(a < (imm_i & mask)), 4: a ^ (imm_i & mask),
                     6: a | (imm_i & mask), 7: a & (imm_i & mask), 1: a << shamt,
                     5: (s(a) >> shamt) if instr >> 30 & 1 else a >> shamt}[f3]
            return rd, value, link
        if opcode in (0x33, 0x3B):
            word = opcode == 0x3B
            if word and not rv64:
                raise Illegal()
            if f7 == 1:
                if f3 in (1, 2, 3):
                    raise Illegal()
                check(rd != 0, True, True)
                if f3 == 0:
                    return rd, fix(a * b, word), link
                return rd, self.divide(f3, word, a, b), link
            if not (f7 == 0 or (f7 == 0x20 and f3 in (0, 5))) or (word and f3 not in (0, 1, 5)):
                raise Illegal()
            check(rd != 0, True, True)
            if word:
                a32 = a & 0xFFFFFFFF
                shamt = b & 31
                value = {0: a - b if f7 else a + b, 1: a32 << shamt,
                         5: (sext(a32, 32) >> shamt) if f7 else a32 >> shamt}[f3]
                return rd, fix(value, True), link
            shamt = b & (xlen - 1)
            value = {0: a - b if f7 else a + b, 1: a << shamt, 2: int(s(a) < s(b)), 3: int(a < b), 4: a ^ b,
                     5: (s(a) >> shamt) if f7 else a >> shamt, 6: a | b, 7: a & b}[f3]
            return rd, value, link
        if opcode == 0x0F:
            check(False, False, False)
            return 0, 0, link
        if opcode == 0x73:
            if f3 == 0:
                if instr == 0x00000073:
                    raise Trap(CAUSE_ECALL, 0)
                if instr == 0x00100073:
                    self.halted = True
                    return 0, 0, link
                if instr == 0x30200073:
                    return 0, 0, self.csr[CSR_MEPC]
                raise Illegal()
            csr = instr >> 20
            if f3 & 4 or csr not in self.csr:
                raise Illegal()
            check(rd != 0, True, False)
            old = self.csr[csr]
            new = {1: a, 2: old | a, 3: old & ~a & mask}[f3]
            if csr == CSR_MEPC:
                new &= ~3
            if csr != CSR_MINSTRET:
                self.csr[csr] = new
            return rd, old, link
        if opcode == 0x0B:
            if f3 > 1 or f7:
                raise Illegal()
            check(False, True, True)
            (self.dtlb if f3 else self.itlb).write(a, b)
            return 0, 0, link
        raise Illegal()

    def divide(self, f3, word, a, b):
        xlen = self.xlen
        if word:
            a = sext(a, 32) if not f3 & 1 else a & 0xFFFFFFFF
            b = sext(b, 32) if not f3 & 1 else b & 0xFFFFFFFF
        elif not f3 & 1:
            a, b = sext(a, xlen), sext(b, xlen)
        want_remainder = bool(f3 & 2)
        if b == 0:
            value = a if want_remainder else -1
        else:
            quotient = abs(a) // abs(b)
            if (a < 0) != (b < 0):
                quotient = -quotient
            value = a - quotient * b if want_remainder else quotient
        return sext(value, 32) & self.mask if word else value & self.mask


def load_image(path, width):
    memory = {}
    with open(path) as source:
        for line in source:
            address, word = (int(field, 16) for field in line.split())
            for i in range(width):
                memory[address + i] = (word >> (8 * i)) & 0xFF
    return memory


def write_memory(memory, path, width):
    words = {}
    for address, byte in memory.items():
        base = address - address % width
        words[base] = words.get(base, 0) | (byte << (8 * (address - base)))
    with open(path, "w") as out:
        for base in sorted(words):
            out.write(f"{base:x} {words[base]:0{2 * width}x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("image")
    parser.add_argument("--xlen", type=int, choices=(32, 64), default=64)
    parser.add_argument("--nregs", type=int, default=16)
    parser.add_argument("--trace", required=True)
    parser.add_argument("--memory", required=True, help="prefix of the memory images written at each halt, before its pokes")
    parser.add_argument("--halts", type=int, default=2, help="halts to run through")
    parser.add_argument("--poke", action="append", default=[],
                        help="HALT:ADDRESS:VALUE, a bus word written at that halt as the debugger does")
    parser.add_argument("--limit", type=int, default=2_000_000)
    args = parser.parse_args()
    width = args.xlen // 8
    core = Core(args.xlen, args.nregs, load_image(args.image, width))
    pokes = [tuple(int(field, 0) for field in poke.split(":")) for poke in args.poke]
    halts = 0
    marks = []
    steps = 0
    while halts < args.halts:
        core.step()
        steps += 1
        if steps > args.limit:
            sys.exit("reference model: step limit reached")
        if core.halted:
            halts += 1
            marks.append(len(core.trace))
            write_memory(core.memory, f"{args.memory}.{halts}", width)
            for halt, address, value in pokes:
                if halt == halts:
                    core.write(address, value, width)
            core.halted = False
    with open(args.trace, "w") as out:
        mark_index = 0
        for index, (pc, rd, value) in enumerate(core.trace):
            while mark_index < len(marks) and marks[mark_index] == index:
                out.write("halt\n")
                mark_index += 1
            out.write(f"{pc:x} {rd} {value:x}\n")
        for _ in marks[mark_index:]:
            out.write("halt\n")
    print(f"reference model: {len(core.trace)} instructions retired, {halts} halts")


if __name__ == "__main__":
    main()
