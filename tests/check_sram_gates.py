#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl  # noqa: E402
from check_result import report  # noqa: E402

KEY = "sram_clock_gates"
MACRO = "fakeram_256x64"
GATE = "ICG"
SRAMS = 8


def gate_of(design, net):
    """The clock gate that drives a net through buffers only, with the buffers passed, or None."""
    buffers = []
    for _ in range(16):
        net = design.resolve(net)
        driver = design.driver.get(net)
        if driver is None:
            return None, buffers
        master, pins = design.instances[driver[0]]
        if master.startswith(GATE):
            return driver[0], buffers
        if not master.startswith(nl.BUFFERS) or "A" not in pins:
            return None, buffers
        buffers.append(driver[0])
        net = pins["A"]
    return None, buffers


def clock_sinks(design, net, seen=None):
    """Clock pins reached from a net through buffers only."""
    found = []
    for name, pin in design.sinks(design.resolve(net)):
        if name == "PORT":
            found.append(("PORT", pin))
            continue
        master, pins = design.instances[name]
        if master.startswith(nl.BUFFERS) and pin == "A":
            found += clock_sinks(design, pins["Y"])
        else:
            found.append((name, pin))
    return found


def check(path):
    design = nl.Netlist(path)
    srams = sorted(name for name, (master, _) in design.instances.items() if master == MACRO)
    faults = []
    failed = set()
    if len(srams) != SRAMS:
        faults.append("%d SRAMs in the netlist, %d expected" % (len(srams), SRAMS))
    for sram in srams:
        pins = design.instances[sram][1]
        gate, buffers = gate_of(design, pins.get("clk", ""))
        wrapper = sram.rsplit(".", 1)[0]
        if gate is None:
            faults.append("%s clk is not driven through a clock gate" % sram)
            continue
        if gate != wrapper + ".u_clock_gate.u_icg":
            faults.append("%s clk is driven through %s, not its own gate" % (sram, gate))
            continue
        gate_pins = design.instances[gate][1]
        if design.resolve(gate_pins.get("ENA", "")) in ("", "1'b1", "1'h1"):
            faults.append("%s gate %s has its enable tied or open" % (sram, gate))
        others = [sink for sink in clock_sinks(design, gate_pins["GCLK"]) if sink != (sram, "clk")]
        if others:
            faults.append("%s gate %s also clocks %s" % (sram, gate, " ".join("%s/%s" % sink for sink in others[:3])))
        print("%s: %s %s%s" % (sram, design.instances[gate][0], gate,
                               "".join(" > %s %s" % (design.instances[b][0], b) for b in reversed(buffers))))
    for fault in faults:
        print("FAIL " + fault)
        failed.add(fault.split()[0])
    return faults, len(srams) - len(failed & set(srams))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pending")
    args = parser.parse_args()
    try:
        faults, gated = check(args.netlist)
    except (OSError, ValueError, KeyError) as error:
        return report(KEY, False, "could not run", "%s: %s" % (type(error).__name__, error), args.pending)
    passed = gated == SRAMS and not faults
    result = "%d of %d SRAM clock pins driven through their own clock gate" % (gated, SRAMS)
    return report(KEY, passed, result, "an SRAM is clocked in cycles without an access", args.pending)


if __name__ == "__main__":
    sys.exit(main())
