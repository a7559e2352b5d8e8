import argparse
import json
import re
import sys

import layout_data as data

TIE = "tie"
TIE_OUTPUT = "L"


def spare_pins(path):
    """Net of each pin of a spare cell, and the pins on each net that touches one."""
    with open(path) as stream:
        text = stream.read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise ValueError("%s has no NETS section" % path)
    net_of = {}
    pins_of = {}
    for entry in section.group(1).split(";"):
        if "spare_" not in entry:
            continue
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        # Routed wiring follows the first "+" and holds coordinate pairs in parentheses too.
        pins = [(data.unescape(i), p) for i, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", re.split(r"\s\+\s", rest, 1)[0])]
        net = data.unescape(name)
        pins_of[net] = pins
        for pin in pins:
            net_of[pin] = net
    return net_of, pins_of


def used_spares(path):
    with open(path) as stream:
        names = json.load(stream)["used_spares"]
    if not isinstance(names, list) or not all(isinstance(name, str) for name in names):
        raise ValueError("used_spares in %s is not a list of cell names" % path)
    return set(data.unescape(name) for name in names)


def removed_spares(path):
    with open(path) as stream:
        names = json.load(stream).get("removed_spares", [])
    return set(data.unescape(name) for name in names)


def report(args):
    with open(args.plan) as stream:
        plan = json.load(stream)
    used = used_spares(args.used) if args.used else None
    removed = removed_spares(args.used) if args.used else set()
    layout = data.Def(args.def_path)
    net_of, pins_of = spare_pins(args.def_path)
    connected = {}
    for instance, pin in net_of:
        connected.setdefault(instance, set()).add(pin)
    faults = []
    planned = set()
    totals = {}
    use_totals = {}
    if not plan:
        faults.append("the plan lists no spare group")
    kinds = [TIE]
    for group in plan:
        for cell in group["cells"]:
            if cell["kind"] not in kinds:
                kinds.insert(-1, cell["kind"])

    def use_columns(in_use, free):
        return "  %5s %5s" % (in_use, free) if used is not None else ""

    print("%-8s %5s  %s%s  %17s  %s" % ("unit", "group", " ".join("%5s" % k for k in kinds), use_columns("used", "free"),
                                        "centre (um)", "span (um)"))
    for group in plan:
        unit, number = group["unit"], group["group"]
        label = "%s %d" % (unit, number)
        ties = "spare_%s_%d_tie_" % (unit, number)
        counts = dict.fromkeys(kinds, 0)
        in_use = 0
        places = []
        group_faults = []
        for cell in group["cells"]:
            name, kind = cell["name"], cell["kind"]
            planned.add(name)
            component = layout.components.get(name)
            if component is None:
                # A spare that an earlier change used goes with its term when a later change removes that logic.
                if name not in removed:
                    group_faults.append("%s: %s is missing" % (label, name))
                continue
            if component["x"] is None:
                group_faults.append("%s: %s is not placed" % (label, name))
                continue
            counts[kind] += 1
            places.append((component["x"], component["y"]))

            # TIES
            # A used spare's inputs may leave the tie net, or stay on it where the new function needs a low input.
            rewired = used is not None and name in used
            on_ties = True
            for pin in cell["tied"]:
                net = net_of.get((name, pin))
                drivers = [i for i, p in pins_of.get(net, []) if p == TIE_OUTPUT and i.startswith(ties)]
                on_ties = on_ties and bool(drivers)
                if net is None:
                    group_faults.append("%s: %s/%s is on no net" % (label, name, pin))
                elif not drivers and not rewired:
                    group_faults.append("%s: %s/%s is on %s, which no tie cell of the group drives" % (label, name, pin, net))
            if rewired and kind == TIE:
                group_faults.append("%s: %s is listed as a used spare but is a tie cell" % (label, name))
            elif rewired:
                in_use += 1
                if on_ties and not connected.get(name, set()) - set(cell["tied"]) - {"CLK"}:
                    group_faults.append("%s: %s is listed as a used spare but is still wired as a spare" % (label, name))
            if kind == "flop" and "CLK" not in cell["tied"] and (name, "CLK") not in net_of:
                group_faults.append("%s: %s/CLK is on no net" % (label, name))
        if not places:
            faults.append("%s: the group is missing" % label)
            print("%-8s %5d  %s" % (unit, number, "missing"))
            continue
        faults += group_faults
        xs = [x for x, _ in places]
        ys = [y for _, y in places]
        spares = sum(v for k, v in counts.items() if k != TIE)
        print("%-8s %5d  %s%s  (%7.2f, %6.2f)  %.2f x %.2f" % (
            unit, number, " ".join("%5d" % counts[k] for k in kinds), use_columns(in_use, spares - in_use),
            sum(xs) / len(xs), sum(ys) / len(ys), max(xs) - min(xs), max(ys) - min(ys) + data.ROW_HEIGHT))
        for kind, count in counts.items():
            totals.setdefault(unit, dict.fromkeys(kinds, 0))[kind] += count
        use_totals[unit] = use_totals.get(unit, 0) + in_use

    stray = sorted(name for name in layout.components if name.startswith("spare_") and name not in planned)
    if stray:
        faults.append("%d spare cells are not in the plan, such as %s" % (len(stray), stray[0]))
    for name in sorted((used or set()) - planned):
        faults.append("used spare %s is not in the plan" % name)

    # TOTALS
    print()
    print("%-8s %5s  %s  %6s%s" % ("unit", "groups", " ".join("%5s" % k for k in kinds), "spares",
                                   use_columns("used", "free")))
    for unit, counts in totals.items():
        groups = sum(1 for group in plan if group["unit"] == unit)
        spares = sum(v for k, v in counts.items() if k != TIE)
        print("%-8s %6d  %s  %6d%s" % (unit, groups, " ".join("%5d" % counts[k] for k in kinds), spares,
                                       use_columns(use_totals[unit], spares - use_totals[unit])))
    overall = {k: sum(counts[k] for counts in totals.values()) for k in kinds}
    spares = sum(v for k, v in overall.items() if k != TIE)
    in_use = sum(use_totals.values())
    print("%-8s %6d  %s  %6d%s" % ("all", len(plan), " ".join("%5d" % overall[k] for k in kinds), spares,
                                   use_columns(in_use, spares - in_use)))

    for fault in faults[:50]:
        print("FAIL " + fault)
    print("spare_report: %d faults" % len(faults))
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True, help="the spare plan that the place stage writes")
    parser.add_argument("--used", help="the changes file of an ECO, whose used_spares may leave their tie nets")
    args = parser.parse_args()
    try:
        return report(args)
    except (OSError, ValueError, KeyError) as error:
        print("spare_report: could not run: %s: %s" % (type(error).__name__, error))
        return 1


if __name__ == "__main__":
    sys.exit(main())
