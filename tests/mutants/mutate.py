#!/usr/bin/env python3

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent

# Each edit is (file, text, replacement), and each text must occur exactly once, so that a proof fails
# rather than proving a stale mutant when the RTL changes under it.
MUTANTS = {
    # u_decoder.active_cfa_q loads the pending phase in every cycle but that of a header taken
    "active_cfa_every_cycle": [
        ("rtl/rmd_packet_decoder.sv", "        active_cfa_q <= pending_cfa_q;\n", ""),
        ("rtl/rmd_packet_decoder.sv", "      if (header_take & ~header_bad) begin\n",
         "      if (~(header_take & ~header_bad))\n        active_cfa_q <= pending_cfa_q;\n"
         "      if (header_take & ~header_bad) begin\n"),
    ],
    # the same for u_decoder.active_chroma_shift_q
    "active_chroma_every_cycle": [
        ("rtl/rmd_packet_decoder.sv", "        active_chroma_shift_q <= pending_chroma_shift_q;\n", ""),
        ("rtl/rmd_packet_decoder.sv", "      if (header_take & ~header_bad) begin\n",
         "      if (~(header_take & ~header_bad))\n        active_chroma_shift_q <= pending_chroma_shift_q;\n"
         "      if (header_take & ~header_bad) begin\n"),
    ],
    # u_white.window_slot_q[2] stuck at 1 for every reader, the register itself kept
    "window_slot_stuck": [
        ("rtl/rmd_white_denoise.sv", "  logic [2:0]            window_slot_q;\n",
         "  logic [2:0]            window_slot_q;\n  logic [2:0]            window_slot_seen;\n\n"
         "  assign window_slot_seen = {1'b1, window_slot_q[1:0]};\n"),
        ("rtl/rmd_white_denoise.sv", "window_slot_q <= {pair_slot, window_slot_q[2:1]};",
         "window_slot_q <= {pair_slot, window_slot_seen[2:1]};"),
        ("rtl/rmd_white_denoise.sv", "present(window_inside_q[centre_row], window_slot_q, centre - 2'd1, centre)",
         "present(window_inside_q[centre_row], window_slot_seen, centre - 2'd1, centre)"),
        ("rtl/rmd_white_denoise.sv", "present(window_inside_q[centre_row], window_slot_q, 2'd2, centre)",
         "present(window_inside_q[centre_row], window_slot_seen, 2'd2, centre)"),
        ("rtl/rmd_white_denoise.sv", "present(window_inside_q[row], window_slot_q, 2'd1, centre)",
         "present(window_inside_q[row], window_slot_seen, 2'd1, centre)"),
        ("rtl/rmd_white_denoise.sv", "present(window_inside_q[row], window_slot_q, 2'd2, centre)",
         "present(window_inside_q[row], window_slot_seen, 2'd2, centre)"),
    ],
}


def main():
    parser = argparse.ArgumentParser(description="Write a mutant of the RTL with every module renamed.")
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("out", type=Path)
    parser.add_argument("wrappers", nargs="*", type=Path, help="harness modules to rename with the RTL")
    arguments = parser.parse_args()

    texts = {Path(name): (ROOT / name).read_text() for name in json.loads((ROOT / "design.json").read_text())["files"]}
    for path, text, replacement in MUTANTS[arguments.mutant]:
        found = texts[Path(path)].count(text)
        if found != 1:
            sys.exit(f"{arguments.mutant}: {path} holds {found} copies of {text!r}, not one")
        texts[Path(path)] = texts[Path(path)].replace(text, replacement)
    for wrapper in arguments.wrappers:
        texts[wrapper] = wrapper.read_text()

    # Both copies are read into one design, so the mutant's modules take a suffix. The package is shared.
    modules = set()
    for text in texts.values():
        modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    name = re.compile(r"\b(" + "|".join(sorted(modules)) + r")\b")
    arguments.out.mkdir(parents=True, exist_ok=True)
    written = []
    for path, text in texts.items():
        if re.search(r"^\s*module\s", text, re.M):
            target = arguments.out / path.name
            target.write_text(name.sub(lambda match: match.group(1) + "_mutant", text))
            written.append(str(target))
    print(" ".join(written))


if __name__ == "__main__":
    main()
