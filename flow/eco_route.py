import json
import os
import sys
import time

import odb
from openroad import Design, Tech

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
eco_dir = os.environ["ECO_BUILD"]
threads = int(os.environ.get("THREADS", "8"))
started = time.time()

# SCRATCH SESSION
# The router moves neighbouring wires and clock trunks during an ECO, whatever their wire type. Here every net
# but the changed ones is special, with its shapes as special wires, so that only the changed nets are routed.
tech = Tech()
for lef in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
            "fakeram_256x64.lef"):
    tech.readLef("%s/lef/%s" % (platform, lef))
design = Design(tech)
design.readDef("%s/eco_unrouted.def" % eco_dir)
block = design.getBlock()

with open("%s/changes.json" % eco_dir) as stream:
    changes = json.load(stream)
routed = set(changes["changed_nets"] + changes["new_nets"])

# MARKERS OF AN EARLIER ROUND
# The router checks corner spacing only between regular nets, so the check of an earlier round, with every net
# regular, can find markers on changed nets that this session did not see. The plan names the remedy for the
# layout, since each has failed on one of them (see the integration notes):
# - "keep-out": each marker is an obstruction 0.1 um beyond it on its layer, which the changed nets route around.
#   A marker at a pin of a changed net leaves that pin without access.
# - "regular neighbour": the unchanged net of each marker stays regular, with its wiring, so that the router sees
#   it as the layout has it. Its wiring must come out unchanged. A neighbour with a pin that the held wiring
#   leaves without an access point stops the router.
with open(os.environ["ECO_PLAN"]) as stream:
    remedy = json.load(stream)["marker_remedy"]
if remedy not in ("keep-out", "regular neighbour"):
    sys.exit("eco: unknown marker remedy %s" % remedy)
neighbours_file = "%s/eco_neighbours.txt" % eco_dir
neighbours = set()
if remedy == "regular neighbour" and os.path.exists(neighbours_file):
    with open(neighbours_file) as stream:
        neighbours = set(stream.read().split())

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


neighbour_shapes = {}
held = 0
shapes = 0
for net in block.getNets():
    name = net.getName()
    if name in routed:
        if net.getWire() is not None or net.isSpecial():
            sys.exit("eco: the changed net %s still has wiring" % name)
        continue
    if name in neighbours:
        if net.isSpecial() or net.getWire() is None:
            sys.exit("eco: the neighbour net %s is special or has no wiring" % name)
        neighbour_shapes[name] = sorted(wire_shapes(net.getWire()))
        print("eco: neighbour %s stays regular (%d shapes)" % (name, len(neighbour_shapes[name])))
        continue
    if net.isSpecial():
        continue
    wire = net.getWire()
    net.setSpecial()
    held += 1
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    for item in wire_shapes(wire):
        if item[0] == "via":
            via = tech.getDB().getTech().findVia(item[1])
            if via is not None:
                odb.dbSBox_create(swire, via, item[2], item[3], "NONE")
            else:
                odb.dbSBox_create(swire, block.findVia(item[1]), item[2], item[3], "NONE")
        else:
            layer = tech.getDB().getTech().findLayer(item[0])
            odb.dbSBox_create(swire, layer, item[1], item[2], item[3], item[4], "NONE")
        shapes += 1
    odb.dbWire_destroy(wire)
print("eco: %d nets held as special wiring (%d shapes) in %.0f s" % (held, shapes, time.time() - started))

# KEEP-OUTS
keepouts = "%s/eco_keepouts.txt" % eco_dir
if remedy == "keep-out" and os.path.exists(keepouts):
    unit = block.getDbUnitsPerMicron()
    with open(keepouts) as stream:
        for line in stream:
            layer, x1, y1, x2, y2 = line.split()
            box = [int(round((float(value) + step) * unit)) for value, step in
                   zip((x1, y1, x2, y2), (-0.1, -0.1, 0.1, 0.1))]
            odb.dbObstruction_create(block, tech.getDB().getTech().findLayer(layer), *box)
            print("eco: keep-out on %s at %s" % (layer, " ".join(str(value) for value in box)))

# ROUTING OF THE CHANGED NETS
# A failing command stops the session, since evalTclString returns its message without raising.
def run(command):
    design.evalTclString("if {[catch {%s} message]} { puts \"eco: $message\"; exit 1 }" % command)


run("set_thread_count %d" % threads)
run("set_routing_layers -signal M2-M7")
run("global_route -verbose")
run("detailed_route -output_drc %s/eco_route_drc.rpt -verbose 1" % eco_dir)
for name, before in sorted(neighbour_shapes.items()):
    wire = block.findNet(name).getWire()
    if wire is None or sorted(wire_shapes(wire)) != before:
        sys.exit("eco: the router changed the wiring of the neighbour net %s" % name)
run("write_def %s/eco_scratch.def" % eco_dir)
print("eco: scratch routing done in %.0f s" % (time.time() - started))
