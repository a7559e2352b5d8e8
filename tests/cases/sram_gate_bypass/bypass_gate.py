#!/usr/bin/env python3
# Deliberate test bug: the clock pin of one SRAM is moved from its gate's output to the gate's input, so that the
# SRAM is clocked in every cycle, and the netlist is written back in place.
import re
import sys

SRAM = "u_combined_rows.u_ram2"

path = sys.argv[1]
with open(path) as stream:
    text = stream.read()


def statement(name):
    match = re.search(r"\\%s\s+\(.*?\);" % re.escape(name), text, flags=re.S)
    if not match:
        sys.exit("%s: no instance %s" % (path, name))
    return match


gate = statement(SRAM + ".u_clock_gate.u_icg")
clock = re.search(r"\.CLK\(([^)]*)\)", gate.group(0)).group(1)
macro = statement(SRAM + ".u_macro")
bypassed, count = re.subn(r"\.clk\([^)]*\)", ".clk(%s)" % clock, macro.group(0))
if count != 1:
    sys.exit("%s: %d clock pins on %s" % (path, count, SRAM))
with open(path, "w") as stream:
    stream.write(text[:macro.start()] + bypassed + text[macro.end():])
print("%s.u_macro clk now on %s" % (SRAM, clock))
