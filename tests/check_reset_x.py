#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_result import report  # noqa: E402

# The ports close at the third rising edge that sees rst_n low.
FIRST_KNOWN_EDGE = 3
OUTPUTS = ("in_ready", "out_valid")


def judge(args):
    rows = []
    done = False
    status = None
    if os.path.exists(args.log):
        with open(args.log) as stream:
            for line in stream:
                match = re.match(r"RESETX (\d+) (\S) (\S) (\S) (\S)\s*$", line)
                if match:
                    rows.append((int(match.group(1)), match.group(2), match.group(3), match.group(4).lower(), match.group(5).lower()))
                elif line.startswith("RESETX DONE"):
                    done = True
                elif line.startswith("EXIT "):
                    status = int(line.split()[1])
    if not done or status not in (None, 0) or not rows:
        if os.path.exists(args.log):
            with open(args.log) as stream:
                for line in stream.readlines()[-8:]:
                    print("  " + line.rstrip())
        return report(args.key, False, "no complete run of %s (%d edges, exit %s)" % (args.design, len(rows), status),
                      "the simulation did not finish, see %s" % args.log, args.pending)

    unknown = []
    judged = 0
    for edge, rst_n, out_ready, in_ready, out_valid in rows:
        if edge < FIRST_KNOWN_EDGE:
            continue
        judged += 1
        for name, value in zip(OUTPUTS, (in_ready, out_valid)):
            if value not in "01":
                unknown.append((edge, name, rst_n, out_ready))
    for edge, name, rst_n, out_ready in unknown[:5]:
        print("FAIL %s is unknown at edge %d (rst_n %s, out_ready %s)" % (name, edge, rst_n, out_ready))
    names = sorted({name for _, name, _, _ in unknown})
    result = "%s: %d unknown values of %s over edges %d to %d, rst_n seen high from edge %d" % (
        args.design, len(unknown), " and ".join(OUTPUTS), FIRST_KNOWN_EDGE, rows[-1][0],
        next((edge for edge, rst_n, *_ in rows if rst_n == "1"), 0))
    return report(args.key, not unknown, result,
                  "%s unknown after the reset has acted" % " and ".join(names), args.pending)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--key", required=True)
    parser.add_argument("--design", required=True, help="what was simulated, for the result line")
    parser.add_argument("--pending")
    args = parser.parse_args()
    try:
        return judge(args)
    except (OSError, ValueError) as error:
        return report(args.key, False, "could not run", str(error), args.pending)


if __name__ == "__main__":
    sys.exit(main())
