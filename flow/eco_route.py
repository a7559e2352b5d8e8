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

held = 0
shapes = 0
for net in block.getNets():
    name = net.getName()
    if name in routed:
        if net.getWire() is not None or net.isSpecial():
            sys.exit("eco: the changed net %s still has wiring" % name)
        continue
    if net.isSpecial():
        continue
    wire = net.getWire()
    net.setSpecial()
    held += 1
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia()
                if via is not None:
                    odb.dbSBox_create(swire, via, shape.point.getX(), shape.point.getY(), "NONE")
                else:
                    odb.dbSBox_create(swire, item.getVia(), shape.point.getX(), shape.point.getY(), "NONE")
            else:
                box = item.getBox()
                odb.dbSBox_create(swire, item.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
            shapes += 1
    odb.dbWire_destroy(wire)
print("eco: %d nets held as special wiring (%d shapes) in %.0f s" % (held, shapes, time.time() - started))

# KEEP-OUTS
# The router's check of an earlier round, with every net regular, found these markers on changed nets that the
# scratch session did not see against special wiring. The next round keeps the changed nets 0.1 um away from them.
keepouts = "%s/eco_keepouts.txt" % eco_dir
if os.path.exists(keepouts):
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
run("write_def %s/eco_scratch.def" % eco_dir)
print("eco: scratch routing done in %.0f s" % (time.time() - started))
