import argparse
import hashlib
import json
import os
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "L", "H", "CON", "SN", "GCLK"}


def def_name(name):
    """A netlist name as DEF writes it, with its brackets escaped."""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def plain_name(name):
    return name.replace("\\", "")


class NetSection:
    """The NETS section of a DEF, kept as text: the lines before and after it, and each net's entry."""

    def __init__(self, text):
        match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
        if not match:
            raise ValueError("the DEF has no NETS section")
        self.head = text[:match.start()]
        self.tail = text[match.end():]
        self.order = []
        self.entries = {}
        entry = []
        for line in match.group(2).splitlines(keepends=True):
            if not entry and not re.match(r"\s*- \S", line):
                raise ValueError("unparsed line in NETS: %s" % line.strip())
            entry.append(line)
            if line.rstrip().endswith(";"):
                name = plain_name(re.match(r"\s*- (\S+)", entry[0]).group(1))
                self.order.append(name)
                self.entries[name] = "".join(entry)
                entry = []
        if entry:
            raise ValueError("the last net of NETS has no end")
        if len(self.order) != int(match.group(1)):
            raise ValueError("NETS counts %s nets and holds %d" % (match.group(1), len(self.order)))

    def pins(self, name):
        """(instance, pin) pairs of a net, from the text before its first property."""
        connections = re.split(r"\s\+\s", self.entries[name], 1)[0]
        connections = connections.split(None, 2)[2] if connections.count("(") else ""
        return [(plain_name(i), p) for i, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]

    def set_pins(self, name, pins):
        """The net's entry with these pins and no wiring, to be routed again."""
        lines = ["    - %s" % def_name(name)]
        for instance, pin in pins:
            lines.append("( %s %s )" % (def_name(instance), pin))
        self.entries[name] = " ".join(lines) + " + USE SIGNAL ;\n"

    def text(self):
        body = "".join(self.entries[name] for name in self.order)
        return "%sNETS %d ;\n%sEND NETS\n%s" % (self.head, len(self.order), body, self.tail)


def connect(plan, nets):
    """Moves the plan's pins between nets. Returns the changed existing nets and the new nets."""
    pins_of = {name: nets.pins(name) for name in nets.order}
    net_of = {}
    for name, pins in pins_of.items():
        for pin in pins:
            net_of[pin] = name
    changed = []
    new = []

    def move(pin, target):
        source = net_of.get(pin)
        if source == target:
            raise ValueError("%s/%s is already on %s" % (pin + (target,)))
        if source is not None:
            pins_of[source].remove(pin)
            if source not in changed:
                changed.append(source)
        if target not in pins_of:
            if target in nets.entries:
                raise ValueError("%s is not a net of the DEF" % target)
            pins_of[target] = []
            nets.order.append(target)
            new.append(target)
        elif target not in changed and target not in new:
            changed.append(target)
        pins_of[target].append(pin)
        net_of[pin] = target

    for cell in plan["cells"]:
        for pin, target in cell["pins"].items():
            move((cell["spare"], pin), target)
    for load in plan["loads"]:
        pin = (load["instance"], load["pin"])
        if net_of.get(pin) != load["from"]:
            raise ValueError("%s/%s is on %s, not %s" % (pin + (net_of.get(pin), load["from"])))
        move(pin, load["to"])

    for name in changed + new:
        drivers = [pin for pin in pins_of[name] if pin[1] in OUTPUT_PINS]
        if len(drivers) != 1:
            raise ValueError("%s would have %d drivers" % (name, len(drivers)))
        nets.set_pins(name, pins_of[name])
    return changed, new


def edit_netlist(text, plan, new_nets):
    """The netlist with the spares' and loads' pins moved, and the new nets declared."""
    edits = {}
    for cell in plan["cells"]:
        edits.setdefault(cell["spare"], {}).update(cell["pins"])
    for load in plan["loads"]:
        edits.setdefault(load["instance"], {})[load["pin"]] = load["to"]
    for instance, pins in edits.items():
        pattern = r"^( *\S+ +%s +\()(.*?)(\);)" % re.escape(instance)
        match = re.search(pattern, text, re.S | re.M)
        if not match:
            raise ValueError("the netlist has no instance %s" % instance)
        connections = re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2))
        present = dict(connections)
        present.update(pins)
        body = ",\n    ".join(".%s(%s)" % (pin, net) for pin, net in present.items())
        text = text[:match.start()] + match.group(1) + body + match.group(3) + text[match.end():]
    last_wire = list(re.finditer(r"^ *wire .*;\n", text, re.M))[-1]
    declarations = "".join(" wire %s;\n" % name for name in new_nets)
    return text[:last_wire.end()] + declarations + text[last_wire.end():]


def splice(unrouted_path, routed_path, names, out_path):
    """The unrouted DEF with the named nets' entries taken from the routed scratch DEF."""
    with open(unrouted_path) as stream:
        target = NetSection(stream.read())
    with open(routed_path) as stream:
        routed = NetSection(stream.read())
    for name in names:
        if name not in routed.entries:
            raise ValueError("the routed DEF has no net %s" % name)
        if "ROUTED" not in routed.entries[name] and len(target.pins(name)) > 1:
            raise ValueError("the router left %s unrouted" % name)
        if sorted(routed.pins(name)) != sorted(target.pins(name)):
            raise ValueError("the routed DEF gives %s other pins" % name)
        target.entries[name] = routed.entries[name]
    with open(out_path, "w") as stream:
        stream.write(target.text())

    # Boxes around the spliced wiring, for the design rule check of the changed nets
    with open(os.path.join(os.path.dirname(out_path), "eco_boxes.txt"), "w") as stream:
        for name in names:
            wiring = re.split(r"\+\s*ROUTED", target.entries[name], 1)
            path = re.sub(r"RECT\s*\([^)]*\)", " ", wiring[-1])
            points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)", path)]
            if len(wiring) == 2 and points:
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                stream.write("%s %d %d %d %d\n" % (name, min(xs), min(ys), max(xs), max(ys)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_path", help="the tape-out DEF")
    parser.add_argument("--netlist", help="the tape-out netlist")
    parser.add_argument("--out", required=True, help="folder for eco_unrouted.def, 6_final.v and changes.json")
    parser.add_argument("--splice", help="the scratch DEF whose routing of the changed nets goes into 6_final.def")
    args = parser.parse_args()
    with open(args.plan) as stream:
        plan = json.load(stream)

    if args.splice:
        with open("%s/changes.json" % args.out) as stream:
            changes = json.load(stream)
        splice("%s/eco_unrouted.def" % args.out, args.splice, changes["changed_nets"] + changes["new_nets"],
               "%s/6_final.def" % args.out)
        print("eco: wiring of %d nets spliced into %s/6_final.def" % (
            len(changes["changed_nets"]) + len(changes["new_nets"]), args.out))
        return 0

    if not args.def_path or not args.netlist:
        raise SystemExit("eco: --def and --netlist are needed to make the change")
    with open(args.def_path, "rb") as stream:
        data = stream.read()
    digest = hashlib.md5(data).hexdigest()
    if not digest.startswith(plan["tapeout_md5"]):
        raise SystemExit("eco: %s has MD5 %s, not the tape-out's %s" % (args.def_path, digest, plan["tapeout_md5"]))
    nets = NetSection(data.decode())
    changed, new = connect(plan, nets)
    with open("%s/eco_unrouted.def" % args.out, "w") as stream:
        stream.write(nets.text())
    with open(args.netlist) as stream:
        netlist = edit_netlist(stream.read(), plan, new)
    with open("%s/6_final.v" % args.out, "w") as stream:
        stream.write(netlist)
    changes = {
        "grade": plan["grade"],
        "tapeout_def": args.def_path,
        "tapeout_md5": digest,
        "changed_nets": changed,
        "new_nets": new,
        "used_spares": [cell["spare"] for cell in plan["cells"]],
    }
    with open("%s/changes.json" % args.out, "w") as stream:
        json.dump(changes, stream, indent=2)
        stream.write("\n")
    print("eco: %d spares, %d changed nets, %d new nets" % (len(plan["cells"]), len(changed), len(new)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
