#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Sign-off power summed by unit and by kind
# ============================================================================
#
# Reads the power check of a sign-off run (report.json and
# power/instances.tsv) and the final netlist, and prints the sign-off's
# figures, then the per-instance power summed by unit and by kind.
#
#     power_breakdown.py SIGNOFF_DIR NETLIST LIMITS_TOML [FLOP_CLOCK_MW]
#
# LIMITS_TOML gives the specification's power of each macro ([power]
# macro_mw), which the sign-off adds to the macro's Liberty power.
# A cell without a unit in its name (synthesis, buffering and repair cells)
# goes to the unit that most of the named cells it drives, through other
# such cells, belong to, or else to that of the cells that drive it.
# FLOP_CLOCK_MW, from scripts/flop_clock_power.tcl, splits the flops into
# their clock pins and the rest.

import collections
import json
import re
import sys
import tomllib
from pathlib import Path

signoff = Path(sys.argv[1])
netlist = Path(sys.argv[2])
macro_mw = tomllib.loads(Path(sys.argv[3]).read_text())["power"]["macro_mw"]
flop_clock_mw = float(sys.argv[4]) if len(sys.argv) > 4 else None

report = json.loads((signoff / "report.json").read_text())
figures = report.get("figures", {})
names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
         "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
missing = [name for name in names if name not in figures]
if missing:
    sys.exit(f"power_breakdown: {', '.join(missing)} not in {signoff / 'report.json'}")

# Instances
power = {}
cells = {}
with open(signoff / "power" / "instances.tsv") as table:
    header = table.readline().split("\t")
    if header[:3] != ["instance", "cell", "internal_w"]:
        sys.exit("power_breakdown: instances.tsv has an unknown header")
    for line in table:
        name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
        power[name] = (float(internal), float(switching), float(leakage))
        cells[name] = cell

# Netlist connectivity
OUTPUT_PINS = re.compile(r"^(Y|Q|QN|GCLK|CON|SN|H|L|rd_out|rdata_out)$")
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")
drives = collections.defaultdict(set)
driven_by = collections.defaultdict(set)
net_sinks = collections.defaultdict(set)
net_driver = {}
text = netlist.read_text()
body = text[text.find(");") + 2:]
for match in instance_pattern.finditer(body):
    cell, name, pins = match.groups()
    if cell in ("module", "wire", "input", "output", "assign"):
        continue
    name = name.lstrip("\\").replace("\\", "")
    for pin, net in pin_pattern.findall(pins):
        net = net.strip()
        if not net:
            continue
        for bit in re.findall(r"\\?[^\s{},]+(?:\s*\[\d+\])?", net):
            bit = bit.replace("\\", "").replace(" ", "")
            if OUTPUT_PINS.match(pin):
                net_driver[bit] = name
            else:
                net_sinks[bit].add(name)
for net, driver in net_driver.items():
    for sink in net_sinks.get(net, ()):
        drives[driver].add(sink)
        driven_by[sink].add(driver)


def named_unit(name):
    parts = name.split(".")
    if len(parts) < 2:
        return None
    if parts[0].startswith("g_lane"):
        return re.sub(r"\[\d+\]", "", parts[1]) if len(parts) > 2 else None
    return parts[0]


def search(start, edges):
    votes = collections.Counter()
    seen = {start}
    frontier = [start]
    for _ in range(12):
        following = []
        for name in frontier:
            for other in sorted(edges.get(name, ())):
                if other in seen:
                    continue
                seen.add(other)
                unit = named_unit(other)
                if unit:
                    votes[unit] += 1
                else:
                    following.append(other)
        if votes:
            return votes.most_common(1)[0][0]
        frontier = following[:2000]
    return None


def kind_of(name, cell):
    if cell.startswith(("fakeram", "fakeregfile")):
        return "macros' Liberty"
    if cell.startswith("ICG"):
        return "clock gates"
    if name.startswith(("clkbuf", "clkload", "delaybuf", "clknet")) or re.match(r"^cts_", name):
        return "tree buffers"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "flops"
    if cell.startswith(("TAPCELL", "FILLER", "DECAP", "TIE")):
        return "taps, fill and ties"
    return "the rest"


units = collections.defaultdict(float)
kinds = collections.defaultdict(float)
unattributed = 0
for name, (internal, switching, leakage) in power.items():
    total_mw = 1000.0 * (internal + switching + leakage)
    kind = kind_of(name, cells[name])
    kinds[kind] += total_mw
    if kind == "tree buffers":
        unit = "clock tree"
    else:
        unit = named_unit(name) or search(name, drives) or search(name, driven_by)
    if unit is None:
        unit = "(no unit reached)"
        unattributed += total_mw > 0
    units[unit] += total_mw

macro_liberty = kinds["macros' Liberty"]
macro_specification = sum(macro_mw[cells[name]] for name in power if cells[name] in macro_mw)
instance_sum = sum(kinds.values())

print(f"Sign-off figures ({signoff.name}), mW")
for name in names[:-1]:
    print(f"  {name:28s} {figures[name]:9.3f}")
print(f"  {'workload_ns':28s} {figures['workload_ns']:9.1f}")
print()
print("By kind, mW")
rows = dict(kinds)
rows["macros' specification power"] = macro_specification
macro_leakage = 1000.0 * sum(power[name][2] for name in power if kind_of(name, cells[name]) == "macros' Liberty")
rows["macros' Liberty, leakage"] = macro_leakage
rows["macros' Liberty, clock pins and the rest"] = rows.pop("macros' Liberty") - macro_leakage
if flop_clock_mw is not None:
    rows["flops, clock pins"] = flop_clock_mw
    rows["flops, the rest"] = rows.pop("flops") - flop_clock_mw
for kind, value in sorted(rows.items(), key=lambda item: -item[1]):
    print(f"  {kind:44s} {value:9.3f}")
print(f"  {'total':44s} {instance_sum + macro_specification:9.3f}")
print()
print("By unit, mW (the macros' specification power left out)")
for unit, value in sorted(units.items(), key=lambda item: -item[1]):
    print(f"  {unit:44s} {value:9.3f}")
print(f"  {'total':44s} {instance_sum:9.3f}")
if unattributed:
    print(f"  {unattributed} cells with power reached no unit")
if abs(macro_liberty + macro_specification - figures["macro_power_mw"]) > 0.001 * figures["macro_power_mw"]:
    sys.exit(f"power_breakdown: the macros give {macro_liberty + macro_specification:.3f} mW, "
             f"not the sign-off's {figures['macro_power_mw']:.3f}")
if abs(instance_sum + macro_specification - figures["power_mw"]) > 0.001 * figures["power_mw"]:
    sys.exit(f"power_breakdown: the instances and the macros' specification power give "
             f"{instance_sum + macro_specification:.3f} mW, not the sign-off's {figures['power_mw']:.3f}")
