#!/usr/bin/env bash
# ============================================================================
# rtl_equiv.sh
# Proof that release 2.0's timing changes to the RTL keep every cycle
# ============================================================================
#
# Release 2.0 may change the RTL only in ways that keep every cycle at every
# port and register. This script proves the changed units equal, register
# for register, to those of a base commit (default: 3090aa6, release 1.1's
# function with the filter sweep fix), by Yosys's equiv_make, equiv_simple
# and equiv_induct:
#
#   mcs_accuracy  the restart of a counter is a compare of two sources in
#                 place of the OR of 32 decoded selects
#   mcs_cancel    the output register and the seven FIFO words load through
#                 flop enables in place of clock gates. The base's gates are
#                 rewritten as what they are in functional mode, an enable
#                 that is the gate's enable (scan_en at 0), and the proof
#                 holds for that mode; in shift every flop takes scan data
#                 through its scan multiplexer in both.
#
#     scripts/rtl_equiv.sh [BASE] [RTL_DIR]
#
# RTL_DIR (default rtl) holds the changed sources. It fails unless every
# $equiv cell of both units is proved.

set -euo pipefail
base=${1:-3090aa6}
rtl=${2:-rtl}
work=build/rtl-equiv
rm -rf "$work"
mkdir -p "$work"

git show "$base:rtl/mcs_accuracy.sv" | sed 's/^module mcs_accuracy\b/module mcs_accuracy_base/' > "$work/base_accuracy.sv"
git show "$base:rtl/mcs_cancel.sv" > "$work/base_cancel_gated.sv"

python3 - "$work/base_cancel_gated.sv" "$work/base_cancel.sv" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
before = text
text = re.sub(r"^module mcs_cancel\b", "module mcs_cancel_base", text, flags=re.M)
text = re.sub(r"  mcs_clock_gate u_out_gate \(.*?\);\n", "", text, flags=re.S)
text = re.sub(r"    mcs_clock_gate u_gate \(.*?\);\n", "", text, flags=re.S)
text = text.replace("always_ff @(posedge out_clk) begin\n    if (fifo_pop)",
                    "always_ff @(posedge clk) if (out_load) begin\n    if (fifo_pop)")
text = text.replace("always_ff @(posedge word_clk) begin\n      if (first)",
                    "always_ff @(posedge clk) if (first || second) begin\n      if (first)")
text = text.replace("  input  logic        scan_en,\n", "")
for gone in ("mcs_clock_gate", "posedge out_clk", "posedge word_clk", "scan_en"):
    if gone in text:
        sys.exit(f"rtl_equiv: the base's cancel unit still has {gone} after the rewrite")
open(sys.argv[2], "w").write(text)
PY

status=0
for unit in accuracy cancel; do
  cat > "$work/$unit.ys" <<YS
read_slang $work/base_$unit.sv
read_slang $rtl/mcs_$unit.sv
proc
opt_clean
rename mcs_${unit}_base gold
rename mcs_$unit gate
async2sync
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
YS
  if timeout 1800 yosys -q -l "$work/$unit.log" "$work/$unit.ys" > /dev/null 2>&1 \
     && grep -q "are proven and 0 are unproven" "$work/$unit.log"; then
    echo "rtl_equiv: mcs_$unit equal to $base: $(grep -o '[0-9]* are proven and 0 are unproven' "$work/$unit.log")"
  else
    echo "rtl_equiv: mcs_$unit NOT proved equal to $base; see $work/$unit.log"
    status=1
  fi
done
exit $status
