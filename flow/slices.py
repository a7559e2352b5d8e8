import json
import math
import re
import sys

import layout_data as data

# SLICED DATAPATH REGISTERS
# A register is read by bit index as rows of row_bits, one for each SRAM listed, so that each window row stands
# beside the SRAM that holds it (the live row beside the one nearest its source). A row is cut into columns of
# column_bits that step away from the SRAM's pin edge. Bits that synthesis removed leave their slots empty. Each bit
# sits in the placement row of the data pin that carries it. A pixel of field_bits lies in a 16-bit field of the
# SRAM word, and other bits take the pins in order. Registers that only the datapath feeds stand on the back of the
# SRAM (side "back"), in the same rows, towards the logic that reads them.
SLICES = [
    ("u_white", "window_q", {"row_bits": 72, "column_bits": 24, "field_bits": 12, "srams": ["RAW0", "RAW1", "RAW1"]}),
    ("u_white", "weight_q", {"row_bits": 24, "column_bits": 24, "srams": ["RAW0", "RAW1"]}),
    ("u_white", "acc_q", {"row_bits": 63, "column_bits": 21, "srams": ["RAW0"]}),
    ("u_guided", "window_q", {"row_bits": 144, "column_bits": 64, "srams": ["C0", "C1", "C2", "C3", "C0"]}),
    ("u_guided", "weight_q", {"row_bits": 24, "column_bits": 24, "srams": ["C1", "C2", "C1", "C2", "C1"], "side": "back"}),
    ("u_guided", "acc_q", {"row_bits": 29, "column_bits": 29, "srams": ["C1", "C2"], "side": "back"}),
]
COLUMN_GAP = 2 * data.SITE_WIDTH
HALO = 1.08
SRAM_DATA_PINS = 64

REGISTER_NAME = re.compile(r"^(u_\w+)\.(\w+?)((?:\[\d+\])*)(?:\$.*)?$")


def sliced_registers(instances):
    """{(unit, register): [(index, instance, master)]} in bit order."""
    wanted = {(unit, register) for unit, register, _ in SLICES}
    groups = {}
    for master, name in instances:
        match = REGISTER_NAME.match(name)
        if not match or not master.startswith(("DFF", "SDF")):
            continue
        unit, register, index = match.groups()
        if (unit, register) in wanted:
            key = tuple(int(i) for i in re.findall(r"\d+", index))
            groups.setdefault((unit, register), []).append((key, name, master))
    for bits in groups.values():
        bits.sort()
    return groups


def plan_columns(groups):
    """Columns as (sram, side, depth from the SRAM's edge, [(instance, data pin)])."""
    columns = []
    depth = {}
    for unit, register, spec in SLICES:
        bits = groups.get((unit, register), [])
        if not bits:
            sys.exit("slices: no register %s.%s in the netlist" % (unit, register))
        row_bits = spec["row_bits"]
        width = spec["column_bits"]
        field = spec.get("field_bits")
        side = spec.get("side", "pins")
        planned = row_bits * len(spec["srams"])
        if any(len(index) != 1 or index[0] >= planned for index, _, _ in bits):
            sys.exit("slices: %s.%s does not fit %d rows of %d bits" % (unit, register, len(spec["srams"]), row_bits))
        by_index = {index[0]: name for index, name, _ in bits}
        for row, sram in enumerate(spec["srams"]):
            for start in range(0, row_bits, width):
                column = []
                for k in range(min(width, row_bits - start)):
                    name = by_index.get(row * row_bits + start + k)
                    pin = (k // field) * 16 + k % field if field else k
                    if pin >= SRAM_DATA_PINS:
                        sys.exit("slices: a column of %s.%s needs more data pins than the SRAM has" % (unit, register))
                    if name:
                        column.append((name, pin))
                if column:
                    columns.append((sram, side, depth.get((sram, side), 0), column))
                    depth[(sram, side)] = depth.get((sram, side), 0) + 1
    return columns


def column_depths(columns):
    """{(sram, side): columns}"""
    depths = {}
    for sram, side, depth, _ in columns:
        depths[(sram, side)] = max(depths.get((sram, side), 0), depth + 1)
    return depths


def column_pitch(sizes):
    return max(sizes[m][0] for m in data.SCAN_TWIN.values()) + COLUMN_GAP


def place(def_path, tcl_path, json_path):
    layout = data.Def(def_path)
    sizes = data.lef_sizes([data.CELL_LEF, data.SRAM_LEF])
    pins = data.lef_pins(data.SRAM_LEF, data.SRAM_MASTER)
    sram_width = sizes[data.SRAM_MASTER][0]
    instances = [(c["master"], name) for name, c in layout.components.items()]
    groups = sliced_registers(instances)
    if not groups:
        sys.exit("slices: no sliced register found in %s" % def_path)
    masters = {name: c["master"] for name, c in layout.components.items()}
    pitch = column_pitch(sizes)

    # TAPS, END CAPS AND SRAM KEEP-OUTS
    blocked = []
    for name, c in layout.components.items():
        if c["status"] in ("FIXED", "FIRM") and c["x"] is not None:
            width, height = sizes.get(c["master"], (0.0, 0.0))
            margin = HALO if c["master"] == data.SRAM_MASTER else 0.0
            blocked.append((c["x"] - margin, c["y"] - margin, c["x"] + width + margin, c["y"] + height + margin))

    rows = sorted(layout.rows, key=lambda r: (r["y"], r["x"]))

    def row_at(x, y, width):
        for row in rows:
            if abs(row["y"] - y) < 1e-6 and row["x"] - 1e-6 <= x and x + width <= row["x"] + row["width"] + 1e-6:
                return row
        return None

    def free(x, y, width):
        for x1, y1, x2, y2 in blocked:
            if x < x2 - 1e-6 and x + width > x1 + 1e-6 and y < y2 - 1e-6 and y + data.ROW_HEIGHT > y1 + 1e-6:
                return False
        return True

    # COLUMNS
    # A column that meets a tap or end cap moves away from the SRAM, one site at a time.
    lines = []
    slots = {}
    row_origin = rows[0]["y"]
    for sram, side, depth, bits in plan_columns(groups):
        macro = next(m for s, m, _ in data.SRAMS if s == sram)
        placed = layout.components[macro]
        eastward = (placed["orient"] in ("FN", "MY")) == (side == "pins")
        edge = placed["x"] + (sram_width if eastward else 0.0)
        offset = HALO + depth * pitch
        while True:
            column = []
            for name, pin in bits:
                width = sizes[masters[name]][0]
                pin_y = placed["y"] + pins["rd_out[%d]" % pin][1]
                y = row_origin + math.floor((pin_y - row_origin) / data.ROW_HEIGHT) * data.ROW_HEIGHT
                if eastward:
                    x = edge + offset
                    x = math.ceil(round(x / data.SITE_WIDTH, 6)) * data.SITE_WIDTH
                else:
                    x = math.floor(round((edge - offset - width) / data.SITE_WIDTH, 6)) * data.SITE_WIDTH
                column.append((name, round(x, 4), round(y, 4), width))
            if all(row_at(x, y, w) and free(x, y, w) for _, x, y, w in column):
                break
            offset += data.SITE_WIDTH
            if offset > HALO + (depth + 4) * pitch:
                sys.exit("slices: no room for column %d of %s" % (depth, sram))
        for name, x, y, width in column:
            row = row_at(x, y, width)
            orient = "MX" if row["orient"] in ("FS", "MX") else "R0"
            lines.append("place_inst -name {%s} -location {%.3f %.3f} -orientation %s -status FIXED" % (name, x, y, orient))
            blocked.append((x, y, x + width, y + data.ROW_HEIGHT))
            slots[name] = {"x": x, "y": y, "sram": sram, "side": side, "depth": depth, "pin": "rd_out[%d]" % dict(bits)[name]}

    with open(tcl_path, "w") as tcl:
        tcl.write("\n".join(lines) + "\n")
    with open(json_path, "w") as stream:
        json.dump(slots, stream, indent=1, sort_keys=True)
    counts = {}
    for (unit, register), bits in sorted(groups.items()):
        counts["%s.%s" % (unit, register)] = len(bits)
    print("slices: %d registers in %d columns: %s" % (len(slots), len(plan_columns(groups)), counts))


if __name__ == "__main__":
    place(*sys.argv[1:4])
