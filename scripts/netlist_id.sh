#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# netlist_id.sh : testbench ID read on a gate-level netlist
# ----------------------------------------------------------------------------
# Usage: scripts/netlist_id.sh [NETLIST [WORK]]
#   NETLIST: default build/flow/synth/sitiawan_rip.v; WORK: default
#   build/netlist_id/ and the name of the netlist's folder.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

netlist=${1:-build/flow/synth/sitiawan_rip.v}
work=${2:-build/netlist_id/$(basename "$(dirname "$netlist")")}
time_limit=900

fail() {
  echo "netlist_id: FAIL, $*"
  exit 1
}

# ============================================================================
# Tools and models
# ============================================================================
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp      >/dev/null || fail "vvp not found"
[ -n "${PDK_ROOT:-}" ]         || fail "PDK_ROOT is not set"
[ -f "$netlist" ]              || fail "$netlist not found"
grep -q '^module sitiawan_rip *(' "$netlist" || fail "$netlist holds no module sitiawan_rip"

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

# Registers get 1 ns from clock to Q in a run-time copy of the kit models,
# because in zero delay a register behind more clock-tree cells can take the
# value that an earlier-clocked neighbour has just stored.
sed 's/^\([[:space:]]*\)buf (Q, int_fwire_IQ);/\1buf #(1) (Q, int_fwire_IQ);/' \
  "$stdcell/sg13g2_stdcell.v" > "$work/sg13g2_stdcell_q_delay.v"
registers=$(grep -c 'buf #(1) (Q, int_fwire_IQ);' "$work/sg13g2_stdcell_q_delay.v" || true)
[ "$registers" -gt 0 ] || fail "no register output found in the kit models"

# The output pads and bond pads come from tests/scan_shift/pad_models.v.
awk '/^module sg13g2_IOPadOut(16|30)mA /{skip=1} !skip{print} /^endmodule/{skip=0}' \
  "$io" > "$work/sg13g2_io_kit.v"
grep -q '^module sg13g2_IOPadIn ' "$work/sg13g2_io_kit.v" || fail "sg13g2_IOPadIn missing from $io"

# ============================================================================
# Compile
# ============================================================================
echo "netlist_id: $netlist, kit models from $kit"
iverilog -g2012 -o "$work/netlist_id.vvp" -s sitiawan_rip_tb \
  -I tb \
  tb/sitiawan_rip_tb.sv \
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
  > "$work/compile.log" 2>&1 || { grep -v 'sorry: ifnone' "$work/compile.log" | tail -20; fail "compile, see $work/compile.log"; }

# ============================================================================
# Run: reset, then the bench's ID read with each field checked
# ============================================================================
status=0
timeout "$time_limit" vvp -n "$work/netlist_id.vvp" +test=id +seed=1 > "$work/run.log" 2>&1 || status=$?
grep -E '^(id:|ERROR|BENCH|run )' "$work/run.log" || true

[ "$status" -ne 124 ] || fail "time-out after $time_limit s"
[ "$status" -eq 0 ]   || fail "simulation exit status $status, see $work/run.log"
! grep -qE '^(ERROR|BENCH FAIL)' "$work/run.log" || fail "ID read on $netlist, see $work/run.log"
! grep -qE 'VVP ERROR|error:' "$work/run.log" || fail "simulator error, see $work/run.log"
grep -q '^id: ID reads ' "$work/run.log" || fail "no ID read in $work/run.log"
grep -q '^BENCH PASS$' "$work/run.log" || fail "no BENCH PASS in $work/run.log"
echo "netlist_id: PASS"
