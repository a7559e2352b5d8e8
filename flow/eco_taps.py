#!/usr/bin/env python3
"""Find the tape-out nets that carry the metal-only change's signals, and the loads of the drop condition."""

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco2_logic  # noqa: E402

WIDTH = 1024
SUFFIX = re.compile(r"\$_[A-Z]+_\w*$")


def register_vectors(design):
    """Each register's true value under the simulator's random leaves, by its RTL name."""
    mask = (1 << WIDTH) - 1
    values = {}
    for instance in design.registers:
        pins = design.netlist.instances[instance]
        for pin in ("QN", "Q"):
            if pin in pins:
                vector = random.Random(eco2_logic.leaf_label(("reg", instance, pin))).getrandbits(WIDTH)
                values[SUFFIX.sub("", instance)] = vector ^ mask if pin == "QN" else vector
                break
    return values


def signals(registers):
    """The decoder's head word, its drop condition and the named terms of it, as in the released RTL."""
    mask = (1 << WIDTH) - 1

    def reg(name):
        return registers["u_decoder." + name]

    read = reg("skid_read_q")
    head = [(read & reg("g_skid[1].data_q[%d]" % bit)) | (~read & mask & reg("g_skid[0].data_q[%d]" % bit))
            for bit in range(32)]
    head_valid = (read & reg("skid_valid_q[1]")) | (~read & mask & reg("skid_valid_q[0]"))
    kind = head[28:32]

    def kind_is(value):
        term = head_valid
        for bit in range(4):
            term &= kind[bit] if (value >> bit) & 1 else ~kind[bit] & mask
        return term

    is_pixel, is_header, is_register, is_table = (kind_is(value) for value in range(4))
    is_control = is_header | is_register | is_table
    is_unknown = head_valid & (kind[3] | kind[2])
    closed = ~reg("stripe_open_q") & ~reg("header_pending_q") & mask
    settle = is_control & closed
    header_take = settle & is_header
    low = 0
    for bit in range(8):
        low |= head[bit]
    rows = 0
    for bit in range(8, 20):
        rows |= head[bit]
    header_bad = (~low | ~rows) & mask
    pixel_drop = is_pixel & closed
    pending_drop = is_control & reg("header_pending_q")
    drop = pixel_drop | pending_drop | (header_take & header_bad) | is_unknown
    return {
        "u_decoder.register_take": settle & is_register,
        "u_decoder.head[27]": head[27],
        "u_decoder.head[26]": head[26],
        "u_decoder.head[25]": head[25],
        "u_decoder.head[24]": head[24],
        "u_decoder.drop": drop,
        "u_decoder.pixel_drop": pixel_drop,
        "u_decoder.pending_drop": pending_drop,
        "u_decoder.is_unknown": is_unknown,
    }


def simulate(design, nets):
    """Random vectors of every net whose cone stays in logic, as the functional change's simulator gives them."""
    netlist = design.netlist
    mask = (1 << WIDTH) - 1
    values = {}
    clocked = set()
    for start in nets:
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values or net in clocked:
                stack.pop()
                continue
            try:
                leaf = design.leaf(net)
            except eco2_logic.EcoError:
                clocked.add(net)
                stack.pop()
                continue
            if leaf is not None:
                if leaf[0] == "const":
                    values[net] = mask if leaf[1] else 0
                else:
                    values[net] = random.Random(eco2_logic.leaf_label(leaf)).getrandbits(WIDTH)
                stack.pop()
                continue
            instance, pin = netlist.driver[net]
            cell = netlist.cell(instance)
            if pin not in cell.evaluators:
                clocked.add(net)
                stack.pop()
                continue
            used, code, _ = cell.evaluators[pin]
            inputs = [netlist.instances[instance][input_pin] for input_pin in used]
            if any(source in clocked for source in inputs):
                clocked.add(net)
                stack.pop()
                continue
            missing = [source for source in inputs if source not in values]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            values[net] = code(*[values[source] for source in inputs], mask)
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the tape-out netlist")
    parser.add_argument("--libs", nargs="+", default=[os.path.join(eco2_logic.DEFAULT_LIB_DIR, name)
                                                      for name in eco2_logic.DEFAULT_LIBS])
    args = parser.parse_args()

    cells = eco2_logic.read_liberty(args.libs)
    netlist = eco2_logic.Netlist(args.netlist, cells)
    design = eco2_logic.Design(netlist)
    mask = (1 << WIDTH) - 1
    wanted = signals(register_vectors(design))

    nets = [net for net, (instance, _) in netlist.driver.items() if instance != "PORT"]
    values = simulate(design, nets)
    for name, vector in wanted.items():
        true = sorted(net for net, value in values.items() if value == vector)
        inverted = sorted(net for net, value in values.items() if value == vector ^ mask)
        print("%s: %s; inverted: %s" % (name, " ".join(true) or "none", " ".join(inverted) or "none"))
        for net in true + inverted:
            loads = ["%s/%s" % load for load in netlist.loads.get(net, [])]
            print("    %s loads %s" % (net, " ".join(loads)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
