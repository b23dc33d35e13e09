#!/usr/bin/env python3
"""Write the pin table of a released LEF for the flow to place pins from.

    python3 scripts/pin_table.py LEF TABLE

Each line of the table gives a signal pin's name, layer and rectangle in um,
as the LEF has them. flow/pin_positions.tsv is written by this script from
release 1.1's LEF (views/duffel_mcs.lef at tag v1.1, equal to release
1.0.1's) and committed.
"""
import re
import sys


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__)
    text = open(argv[1]).read()
    rows = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        layers = re.findall(r"LAYER (\S+) ;\s+RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", body)
        if len(layers) != 1:
            sys.exit(f"pin_table: pin {name} has {len(layers)} rectangles, expected one")
        rows.append("\t".join((name,) + layers[0]))
    if not rows:
        sys.exit("pin_table: no signal pin found")
    with open(argv[2], "w") as handle:
        handle.write("# pin\tlayer\tx0\ty0\tx1\ty1 (um), from release 1.1's LEF by scripts/pin_table.py\n")
        handle.write("\n".join(rows) + "\n")
    print(f"pin_table: {len(rows)} pins written to {argv[2]}")


if __name__ == "__main__":
    main(sys.argv)
