import argparse
import collections
import gzip
import json
import os
import random
import re
import subprocess
import sys
import time

DEFAULT_LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
DEFAULT_LIBS = ["asap7sc7p5t_%s_%s_SS_nldm_%s" % (group, vt, stamp)
                for vt in ("LVT", "SLVT")
                for group, stamp in (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                                     ("SIMPLE", "211120.lib.gz"), ("SEQ", "220123.lib"))] + ["fakeram_256x64.lib"]

SIMULATION_BITS = 2048
# Scan outputs are left out, as in the equivalence check, because the synthesised netlist has no chains.
SCAN_OUTPUTS = ("scan_out",)
TIE_MASTERS = {0: "TIELOx1_ASAP7_75t_L", 1: "TIEHIx1_ASAP7_75t_L"}

# Cuts at equal nets
PROOFS_PER_NET = 3
NEAR_MICRONS = 5.0
# A reused start net takes a buffer for its new loads when its fanout after the edit passes 8 loads for each unit of
# its driver's drive strength (x1 8, x2 16, x4 32), which 98 percent of the routed start netlist's nets keep.
FANOUT_PER_DRIVE = 8
DEFAULT_CUT_BUFFER = "BUFx2_ASAP7_75t_L"
# Slew estimate: the driver's transition table at this input slew, for the loads' pin capacitance plus a fixed wire
# share per load, since the new wires have no length yet.
ESTIMATE_INPUT_SLEW = 20.0
WIRE_CAPACITANCE_PER_LOAD = 1.0


class EcoError(Exception):
    pass


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.kind = "logic"
        self.evaluators = {}
        self.capacitance = {}
        self.transitions = {}

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)]
        for number, match in enumerate(starts):
            body = text[match.end():starts[number + 1].start() if number + 1 < len(starts) else len(text)]
            cell = Cell(match.group(1))
            if re.search(r"\bclock_gating_integrated_cell\s*:", body):
                cell.kind = "clock_gate"
            elif re.search(r"\bff\s*\(", body):
                cell.kind = "flop"
            elif re.search(r"\blatch\s*\(|\bstatetable\s*\(", body):
                cell.kind = "latch"
            pins = list(re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body))
            for index, pin in enumerate(pins):
                chunk = body[pin.end():pins[index + 1].start() if index + 1 < len(pins) else len(body)]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", chunk)
                if not direction:
                    continue
                cell.directions[pin.group(2)] = direction.group(1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk)
                if function and direction.group(1) == "output":
                    cell.functions[pin.group(2)] = function.group(1)
                capacitance = re.search(r"\n\s*capacitance\s*:\s*([-\d.eE+]+)", chunk)
                if capacitance and direction.group(1) == "input":
                    cell.capacitance[pin.group(2)] = float(capacitance.group(1))
                if direction.group(1) == "output":
                    tables = [read_table(match) for match in TRANSITION_TABLE.finditer(chunk)]
                    if tables:
                        cell.transitions[pin.group(2)] = tables
            if cell.kind == "logic":
                if any(pin not in cell.functions for pin in cell.outputs()):
                    cell.kind = "box"
                else:
                    for pin, function in cell.functions.items():
                        cell.evaluators[pin] = compile_function(function, cell.inputs())
            cells[cell.name] = cell
    return cells


TRANSITION_TABLE = re.compile(r"\b(?:rise|fall)_transition\s*\([^)]*\)\s*\{\s*index_1\s*\(\s*\"([^\"]*)\"\s*\)\s*;"
                              r"\s*index_2\s*\(\s*\"([^\"]*)\"\s*\)\s*;\s*values\s*\((.*?)\)\s*;", re.S)


def read_table(match):
    slews = [float(value) for value in match.group(1).split(",")]
    loads = [float(value) for value in match.group(2).split(",")]
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", match.group(3))]
    return slews, loads, rows


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    index = 0
    while index < len(points) - 2 and x > points[index + 1]:
        index += 1
    low, high = points[index], points[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (x - low) / (high - low)


def output_slew(cell, pin, load):
    """The worse of rise and fall transition, in ps, for a load in fF; None without a table."""
    worst = None
    for slews, loads, rows in cell.transitions.get(pin, []):
        column = [interpolate(loads, row, load) for row in rows]
        value = interpolate(slews, column, ESTIMATE_INPUT_SLEW)
        worst = value if worst is None else max(worst, value)
    return worst


def drive_strength(master):
    match = re.search(r"x(p?)(\d+)f?_ASAP7", master)
    if not match:
        return 1.0
    return float("0." + match.group(2)) if match.group(1) else float(match.group(2))


# BOOLEAN FUNCTIONS
# A function becomes a Python expression over integers used as bit vectors, with "m" the all-ones mask.
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w]*|[01]|[!'*&+|^()])")


def compile_function(text, pins):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise EcoError("cannot read the function '%s'" % text)
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = [0]

    def peek():
        return tokens[index[0]] if index[0] < len(tokens) else None

    def take():
        index[0] += 1
        return tokens[index[0] - 1]

    def expression():
        terms = [product()]
        while peek() in ("+", "|"):
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def product():
        factors = [exclusive()]
        while peek() is not None and (peek() in ("*", "&") or peek() == "(" or peek() == "!"
                                      or re.match(r"[A-Za-z_01]", peek())):
            if peek() in ("*", "&"):
                take()
            factors.append(exclusive())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def exclusive():
        factors = [unary()]
        while peek() == "^":
            take()
            factors.append(unary())
        return factors[0] if len(factors) == 1 else "(" + " ^ ".join(factors) + ")"

    def unary():
        if peek() == "!":
            take()
            return "(%s ^ m)" % unary()
        value = primary()
        while peek() == "'":
            take()
            value = "(%s ^ m)" % value
        return value

    def primary():
        token = take()
        if token == "(":
            value = expression()
            if take() != ")":
                raise EcoError("unbalanced function '%s'" % text)
            return value
        if token == "0":
            return "0"
        if token == "1":
            return "m"
        if token not in pins:
            raise EcoError("function '%s' names %s, which is no input" % (text, token))
        return "p_" + token

    body = expression()
    if index[0] != len(tokens):
        raise EcoError("cannot read the function '%s'" % text)
    used = [pin for pin in pins if re.search(r"\bp_%s\b" % pin, body)]
    code = eval("lambda %s: %s" % (", ".join(["p_" + pin for pin in used] + ["m"]), body))
    return used, code, body


def truth_table(used, code):
    size = 1 << len(used)
    mask = (1 << size) - 1
    columns = []
    for variable in range(len(used)):
        column = 0
        for row in range(size):
            if row >> variable & 1:
                column |= 1 << row
        columns.append(column)
    return code(*columns, mask), mask


# NETLIST
# A flat gate-level netlist: ports by bit, instances with one net a pin bit, and the text span of each statement.
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)")


def plain(name):
    """An instance or net name without its escape, as the tools print it."""
    return name[1:] if name.startswith("\\") else name


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        body = token[1:].strip()
        return body if re.fullmatch(r"[A-Za-z_][\w$]*", body) else "\\" + body
    return re.sub(r"\s+", "", token)


def verilog_name(name):
    if name.startswith("\\"):
        return name + " "
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) or re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", name):
        return name
    return "\\%s " % name


def instance_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\%s " % name


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        with open(path) as stream:
            self.text = stream.read()
        self.cells = cells
        self.ports = []
        self.port_bits = {}
        self.vectors = {}
        self.wire_spans = {}
        self.instances = {}
        self.masters = {}
        self.spans = {}
        self.buses = {}
        header = re.search(r"\bmodule\s+(%s)\s*\(" % IDENTIFIER, self.text)
        if not header:
            raise EcoError("%s holds no module" % path)
        self.top = plain(header.group(1))
        self.body_start = self.text.index(";", header.end()) + 1
        self.body_end = self.text.rindex("endmodule")
        for match in re.finditer(r"[^;]*;", self.text[self.body_start:self.body_end]):
            start = self.body_start + match.start()
            self._statement(match.group(0), start, self.body_start + match.end())
        self._connect()

    def _statement(self, statement, start, end):
        text = re.sub(r"//[^\n]*", "", statement).strip().rstrip(";")
        if not text:
            return
        head = text.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            self._declare(text, head)
        elif head in ("wire", "tri", "supply0", "supply1"):
            self._declare(text, None, start, end)
        elif head == "assign":
            raise EcoError("%s has an assign, which this script does not read: %s" % (self.path, text[:80]))
        else:
            match = re.match(r"(%s)\s+(%s)\s*\((.*)\)\s*$" % (IDENTIFIER, IDENTIFIER), text, re.S)
            if not match:
                raise EcoError("cannot read the statement %s" % text[:120])
            master, name, body = match.group(1), plain(match.group(2)), match.group(3)
            if name in self.instances:
                raise EcoError("%s has two instances %s" % (self.path, name))
            pins = {}
            buses = {}
            for pin, expression in CONNECTION.findall(body):
                bits = self.expand(expression)
                if not bits:
                    continue
                if len(bits) == 1 and not expression.startswith("{"):
                    pins[pin] = bits[0]
                else:
                    buses[pin] = len(bits)
                    for number, bit in enumerate(reversed(bits)):
                        if bit is not None:
                            pins["%s[%d]" % (pin, number)] = bit
            self.instances[name] = pins
            self.masters[name] = master
            self.spans[name] = (start, end)
            if buses:
                self.buses[name] = buses

    def _declare(self, text, direction, start=None, end=None):
        rest = text.split(None, 1)[1] if len(text.split(None, 1)) > 1 else ""
        rest = re.sub(r"^(wire|reg|logic)\s+", "", rest)
        width = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*", rest)
        if width:
            rest = rest[width.end():]
        for token in re.findall(IDENTIFIER, rest):
            name = net_name(token)
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                self.vectors[name] = (high, low)
                bits = ["%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            if direction:
                self.ports.append(name)
                for bit in bits:
                    self.port_bits[bit] = direction
            elif start is not None:
                self.wire_spans[name] = (start, end)

    def expand(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            bits = []
            for part in split_concatenation(expression[1:-1]):
                bits += self.expand(part)
            return bits
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", expression)
        if constant:
            size = int(constant.group(1))
            value = int(constant.group(3).replace("_", ""), 2 if constant.group(2) == "b" else 16)
            return ["1'b%d" % (value >> bit & 1) for bit in range(size - 1, -1, -1)]
        select = re.fullmatch(r"(%s)\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]" % IDENTIFIER, expression)
        if select:
            name = net_name(select.group(1))
            if select.group(3) is None:
                return ["%s[%s]" % (name, select.group(2))]
            high, low = int(select.group(2)), int(select.group(3))
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        name = net_name(expression)
        if name in self.vectors:
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return [name]

    def _connect(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.physical = set()
        for bit, direction in self.port_bits.items():
            if direction == "input":
                self.driver[bit] = ("PORT", bit)
            else:
                self.loads[bit].append(("PORT", bit))
        for name, pins in self.instances.items():
            cell = self.cells.get(self.masters[name])
            if cell is None and not pins:
                self.physical.add(name)
                continue
            if cell is None:
                raise EcoError("no library has the cell %s of %s" % (self.masters[name], name))
            for pin, net in pins.items():
                direction = cell.directions.get(pin.split("[")[0])
                if direction is None:
                    raise EcoError("%s (%s) has no pin %s" % (name, cell.name, pin))
                if direction == "output":
                    if net in self.driver:
                        raise EcoError("%s has two drivers, %s and %s" % (net, self.driver[net], (name, pin)))
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        return self.cells[self.masters[name]].kind

    def cell(self, name):
        return self.cells[self.masters[name]]


def split_concatenation(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    if current.strip():
        parts.append(current)
    return parts


# DESIGN VIEW
# Registers are flops named as in synthesis. The spare cells of the layout are no registers of the design.
class Design:
    def __init__(self, netlist):
        self.netlist = netlist
        self.registers = set()
        self.clock_gates = set()
        self.boxes = set()
        for name, master in netlist.masters.items():
            if name in netlist.physical:
                continue
            kind = netlist.cells[master].kind
            if kind == "flop" and not name.startswith("spare_"):
                self.registers.add(name)
            elif kind == "clock_gate" and not name.startswith("spare_"):
                self.clock_gates.add(name)
            elif kind == "box" and netlist.cells[master].outputs():
                self.boxes.add(name)

    def leaf(self, net):
        """What a net is to a cone: ('pi', bit), ('reg', name, pin), ('box', name, pin), ('const', value), or None."""
        netlist = self.netlist
        if net in ("1'b0", "1'b1"):
            return ("const", int(net[-1]))
        driver = netlist.driver.get(net)
        if driver is None:
            raise EcoError("%s: net %s has no driver" % (netlist.path, net))
        instance, pin = driver
        if instance == "PORT":
            return ("pi", pin)
        cell = netlist.cell(instance)
        if cell.kind == "flop":
            if instance.startswith("spare_"):
                raise EcoError("%s: net %s comes from the spare flop %s" % (netlist.path, net, instance))
            return ("reg", instance, pin)
        if cell.kind == "box":
            return ("box", instance, pin)
        if cell.kind in ("clock_gate", "latch"):
            raise EcoError("%s: the logic cone of net %s reaches %s/%s" % (netlist.path, net, instance, pin))
        if not cell.evaluators[pin][0]:
            value = cell.evaluators[pin][1](1)
            return ("const", value & 1)
        return None

    def clock_source(self, net):
        """The clock gate (or None for a port) behind a clock net, through buffers and inverters, with the inversions."""
        netlist = self.netlist
        inversions = 0
        for _ in range(256):
            driver = netlist.driver.get(net)
            if driver is None:
                return ("undriven", net), inversions
            instance, pin = driver
            if instance == "PORT":
                return ("port", pin), inversions % 2
            cell = netlist.cell(instance)
            if cell.kind == "clock_gate":
                return ("gate", instance), inversions % 2
            used, code, _ = cell.evaluators.get(pin, ([], None, None)) if cell.kind == "logic" else ([], None, None)
            if len(used) != 1:
                return ("cell", instance), inversions
            table, _ = truth_table(used, code)
            if table == 0b01:
                inversions += 1
            net = netlist.instances[instance][used[0]]
        raise EcoError("the clock of %s runs through more than 256 cells" % net)


# STRUCTURAL KEYS
# Nets of both netlists are numbered by function: equal numbers mean equal functions of the same leaves. Buffers
# pass the number through, an inverter of an inverter gives it back, and inputs that the function treats alike
# are sorted, so that resized, buffered and pin-swapped logic keeps its number.
class Structure:
    def __init__(self):
        self.table = {}
        self.inverse = {}
        self.masters = {}

    def number(self, key):
        if key not in self.table:
            self.table[key] = len(self.table)
        return self.table[key]

    def master(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.masters:
            used, code, _ = cell.evaluators[pin]
            table, mask = truth_table(used, code)
            classes = list(range(len(used)))
            for first in range(len(used)):
                for second in range(first + 1, len(used)):
                    if classes[second] != second:
                        continue
                    swapped = list(range(len(used)))
                    swapped[first], swapped[second] = second, first
                    order = [used[index] for index in swapped]
                    if truth_table_order(used, code, order) == table:
                        classes[second] = classes[first]
            self.masters[key] = (used, table, mask, classes)
        return self.masters[key]

    def keys(self, design, nets):
        netlist = design.netlist
        known = {}
        for start in nets:
            stack = [start]
            while stack:
                net = stack[-1]
                if net in known:
                    stack.pop()
                    continue
                leaf = design.leaf(net)
                if leaf is not None:
                    known[net] = self.number(("leaf",) + leaf)
                    stack.pop()
                    continue
                instance, pin = netlist.driver[net]
                cell = netlist.cell(instance)
                used, table, mask, classes = self.master(cell, pin)
                inputs = []
                for input_pin in used:
                    source = netlist.instances[instance].get(input_pin)
                    if source is None:
                        raise EcoError("%s: input %s of %s is open" % (netlist.path, input_pin, instance))
                    inputs.append(source)
                missing = [source for source in inputs if source not in known]
                if missing:
                    if len(stack) > 200000:
                        raise EcoError("%s: a loop through %s" % (netlist.path, instance))
                    stack.extend(missing)
                    continue
                stack.pop()
                numbers = [known[source] for source in inputs]
                if len(used) == 1 and table == 0b10:
                    known[net] = numbers[0]
                elif len(used) == 1 and table == 0b01:
                    if numbers[0] in self.inverse:
                        known[net] = self.inverse[numbers[0]]
                    else:
                        value = self.number(("not", numbers[0]))
                        self.inverse[value] = numbers[0]
                        known[net] = value
                else:
                    ordered = list(numbers)
                    for group in set(classes):
                        places = [index for index, member in enumerate(classes) if member == group]
                        values = sorted(numbers[index] for index in places)
                        for place, value in zip(places, values):
                            ordered[place] = value
                    known[net] = self.number(("gate", len(used), table, tuple(ordered)))
        return known


def truth_table_order(used, code, order):
    size = 1 << len(used)
    mask = (1 << size) - 1
    position = {pin: index for index, pin in enumerate(order)}
    columns = []
    for pin in used:
        variable = position[pin]
        column = 0
        for row in range(size):
            if row >> variable & 1:
                column |= 1 << row
        columns.append(column)
    return code(*columns, mask)


# RANDOM SIMULATION
# Every leaf gets the same random vector in both netlists. A point whose vectors differ has changed, with the
# vector as its witness, and only points that agree here and differ in structure go to the solver.
def simulate(design, nets, width=SIMULATION_BITS):
    netlist = design.netlist
    mask = (1 << width) - 1
    values = {}
    for start in nets:
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            leaf = design.leaf(net)
            if leaf is not None:
                if leaf[0] == "const":
                    values[net] = mask if leaf[1] else 0
                else:
                    values[net] = random.Random(leaf_label(leaf)).getrandbits(width)
                stack.pop()
                continue
            instance, pin = netlist.driver[net]
            used, code, _ = netlist.cell(instance).evaluators[pin]
            inputs = [netlist.instances[instance][input_pin] for input_pin in used]
            missing = [source for source in inputs if source not in values]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            values[net] = code(*[values[source] for source in inputs], mask)
    return values


def leaf_label(leaf):
    return "/".join(str(part) for part in leaf)


# SOLVER
# The undecided points of both netlists are written as two modules of assigns over shared inputs, joined into one
# miter whose outputs are the pairs' differences. SAT sweeping in ABC merges every node pair that it proves equal,
# so that an output it leaves at constant 0 is proved equal, and any other output is not proved.
def cone_module(design, module, points, inputs, prefix):
    netlist = design.netlist
    lines = ["module %s (%s);" % (module, ", ".join(["input %s" % name for name in inputs.values()]
                                                     + ["output o%d" % number for number in range(len(points))]))]
    names = {}
    counter = [0]

    def name_of(net):
        if net not in names:
            names[net] = "%s%d" % (prefix, counter[0])
            counter[0] += 1
        return names[net]

    done = set()
    for start in points:
        stack = [start]
        while stack:
            net = stack.pop()
            if net in done:
                continue
            done.add(net)
            leaf = design.leaf(net)
            if leaf is not None:
                value = ("1'b%d" % leaf[1]) if leaf[0] == "const" else inputs[leaf_label(leaf)]
                lines.append("  wire %s = %s;" % (name_of(net), value))
                continue
            instance, pin = netlist.driver[net]
            used, code, expression = netlist.cell(instance).evaluators[pin]
            for input_pin in used:
                source = netlist.instances[instance][input_pin]
                expression = re.sub(r"\bp_%s\b" % input_pin, name_of(source), expression)
                stack.append(source)
            expression = re.sub(r"\bm\b", "1'b1", expression)
            lines.append("  wire %s = %s;" % (name_of(net), expression))
    for number, net in enumerate(points):
        lines.append("  assign o%d = %s;" % (number, name_of(net)))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def prove(pairs, new, old, work, timeout):
    """Each pair (new net, old net): True where proved equal, False where it always differs, None otherwise."""
    if not pairs:
        return []
    labels = sorted(set(cone_leaves(new, [pair[0] for pair in pairs])) | set(cone_leaves(old, [pair[1] for pair in pairs])))
    inputs = {label: "i%d" % number for number, label in enumerate(labels)}
    path = os.path.join(work, "cones.v")
    count = len(pairs)
    with open(path, "w") as stream:
        stream.write(cone_module(new, "gold", [pair[0] for pair in pairs], inputs, "a"))
        stream.write(cone_module(old, "gate", [pair[1] for pair in pairs], inputs, "b"))
        names = list(inputs.values())
        stream.write("module miter (%s);\n" % ", ".join(["input %s" % name for name in names]
                                                        + ["output x%d" % number for number in range(count)]))
        stream.write("  wire [%d:0] gold_out, gate_out;\n" % (count - 1))
        shared = ", ".join(".%s(%s)" % (name, name) for name in names)
        for module in ("gold", "gate"):
            outputs = ", ".join(".o%d(%s_out[%d])" % (number, module, number) for number in range(count))
            stream.write("  %s u_%s (%s);\n" % (module, module, ", ".join(part for part in (shared, outputs) if part)))
        for number in range(count):
            stream.write("  assign x%d = gold_out[%d] ^ gate_out[%d];\n" % (number, number, number))
        stream.write("endmodule\n")
    miter = os.path.join(work, "miter.aig")
    swept = os.path.join(work, "swept.aig")
    for output in (miter, swept):
        if os.path.exists(output):
            os.remove(output)
    script = "read_verilog %s; hierarchy -top miter; flatten; aigmap; opt_clean; write_aiger -map %s.map %s" % (
        path, miter, miter)
    try:
        with open(os.path.join(work, "miter.log"), "w") as stream:
            subprocess.run(["yosys", "-p", script], stdout=stream, stderr=subprocess.STDOUT, timeout=timeout,
                           env=dict(os.environ, TMPDIR="/tmp"))
        with open(os.path.join(work, "sweep.log"), "w") as stream:
            subprocess.run(["yosys-abc", "-c", "&r %s; &ps; &fraig; &ps; &w %s; &sat -a -v -C 1000000" % (miter, swept)],
                           stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return [None] * count
    if not os.path.exists(swept):
        return [None] * count
    order = {}
    with open(miter + ".map") as stream:
        for line in stream:
            fields = line.split()
            if fields and fields[0] == "output":
                order[int(fields[1])] = int(fields[3][1:])
    with open(swept, "rb") as stream:
        data = stream.read()
    lines = data.split(b"\n")
    header = lines[0].split()
    if header[0] != b"aig" or int(header[4]) != count or len(order) != count:
        raise EcoError("the swept miter has %s outputs, not %d" % (header[4].decode(), count))
    # The solver then runs on every output left: with no call undecided, each of them has a witness.
    with open(os.path.join(work, "sweep.log")) as stream:
        undecided = re.search(r"Undef calls\s+(\d+)", stream.read())
    settled = undecided is not None and int(undecided.group(1)) == 0
    latches = int(header[3])
    results = [None] * count
    for index, line in enumerate(lines[1 + latches:1 + latches + count]):
        literal = int(line.split()[0])
        results[order[index]] = True if literal == 0 else False if literal == 1 or settled else None
    return results


def cone_leaves(design, nets):
    netlist = design.netlist
    leaves = {}
    done = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in done:
            continue
        done.add(net)
        leaf = design.leaf(net)
        if leaf is not None:
            if leaf[0] != "const":
                leaves[leaf_label(leaf)] = leaf
            continue
        instance, pin = netlist.driver[net]
        used = netlist.cell(instance).evaluators[pin][0]
        stack.extend(netlist.instances[instance][input_pin] for input_pin in used)
    return leaves


# PORT INPUTS OF THE LAYOUT
# A port reaches the logic through input buffers (and hold buffers); new loads go where the chain ends.
def buffered_input(netlist, bit):
    net = bit
    for _ in range(16):
        loads = netlist.loads.get(net, [])
        if len(loads) != 1 or loads[0][0] == "PORT":
            return net
        instance, pin = loads[0]
        cell = netlist.cell(instance)
        if cell.kind != "logic" or len(cell.outputs()) != 1:
            return net
        output = cell.outputs()[0]
        used, code, _ = cell.evaluators[output]
        if len(used) != 1 or truth_table(used, code)[0] != 0b10 or output not in netlist.instances[instance]:
            return net
        net = netlist.instances[instance][output]
    return net


def through_buffer(netlist, net):
    driver = netlist.driver.get(net)
    if driver is None or driver[0] == "PORT":
        return net
    cell = netlist.cell(driver[0])
    if cell.kind != "logic":
        return net
    used, code, _ = cell.evaluators[driver[1]]
    if len(used) == 1 and truth_table(used, code)[0] == 0b10:
        return netlist.instances[driver[0]][used[0]]
    return net


def past_buffers(netlist, net):
    for _ in range(64):
        following = through_buffer(netlist, net)
        if following == net:
            return net
        net = following
    raise EcoError("net %s runs through more than 64 buffers" % net)


def cone_nets(design, root):
    """The nets past buffers from a net down to its leaves, leaves left out."""
    netlist = design.netlist
    nets = []
    seen = set()
    stack = [past_buffers(netlist, root)]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if design.leaf(net) is not None:
            continue
        nets.append(net)
        instance, _ = netlist.driver[net]
        pins = netlist.instances[instance]
        stack.extend(past_buffers(netlist, pins[pin]) for pin in netlist.cell(instance).inputs() if pin in pins)
    return nets


def computable(design, nets):
    """Whether each net's cone ends at registers, ports, macros and constants only, without a loop."""
    netlist = design.netlist
    state = {}
    for start in nets:
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            instance, pin = netlist.driver.get(net, (None, None))
            if expanded:
                used = netlist.cell(instance).evaluators[pin][0]
                state[net] = all(state.get(netlist.instances[instance][input_pin]) for input_pin in used)
                continue
            if net in state:
                continue
            try:
                leaf = design.leaf(net)
            except EcoError:
                state[net] = False
                continue
            if leaf is not None:
                state[net] = True
                continue
            used = netlist.cell(instance).evaluators[pin][0]
            if any(input_pin not in netlist.instances[instance] for input_pin in used):
                state[net] = False
                continue
            state[net] = None
            stack.append((net, True))
            stack.extend((netlist.instances[instance][input_pin], False) for input_pin in used
                         if netlist.instances[instance][input_pin] not in state)
    return state


# PLACEMENT
def read_places(path):
    """Instance origins of a placed DEF, in microns."""
    places = {}
    units = 1000.0
    component = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\b(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    statement = ""
    with open(path) as stream:
        for line in stream:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            match = component.match(statement.replace("\n", " "))
            statement = ""
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                places[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    if not places:
        raise EcoError("%s places no component" % path)
    return places


def centroid(places):
    places = [place for place in places if place is not None]
    if not places:
        return None
    return (sum(place[0] for place in places) / len(places), sum(place[1] for place in places) / len(places))


def buffer_master(netlist, net):
    """The master of the buffer that drives a net, or None where no buffer does."""
    if past_buffers(netlist, net) == net:
        return None
    return netlist.masters[netlist.driver[net][0]]


def unit_of(name):
    first = re.sub(r"\$.*$", "", name).split(".")[0]
    return first[2:] if first.startswith("u_") and "." in name else "top"


# CLOCK TREE AND SCAN ENABLE TREE
def fanout_tree(netlist, roots):
    """Buffers and inverters reached from the roots, through single-input cells."""
    cells = set()
    stack = list(roots)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            if instance == "PORT":
                continue
            cell = netlist.cell(instance)
            if cell.kind != "logic" or len(cell.inputs()) != 1:
                continue
            cells.add(instance)
            for output in cell.outputs():
                if output in netlist.instances[instance]:
                    stack.append(netlist.instances[instance][output])
    return cells


# THE EDIT
class Edit:
    def __init__(self, old, new, args):
        self.old = old
        self.new = new
        self.args = args
        self.log = []
        self.times = collections.OrderedDict()

    def say(self, text):
        print("eco2: %s" % text, flush=True)
        self.log.append(text)

    def timed(self, label, start):
        self.times[label] = time.time() - start

    # NAMES AND CLOCKS
    def check_names(self):
        old, new = self.old, self.new
        missing = sorted(set(old.registers) - set(new.registers))
        gates_missing = sorted(set(old.clock_gates) - set(new.clock_gates))
        boxes_missing = sorted(set(old.boxes) ^ set(new.boxes))
        ports_old = set(old.netlist.port_bits)
        ports_new = set(new.netlist.port_bits)
        faults = []
        if missing:
            faults.append("%d registers of the start netlist are missing from the new one: %s" % (
                len(missing), ", ".join(missing[:20])))
        if gates_missing:
            faults.append("%d clock gates of the start netlist are missing from the new one: %s" % (
                len(gates_missing), ", ".join(gates_missing[:20])))
        if boxes_missing:
            faults.append("the macros differ: %s" % ", ".join(boxes_missing))
        if ports_old != ports_new:
            faults.append("the ports differ: %s" % ", ".join(sorted(ports_old ^ ports_new)[:20]))
        self.missing = missing
        if faults:
            raise EcoError("; ".join(faults))

    def check_clocks(self):
        old, new = self.old, self.new
        faults = []
        self.clock_of = {}
        for name in sorted(new.registers):
            clock = new.netlist.instances[name].get("CLK")
            source = new.clock_source(clock)
            self.clock_of[name] = source
            if name in old.registers:
                other = old.clock_source(old.netlist.instances[name].get("CLK"))
                if other != source:
                    faults.append("%s is clocked by %s in the start netlist and by %s in the new one" % (
                        name, describe(other), describe(source)))
        for name in sorted(new.clock_gates):
            source = new.clock_source(new.netlist.instances[name].get("CLK"))
            self.clock_of[name] = source
            if name in old.clock_gates:
                other = old.clock_source(old.netlist.instances[name].get("CLK"))
                if other != source:
                    faults.append("clock gate %s runs from %s in the start netlist and from %s in the new one" % (
                        name, describe(other), describe(source)))
        for name in sorted(new.boxes):
            for pin in sorted(pin for pin in new.netlist.instances[name] if pin in ("clk", "CLK")):
                source = new.clock_source(new.netlist.instances[name][pin])
                other = old.clock_source(old.netlist.instances[name][pin])
                if other != source:
                    faults.append("macro %s/%s is clocked by %s in the start netlist and by %s in the new one" % (
                        name, pin, describe(other), describe(source)))
        for name, (source, inversions) in self.clock_of.items():
            if source[0] == "gate" and source[1] not in new.clock_gates:
                faults.append("%s is clocked by %s, which is no clock gate of the design" % (name, source[1]))
            elif source[0] not in ("gate", "port") or inversions:
                faults.append("%s is clocked by %s with %d inversions" % (name, describe((source, inversions)), inversions))
        if faults:
            raise EcoError("clock structure: " + "; ".join(faults[:20]) + (" and %d more" % (len(faults) - 20)
                                                                        if len(faults) > 20 else ""))

    # CHANGED POINTS
    def points(self):
        old, new = self.old, self.new
        points = []
        for name in sorted(new.registers):
            d = new.netlist.instances[name].get("D")
            if d is None:
                raise EcoError("register %s of the new netlist has no D" % name)
            if name in old.registers:
                points.append({"name": name, "kind": "register", "new": d,
                               "old": old.netlist.instances[name].get("D"), "instance": name, "pin": "D"})
            else:
                points.append({"name": name, "kind": "register", "new": d, "old": None, "reason": "new"})
        for name in sorted(new.clock_gates):
            enable = new.netlist.instances[name].get("ENA")
            if name in old.clock_gates:
                points.append({"name": name, "kind": "clock_gate", "new": enable,
                               "old": old.netlist.instances[name].get("ENA"), "instance": name, "pin": "ENA"})
            else:
                points.append({"name": name, "kind": "clock_gate", "new": enable, "old": None, "reason": "new"})
        for bit in sorted(new.netlist.port_bits):
            if new.netlist.port_bits[bit] != "output" or bit.split("[")[0] in SCAN_OUTPUTS:
                continue
            points.append({"name": bit, "kind": "output", "new": bit, "old": bit})
        for name in sorted(new.boxes):
            cell = new.netlist.cell(name)
            for pin in sorted(new.netlist.instances[name]):
                if cell.directions[pin.split("[")[0]] == "input" and pin not in ("clk", "CLK"):
                    points.append({"name": "%s/%s" % (name, pin), "kind": "macro_pin", "instance": name, "pin": pin,
                                   "new": new.netlist.instances[name][pin],
                                   "old": old.netlist.instances[name].get(pin)})
        return points

    def compare(self, points):
        old, new = self.old, self.new
        start = time.time()
        structure = self.structure = Structure()
        new_keys = structure.keys(new, [point["new"] for point in points])
        old_keys = structure.keys(old, [point["old"] for point in points if point["old"] is not None])
        self.timed("structure", start)
        undecided = []
        for point in points:
            if point.get("reason"):
                point["proof"] = "absent from the start netlist"
                continue
            if point["old"] is None:
                point["reason"] = "changed"
                point["proof"] = "the start netlist leaves the pin open"
            elif new_keys[point["new"]] == old_keys[point["old"]]:
                point["proof"] = "structure"
            else:
                undecided.append(point)
        self.say("%d points, %d equal in structure, %d new, %d to simulate" % (
            len(points), sum(1 for point in points if point.get("proof") == "structure"),
            sum(1 for point in points if point.get("reason") == "new"), len(undecided)))

        start = time.time()
        new_values = simulate(new, [point["new"] for point in undecided])
        old_values = simulate(old, [point["old"] for point in undecided])
        self.timed("simulation", start)
        pending = []
        for point in undecided:
            difference = new_values[point["new"]] ^ old_values[point["old"]]
            if difference:
                point["reason"] = "changed"
                point["proof"] = "simulation"
                point["witness"] = (difference & -difference).bit_length() - 1
            else:
                pending.append(point)
        self.say("%d points differ in simulation, %d go to the solver" % (
            sum(1 for point in undecided if point.get("proof") == "simulation"), len(pending)))

        start = time.time()
        results = prove([(point["new"], point["old"]) for point in pending], new, old, self.args.work,
                        self.args.solver_timeout)
        self.timed("solver", start)
        for point, result in zip(pending, results):
            if result is True:
                point["proof"] = "solver"
            elif result is False:
                point["reason"] = "changed"
                point["proof"] = "solver"
            else:
                point["reason"] = "changed"
                point["proof"] = "undecided, copied"
        changed = [point for point in points if point.get("reason")]
        self.say("%d changed points: %s" % (len(changed), ", ".join(
            "%s (%s)" % (point["name"], point["reason"]) for point in changed[:40])))
        return changed

    # PLACES OF THE CHANGED POINTS
    # A point's new loads are expected at its register, gate, macro or output buffer. A new register or clock gate
    # is expected near the start cells that its cone reads.
    def point_places(self, changed):
        for point in changed:
            if point["kind"] == "output":
                point["place"] = self.places.get(self.port_driver(point["name"])[0])
            elif point.get("instance"):
                point["place"] = self.places.get(point["instance"])
            else:
                leaves = cone_leaves(self.new, [point["new"]]).values()
                point["place"] = centroid([self.leaf_place(leaf) for leaf in leaves])

    def leaf_place(self, leaf):
        if leaf[0] in ("reg", "box"):
            return self.places.get(leaf[1])
        if leaf[0] == "pi":
            driver = self.old.netlist.driver.get(buffered_input(self.old.netlist, leaf[1]))
            return self.places.get(driver[0]) if driver else None
        return None

    # CANDIDATE START NETS
    # Spare cells, tie cells, hold buffers, the scan path, the clock tree and the ports are never reused: their
    # nets are left out of the candidates altogether.
    def start_candidates(self):
        netlist = self.old.netlist
        clock_roots = [bit for bit in netlist.port_bits if bit == "clk"]
        clock_roots += [netlist.instances[name]["GCLK"] for name in self.old.clock_gates
                        if "GCLK" in netlist.instances[name]]
        clock_cells = fanout_tree(netlist, clock_roots)
        scan_cells = fanout_tree(netlist, [bit for bit in netlist.port_bits if bit == "scan_en"])
        scan_nets = set()
        ends = [pins["SI"] for pins in netlist.instances.values() if "SI" in pins]
        ends += [bit for bit in netlist.port_bits if bit.split("[")[0] in SCAN_OUTPUTS]
        for net in ends:
            for _ in range(64):
                scan_nets.add(net)
                driver = netlist.driver.get(net)
                if driver is None or driver[0] == "PORT":
                    break
                cell = netlist.cell(driver[0])
                if cell.kind != "logic" or len(cell.inputs()) != 1:
                    break
                net = netlist.instances[driver[0]].get(cell.inputs()[0])
                if net is None:
                    break
        causes = collections.Counter()
        candidates = []
        for net, (instance, pin) in netlist.driver.items():
            if instance == "PORT":
                continue
            cell = netlist.cell(instance)
            if cell.kind != "logic":
                continue
            if not cell.evaluators[pin][0] or cell.name.startswith("TIE"):
                causes["tie cells"] += 1
            elif instance.startswith("spare_"):
                causes["spare cells"] += 1
            elif cell.name.startswith("HB") or instance.startswith("hold"):
                causes["hold buffers"] += 1
            elif net in scan_nets or "scan" in net.lower() or instance in scan_cells:
                causes["scan path and scan enable"] += 1
            elif instance in clock_cells:
                causes["clock tree"] += 1
            elif net in netlist.port_bits:
                causes["output ports"] += 1
            else:
                candidates.append(net)
        state = computable(self.old, candidates)
        usable = sorted(net for net in candidates if state[net])
        if len(usable) < len(candidates):
            causes["cones through clock gates, latches or loops"] = len(candidates) - len(usable)
        return usable, causes

    def rank(self, nets, target):
        """Start nets in order of choice: of those near the nearest driver the strongest first, then the rest."""
        netlist = self.old.netlist

        def distance(net):
            if target is None:
                return 0.0
            place = self.places.get(netlist.driver[net][0])
            if place is None:
                return float("inf")
            return abs(place[0] - target[0]) + abs(place[1] - target[1])

        distances = {net: distance(net) for net in nets}
        nearest = min(distances.values())

        def order(net):
            near = distances[net] <= nearest + NEAR_MICRONS
            strength = drive_strength(netlist.masters[netlist.driver[net][0]])
            return (not near, -strength if near else 0.0, distances[net], net)

        return sorted(nets, key=order)

    # EQUAL NETS
    # Every net of the changed cones is looked up among the candidates: by structure, which is a proof in itself,
    # then by its simulation vector, whose matches the solver must prove. Only a proved pair becomes a cut.
    def equal_nets(self, changed):
        old, new = self.old, self.new
        self.cuts = {}
        self.cone_points = collections.defaultdict(list)
        self.equal_counts = collections.Counter()
        self.left_out = collections.Counter()
        if not changed:
            return
        start = time.time()
        self.candidates, self.left_out = self.start_candidates()
        for point in changed:
            point["cone_nets"] = cone_nets(new, point["new"])
            for net in point["cone_nets"]:
                self.cone_points[net].append(point)
        nets = sorted(self.cone_points)
        self.new_keys = self.structure.keys(new, nets)
        old_keys = self.structure.keys(old, self.candidates)
        by_key = collections.defaultdict(list)
        for net in self.candidates:
            by_key[old_keys[net]].append(net)
        self.new_values = simulate(new, nets)
        self.old_values = simulate(old, self.candidates)
        by_signature = collections.defaultdict(list)
        for net in self.candidates:
            by_signature[self.old_values[net]].append(net)
        self.targets = {net: centroid([point["place"] for point in self.cone_points[net]]) for net in nets}
        self.timed("equal nets", start)

        start = time.time()
        choices = {}
        pairs = []
        for net in nets:
            structural = set(by_key.get(self.new_keys[net], ()))
            similar = [other for other in by_signature.get(self.new_values[net], ()) if other not in structural]
            if not structural and not similar:
                continue
            self.equal_counts["with a structural equal" if structural else "with a simulation match only"] += 1
            ranked = self.rank(sorted(structural) + similar, self.targets[net])
            chosen = []
            for other in ranked:
                chosen.append(other)
                if other in structural or len(chosen) >= PROOFS_PER_NET:
                    break
            if structural and not any(other in structural for other in chosen):
                chosen.append(next(other for other in ranked if other in structural))
            choices[net] = (chosen, structural, len(ranked))
            pairs += [(net, other) for other in chosen if other not in structural]
        results = prove(pairs, new, old, self.work("cuts"), self.args.solver_timeout)
        proved = {pair for pair, result in zip(pairs, results) if result is True}
        self.equal_counts["pairs to the solver"] = len(pairs)
        self.equal_counts["pairs proved"] = len(proved)
        self.equal_counts["pairs refuted"] = sum(1 for result in results if result is False)
        self.equal_counts["pairs undecided"] = sum(1 for result in results if result is None)
        for net, (chosen, structural, count) in choices.items():
            for other in chosen:
                if other in structural or (net, other) in proved:
                    proof = "structure" if other in structural else "solver"
                    self.cuts[net] = {"net": other, "proof": proof, "candidates": count}
                    self.equal_counts["equal by %s" % proof] += 1
                    break
        self.equal_counts["nets of the changed cones"] = len(nets)
        self.timed("cut solver", start)
        self.say("%d nets in the changed cones, %d with an equal start net (%d by structure, %d by the solver of %d "
                 "pairs)" % (len(nets), len(self.cuts), self.equal_counts["equal by structure"],
                             self.equal_counts["equal by solver"], len(pairs)))

    # FORCED CUTS
    # A cut named on the command line is taken without proof, so that the cut check can be seen to refuse it.
    # "auto" pairs the first changed cone's top net with the nearest candidate that simulation tells apart from it.
    def force_cuts(self, changed):
        for text in self.args.force_cut or []:
            if text == "auto":
                roots = [point["cone_nets"][0] for point in changed if point.get("cone_nets")]
                if not roots:
                    raise EcoError("no changed cone to force a cut into")
                net = roots[0]
                ranked = self.rank(self.candidates, self.targets[net])
                other = next((other for other in ranked if self.old_values[other] != self.new_values[net]), None)
                if other is None:
                    raise EcoError("no candidate differs from %s in simulation" % net)
            else:
                net, _, other = text.partition("=")
                if not other:
                    raise EcoError("a forced cut reads NEWNET=OLDNET, not %s" % text)
                if net not in self.cone_points:
                    raise EcoError("the forced cut's net %s is in no changed cone" % net)
                if other not in self.old.netlist.driver:
                    raise EcoError("the forced cut's net %s is no driven net of the start netlist" % other)
            self.say("cut %s = %s forced, without proof" % (net, other))
            self.cuts[net] = {"net": other, "proof": "forced", "candidates": 0}

    def new_net(self):
        name = "eco2_net_%d" % len(self.new_nets)
        self.new_nets.append(name)
        return name

    def new_instance(self, unit):
        name = "eco2_%s_%d" % (unit, self.unit_counters[unit])
        self.unit_counters[unit] += 1
        return name

    # CONE COPY
    # Each changed point's cone is copied from the new netlist down to its leaves or to a cut, where the equal start
    # net is read instead. Buffers of the new netlist are not copied: they only drive its own fanout, which the copy
    # does not have; a reused net's new loads are buffered below the cut, and the layout step buffers the new nets
    # as it needs. The start netlist's port buffers stay.
    def copy(self, changed):
        old, new = self.old, self.new
        self.new_cells = []
        self.new_nets = []
        self.connects = []
        self.flops = []
        self.gates = []
        self.unit_counters = collections.Counter()
        self.load_via = {}
        self.ties = {}
        copied = {}
        mapped = {}
        taken = {}
        flop_outputs = {}
        cut_nets = {net: cut["net"] for net, cut in self.cuts.items()}

        new_registers = {point["name"] for point in changed if point["kind"] == "register" and point["reason"] == "new"}
        for name in sorted(new_registers):
            flop_outputs[name] = None

        def old_pin_net(instance, pin):
            net = old.netlist.instances[instance].get(pin)
            if net is None:
                net = self.new_net()
                self.connects.append({"instance": instance, "pin": pin, "from": None, "to": net})
                old.netlist.instances[instance][pin] = net
                old.netlist.driver[net] = (instance, pin)
            return net

        def map_leaf(leaf, unit):
            kind = leaf[0]
            if kind == "pi":
                return buffered_input(old.netlist, leaf[1])
            if kind == "reg":
                if leaf[1] in new_registers:
                    if flop_outputs[leaf[1]] is None:
                        flop_outputs[leaf[1]] = self.new_net()
                    return flop_outputs[leaf[1]]
                if leaf[2] != "QN":
                    raise EcoError("the cone reads %s/%s, and only QN is mapped" % (leaf[1], leaf[2]))
                return old_pin_net(leaf[1], "QN")
            if kind == "box":
                return old_pin_net(leaf[1], leaf[2])
            if kind == "const":
                if (unit, leaf[1]) not in self.ties:
                    master = TIE_MASTERS[leaf[1]]
                    cell = new.netlist.cells[master]
                    net = self.new_net()
                    self.ties[(unit, leaf[1])] = net
                    self.new_cells.append({"name": self.new_instance(unit), "master": master, "unit": unit,
                                           "pins": {cell.outputs()[0]: net},
                                           "cause": "tie cell for constant %d in unit %s" % (leaf[1], unit)})
                return self.ties[(unit, leaf[1])]
            raise EcoError("cannot map the cone input %s" % (leaf,))

        # Cells of each cone, in the order the points come, so that a shared cell takes the first point's unit
        for point in changed:
            point["via"] = buffer_master(new.netlist, point["new"])
            point["new"] = past_buffers(new.netlist, point["new"])
            unit = point_unit(point, new)
            point["unit"] = unit
            cone = set()
            stack = [point["new"]]
            seen = set()
            while stack:
                net = past_buffers(new.netlist, stack.pop())
                if net in seen:
                    continue
                seen.add(net)
                if new.leaf(net) is not None:
                    continue
                if net in cut_nets:
                    taken[net] = cut_nets[net]
                    continue
                instance, pin = new.netlist.driver[net]
                cone.add(instance)
                cell = new.netlist.cell(instance)
                stack.extend(new.netlist.instances[instance][input_pin] for input_pin in cell.inputs()
                             if input_pin in new.netlist.instances[instance])
            point["cone"] = sorted(cone)
            for instance in point["cone"]:
                if instance not in copied:
                    copied[instance] = {"unit": unit}
        mapped.update(taken)

        needed = set()
        for point in changed:
            for instance in point["cone"]:
                cell = new.netlist.cell(instance)
                for pin, net in new.netlist.instances[instance].items():
                    if cell.directions[pin.split("[")[0]] == "input":
                        needed.add(past_buffers(new.netlist, net))
            needed.add(point["new"])

        def resolve(net, unit):
            net = past_buffers(new.netlist, net)
            if net in mapped:
                return mapped[net]
            leaf = new.leaf(net)
            if leaf is None:
                raise EcoError("net %s of the new netlist is outside every copied cone" % net)
            if leaf[0] == "const":
                return map_leaf(leaf, unit)
            mapped[net] = map_leaf(leaf, unit)
            return mapped[net]

        order = []
        for point in changed:
            for instance in point["cone"]:
                if "name" not in copied[instance]:
                    copied[instance]["name"] = self.new_instance(copied[instance]["unit"])
                    order.append(instance)
        # An output of a copied cell that is also a cut stays open on the copy, as the start net serves its loads.
        copied_outputs = set()
        for instance in order:
            cell = new.netlist.cell(instance)
            for pin in cell.outputs():
                net = new.netlist.instances[instance].get(pin)
                if net is not None and net in needed and net not in taken:
                    mapped[net] = self.new_net()
                    copied_outputs.add(net)
        for instance in order:
            entry = copied[instance]
            cell = new.netlist.cell(instance)
            pins = {}
            for pin, net in sorted(new.netlist.instances[instance].items(), key=lambda item: pin_order(cell, item[0])):
                direction = cell.directions[pin.split("[")[0]]
                if direction == "input":
                    pins[pin] = resolve(net, entry["unit"])
                    self.load_via[(entry["name"], pin)] = buffer_master(new.netlist, net)
                elif net in copied_outputs:
                    pins[pin] = mapped[net]
            self.new_cells.append({"name": entry["name"], "master": new.netlist.masters[instance],
                                   "unit": entry["unit"], "pins": pins, "source": instance})

        # NEW REGISTERS, NEW CLOCK GATES, RECONNECTIONS
        for point in changed:
            target = resolve(point["new"], point["unit"])
            point["net"] = target
            if point["kind"] == "register" and point["reason"] == "new":
                pins = {"D": target}
                if flop_outputs.get(point["name"]):
                    pins["QN"] = flop_outputs[point["name"]]
                source, _ = self.clock_of[point["name"]]
                self.flops.append({"name": point["name"], "master": new.netlist.masters[point["name"]],
                                   "unit": point["unit"], "pins": pins,
                                   "clock": {"gate": source[1] if source[0] == "gate" else None}})
                self.load_via[(point["name"], "D")] = point["via"]
            elif point["kind"] == "clock_gate" and point["reason"] == "new":
                source, _ = self.clock_of[point["name"]]
                self.gates.append({"name": point["name"], "master": new.netlist.masters[point["name"]],
                                   "unit": point["unit"], "pins": {"ENA": target},
                                   "clock": {"gate": source[1] if source[0] == "gate" else None}})
                self.load_via[(point["name"], "ENA")] = point["via"]
            else:
                if point["kind"] == "output":
                    instance, pin = self.port_driver(point["name"])
                else:
                    instance, pin = point["instance"], point["pin"]
                self.reconnect(instance, pin, target)
                self.load_via[(instance, pin)] = point["via"]
        self.mapped = mapped
        self.copied = copied
        self.taken = taken

    # CUT CHECK
    # Every cut taken is checked again on its own, whatever found it: its structure must match, or simulation and
    # the solver must find both nets equal. One that does not stand stops the edit.
    def check_cuts(self):
        old, new = self.old, self.new
        start = time.time()
        faults = []
        pairs = sorted(self.taken.items())
        state = computable(old, [pair[1] for pair in pairs])
        good = [pair for pair in pairs if state[pair[1]]]
        faults += ["%s = %s (the start net's cone is not made of registers, ports and macros)" % pair
                   for pair in pairs if not state[pair[1]]]
        new_keys = self.structure.keys(new, [pair[0] for pair in good])
        old_keys = self.structure.keys(old, [pair[1] for pair in good])
        pending = [pair for pair in good if new_keys[pair[0]] != old_keys[pair[1]]]
        new_values = simulate(new, [pair[0] for pair in pending])
        old_values = simulate(old, [pair[1] for pair in pending])
        proving = []
        for pair in pending:
            if new_values[pair[0]] != old_values[pair[1]]:
                faults.append("%s = %s (simulation tells them apart)" % pair)
            else:
                proving.append(pair)
        results = prove(proving, new, old, self.work("check"), self.args.solver_timeout)
        for pair, result in zip(proving, results):
            if result is not True:
                faults.append("%s = %s (%s)" % (pair + ("the solver refutes it" if result is False
                                                        else "the solver does not prove it",)))
        self.checked = {"structure": len(good) - len(pending), "solver": len(proving)}
        self.timed("cut check", start)
        if faults:
            raise EcoError("%d of %d cuts do not stand: %s" % (len(faults), len(pairs), "; ".join(faults[:10])))
        self.say("%d cuts checked again: %d by structure, %d by the solver" % (
            len(pairs), self.checked["structure"], self.checked["solver"]))

    # BUFFERS BELOW THE CUT
    # The structural keys pass buffers through, so a cut reads the start net above the buffers that synthesis put
    # before the new loads. Where the reused net's fanout after the edit passes its driver's limit, its new loads
    # move behind one buffer of the family that synthesis used there.
    def new_loads(self):
        """Per reused start net: (holder, key, synthesis's buffer master or None, unit) for each new load."""
        reused = set(self.taken.values())
        loads = collections.defaultdict(list)
        for cell in self.new_cells:
            master = self.new.netlist.cells[cell["master"]]
            for pin, net in cell["pins"].items():
                if net in reused and master.directions[pin.split("[")[0]] == "input":
                    loads[net].append((cell["pins"], pin, self.load_via.get((cell["name"], pin)), cell["unit"]))
        for flop in self.flops:
            if flop["pins"]["D"] in reused:
                loads[flop["pins"]["D"]].append((flop["pins"], "D", self.load_via.get((flop["name"], "D")),
                                                 flop["unit"]))
        for gate in self.gates:
            if gate["pins"]["ENA"] in reused:
                loads[gate["pins"]["ENA"]].append((gate["pins"], "ENA", self.load_via.get((gate["name"], "ENA")),
                                                   gate["unit"]))
        for connect in self.connects:
            if connect["to"] in reused:
                loads[connect["to"]].append((connect, "to", self.load_via.get((connect["instance"], connect["pin"])),
                                             unit_of(connect["instance"])))
        return loads

    def buffer_cuts(self):
        netlist = self.old.netlist
        loads = self.new_loads()
        proofs = {start_net: self.cuts[net]["proof"] for net, start_net in self.taken.items()}
        self.reused = []
        for net in sorted(loads):
            instance = netlist.driver[net][0]
            master = netlist.masters[instance]
            after = len(self.final_loads.get(net, ()))
            limit = max(1, int(FANOUT_PER_DRIVE * drive_strength(master)))
            entry = {"net": net, "driver": instance, "master": master, "fanout_before": len(netlist.loads.get(net, [])),
                     "fanout_after": after, "new_loads": len(loads[net]), "buffered": False, "buffer": None,
                     "proof": proofs[net]}
            # A single new load gains nothing behind a buffer, which would load the net as much.
            if after > limit and len(loads[net]) > 1:
                vias = collections.Counter(via for _, _, via, _ in loads[net] if via)
                synthesis = vias.most_common(1)[0][0] if vias else None
                buffer = self.buffer_for(synthesis or DEFAULT_CUT_BUFFER, len(loads[net]))
                cell = self.new.netlist.cells[buffer]
                unit = collections.Counter(load[3] for load in loads[net]).most_common(1)[0][0]
                output = self.new_net()
                name = self.new_instance(unit)
                for holder, key, _, _ in loads[net]:
                    holder[key] = output
                self.new_cells.append({"name": name, "master": buffer, "unit": unit,
                                       "pins": {cell.inputs()[0]: net, cell.outputs()[0]: output},
                                       "cause": "buffer below the cut on net %s, %d new loads (synthesis: %s)" % (
                                           net, len(loads[net]), synthesis or "no buffer")})
                entry.update({"buffered": True, "buffer": {"name": name, "master": buffer, "net": output,
                                                           "synthesis": synthesis},
                              "fanout_after": after - len(loads[net]) + 1})
            self.reused.append(entry)

    # Synthesis sized its buffer for the whole fanout of the new netlist, often far more than the patch's new
    # loads, so the copy takes the weakest buffer of its family that keeps those loads within the limit.
    def buffer_for(self, master, loads):
        suffix = master[master.index("_"):]
        family = sorted((drive_strength(name), name) for name, cell in self.new.netlist.cells.items()
                        if re.fullmatch(r"BUFx\d+f?" + re.escape(suffix), name) and cell.kind == "logic")
        fitting = [name for value, name in family if value >= 2 and loads <= FANOUT_PER_DRIVE * value]
        return fitting[0] if fitting else family[-1][1]

    def check_reused(self):
        """A start net read at a cut keeps its driver: the sweep must have left it."""
        removed = set(self.removed)
        lost = [entry["net"] for entry in self.reused
                if entry["driver"] in removed or entry["net"] in self.swept_nets]
        if lost:
            raise EcoError("the sweep removes the drivers of reused start nets: %s" % ", ".join(lost[:20]))

    def estimate_slews(self):
        """Rough transition at each reused net and buffer output, before and after the edit."""
        netlist = self.old.netlist
        masters = {cell["name"]: cell["master"] for cell in self.new_cells}

        def slew(master, pin, pins):
            load = 0.0
            for instance, load_pin in pins:
                if instance == "PORT":
                    continue
                cell = self.new.netlist.cells[masters.get(instance) or netlist.masters[instance]]
                load += cell.capacitance.get(load_pin.split("[")[0], 0.0) + WIRE_CAPACITANCE_PER_LOAD
            value = output_slew(self.new.netlist.cells[master], pin, load)
            return None if value is None else round(value, 1)

        for entry in self.reused:
            pin = netlist.driver[entry["net"]][1]
            entry["slew_before"] = slew(entry["master"], pin, netlist.loads.get(entry["net"], []))
            entry["slew_after"] = slew(entry["master"], pin, self.final_loads.get(entry["net"], ()))
            if entry["buffer"]:
                buffer = self.new.netlist.cells[entry["buffer"]["master"]]
                entry["buffer"]["slew"] = slew(buffer.name, buffer.outputs()[0],
                                               self.final_loads.get(entry["buffer"]["net"], ()))

    def work(self, name):
        path = os.path.join(self.args.work, name)
        os.makedirs(path, exist_ok=True)
        return path

    def port_driver(self, bit):
        """The input pin of the buffer that drives an output port in the start netlist."""
        netlist = self.old.netlist
        driver = netlist.driver.get(bit)
        if driver is None or driver[0] == "PORT":
            raise EcoError("output %s has no driving cell in the start netlist" % bit)
        instance, pin = driver
        cell = netlist.cell(instance)
        used, code, _ = cell.evaluators.get(pin, ([], None, None)) if cell.kind == "logic" else ([], None, None)
        if len(used) != 1 or truth_table(used, code)[0] != 0b10:
            raise EcoError("output %s is driven by %s (%s), which is no buffer, so its pin cannot be moved" % (
                bit, instance, cell.name))
        return instance, used[0]

    def reconnect(self, instance, pin, target):
        current = self.old.netlist.instances[instance].get(pin)
        if current == target:
            self.say("%s/%s is already on %s" % (instance, pin, target))
            return
        self.connects.append({"instance": instance, "pin": pin, "from": current, "to": target})

    # PATCH AGAINST THE TRIAL SYNTHESIS
    # A point's trial count is the cells of its cone in the new netlist, buffers passed, whose output has no equal
    # start net: the logic that truly differs. Each patch cell beyond it carries its cause.
    def trial_counts(self, changed):
        netlist = self.new.netlist
        equal = {net for net, cut in self.cuts.items() if cut["proof"] in ("structure", "solver")}
        cells = {cell["name"]: cell for cell in self.new_cells}
        extras = {}
        for cell in self.new_cells:
            if "cause" in cell:
                master = netlist.cells[cell["master"]]
                extras[cell["pins"][master.outputs()[0]]] = cell
        buffered = {entry["net"]: entry["buffer"]["net"] for entry in self.reused if entry["buffer"]}
        self.trial_cells = set()
        for point in changed:
            trial = {netlist.driver[net][0] for net in point.get("cone_nets", []) if net not in equal}
            self.trial_cells |= trial
            reads = {buffered.get(point["net"], point["net"])}
            for instance in point["cone"]:
                cell = cells[self.copied[instance]["name"]]
                master = netlist.cells[cell["master"]]
                reads |= {net for pin, net in cell["pins"].items() if master.directions[pin.split("[")[0]] == "input"}
            point["extras"] = sorted(extras[net]["name"] for net in reads if net in extras)
            point["trial"] = len(trial)
            point["patch"] = len(point["cone"]) + len(point["extras"])
            point["below_cut"] = len(trial - set(point["cone"]))

    # SWEEP
    def sweep(self):
        netlist = self.old.netlist
        loads = {net: set(pins) for net, pins in netlist.loads.items()}
        for connect in self.connects:
            if connect["from"] is not None:
                loads[connect["from"]].discard((connect["instance"], connect["pin"]))
            loads.setdefault(connect["to"], set()).add((connect["instance"], connect["pin"]))
        for cell in self.new_cells:
            for pin, net in cell["pins"].items():
                if self.new.netlist.cells[cell["master"]].directions[pin.split("[")[0]] == "input":
                    loads.setdefault(net, set()).add((cell["name"], pin))
        for flop in self.flops:
            loads.setdefault(flop["pins"]["D"], set()).add((flop["name"], "D"))
        for gate in self.gates:
            loads.setdefault(gate["pins"]["ENA"], set()).add((gate["name"], "ENA"))

        clock_roots = [bit for bit in netlist.port_bits if bit == "clk"]
        for name in self.old.clock_gates:
            if "GCLK" in netlist.instances[name]:
                clock_roots.append(netlist.instances[name]["GCLK"])
        kept = fanout_tree(netlist, clock_roots) | fanout_tree(netlist, [bit for bit in netlist.port_bits
                                                                         if bit == "scan_en"])
        removed = []
        swept_nets = []
        queue = collections.deque(connect["from"] for connect in self.connects if connect["from"] is not None)
        while queue:
            net = queue.popleft()
            if loads.get(net):
                continue
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "PORT":
                continue
            instance = driver[0]
            if instance in kept or netlist.kind(instance) != "logic" or instance in removed:
                continue
            cell = netlist.cell(instance)
            outputs = [netlist.instances[instance][pin] for pin in cell.outputs() if pin in netlist.instances[instance]]
            if any(loads.get(output) for output in outputs):
                continue
            removed.append(instance)
            swept_nets.extend(outputs)
            for pin in cell.inputs():
                source = netlist.instances[instance].get(pin)
                if source is not None and source in loads:
                    loads[source].discard((instance, pin))
                    queue.append(source)
        self.removed = removed
        self.swept_nets = sorted(set(swept_nets))
        self.kept_trees = kept
        self.final_loads = loads
        protected = [name for name in removed if name in kept or name in self.old.registers]
        if protected:
            raise EcoError("the sweep would remove %s" % ", ".join(protected))

    # PATCHED NETLIST
    def write_patched(self, path):
        netlist = self.old.netlist
        text = netlist.text
        replacements = []
        removed = set(self.removed)
        for name in removed:
            start, end = netlist.spans[name]
            replacements.append((start, end, ""))
        changed = collections.defaultdict(dict)
        for connect in self.connects:
            changed[connect["instance"]][connect["pin"]] = connect["to"]
        for name, pins in changed.items():
            if name in removed:
                raise EcoError("%s is both reconnected and swept" % name)
            start, end = netlist.spans[name]
            connections = dict(netlist.instances[name])
            connections.update(pins)
            replacements.append((start, end, "\n" + render(netlist.masters[name], name, connections,
                                                           netlist.buses.get(name, {}))))
        for net in self.swept_nets:
            if net in netlist.wire_spans and not self.final_loads.get(net):
                start, end = netlist.wire_spans[net]
                replacements.append((start, end, ""))
        # New nets are declared after the last wire of the start netlist, ahead of the instances that use them.
        last_wire = max(end for start, end in netlist.wire_spans.values())
        declarations = ["\n// ECO2 NETS"] + [" wire %s;" % verilog_name(net) for net in self.new_nets]
        clock_nets = {}
        for gate in self.gates:
            clock_nets[gate["name"]] = "eco2_gated_clock_%d" % len(clock_nets)
            declarations.append(" wire %s;" % clock_nets[gate["name"]])
        replacements.append((last_wire, last_wire, "\n".join(declarations)))
        replacements.sort()
        pieces = []
        position = 0
        for start, end, replacement in replacements:
            if start < position:
                raise EcoError("overlapping edits at %d" % start)
            pieces.append(text[position:start])
            pieces.append(replacement)
            position = end
        tail = text[position:netlist.body_end]
        pieces.append(tail.rstrip() + "\n")

        additions = ["// ECO2 CELLS"]
        for cell in self.new_cells:
            additions.append(render(cell["master"], cell["name"], cell["pins"], {}))

        def clock_net(gate):
            if gate is None:
                return "clk"
            if gate in clock_nets:
                return clock_nets[gate]
            return netlist.instances[gate]["GCLK"]

        for gate in self.gates:
            pins = dict(gate["pins"])
            pins.update({"CLK": clock_net(gate["clock"]["gate"]), "SE": "scan_en", "GCLK": clock_nets[gate["name"]]})
            additions.append(render(gate["master"], gate["name"], pins, {}))
        for flop in self.flops:
            pins = dict(flop["pins"])
            pins["CLK"] = clock_net(flop["clock"]["gate"])
            additions.append(render(flop["master"], flop["name"], pins, {}))
        pieces.append("\n".join(additions) + "\n")
        pieces.append(text[netlist.body_end:])
        with open(path, "w") as stream:
            stream.write("".join(pieces))


def describe(source):
    (kind, name), inversions = source
    label = {"gate": "clock gate %s", "port": "port %s", "cell": "cell %s", "undriven": "undriven net %s"}[kind] % name
    return label + (" inverted" if inversions % 2 else "")


def point_unit(point, design):
    if point["kind"] in ("register", "clock_gate", "macro_pin"):
        return unit_of(point["name"])
    # An output takes the unit of the registers that feed it.
    leaves = cone_leaves(design, [point["new"]])
    units = collections.Counter(unit_of(leaf[1]) for leaf in leaves.values() if leaf[0] == "reg")
    return units.most_common(1)[0][0] if units else "top"


def pin_order(cell, pin):
    names = list(cell.directions)
    base = pin.split("[")[0]
    return (names.index(base) if base in names else len(names), pin)


def render(master, name, pins, buses):
    connections = []
    done = set()
    for pin in pins:
        base = pin.split("[")[0]
        if base in buses:
            if base in done:
                continue
            done.add(base)
            bits = [pins.get("%s[%d]" % (base, number)) for number in range(buses[base] - 1, -1, -1)]
            if any(bit is None for bit in bits):
                raise EcoError("%s: bus pin %s is partly open" % (name, base))
            connections.append(".%s({%s})" % (base, ", ".join(verilog_name(bit).strip() + (" " if bit.startswith("\\") else "")
                                                              for bit in bits)))
        else:
            connections.append(".%s(%s)" % (pin, verilog_name(pins[pin])))
    return " %s %s (%s);" % (master, instance_name(name), ",\n    ".join(connections))


# REPORT
def write_outputs(edit, changed, args):
    old = edit.old
    by_kind = {"register": [], "clock_gate": [], "output": [], "macro_pin": []}
    for point in changed:
        by_kind[point["kind"]].append(point)
    edits = {
        "remove": sorted(edit.removed),
        "add": [{key: cell[key] for key in ("name", "master", "unit", "pins")} for cell in edit.new_cells],
        "flops": edit.flops,
        "clock_gates": edit.gates,
        "connect": edit.connects,
        "new_nets": edit.new_nets,
        "changed_points": [{"name": point["name"], "kind": point["kind"], "reason": point["reason"]} for point in changed],
        "swept_nets": edit.swept_nets,
        "reused_nets": edit.reused,
    }
    with open(os.path.join(args.out, "edits.json"), "w") as stream:
        json.dump(edits, stream, indent=1)
        stream.write("\n")

    lines = ["Logic edit of release 1.6", "", "Start netlist: %s" % args.tapeout, "New netlist:   %s" % args.synth, ""]
    lines.append("Registers of the start netlist missing from the new one: %s" % (", ".join(edit.missing) or "none"))
    lines.append("Registers on another clock gate than in the start netlist: none")
    lines.append("Copied cells: %d, for %d changed points (a cell shared by several cones counts once)" % (
        len(edit.copied), len(changed)))
    lines.append("Start placement: %s" % (args.def_file or "none given, so candidates are chosen by drive alone"))
    lines.append("")
    lines.append("CHANGED POINTS BY UNIT")
    lines.append("  cone: cells of the new netlist down to the leaves; trial: those whose output has no equal start net;")
    lines.append("  patch: cells copied above the cuts, with the buffers and tie cells they read")
    units = collections.defaultdict(list)
    for point in changed:
        units[point["unit"]].append(point)
    if not changed:
        lines.append("  none")
    cells = {cell["name"]: cell for cell in edit.new_cells}
    for unit in sorted(units):
        lines.append("  %s: %d" % (unit, len(units[unit])))
        for point in units[unit]:
            lines.append("    %-10s %-8s %-60s cone %4d  trial %4d  patch %4d  (%s)" % (
                point["kind"], point["reason"], point["name"], len(set(edit.new.netlist.driver[net][0]
                                                                       for net in point.get("cone_nets", []))),
                point["trial"], point["patch"], point["proof"]))
            if point["new"] in edit.taken:
                lines.append("      reads the start net %s, nothing copied" % edit.taken[point["new"]])
            for name in point["extras"]:
                lines.append("      +1 %s: %s" % (name, cells[name]["cause"]))
            if point["below_cut"]:
                lines.append("      -%d cells of the trial lie below a cut and are not copied" % point["below_cut"])
    lines.append("")
    lines.append("PATCH AGAINST THE TRIAL SYNTHESIS")
    extras = [cell for cell in edit.new_cells if "cause" in cell]
    buffers = [cell for cell in extras if not cell["master"].startswith("TIE")]
    lines.append("  trial synthesis, logic that differs: %d cells (a cell shared by several cones counts once)" % (
        len(edit.trial_cells)))
    lines.append("  patch: %d copied logic cells, %d buffers below the cut, %d tie cells, %d flops, %d clock gates" % (
        len(edit.copied), len(buffers), len(extras) - len(buffers), len(edit.flops), len(edit.gates)))
    below = edit.trial_cells - set(edit.copied)
    lines.append("  trial cells below a cut, not copied: %d" % len(below))
    lines.append("  patch cells beyond the trial count: %d" % len(extras))
    for cell in extras:
        lines.append("    %-24s %-22s %s" % (cell["name"], cell["master"], cell["cause"]))
    lines.append("")
    lines.append("EQUAL NETS")
    lines.append("  start nets offered to the cuts: %d" % len(getattr(edit, "candidates", [])))
    for cause, count in sorted(edit.left_out.items()):
        lines.append("    left out, %s: %d" % (cause, count))
    for label in ("nets of the changed cones", "with a structural equal", "with a simulation match only",
                  "pairs to the solver", "pairs proved", "pairs refuted", "pairs undecided", "equal by structure",
                  "equal by solver"):
        lines.append("  %-40s %6d" % (label, edit.equal_counts[label]))
    lines.append("  %-40s %6d" % ("cuts taken", len(edit.taken)))
    checked = getattr(edit, "checked", {"structure": 0, "solver": 0})
    lines.append("  %-40s %6d by structure, %d by the solver, all stand" % ("cuts checked again", checked["structure"],
                                                                              checked["solver"]))
    lines.append("")
    lines.append("REUSED START NETS")
    lines.append("  fanout limit: %d loads per unit of drive; slew: worse edge at %.0f ps input, pins plus %.1f fF "
                 "a load" % (FANOUT_PER_DRIVE, ESTIMATE_INPUT_SLEW, WIRE_CAPACITANCE_PER_LOAD))
    if not edit.reused:
        lines.append("  none")
    for entry in edit.reused:
        buffer = entry["buffer"]
        lines.append("  %-40s %-28s %-22s fanout %3d -> %3d, %2d new, slew %s -> %s ps, %s, %s" % (
            entry["net"], entry["driver"], entry["master"], entry["fanout_before"], entry["fanout_after"],
            entry["new_loads"], entry.get("slew_before"), entry.get("slew_after"), entry["proof"],
            "buffered by %s %s (slew %s ps)" % (buffer["name"], buffer["master"], buffer.get("slew")) if buffer
            else "not buffered"))
    lines.append("")
    lines.append("CELLS ADDED BY MASTER")
    masters = collections.Counter(cell["master"] for cell in edit.new_cells)
    masters.update(flop["master"] for flop in edit.flops)
    masters.update(gate["master"] for gate in edit.gates)
    for master, count in sorted(masters.items()):
        lines.append("  %-28s %5d" % (master, count))
    lines.append("  %-28s %5d" % ("total", sum(masters.values())))
    lines.append("  by unit: %s" % ", ".join("%s %d" % item for item in sorted(collections.Counter(
        cell["unit"] for cell in edit.new_cells + edit.flops + edit.gates).items())))
    lines.append("")
    lines.append("CELLS REMOVED")
    removed = collections.Counter(old.netlist.masters[name] for name in edit.removed)
    for master, count in sorted(removed.items()):
        lines.append("  %-28s %5d" % (master, count))
    lines.append("  %-28s %5d" % ("total", len(edit.removed)))
    spares = [name for name in edit.removed if name.startswith("spare_")]
    lines.append("  spare cells among them: %s" % (", ".join(spares) if spares else "none"))
    lines.append("")
    lines.append("NETS TOUCHED")
    touched = sorted({connect["from"] for connect in edit.connects if connect["from"]}
                     | {connect["to"] for connect in edit.connects if not connect["to"].startswith("eco2_net_")})
    lines.append("  reconnected pins: %d" % len(edit.connects))
    lines.append("  existing nets that lose or gain a pin: %d" % len(touched))
    lines.append("  new nets: %d" % len(edit.new_nets))
    lines.append("  swept nets: %d" % len(edit.swept_nets))
    existing_inputs = sorted({net for cell in edit.new_cells for pin, net in cell["pins"].items()
                              if not net.startswith("eco2_net_")})
    lines.append("  existing nets read by the new cells: %d" % len(existing_inputs))
    lines.append("")
    lines.append("STEPS")
    for label, seconds in edit.times.items():
        lines.append("  %-12s %7.1f s" % (label, seconds))
    lines.append("")
    lines.append("PROOF")
    lines.append("  pending: the equivalence check of patched.v against the changed RTL appends its result here")
    with open(os.path.join(args.out, "report.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tapeout", required=True, help="the routed netlist of release 1.3")
    parser.add_argument("--synth", required=True, help="the synthesised changed RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--libs", nargs="+", default=[os.path.join(DEFAULT_LIB_DIR, name) for name in DEFAULT_LIBS])
    parser.add_argument("--solver-timeout", type=int, default=1800)
    parser.add_argument("--expect-empty", action="store_true", help="fail unless no point has changed")
    parser.add_argument("--def", dest="def_file", help="the placed DEF of the start netlist")
    parser.add_argument("--force-cut", action="append", metavar="NEWNET=OLDNET",
                        help="take this cut without proof, or 'auto' for a wrong one; for tests of the cut check")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    args.work = os.path.join(args.out, "work")
    os.makedirs(args.work, exist_ok=True)
    for name in ("edits.json", "patched.v", "report.txt"):
        if os.path.exists(os.path.join(args.out, name)):
            os.remove(os.path.join(args.out, name))

    begin = time.time()
    try:
        start = time.time()
        cells = read_liberty(args.libs)
        old = Design(Netlist(args.tapeout, cells))
        new = Design(Netlist(args.synth, cells))
        edit = Edit(old, new, args)
        edit.places = read_places(args.def_file) if args.def_file else {}
        edit.timed("reading", start)
        edit.say("start netlist: %d instances, %d registers, %d clock gates; new netlist: %d instances, %d registers, "
                 "%d clock gates" % (len(old.netlist.instances), len(old.registers), len(old.clock_gates),
                                     len(new.netlist.instances), len(new.registers), len(new.clock_gates)))

        start = time.time()
        edit.check_names()
        edit.check_clocks()
        edit.timed("names", start)

        changed = edit.compare(edit.points())
        edit.point_places(changed)
        edit.equal_nets(changed)
        edit.force_cuts(changed)

        start = time.time()
        edit.copy(changed)
        edit.timed("edit", start)
        edit.check_cuts()

        start = time.time()
        edit.sweep()
        edit.buffer_cuts()
        edit.sweep()
        edit.check_reused()
        edit.estimate_slews()
        edit.trial_counts(changed)
        edit.write_patched(os.path.join(args.out, "patched.v"))
        edit.times["edit"] += time.time() - start
    except EcoError as error:
        print("eco2: FAIL, %s" % error, file=sys.stderr)
        return 1
    edit.times["total"] = time.time() - begin
    write_outputs(edit, changed, args)
    buffered = sum(1 for entry in edit.reused if entry["buffered"])
    edit.say("%d start nets reused at cuts, %d of them buffered; trial synthesis %d cells, patch %d logic cells" % (
        len(edit.reused), buffered, len(edit.trial_cells), len(edit.copied)))
    edit.say("%d changed points, %d cells added, %d flops, %d clock gates, %d cells removed, %d pins reconnected" % (
        len(changed), len(edit.new_cells), len(edit.flops), len(edit.gates), len(edit.removed), len(edit.connects)))
    if args.expect_empty and changed:
        print("eco2: FAIL, %d points differ where none should" % len(changed), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
