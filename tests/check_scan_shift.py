#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl  # noqa: E402
from check_result import report  # noqa: E402

KEY = "scan_shift_sim"
CHAINS = 12
MARGIN_CYCLES = 16


def trace(design, chain):
    """Scan flops of one chain from scan_in to scan_out, and the inversions along it."""
    flops = []
    inversions = 0
    net = "scan_in[%d]" % chain
    end = "scan_out[%d]" % chain
    for _ in range(len(design.instances) + 1):
        inputs, ports = reach(design, net)
        if (end, 0) in ports or (end, 1) in ports:
            if inputs:
                return flops, inversions, "%s feeds scan_out[%d] and %d scan inputs" % (net, chain, len(inputs))
            inversions += dict(ports)[end]
            return flops, inversions % 2, None
        if len(inputs) != 1:
            return flops, inversions, "net %s after %d flops feeds %d scan inputs" % (net, len(flops), len(inputs))
        flop, parity = inputs[0]
        if flop in flops:
            return flops, inversions, "%s is stitched twice" % flop
        flops.append(flop)
        pins = design.instances[flop][1]
        if "QN" in pins:
            net, parity = pins["QN"], parity + 1
        elif "Q" in pins:
            net = pins["Q"]
        else:
            return flops, inversions, "%s has no output" % flop
        inversions += parity
    return flops, inversions, "no end found"


def reach(design, net, parity=0, depth=0):
    """Scan inputs and output ports behind a net, through buffers and inverters."""
    inputs, ports = [], []
    if design.ports.get(net) == "output":
        ports.append((net, parity % 2))
    for instance, pin in design.sinks(net):
        if instance == "PORT":
            ports.append((pin, parity % 2))
            continue
        master, pins = design.instances[instance]
        if pin == "SI":
            inputs.append((instance, parity))
        elif pin == "A" and depth < 32 and master.startswith(nl.BUFFERS + nl.INVERTERS) and "Y" in pins:
            flip = 1 if master.startswith(nl.INVERTERS) else 0
            more_inputs, more_ports = reach(design, pins["Y"], parity + flip, depth + 1)
            inputs += more_inputs
            ports += more_ports
    return inputs, ports


def prepare(args):
    design = nl.Netlist(args.netlist)
    chains = []
    for chain in range(CHAINS):
        flops, parity, fault = trace(design, chain)
        chains.append({"chain": chain, "flops": len(flops), "parity": parity, "fault": fault})
    scan_flops = sum(1 for master, _ in design.instances.values() if master.startswith("SDF"))
    longest = max([c["flops"] for c in chains if not c["fault"]] + [scan_flops // CHAINS + 1])
    cycles = 2 * longest + MARGIN_CYCLES
    os.makedirs(os.path.dirname(os.path.abspath(args.plan)), exist_ok=True)
    with open(args.plan, "w") as stream:
        json.dump({"netlist": args.netlist, "scan_flops": scan_flops, "cycles": cycles, "chains": chains}, stream, indent=1)
    with open(args.run, "w") as stream:
        stream.write("".join(os.path.abspath(path) + "\n" for path in args.files + [args.netlist]))
        stream.write("+cycles=%d\n" % cycles)
    print("scan shift: %d chains traced, %d scan flops, %d cycles to run" % (CHAINS, scan_flops, cycles))
    return 0


def judge(args):
    with open(args.plan) as stream:
        plan = json.load(stream)
    scan_in, scan_out = {}, {}
    done = False
    status = None
    if os.path.exists(args.log):
        with open(args.log) as stream:
            for line in stream:
                match = re.match(r"SHIFT (\d+) ([01xzXZ]{12}) ([01xzXZ]{12})\s*$", line)
                if match:
                    cycle = int(match.group(1))
                    scan_in[cycle] = match.group(2)[::-1]
                    scan_out[cycle] = match.group(3)[::-1].lower()
                elif line.startswith("SHIFT DONE"):
                    done = True
                elif line.startswith("EXIT "):
                    status = int(line.split()[1])
    if not done or status not in (None, 0) or len(scan_out) != plan["cycles"]:
        show_tail(args.log)
        return report(KEY, False, "no complete shift run (%d of %d cycles, exit %s)" % (len(scan_out), plan["cycles"], status),
                      "the simulation did not finish, see %s" % args.log, args.pending)

    faults = []
    compared = 0
    for chain in plan["chains"]:
        index = chain["chain"]
        if chain["fault"]:
            faults.append("chain %d is broken in the netlist: %s%s" % (index, chain["fault"], seen(scan_in, scan_out, index, plan["cycles"])))
            continue
        length, parity = chain["flops"], chain["parity"]
        wrong = unknown = 0
        for cycle in range(length, plan["cycles"] + 1):
            sent = scan_in[cycle - length + 1][index]
            got = scan_out[cycle][index]
            if got not in "01":
                unknown += 1
            elif int(got) != int(sent) ^ parity:
                wrong += 1
            compared += 1
        if wrong or unknown:
            faults.append("chain %d (%d flops, %s): %d bits wrong and %d unknown of %d%s"
                          % (index, length, "inverting" if parity else "not inverting", wrong, unknown,
                             plan["cycles"] - length + 1, seen(scan_in, scan_out, index, plan["cycles"])))
    for fault in faults:
        print("FAIL " + fault)
    good = CHAINS - len(faults)
    lengths = sorted({c["flops"] for c in plan["chains"] if not c["fault"]})
    flops = sum(c["flops"] for c in plan["chains"] if not c["fault"])
    result = "%d of %d chains shift every bit (%s flops a chain, %d of %d scan flops, %d bits compared)" % (
        good, CHAINS, " to ".join(str(v) for v in sorted({lengths[0], lengths[-1]})) if lengths else "no", flops,
        plan["scan_flops"], compared)
    return report(KEY, not faults and flops == plan["scan_flops"], result,
                  "a chain loses or changes bits in the shift simulation" if faults else
                  "scan flops left out of the chains", args.pending)


def show_tail(path, count=8):
    if os.path.exists(path):
        with open(path) as stream:
            for line in stream.readlines()[-count:]:
                print("  " + line.rstrip())


def seen(scan_in, scan_out, index, cycles):
    """What scan_out shows instead: a delay and polarity at which the pattern arrives, or none."""
    for delay in range(1, cycles // 2):
        for parity in (0, 1):
            if all(scan_out[c][index] in "01" and int(scan_out[c][index]) == int(scan_in[c - delay + 1][index]) ^ parity
                   for c in range(delay, cycles + 1)):
                return ", and the pattern arrives after %d flops" % delay
    return ", and the pattern never arrives at scan_out[%d]" % index


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    plan = commands.add_parser("prepare")
    plan.add_argument("--netlist", required=True)
    plan.add_argument("--plan", required=True)
    plan.add_argument("--run", required=True, help="argument file for the simulator")
    plan.add_argument("--pending")
    plan.add_argument("files", nargs="+", help="testbench and models")
    verdict = commands.add_parser("judge")
    verdict.add_argument("--plan", required=True)
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--pending")
    args = parser.parse_args()
    try:
        return prepare(args) if args.command == "prepare" else judge(args)
    except (OSError, ValueError, KeyError) as error:
        return report(KEY, False, "could not run", str(error), getattr(args, "pending", None))


if __name__ == "__main__":
    sys.exit(main())
