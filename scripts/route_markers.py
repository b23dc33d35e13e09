#!/usr/bin/env python3
# ============================================================================
# route_markers.py
# Detailed-route markers by rule, layer and region
# ============================================================================

import collections
import re
import sys

# Regions of the frozen floorplan, um (flow/setup.tcl)
REGIONS = [
    ("band",         2.160, 128.544, 213.732, 152.010),
    ("strip_west",   2.160,   2.160,   8.160, 128.544),
    ("field_west",   8.160,   2.160,  41.600, 128.544),
    ("lane0",       41.600,   2.160,  91.226, 128.544),
    ("field_middle", 91.226,  2.160, 124.666,  86.352),
    ("lane0",       91.226,  86.352, 107.946, 128.544),
    ("lane1",      107.946,  86.352, 124.666, 128.544),
    ("lane1",      124.666,   2.160, 174.292, 128.544),
    ("field_east", 174.292,   2.160, 207.732, 128.544),
    ("strip_east", 207.732,   2.160, 213.732, 128.544),
]

BIN = 10.8


def region_of(x, y):
    for name, x0, y0, x1, y1 in REGIONS:
        if x0 <= x < x1 and y0 <= y < y1:
            return name
    return "edge"


def read_markers(path):
    markers = []
    rule = None
    with open(path) as report:
        for line in report:
            found = re.match(r"\s*violation type:\s*(.+?)\s*$", line)
            if found:
                rule = found.group(1)
                continue
            found = re.match(r"\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)", line)
            if found:
                if rule is None:
                    sys.exit(f"route_markers: bbox without a rule in {path}: {line.strip()}")
                x0, y0, x1, y1 = (float(value) for value in found.groups()[:4])
                markers.append((rule, found.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
                rule = None
                continue
            if line.strip().startswith("srcs:") or not line.strip():
                continue
            if rule is not None and re.match(r"\s*(srcs|cell|net)", line):
                continue
    return markers


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: route_markers.py REPORT")
    markers = read_markers(sys.argv[1])
    if not markers:
        sys.exit(f"route_markers: no marker read from {sys.argv[1]}")
    print(f"markers: {len(markers)}")

    by_rule = collections.Counter((rule, layer) for rule, layer, _, _ in markers)
    print("\nrule and layer")
    for (rule, layer), count in by_rule.most_common(20):
        print(f"  {count:7d}  {layer:5s} {rule}")

    by_region = collections.Counter(region_of(x, y) for _, _, x, y in markers)
    print("\nregion")
    for name, count in by_region.most_common():
        print(f"  {count:7d}  {name}")

    by_bin = collections.Counter((int(x // BIN), int(y // BIN)) for _, _, x, y in markers)
    print(f"\nworst {BIN} um tiles (x0, y0)")
    for (column, row), count in by_bin.most_common(25):
        x, y = column * BIN, row * BIN
        print(f"  {count:7d}  ({x:6.1f}, {y:6.1f})  {region_of(x + BIN / 2, y + BIN / 2)}")

    # Offset of each marker from the nearest M5 strap pair, 10.8 um pitch
    offsets = collections.Counter(int(((x - 0.3) % BIN) // 0.54) for _, _, x, _ in markers)
    print("\nx offset from the M5 strap pattern, 0.54 um steps")
    for step in range(int(BIN / 0.54)):
        print(f"  {step * 0.54:5.2f}  {offsets.get(step, 0):7d}")


if __name__ == "__main__":
    main()
