#!/usr/bin/env python3
import argparse
import contextlib
import io
import json
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "flow"))
import check_floorplan  # noqa: E402
import layout_data as data  # noqa: E402
from check_result import report  # noqa: E402

# FAULTS OF THE FLOORPLAN CHECK BY TARGET
# Its faults are sorted by the start of their message. A fault that matches none of these
# stays with the rest of the floorplan, so nothing it finds is dropped.
TARGETS = [
    ("outline", re.compile(r"^(outline |the rows span )")),
    ("utilisation", re.compile(r"^utilisation ")),
    ("pin_sides", re.compile(r"^(pin |supply pin |no supply pin )")),
    ("sliced_registers", re.compile(r"^\d+ sliced registers ")),
]
OTHER = "placed_floorplan"


def run_floorplan_check(args, slices):
    options = argparse.Namespace(def_path=args.def_path, plan=args.plan, netlist=args.netlist, slices=slices, flow_dir=None)
    captured = io.StringIO()
    with contextlib.redirect_stdout(captured):
        status = check_floorplan.check(options)
    lines = captured.getvalue().splitlines()
    faults = {}
    for line in lines:
        if line.startswith("FAIL "):
            fault = line[5:]
            key = next((key for key, pattern in TARGETS if pattern.match(fault)), OTHER)
            faults.setdefault(key, []).append(fault)
    if status != 0 and not faults:
        raise ValueError("the floorplan check failed without a fault line")
    return lines, faults


def floorplan(args):
    lines, faults = run_floorplan_check(args, None)
    layout = data.Def(args.def_path)
    width, height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
    figures = next((line for line in lines if line.startswith("utilisation: ")), None)
    if figures is None:
        raise ValueError("the floorplan check printed no utilisation")
    signal_pins = [name for name in layout.pins if name not in ("VDD", "VSS")]

    status = 0
    status |= result(args, faults, "outline",
                     "die %.3f x %.3f um, %.3f:1 (4:1, long edges north and south)" % (width, height, width / height),
                     "the outline is not the planned one")
    with open(args.plan) as stream:
        target = json.load(stream).get("target_utilisation")
    target = "%g%%" % (100 * target) if isinstance(target, (int, float)) else "no planned figure"
    status |= result(args, faults, "utilisation",
                     figures[len("utilisation: "):] + ", against the plan's %s within 1 point" % target,
                     "the starting utilisation is off the plan's %s" % target)
    status |= result(args, faults, "pin_sides",
                     "%d of %d signal pins off their edge or place" % (len([f for f in faults.get("pin_sides", []) if f.startswith("pin ")]),
                                                                       len(signal_pins)),
                     "pins are not on their planned edges")
    status |= result(args, faults, OTHER, "%d other faults of SRAMs, keep-outs, layers and chains" % len(faults.get(OTHER, [])),
                     "the final layout breaks the floorplan or scan targets")
    return status


def slices(args):
    lines, faults = run_floorplan_check(args, args.slices)
    checked = next((int(line.split()[1]) for line in lines if line.startswith("slices: ")), None)
    if checked is None:
        raise ValueError("the floorplan check printed no count of sliced registers")
    astray = max([int(fault.split()[0]) for fault in faults.get("sliced_registers", [])] + [0])
    return result(args, faults, "sliced_registers",
                  "%d of %d sliced registers off their slot by more than one site or outside their row" % (astray, checked),
                  "sliced registers have left their slots")


def result(args, faults, key, figure, reason):
    for fault in faults.get(key, []):
        print("FAIL " + fault)
    return report(key, not faults.get(key), figure, reason, args.pending)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("target", choices=("floorplan", "slices"))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True, help="the floorplan's plan, for its core")
    parser.add_argument("--netlist", required=True, help="the synthesized netlist, for the starting utilisation")
    parser.add_argument("--slices", help="the slice plan")
    parser.add_argument("--pending")
    args = parser.parse_args()
    keys = ["sliced_registers"] if args.target == "slices" else ["outline", "utilisation", "pin_sides", OTHER]
    try:
        if args.target == "slices" and not args.slices:
            raise ValueError("no slice plan given")
        return floorplan(args) if args.target == "floorplan" else slices(args)
    except (OSError, ValueError, KeyError, AttributeError, TypeError) as error:
        for key in keys:
            report(key, False, "could not run", "%s: %s" % (type(error).__name__, error), args.pending)
        return 1


if __name__ == "__main__":
    sys.exit(main())
