import json
import sys

import layout_data as data

PIN_PITCH = 0.432
NORTH_LAYER = "M5"
SOUTH_LAYER = "M5"
WEST_LAYER = "M4"


def place_pins(netlist, plan_json, out_tcl):
    with open(plan_json) as stream:
        plan = json.load(stream)
    die = plan["die"]
    core = plan["core"]
    ports = [name for name, _ in data.netlist_ports(netlist)]
    lines = []

    def pin(name, layer, x, y):
        if name not in ports:
            sys.exit("pins: no port %s in %s" % (name, netlist))
        ports.remove(name)
        lines.append("place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -force_to_die_boundary" % (name, layer, x, y))

    def bus(name):
        return sorted((p for p in ports if p.startswith(name + "[")), key=lambda p: int(p[len(name) + 1:-1]))

    # NORTH: clock at the middle, input stream over the west end
    pin("clk", NORTH_LAYER, data.snap((die[0] + die[2]) / 2, PIN_PITCH), die[3])
    x = core[0] + PIN_PITCH
    for name in ["in_valid", "in_ready"] + bus("in_data"):
        pin(name, NORTH_LAYER, data.snap(x, PIN_PITCH), die[3])
        x += PIN_PITCH

    # SOUTH: output stream under the packer, from the east end or about the middle of the packer's channel
    outputs = ["out_valid", "out_ready"] + bus("out_data")
    channel = plan["packer_channel"]
    if channel["name"] == "east":
        x = core[2] - PIN_PITCH
    else:
        x = sum(channel["span_um"]) / 2 + (len(outputs) - 1) / 2 * PIN_PITCH
    for name in outputs:
        pin(name, SOUTH_LAYER, data.snap(x, PIN_PITCH), die[1])
        x -= PIN_PITCH

    # WEST: each chain's input and output side by side, in the band of the core that the chain serves
    chains = bus("scan_in")
    band = (core[3] - core[1]) / len(chains)
    middle = (core[1] + core[3]) / 2
    pin("rst_n", WEST_LAYER, die[0], data.snap(middle - PIN_PITCH, PIN_PITCH))
    pin("scan_en", WEST_LAYER, die[0], data.snap(middle + PIN_PITCH, PIN_PITCH))
    for chain, name in enumerate(chains):
        centre = core[1] + (chain + 0.5) * band
        if abs(centre - middle) < 2 * PIN_PITCH:
            centre += 3 * PIN_PITCH
        pin(name, WEST_LAYER, die[0], data.snap(centre - PIN_PITCH / 2, PIN_PITCH))
        pin("scan_out[%d]" % chain, WEST_LAYER, die[0], data.snap(centre + PIN_PITCH / 2, PIN_PITCH))

    if ports:
        sys.exit("pins: no edge for %s" % ", ".join(ports))
    with open(out_tcl, "w") as tcl:
        tcl.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    place_pins(*sys.argv[1:4])
