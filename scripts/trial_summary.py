#!/usr/bin/env python3
# ============================================================================
# trial_summary.py
# Tables of the trial timing runs by unit and class
# ============================================================================

import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

RUNS = ("layout_1176_SS", "layout_{period}_SS", "layout_1176_FF", "layout_{period}_FF", "layout_swapped_{period}_FF",
        "place_base_1176_SS", "place_base_{period}_SS", "place_trial_1176_SS", "place_trial_{period}_SS")
SLVT_LIMIT_PCT = 28.0
NEAR_PS = 20.0
PATH_GROUPS = 5


def read_table(path):
    if not path.exists():
        return None
    with path.open() as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def read_summary(folder):
    path = folder / "summary.tsv"
    if not path.exists():
        return None
    return dict(line.rstrip("\n").split("\t", 1) for line in path.open() if "\t" in line)


def read_endpoints(path):
    rows = read_table(path) or []
    for row in rows:
        row["slack_ps"] = float(row["slack_ps"])
        row["stages"] = int(row["stages"])
        row["slvt_stages"] = int(row["slvt_stages"])
    return rows


# ----------------------------------------------------------------------------
# Units and classes
# ----------------------------------------------------------------------------

def unit_of(pin):
    instance = pin.rsplit("/", 1)[0]
    if ".u_bank." in instance:
        return "u_filter bank"
    parts = instance.split(".")
    lane = ""
    if parts[0].startswith("g_lane["):
        lane = parts[0][len("g_lane"):]
        parts = parts[1:]
    for part in parts:
        if part.startswith("u_"):
            return part + lane
    return "top"


def class_of(row):
    if row["group"] == "path delay":
        return "crossing bound"
    if row["start_kind"] == "port":
        return "input port"
    if row["end_kind"] == "port":
        return "output port"
    if row["end_kind"] == "gate":
        return "clock-gate enable"
    if row["start_kind"] == "macro" and row["end_kind"] == "macro":
        return "macro to macro"
    if row["start_kind"] == "macro":
        return "macro to register"
    if row["end_kind"] == "macro":
        return "register to macro"
    return "register to register"


def group_of(row):
    start = "port" if row["start_kind"] == "port" else unit_of(row["start"])
    end = "port" if row["end_kind"] == "port" else unit_of(row["end"])
    return f"{start} to {end}", class_of(row)


def end_instance(row):
    return row["end"] if row["end_kind"] == "port" else row["end"].rsplit("/", 1)[0]


# ----------------------------------------------------------------------------
# Path reports
# ----------------------------------------------------------------------------

def path_blocks(report):
    if not report.exists():
        return {}
    blocks = {}
    for block in re.split(r"\n(?=Startpoint: )", report.read_text()):
        match = re.search(r"^Endpoint: (\S+)", block, re.M)
        if block.startswith("Startpoint: ") and match and match.group(1) not in blocks:
            blocks[match.group(1)] = block.strip()
    return blocks


# Launch and capture clock latency, pessimism removal and setup time of a path
def clock_terms(block):
    latencies = [float(value) for value in re.findall(r"^\s+(-?[\d.]+)\s+[\d.]+\s+clock network delay", block, re.M)]
    crpr = re.search(r"^\s+(-?[\d.]+)\s+[\d.]+\s+clock reconvergence pessimism", block, re.M)
    setup = re.search(r"^\s+(-?[\d.]+)\s+[\d.]+\s+library setup time", block, re.M)
    if len(latencies) != 2:
        return None
    return latencies[0], latencies[1], float(crpr.group(1)) if crpr else 0.0, float(setup.group(1)) if setup else 0.0


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def print_runs(work, period):
    print("Runs")
    print(f"{'run':<22} {'WNS ps':>9} {'TNS ps':>11} {'failing':>8} {'hold ps':>8} {'hold fail':>9} "
          f"{'cells':>7} {'SLVT':>7}")
    for name in RUNS:
        name = name.format(period=period)
        summary = read_summary(work / name)
        if summary is None:
            sys.exit(f"trial_summary.py: no summary of run {name} in {work}")
        cells, slvt = int(summary["cells"]), int(summary["slvt_cells"])
        print(f"{name:<22} {float(summary['setup_wns_ps']):>9.2f} {float(summary['setup_tns_ps']):>11.1f} "
              f"{summary['setup_failing']:>8} {float(summary['hold_wns_ps']):>8.2f} {summary['hold_failing']:>9} "
              f"{cells:>7} {100.0 * slvt / cells:>6.1f}%")
    print()


def print_swaps(work, period):
    name = f"layout_{period}_SS"
    rows = read_table(work / name / "swaps.tsv")
    if rows is None:
        return
    summary = read_summary(work / name)
    cells = int(summary["cells"])
    print(f"Swaps to SLVT in memory, {name} ({cells} cells, SLVT limit {SLVT_LIMIT_PCT:.0f}%)")
    print(f"{'round':>5} {'swapped':>8} {'SLVT':>7} {'WNS ps':>8} {'TNS ps':>9} {'failing':>8} {'hold ps':>8}")
    for row in rows:
        share = 100.0 * int(row["slvt_cells"]) / cells
        print(f"{row['round']:>5} {row['swapped']:>8} {share:>6.1f}% {float(row['setup_wns_ps']):>8.2f} "
              f"{float(row['setup_tns_ps']):>9.1f} {row['setup_failing']:>8} {float(row['hold_wns_ps']):>8.2f}")
    print()


def print_groups(work, name, other=None):
    folder = work / name
    rows = read_endpoints(folder / "endpoints.tsv")
    other_worst = {}
    if other:
        for row in read_endpoints(work / other / "endpoints.tsv"):
            key = group_of(row)
            other_worst[key] = min(other_worst.get(key, row["slack_ps"]), row["slack_ps"])
    if not rows:
        print(f"{name}: no endpoint within 100 ps\n")
        return
    failing = [row for row in rows if row["slack_ps"] < 0]
    chosen = failing or [row for row in rows if row["slack_ps"] < NEAR_PS]
    title = "Failing setup endpoints" if failing else f"Setup endpoints within {NEAR_PS:.0f} ps (none fails)"

    groups = defaultdict(list)
    for row in chosen:
        groups[group_of(row)].append(row)
    swapped = {end_instance(row): row["slack_ps"] for row in read_endpoints(folder / "endpoints_swapped.tsv")}
    has_swaps = (folder / "endpoints_swapped.tsv").exists()
    blocks = path_blocks(folder / "critical_paths.rpt")
    blocks.update({key: value for key, value in path_blocks(folder / "setup_paths.rpt").items() if key not in blocks})

    print(f"{title} of {name}, {len(chosen)} in all")
    print(f"{'units':<28} {'class':<20} {'count':>5} {'WNS':>7} {'TNS':>9} {'stages':>6} {'SLVT':>4} "
          f"{'launch':>7} {'capture':>7} {'CRPR':>5} {'setup':>5} {'swapped':>8} {'placed':>7}")
    for key in sorted(groups, key=lambda key: min(row["slack_ps"] for row in groups[key])):
        members = groups[key]
        worst = min(members, key=lambda row: row["slack_ps"])
        terms = clock_terms(blocks.get(end_instance(worst), ""))
        clocks = "{:>7.1f} {:>7.1f} {:>5.1f} {:>5.1f}".format(*terms) if terms else f"{'--':>7} {'--':>7} {'--':>5} {'--':>5}"
        placed = ""
        if other:
            placed = f"{other_worst[key]:.1f}" if key in other_worst else ">100"
        residual = ""
        if has_swaps:
            left = [swapped[end_instance(row)] for row in members if end_instance(row) in swapped]
            residual = f"{min(left):.1f}" if left else "met"
        print(f"{key[0]:<28} {key[1]:<20} {len(members):>5} {worst['slack_ps']:>7.1f} "
              f"{sum(row['slack_ps'] for row in members):>9.1f} {worst['stages']:>6} {worst['slvt_stages']:>4} "
              f"{clocks} {residual:>8} {placed:>7}")
    print()

    by_unit = defaultdict(list)
    for row in chosen:
        by_unit[unit_of(row["start"] if row["end_kind"] == "port" else row["end"])].append(row)
    print(f"By unit of the endpoint, {name}")
    for unit in sorted(by_unit, key=lambda key: min(row["slack_ps"] for row in by_unit[key])):
        members = by_unit[unit]
        print(f"{unit:<22} {len(members):>6} {min(row['slack_ps'] for row in members):>8.1f} "
              f"{sum(row['slack_ps'] for row in members):>10.1f}")
    print()

    by_class = defaultdict(list)
    for row in chosen:
        by_class[class_of(row)].append(row)
    print(f"By class, {name}")
    for cls in sorted(by_class, key=lambda key: min(row["slack_ps"] for row in by_class[key])):
        members = by_class[cls]
        print(f"{cls:<22} {len(members):>6} {min(row['slack_ps'] for row in members):>8.1f} "
              f"{sum(row['slack_ps'] for row in members):>10.1f}")
    print()

    print(f"Ten worst endpoints of {name}")
    for row in rows[:10]:
        print(f"{row['slack_ps']:>8.1f} {row['stages']:>3} {row['slvt_stages']:>3}  {row['start']}  ->  {row['end']}")
    print()


# ----------------------------------------------------------------------------
# Path excerpts
# ----------------------------------------------------------------------------

def write_paths(work, period, output):
    lines = [f"Written by scripts/trial_summary.py from the reports of scripts/trial_timing.tcl ({work}).",
             "For each run, the ten worst setup endpoints at SS, then the worst path of each of the",
             f"{PATH_GROUPS} worst groups of units and class that fail (or, where none fails, lie within",
             "20 ps). Times in ps.",
             "Clocks are propagated on the layout and ideal on the placement.", ""]
    for name in (f"layout_{period}_SS", f"place_trial_{period}_SS"):
        folder = work / name
        blocks = path_blocks(folder / "critical_paths.rpt")
        blocks.update({key: value for key, value in path_blocks(folder / "setup_paths.rpt").items()
                       if key not in blocks})
        rows = read_endpoints(folder / "endpoints.tsv")
        lines.append(f"== {name}: ten worst endpoints (slack, stages, SLVT stages)")
        for row in rows[:10]:
            lines.append(f"{row['slack_ps']:>8.1f} {row['stages']:>3} {row['slvt_stages']:>3}  "
                         f"{row['start']}  ->  {row['end']}")
        lines.append("")
        failing = [row for row in rows if row["slack_ps"] < 0]
        seen = set()
        for row in failing or [row for row in rows if row["slack_ps"] < NEAR_PS]:
            if group_of(row) in seen:
                continue
            if len(seen) == PATH_GROUPS:
                break
            seen.add(group_of(row))
            units, cls = group_of(row)
            lines.append(f"== {name}: {units}, {cls}, slack {row['slack_ps']:.1f} ps")
            lines.append(blocks.get(end_instance(row), "(path not in the report)"))
            lines.append("")
        swapped = list(path_blocks(folder / "swapped_paths.rpt").values())
        if swapped:
            lines.append(f"== {name}: worst path left after the swaps to SLVT in memory")
            lines.append(swapped[0])
            lines.append("")
    Path(output).write_text("\n".join(lines) + "\n")


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: trial_summary.py TRIAL_WORK PERIOD [PATHS_OUTPUT]")
    work, period = Path(sys.argv[1]), sys.argv[2]
    print_runs(work, period)
    print_swaps(work, period)
    print_groups(work, f"layout_{period}_SS", f"place_trial_{period}_SS")
    print_groups(work, f"place_trial_{period}_SS", f"place_base_{period}_SS")
    print_groups(work, f"place_base_{period}_SS")
    if len(sys.argv) == 4:
        write_paths(work, period, sys.argv[3])


if __name__ == "__main__":
    main()
