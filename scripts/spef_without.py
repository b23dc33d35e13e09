#!/usr/bin/env python3
# ============================================================================
# spef_without.py
# Copy of a SPEF file without some nets
# ============================================================================

import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: spef_without.py IN.spef OUT.spef NET...")
    source, target, names = sys.argv[1], sys.argv[2], set(sys.argv[3:])

    # Net names in the name map carry escapes before brackets
    left_out = set()
    found = set()
    skipping = False
    in_map = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                index, name = line.split(None, 1)
                name = name.strip().replace("\\", "")
                if name in names:
                    left_out.add(index)
                    found.add(name)
            if line.startswith("*D_NET"):
                skipping = line.split()[1] in left_out
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False

    # Nets that the patch created have no parasitics yet
    print(f"spef_without: {len(found)} of {len(names)} nets left out, {len(names) - len(found)} not in {source}")


if __name__ == "__main__":
    main()
