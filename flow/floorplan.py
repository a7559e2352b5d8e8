import json
import os
import sys

import layout_data as data
import slices
import unit_area

ASPECT = 4  # width over height, long edges north and south
MARGIN_Y = 1.08  # die to core, north and south
MARGIN_X = ASPECT * MARGIN_Y  # keeps the die at the core's aspect
MACRO_GRID_X = 0.432  # sites, M1 to M5 tracks
MACRO_GRID_Y = 2.16  # rows, and M4 tracks for the SRAM pins
LAYOUTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "layouts.json")

# CHANNELS, WEST TO EAST
# Each gap between SRAM slots holds the units named, sized by their share of the registers, or of the cell area
# after scan where the configuration's layout settings ask for it.
# The combined row buffers' logic is split between the table channel (writer) and the two row channels.
# The packer joins the channel that its configuration names.
CHANNELS = [
    ("west", {"u_decoder": 1.0, "": 1.0}),
    ("RAW0|RAW1", {"u_raw_lines": 1.0, "u_white": 1.0}),
    ("RAW1|NT0", {}),
    ("NT0|NT1", {"u_noise_table": 1.0, "u_combined_rows": 1 / 3}),
    ("NT1|C0", {}),
    ("C0|C1", {"u_combined_rows": 1 / 3}),
    ("C1|C2", {"u_guided": 1.0}),
    ("C2|C3", {"u_combined_rows": 1 / 3}),
    ("east", {}),
]
BACK_TO_BACK = 2 * slices.HALO + 2.16


def unit_of(name):
    head = name.split(".", 1)[0]
    return head if "." in name and head.startswith("u_") else ""


# LAYOUT SETTINGS
# Each configuration's settings in layouts.json; a setting it leaves out takes the value of the released layouts.
DEFAULTS = {"utilisation": 0.54, "channel_weights": "registers"}


# EVEN FILL
# A channel's home region is the channel and the bands above and below the SRAMs on either side of it, over the core's
# height, less the SRAMs and their halos. The width that the floors leave goes to the channels so that the cell area
# after scan of each channel's units fills its home region evenly, where no channel falls below its floor.
def even_fill(least, demand, names, total, height, sram_width, sram_height):
    cut = (sram_width + slices.HALO) * (sram_height + 2 * slices.HALO)
    sides = [1 if name in ("west", "east") else 2 for name in names]

    def widths(fill):
        return [max(floor, (need / fill + n * cut) / height - n * sram_width) if need else floor
                for floor, need, n in zip(least, demand, sides)]

    low, high = 1e-3, 10.0
    for _ in range(200):
        middle = (low + high) / 2
        if sum(widths(middle)) > total:
            low = middle
        else:
            high = middle
    return widths(high)


def plan(netlist, out_tcl, out_json, configuration):
    with open(LAYOUTS) as stream:
        layout = dict(DEFAULTS, **json.load(stream)[configuration])
    if layout["channel_weights"] not in ("registers", "area", "fill"):
        sys.exit("floorplan: channel weights %r are not registers, area or fill" % layout["channel_weights"])
    channels = [(name, dict(shares, u_packer=1.0) if name == layout["packer_channel"] else shares)
                for name, shares in CHANNELS]
    if not any("u_packer" in shares for _, shares in channels):
        sys.exit("floorplan: no channel %s for the packer" % layout["packer_channel"])
    sizes = data.lef_sizes([data.CELL_LEF, data.SRAM_LEF])
    instances = data.netlist_instances(netlist)
    missing = sorted({m for m, _ in instances} - set(sizes))
    if missing:
        sys.exit("floorplan: no LEF size for %s" % ", ".join(missing))

    # AREA AFTER SCAN
    cell_area = 0.0
    scan_area = 0.0
    macro_area = 0.0
    registers = {}
    for master, name in instances:
        width, height = sizes[master]
        if master == data.SRAM_MASTER:
            macro_area += width * height
            continue
        cell_area += width * height
        if master in data.SCAN_TWIN:
            twin = sizes[data.SCAN_TWIN[master]]
            scan_area += twin[0] * twin[1] - width * height
            registers[unit_of(name)] = registers.get(unit_of(name), 0) + 1
    macros = [name for master, name in instances if master == data.SRAM_MASTER]
    expected = [macro for _, macro, _ in data.SRAMS]
    if sorted(macros) != sorted(expected):
        sys.exit("floorplan: SRAM instances %s, expected %s" % (sorted(macros), sorted(expected)))

    # OUTLINE
    # Each configuration's row count is fixed at its first synthesis, from the area after scan and the SRAMs at its
    # planned utilisation (281 rows for one pixel a cycle and 310 for two at 54%, 256 for the compact layout at 65%).
    # The plan carries that utilisation, and the floorplan checks hold the layout to it within a point, so a netlist
    # that no longer fits the outline fails there.
    rows = layout["rows"]
    core_height = round(rows * data.ROW_HEIGHT, 4)
    core_width = round(ASPECT * core_height, 4)
    core = (MARGIN_X, MARGIN_Y, round(MARGIN_X + core_width, 4), round(MARGIN_Y + core_height, 4))
    die = (0.0, 0.0, round(core[2] + MARGIN_X, 4), round(core[3] + MARGIN_Y, 4))

    # CHANNEL WIDTHS
    sram_width, sram_height = sizes[data.SRAM_MASTER]
    groups = slices.sliced_registers(instances)
    depths = slices.column_depths(slices.plan_columns(groups))
    pitch = slices.column_pitch(sizes)
    orients = {label: orient for label, _, orient in data.SRAMS}
    if layout["channel_weights"] in ("area", "fill"):
        totals, _ = unit_area.unit_table(netlist)
        amounts = {unit: row["cell_um2"] + row["scan_um2"] for unit, row in totals.items()}
        amounts[""] = amounts.get("top", 0.0)
    else:
        amounts = registers
    least = []
    weight = []
    for channel, shares in channels:
        floor = BACK_TO_BACK if shares == {} else 2 * slices.HALO + 2.16
        if "|" in channel:
            west, east = channel.split("|")
            floor += depths.get((west, "pins" if orients[west] == "MY" else "back"), 0) * pitch
            floor += depths.get((east, "pins" if orients[east] == "R0" else "back"), 0) * pitch
        least.append(floor)
        weight.append(sum(amounts.get(unit, 0) * share for unit, share in shares.items()))
    spare = core_width - len(data.SRAMS) * sram_width - sum(least)
    if spare < 0:
        sys.exit("floorplan: the core is %.1f um short of the SRAMs and their channels" % -spare)
    if layout["channel_weights"] == "fill":
        widths = even_fill(least, weight, [name for name, _ in channels], core_width - len(data.SRAMS) * sram_width,
                           core_height, sram_width, sram_height)
    else:
        widths = [floor + spare * w / sum(weight) for floor, w in zip(least, weight)]

    # SRAM SLOTS
    y = data.snap(core[1] + core_height / 2 - sram_height / 2, MACRO_GRID_Y)
    x = core[0]
    slots = []
    for (label, macro, orient), width in zip(data.SRAMS, widths):
        x += width
        left = data.snap(x, MACRO_GRID_X)
        slots.append({"label": label, "instance": macro, "orient": orient, "x": left, "y": y})
        x += sram_width

    # PACKER CHANNEL
    # Its span runs between the SRAMs on either side, or to the core's edge.
    edges = [core[0]] + [v for slot in slots for v in (slot["x"], slot["x"] + sram_width)] + [core[2]]
    index = [name for name, _ in channels].index(layout["packer_channel"])
    packer_span = [round(edges[2 * index], 3), round(edges[2 * index + 1], 3)]

    utilisation = (cell_area + scan_area + macro_area) / (core_width * core_height)
    result = {
        "die": die, "core": core, "cell_area_um2": round(cell_area, 3), "scan_area_um2": round(scan_area, 3),
        "macro_area_um2": round(macro_area, 3), "utilisation": round(utilisation, 4),
        "target_utilisation": layout["utilisation"], "channel_weights": layout["channel_weights"],
        "halo_um": slices.HALO, "srams": slots,
        "channels": [{"name": c, "width_um": round(w, 3)} for (c, _), w in zip(channels, widths)],
        "packer_channel": {"name": layout["packer_channel"], "span_um": packer_span},
    }
    with open(out_json, "w") as stream:
        json.dump(result, stream, indent=1)
    with open(out_tcl, "w") as tcl:
        tcl.write("set die_area {%s}\n" % " ".join("%.3f" % v for v in die))
        tcl.write("set core_area {%s}\n" % " ".join("%.3f" % v for v in core))
        tcl.write("set macro_halo %.3f\n" % slices.HALO)
        tcl.write("set spare_groups %d\n" % layout["spare_groups"])

        tcl.write("set sram_slots {\n")
        for slot in slots:
            tcl.write("  {%s %s %.3f %.3f %s}\n" % (slot["label"], slot["instance"], slot["x"], slot["y"], slot["orient"]))
        tcl.write("}\n")
    print("floorplan: cells %.1f um2 + scan %.1f um2 + SRAMs %.1f um2, core %.3f x %.3f um, utilisation %.1f%%"
          % (cell_area, scan_area, macro_area, core_width, core_height, 100 * utilisation))


if __name__ == "__main__":
    plan(*sys.argv[1:5])
