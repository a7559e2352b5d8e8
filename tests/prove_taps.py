import argparse
import json
import os
import re
import subprocess
import sys

from netlist import Netlist

SEQUENTIAL = ("SDF", "DFF", "ICG", "DHL", "DLL")


def identifier(name):
    return "\\%s " % name


def gate_cone(netlist, nets):
    """The cells of the netlist that drive the nets, back to register outputs and ports."""
    cells = set()
    leaves = set()
    registers = {}
    stack = [netlist.resolve(net) for net in nets]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            if net not in netlist.ports:
                raise ValueError("net %s has no driver and is no port" % net)
            leaves.add(net)
            continue
        instance, pin = driver
        master, pins = netlist.instances[instance]
        if master.startswith(SEQUENTIAL):
            if pin != "QN" or not re.search(r"\$_[A-Z]+_\w*$", instance):
                raise ValueError("net %s comes from %s/%s, which is no register output" % (net, instance, pin))
            registers[net] = re.sub(r"\$_[A-Z]+_\w*$", "", instance)
            continue
        cells.add(instance)
        for other, source in pins.items():
            if other != pin:
                stack.append(netlist.resolve(source))
    return cells, leaves, registers


def write_gate(netlist, taps, path):
    """A module of the taps' fan-in cones, with each register's output as an input of the true polarity."""
    cells, leaves, registers = gate_cone(netlist, [tap["net"] for tap in taps])
    lines = ["module tap_gate ("]
    ports = ["input %s" % identifier("port." + leaf) for leaf in sorted(leaves)]
    ports += ["input %s" % identifier("reg." + name) for name in sorted(set(registers.values()))]
    ports += ["output tap_%d" % number for number in range(len(taps))]
    lines.append(",\n".join("  " + port for port in ports) + ");")
    for leaf in sorted(leaves):
        lines.append("  wire %s = %s;" % (identifier("n." + leaf), identifier("port." + leaf)))
    for net, name in sorted(registers.items()):
        lines.append("  wire %s = ~%s;" % (identifier("n." + net), identifier("reg." + name)))
    for instance in sorted(cells):
        master, pins = netlist.instances[instance]
        connections = ", ".join(".%s(%s)" % (pin, identifier("n." + netlist.resolve(net))) for pin, net in pins.items())
        lines.append("  %s %s (%s);" % (master, identifier("c." + instance), connections))
    for number, tap in enumerate(taps):
        value = identifier("n." + netlist.resolve(tap["net"]))
        lines.append("  assign tap_%d = %s%s;" % (number, "~" if tap.get("inverted") else "", value))
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return sorted(leaves), sorted(set(registers.values())), len(cells)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.plan) as stream:
        taps = json.load(stream)["taps"]
    os.makedirs(args.out, exist_ok=True)

    netlist = Netlist(args.netlist)
    leaves, registers, count = write_gate(netlist, taps, os.path.join(args.out, "gate.v"))
    print("prove_taps: %d taps, %d cells, %d registers and %d ports in their cones" % (
        len(taps), count, len(registers), len(leaves)))

    # REFERENCE
    # The RTL with every register output cut into an input and the tapped signals made outputs, so that each tap is
    # proved as a function of the same registers and ports in both designs.
    signals = sorted({re.sub(r"\[\d+\]$", "", tap["signal"]) for tap in taps})
    boxes = os.path.join(args.out, "boxes.v")
    with open(boxes, "w") as stream:
        stream.write("(* blackbox *) module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK); endmodule\n")
        stream.write("(* blackbox *) module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in, "
                     "input [63:0] wd_in, input clk, input ce_in); endmodule\n")
    reference = os.path.join(args.out, "reference.json")
    script = [
        "read_verilog -lib %s" % boxes,
        "read_slang --top hoodoo_rmd %s" % " ".join(args.rtl),
        "hierarchy -top hoodoo_rmd",
        "proc",
        "flatten",
        "chformal -remove",
        "expose %s" % " ".join("w:%s" % signal for signal in signals),
        "expose -dff -input",
        "select -set keep %s" % " ".join("o:%s" % signal for signal in signals),
        "delete -port o:* @keep %d",
        "opt_clean -purge",
        "rename hoodoo_rmd tap_reference",
        "write_verilog -noattr %s" % os.path.join(args.out, "reference.v"),
        "write_json %s" % reference,
    ]
    run_yosys(script, os.path.join(args.out, "reference.log"))
    with open(reference) as stream:
        module = json.load(stream)["modules"]["tap_reference"]
    reference_ports = module["ports"]

    # MITER
    # A register of the netlist meets the RTL register of its name; each port meets the port of its name.
    bits = {}
    for name, port in reference_ports.items():
        if port["direction"] == "input":
            for index in range(len(port["bits"])):
                bits["%s[%d]" % (name, index) if len(port["bits"]) > 1 else name] = (name, index, len(port["bits"]))
    free = []
    reference_connections = {}
    gate_connections = {}

    def shared():
        wire = "s_%d" % len(free)
        free.append(wire)
        return wire

    def bit_of(name):
        if name in bits:
            return bits[name]
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match and match.group(1) in bits:
            return bits[match.group(1)]
        raise ValueError("the RTL has no register or port %s" % name)

    for kind, names in (("reg.", registers), ("port.", leaves)):
        for name in names:
            port, index, width = bit_of(name)
            wire = shared()
            reference_connections.setdefault(port, [None] * width)[index] = wire
            gate_connections[kind + name] = wire
    lines = ["module tap_miter (%s, output equal);" % ", ".join("input %s" % wire for wire in free)]
    for number in range(len(taps)):
        lines.append("  wire reference_%d, gate_%d;" % (number, number))
    connections = []
    for port, wires in sorted(reference_connections.items()):
        if len(wires) == 1:
            connections.append(".%s(%s)" % (identifier(port), wires[0]))
        else:
            connections.append(".%s({%s})" % (identifier(port), ", ".join(
                wire if wire else "1'b0" for wire in reversed(wires))))
    outputs = {}
    for number, tap in enumerate(taps):
        match = re.fullmatch(r"(.*)\[(\d+)\]", tap["signal"])
        port = match.group(1) if match else tap["signal"]
        if port not in outputs:
            outputs[port] = "output_%d" % len(outputs)
            lines.append("  wire [%d:0] %s;" % (len(reference_ports[port]["bits"]) - 1, outputs[port]))
            connections.append(".%s(%s)" % (identifier(port), outputs[port]))
        lines.append("  assign reference_%d = %s[%s];" % (number, outputs[port], match.group(2) if match else "0"))
    lines.append("  tap_reference reference (%s);" % ", ".join(connections))
    gate = [".%s(%s)" % (identifier(name), wire) for name, wire in gate_connections.items()]
    gate += [".tap_%d(gate_%d)" % (number, number) for number in range(len(taps))]
    lines.append("  tap_gate gate (%s);" % ", ".join(gate))
    lines.append("  assign equal = %s;" % " & ".join(
        "(reference_%d == gate_%d)" % (number, number) for number in range(len(taps))))
    lines.append("endmodule")
    miter = os.path.join(args.out, "miter.v")
    with open(miter, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # PROOF
    script = ["read_liberty -ignore_miss_func %s" % lib for lib in args.libs]
    script += [
        "read_verilog %s" % os.path.join(args.out, "reference.v"),
        "read_verilog %s %s" % (os.path.join(args.out, "gate.v"), miter),
        "hierarchy -top tap_miter",
        "flatten",
        "opt_clean",
        "sat -prove equal 1 -verify -show-inputs",
    ]
    status = run_yosys(script, os.path.join(args.out, "proof.log"), check=False)
    with open(os.path.join(args.out, "proof.log")) as stream:
        log = stream.read()
    if status != 0 or "SAT proof finished - no model found: SUCCESS!" not in log:
        print("prove_taps: FAIL, see %s" % os.path.join(args.out, "proof.log"))
        return 1
    for number, tap in enumerate(taps):
        print("  tap_%d %s%s = %s" % (number, "~" if tap.get("inverted") else "", tap["net"], tap["signal"]))
    print("prove_taps: PASS, every tap equals its RTL signal over the same registers and ports")
    return 0


def run_yosys(script, log, check=True):
    with open(log, "w") as stream:
        status = subprocess.call(["yosys", "-q", "-l", log + ".full", "-p", "; ".join(script)], stdout=stream,
                                 stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR="/tmp"))
    with open(log, "a") as stream:
        if os.path.exists(log + ".full"):
            stream.write(open(log + ".full").read())
    if check and status != 0:
        raise SystemExit("prove_taps: yosys failed, see %s" % log)
    return status


if __name__ == "__main__":
    sys.exit(main())
