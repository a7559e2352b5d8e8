import argparse
import glob
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eco", required=True, help="the folder of the change")
    args = parser.parse_args()
    with open("%s/changes.json" % args.eco) as stream:
        changes = json.load(stream)
    changed = set(changes["changed_nets"] + changes["new_nets"])

    # Markers of the router's check that touch a changed net. Those between unchanged nets were in the tape-out too.
    reports = sorted(glob.glob("%s/eco_check_*.rpt" % args.eco))
    if not reports:
        print("eco_markers: no check report in %s" % args.eco)
        return 1
    markers = set()
    for report in reports:
        with open(report) as stream:
            text = stream.read()
        for kind, sources, x1, y1, x2, y2, layer in re.findall(
                r"violation type: (.*?)\n\s*srcs:(.*?)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)",
                text):
            nets = set(re.findall(r"net:(\S+)", sources))
            if nets & changed:
                markers.add((kind, " ".join(sorted(nets)), layer, x1, y1, x2, y2))
    for marker in sorted(markers):
        print("eco_markers: %s between %s on %s at (%s, %s) - (%s, %s)" % marker)

    # Each marker becomes a keep-out on its layer for the next routing of the changed nets, and its unchanged net a
    # neighbour that stays regular there. The plan says which of the two the routing takes.
    with open("%s/eco_keepouts.txt" % args.eco, "a") as stream:
        for kind, nets, layer, x1, y1, x2, y2 in sorted(markers):
            stream.write("%s %s %s %s %s\n" % (layer, x1, y1, x2, y2))
    neighbours = set()
    for kind, nets, layer, x1, y1, x2, y2 in markers:
        neighbours |= set(nets.split()) - changed
    with open("%s/eco_neighbours.txt" % args.eco, "a") as stream:
        for name in sorted(neighbours):
            stream.write("%s\n" % name)
    print("eco_markers: %d markers on changed nets in %d reports" % (len(markers), len(reports)))
    return 1 if markers else 0


if __name__ == "__main__":
    sys.exit(main())
