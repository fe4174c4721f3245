#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift.sh : scan shift simulation through every chain
# ----------------------------------------------------------------------------
# Usage: scripts/scan_shift.sh [DESIGN [CHAIN_REPORT]]
#   DESIGN: scan database (.odb) or a netlist written from it (.v),
#   default build/flow/scan/sitiawan_rip.odb; CHAIN_REPORT: default
#   build/flow/scan/chains.rpt.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

design=${1:-build/flow/scan/sitiawan_rip.odb}
chain_report=${2:-build/flow/scan/chains.rpt}
name=$(basename "$design")
work=build/scan_shift/${name%.*}
time_limit=1200

fail() {
  echo "scan_shift: FAIL, $*"
  exit 1
}

# ============================================================================
# Tools and models
# ============================================================================
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp      >/dev/null || fail "vvp not found"
[ -n "${PDK_ROOT:-}" ]         || fail "PDK_ROOT is not set"
[ -f "$design" ]               || fail "$design not found"
[ -f "$chain_report" ]         || fail "$chain_report not found"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
stdcell=$kit/sg13g2_stdcell/verilog
sram=$kit/sg13g2_sram/verilog
io=$kit/sg13g2_io/verilog/sg13g2_io.v
for file in "$stdcell/sg13g2_stdcell.v" "$stdcell/sg13g2_udp.v" "$io" \
            "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
  [ -f "$file" ] || fail "kit model $file not found"
done

rm -rf "$work"
mkdir -p "$work"

# The kit's registers change Q in zero time, so behind a clock tree a
# register whose clock passes more cells can take the value that its
# neighbour has just shifted in. A run-time copy of the models gives every
# register output 1 ns.
sed 's/^\([[:space:]]*\)buf (Q, int_fwire_IQ);/\1buf #(1) (Q, int_fwire_IQ);/' \
  "$stdcell/sg13g2_stdcell.v" > "$work/sg13g2_stdcell_q_delay.v"
registers=$(grep -c 'buf #(1) (Q, int_fwire_IQ);' "$work/sg13g2_stdcell_q_delay.v" || true)
[ "$registers" -gt 0 ] || fail "no register output found in the kit models"

# The output pads and bond pads come from tests/scan_shift/pad_models.v.
awk '/^module sg13g2_IOPadOut(16|30)mA /{skip=1} !skip{print} /^endmodule/{skip=0}' \
  "$io" > "$work/sg13g2_io_kit.v"

# ============================================================================
# Netlist and chains
# ============================================================================
case "$design" in
  *.odb)
    command -v openroad >/dev/null || fail "openroad not found"
    netlist=$work/sitiawan_rip.v
    printf 'read_db %s\nwrite_verilog %s\n' "$design" "$netlist" > "$work/write_netlist.tcl"
    openroad -no_init -threads 1 -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
      || { tail -20 "$work/write_netlist.log"; fail "write_verilog from $design"; }
    ;;
  *.v)
    netlist=$design
    ;;
  *)
    fail "$design is neither a database nor a netlist"
    ;;
esac

lengths=()
chained=0
for chain in 0 1 2 3; do
  length=$(awk -v k="$chain" '$1 == k && $4 ~ /^[0-9]+$/ {print $4}' "$chain_report")
  [ -n "$length" ] || fail "chain $chain missing from $chain_report"
  lengths+=("+length$chain=$length")
  chained=$((chained + length))
done
held_out=$(grep -c '^left out: ' "$chain_report" || true)
echo "scan_shift: $netlist, chains from $chain_report (${lengths[*]})"

# ============================================================================
# Spare flops
# ============================================================================

# Scan flops of the netlist, and for every spare flop (spare_CC_RR_*) the
# nets on its SCD, SCE and Q; tie-low nets are listed too.
awk '
  function net(pin,   found) {
    if (!match(statement, "\\." pin "\\([^)]*\\)")) return ""
    found = substr(statement, RSTART + length(pin) + 2, RLENGTH - length(pin) - 3)
    gsub(/^ +| +$/, "", found)
    return found
  }
  function judge(   fields) {
    split(statement, fields, " ")
    if (fields[1] == "sg13g2_tielo") print "tielo", net("L_LO")
    if (fields[1] !~ /^sg13g2_sdf/) return
    if (fields[2] ~ /^spare_[0-9][0-9]_[0-9][0-9]_/) print "spare", fields[2], net("SCD"), net("SCE"), (net("Q") == "" ? "open" : net("Q"))
    else scan++
  }
  /^ *sg13g2_/ { statement = $0; open = 1 }
  open && !/^ *sg13g2_/ { statement = statement " " $0 }
  open && /; *$/ { judge(); open = 0 }
  END { print "scan", scan + 0 }
' "$netlist" > "$work/flops.txt" || fail "scan flops from $netlist"

scan_flops=$(awk '$1 == "scan" {print $2}' "$work/flops.txt")
spares=$(awk '$1 == "spare"' "$work/flops.txt" | wc -l)
[[ "$scan_flops" =~ ^[0-9]+$ ]] && [ "$scan_flops" -gt 0 ] || fail "no scan flops found in $netlist"
echo "scan_shift: $scan_flops scan flops, $chained in chains and $held_out held out; $spares spare flops outside the chains"
awk '$1 == "spare" {print "scan_shift: spare flop " $2}' "$work/flops.txt"
[ "$scan_flops" -eq $((chained + held_out)) ] \
  || fail "$scan_flops scan flops in $netlist, $((chained + held_out)) in $chain_report"

# A spare flop has SCD and SCE on tie-low nets and Q open.
awk '
  NR == FNR { if ($1 == "tielo") low[$2] = 1; next }
  $1 == "spare" && !(($3 in low) && ($4 in low) && $5 == "open") { print "scan_shift: spare flop " $2 " on SCD " $3 ", SCE " $4 ", Q " $5 }
' "$work/flops.txt" "$work/flops.txt" > "$work/spare_faults.txt"
[ ! -s "$work/spare_faults.txt" ] || { cat "$work/spare_faults.txt"; fail "$(wc -l < "$work/spare_faults.txt") spare flops not held out of the chains"; }

# In the simulation every spare flop must be clocked, never see SCE high and
# never change Q once it is known, which a spare flop in a chain would do.
monitor=()
if [ "$spares" -gt 0 ]; then
  monitor=(-s spare_monitor "$work/spare_monitor.sv")
  awk '
    BEGIN { print "module spare_monitor;\n  int clocked = 0;\n  int toggles = 0;\n  int enables = 0;" }
    $1 == "spare" {
      count++
      path = "scan_shift_tb.dut." $2
      print "  logic known_" count " = 1'"'"'b0;"
      print "  always @(" path ".Q) begin"
      print "    if (known_" count ") toggles++;"
      print "    known_" count " = (" path ".Q === 1'"'"'b0 || " path ".Q === 1'"'"'b1);"
      print "  end"
      print "  always @(posedge " path ".CLK) if (" path ".SCE !== 1'"'"'b0) enables++;"
    }
    END {
      print "  final begin"
      for (k = 1; k <= count; k++) print "    clocked += known_" k ";"
      print "    $display(\"scan_shift: " count " spare flops, %0d clocked, %0d output changes, %0d clock edges with SCE not low\","
      print "             clocked, toggles, enables);"
      print "  end"
      print "endmodule"
    }' "$work/flops.txt" > "$work/spare_monitor.sv"
fi

# ============================================================================
# Compile and run
# ============================================================================
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb "${monitor[@]}" \
  tests/scan_shift/scan_shift_tb.sv \
  "$netlist" \
  tests/scan_shift/pad_models.v \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  -l "$work/sg13g2_stdcell_q_delay.v" \
  -l "$stdcell/sg13g2_udp.v" \
  -l "$work/sg13g2_io_kit.v" \
  -l "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  -l "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  -l "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  -l "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "compile, see $work/compile.log"; }

status=0
timeout "$time_limit" vvp -n "$work/scan_shift.vvp" "${lengths[@]}" > "$work/run.log" 2>&1 || status=$?
grep -E '^(scan_shift:|FATAL|ERROR)' "$work/run.log" || true

[ "$status" -ne 124 ] || fail "time-out after $time_limit s"
[ "$status" -eq 0 ]   || fail "simulation exit status $status, see $work/run.log"
if [ "$spares" -gt 0 ]; then
  grep -q "^scan_shift: $spares spare flops, $spares clocked, 0 output changes, 0 clock edges with SCE not low$" \
    "$work/run.log" || fail "spare flops unclocked or moving in the shift, see $work/run.log"
fi
grep -q '^scan_shift: PASS$' "$work/run.log" || exit 1
