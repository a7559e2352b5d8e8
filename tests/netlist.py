import re

# Output pins of the kit's cells and of the SRAM macro. Every other pin is read as an input.
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "L", "H", "CON", "SN", "rd_out"}
BUFFERS = ("BUF", "HB", "CKBUF")
INVERTERS = ("INV", "CKINV")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\[\s*\d+\s*(?::\s*\d+\s*)?\]|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\S")


class Netlist:
    """Connectivity of a flat netlist: ports, cell instances with their pin nets, and assigns."""

    def __init__(self, path):
        with open(path) as stream:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", stream.read(), flags=re.S)
        match = re.search(r"\bmodule\s+(\S+)\s*\(", text)
        if not match:
            raise ValueError("%s holds no module" % path)
        self.top = match.group(1)
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        body = text[text.index(";", match.end()) + 1:text.rindex("endmodule")]
        for statement in split_statements(body):
            self._read(statement)
        self.loads = {}
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin.split("[")[0] in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def _read(self, tokens):
        if not tokens:
            return
        head = tokens[0]
        if head in ("input", "output", "inout"):
            self._declare(head, tokens[1:])
        elif head in ("wire", "supply0", "supply1", "tri"):
            return
        elif head == "assign":
            equals = tokens.index("=")
            self.aliases[join_name(tokens[1:equals])] = join_name(tokens[equals + 1:])
        elif len(tokens) > 2 and tokens[1] != "(":
            master = head
            position = 1
            if tokens[position] == "#":
                raise ValueError("parameters on instance of %s are not read" % master)
            name = unescape(tokens[position])
            pins = {}
            index = position + 2
            while index < len(tokens):
                if tokens[index] == ".":
                    pin = tokens[index + 1]
                    close = index + 3
                    depth = 1
                    while depth:
                        if tokens[close] == "(":
                            depth += 1
                        elif tokens[close] == ")":
                            depth -= 1
                        close += 1
                    net = join_name(tokens[index + 3:close - 1])
                    if net:
                        pins[pin] = net
                    index = close
                else:
                    index += 1
            self.instances[name] = (master, pins)

    def _declare(self, direction, tokens):
        width = None
        for token in tokens:
            if token.startswith("["):
                high, low = (int(v) for v in token.strip("[] ").split(":"))
                width = (high, low)
            elif token not in (",", "wire", "logic", "reg"):
                name = unescape(token)
                if width is None:
                    self.ports[name] = direction
                else:
                    step = 1 if width[0] >= width[1] else -1
                    for bit in range(width[1], width[0] + step, step):
                        self.ports["%s[%d]" % (name, bit)] = direction

    def resolve(self, net):
        """The net that an assign makes this one stand for."""
        seen = 0
        while net in self.aliases and seen < 64:
            net = self.aliases[net]
            seen += 1
        return net

    def sinks(self, net):
        """Loads of a net and of every net assigned from it."""
        found = list(self.loads.get(net, []))
        for alias, source in self.aliases.items():
            if source == net:
                found += [("PORT", alias)] if alias in self.ports else self.sinks(alias)
        return found


def split_statements(body):
    statement = []
    for token in TOKEN.findall(body):
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def join_name(tokens):
    """One net from its tokens, an escaped name or a name with a bit select."""
    if not tokens:
        return ""
    name = unescape(tokens[0])
    for token in tokens[1:]:
        name += token.replace(" ", "")
    return name


def unescape(name):
    return name[1:] if name.startswith("\\") else name
