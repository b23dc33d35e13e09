#!/usr/bin/env python3
# ============================================================================
# equiv_rewrite.py
# Proof copy of a unit with gates and one macro cut out
# ============================================================================
#
# Writes a copy of a unit for scripts/rtl_equiv.sh:
#
#   - every mcs_clock_gate on flops becomes the enable of those flops, which
#     is what the gate is in functional mode (scan_en at 0);
#   - the one macro instance is cut out, its input pins become outputs named
#     cut_PIN and its read data an input, so that both copies see the same
#     read data and are compared at every macro pin in every cycle;
#   - the output cut_covered is the AND of (!ENABLE || GATE_ENABLE) over
#     the macro's clock pins, 1 for a clock pin that is not gated.
#
#     equiv_rewrite.py SOURCE OUTPUT MODULE_NAME INSTANCE
#
# The macro's clock pins and their enables are given in MACROS below. The
# script fails if a gate's clock reaches neither a flop nor the macro.

import re
import sys

MACROS = {
    "mcs_sram_256x64": {
        "clocks": {"clk": "enable"},
        "inputs": {"enable": 1, "write": 1, "addr": 8, "write_data": 64},
        "outputs": {"read_data": 64},
        "ignored": [],
    },
    "mcs_rf_64x64": {
        "clocks": {"clk": ("write_enable", "read_enable")},
        "inputs": {"write_enable": 1, "write_addr": 6, "write_data": 64, "read_enable": 1, "read_addr": 6},
        "outputs": {"read_data": 64},
        "ignored": ["scan_en"],
    },
    "fakeregfile_64x64": {
        "clocks": {"wclk": "wen_in", "rclk": "ren_in"},
        "inputs": {"wen_in": 1, "waddr_in": 6, "wdata_in": 64, "wmask_in": 64, "ren_in": 1, "raddr_in": 6},
        "outputs": {"rdata_out": 64},
        "ignored": [],
    },
}

source, output, module_name, instance = sys.argv[1:5]
text = open(source).read()

# Clock gates
gates = {}
gate_pattern = re.compile(r"^[ \t]*mcs_clock_gate (\w+) \((.*?)\);\n", re.S | re.M)
for match in gate_pattern.finditer(text):
    pins = dict(re.findall(r"\.(\w+)\s*\(([^()]*(?:\([^()]*\)[^()]*)*)\)", match.group(2)))
    gates[pins["gated_clk"].strip()] = (pins["clk"].strip(), pins["enable"].strip())
text = gate_pattern.sub("", text)

macro_clock_enables = {}
for gated, (clock, enable) in gates.items():
    flops = re.compile(r"always_ff @\(posedge " + re.escape(gated) + r"\) begin")
    if flops.search(text):
        text = flops.sub(f"always_ff @(posedge {clock}) if ({enable}) begin", text)
    else:
        macro_clock_enables[gated] = enable

# Macro instance
instance_pattern = re.compile(r"^[ \t]*(\w+) " + re.escape(instance) + r" \((.*?)\);\n", re.S | re.M)
match = instance_pattern.search(text)
if not match or match.group(1) not in MACROS:
    sys.exit(f"equiv_rewrite: no macro instance {instance} in {source}")
macro = MACROS[match.group(1)]
pins = {name: value.strip() for name, value in re.findall(r"\.(\w+)\s*\(([^()]*(?:\([^()]*\)[^()]*)*)\)", match.group(2))}

ports = []
body = []
covered = []
for pin, enables in macro["clocks"].items():
    clock = pins.pop(pin)
    if isinstance(enables, str):
        enables = (enables,)
    for enable in enables:
        if clock in macro_clock_enables:
            covered.append(f"(!({pins[enable]}) || ({macro_clock_enables.pop(clock)}))")
        elif clock in gates:
            sys.exit(f"equiv_rewrite: gate of {clock} also clocks flops")
for pin, width in macro["inputs"].items():
    ports.append(f"  output logic [{width - 1}:0] cut_{pin},")
    body.append(f"  assign cut_{pin} = {pins.pop(pin)};")
for pin, width in macro["outputs"].items():
    ports.append(f"  input  logic [{width - 1}:0] cut_{pin},")
    body.append(f"  assign {pins.pop(pin)} = cut_{pin};")
for pin in macro["ignored"]:
    pins.pop(pin, None)
if pins:
    sys.exit(f"equiv_rewrite: pins {sorted(pins)} of {instance} not known")
if macro_clock_enables:
    sys.exit(f"equiv_rewrite: gated clocks {sorted(macro_clock_enables)} reach neither flops nor {instance}")
ports.append("  output logic cut_covered,")
body.append("  assign cut_covered = " + (" && ".join(covered) if covered else "1'b1") + ";")
text = instance_pattern.sub("\n".join(body) + "\n", text)

# Module name and ports
header = re.compile(r"^module \w+ \(\n", re.M)
if not header.search(text):
    sys.exit(f"equiv_rewrite: no ANSI module header in {source}")
text = header.sub(f"module {module_name} (\n" + "\n".join(ports) + "\n", text, count=1)

for gone in ("mcs_clock_gate", instance + " ("):
    if gone in text:
        sys.exit(f"equiv_rewrite: {gone!r} left in the copy of {source}")
open(output, "w").write(text)
