#!/usr/bin/env bash
# ============================================================================
# enable_fractions.sh
# Enabled fraction of each macro and clock gate on the workload
# ============================================================================
#
# Runs the locked bench's workload test on the RTL with
# scripts/enable_count.sv bound in, and writes the enabled fraction of each
# filter bank macro, each payload store port and each clock gate, grouped by
# kind, to build/reports/enable_fractions.txt.
#
#     scripts/enable_fractions.sh [PERIOD_NS]

set -euo pipefail
period=${1:-1.111}
work=build/enable-fractions
rm -rf "$work"
mkdir -p "$work" build/reports

mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
  --cc --main --exe --build -j 4 --Mdir "$work/obj" --top-module duffel_mcs_tb -o bench \
  -Irtl -Itb macros/fakeram_256x64.sv macros/fakeregfile_64x64.sv scripts/enable_count.sv \
  "${sources[@]}" tb/duffel_mcs_tb.sv > "$work/build.log" 2>&1 \
  || { echo "enable_fractions: the build failed, see $work/build.log"; exit 1; }
"$work/obj/bench" +test=workload +period_ns="$period" > "$work/run.log" 2>&1 \
  || { echo "enable_fractions: the workload failed, see $work/run.log"; exit 1; }

python3 - "$work/run.log" "$period" <<'PY' | tee build/reports/enable_fractions.txt
import collections
import re
import sys

rows = [line.split()[1:] for line in open(sys.argv[1]) if line.startswith("ENABLE ")]
if not rows:
    sys.exit("enable_fractions: no ENABLE line in the run log")
groups = collections.OrderedDict()
for path, enabled, cycles in rows:
    path = re.sub(r"^.*?\.dut\.", "", path)
    kind = re.sub(r"\[\d+\]", "[*]", path)
    groups.setdefault(kind, []).append((path, int(enabled), int(cycles)))
print(f"Workload at {sys.argv[2]} ns, cycles outside core reset: {rows[0][2]}")
print(f"{'Gate or macro enable':64s} {'count':>5s} {'mean %':>7s} {'min %':>7s} {'max %':>7s}")
for kind, items in groups.items():
    fractions = [100.0 * enabled / cycles for path, enabled, cycles in items]
    print(f"{kind:64s} {len(items):5d} {sum(fractions) / len(fractions):7.2f} {min(fractions):7.2f} {max(fractions):7.2f}")
PY
