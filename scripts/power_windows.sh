#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# power_windows.sh : idle against full-load standard-cell power
# ----------------------------------------------------------------------------
# Usage: scripts/power_windows.sh
#   NETLIST     gate-level netlist to simulate (build/flow/final/sitiawan_rip.v)
#   DATABASE    database of that netlist for power (build/flow/final/sitiawan_rip.odb)
#   PARASITICS  extract (routed database) or placement (estimate)
#   OUT         results folder (build/power_windows)
#   THREADS     compile jobs, simulations at once and OpenROAD threads (4)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

netlist=${NETLIST:-build/flow/final/sitiawan_rip.v}
database=${DATABASE:-build/flow/final/sitiawan_rip.odb}
parasitics=${PARASITICS:-extract}
out=${OUT:-build/power_windows}
threads=${THREADS:-4}
idle_limit_pct=15
scope=power_windows_top/bench/dut
time_limit=1800
started=$SECONDS

fail() {
  echo "power_windows: FAIL, $*"
  exit 1
}

# ============================================================================
# Tools and models
# ============================================================================
for tool in verilator openroad python3 sha256sum; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ]  || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$netlist" ]       || fail "netlist $netlist not found"
[ -f "$database" ]      || fail "database $database not found"
case "$parasitics" in
  extract|placement) ;;
  *) fail "PARASITICS is $parasitics, not extract or placement" ;;
esac

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
io=$kit/sg13g2_io/verilog/sg13g2_io.v
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_files=(
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
)
for file in "$liberty" "$io" "${sram_files[@]}"; do
  [ -f "$file" ] || fail "kit file $file not found"
done

work=$out/work
mkdir -p "$work"
rm -f "$out/report.txt" "$work"/*.saif "$work"/*.activity "$work"/*.log "$out"/power.txt

# The kit's register models take D through $setuphold notifier wires that
# Verilator leaves undriven, and its sequential primitives race behind the
# clock tree in zero delay. Standard cells are therefore modelled from the
# typical Liberty, with registers as nonblocking always blocks.
python3 scripts/liberty_models.py "$liberty" "$netlist" "$work/cells.v" \
  || fail "cell models from $liberty"

# Signal pads come from tests/power_windows/pad_models.v.
awk '/^module sg13g2_IOPad(In|Out16mA|Out30mA) /{skip=1} !skip{print} /^endmodule/{skip=0}' \
  "$io" > "$work/sg13g2_io_kit.v"

# ============================================================================
# Build
# ============================================================================
sources=(
  tests/power_windows/power_windows_top.sv
  tb/sitiawan_rip_tb.sv
  "$netlist"
  "$work/cells.v"
  "$work/sg13g2_io_kit.v"
  tests/power_windows/pad_models.v
  "${sram_files[@]}"
)
simulator=$work/obj/Vpower_windows_top
stamp=$(cat "${sources[@]}" tb/sitiawan_rip_runs.svh | sha256sum | cut -d' ' -f1)

# A build takes minutes, so it is kept while its sources are unchanged.
if [ ! -x "$simulator" ] || [ "$(cat "$work/build.sha256" 2>/dev/null)" != "$stamp" ]; then
  echo "power_windows: building the simulation of $netlist"
  rm -rf "$work/obj" "$work/build.sha256"
  timeout "$time_limit" verilator --binary --timing --trace-saif -DFUNCTIONAL \
    -j "$threads" --build-jobs "$threads" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-SPECIFYIGN \
    --top-module power_windows_top --Mdir "$work/obj" -Itb \
    "${sources[@]}" > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; fail "build, see $work/build.log"; }
  echo "$stamp" > "$work/build.sha256"
fi

# ============================================================================
# Workload run and its windows
# ============================================================================
status=0
timeout "$time_limit" "$simulator" +test=workload > "$work/workload.log" 2>&1 || status=$?
grep -E '^(FIGURE|ERROR|BENCH)' "$work/workload.log" | sort -u || true
[ "$status" -ne 124 ] || fail "workload run timed out after $time_limit s"
[ "$status" -eq 0 ]   || fail "workload run exit status $status, see $work/workload.log"
grep -q '^BENCH PASS$' "$work/workload.log" || fail "workload run did not pass, see $work/workload.log"

figure() {
  local value
  value=$(awk -v key="$1" '$1 == "FIGURE" && $2 == key {print $3; exit}' "$work/workload.log")
  [[ "$value" =~ ^[0-9]+$ ]] || fail "FIGURE $1 missing from $work/workload.log"
  echo "$value"
}
load_start=$(figure load_start_ns)
load_end=$(figure load_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
[ "$load_start" -lt "$load_end" ] && [ "$load_end" -le "$idle_start" ] && [ "$idle_start" -lt "$idle_end" ] \
  || fail "windows out of order: load $load_start to $load_end ns, idle $idle_start to $idle_end ns"

# ============================================================================
# Activity dumps
# ============================================================================

# Every dump counts from time 0 and stops at one window edge.
pids=()
for stop in "$load_start" "$load_end" "$idle_start" "$idle_end"; do
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do sleep 1; done
  timeout "$time_limit" "$simulator" +test=workload +dump_file="$work/$stop.saif" +dump_stop_ns="$stop" \
    > "$work/dump_$stop.log" 2>&1 &
  pids+=("$!")
done
for pid in "${pids[@]}"; do
  wait "$pid" || fail "a dump run failed, see $work/dump_*.log"
done
for stop in "$load_start" "$load_end" "$idle_start" "$idle_end"; do
  grep -q '^power_windows: dump stopped at' "$work/dump_$stop.log" || fail "dump to $stop ns did not stop, see $work/dump_$stop.log"
  ! grep -q '^ERROR' "$work/dump_$stop.log" || fail "the bench reported errors in $work/dump_$stop.log"
  [ -s "$work/$stop.saif" ] || fail "no dump $work/$stop.saif"
done

python3 scripts/saif_window.py "$scope" "$work/$load_start.saif" "$work/$load_end.saif" \
  "$load_start" "$load_end" "$work/load.activity" || fail "load window activity"
python3 scripts/saif_window.py "$scope" "$work/$idle_start.saif" "$work/$idle_end.saif" \
  "$idle_start" "$idle_end" "$work/idle.activity" || fail "idle window activity"

# Idle, as the requirements define it: host clock stopped, head stalled
transitions() {
  local value
  value=$(awk -v pin="$2" '$1 == pin {print $2; exit}' "$work/$1.activity")
  [ -n "$value" ] || fail "pin $2 missing from $work/$1.activity"
  echo "$value"
}
idle_faults=()
for pin in u_pad_host_clk/u_cell/pad u_pad_host_valid/u_cell/pad u_pad_head_line_start/u_cell/pad; do
  density=$(transitions idle "$pin")
  if ! awk -v d="$density" 'BEGIN {exit !(d == 0)}'; then
    idle_faults+=("${pin%%/*} has $density transitions/s in the idle window")
  fi
done

# ============================================================================
# Power
# ============================================================================
POWER_DB=$database POWER_PARASITICS=$parasitics POWER_OUT=$out \
POWER_WINDOWS="load $work/load.activity idle $work/idle.activity" \
  timeout "$time_limit" openroad -no_init -threads "$threads" -exit scripts/power_windows.tcl \
  > "$work/power.log" 2>&1 || { tail -20 "$work/power.log"; fail "power run, see $work/power.log"; }
[ -f "$out/power.txt" ] || fail "power run left no results, see $work/power.log"

# Standard cells are the sequential, combinational and clock groups; the
# SRAMs are the macro group and the I/O cells the pad group.
value() {
  local result
  result=$(awk -v w="$1" -v g="$2" '$1 == w && $2 == g {print $6; exit}' "$out/power.txt")
  [[ "$result" =~ ^[0-9.eE+-]+$ ]] || fail "$1 $2 power missing from $out/power.txt"
  echo "$result"
}
declare -A power
for window in load idle; do
  counts=$(awk -v w="$window" '$1 == w && $2 == "pins" {print $3, $7, $9, $11}' "$out/power.txt")
  read -r matched missing unannotated needed <<< "$counts" || true
  [[ "${needed:-}" =~ ^[0-9]+$ ]] || fail "$window annotation counts missing from $out/power.txt"
  [ "$missing" -eq 0 ]            || fail "$window: $missing activity rows name no instance of $database"
  [ "$unannotated" -eq 0 ]        || fail "$window: $unannotated of $needed standard-cell pins have no activity"
  for group in Sequential Combinational Clock Macro Pad Total; do
    power[$window,$group]=$(value "$window" "$group")
  done
  power[$window,cells]=$(awk -v a="${power[$window,Sequential]}" -v b="${power[$window,Combinational]}" \
    -v c="${power[$window,Clock]}" 'BEGIN {printf "%.6e", a + b + c}')
done
awk -v p="${power[load,cells]}" 'BEGIN {exit !(p > 0)}' || fail "zero standard-cell power in the load window"

# Drivers without parasitics are mostly clock-tree dummy loads, whose
# outputs are open, and the pad and SRAM pins at the ports.
unannotated_drivers=$(awk '$1 == "parasitics" {print $6}' "$out/power.txt")
[[ "$unannotated_drivers" =~ ^[0-9]+$ ]] || fail "parasitic annotation count missing from $out/power.txt"

ratio_pct=$(awk -v i="${power[idle,cells]}" -v l="${power[load,cells]}" 'BEGIN {printf "%.2f", 100 * i / l}')
verdict=PASS
awk -v r="$ratio_pct" -v m="$idle_limit_pct" 'BEGIN {exit !(r <= m)}' || verdict=FAIL
[ "${#idle_faults[@]}" -eq 0 ] || verdict=FAIL

# ============================================================================
# Report
# ============================================================================
mw() { awk -v p="$1" 'BEGIN {printf "%9.3f", p * 1000}'; }
{
  echo "Idle and full-load power, typical corner (1.20 V, 25 C), functional mode"
  echo
  echo "Netlist      $netlist"
  echo "Database     $database"
  echo "Parasitics   $parasitics ($unannotated_drivers drivers without parasitics)"
  echo "Load window  $load_start to $load_end ns (+test=workload)"
  echo "Idle window  $idle_start to $idle_end ns"
  echo
  printf "%-28s  %9s  %9s\n" "Group (mW)" "Load" "Idle"
  printf "%-28s  %9s  %9s\n" "----------------------------" "---------" "---------"
  for group in Sequential Combinational Clock; do
    printf "%-28s  %s  %s\n" "$group" "$(mw "${power[load,$group]}")" "$(mw "${power[idle,$group]}")"
  done
  printf "%-28s  %s  %s\n" "Standard cells" "$(mw "${power[load,cells]}")" "$(mw "${power[idle,cells]}")"
  printf "%-28s  %s  %s\n" "SRAM macros (not counted)" "$(mw "${power[load,Macro]}")" "$(mw "${power[idle,Macro]}")"
  printf "%-28s  %s  %s\n" "I/O pads (not counted)" "$(mw "${power[load,Pad]}")" "$(mw "${power[idle,Pad]}")"
  printf "%-28s  %s  %s\n" "Total" "$(mw "${power[load,Total]}")" "$(mw "${power[idle,Total]}")"
  echo
  echo "Idle standard-cell power is $ratio_pct% of full load (limit $idle_limit_pct%)."
  for fault in "${idle_faults[@]}"; do
    echo "Idle window not idle: $fault."
  done
  echo "Run time $((SECONDS - started)) s."
  echo
  echo "power_windows: $verdict"
} > "$out/report.txt"
cat "$out/report.txt"

[ "$verdict" = PASS ]
