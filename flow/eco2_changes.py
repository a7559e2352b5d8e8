import argparse
import glob
import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_edit import NetSection, def_name, plain_name  # noqa: E402

EDIT_KEYS = ("remove", "add", "flops", "clock_gates", "connect", "new_nets")
SCAN_TWINS = {"DFFHQNx1_ASAP7_75t_L", "DFFHQNx2_ASAP7_75t_L", "DFFHQNx3_ASAP7_75t_L"}
FILL = ("FILLER_", "FILLERxp5_")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "L", "H", "CON", "SN"}
ANCHOR_TRIES = 2  # anchors a net may try before it is routed again whole


# EDIT LIST FOR THE LAYOUT SESSION
def tcl_word(value):
    if value is None:
        return "{}"
    text = str(value)
    if re.search(r"[{}\\]", text) or not text:
        raise ValueError("name %r cannot be passed on" % text)
    return "{%s}" % text


def tcl_pins(pins):
    return "{%s}" % " ".join("%s %s" % (tcl_word(pin), tcl_word(net)) for pin, net in sorted(pins.items()))


def plan(args):
    with open(args.edits) as stream:
        edits = json.load(stream)
    missing = [key for key in EDIT_KEYS if key not in edits]
    if missing:
        raise ValueError("%s has no %s" % (args.edits, ", ".join(missing)))
    names = set()
    for cell in edits["add"] + edits["flops"] + edits["clock_gates"]:
        for key in ("name", "master", "pins"):
            if key not in cell:
                raise ValueError("a new cell has no %s: %s" % (key, cell))
        if cell["name"] in names:
            raise ValueError("%s is added twice" % cell["name"])
        names.add(cell["name"])
    gates = {gate["name"] for gate in edits["clock_gates"]}
    for flop in edits["flops"]:
        if flop["master"] not in SCAN_TWINS:
            raise ValueError("%s: %s has no scan twin" % (flop["name"], flop["master"]))
        if "D" not in flop["pins"] or not set(flop["pins"]) <= {"D", "QN"}:
            raise ValueError("%s: a new flop lists D and perhaps QN, not %s" % (flop["name"], sorted(flop["pins"])))
        if "clock" not in flop or "gate" not in flop["clock"]:
            raise ValueError("%s has no clock gate entry" % flop["name"])
    for gate in edits["clock_gates"]:
        if set(gate["pins"]) != {"ENA"}:
            raise ValueError("%s: a new clock gate lists ENA alone, not %s" % (gate["name"], sorted(gate["pins"])))
        if (gate.get("clock") or {}).get("gate") is not None:
            raise ValueError("%s: a new clock gate hangs on the ungated tree" % gate["name"])
    behind_new = [flop["name"] for flop in edits["flops"] if flop["clock"]["gate"] in gates]
    for gate in gates:
        if not any(flop["clock"]["gate"] == gate for flop in edits["flops"]):
            raise ValueError("the new clock gate %s clocks no new flop" % gate)
    for move in edits["connect"]:
        for key in ("instance", "pin", "from", "to"):
            if key not in move:
                raise ValueError("a connection has no %s: %s" % (key, move))
    removed = set(edits["remove"])
    if removed & names:
        raise ValueError("cells both added and removed: %s" % ", ".join(sorted(removed & names)))

    lines = [
        "set eco2_remove {%s}" % " ".join(tcl_word(name) for name in edits["remove"]),
        "set eco2_new_nets {%s}" % " ".join(tcl_word(name) for name in edits["new_nets"]),
        "set eco2_cells {",
    ]
    lines += ["    {%s %s %s %s}" % (tcl_word(cell["name"]), tcl_word(cell["master"]), tcl_word(cell.get("unit")),
                                    tcl_pins(cell["pins"])) for cell in edits["add"]]
    lines += ["}", "set eco2_flops {"]
    lines += ["    {%s %s %s %s %s}" % (tcl_word(flop["name"]), tcl_word(flop["master"]), tcl_word(flop.get("unit")),
                                       tcl_pins(flop["pins"]), tcl_word(flop["clock"]["gate"])) for flop in edits["flops"]]
    lines += ["}", "set eco2_gates {"]
    lines += ["    {%s %s %s %s}" % (tcl_word(gate["name"]), tcl_word(gate["master"]), tcl_word(gate.get("unit")),
                                    tcl_pins(gate["pins"])) for gate in edits["clock_gates"]]
    lines += ["}", "set eco2_connect {"]
    lines += ["    {%s}" % " ".join(tcl_word(move[key]) for key in ("instance", "pin", "from", "to"))
              for move in edits["connect"]]
    lines += ["}"]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("eco2: %d cells removed, %d added, %d flops (%d behind new gates), %d clock gates, %d pins moved, %d new nets"
          % (len(edits["remove"]), len(edits["add"]), len(edits["flops"]), len(behind_new), len(gates),
             len(edits["connect"]), len(edits["new_nets"])))
    return 0


# COMPONENTS AND NETS
def components(text):
    """Entries of the COMPONENTS section by name, and the section's span in the text."""
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS\n", text, re.S | re.M)
    if not match:
        raise ValueError("the DEF has no COMPONENTS section")
    entries = {}
    order = []
    for entry in re.split(r"(?<=;)\n", match.group(2)):
        if not entry.strip():
            continue
        name = plain_name(entry.split()[1])
        entries[name] = entry + "\n"
        order.append(name)
    if len(order) != int(match.group(1)):
        raise ValueError("COMPONENTS counts %s cells and holds %d" % (match.group(1), len(order)))
    return entries, order, match.span()


def placement(entry):
    words = entry.split()
    at = next((i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "LOCKED", "COVER")), None)
    return words[2], None if at is None else tuple(words[at:at + 1] + words[at + 2:at + 4] + words[at + 5:at + 6])


def is_fill(name, entry):
    return entry.split()[2].startswith(FILL)


def net_use(entry):
    match = re.search(r"\+ USE (\w+)", entry)
    return match.group(1) if match else "SIGNAL"


def bare_entry(name, pins, entry):
    """A net's entry with its pins and attributes but no wiring, to be routed again."""
    attributes = re.findall(r"\+ (USE \w+|NONDEFAULTRULE \S+)", re.split(r"\+\s*(?:ROUTED|FIXED|COVER)\b", entry, 1)[0])
    lines = ["    - %s" % def_name(name)]
    lines += ["( %s %s )" % (def_name(instance), pin) for instance, pin in pins]
    lines += ["+ %s" % attribute for attribute in attributes]
    return " ".join(lines) + " ;\n"


def with_pins(entry, pins):
    """A net's entry with more pins and its wiring as it is."""
    at = re.search(r"\s\+\s", entry).start()
    return entry[:at] + "".join(" ( %s %s )" % (def_name(instance), pin) for instance, pin in pins) + entry[at:]


DRIVER_REACH = 15000  # database units a new pin, by which the driver may be farther than the nearest pin


def anchor_pin(pins, targets, places, failed):
    """The pin of a net at which a branch to the targets joins its wiring: the driver, whose output pin has room for
    a second access, unless it is much farther than the nearest cell pin. Pins whose branch failed are passed over."""
    points = [places[instance] for instance, _ in targets if places.get(instance)]
    gaps = []
    for instance, pin in pins:
        place = places.get(instance)
        if instance == "PIN" or not place or not points or (instance, pin) in failed:
            continue
        gap = sum(abs(int(place[1]) - int(point[1])) + abs(int(place[2]) - int(point[2])) for point in points)
        gaps.append((gap, pin not in OUTPUT_PINS, (instance, pin)))
    if not gaps:
        return None
    nearest = min(gaps)
    drivers = [gap for gap in gaps if not gap[1]]
    if drivers and min(drivers)[0] <= nearest[0] + DRIVER_REACH * len(points):
        return min(drivers)[2]
    return nearest[2]


def read_failures(path):
    failed = {}
    if path and os.path.exists(path):
        with open(path) as stream:
            for line in stream:
                name, instance, pin = line.split()
                failed.setdefault(name, set()).add((instance, pin))
    return failed


def nets(args):
    with open(args.start) as stream:
        start = stream.read()
    with open(args.placed) as stream:
        placed = stream.read()

    # CELLS
    # Every cell of the start keeps its text, place and orientation, or is removed. New cells come from the session.
    start_cells, start_order, start_span = components(start)
    placed_cells, placed_order, _ = components(placed)
    moved = [name for name in start_order if name in placed_cells
             and placement(start_cells[name]) != placement(placed_cells[name])]
    if moved:
        raise ValueError("%d start cells moved or changed, such as %s: %s" % (
            len(moved), moved[0], placed_cells[moved[0]].strip()))
    removed = [name for name in start_order if name not in placed_cells]
    added = [name for name in placed_order if name not in start_cells]
    body = "".join(start_cells[name] for name in start_order if name in placed_cells)
    body += "".join(placed_cells[name] for name in added)
    text = "%sCOMPONENTS %d ;\n%sEND COMPONENTS\n%s" % (
        start[:start_span[0]], len(start_order) - len(removed) + len(added), body, start[start_span[1]:])

    # NETS
    # A net keeps its wiring from the start unless its pins changed. A changed or new net is written bare.
    start_nets = NetSection(text)
    placed_nets = NetSection(placed)
    changed, new, gone, clocks = [], [], [], []
    branches = {}
    places = {name: placement(entry)[1] for name, entry in placed_cells.items()}
    failures = read_failures(os.path.join(args.out, "anchor_failures.txt"))
    for name in list(start_nets.order):
        if name not in placed_nets.entries:
            gone.append(name)
            continue
        pins = placed_nets.pins(name)
        had = start_nets.pins(name)
        if sorted(pins) == sorted(had):
            continue
        changed.append(name)
        gained = [pin for pin in pins if pin not in had]
        anchor = anchor_pin(had, gained, places, failures.get(name, set()))
        if set(had) <= set(pins) and anchor and "+ ROUTED" in start_nets.entries[name] \
                and net_use(placed_nets.entries[name]) == "CLOCK" and len(failures.get(name, ())) < ANCHOR_TRIES:
            branches[name] = {"net": "eco2_branch_%d" % len(branches), "anchor": list(anchor),
                              "pins": [list(pin) for pin in gained]}
            start_nets.entries[name] = with_pins(start_nets.entries[name], gained)
        else:
            start_nets.entries[name] = bare_entry(name, pins, placed_nets.entries[name])
    for name in placed_nets.order:
        if name not in start_nets.entries:
            new.append(name)
            start_nets.order.append(name)
            start_nets.entries[name] = bare_entry(name, placed_nets.pins(name), placed_nets.entries[name])
    for name in changed + new:
        if net_use(placed_nets.entries[name]) == "CLOCK":
            clocks.append(name)
    for name in gone:
        start_nets.order.remove(name)
        del start_nets.entries[name]

    # A later routing round keeps the wiring that the last one gave the nets without markers.
    route = sorted(branches) if args.branches_only else changed + new
    if args.routed:
        with open(args.routed) as stream:
            last = NetSection(stream.read())
        with open(args.reroute) as stream:
            again = set(stream.read().split())
        for name in changed + new:
            if name in again:
                continue
            if sorted(last.pins(name)) != sorted(placed_nets.pins(name)):
                raise ValueError("the last routing round gives %s other pins" % name)
            start_nets.entries[name] = last.entries[name]
        route = [name for name in changed + new if name in again]
        branches = {name: branch for name, branch in branches.items() if name in again}
    with open(os.path.join(args.out, "eco_unrouted.def"), "w") as stream:
        stream.write(start_nets.text())

    # The spares that the start took stay in use, unless the change removed them.
    used_spares = []
    if args.start_changes:
        with open(args.start_changes) as stream:
            used_spares = [name for name in json.load(stream).get("used_spares", []) if name not in removed]
    fill_removed = [name for name in removed if is_fill(name, start_cells[name])]
    fill_added = [name for name in added if is_fill(name, placed_cells[name])]
    changes = {
        "marker_remedy": args.marker_remedy,
        "start_def": args.start,
        "changed_nets": changed,
        "new_nets": new,
        "removed_nets": gone,
        "clock_nets": clocks,
        "branch_nets": branches,
        "route_nets": route,
        "cells_added": {name: placed_cells[name].split()[2] for name in added if not is_fill(name, placed_cells[name])},
        "cells_removed": {name: start_cells[name].split()[2] for name in removed
                          if not is_fill(name, start_cells[name])},
        "fill_added": fill_added,
        "fill_removed": fill_removed,
        "used_spares": used_spares,
        "removed_spares": sorted(name for name in removed if name.startswith("spare_")),
    }
    with open(os.path.join(args.out, "changes.json"), "w") as stream:
        json.dump(changes, stream, indent=1)
        stream.write("\n")
    print("eco2: %d cells added and %d removed (fill: %d and %d), %d nets changed (%d clock), %d new, %d removed; "
          "%d nets to route, %d of them as branches of their wiring" % (
              len(changes["cells_added"]), len(changes["cells_removed"]), len(fill_added), len(fill_removed),
              len(changed), len(clocks), len(new), len(gone), len(route), len(branches)))
    return 0


# SPLICE
# The routed nets' entries come from the scratch DEF. A net that kept its wiring takes its branch's wiring as well.
def wiring_text(entry):
    parts = re.split(r"\+\s*ROUTED\s", entry, 1)
    return parts[1].rstrip().rstrip(";").rstrip() if len(parts) == 2 else ""


def wiring_box(text):
    path = re.sub(r"RECT\s*\([^)]*\)", " ", text)
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)", path)]
    if not points:
        return None
    return (min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points), max(y for _, y in points))


CHECK_MARGIN = 2000  # database units that the check adds around each box


def joined(boxes):
    boxes = list(boxes)
    merged = True
    while merged:
        merged = False
        result = []
        for box in boxes:
            for index, other in enumerate(result):
                if box[0] - CHECK_MARGIN <= other[2] + CHECK_MARGIN and other[0] - CHECK_MARGIN <= box[2] + CHECK_MARGIN \
                        and box[1] - CHECK_MARGIN <= other[3] + CHECK_MARGIN \
                        and other[1] - CHECK_MARGIN <= box[3] + CHECK_MARGIN:
                    result[index] = (min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]),
                                     max(box[3], other[3]))
                    merged = True
                    break
            else:
                result.append(box)
        boxes = result
    return sorted(boxes)


def splice(args):
    with open(os.path.join(args.eco, "changes.json")) as stream:
        changes = json.load(stream)
    with open(args.target or os.path.join(args.eco, "eco_unrouted.def")) as stream:
        target = NetSection(stream.read())
    with open(os.path.join(args.eco, "eco_scratch.def")) as stream:
        routed = NetSection(stream.read())
    branches = changes["branch_nets"]
    boxes = []
    for name in changes["route_nets"]:
        if name in branches:
            limb = branches[name]["net"]
            pins = [tuple(branches[name]["anchor"])] + [tuple(pin) for pin in branches[name]["pins"]]
            if limb not in routed.entries or sorted(routed.pins(limb)) != sorted(pins):
                raise ValueError("the routed DEF has no branch %s with the pins of %s" % (limb, name))
            text = wiring_text(routed.entries[limb])
            if not text:
                raise ValueError("the router left the branch of %s unrouted" % name)
            entry = target.entries[name].rstrip()
            if not entry.endswith(";"):
                raise ValueError("the entry of %s has no end" % name)
            if "+ ROUTED" not in entry:
                raise ValueError("%s has no wiring to join its branch to" % name)
            target.entries[name] = "%s\n      NEW %s ;\n" % (entry[:-1].rstrip(), text)
        else:
            if name not in routed.entries:
                raise ValueError("the routed DEF has no net %s" % name)
            if sorted(routed.pins(name)) != sorted(target.pins(name)):
                raise ValueError("the routed DEF gives %s other pins" % name)
            text = wiring_text(routed.entries[name])
            if not text and len(target.pins(name)) > 1:
                raise ValueError("the router left %s unrouted" % name)
            target.entries[name] = routed.entries[name]
        box = wiring_box(text)
        if box:
            boxes.append(box)
    with open(os.path.join(args.eco, "6_final.def"), "w") as stream:
        stream.write(target.text())

    # Boxes around the new wiring, for the router's check of the changed nets. Boxes within the check's margin of each
    # other are joined, since every call of the check costs about as much as a box of 100 um.
    with open(os.path.join(args.eco, "eco_boxes.txt"), "w") as stream:
        stream.write("".join("wiring_%d %d %d %d %d\n" % ((number,) + box)
                             for number, box in enumerate(joined(boxes))))
    print("eco2: wiring of %d nets spliced, %d of them as branches" % (len(changes["route_nets"]), len(branches)))
    return 0


# MARKERS
# Markers of the scratch router's own report and of the check of the spliced DEF that touch a changed net. One near a
# branch's anchor means that the anchor's pin had no room for the branch: the net tries another anchor in the next
# round, or is routed whole. Every other marker becomes a keep-out on its layer, and its unchanged net a neighbour
# that may stay regular, as in the metal-only change.
MARKER = re.compile(r"violation type: (.*?)\n\s*srcs:(.*?)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) "
                    r"on Layer (\S+)")
ANCHOR_REACH = 3.0  # um from the anchor cell's origin
PIN_REACH = 1.5  # um around the middle of a cell of the changed net


def markers(args):
    with open(os.path.join(args.eco, "changes.json")) as stream:
        changes = json.load(stream)
    branches = changes["branch_nets"]
    limbs = {branch["net"]: name for name, branch in branches.items()}
    changed = set(changes["changed_nets"] + changes["new_nets"])
    with open(os.path.join(args.eco, "eco_unrouted.def")) as stream:
        text = stream.read()
    cells, _, _ = components(text)
    pins_of = NetSection(text)
    reports = [os.path.join(args.eco, "eco_route_drc.rpt")] + sorted(
        glob.glob(os.path.join(args.eco, "eco_check_*.rpt")))
    found = {}
    for report in reports:
        if not os.path.exists(report):
            continue
        with open(report) as stream:
            for kind, sources, x1, y1, x2, y2, layer in MARKER.findall(stream.read()):
                nets = set(limbs.get(plain_name(net), plain_name(net)) for net in re.findall(r"net:(\S+)", sources))
                if nets & changed:
                    found.setdefault((kind, " ".join(sorted(nets)), layer, x1, y1, x2, y2), report)
    failures, keepouts, neighbours, again = set(), set(), set(), set()
    for (kind, nets, layer, x1, y1, x2, y2), report in sorted(found.items()):
        # No keep-out where the router could not clear a marker of its own, or beside a pin of the changed net, whose
        # access a keep-out would block: the net is only routed again.
        near_pin = any(abs(int(place[1]) / 1000.0 + PIN_REACH / 2 - float(x1)) < PIN_REACH
                       and abs(int(place[2]) / 1000.0 - float(y1)) < PIN_REACH
                       for name in set(nets.split()) & changed if name in pins_of.entries
                       for instance, _ in pins_of.pins(name) for place in [placement(cells[instance])[1]]
                       if instance in cells)
        held_only = report.endswith("eco_route_drc.rpt") or near_pin
        anchored = False
        for name in nets.split():
            if name not in branches:
                continue
            instance, pin = branches[name]["anchor"]
            place = placement(cells[instance])[1]
            if abs(int(place[1]) / 1000.0 - float(x1)) + abs(int(place[2]) / 1000.0 - float(y1)) < ANCHOR_REACH:
                failures.add("%s %s %s" % (name, def_name(instance), pin))
                anchored = True
        again |= set(nets.split()) & changed
        print("eco2 marker: %s between %s on %s at (%s, %s) - (%s, %s)%s" % (
            kind, nets, layer, x1, y1, x2, y2, ", at a branch's anchor" if anchored else
            ", routed again without a keep-out" if held_only else ""))
        if not anchored and not held_only:
            keepouts.add("%s %s %s %s %s" % (layer, x1, y1, x2, y2))
            neighbours |= set(nets.split()) - changed
    for name, lines in (("anchor_failures.txt", failures), ("eco_keepouts.txt", keepouts),
                        ("eco_neighbours.txt", neighbours)):
        with open(os.path.join(args.eco, name), "a") as stream:
            stream.write("".join(line + "\n" for line in sorted(lines)))
    with open(os.path.join(args.eco, "reroute.txt"), "w") as stream:
        stream.write("".join(name + "\n" for name in sorted(again)))
    print("eco2: %d markers on changed nets, %d of them at branch anchors; %d nets to route again" % (
        len(found), len(failures), len(again)))
    return 1 if found else 0


# FILL UNDER LOW WIRING
# The scratch router sees the held wiring as special nets, whose end-of-line and corner rules it does not apply to
# the changed nets, so a new cell's pin under a held M1 or M2 wire leaves a marker that no keep-out mends. Fillers
# with signal wiring or a V1 or V2 via over them, within a spacing of it, stay where they are, and the new cells are
# placed on the other fill.
LOW_LAYERS = ("M1", "M2")
LOW_VIAS = ("VIA12", "VIA23")
# M2's end-of-line spacing (31 nm end to end) and keep-out (25 nm) along the track, and one track pitch across it
CLEARANCE = (60, 36)  # x and y, database units
VIA_REACH = 40
BIN = 1000


def low_shapes(text):
    """Boxes of the M1 and M2 signal wiring and of the vias that land on M2, by row of 270 units."""
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not match:
        raise ValueError("the DEF has no NETS section")
    boxes = []
    for statement in re.finditer(r"(?:ROUTED|NEW) (M\d) ([^;\n]*?)(?= NEW |\n|;|$)", match.group(1)):
        layer, rest = statement.groups()
        tokens = rest.replace("(", " ( ").replace(")", " ) ").split()
        x = y = None
        i = 0
        while i < len(tokens):
            token = tokens[i]
            if token == "(":
                end = tokens.index(")", i)
                values = tokens[i + 1:end]
                new_x = x if values[0] == "*" else int(values[0])
                new_y = y if values[1] == "*" else int(values[1])
                if x is not None and layer in LOW_LAYERS:
                    boxes.append((min(x, new_x), min(y, new_y), max(x, new_x), max(y, new_y)))
                x, y = new_x, new_y
                i = end + 1
            elif token == "RECT":
                end = tokens.index(")", i)
                dx1, dy1, dx2, dy2 = (int(v) for v in tokens[i + 2:end])
                if layer in LOW_LAYERS:
                    boxes.append((x + dx1, y + dy1, x + dx2, y + dy2))
                i = end + 1
            else:
                if token.startswith(LOW_VIAS):
                    boxes.append((x - VIA_REACH, y - VIA_REACH, x + VIA_REACH, y + VIA_REACH))
                i += 1
    return boxes


def busy(args):
    with open(args.def_path) as stream:
        text = stream.read()
    widths = {}
    for lef in args.lefs:
        with open(lef) as stream:
            for name, width in re.findall(r"^MACRO (FILLER\S*)\s.*?^\s*SIZE ([\d.]+) BY", stream.read(), re.S | re.M):
                widths[name] = int(round(float(width) * 1000))
    grid = {}
    for x1, y1, x2, y2 in low_shapes(text):
        x1, y1, x2, y2 = x1 - CLEARANCE[0], y1 - CLEARANCE[1], x2 + CLEARANCE[0], y2 + CLEARANCE[1]
        for column in range(x1 // BIN, x2 // BIN + 1):
            for row in range(y1 // BIN, y2 // BIN + 1):
                grid.setdefault((column, row), []).append((x1, y1, x2, y2))
    cells, order, _ = components(text)
    names = []
    for name in order:
        words = cells[name].split()
        if not words[2].startswith(FILL):
            continue
        master, place = placement(cells[name])
        x, y = int(place[1]), int(place[2])
        box = (x, y, x + widths[master], y + 270)
        shapes = [shape for column in {x // BIN, box[2] // BIN} for row in {y // BIN, box[3] // BIN}
                  for shape in grid.get((column, row), [])]
        if any(s[0] < box[2] and s[2] > box[0] and s[1] < box[3] and s[3] > box[1] for s in shapes):
            names.append(name)
    with open(args.out, "w") as stream:
        stream.write("".join(def_name(name) + "\n" for name in names))
    print("eco2: %d of %d fillers lie under M1 or M2 wiring" % (len(names), sum(
        1 for name in order if cells[name].split()[2].startswith(FILL))))
    return 0


# ENDPOINTS OF THE CHANGE
# An endpoint belongs to the change if the start lacks it or its slack at a scene fell by more than the tolerance.
# Those under the hold margin at FF are padded with delay cells if they are new or lost more than PAD_DROP. The
# timing of every endpoint of the change is listed, and so is the worst of the rest, which must be that of the start.
SCENES = (("func_ss", "setup"), ("scan_shift_ss", "setup"), ("func_ff", "hold"), ("scan_shift_ff", "hold"))
TOLERANCE = 0.05  # ps, the reports' rounding
PAD_DROP = 1.0  # ps, below which an endpoint of the start keeps its own hold, as on a clock leaf that gained a sink


def endpoint_slacks(path):
    slacks = {scene: {} for scene, _ in SCENES}
    with open(path) as stream:
        for line in stream:
            scene, name, slack = line.rstrip("\n").split("\t")
            slacks[scene][name] = min(float(slack), slacks[scene].get(name, float(slack)))
    for scene, _ in SCENES:
        if not slacks[scene]:
            raise ValueError("%s lists no endpoint at %s" % (path, scene))
    return slacks


def hops(args):
    before = endpoint_slacks(args.start)
    after = endpoint_slacks(args.final)
    names = sorted(set().union(*(set(slacks) for slacks in after.values())))
    affected = [name for name in names if any(
        name in after[scene] and (name not in before[scene] or after[scene][name] < before[scene][name] - TOLERANCE)
        for scene, _ in SCENES)]
    changed = set(affected)

    pad = []
    lines = ["%-60s %s" % ("endpoint", " ".join("%21s" % ("%s %s" % (scene, check)) for scene, check in SCENES)),
             "%-60s %s" % ("", " ".join("%10s %10s" % ("start", "change") for _ in SCENES))]
    listed = 0
    for name in affected:
        shifts = [abs(after[scene][name] - before[scene][name]) for scene, _ in SCENES
                  if name in after[scene] and name in before[scene]]
        if shifts and all(name in before[scene] for scene, _ in SCENES if name in after[scene]) \
                and max(shifts) < PAD_DROP:
            continue
        listed += 1
        cells = []
        for scene, _ in SCENES:
            was, now = before[scene].get(name), after[scene].get(name)
            cells.append("%10s %10s" % ("-" if was is None else "%.2f" % was, "-" if now is None else "%.2f" % now))
        lines.append("%-60s %s" % (name, " ".join(cells)))
        holds = [after[scene][name] for scene, check in SCENES if check == "hold" and name in after[scene]
                 and after[scene][name] < args.hold_margin
                 and (name not in before[scene] or after[scene][name] < before[scene][name] - PAD_DROP)]
        if holds:
            pad.append("%s %.2f" % (name, min(holds)))
    lines.append("")
    lines.append("%d endpoints are new or moved by %.1f ps or more, as above, and %d more moved by less." % (
        listed, PAD_DROP, len(affected) - listed))
    misses = []
    for scene, check in SCENES:
        rest = [slack for name, slack in after[scene].items() if name not in changed]
        start_worst = min(before[scene].values())
        change_worst = min(after[scene][name] for name in affected if name in after[scene]) \
            if any(name in after[scene] for name in affected) else None
        lines.append("%-14s %-5s worst at the start %8.2f ps, of the change's endpoints %8s ps, of the rest %8.2f ps" % (
            scene, check, start_worst, "-" if change_worst is None else "%.2f" % change_worst, min(rest)))
        if change_worst is not None and change_worst < 0:
            misses.append("%s %s %.2f ps" % (scene, check, change_worst))
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(args.pads, "w") as stream:
        stream.write("".join(line + "\n" for line in pad))
    print("\n".join(lines[-len(SCENES) - 2:]))
    print("eco2: %d endpoints of the change, %d under %.1f ps of hold that lost more than %.1f ps or are new" % (
        len(affected), len(pad), args.hold_margin, PAD_DROP))
    for miss in misses:
        print("eco2: the change's endpoints miss %s" % miss)
    return 1 if misses else 0


# CLOCK OF THE CHANGE
# The new gates' flops against the start's registers, the skew figures of both, and every flop below each tap, at
# SS and FF, on extracted wiring of the start and of the routed change.
def clock_table(path):
    flops = {}
    with open(path) as stream:
        for line in stream:
            name, master, tree, ss, ff = line.rstrip("\n").split("\t")
            flops[name] = {"master": master, "tree": tree.split(","), "ss": float(ss), "ff": float(ff)}
    if not flops:
        raise ValueError("%s lists no flop" % path)
    return flops


def spread(values):
    mean = sum(values) / len(values)
    return {"least": min(values), "mean": mean, "most": max(values), "skew": max(values) - min(values),
            "port_skew": max(abs(value - mean) for value in values)}


def clock(args):
    before = clock_table(args.start)
    after = clock_table(args.final)
    taps = {}
    with open(args.taps) as stream:
        for line in stream:
            kind, gate, net, buffer = line.rstrip("\n").split("\t")
            taps[gate] = (net, buffer)
    registers = lambda flops: {name: flop for name, flop in flops.items()
                               if not flop["master"].startswith("ICG") and not name.startswith("spare_")}
    lines = ["%-36s %8s %8s %8s %8s %10s" % ("registers, ps", "least", "mean", "most", "skew", "port skew")]
    figures = {}
    for label, flops in (("start", registers(before)), ("change", registers(after))):
        for corner in ("ss", "ff"):
            figure = spread([flop[corner] for flop in flops.values()])
            figures[(label, corner)] = figure
            lines.append("%-36s %8.1f %8.1f %8.1f %8.1f %10.1f" % (
                "%s, %s" % (label, corner.upper()), figure["least"], figure["mean"], figure["most"], figure["skew"],
                figure["port_skew"]))
    lines.append("")
    for gate, (tap, buffer) in sorted(taps.items()):
        gated = [name for name, flop in registers(after).items() if "gate:" + gate in flop["tree"]]
        lines.append("new gate %s on %s through %s, %d flops" % (gate, tap, buffer, len(gated)))
        for corner in ("ss", "ff"):
            values = [after[name][corner] for name in gated]
            start = figures[("start", corner)]
            lines.append("  %s: flops %.1f to %.1f ps against the start's %.1f / %.1f / %.1f, gate clock %.1f ps" % (
                corner.upper(), min(values), max(values), start["least"], start["mean"], start["most"],
                after[gate][corner]))
        below = sorted(name for name, flop in before.items() if tap in flop["tree"] and name in after)
        shifts = [(after[name]["ss"] - before[name]["ss"], after[name]["ff"] - before[name]["ff"]) for name in below]
        lines.append("  %d flops and gates of the start below %s; clock moved at SS %+.1f to %+.1f ps, at FF %+.1f to "
                     "%+.1f ps" % (len(below), tap, min(s for s, _ in shifts), max(s for s, _ in shifts),
                                   min(f for _, f in shifts), max(f for _, f in shifts)) if below else
                     "  no flop of the start below %s" % tap)
    moved = sorted((max(abs(after[name]["ss"] - flop["ss"]), abs(after[name]["ff"] - flop["ff"])), name)
                   for name, flop in before.items() if name in after)
    lines.append("")
    lines.append("clock of the start's flops and gates moved by at most %.1f ps (%s)" % moved[-1])
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


# REPORT OF THE CHANGE


def wire_lengths(path):
    """Length of each net's routed wiring in um."""
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests"))
    import check_eco_wiring as wiring
    layout = wiring.Layout(path)
    lengths = {}
    for name, entry in layout.entries("NETS").items():
        net = wiring.parsed(wiring.parse_net, layout, "NETS", name, entry)
        lengths[name] = net.length / layout.units
    return lengths


def kind_of(name, master, edited):
    if name.startswith("eco2_hold"):
        return "hold delay cell"
    if master.startswith("BUF") and "_buffer" in name:
        return "clock buffer"
    if master.startswith("SDF"):
        return "flop"
    if master.startswith("ICG"):
        return "clock gate"
    return "logic" if name in edited else "other"


def report(args):
    with open(os.path.join(args.eco, "changes.json")) as stream:
        changes = json.load(stream)
    records = []
    with open(os.path.join(args.eco, "edit.txt")) as stream:
        records = [line.rstrip("\n").split("\t") for line in stream if line.strip()]
    edited = {record[1] for record in records if record[0] == "cell"}
    with open(args.final) as stream:
        final_nets = NetSection(stream.read())
    before = wire_lengths(args.start)
    after = wire_lengths(args.final)
    rerouted = changes["changed_nets"] + changes["new_nets"]

    lines = ["Functional change on %s" % args.grade, ""]
    with open(args.start, "rb") as stream:
        digest = hashlib.md5(stream.read()).hexdigest()
    lines += ["start   %s (MD5 %s)" % (args.start, digest), "final   %s" % args.final, ""]

    # CELLS
    # Counted on the final DEF against the start, so that the repair's buffers and any start cell it touched show.
    with open(args.start) as stream:
        start_cells = {name: placement(entry) for name, entry in components(stream.read())[0].items()
                       if not is_fill(name, entry)}
    with open(args.final) as stream:
        final_cells = {name: placement(entry) for name, entry in components(stream.read())[0].items()
                       if not is_fill(name, entry)}
    resized = sorted(name for name in start_cells if name in final_cells and start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in start_cells if name in final_cells and start_cells[name][1] != final_cells[name][1])
    kinds = {}
    for name in sorted(set(final_cells) - set(start_cells)):
        master = final_cells[name][0]
        kind = kind_of(name, master, edited)
        if kind == "other" and name.startswith("hold"):
            kind = "hold delay cell"
        elif kind == "other":
            kind = "repair buffer" if master.startswith(("BUF", "INV")) else "repair delay cell" \
                if master.startswith("HB") else "other"
        kinds.setdefault(kind, []).append((name, master))
    lines.append("%-18s %6s" % ("cells", "count"))
    for kind in ("logic", "flop", "clock gate", "clock buffer", "hold delay cell", "repair buffer", "repair delay cell",
                 "other"):
        if kind in kinds:
            lines.append("%-18s %6d  added" % (kind, len(kinds[kind])))
    lines.append("%-18s %6d  removed" % ("logic", len(set(start_cells) - set(final_cells))))
    lines.append("%-18s %6d  resized, %d moved" % ("start cells", len(resized), len(moved)))
    lines.append("%-18s %6d  taken out, %d added" % ("fill", len(changes["fill_removed"]), len(changes["fill_added"])))
    lines.append("")
    for kind, cells in sorted(kinds.items()):
        lines.append("added %s: %s" % (kind, ", ".join("%s (%s)" % cell for cell in sorted(cells))))
    lines.append("removed: %s" % ", ".join("%s (%s)" % cell for cell in sorted(changes["cells_removed"].items())))
    lines.append("")
    excepted = sorted(changes["cells_removed"]) + sorted(
        name for kind in ("flop", "clock gate", "clock buffer") for name, _ in kinds.get(kind, []))
    lines.append("except list of the [frozen] table: %s" % ", ".join(excepted))
    lines.append("")

    # NETS
    lines.append("%-30s %6s %14s %14s" % ("nets", "count", "wire before", "wire after"))
    groups = (("all", sorted(set(before) | set(after))),
              ("changed, rerouted", changes["changed_nets"]),
              ("  of them clock leaves", [n for n in changes["changed_nets"] if n in changes["clock_nets"]]),
              ("new", changes["new_nets"]),
              ("removed", changes["removed_nets"]))
    for label, names in groups:
        lines.append("%-30s %6d %11.1f um %11.1f um" % (label, len(names), sum(before.get(n, 0.0) for n in names),
                                                        sum(after.get(n, 0.0) for n in names)))
    lines.append("")
    lines.append("rerouted nets: %s" % ", ".join(rerouted))
    lines.append("removed nets: %s" % ", ".join(changes["removed_nets"]))
    lines.append("")

    # NEW FLOPS
    lines.append("%-44s %5s %8s  %-32s %s" % ("new flop", "chain", "position", "clock net", "clock driver"))
    for record in records:
        if record[0] != "flop":
            continue
        name, chain, position, clock = record[1], record[2], record[3], record[4]
        pins = final_nets.pins(clock)
        drivers = [instance for instance, pin in pins if pin in OUTPUT_PINS]
        lines.append("%-44s %5s %8s  %-32s %s" % (name, chain, position, clock, drivers[0] if drivers else "-"))
    lines.append("")
    with open(os.path.join(args.eco, "clock_taps.txt")) as stream:
        for line in stream:
            _, gate, tap, buffer = line.rstrip("\n").split("\t")
            lines.append("new clock gate %s takes its clock from %s through %s" % (gate, tap, buffer))
    lengths = [int(record[2]) for record in records if record[0] == "chain"]
    lines.append("scan chains: %s flops (%s)" % ("%d to %d" % (min(lengths), max(lengths)),
                                                 " ".join(str(length) for length in lengths)))
    lines.append("")

    # TIMING AND SPARES
    for name, title in (("clock_taps.rpt", "Taps tried for the new clock gates, ps (placed, estimated wiring)"),
                        ("clock.rpt", "Clock arrival at the flops, ps (routed, extracted)"),
                        ("hops.rpt", "Timing of the change's endpoints, ps (routed, extracted)"),
                        ("wiring.rpt", "Wiring against the start"), ("spares.rpt", "Spare cells")):
        path = os.path.join(args.eco, name)
        if os.path.exists(path):
            with open(path) as stream:
                lines += [title, "", stream.read().rstrip(), ""]
        else:
            lines += [title, "", "not run", ""]
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    edit_list = commands.add_parser("plan", help="the edit list as Tcl data for the layout session")
    edit_list.add_argument("--edits", required=True)
    edit_list.add_argument("--out", required=True)
    net_list = commands.add_parser("nets", help="the start DEF with the session's cells and bare changed nets")
    net_list.add_argument("--start", required=True, help="the start DEF")
    net_list.add_argument("--placed", required=True, help="the DEF that the layout session wrote")
    net_list.add_argument("--out", required=True, help="folder for eco_unrouted.def and changes.json")
    net_list.add_argument("--start-changes", help="the changes file of the start, for the spares that it uses")
    net_list.add_argument("--routed", help="the spliced DEF of the last routing round, whose wiring is kept")
    net_list.add_argument("--reroute", help="the nets that the last round left with markers, which are routed again")
    net_list.add_argument("--marker-remedy", default="keep-out", choices=("keep-out", "regular neighbour"))
    net_list.add_argument("--branches-only", action="store_true",
                          help="route only the branches of the clock nets that gained pins, the rest later")
    fill_list = commands.add_parser("busy", help="the fillers under M1 or M2 wiring, which new cells keep off")
    fill_list.add_argument("--def", dest="def_path", required=True)
    fill_list.add_argument("--lefs", nargs="+", required=True)
    fill_list.add_argument("--out", required=True)
    endpoints = commands.add_parser("hops", help="the endpoints of the change, and those that need hold padding")
    endpoints.add_argument("--start", required=True, help="endpoint slacks of the start")
    endpoints.add_argument("--final", required=True, help="endpoint slacks of the routed change")
    endpoints.add_argument("--hold-margin", type=float, required=True, help="ps")
    endpoints.add_argument("--out", required=True)
    endpoints.add_argument("--pads", required=True, help="the endpoints to pad, one a line")
    summary = commands.add_parser("report", help="the report of the change")
    summary.add_argument("--start", required=True, help="the start DEF")
    summary.add_argument("--final", required=True, help="the final DEF")
    summary.add_argument("--eco", required=True, help="folder of the change's intermediate files")
    summary.add_argument("--grade", required=True)
    summary.add_argument("--out", required=True)
    clocks = commands.add_parser("clock", help="the new gates' flops and the taps' flops against the start")
    clocks.add_argument("--start", required=True, help="clock arrivals of the start")
    clocks.add_argument("--final", required=True, help="clock arrivals of the routed change")
    clocks.add_argument("--taps", required=True, help="the new gates' taps")
    clocks.add_argument("--out", required=True)
    joined = commands.add_parser("splice", help="the routed nets' wiring in the start DEF")
    joined.add_argument("--eco", required=True, help="folder of eco_unrouted.def, eco_scratch.def and changes.json")
    joined.add_argument("--target", help="the DEF that takes the wiring, eco_unrouted.def unless given")
    marked = commands.add_parser("markers", help="the router's markers on changed nets, and what the next round does")
    marked.add_argument("--eco", required=True, help="folder of the change's reports")
    args = parser.parse_args()
    try:
        return {"plan": plan, "nets": nets, "busy": busy, "hops": hops, "report": report, "splice": splice,
                "markers": markers, "clock": clock}[args.command](args)
    except (OSError, ValueError, KeyError) as error:
        print("eco2: %s: %s" % (type(error).__name__, error))
        return 1


if __name__ == "__main__":
    sys.exit(main())
