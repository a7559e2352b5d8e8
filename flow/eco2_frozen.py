import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changes", required=True, help="the change's nets file, changes.json")
    parser.add_argument("--edits", required=True, help="the logic edit, edits.json")
    args = parser.parse_args()
    with open(args.changes) as stream:
        changes = json.load(stream)
    with open(args.edits) as stream:
        edits = json.load(stream)

    # EXCEPT LIST OF THE FROZEN TABLE
    # Removed cells for placement, the new flops, the new clock gate and its tap buffer for the clock tree, as the check
    # prints them.
    groups = [
        ("logic removed by the change, its cones replaced by the copied ones", sorted(changes["cells_removed"])),
        ("new flops of the signature", sorted(flop["name"] for flop in edits["flops"])),
        ("new clock gate of the CRC", sorted(gate["name"] for gate in edits["clock_gates"])),
        ("buffer on the new gate's branch of the clock tree", sorted(
            name for name, master in changes["cells_added"].items() if name.startswith("eco2_tap_buffer_"))),
    ]
    print("except = [")
    for reason, names in groups:
        print("    # %s (%d)" % (reason, len(names)))
        for start in range(0, len(names), 6):
            print("    %s," % ", ".join('"%s"' % name for name in names[start:start + 6]))
    print("]")


if __name__ == "__main__":
    main()
