import argparse
import collections
import glob
import os
import re
import sys

# PATH CLASSES
# The first rule that matches the endpoint, or else the startpoint, names the class.
ENDPOINT_CLASSES = [
    ("clock-gate enable", r"u_icg/(ENA|SE)$"),
    ("SRAM input", r"u_macro/"),
    ("reciprocal", r"u_reciprocal\.|quotient_(low|high)_q"),
    ("multiply", r"product(_low|_high)?_q|weight_(low|high)_q|g_lane\[\d+\]\.(low|high)_q"),
    ("accumulate", r"acc(_part)?_q|weight_sum_q"),
    ("range kernel", r"g_kernel\[\d+\]\.|\.weight_q|similarity_q|chroma_q"),
    ("difference and magnitude", r"difference_q|magnitude_q|white_delta_q|lane_(low|high)_q"),
    ("normalise and saturate", r"out_pixels"),
]
STARTPOINT_CLASSES = [
    ("SRAM read", r"u_macro/"),
]


def path_class(start, end, ports=None):
    if ports is None:
        ports = "/" not in start or "/" not in end
    if ports:
        return "port"
    for name, pattern in STARTPOINT_CLASSES:
        if re.search(pattern, start):
            return name
    for name, pattern in ENDPOINT_CLASSES:
        if re.search(pattern, end):
            return name
    return "other"


def unit(name):
    return name.split(".")[0] if "." in name else name.split("/")[0]


def failing(path):
    rows = []
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit("timing_classes: unreadable line in %s: %s" % (path, line.strip()))
            rows.append((float(fields[0]), fields[1], fields[2]))
    return rows


# WORST PATHS
# Cell delay is the sum of the arcs into output pins, wire delay that into input pins. The skew is the capture
# latency less the launch latency, both without their derates. The derate is what the 5% on the launch clock and data
# and on the capture clock cost, less the pessimism that the shared part of the tree gives back.
def breakdown(path):
    with open(path) as stream:
        text = stream.read()
    paths = []
    for block in text.split("\nStartpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        if "Path Group: clk" not in block:
            continue
        ports = bool(re.search(r"^(\S+ )?\S+ \((in|out)put port", "Startpoint: " + block, re.M))
        latencies = [float(v) for v in re.findall(r"^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock network delay", block, re.M)]
        crpr = re.search(r"^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism", block, re.M)
        slack = float(re.search(r"^\s*(-?[\d.]+)\s+slack", block, re.M).group(1))
        data = block[block.index("clock network delay"):block.index("data arrival time")]
        cell = wire = 0.0
        for match in re.finditer(r"^\s*(-?[\d.]+)\s+-?[\d.]+ [\^v] (\S+) \((\S+)\)", data, re.M):
            delay, pin = float(match.group(1)), match.group(2)
            if pin.endswith(("/Y", "/QN", "/Q", "/CON", "/SN", "/GCLK")) or re.search(r"/rd_out\[", pin):
                cell += delay
            else:
                wire += delay
        if len(latencies) != 2:
            sys.exit("timing_classes: no launch and capture latency for %s in %s" % (end, path))
        launch, capture = latencies
        removed = float(crpr.group(1)) if crpr else 0.0
        setup = "Path Type: max" in block
        launch_factor, capture_factor = (1.05, 0.95) if setup else (0.95, 1.05)
        skew = capture / capture_factor - launch / launch_factor
        derate = (launch + cell + wire) * (1 - 1 / launch_factor) + capture * (1 / capture_factor - 1) - removed
        if not setup:
            derate = -derate
        paths.append((slack, start, end, cell, wire, skew, removed, derate, ports))
    return paths


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(str(v).ljust(w) for v, w in zip(row, widths)) for row in rows]
    return "\n".join(lines + [rule])


# WORST SLACK BY CLASS
# Every endpoint's worst path, failing or not. An SRAM read is named after the unit of the SRAM it starts from, so
# that the table lookups show apart from the row buffers.
def by_class(path):
    groups = collections.defaultdict(list)
    for slack, start, end in failing(path):
        kind = path_class(start, end)
        owner = unit(start) if kind == "SRAM read" else unit(end)
        if kind == "port":
            owner = "from inputs" if "/" not in start else "to outputs"
        groups[(kind, owner)].append((slack, end))
    lines = []
    for (kind, owner), items in sorted(groups.items(), key=lambda item: min(item[1])[0]):
        slack, end = min(items)
        lines.append([kind, owner, len(items), "%.1f" % slack, end.replace("$_DFF_P_", "")])
    print(table(["class", "unit", "endpoints", "worst (ps)", "worst endpoint"], lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--period", required=True)
    parser.add_argument("--all-endpoints", help="list of every endpoint, summarised by class")
    args = parser.parse_args()
    if args.all_endpoints:
        print("Worst setup slack by path class at a period of %s ps" % args.period)
        by_class(args.all_endpoints)
        return

    found = sorted(glob.glob(os.path.join(args.reports, "classes_*.tsv")))
    if not found:
        sys.exit("timing_classes: no failing-endpoint lists in %s" % args.reports)
    print("Failing endpoints at a period of %s ps" % args.period)
    for path in found:
        tag = os.path.basename(path)[len("classes_"):-len(".tsv")]
        rows = failing(path)
        groups = collections.defaultdict(list)
        for slack, start, end in rows:
            groups[(unit(end), path_class(start, end))].append(slack)
        print()
        print("%s: %d failing endpoints, worst %.1f ps, total %.1f ps" % (
            tag, len(rows), min([r[0] for r in rows], default=0.0), sum(r[0] for r in rows)))
        if rows:
            lines = [[u, c, len(s), "%.1f" % min(s), "%.1f" % sum(s)]
                     for (u, c), s in sorted(groups.items(), key=lambda item: sum(item[1]))]
            print(table(["unit", "class", "endpoints", "worst (ps)", "total (ps)"], lines))

        report = os.path.join(args.reports, "classes_%s_paths.rpt" % tag)
        if not os.path.exists(report):
            sys.exit("timing_classes: no path report %s" % report)
        paths = breakdown(report)
        if paths:
            print()
            print("%s: worst %d paths" % (tag, len(paths)))
            lines = [["%.1f" % p[0], p[2].replace("$_DFF_P_", ""), path_class(p[1], p[2], p[8]), "%.1f" % p[3], "%.1f" % p[4],
                      "%.1f" % p[5], "%.1f" % p[6], "%.1f" % p[7]] for p in paths]
            print(table(["slack", "endpoint", "class", "cells", "wires", "skew", "CRPR", "derate"], lines))
            count = len(paths)
            print("mean of %d: cells %.1f, wires %.1f, skew %.1f, derate %.1f ps" % (
                count, sum(p[3] for p in paths) / count, sum(p[4] for p in paths) / count,
                sum(p[5] for p in paths) / count, sum(p[7] for p in paths) / count))


if __name__ == "__main__":
    main()
