import argparse
import collections
import json
import math
import os
import sys

import layout_data as data

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests"))
from netlist import OUTPUT_PINS, Netlist  # noqa: E402

ASPECT = 4
LAYOUTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "layouts.json")


def unit_of(name):
    head = name.split(".", 1)[0]
    return head if "." in name and head.startswith("u_") else "top"


def owners(netlist):
    # CONE OWNERS
    # Registers, clock gates and SRAMs carry their unit in their name. Synthesis leaves the gates unnamed, so a gate
    # goes to the unit of the first register, gate or SRAM whose fan-in cone reaches it, in name order, and a gate
    # that reaches only output ports to the top.
    def sequential(master):
        return master.startswith(("DFF", "SDF", "ICG")) or master == data.SRAM_MASTER

    owner = {}
    roots = sorted(name for name, (master, _) in netlist.instances.items() if sequential(master))
    for name in roots:
        owner[name] = unit_of(name)
    pending = [(name, owner[name]) for name in roots]
    pending += [(None, "top")]
    for root, unit in pending:
        if root is None:
            nets = [netlist.resolve(port) for port, direction in netlist.ports.items() if direction == "output"]
        else:
            nets = [net for pin, net in netlist.instances[root][1].items() if pin.split("[")[0] not in OUTPUT_PINS]
        stack = [netlist.resolve(net) for net in nets]
        while stack:
            driver = netlist.driver.get(stack.pop())
            if not driver or driver[0] in owner:
                continue
            name = driver[0]
            owner[name] = unit
            stack += [netlist.resolve(net) for pin, net in netlist.instances[name][1].items()
                      if pin.split("[")[0] not in OUTPUT_PINS]
    return {name: owner.get(name, "unreached") for name in netlist.instances}


def unit_table(path):
    """Cells, registers, cell area, scan flops' added area and SRAM area of each unit of a synthesized netlist."""
    netlist = Netlist(path)
    sizes = data.lef_sizes([data.CELL_LEF, data.SRAM_LEF])
    owner = owners(netlist)
    totals = collections.defaultdict(lambda: {"cells": 0, "registers": 0, "cell_um2": 0.0, "scan_um2": 0.0,
                                              "sram_um2": 0.0})
    for name, (master, _) in netlist.instances.items():
        row = totals[owner[name]]
        width, height = sizes[master]
        row["cells"] += 1
        if master == data.SRAM_MASTER:
            row["sram_um2"] += width * height
            continue
        row["cell_um2"] += width * height
        if master in data.SCAN_TWIN:
            row["registers"] += 1
            twin = sizes[data.SCAN_TWIN[master]]
            row["scan_um2"] += twin[0] * twin[1] - width * height
    return dict(totals), owner


def outline(after_scan, sram, utilisation):
    """Rows, core and die of a 4:1 core that the cells after scan and the SRAMs fill to the utilisation."""
    height = math.sqrt((after_scan + sram) / utilisation / ASPECT)
    rows = int(round(height / data.ROW_HEIGHT))
    core_height = rows * data.ROW_HEIGHT
    die = (ASPECT * core_height + 2 * ASPECT * 1.08, core_height + 2 * 1.08)
    return rows, (ASPECT * core_height, core_height), die


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--configuration", help="prints the outline at the configuration's planned utilisation")
    args = parser.parse_args()
    totals, _ = unit_table(args.netlist)

    # CELLS, REGISTERS AND AREA BY UNIT
    # After scan: each mapped flop counted at its scan twin's area, as the scan swap places it.
    rows = sorted(totals.items(), key=lambda item: -(item[1]["cell_um2"] + item[1]["scan_um2"]))
    print("%-16s %7s %10s %11s %11s %13s %10s" % ("unit", "cells", "registers", "cells um2", "scan um2",
                                                "after scan um2", "SRAM um2"))
    for unit, row in rows + [("all", {key: sum(r[key] for r in totals.values()) for key in rows[0][1]})]:
        print("%-16s %7d %10d %11.1f %11.1f %13.1f %10.1f" % (
            unit, row["cells"], row["registers"], row["cell_um2"], row["scan_um2"], row["cell_um2"] + row["scan_um2"],
            row["sram_um2"]))
    if args.configuration:
        with open(LAYOUTS) as stream:
            layout = json.load(stream)[args.configuration]
        utilisation = layout.get("utilisation", 0.54)
        after_scan = sum(r["cell_um2"] + r["scan_um2"] for r in totals.values())
        sram = sum(r["sram_um2"] for r in totals.values())
        count, core, die = outline(after_scan, sram, utilisation)
        print("outline at %.0f%%: %d rows, core %.2f x %.2f um, die %.2f x %.2f um, %.1f um2 (the layout settings hold %d rows)"
              % (100 * utilisation, count, core[0], core[1], die[0], die[1], die[0] * die[1], layout["rows"]))


if __name__ == "__main__":
    main()
