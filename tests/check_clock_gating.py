#!/usr/bin/env python3
import argparse
import json
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl  # noqa: E402
from check_result import report  # noqa: E402

KEY = "clock_gating"
GATE = "ICG"
FLOPS = ("DFF", "SDF", "ASYNC_DFF")
# Spare flops are left out, because they stand for no RTL register. They wait on the ungated tree for a metal-only
# fix, and counted they would take the gated share under the RTL's.
SPARE = "spare_"
RTL_FLOPS = ("$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$dffsr")


def rtl_share(path, top):
    """Register bits of the elaborated RTL, and those clocked through a clock gate."""
    with open(path) as stream:
        module = json.load(stream)["modules"][top]
    gated_clocks = {}
    gates = 0
    for name, cell in module["cells"].items():
        if cell["type"].startswith(GATE):
            gates += 1
            gated_clocks[cell["connections"]["GCLK"][0]] = name
    clock = module["ports"]["clk"]["bits"][0]
    gated = free = 0
    other = []
    for name, cell in module["cells"].items():
        if cell["type"] not in RTL_FLOPS:
            continue
        width = cell["parameters"]["WIDTH"]
        width = int(width, 2) if isinstance(width, str) else int(width)
        bit = cell["connections"]["CLK"][0]
        if bit in gated_clocks:
            gated += width
        elif bit == clock:
            free += width
        else:
            other.append(cell.get("attributes", {}).get("src", name))
    return gated, free, other, gates


def netlist_share(path):
    """Flops of the netlist behind a clock gate, through the clock tree's buffers and inverters."""
    design = nl.Netlist(path)
    gated = free = spares = 0
    other = []
    gates = sum(1 for master, _ in design.instances.values() if master.startswith(GATE))
    for name, (master, pins) in design.instances.items():
        if not master.startswith(FLOPS):
            continue
        if name.startswith(SPARE):
            spares += 1
            continue
        net = design.resolve(pins.get("CLK", ""))
        source = None
        for _ in range(64):
            if net == "clk":
                source = "clk"
                break
            driver = design.driver.get(net)
            if driver is None:
                break
            driver_master, driver_pins = design.instances[driver[0]]
            if driver_master.startswith(GATE):
                source = GATE
                break
            if not driver_master.startswith(nl.BUFFERS + nl.INVERTERS) or "A" not in driver_pins:
                break
            net = design.resolve(driver_pins["A"])
        if source == GATE:
            gated += 1
        elif source == "clk":
            free += 1
        else:
            other.append(name)
    return gated, free, other, gates, spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-json", required=True, help="the elaborated RTL")
    parser.add_argument("--top", default="hoodoo_rmd")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pending")
    args = parser.parse_args()
    try:
        rtl_gated, rtl_free, rtl_other, rtl_gates = rtl_share(args.rtl_json, args.top)
        gated, free, other, gates, spares = netlist_share(args.netlist)
    except (OSError, ValueError, KeyError) as error:
        return report(KEY, False, "could not run", "%s: %s" % (type(error).__name__, error), args.pending)

    faults = []
    rtl_bits = rtl_gated + rtl_free + len(rtl_other)
    flops = gated + free + len(other)
    if not rtl_bits or not flops:
        faults.append("no register found in the RTL (%d bits) or the netlist (%d flops)" % (rtl_bits, flops))
        rtl_bits, flops = max(rtl_bits, 1), max(flops, 1)
    for source in rtl_other[:5]:
        faults.append("an RTL register is clocked by neither clk nor a clock gate: %s" % source)
    for name in other[:5]:
        faults.append("flop %s is clocked by neither clk nor a clock gate" % name)

    # The target is the RTL's share of gated bits, rounded down to a tenth of a point. The RTL gates
    # each datapath stage group and leaves only a few control registers on the free clock.
    target = math.floor(1000.0 * rtl_gated / rtl_bits) / 10
    share = 100.0 * gated / flops
    if share < target:
        faults.append("%.2f%% of the flops are gated, below the RTL's %.1f%%" % (share, target))
    if gates < rtl_gates:
        faults.append("the netlist has %d clock gates, the RTL %d" % (gates, rtl_gates))
    for fault in faults:
        print("FAIL " + fault)
    result = "%d of %d flops behind %d clock gates (%.2f%%), target %.1f%% from the RTL's %d of %d register bits behind %d gates" % (
        gated, flops, gates, share, target, rtl_gated, rtl_bits, rtl_gates)
    if spares:
        result += ", %d spare flops left out" % spares
    return report(KEY, not faults, result, "flops have lost their clock gates", args.pending)


if __name__ == "__main__":
    sys.exit(main())
