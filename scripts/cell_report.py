#!/usr/bin/env python3
# ============================================================================
# cell_report.py
# Cell count, area and SLVT share of a netlist
# ============================================================================

import re
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT_PCT = 28.0


def lef_sizes(platform):
    sizes = {}
    for lef in sorted(Path(platform, "lef").glob("*.lef")):
        master = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = float(words[1]) * float(words[3])
                master = None
    return sizes


def instances(netlist):
    text = Path(netlist).read_text()
    module = re.search(r"\bmodule\s+(\S+)(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"cell_report: no module in {netlist}")
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    skip = {"module", "input", "output", "inout", "wire", "reg", "assign"}
    return Counter(m.group(1) for m in pattern.finditer(module.group(2)) if m.group(1) not in skip)


def kind(master):
    if master.startswith(("fakeram", "fakeregfile")):
        return "macro"
    if master.startswith(("DFF", "SDF")):
        return "flop"
    if master.startswith("ICG"):
        return "clock gate"
    if master.startswith(("TIEHI", "TIELO")):
        return "tie"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    return "logic"


def flavour(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}[match.group(1)] if match else "other"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_report.py NETLIST PLATFORM_DIR")
    netlist, platform = sys.argv[1:]
    sizes = lef_sizes(platform)
    counts = instances(netlist)

    missing = sorted(m for m in counts if m not in sizes)
    if missing:
        sys.exit(f"cell_report: no LEF size for {', '.join(missing)}")

    by_kind = Counter()
    area_by_kind = Counter()
    by_flavour = Counter()
    for master, count in counts.items():
        by_kind[kind(master)] += count
        area_by_kind[kind(master)] += count * sizes[master]
        if kind(master) != "macro":
            by_flavour[flavour(master)] += count

    cells = sum(c for k, c in by_kind.items() if k != "macro")
    logic_cells = cells - by_kind["buffer"] - by_kind["tie"]
    area = sum(a for k, a in area_by_kind.items() if k != "macro")
    slvt_pct = 100.0 * by_flavour["SLVT"] / cells if cells else 0.0

    print(f"{'Netlist':<22}{netlist}")
    print(f"{'Cells':<22}{cells}")
    print(f"{'Cells, no buf/tie':<22}{logic_cells}")
    for name in ("logic", "flop", "clock gate", "buffer", "tie", "macro"):
        print(f"  {name:<20}{by_kind[name]:>8}{area_by_kind[name]:>12.1f} um2")
    print(f"{'Cell area':<22}{area:.1f} um2")
    for name in ("LVT", "RVT", "SLVT"):
        share = 100.0 * by_flavour[name] / cells if cells else 0.0
        print(f"  {name:<20}{by_flavour[name]:>8}{share:>11.1f} %")
    print(f"{'SLVT share':<22}{slvt_pct:.1f} % (limit {SLVT_LIMIT_PCT:.0f} %)")

    if not cells:
        sys.exit("cell_report: no cells")
    if slvt_pct > SLVT_LIMIT_PCT:
        sys.exit(f"cell_report: SLVT share {slvt_pct:.1f} % above {SLVT_LIMIT_PCT:.0f} %")


if __name__ == "__main__":
    main()
