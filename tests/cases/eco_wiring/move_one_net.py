#!/usr/bin/env python3
import argparse
import json
import sys

WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def unescape(name):
    return name.replace("\\", "")


def read_tracks(line, tracks):
    words = line.split()
    if len(words) >= 8 and words[0] == "TRACKS" and words[1] == "Y" and "LAYER" in words:
        for layer in words[words.index("LAYER") + 1:]:
            if layer != ";":
                tracks.setdefault(layer, []).append((int(words[2]), int(words[6])))


def track_pitch(tracks):
    """Least distance between two tracks in y of one layer, which may be given as several interleaved sets."""
    starts = sorted(start for start, _ in tracks)
    gaps = [step for _, step in tracks] + [b - a for a, b in zip(starts, starts[1:]) if b > a]
    return min(gaps) if gaps else None


def wiring_layer(lines):
    tokens = " ".join(lines).split()
    for i, token in enumerate(tokens[:-2]):
        if token == "+" and tokens[i + 1] in WIRING:
            return tokens[i + 2]
    return None


def is_candidate(lines, skipped):
    tokens = " ".join(lines).split()
    name = unescape(tokens[1])
    signal = "USE" not in tokens or tokens[tokens.index("USE") + 1] == "SIGNAL"
    clock = ("PIN", "clk") in zip(tokens, tokens[1:]) or "CLK" in tokens
    return name not in skipped and signal and not clock and wiring_layer(lines) is not None


def shifted(lines, step):
    """The net's lines with every wiring point moved by step in y; RECT offsets are relative and stay."""
    moved = []
    points = 0
    in_wiring = False
    for line in lines:
        indent = line[:len(line) - len(line.lstrip())]
        tokens = line.split()
        i = 0
        while i < len(tokens):
            token = tokens[i]
            if token == "+" and i + 1 < len(tokens):
                in_wiring = tokens[i + 1] in WIRING
            elif token == "RECT":
                i += 6
            elif token == "(" and in_wiring and i + 2 < len(tokens) and tokens[i + 2].lstrip("-").isdigit():
                tokens[i + 2] = str(int(tokens[i + 2]) + step)
                points += 1
            i += 1
        moved.append(indent + " ".join(tokens) + "\n")
    return moved, points


def main():
    parser = argparse.ArgumentParser(
        description="Copy a DEF with the wiring of one net moved by one routing track, to see the ECO wiring check "
                    "fail on it.")
    parser.add_argument("source", help="the DEF to copy")
    parser.add_argument("target", help="the copy to write")
    parser.add_argument("--net", help="the net to move; by default the first routed signal net not in --changes")
    parser.add_argument("--changes", help="a changes file whose changed and new nets are left alone")
    parser.add_argument("--step", type=int, help="the shift in database units; by default the track pitch in y of "
                                                 "the net's first wiring layer")
    args = parser.parse_args()

    skipped = set()
    if args.changes:
        with open(args.changes) as stream:
            changes = json.load(stream)
        skipped = set(unescape(name) for name in changes.get("changed_nets", []) + changes.get("new_nets", []))

    tracks = {}
    moved = None
    in_nets = False
    statement = None
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            stripped = line.strip()
            if not in_nets:
                read_tracks(stripped, tracks)
                in_nets = stripped.startswith("NETS ")
                target.write(line)
                continue
            if statement is None:
                if stripped.startswith("END NETS"):
                    in_nets = False
                if not stripped.startswith("- "):
                    target.write(line)
                    continue
                statement = []
            statement.append(line)
            if not (stripped == ";" or stripped.endswith((" ;", "\t;"))):
                continue

            name = unescape(statement[0].split()[1])
            wanted = name == unescape(args.net) if args.net else is_candidate(statement, skipped)
            if moved is None and wanted:
                layer = wiring_layer(statement)
                step = args.step or track_pitch(tracks.get(layer, []))
                if layer is None or not step:
                    print("move_one_net: net %s has no wiring or no track step on %s" % (name, layer))
                    return 1
                statement, points = shifted(statement, step)
                moved = name
                print("move_one_net: moved the %d wiring points of net %s by %d in y into %s"
                      % (points, name, step, args.target))
            target.writelines(statement)
            statement = None
    if moved is None:
        print("move_one_net: found no net to move in %s" % args.source)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
