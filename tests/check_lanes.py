#!/usr/bin/env python3
import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "flow"))
import layout_data as data  # noqa: E402
from check_result import report  # noqa: E402

KEY = "lane_registers"
LANE = re.compile(r"^u_guided\.g_lane\[(\d+)\]\.")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lanes", type=int, required=True, help="guided lanes that the defines ask for")
    parser.add_argument("--pending")
    args = parser.parse_args()
    try:
        instances = data.netlist_instances(args.netlist)
    except OSError as error:
        return report(KEY, False, "could not run", str(error), args.pending)

    # Flops of the synthesized netlist, before the scan swap
    registers = [name for master, name in instances if master in data.SCAN_TWIN]
    if not registers:
        return report(KEY, False, "no register in %s" % args.netlist, "the netlist could not be judged", args.pending)
    by_lane = {}
    for name in registers:
        match = LANE.match(name)
        if match:
            lane = int(match.group(1))
            by_lane[lane] = by_lane.get(lane, 0) + 1
    found = sorted(by_lane)
    counts = ", ".join("lane %d %d" % (lane, by_lane[lane]) for lane in found) or "none"
    result = "%d registers, guided lane registers by lane: %s, %d lanes expected" % (len(registers), counts, args.lanes)
    passed = found == list(range(args.lanes))
    return report(KEY, passed, result, "the netlist was not synthesized with the configuration's lane count",
                  args.pending)


if __name__ == "__main__":
    sys.exit(main())
