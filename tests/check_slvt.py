#!/usr/bin/env python3
import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "flow"))
import layout_data as data  # noqa: E402
from check_result import report  # noqa: E402

KEY = "slvt_share"
LIMIT_PCT = 35.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")  # no logic, not counted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pending")
    args = parser.parse_args()
    try:
        layout = data.Def(args.def_path)
    except OSError as error:
        return report(KEY, False, "could not run", str(error), args.pending)

    cells = [c["master"] for c in layout.components.values()
             if c["master"] != data.SRAM_MASTER and not c["master"].startswith(PHYSICAL)]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    if not cells:
        return report(KEY, False, "no standard cell in %s" % args.def_path, "the DEF could not be judged", args.pending)
    share = 100.0 * slvt / len(cells)
    result = "%d of %d cells are SLVT (%.1f%%, at most %g%%), taps, fill and SRAMs not counted" % (
        slvt, len(cells), share, LIMIT_PCT)
    return report(KEY, share <= LIMIT_PCT, result, "timing repair used too many SLVT cells", args.pending)


if __name__ == "__main__":
    sys.exit(main())
