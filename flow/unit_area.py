import argparse
import collections
import os
import sys

import layout_data as data

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests"))
from netlist import OUTPUT_PINS, Netlist  # noqa: E402


def unit_of(name):
    head = name.split(".", 1)[0]
    return head if "." in name and head.startswith("u_") else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()
    netlist = Netlist(args.netlist)
    sizes = data.lef_sizes([data.CELL_LEF, data.SRAM_LEF])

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

    # CELLS, REGISTERS AND AREA BY UNIT
    totals = collections.defaultdict(lambda: [0, 0, 0.0])
    for name, (master, _) in netlist.instances.items():
        unit = owner.get(name, "unreached")
        width, height = sizes[master]
        totals[unit][0] += 1
        totals[unit][1] += master in data.SCAN_TWIN
        totals[unit][2] += width * height
    rows = sorted(totals.items(), key=lambda item: -item[1][2])
    print("%-18s %8s %10s %12s" % ("unit", "cells", "registers", "area (um2)"))
    for unit, (cells, registers, area) in rows:
        print("%-18s %8d %10d %12.1f" % (unit, cells, registers, area))
    print("%-18s %8d %10d %12.1f" % ("all", sum(v[0] for v in totals.values()), sum(v[1] for v in totals.values()),
                                     sum(v[2] for v in totals.values())))


if __name__ == "__main__":
    main()
