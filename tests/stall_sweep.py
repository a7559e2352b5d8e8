#!/usr/bin/env python3
"""Write the stall sweep's cases: periodic out_ready stalls against the latency bound, at every phase."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases  # noqa: E402
import rmd_model  # noqa: E402

# Wide and narrow stripes of one row each slot, and a run of short stripes whose status words meet the stalls
MIXED = ((64, 12), (1024, 6), (8, 4), (128, 10))
SHORT = ((8, 4), (8, 5), (12, 4), (16, 4), (8, 6), (8, 1), (8, 4), (20, 4), (8, 2), (8, 4)) * 4

# (stripes, periods of the out_ready pattern, lengths of its low stretch)
SWEEPS = (
    (MIXED, (53, 97), range(1, 9)),
    (SHORT, (61, 67, 71, 73, 79, 83, 89), range(2, 17)),
)


def sweep_case(name, stripes, period, low):
    rng = random.Random(1)
    case = gen_cases.Case(name)
    case.measure = gen_cases.MEASURE_BOUND
    stream = gen_cases.Stream()
    stream.table(gen_cases.realistic_table(rng))
    for number, (width, height) in enumerate(stripes):
        settings = gen_cases.Settings(number % 8, number % 4, 2, 2, 2)
        stream.settings(settings)
        stream.stripe(gen_cases.make_image(rng, width, height, settings.cfa))
    case.segment(stream, rmd_model.Model(), latency=True)
    case.ready = [0 if step < low else 1 for step in range(period)]
    case.watchdog = 5000
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", type=Path, required=True, help="folder that takes the cases")
    parser.add_argument("--list", type=Path, required=True, help="file that takes the run names")
    args = parser.parse_args()

    names = []
    for index, (stripes, periods, lows) in enumerate(SWEEPS):
        for period in periods:
            for low in lows:
                name = "stall_sweep%d_p%d_l%d" % (index, period, low)
                sweep_case(name, stripes, period, low).write(args.cases)
                names.append(name)
    args.list.write_text("".join("test=%s\n" % name for name in names))
    print("stall sweep: %d cases in %s" % (len(names), args.cases))


if __name__ == "__main__":
    main()
