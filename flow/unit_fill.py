import argparse
import os
import statistics
import sys

import layout_data as data
import unit_area

SL_LEF = os.path.join(data.PLATFORM, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef")

# HOME REGIONS
# A unit's home is the channel that the floorplan gives it, with the bands above and below the two SRAMs that bound
# the channel, over the core's full height. The combined row buffers' home is the union of their three channels.
HOMES = {
    "u_decoder": ["west"],
    "u_raw_lines": ["RAW0|RAW1"],
    "u_white": ["RAW0|RAW1"],
    "u_noise_table": ["NT0|NT1"],
    "u_combined_rows": ["NT0|NT1", "C0|C1", "C2|C3"],
    "u_guided": ["C1|C2"],
    "u_packer": ["east"],
}


def boxes_of(plan, channels, sram_width):
    core = plan["core"]
    srams = {slot["label"]: slot for slot in plan["srams"]}
    boxes = []
    for channel in channels:
        if channel == "west":
            x1, x2 = core[0], srams["RAW0"]["x"] + sram_width
        elif channel == "east":
            x1, x2 = srams["C3"]["x"], core[2]
        else:
            west, east = channel.split("|")
            x1, x2 = srams[west]["x"], srams[east]["x"] + sram_width
        boxes.append((x1, core[1], x2, core[3]))
    return boxes


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def union_area(boxes, cuts):
    # Boxes on one row of the core overlap only in x, so the union is measured on a fine x grid.
    xs = sorted({v for b in boxes for v in (b[0], b[2])})
    area = 0.0
    for x1, x2 in zip(xs, xs[1:]):
        strip = next((b for b in boxes if b[0] <= x1 + 1e-6 and b[2] >= x2 - 1e-6), None)
        if strip:
            piece = (x1, strip[1], x2, strip[3])
            area += overlap(piece, piece) - sum(overlap(piece, cut) for cut in cuts)
    return area


def inside(boxes, x, y):
    return any(b[0] <= x < b[2] and b[1] <= y < b[3] for b in boxes)


def main():
    parser = argparse.ArgumentParser(description="Fill of each unit's home region, and each unit's median place.")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--netlist", required=True, help="the synthesized netlist, whose cones give each cell its unit")
    parser.add_argument("--def", dest="def_path", required=True, help="the placed DEF")
    args = parser.parse_args()
    import json
    with open(args.plan) as stream:
        plan = json.load(stream)
    sizes = data.lef_sizes([data.CELL_LEF, SL_LEF, data.SRAM_LEF])
    sram_width, sram_height = sizes[data.SRAM_MASTER]
    halo = plan["halo_um"]
    cuts = [(s["x"] - halo, s["y"] - halo, s["x"] + sram_width + halo, s["y"] + sram_height + halo) for s in plan["srams"]]
    totals, owner = unit_area.unit_table(args.netlist)
    layout = data.Def(args.def_path)
    placed = [(name, c) for name, c in layout.components.items() if c["master"] != data.SRAM_MASTER and c["x"] is not None]
    missing = sorted({c["master"] for _, c in placed} - set(sizes))
    if missing:
        sys.exit("unit_fill: no LEF size for %s" % ", ".join(missing))
    if not placed:
        sys.exit("unit_fill: %s places no cells" % args.def_path)
    centres = {name: (c["x"] + sizes[c["master"]][0] / 2, c["y"] + sizes[c["master"]][1] / 2) for name, c in placed}
    area = {name: sizes[c["master"]][0] * sizes[c["master"]][1] for name, c in placed}
    print("unit             cells um2  home um2  demand  placed fill  at home  median x  median y  home x span")
    for unit, channels in HOMES.items():
        boxes = boxes_of(plan, channels, sram_width)
        free = union_area(boxes, cuts)
        mine = [name for name, _ in placed if owner.get(name) == unit]
        if not mine:
            sys.exit("unit_fill: no placed cell of %s" % unit)
        demand = sum(area[n] for n in mine)
        home_cells = sum(area[n] for n in area if inside(boxes, *centres[n]))
        at_home = sum(area[n] for n in mine if inside(boxes, *centres[n]))
        span = " ".join("%.1f-%.1f" % (b[0], b[2]) for b in boxes)
        print("%-16s %9.1f %9.1f %6.0f%% %11.0f%% %7.0f%% %9.1f %9.1f  %s" % (
            unit, demand, free, 100 * demand / free, 100 * home_cells / free, 100 * at_home / demand,
            statistics.median(centres[n][0] for n in mine), statistics.median(centres[n][1] for n in mine), span))
    others = sum(area[n] for n in area if n not in owner)
    core = plan["core"]
    free = union_area([tuple(core)], cuts)
    print("cells added after synthesis (scan, repair, spares, taps): %.1f um2; all cells %.1f um2 over %.1f um2 of rows "
          "off the SRAMs and halos, %.0f%%" % (others, sum(area.values()), free, 100 * sum(area.values()) / free))


if __name__ == "__main__":
    main()
