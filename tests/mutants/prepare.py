import os
import re

from pyosys import libyosys as ys

# SETTINGS
# yosys -y passes no arguments, so they come from the environment.
STUBS = os.path.join(os.path.dirname(os.path.abspath(os.environ["PROOF_SCRIPT"])), "stubs.v")
TOP = os.environ["PROOF_TOP"]
LOOSE = [re.compile(text) for text in os.environ.get("PROOF_LOOSE", "").split()]   # registers that may differ
ICG = "\\ICGx1_ASAP7_75t_L"
RAM = "\\fakeram_256x64"

# pyosys frees a design when its last Python handle goes, so the handles are kept here.
HANDLES = []


def run(command):
    ys.run_pass(command)


def port(cell, name):
    return cell.getPort(ys.IdString(name))


def cells(module):
    return [cell for _, cell in module.cells_.items()]


def bit_names(sig):
    names = []
    for index in range(sig.size()):
        bit = sig.extract(index, 1).as_bit()
        names.append((bit.wire.name.str(), bit.offset) if bit.wire else ("const", str(bit.data)))
    return names


def copy_of(names):
    for wire, _ in names:
        for copy in ("gold", "gate"):
            if wire.startswith(f"\\{copy}."):
                return copy
    return None


def strip(names):
    return tuple((wire.split(".", 1)[1] if wire.startswith(("\\gold.", "\\gate.")) else wire, offset)
                 for wire, offset in names)


# RTL ASSERTIONS
# The design's own clocked assertions are no part of the proof, and chformal cannot lower them.
def drop_rtl_checks(module):
    dropped = 0
    for cell in cells(module):
        if cell.type.str() == "$check" and "/rmd_" in cell.get_src_attribute():
            module.remove(cell)
            dropped += 1
    print(f"prepare: {dropped} RTL assertions left out")


# CLOCK GATES
# With one clock, a flop behind a clock gate is a flop with a clock enable: the latch holds
# ENA | SE from the low phase before each rising edge.
def ungate(module):
    gates = {}
    for cell in cells(module):
        if cell.type.str() == ICG:
            enable = module.Or(ys.IdString(f"$prepare$enable{len(gates)}"), port(cell, "\\ENA"), port(cell, "\\SE"))
            gates[bit_names(port(cell, "\\GCLK"))[0]] = (port(cell, "\\CLK"), enable)
            module.remove(cell)
    moved = 0
    for cell in cells(module):
        if cell.type.str() == "$dff" and bit_names(port(cell, "\\CLK"))[0] in gates:
            clk, enable = gates[bit_names(port(cell, "\\CLK"))[0]]
            module.addDffe(ys.IdString(f"$prepare$flop{moved}"), clk, enable, port(cell, "\\D"), port(cell, "\\Q"))
            module.remove(cell)
            moved += 1
    for cell in cells(module):
        if cell.hasPort(ys.IdString("\\CLK")) and bit_names(port(cell, "\\CLK"))[0] in gates:
            raise SystemExit(f"{cell.name.str()} is still on a gated clock")
    print(f"prepare: {len(gates)} clock gates, {moved} flops moved to clock enables")


# SRAMS
# Read data is free in every cycle. The mutant's macro returns the design's data whenever its pins
# are the design's, which the harness asserts, and so whenever both hold the same contents.
def cut_rams(module):
    rams = {cell.name.str(): cell for cell in cells(module) if cell.type.str() == RAM}
    shared = 0
    for name, cell in rams.items():
        if name.startswith("\\gate."):
            module.connect(port(cell, "\\rd_out"), port(rams["\\gold." + name[len("\\gate."):]], "\\rd_out"))
            shared += 1
    for cell in rams.values():
        module.remove(cell)
    print(f"prepare: {len(rams)} SRAMs cut, {shared} read ports shared")


# PRODUCTS
# Every product is an unknown value, zero when an operand is zero. The mutant's product takes the
# design's value whenever its operands are the same, which is all that the proof needs of it.
def abstract_products(module):
    products = []
    for cell in cells(module):
        if cell.type.str() == "$mul":
            a, b, y = port(cell, "\\A"), port(cell, "\\B"), port(cell, "\\Y")
            products.append((copy_of(bit_names(a) + bit_names(b)), strip(bit_names(a)), strip(bit_names(b)), a, b, y))
            module.remove(cell)
    zero = ys.SigSpec(ys.State.S0, 1)
    gold = {}
    for index, (copy, a_key, b_key, a, b, y) in enumerate(products):
        if copy == "gold":
            gold[(a_key, b_key)] = (a, b, module.Anyseq(ys.IdString(f"$prepare$product{index}"), y.size()))
    shared = 0
    for index, (copy, a_key, b_key, a, b, y) in enumerate(products):
        value = module.Anyseq(ys.IdString(f"$prepare$other{index}"), y.size())
        if copy == "gold":
            value = gold[(a_key, b_key)][2]
        elif (a_key, b_key) in gold:
            gold_a, gold_b, gold_value = gold[(a_key, b_key)]
            same = module.And(ys.IdString(f"$prepare$same{index}"),
                              module.Eq(ys.IdString(f"$prepare$same_a{index}"), a, gold_a),
                              module.Eq(ys.IdString(f"$prepare$same_b{index}"), b, gold_b))
            value = module.Mux(ys.IdString(f"$prepare$shared{index}"), value, gold_value, same)
            shared += 1
        either_zero = module.Or(ys.IdString(f"$prepare$zero{index}"),
                                module.Not(ys.IdString(f"$prepare$a_set{index}"), module.ReduceOr(ys.IdString(f"$prepare$a{index}"), a)),
                                module.Not(ys.IdString(f"$prepare$b_set{index}"), module.ReduceOr(ys.IdString(f"$prepare$b{index}"), b)))
        module.connect(y, module.Mux(ys.IdString(f"$prepare$product_or_zero{index}"), value,
                                     ys.SigSpec(ys.State.S0, y.size()), either_zero))
    print(f"prepare: {len(products)} products made unknown, {shared} shared between the copies")


# REGISTER CORRESPONDENCE
# The copies start in the same state. Every register of the design is asserted equal to the
# mutant's in every cycle, except the loose ones, for which the harness states what holds.
def correspond(module):
    bits = {}
    for cell in cells(module):
        if cell.type.str() in ("$dff", "$dffe"):
            q = port(cell, "\\Q")
            for index, name in enumerate(bit_names(q)):
                if name[0] != "const":
                    bits[name] = q.extract(index, 1)
    start = module.Initstate(ys.IdString("$prepare$start"))
    always = ys.SigSpec(ys.State.S1, 1)
    tied = asserted = 0
    for (wire, offset), sig in sorted(bits.items()):
        if not wire.startswith("\\gold."):
            continue
        other = ("\\gate." + wire[len("\\gold."):], offset)
        if other not in bits:
            continue
        same = module.Eq(ys.IdString(f"$prepare$equal{tied}"), sig, bits[other])
        module.addAssume(ys.IdString(f"$prepare$tie{tied}"), same, start)
        tied += 1
        if not any(pattern.search(wire[len("\\gold."):]) for pattern in LOOSE):
            module.addAssert(ys.IdString(f"\\equal:{wire[len(chr(92) + 'gold.'):]}[{offset}]"), same, always)
            asserted += 1
    print(f"prepare: {tied} flop bits start equal, {asserted} asserted equal in every cycle")


run(f"read_verilog -sv -lib {STUBS}")
run(f"read_slang --top {TOP} --single-unit {os.environ.get('PROOF_DEFINES', '')} {os.environ['PROOF_FILES']}")
run("proc")
run("flatten")
run("opt_clean")
design = ys.yosys_get_design()
HANDLES.append(design)
module = design.module(ys.IdString("\\" + TOP))
drop_rtl_checks(module)
ungate(module)
cut_rams(module)
if os.environ.get("PROOF_PRODUCTS"):
    abstract_products(module)
correspond(module)
run("chformal -lower")
run("delete t:$scopeinfo")
run("opt_clean")
run("stat")
run(f"write_rtlil {os.environ['PROOF_OUT']}")

# Leave without tearing the kept designs down, which pyosys does not survive.
os._exit(0)
