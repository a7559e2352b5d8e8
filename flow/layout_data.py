import os
import re

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
CELL_LEF = os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_L_1x_220121a.lef")
SRAM_LEF = os.path.join(PLATFORM, "lef", "fakeram_256x64.lef")

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
SRAM_MASTER = "fakeram_256x64"

# SRAM SLOTS, WEST TO EAST
# Pins of the SRAM lie on its west edge at R0, so MY puts them on the east edge.
SRAMS = [
    ("RAW0", "u_raw_lines.u_ram0.u_macro", "MY"),
    ("RAW1", "u_raw_lines.u_ram1.u_macro", "R0"),
    ("NT0", "u_noise_table.u_ram0.u_macro", "MY"),
    ("NT1", "u_noise_table.u_ram1.u_macro", "R0"),
    ("C0", "u_combined_rows.u_ram0.u_macro", "MY"),
    ("C1", "u_combined_rows.u_ram1.u_macro", "R0"),
    ("C2", "u_combined_rows.u_ram2.u_macro", "MY"),
    ("C3", "u_combined_rows.u_ram3.u_macro", "R0"),
]

# Scan flops that replace the mapped flops, drive for drive
SCAN_TWIN = {
    "DFFHQNx1_ASAP7_75t_L": "SDFHx1_ASAP7_75t_L",
    "DFFHQNx2_ASAP7_75t_L": "SDFHx2_ASAP7_75t_L",
    "DFFHQNx3_ASAP7_75t_L": "SDFHx3_ASAP7_75t_L",
}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def lef_pins(path, master):
    """Signal pin centres of one macro, in its own R0 frame."""
    pins = {}
    with open(path) as lef:
        text = lef.read()
    body = text[text.index("MACRO " + master):]
    for match in re.finditer(r"PIN (\S+)\s+DIRECTION \w+ ;\s+USE SIGNAL ;.*?RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", body, re.S):
        x1, y1, x2, y2 = (float(v) for v in match.groups()[1:])
        pins[match.group(1)] = ((x1 + x2) / 2, (y1 + y2) / 2)
    return pins


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def netlist_instances(path):
    """(master, instance) of every cell of a flat netlist; escaped names lose their backslash."""
    found = []
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                found.append((match.group(1), match.group(2).lstrip("\\")))
    return found


def netlist_ports(path):
    """Port names, one for each bit, in the order of the module header."""
    ports = []
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports.append((name, direction))
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for bit in range(int(low), int(high) + step, step):
                        ports.append(("%s[%d]" % (name, bit), direction))
            elif re.match(r"^\s*(wire|[A-Za-z_]\w*\s+[\\A-Za-z_])", line) and ports:
                break
    return ports


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_down(value, grid):
    return round(int(value / grid + 1e-9) * grid, 4)


class Def:
    """The parts of a DEF that the floorplan scripts read: units, die, rows, components and pins."""

    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        with open(path) as stream:
            text = stream.read()
        match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if match:
            self.units = float(match.group(1))
        match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if match:
            self.die = tuple(int(v) / self.units for v in match.groups())
        for match in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
            self.rows.append({
                "name": name, "site": site, "x": int(x) / self.units, "y": int(y) / self.units, "orient": orient,
                "width": int(count_x) * int(step_x) / self.units,
            })
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if section:
            for entry in section.group(1).split(";"):
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
                if not match:
                    continue
                name, master, rest = match.groups()
                place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
                component = {"master": master, "status": None, "x": None, "y": None, "orient": None}
                if place:
                    component.update(status=place.group(1), x=int(place.group(2)) / self.units,
                                     y=int(place.group(3)) / self.units, orient=place.group(4))
                self.components[unescape(name)] = component
        section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
        if section:
            for entry in section.group(1).split(";"):
                match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
                if not match:
                    continue
                name, net, rest = match.groups()
                pin = {"net": net, "layer": None, "x": None, "y": None, "direction": None}
                direction = re.search(r"\+\s+DIRECTION\s+(\w+)", rest)
                layer = re.search(r"\+\s+LAYER\s+(\w+)", rest)
                place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
                if direction:
                    pin["direction"] = direction.group(1)
                if layer:
                    pin["layer"] = layer.group(1)
                if place:
                    pin["x"] = int(place.group(1)) / self.units
                    pin["y"] = int(place.group(2)) / self.units
                self.pins[unescape(name)] = pin


def unescape(name):
    return name.replace("\\", "")
