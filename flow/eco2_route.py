import json
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
eco_dir = os.environ["ECO2_DIR"]
threads = int(os.environ.get("THREADS", "4"))
end_iteration = int(os.environ.get("ECO2_ROUTE_ITERATIONS", "30"))
started = time.time()

# SCRATCH SESSION
# The router moves a regular net during an ECO whatever its wire type, so every net that the change leaves alone
# becomes special here, with its shapes as special wires. A clock net that only gained pins is held as well, and its
# new pins are routed as a net of their own from one pin of it, the anchor, to be joined to its wiring in the DEF.
tech = Tech()
for lef in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
            "fakeram_256x64.lef"):
    tech.readLef("%s/lef/%s" % (platform, lef))
design = Design(tech)
design.readDef("%s/eco_unrouted.def" % eco_dir)
block = design.getBlock()
db_tech = tech.getDB().getTech()

with open("%s/changes.json" % eco_dir) as stream:
    changes = json.load(stream)
routed = set(changes["route_nets"])
branches = set(changes["branch_nets"])


def wire_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia()
                if via is None:
                    via = item.getVia()
                shapes.append(("via", via.getName(), shape.point.getX(), shape.point.getY()))
            else:
                box = item.getBox()
                shapes.append((item.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def special_shapes(net):
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                shapes.append(("via", via.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            else:
                shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(shapes)


def hold(net, wire):
    swire = odb.dbSWire_create(net, "ROUTED")
    count = 0
    for item in wire_shapes(wire):
        if item[0] == "via":
            via = db_tech.findVia(item[1])
            if via is not None:
                odb.dbSBox_create(swire, via, item[2], item[3], "NONE")
            else:
                odb.dbSBox_create(swire, block.findVia(item[1]), item[2], item[3], "NONE")
        else:
            odb.dbSBox_create(swire, db_tech.findLayer(item[0]), item[1], item[2], item[3], item[4], "NONE")
        count += 1
    odb.dbWire_destroy(wire)
    return count


held = 0
shapes = 0
for net in block.getNets():
    name = net.getName().replace("\\", "")
    if name in routed and name not in branches:
        if net.getWire() is not None or net.isSpecial():
            sys.exit("eco2 route: the changed net %s still has wiring" % name)
        continue
    if net.isSpecial():
        continue
    net.setSpecial()
    held += 1
    if net.getWire() is not None:
        shapes += hold(net, net.getWire())

# BRANCHES
# The anchor and the new pins move to the branch net. The anchor's pin keeps the held via of its own net, which
# the router may mark as a short at the anchor.
for name, branch in sorted(changes["branch_nets"].items()):
    net = block.findNet(name) or block.findNet(re.sub(r"([\[\]])", r"\\\1", name))
    if net is None or not net.getSWires():
        sys.exit("eco2 route: the branch net %s has no held wiring" % name)
    limb = odb.dbNet_create(block, branch["net"])
    limb.setSigType(net.getSigType())
    for instance, pin in [branch["anchor"]] + branch["pins"]:
        inst = block.findInst(instance) or block.findInst(re.sub(r"([\[\]])", r"\\\1", instance))
        iterm = inst.findITerm(pin) if inst is not None else None
        if iterm is None or iterm.getNet() is None or iterm.getNet().getName() != net.getName():
            sys.exit("eco2 route: %s/%s is not a pin of %s" % (instance, pin, name))
        iterm.disconnect()
        iterm.connect(limb)
print("eco2 route: %d nets held as special wiring, %d branch nets, %d shapes, in %.0f s" % (
    held, len(branches), shapes, time.time() - started))
before = {net.getName(): special_shapes(net) for net in block.getNets() if net.getSWires()
          and net.getSigType() not in ("POWER", "GROUND")}


# HELD LINE ENDS
# The router checks end-of-line spacing at the ends of the wires it routes, not at the ends of special wires, so a new
# wire may pass beside a held wire's end. Within the changed nets' route guides, the end-of-line window beyond each
# held wire's end becomes an obstruction on its layer.
END_RULES = {"M4": (31, 13), "M5": (31, 13), "M6": (40, 40), "M7": (40, 40)}
BIN = 2000


def line_ends():
    guides = {}
    for net in block.getNets():
        if net.getName().replace("\\", "") not in routed and not net.getName().startswith("eco2_branch_"):
            continue
        for guide in net.getGuides():
            box = guide.getBox()
            for column in range(box.xMin() // BIN, box.xMax() // BIN + 1):
                for row in range(box.yMin() // BIN, box.yMax() // BIN + 1):
                    guides.setdefault((column, row), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    def guided(x1, y1, x2, y2):
        return any(gx1 < x2 and gx2 > x1 and gy1 < y2 and gy2 > y1
                   for column in range(x1 // BIN, x2 // BIN + 1) for row in range(y1 // BIN, y2 // BIN + 1)
                   for gx1, gy1, gx2, gy2 in guides.get((column, row), ()))

    count = 0
    for name in before:
        for swire in block.findNet(name).getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() not in END_RULES:
                    continue
                layer = box.getTechLayer()
                space, within = END_RULES[layer.getName()]
                x1, y1, x2, y2 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
                if layer.getDirection() == "HORIZONTAL":
                    windows = [(x1 - space, y1 - within, x1, y2 + within), (x2, y1 - within, x2 + space, y2 + within)]
                else:
                    windows = [(x1 - within, y1 - space, x2 + within, y1), (x1 - within, y2, x2 + within, y2 + space)]
                for window in windows:
                    if guided(*window):
                        odb.dbObstruction_create(block, layer, *window)
                        count += 1
    print("eco2 route: %d held line ends kept clear" % count)


# ROUTE
# A failing command stops the session, since evalTclString returns its message without raising.
def run(command):
    design.evalTclString("if {[catch {%s} message]} { puts \"eco2 route: $message\"; exit 1 }" % command)


run("set_thread_count %d" % threads)
if os.environ.get("ECO2_ROUTE_PLANT"):
    # Planted fault of the check below: one held wire moves by one M2 track in place of the routing.
    net = next(net for net in block.getNets() if net.getName() in before and net.getSigType() == "SIGNAL")
    box = next(box for swire in net.getSWires() for box in swire.getWires() if not box.isVia())
    swire = box.getSWire()
    odb.dbSBox_create(swire, box.getTechLayer(), box.xMin(), box.yMin() + 36, box.xMax(), box.yMax() + 36, "NONE")
    odb.dbSBox_destroy(box)
    print("eco2 route: planted a moved wire on %s" % net.getName())
else:
    run("set_routing_layers -signal M2-M7 -clock M4-M7")
    run("global_route -verbose")
    line_ends()
    run("detailed_route -output_drc %s/eco_route_drc.rpt -droute_end_iter %d -verbose 1" % (eco_dir, end_iteration))

# HELD WIRING
# Every held and branch net must keep its special shapes exactly.
moved = [name for name, shapes_before in before.items()
         if special_shapes(block.findNet(name)) != shapes_before]
if moved:
    sys.exit("eco2 route: FAIL, the wiring of %d held nets changed, such as %s" % (len(moved), moved[0]))
print("eco2 route: the wiring of %d held and branch nets is unchanged" % len(before))
run("write_def %s/eco_scratch.def" % eco_dir)
print("eco2 route: scratch routing done in %.0f s" % (time.time() - started))
