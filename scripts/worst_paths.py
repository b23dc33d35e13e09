#!/usr/bin/env python3
# ============================================================================
# worst_paths.py
# Path of least slack from sign-off timing reports
# ============================================================================

import os
import re
import sys

MODES   = ["func", "shift"]
CORNERS = ["SS", "FF"]
CHECKS  = ["setup", "hold"]

SLACK = re.compile(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)")


# Paths of a report as (slack, lines)
def read_paths(path):
    paths = []
    lines = None
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            if line.startswith("Startpoint:"):
                lines = [line]
                continue
            if lines is None:
                continue
            lines.append(line)
            found = SLACK.match(line)
            if found:
                paths.append((float(found.group(1)), lines))
                lines = None
    if lines is not None:
        raise SystemExit(f"worst_paths: {path} ends inside a path")
    return paths


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: worst_paths.py TIMING_FOLDER TITLE")
    folder, title = sys.argv[1], sys.argv[2]

    # Every report must be there and hold a path
    sections = []
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                name = f"{mode}/{corner}/{check}.rpt"
                path = os.path.join(folder, name)
                if not os.path.isfile(path):
                    raise SystemExit(f"worst_paths: no {path}")
                paths = read_paths(path)
                if not paths:
                    raise SystemExit(f"worst_paths: no path in {path}")
                # Paths are listed by group, so the whole report is searched
                slack, lines = min(paths, key=lambda entry: entry[0])
                sections.append((mode, corner, check, name, len(paths), lines))

    print(title)
    print(f"Written by scripts/worst_paths.py from {os.path.abspath(folder)}.")
    print("Each section is the path of least slack in the report named, across its path groups.")
    for mode, corner, check, name, count, lines in sections:
        print()
        print(f"== {mode}, {corner}, {check} ({name}), {count} paths in the report")
        for line in lines:
            print(line)


if __name__ == "__main__":
    main()
