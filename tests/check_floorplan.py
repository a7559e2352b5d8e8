#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import layout_data as data  # noqa: E402

UTILISATION_TOLERANCE = 1.0  # points of the plan's utilisation, from the synthesized netlist
ASPECT = 4.0
CHAINS = 12
SCAN_ENABLE_FANOUT = 32  # loads on the port net, the rest behind its buffer tree
# Repair also buffers data nets with clock buffers and inverters (CKINVDC, say).
REPEATERS = ("BUF", "HB", "INV", "CKBUF", "CKINV")
TOP_SIGNAL_LAYER = 7
SUPPLY_LAYER = "M9"
DEF_ORIENT = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}


def nets_of(path):
    with open(path) as stream:
        text = stream.read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    nets = {}
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if match:
            name, rest = match.groups()
            # Routed wiring follows the first "+" and holds coordinate pairs in parentheses too.
            pins = re.split(r"\s\+\s", rest, 1)[0]
            nets[data.unescape(name)] = [(data.unescape(i), p) for i, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pins)]
    return nets


def check(args):
    faults = []
    layout = data.Def(args.def_path)
    with open(args.plan) as stream:
        plan = json.load(stream)
    sizes = data.lef_sizes([data.CELL_LEF, data.SRAM_LEF])
    die = layout.die
    rows = layout.rows
    core = (min(r["x"] for r in rows), min(r["y"] for r in rows),
            max(r["x"] + r["width"] for r in rows), max(r["y"] for r in rows) + data.ROW_HEIGHT)
    if any(abs(a - b) > data.SITE_WIDTH for a, b in zip(core, plan["core"])):
        faults.append("the rows span %s, not the planned core %s" % (tuple(round(v, 3) for v in core), tuple(plan["core"])))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # OUTLINE AND UTILISATION
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(width / height - ASPECT) > 0.01:
        faults.append("outline %.3f x %.3f um is not %g:1 with the long edges north and south" % (width, height, ASPECT))
    cells = scan = macros = 0.0
    for master, _ in data.netlist_instances(args.netlist):
        w, h = sizes[master]
        if master == data.SRAM_MASTER:
            macros += w * h
        else:
            cells += w * h
            if master in data.SCAN_TWIN:
                tw, th = sizes[data.SCAN_TWIN[master]]
                scan += tw * th - w * h
    # The floorplan writes its configuration's planned utilisation into the plan, and a metal-only change reads its
    # tape-out's plan.
    planned = 100 * (cells + scan + macros) / core_area
    if not isinstance(plan.get("target_utilisation"), (int, float)):
        faults.append("utilisation cannot be judged: the plan holds no planned utilisation")
    elif abs(planned - 100 * plan["target_utilisation"]) > UTILISATION_TOLERANCE:
        faults.append("utilisation of the synthesized cells after scan and the SRAMs is %.1f%%, not %g%%"
                      % (planned, 100 * plan["target_utilisation"]))
    placed = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in layout.components.values()
                 if c["master"] in sizes and not c["master"].startswith(("TAPCELL", "FILLER", "DECAP")))
    print("utilisation: %.1f%% planned from the netlist, %.1f%% placed (repair buffers included, taps and fill excluded)"
          % (planned, 100 * placed / core_area))

    # SRAMS: ORDER, ORIENTATION, ROW ACROSS THE MIDDLE
    halo = plan["halo_um"]
    sram_w, sram_h = sizes[data.SRAM_MASTER]
    boxes = []
    previous_x = None
    middle = (core[1] + core[3]) / 2
    for label, instance, orient in data.SRAMS:
        placed_sram = layout.components.get(instance)
        if not placed_sram or placed_sram["x"] is None:
            faults.append("SRAM %s (%s) is not placed" % (label, instance))
            continue
        if placed_sram["orient"] != DEF_ORIENT[orient]:
            faults.append("SRAM %s has orientation %s, its pins must face the channel (%s)" % (label, placed_sram["orient"], DEF_ORIENT[orient]))
        if previous_x is not None and placed_sram["x"] <= previous_x:
            faults.append("SRAM %s is not east of the SRAM before it" % label)
        previous_x = placed_sram["x"]
        if abs(placed_sram["y"] + sram_h / 2 - middle) > 2.16:
            faults.append("SRAM %s is not in the row across the middle of the core" % label)
        boxes.append((label, placed_sram["x"], placed_sram["y"], placed_sram["x"] + sram_w, placed_sram["y"] + sram_h))

    # KEEP-OUTS
    intruders = 0
    for name, c in layout.components.items():
        if c["master"] == data.SRAM_MASTER or c["x"] is None or c["master"] not in sizes:
            continue
        w, h = sizes[c["master"]]
        for label, x1, y1, x2, y2 in boxes:
            if c["x"] < x2 + halo - 1e-6 and c["x"] + w > x1 - halo + 1e-6 and c["y"] < y2 + halo - 1e-6 and c["y"] + h > y1 - halo + 1e-6:
                intruders += 1
                if intruders <= 5:
                    faults.append("cell %s lies within the %.2f um keep-out of SRAM %s" % (name, halo, label))

    # PIN SIDES
    def side(pin):
        if pin["x"] is None:
            return None
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        return min(distances, key=distances.get)

    west_end = boxes[1][1] if len(boxes) > 1 else die[2] / 4
    packer = plan.get("packer_channel", {"name": "east"})
    east_end = boxes[-2][3] if len(boxes) > 1 else 3 * die[2] / 4
    for name, pin in layout.pins.items():
        if name in ("VDD", "VSS"):
            if pin["layer"] != SUPPLY_LAYER:
                faults.append("supply pin %s is on %s, not %s" % (name, pin["layer"], SUPPLY_LAYER))
            continue
        where = side(pin)
        if pin["layer"] and int(pin["layer"].lstrip("M")) > TOP_SIGNAL_LAYER:
            faults.append("pin %s is on %s, above M%d" % (name, pin["layer"], TOP_SIGNAL_LAYER))
        if name == "clk":
            wanted = where == "north" and abs(pin["x"] - (die[0] + die[2]) / 2) < 0.05 * width
        elif name.startswith("in_"):
            wanted = where == "north" and pin["x"] < west_end
        elif name.startswith("out_") and packer["name"] != "east":
            span = packer["span_um"]
            wanted = where == "south" and span[0] <= pin["x"] <= span[1]
        elif name.startswith("out_"):
            wanted = where == "south" and pin["x"] > east_end
        elif name == "rst_n" or name.startswith("scan_"):
            wanted = where == "west"
        else:
            wanted = False
        if not wanted:
            faults.append("pin %s is on the %s edge at (%.2f, %.2f), outside its planned place" % (name, where, pin["x"] or 0, pin["y"] or 0))
    for name in ("VDD", "VSS"):
        if name not in layout.pins:
            faults.append("no supply pin %s" % name)

    # ROUTING LAYERS
    flow_dir = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow")
    with open(os.path.join(args.flow_dir or flow_dir, "floorplan.tcl")) as stream:
        setting = re.search(r"set_routing_layers\s+-signal\s+M(\d+)-M(\d+)(?:\s+-clock\s+M(\d+)-M(\d+))?", stream.read())
    if not setting:
        faults.append("the floorplan sets no signal routing layers")
    elif int(setting.group(2)) > TOP_SIGNAL_LAYER or (setting.group(4) and int(setting.group(4)) > TOP_SIGNAL_LAYER):
        faults.append("signal routing reaches M%s, above M%d" % (setting.group(2), TOP_SIGNAL_LAYER))

    # SCAN CHAINS
    nets = nets_of(args.def_path)
    masters = {name: c["master"] for name, c in layout.components.items()}
    buffer_output = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin == "Y" and masters.get(inst, "").startswith(REPEATERS):
                buffer_output[inst] = net

    def reach(net, depth=0):
        """Scan inputs and ports behind a net, through the buffers and inverters that repair put in."""
        found = []
        for inst, pin in nets.get(net, []):
            if pin == "SI" or inst == "PIN":
                found.append((inst, pin))
            elif pin == "A" and inst in buffer_output and depth < 16:
                found += reach(buffer_output[inst], depth + 1)
        return found

    output_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin == "QN":
                output_of[inst] = net
    port_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                port_net[pin] = net
    first_stage = set()
    frontier = [port_net.get("rst_n")]
    for _ in range(8):
        following = []
        for net in frontier:
            for inst, pin in nets.get(net, []):
                if pin == "D" and inst.startswith("u_reset_sync."):
                    first_stage.add(inst)
                elif pin == "A" and masters.get(inst, "").startswith(REPEATERS):
                    following += [n for n, pins in nets.items() if (inst, "Y") in pins]
        frontier = following
    if not first_stage:
        faults.append("no synchronizer first stage is fed by rst_n")
    scan_flops = {name for name, c in layout.components.items() if c["master"].startswith("SDF")}
    lengths = []
    seen = set()
    for chain in range(CHAINS):
        net = port_net.get("scan_in[%d]" % chain)
        length = 0
        last = None
        ended = False
        while net is not None:
            loads = reach(net)
            followers = [inst for inst, pin in loads if pin == "SI"]
            if ("PIN", "scan_out[%d]" % chain) in loads:
                ended = not followers
                break
            if len(followers) != 1:
                faults.append("chain %d: net %s feeds %d scan inputs" % (chain, net, len(followers)))
                break
            last = followers[0]
            if last in seen:
                faults.append("chain %d: %s is stitched twice" % (chain, last))
                break
            seen.add(last)
            length += 1
            net = output_of.get(last)
        if not ended:
            faults.append("chain %d does not end at scan_out[%d]" % (chain, chain))
        if last in first_stage:
            faults.append("chain %d ends on the synchronizer's first stage %s" % (chain, last))
        lengths.append(length)
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append("chain lengths %s differ by more than one flop" % lengths)
    if scan_flops - seen:
        faults.append("%d scan flops are on no chain, such as %s" % (len(scan_flops - seen), sorted(scan_flops - seen)[0]))
    print("scan: %d chains of %s flops" % (len(lengths), sorted(set(lengths))))
    enable_loads = len(nets.get(port_net.get("scan_en"), [])) - 1
    if enable_loads > SCAN_ENABLE_FANOUT:
        faults.append("scan_en drives %d pins straight from its port, more than %d" % (enable_loads, SCAN_ENABLE_FANOUT))

    # SLICED REGISTERS
    if args.slices:
        with open(args.slices) as stream:
            slots = json.load(stream)
        if not slots:
            faults.append("no sliced register is planned")
        moved = [name for name, slot in slots.items()
                 if name not in layout.components or layout.components[name]["status"] != "FIXED"
                 or abs(layout.components[name]["x"] - slot["x"]) > data.SITE_WIDTH + 1e-6
                 or abs(layout.components[name]["y"] - slot["y"]) > 1e-6]
        if moved:
            faults.append("%d sliced registers are not fixed at their slots, such as %s" % (len(moved), moved[0]))
        pins = data.lef_pins(data.SRAM_LEF, data.SRAM_MASTER)
        srams = {label: instance for label, instance, _ in data.SRAMS}
        astray = []
        for name, slot in slots.items():
            sram = layout.components.get(srams[slot["sram"]])
            register = layout.components.get(name)
            if not sram or not register or sram["y"] is None or register["y"] is None:
                continue
            pin_y = sram["y"] + pins[slot["pin"]][1]
            if not register["y"] <= pin_y < register["y"] + data.ROW_HEIGHT:
                astray.append(name)
        if astray:
            faults.append("%d sliced registers are not in the row of their SRAM data pin, such as %s" % (len(astray), astray[0]))
        print("slices: %d registers checked against their slots" % len(slots))

    for fault in faults:
        print("FAIL " + fault)
    print("check_floorplan: %d faults" % len(faults))
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--slices")
    parser.add_argument("--flow-dir")
    sys.exit(check(parser.parse_args()))


if __name__ == "__main__":
    main()
