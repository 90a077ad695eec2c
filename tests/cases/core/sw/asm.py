#!/usr/bin/env python3

import argparse
import re
import sys

REGS = {f"x{i}": i for i in range(32)}
REGS.update({
    "zero": 0, "ra": 1, "sp": 2, "gp": 3, "tp": 4, "t0": 5, "t1": 6, "t2": 7,
    "s0": 8, "fp": 8, "s1": 9, "a0": 10, "a1": 11, "a2": 12, "a3": 13, "a4": 14, "a5": 15,
})
CSRS = {"mscratch": 0x340, "mepc": 0x341, "mcause": 0x342, "mtval": 0x343, "minstret": 0xB02}

R_OPS = {  # name: (opcode, funct3, funct7)
    "add": (0x33, 0, 0x00), "sub": (0x33, 0, 0x20), "sll": (0x33, 1, 0x00), "slt": (0x33, 2, 0x00),
    "sltu": (0x33, 3, 0x00), "xor": (0x33, 4, 0x00), "srl": (0x33, 5, 0x00), "sra": (0x33, 5, 0x20),
    "or": (0x33, 6, 0x00), "and": (0x33, 7, 0x00),
    "mul": (0x33, 0, 0x01), "div": (0x33, 4, 0x01), "divu": (0x33, 5, 0x01), "rem": (0x33, 6, 0x01),
    "remu": (0x33, 7, 0x01),
    "addw": (0x3B, 0, 0x00), "subw": (0x3B, 0, 0x20), "sllw": (0x3B, 1, 0x00), "srlw": (0x3B, 5, 0x00),
    "sraw": (0x3B, 5, 0x20), "mulw": (0x3B, 0, 0x01), "divw": (0x3B, 4, 0x01), "divuw": (0x3B, 5, 0x01),
    "remw": (0x3B, 6, 0x01), "remuw": (0x3B, 7, 0x01),
    "tlbwi": (0x0B, 0, 0x00), "tlbwd": (0x0B, 1, 0x00),
}
I_OPS = {
    "addi": (0x13, 0), "slti": (0x13, 2), "sltiu": (0x13, 3), "xori": (0x13, 4), "ori": (0x13, 6),
    "andi": (0x13, 7), "addiw": (0x1B, 0), "jalr": (0x67, 0),
}
SHIFT_OPS = {  # name: (opcode, funct3, upper bits)
    "slli": (0x13, 1, 0x000), "srli": (0x13, 5, 0x000), "srai": (0x13, 5, 0x400),
    "slliw": (0x1B, 1, 0x000), "srliw": (0x1B, 5, 0x000), "sraiw": (0x1B, 5, 0x400),
}
LOADS = {"lb": 0, "lh": 1, "lw": 2, "ld": 3, "lbu": 4, "lhu": 5, "lwu": 6}
STORES = {"sb": 0, "sh": 1, "sw": 2, "sd": 3}
BRANCHES = {"beq": 0, "bne": 1, "blt": 4, "bge": 5, "bltu": 6, "bgeu": 7}
CSR_OPS = {"csrrw": 1, "csrrs": 2, "csrrc": 3}
FIXED = {"ecall": 0x00000073, "ebreak": 0x00100073, "mret": 0x30200073, "fence": 0x0FF0000F,
         "nop": 0x00000013}


PA_MASK = (1 << 31) - 1


class AsmError(Exception):
    pass


def signed_fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def li_sequence(rd, value, xlen):
    """Instructions that load a constant, built as LLVM does: upper part first, then shift and add."""
    value &= (1 << xlen) - 1
    if value >> (xlen - 1):
        value -= 1 << xlen
    if signed_fits(value, 12):
        return [("addi", rd, 0, value)]
    if signed_fits(value, 32):
        low = ((value & 0xFFF) ^ 0x800) - 0x800
        high = ((value - low) >> 12) & 0xFFFFF
        seq = [("lui", rd, high)]
        if low:
            seq.append(("addiw" if xlen == 64 else "addi", rd, rd, low))
        return seq
    low = ((value & 0xFFF) ^ 0x800) - 0x800
    rest = (value - low) >> 12
    shift = 12
    while rest % 2 == 0 and rest != 0:
        rest >>= 1
        shift += 1
    seq = li_sequence(rd, rest, xlen) + [("slli", rd, rd, shift)]
    if low:
        seq.append(("addi", rd, rd, low))
    return seq


class Assembler:
    def __init__(self, xlen, defines):
        self.xlen = xlen
        self.symbols = dict(defines)
        self.image = {}

    def value(self, text):
        text = text.strip()
        expr = re.sub(r"0[xX][0-9a-fA-F_]+|\d+|[A-Za-z_.][A-Za-z0-9_.]*",
                      lambda m: m.group(0) if m.group(0)[0].isdigit() else str(self.symbol(m.group(0))), text)
        try:
            return int(eval(expr, {"__builtins__": {}}))
        except Exception as exc:
            raise AsmError(f"bad expression '{text}'") from exc

    def symbol(self, name):
        if name in self.symbols:
            return self.symbols[name]
        if self.final:
            raise AsmError(f"undefined symbol '{name}'")
        return 0

    def reg(self, text):
        text = text.strip()
        if text not in REGS:
            raise AsmError(f"bad register '{text}'")
        return REGS[text]

    def mem_operand(self, text):
        match = re.fullmatch(r"\s*(.*)\((\w+)\)\s*", text)
        if not match:
            raise AsmError(f"bad memory operand '{text}'")
        offset = self.value(match.group(1)) if match.group(1).strip() else 0
        return offset, self.reg(match.group(2))

    def expand(self, name, ops, pc):
        """Returns a list of (mnemonic, operands) in canonical form for one source line."""
        if name == "li":
            return [(s[0], s[1:]) for s in li_sequence(self.reg(ops[0]), self.value(ops[1]), self.xlen)]
        if name == "la":
            target = self.value(ops[1])
            seq = li_sequence(self.reg(ops[0]), target, self.xlen)
            # Keep the length stable between passes
            while len(seq) < self.la_length(target):
                seq.append(("addi", 0, 0, 0))
            return [(s[0], s[1:]) for s in seq]
        if name in ("lx", "sx"):
            return [(("ld" if name == "lx" else "sd") if self.xlen == 64 else ("lw" if name == "lx" else "sw"), ops)]
        if name == "mv":
            return [("addi", (self.reg(ops[0]), self.reg(ops[1]), 0))]
        if name == "j":
            return [("jal", (0, self.value(ops[0]) - pc))]
        if name == "jal" and len(ops) == 1:
            return [("jal", (1, self.value(ops[0]) - pc))]
        if name == "jr":
            return [("jalr", (0, self.reg(ops[0]), 0))]
        if name == "ret":
            return [("jalr", (0, 1, 0))]
        if name in ("beqz", "bnez"):
            return [(name[:3], (self.reg(ops[0]), 0, self.value(ops[1]) - pc))]
        if name == "csrr":
            return [("csrrs", (self.reg(ops[0]), CSRS[ops[1].strip()], 0))]
        if name == "csrw":
            return [("csrrw", (0, CSRS[ops[0].strip()], self.reg(ops[1])))]
        return [(name, ops)]

    def la_length(self, target):
        return 8 if self.xlen == 64 else 2

    def encode(self, name, ops, pc):
        if name in FIXED:
            return FIXED[name]
        if name in R_OPS:
            opcode, f3, f7 = R_OPS[name]
            rd = 0 if name.startswith("tlbw") else self.reg(ops[0])
            rs1, rs2 = (self.reg(ops[0]), self.reg(ops[1])) if name.startswith("tlbw") else \
                (self.reg(ops[1]), self.reg(ops[2]))
            return (f7 << 25) | (rs2 << 20) | (rs1 << 15) | (f3 << 12) | (rd << 7) | opcode
        if name in I_OPS:
            opcode, f3 = I_OPS[name]
            if isinstance(ops, tuple):
                rd, rs1, imm = ops
            elif name == "jalr" and len(ops) == 2:
                rd = self.reg(ops[0])
                imm, rs1 = self.mem_operand(ops[1])
            else:
                rd, rs1, imm = self.reg(ops[0]), self.reg(ops[1]), self.value(ops[2])
            if not signed_fits(imm, 12):
                raise AsmError(f"immediate {imm} out of range")
            return ((imm & 0xFFF) << 20) | (rs1 << 15) | (f3 << 12) | (rd << 7) | opcode
        if name in SHIFT_OPS:
            opcode, f3, upper = SHIFT_OPS[name]
            rd, rs1, shamt = ops if isinstance(ops, tuple) else \
                (self.reg(ops[0]), self.reg(ops[1]), self.value(ops[2]))
            return ((upper | shamt) << 20) | (rs1 << 15) | (f3 << 12) | (rd << 7) | opcode
        if name in LOADS:
            rd = self.reg(ops[0])
            imm, rs1 = self.mem_operand(ops[1])
            return ((imm & 0xFFF) << 20) | (rs1 << 15) | (LOADS[name] << 12) | (rd << 7) | 0x03
        if name in STORES:
            rs2 = self.reg(ops[0])
            imm, rs1 = self.mem_operand(ops[1])
            return (((imm >> 5) & 0x7F) << 25) | (rs2 << 20) | (rs1 << 15) | (STORES[name] << 12) | \
                ((imm & 0x1F) << 7) | 0x23
        if name in BRANCHES:
            if isinstance(ops, tuple):
                rs1, rs2, offset = ops
            else:
                rs1, rs2, offset = self.reg(ops[0]), self.reg(ops[1]), self.value(ops[2]) - pc
            if self.final and not signed_fits(offset, 13):
                raise AsmError("branch out of range")
            imm = offset & 0x1FFF
            return (((imm >> 12) & 1) << 31) | (((imm >> 5) & 0x3F) << 25) | (rs2 << 20) | (rs1 << 15) | \
                (BRANCHES[name] << 12) | (((imm >> 1) & 0xF) << 8) | (((imm >> 11) & 1) << 7) | 0x63
        if name == "jal":
            rd, offset = ops if isinstance(ops, tuple) else (self.reg(ops[0]), self.value(ops[1]) - pc)
            if self.final and not signed_fits(offset, 21):
                raise AsmError("jump out of range")
            imm = offset & 0x1FFFFF
            return (((imm >> 20) & 1) << 31) | (((imm >> 1) & 0x3FF) << 21) | (((imm >> 11) & 1) << 20) | \
                (((imm >> 12) & 0xFF) << 12) | (rd << 7) | 0x6F
        if name in ("lui", "auipc"):
            rd, imm = ops if isinstance(ops, tuple) else (self.reg(ops[0]), self.value(ops[1]))
            return ((imm & 0xFFFFF) << 12) | (rd << 7) | (0x37 if name == "lui" else 0x17)
        if name in CSR_OPS:
            rd, csr, rs1 = ops if isinstance(ops, tuple) else \
                (self.reg(ops[0]), CSRS[ops[1].strip()], self.reg(ops[2]))
            return (csr << 20) | (rs1 << 15) | (CSR_OPS[name] << 12) | (rd << 7) | 0x73
        raise AsmError(f"unknown instruction '{name}'")

    def run(self, lines):
        for final in (False, True):
            self.final = final
            self.image = {}
            self.offset = 0
            self.conditions = []
            pc = 0
            for number, raw in enumerate(lines, 1):
                try:
                    pc = self.line(raw, pc)
                except AsmError as exc:
                    raise AsmError(f"line {number}: {exc}: {raw.strip()}") from None
        return self.image

    def line(self, raw, pc):
        text = raw.split("#", 1)[0].strip()
        directive = text.split(None, 1)[0].lower() if text else ""
        if directive in (".if", ".else", ".endif"):
            if directive == ".if":
                self.conditions.append(bool(self.value(text.split(None, 1)[1])))
            elif directive == ".else":
                self.conditions[-1] = not self.conditions[-1]
            else:
                self.conditions.pop()
            return pc
        if not all(self.conditions):
            return pc
        while True:
            match = re.match(r"([A-Za-z_.][\w.]*):\s*(.*)", text)
            if not match:
                break
            self.symbols[match.group(1)] = pc
            text = match.group(2)
        if not text:
            return pc
        parts = text.split(None, 1)
        name = parts[0].lower()
        ops = [o.strip() for o in re.split(r",(?![^(]*\))", parts[1])] if len(parts) > 1 else []
        if name == ".org":
            self.offset = 0
            return self.value(ops[0])
        if name == ".at":
            self.offset = self.value(ops[1]) - self.value(ops[0])
            return self.value(ops[0])
        if name == ".equ":
            self.symbols[ops[0]] = self.value(ops[1])
            return pc
        if name == ".align":
            step = 1 << self.value(ops[0])
            return (pc + step - 1) & ~(step - 1)
        if name in (".word", ".dword", ".xword"):
            size = {".word": 4, ".dword": 8, ".xword": self.xlen // 8}[name]
            for op in ops:
                self.put(pc, self.value(op) & ((1 << (8 * size)) - 1), size)
                pc += size
            return pc
        if name == ".space":
            return pc + self.value(ops[0])
        for mnemonic, operands in self.expand(name, ops, pc):
            self.put(pc, self.encode(mnemonic, operands, pc), 4)
            pc += 4
        return pc

    def put(self, address, value, size):
        """Stores at the physical address: the low 31 bits, after any .at offset."""
        for i in range(size):
            self.image[(address + self.offset + i) & PA_MASK] = (value >> (8 * i)) & 0xFF


def write_image(image, path, xlen):
    width = xlen // 8
    words = {}
    for address, byte in image.items():
        base = address - address % width
        words[base] = words.get(base, 0) | (byte << (8 * (address - base)))
    with open(path, "w") as out:
        for base in sorted(words):
            out.write(f"{base:x} {words[base]:0{2 * width}x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--xlen", type=int, choices=(32, 64), default=64)
    parser.add_argument("--symbols")
    parser.add_argument("-D", action="append", default=[], help="NAME=VALUE")
    args = parser.parse_args()
    defines = {"XLEN": args.xlen}
    for item in args.D:
        key, value = item.split("=")
        defines[key] = int(value, 0)
    assembler = Assembler(args.xlen, defines)
    with open(args.source) as source:
        lines = source.readlines()
    try:
        image = assembler.run(lines)
    except AsmError as exc:
        sys.exit(f"{args.source}: {exc}")
    write_image(image, args.output, args.xlen)
    if args.symbols:
        with open(args.symbols, "w") as out:
            for name, value in sorted(assembler.symbols.items()):
                out.write(f"{name} {value & ((1 << 64) - 1):x}\n")


if __name__ == "__main__":
    main()
