#!/usr/bin/env python3
import argparse
import glob
import os
import re

FLAVOURS = ("L", "SL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7", "verilog", "stdcell"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The kit ships models for RVT alone. Each model is copied under the LVT and SLVT names, which
    # share its function. The primitives, repeated in each file, are written once.
    sources = sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*_RVT_TT_*.v"))) + [os.path.join(args.kit, "empty.v")]
    missing = [path for path in sources if not os.path.exists(path)]
    if missing or len(sources) < 6:
        raise SystemExit("cell models not found under %s" % args.kit)
    text = ""
    for path in sources:
        with open(path) as stream:
            text += stream.read() + "\n"
    primitives = {}
    for body in re.findall(r"^primitive\b.*?^endprimitive\b", text, re.S | re.M):
        primitives.setdefault(body.split()[1], body)
    modules = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as stream:
        stream.write("`timescale 1ns/1ps\n" + "\n".join(primitives.values()) + "\n")
        for flavour in FLAVOURS:
            stream.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, modules))
    print("cell models: %d modules in %s" % (len(FLAVOURS) * len(re.findall(r"^module\b", modules, re.M)), args.out))


if __name__ == "__main__":
    main()
