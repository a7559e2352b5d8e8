import math
import os
import re
import sys

MODES = ("func", "scan_shift")
CHECKS = (("setup", "SS", "max"), ("hold", "FF", "min"))
FLAT_VIEWS = ("netlist", "stitched", "driven", "block")
PREFIX = "u_rmd/"
LIMIT_PS = 1.0


def fail(message):
    raise SystemExit("parent_compare.py: " + message)


def read_rows(path, fields):
    if not os.path.isfile(path):
        fail("%s is missing" % path)
    rows = []
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line:
            continue
        parts = line.split("\t")
        if len(parts) != fields:
            fail("%s:%d: %d fields, not %d: %r" % (path, number, len(parts), fields, line))
        rows.append(parts)
    if not rows:
        fail("%s is empty" % path)
    return rows


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail("%s: %r is no number" % (where, text))
    if math.isnan(value):
        fail("%s: not a number" % where)
    return value


def block_name(name):
    return name[len(PREFIX):] if name.startswith(PREFIX) else name


def flat_endpoints(folder, mode, corner, view):
    path = os.path.join(folder, "endpoints_%s_%s_%s.tsv" % (mode, corner, view))
    found = {}
    for check, port, slack, end, start in read_rows(path, 5):
        found[block_name(end)] = (number(slack, path), check, block_name(start))
    return found


# The sign-off run's own list of every endpoint's worst slack, beside its timing reports
def signoff_endpoints(signoff, mode, corner, side):
    path = os.path.join(signoff, "timing", mode, corner, "sta.tsv")
    if not os.path.isfile(path):
        fail("%s is missing: run the sign-off of this layout first" % path)
    found = {}
    for number_, line in enumerate(open(path), 1):
        if not line.startswith("slack\t"):
            continue
        parts = line.rstrip("\n").split("\t")
        if len(parts) != 7:
            fail("%s:%d: a slack line of %d fields" % (path, number_, len(parts)))
        if parts[1] != side:
            continue
        found[parts[5]] = (number(parts[4], path) * 1000.0, parts[2], parts[6])
    if not found:
        fail("%s holds no %s slack" % (path, side))
    return found


def ports(folder, mode, corner, view):
    path = os.path.join(folder, "ports_%s_%s_%s.tsv" % (mode, corner, view))
    found = {}
    for name, direction, slack, other in read_rows(path, 4):
        found[name] = (None if slack == "untimed" else number(slack, path), direction, block_name(other))
    return found


def group(port):
    return re.sub(r"\[\d+\]$", "[*]", port)


def show(value):
    return "untimed" if value is None else "%+.2f" % value


# netlist less stitched is the share of the unannotated port nets, stitched less driven that of the ideal clock
# source, and driven less block that of the hierarchy.
def compare(folder, signoff, lines):
    summary = []
    for mode in MODES:
        for check, corner, side in CHECKS:
            title = "%s, %s at %s" % (mode, check, corner)
            lines += ["", title, "-" * len(title)]
            reference = signoff_endpoints(signoff, mode, corner, side)
            views = {view: flat_endpoints(folder, mode, corner, view) for view in FLAT_VIEWS}
            for view, found in views.items():
                if set(found) != set(reference):
                    only_flat = sorted(set(found) - set(reference))[:3]
                    only_signoff = sorted(set(reference) - set(found))[:3]
                    fail("%s: the %s endpoints differ from sign-off's (%d against %d; only %s: %s; only sign-off: %s)"
                         % (title, view, len(found), len(reference), view, only_flat, only_signoff))
            lines.append("%d endpoints in every list." % len(reference))
            lines.append("worst slack (ps): sign-off %+.2f, flat %+.2f, stitched %+.2f, driven clk %+.2f, block alone %+.2f"
                         % tuple(min(value[0] for value in table.values())
                                 for table in [reference] + [views[view] for view in FLAT_VIEWS]))
            for view in FLAT_VIEWS:
                differences = [views[view][end][0] - reference[end][0] for end in reference]
                over = sum(1 for difference in differences if abs(difference) > LIMIT_PS)
                lines.append("%-8s against sign-off: from %+.2f to %+.2f ps, %d endpoints more than %.0f ps apart"
                             % (view, min(differences), max(differences), over, LIMIT_PS))
            flat = views["netlist"]
            header = "%-58s %8s %8s %7s %7s %7s %7s %7s  %s" % (
                "endpoint", "sign-off", "flat", "flat-so", "ports", "clock", "hier", "blk-so", "startpoint")

            def row(end):
                so = reference[end][0]
                net, stitched, driven, block = (views[view][end][0] for view in FLAT_VIEWS)
                return "%-58s %8.2f %8.2f %+7.2f %+7.2f %+7.2f %+7.2f %+7.2f  %s" % (
                    end[:58], so, net, net - so, net - stitched, stitched - driven, driven - block, block - so,
                    reference[end][2][:50])

            worst_signoff = sorted(reference, key=lambda end: (reference[end][0], end))[:10]
            worst_flat = sorted(flat, key=lambda end: (flat[end][0], end))[:10]
            lines += ["", "ten worst endpoints of sign-off (ps; ports: flat less stitched, clock: stitched less driven,",
                      "hier: driven less block):", header] + [row(end) for end in worst_signoff]
            extra = [end for end in worst_flat if end not in worst_signoff]
            lines += ["", "ten worst endpoints of the flat parent: %s" % (
                "the same ten" if not extra else "these besides the above")]
            if extra:
                lines += [header] + [row(end) for end in extra]
            apart = sorted((end for end in reference if abs(flat[end][0] - reference[end][0]) > LIMIT_PS),
                           key=lambda end: -abs(flat[end][0] - reference[end][0]))
            kinds = {}
            for end in apart:
                start = reference[end][2]
                kind = ("output port" if "/" not in end else
                        "from an input port" if "/" not in start else "register to register")
                kinds[kind] = kinds.get(kind, 0) + 1
            lines += ["", "endpoints more than %.0f ps from sign-off in the flat parent: %d (%s)" % (
                LIMIT_PS, len(apart), ", ".join("%s %d" % item for item in sorted(kinds.items())) or "none")]
            if apart:
                lines += ["the ten furthest apart:", header] + [row(end) for end in apart[:10]]
            summary.append((mode, check, corner, min(v[0] for v in reference.values()),
                            min(v[0] for v in flat.values()), min(v[0] for v in views["stitched"].values()),
                            len(apart), kinds))
    return summary


def compare_ports(folder, lines):
    for mode in MODES:
        for check, corner, _ in CHECKS:
            title = "port paths, %s, %s at %s: flat parent (stitched) against the %s model" % (mode, check, corner, corner)
            lines += ["", title, "-" * len(title)]
            unstitched = ports(folder, mode, corner, "netlist")
            flat = ports(folder, mode, corner, "stitched")
            model = ports(folder, mode, corner, "model")
            if set(flat) != set(model) or set(flat) != set(unstitched):
                fail("%s: the ports differ" % title)
            groups = {}
            for port in flat:
                groups.setdefault((flat[port][1], group(port)), []).append(port)
            lines.append("%-7s %-14s %5s %10s %10s %10s %10s  %s" % (
                "dir", "ports", "count", "unstitched", "stitched", "model", "model-stch", "worst stitched path's other end"))
            for (direction, name), members in sorted(groups.items()):
                timed = [port for port in members if flat[port][0] is not None]
                untimed_model = [port for port in members if model[port][0] is None]
                if not timed:
                    state = "untimed in both" if len(untimed_model) == len(members) else "untimed flat only"
                    lines.append("%-7s %-14s %5d %10s %10s %10s %10s  %s" % (
                        direction, name, len(members), "untimed", "untimed", "untimed" if untimed_model else "timed",
                        "", state))
                    continue
                worst = min(timed, key=lambda port: flat[port][0])
                modelled = [model[port][0] for port in timed if model[port][0] is not None]
                worst_model = min(modelled) if modelled else None
                spread = [model[port][0] - flat[port][0] for port in timed if model[port][0] is not None]
                worst_unstitched = min(unstitched[port][0] for port in timed if unstitched[port][0] is not None)
                lines.append("%-7s %-14s %5d %10.2f %10.2f %10s %10s  %s" % (
                    direction, name, len(members), worst_unstitched, flat[worst][0], show(worst_model),
                    "%+.2f" % (worst_model - flat[worst][0]) if worst_model is not None else "",
                    flat[worst][2][:60]))
                if spread:
                    lines.append("%-7s %-14s       model less stitched, port by port: %+.2f to %+.2f ps" % (
                        "", "", min(spread), max(spread)))


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: parent_compare.py PARENT_DIR SIGNOFF_OUT REPORT")
    folder, signoff, report = sys.argv[1:]
    lines = ["Flat timing in a test parent against the block's sign-off",
             "parent lists: %s" % folder, "sign-off: %s" % signoff,
             "flat: routed netlist with read_spef -path, clk ideal at the parent's pin; stitched: the same with the",
             "block's port nets read as nets of the parent; driven: stitched with clk driven as in the block's",
             "constraints; block: the block alone with its own constraints; all figures in ps"]
    summary = compare(folder, signoff, lines)
    compare_ports(folder, lines)
    lines += ["", "summary: mode, check, corner, worst sign-off, worst flat, worst stitched, flat endpoints over %.0f ps"
              % LIMIT_PS]
    for mode, check, corner, so, flat, stitched, apart, kinds in summary:
        lines.append("%-10s %-5s %s  %+8.2f  %+8.2f  %+8.2f  %d" % (mode, check, corner, so, flat, stitched, apart))
    with open(report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[-(len(summary) + 1):]))


if __name__ == "__main__":
    main()
