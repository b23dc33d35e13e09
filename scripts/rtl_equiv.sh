#!/usr/bin/env bash
# ============================================================================
# rtl_equiv.sh
# Proof that release 2.1's macro clock gates keep every cycle
# ============================================================================
#
# Release 2.1 may change the RTL only in ways that keep every cycle at every
# port and register. This script proves each changed unit equal, register
# for register, to that of a base commit (default: 2a43f0a, release 2.0),
# by Yosys's equiv_make, equiv_simple and equiv_induct:
#
#   mcs_filter_bank  the macro's clock runs through a gate of its own
#   mcs_rf_64x64     each port clock of the macro runs through a gate
#   mcs_cmd_out      the payload store takes scan_en for its gates
#
# The base copy of mcs_cmd_out gets the core reset mask on cmd_valid and
# command_sent that the block has since release 2.2, because that change
# shows at the port by design and is tested by the testbench's reset_core run.
#
# scripts/equiv_rewrite.py writes both copies of a unit. A gate on flops
# stands for their enable, as in functional mode (scan_en at 0). The unit's
# macro is cut out, so that both copies get the same read data and are
# compared at every macro input pin in every cycle, and cut_covered (1 in
# the base) must equal (!ENABLE || GATE_ENABLE) at each gated clock pin. A
# macro does nothing with its enable low, so a gate that is open whenever
# the enable is high keeps every cycle. No register is left unpaired.
#
# The proof is then run on two wrong copies, a bank gate without its sweep
# and read terms and a payload write gate enabled by the read, and each
# must fail.
#
#     scripts/rtl_equiv.sh [BASE] [RTL_DIR]
#
# RTL_DIR (default rtl) holds the changed sources. It fails unless every
# $equiv cell of every unit is proved and both wrong copies fail.

set -euo pipefail
base=${1:-2a43f0a}
rtl=${2:-rtl}
work=build/rtl-equiv
rm -rf "$work"
mkdir -p "$work"

# Proof of one unit: NAME SOURCE INSTANCE [NEW_INPUT], the base taken from
# git. A new input of the unit (the gates' scan_en) is added to the base
# unconnected.
prove() {
  local unit=$1 source=$2 instance=$3 new_input=${4:-}
  local module added=""
  module=$(basename "$source" .sv)
  git show "$base:rtl/$module.sv" > "$work/$unit.base_source.sv"
  if [ "$module" = mcs_cmd_out ]; then
    sed -i -e 's/^  assign command_sent = out_valid && cmd_ready;/  assign command_sent = cmd_valid \&\& cmd_ready;/' \
           -e 's/^  assign cmd_valid = out_valid;/  assign cmd_valid = out_valid \&\& !core_reset;/' \
      "$work/$unit.base_source.sv"
    test "$(grep -c -e 'command_sent = cmd_valid && cmd_ready' -e 'cmd_valid = out_valid && !core_reset' "$work/$unit.base_source.sv")" -eq 2
  fi
  python3 scripts/equiv_rewrite.py "$work/$unit.base_source.sv" "$work/$unit.gold.sv" "${module}_base" "$instance"
  python3 scripts/equiv_rewrite.py "$source" "$work/$unit.gate.sv" "$module" "$instance"
  if [ -n "$new_input" ]; then
    added="add -input $new_input 1 gold"
  fi
  cat > "$work/$unit.ys" <<YS
read_slang $work/$unit.gold.sv
read_slang $work/$unit.gate.sv
proc
opt_clean
rename ${module}_base gold
rename $module gate
$added
async2sync
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
YS
  timeout 1800 yosys -q -l "$work/$unit.log" "$work/$unit.ys" > /dev/null 2>&1 \
    && grep -q "are proven and 0 are unproven" "$work/$unit.log"
}

status=0
for entry in "filter_bank $rtl/mcs_filter_bank.sv u_sram" \
             "rf_64x64 $rtl/mcs_rf_64x64.sv u_macro scan_en" \
             "cmd_out $rtl/mcs_cmd_out.sv u_payload"; do
  set -- $entry
  if prove "$@"; then
    echo "rtl_equiv: $(basename "$2" .sv) equal to $base: $(grep -o '[0-9]* are proven and 0 are unproven' "$work/$1.log")"
  else
    echo "rtl_equiv: $(basename "$2" .sv) NOT proved equal to $base; see $work/$1.log"
    status=1
  fi
done

# ----------------------------------------------------------------------------
# Wrong copies
# ----------------------------------------------------------------------------

mkdir -p "$work/wrong"
sed 's/^                              || (!held_valid && (sweep_pending || !queue_empty));/;/' \
  "$rtl/mcs_filter_bank.sv" > "$work/wrong/mcs_filter_bank.sv"
sed '/u_write_gate/,/);/s/\.enable      (write_enable)/.enable      (read_enable)/' \
  "$rtl/mcs_rf_64x64.sv" > "$work/wrong/mcs_rf_64x64.sv"
for entry in "wrong_filter_bank $work/wrong/mcs_filter_bank.sv u_sram $rtl/mcs_filter_bank.sv" \
             "wrong_rf_64x64 $work/wrong/mcs_rf_64x64.sv u_macro $rtl/mcs_rf_64x64.sv scan_en"; do
  set -- $entry
  if cmp -s "$2" "$4"; then
    echo "rtl_equiv: the wrong copy of $(basename "$4") is the same as the source"
    status=1
  elif prove "$1" "$2" "$3" "${5:-}"; then
    echo "rtl_equiv: wrong copy of $(basename "$4") proved equal; the proof misses a gate that stays shut"
    status=1
  elif grep -q "Unproven \$equiv .*cut_covered_gold" "$work/$1.log"; then
    echo "rtl_equiv: wrong copy of $(basename "$4") fails as it must: $(grep -o '[0-9]* are proven and [0-9]* are unproven' "$work/$1.log")"
  else
    echo "rtl_equiv: wrong copy of $(basename "$4") did not reach the proof; see $work/$1.log"
    status=1
  fi
done
exit $status
