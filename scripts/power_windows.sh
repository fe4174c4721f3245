#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# power_windows.sh : idle against full-load power at each corner
# ----------------------------------------------------------------------------
# Usage: scripts/power_windows.sh
#   NETLIST     gate-level netlist to simulate (build/flow/final/sitiawan_rip.v)
#   DATABASE    database of that netlist for power (build/flow/final/sitiawan_rip.odb)
#   PARASITICS  extract (routed database), views (SPEF of VIEWS_DIR) or placement
#   VIEWS_DIR   hand-off views with one SPEF a corner (build/flow/views)
#   BENCH_DIR   testbench whose workload run drives the netlist (tb)
#   CORNERS     corners to measure (typ slow)
#   ACTIVITY    work folder of an earlier run of this netlist to take activity from
#   OUT         results folder (build/power_windows)
#   THREADS     compile jobs, simulations at once and OpenROAD threads (4)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

netlist=${NETLIST:-build/flow/final/sitiawan_rip.v}
database=${DATABASE:-build/flow/final/sitiawan_rip.odb}
parasitics=${PARASITICS:-extract}
views_dir=${VIEWS_DIR:-build/flow/views}
bench_dir=${BENCH_DIR:-tb}
read -r -a corners <<< "${CORNERS:-typ slow}"
activity=${ACTIVITY:-}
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

# Activity is read for the cells right below the chip, so the netlist must be
# flat, as write_verilog gives it from a database.
modules=$(grep -c '^module ' "$netlist" || true)
[ "$modules" -eq 1 ] || fail "$netlist holds $modules modules, not one flat module"
case "$parasitics" in
  extract|placement) ;;
  views)
    for corner in "${corners[@]}"; do
      [ -s "$views_dir/sitiawan_rip_$corner.spef" ] || fail "no $corner SPEF in $views_dir"
    done
    ;;
  *) fail "PARASITICS is $parasitics, not extract, views or placement" ;;
esac
[ "${#corners[@]}" -gt 0 ] || fail "CORNERS is empty"
for corner in "${corners[@]}"; do
  case "$corner" in
    typ|slow|fast) ;;
    *) fail "corner $corner is not typ, slow or fast" ;;
  esac
done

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
rm -f "$out/report.txt"
for corner in typ slow fast; do rm -rf "${out:?}/$corner"; done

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
  "$bench_dir/sitiawan_rip_tb.sv"
  "$netlist"
  "$work/cells.v"
  "$work/sg13g2_io_kit.v"
  tests/power_windows/pad_models.v
  "${sram_files[@]}"
)
simulator=$work/obj/Vpower_windows_top
stamp=$(cat "${sources[@]}" "$bench_dir/sitiawan_rip_runs.svh" | sha256sum | cut -d' ' -f1)

# Activity of an earlier run serves only if that run simulated these sources.
if [ -n "$activity" ]; then
  [ "$(cat "$activity/build.sha256" 2>/dev/null)" = "$stamp" ] \
    || fail "activity in $activity is not from this netlist and bench (build.sha256 differs)"
  for file in workload.log load.activity stall.activity drained.activity; do
    [ -s "$activity/$file" ] || fail "no $file in $activity"
  done
  run_dir=$activity
else
  run_dir=$work
  rm -f "$work"/*.saif "$work"/*.activity "$work"/*.log
fi

# A build takes minutes, so it is kept while its sources are unchanged.
if [ -n "$activity" ]; then
  echo "power_windows: activity taken from $activity"
elif [ ! -x "$simulator" ] || [ "$(cat "$work/build.sha256" 2>/dev/null)" != "$stamp" ]; then
  echo "power_windows: building the simulation of $netlist"
  rm -rf "$work/obj" "$work/build.sha256"
  timeout "$time_limit" verilator --binary --timing --trace-saif -DFUNCTIONAL \
    -j "$threads" --build-jobs "$threads" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-SPECIFYIGN \
    --top-module power_windows_top --Mdir "$work/obj" "-I$bench_dir" \
    "${sources[@]}" > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; fail "build, see $work/build.log"; }
  echo "$stamp" > "$work/build.sha256"
fi

# ============================================================================
# Workload run and its windows
# ============================================================================
if [ -z "$activity" ]; then
  status=0
  timeout "$time_limit" "$simulator" +test=workload > "$work/workload.log" 2>&1 || status=$?
  [ "$status" -ne 124 ] || fail "workload run timed out after $time_limit s"
  [ "$status" -eq 0 ]   || fail "workload run exit status $status, see $work/workload.log"
fi
grep -E '^(FIGURE|ERROR|BENCH)' "$run_dir/workload.log" | sort -u || true
grep -q '^BENCH PASS$' "$run_dir/workload.log" || fail "workload run did not pass, see $run_dir/workload.log"

# Three windows: the head stall in mid-frame, which gives the idle figure,
# the sustained load after it, and the drained chip after the frame.
windows=(stall load drained)
declare -A window_start window_end
for window in "${windows[@]}"; do
  for edge in start end; do
    value=$(awk -v key="${window}_${edge}_ns" '$1 == "FIGURE" && $2 == key {print $3; exit}' "$run_dir/workload.log")
    [[ "$value" =~ ^[0-9]+$ ]] || fail "FIGURE ${window}_${edge}_ns missing from $run_dir/workload.log"
    if [ "$edge" = start ]; then window_start[$window]=$value; else window_end[$window]=$value; fi
  done
  [ "${window_start[$window]}" -lt "${window_end[$window]}" ] \
    || fail "$window window is empty: ${window_start[$window]} to ${window_end[$window]} ns"
done
[ "${window_end[stall]}" -le "${window_start[load]}" ] && [ "${window_end[load]}" -le "${window_start[drained]}" ] \
  || fail "windows out of order: stall ${window_start[stall]} to ${window_end[stall]} ns," \
          "load ${window_start[load]} to ${window_end[load]} ns, drained ${window_start[drained]} to ${window_end[drained]} ns"
stops=$(for window in "${windows[@]}"; do echo "${window_start[$window]}"; echo "${window_end[$window]}"; done | sort -n -u)

# ============================================================================
# Activity dumps
# ============================================================================

# Every dump counts from time 0 and stops at one window edge.
if [ -z "$activity" ]; then
  pids=()
  for stop in $stops; do
    while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do sleep 1; done
    timeout "$time_limit" "$simulator" +test=workload +dump_file="$work/$stop.saif" +dump_stop_ns="$stop" \
      > "$work/dump_$stop.log" 2>&1 &
    pids+=("$!")
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || fail "a dump run failed, see $work/dump_*.log"
  done
  for stop in $stops; do
    grep -q '^power_windows: dump stopped at' "$work/dump_$stop.log" || fail "dump to $stop ns did not stop, see $work/dump_$stop.log"
    ! grep -q '^ERROR' "$work/dump_$stop.log" || fail "the bench reported errors in $work/dump_$stop.log"
    [ -s "$work/$stop.saif" ] || fail "no dump $work/$stop.saif"
  done

  for window in "${windows[@]}"; do
    start=${window_start[$window]}
    end=${window_end[$window]}
    python3 scripts/saif_window.py "$scope" "$work/$start.saif" "$work/$end.saif" \
      "$start" "$end" "$work/$window.activity" || fail "$window window activity"
  done
fi
for window in "${windows[@]}"; do
  [ -s "$run_dir/$window.activity" ] || fail "no activity in $run_dir/$window.activity"
done

# Idle, as the requirements define it: host clock stopped, head stalled.
# The drained window must be as quiet as the stall.
idle_faults=()
for window in stall drained; do
  for pin in u_pad_host_clk/u_cell/pad u_pad_host_valid/u_cell/pad u_pad_head_line_start/u_cell/pad; do
    density=$(awk -v pin="$pin" '$1 == pin {print $2; exit}' "$run_dir/$window.activity")
    [[ "$density" =~ ^[0-9.eE+-]+$ ]] \
      || fail "pin $pin missing or not understood in $run_dir/$window.activity (is the netlist flat?)"
    if ! awk -v d="$density" 'BEGIN {exit !(d == 0)}'; then
      idle_faults+=("${pin%%/*} has $density transitions/s in the $window window")
    fi
  done
done

# ============================================================================
# Power, one session a corner
# ============================================================================

# Each corner reads its own Liberty and SPEF, so the sessions run side by side.
corner_threads=$(( threads / ${#corners[@]} ))
[ "$corner_threads" -ge 1 ] || corner_threads=1
pids=()
for corner in "${corners[@]}"; do
  mkdir -p "$out/$corner"
  spef=
  session_parasitics=$parasitics
  if [ "$parasitics" = views ]; then
    spef=$views_dir/sitiawan_rip_$corner.spef
    session_parasitics=spef
  fi
  POWER_DB=$database POWER_CORNER=$corner POWER_PARASITICS=$session_parasitics POWER_SPEF=$spef \
  POWER_OUT=$out/$corner \
  POWER_WINDOWS="load $run_dir/load.activity stall $run_dir/stall.activity drained $run_dir/drained.activity" \
    timeout "$time_limit" openroad -no_init -threads "$corner_threads" -exit scripts/power_windows.tcl \
    > "$out/$corner/power.log" 2>&1 &
  pids+=("$!")
done
index=0
for corner in "${corners[@]}"; do
  wait "${pids[$index]}" || { tail -20 "$out/$corner/power.log"; fail "$corner power run, see $out/$corner/power.log"; }
  [ -f "$out/$corner/power.txt" ] || fail "$corner power run left no results, see $out/$corner/power.log"
  index=$((index + 1))
done

# Standard cells are the sequential, combinational and clock groups; the
# SRAMs are the macro group and the I/O cells the pad group.
declare -A power
spare_faults=()
for corner in "${corners[@]}"; do
  results=$out/$corner/power.txt
  for window in "${windows[@]}"; do
    counts=$(awk -v w="$window" '$1 == w && $2 == "pins" {print $3, $7, $9, $11}' "$results")
    read -r matched missing unannotated needed <<< "$counts" || true
    [[ "${matched:-}" =~ ^[0-9]+$ && "${missing:-}" =~ ^[0-9]+$ && "${unannotated:-}" =~ ^[0-9]+$ && "${needed:-}" =~ ^[0-9]+$ ]] \
      || fail "$corner $window annotation counts missing from $results"
    [ "$needed" -gt 0 ]             || fail "$corner $window: no standard-cell pins need activity"
    [ "$missing" -eq 0 ]            || fail "$corner $window: $missing activity rows name no instance of $database"
    [ "$unannotated" -eq 0 ]        || fail "$corner $window: $unannotated of $needed standard-cell pins have no activity"
    power[$corner,$window,annotated]=$(awk -v n="$needed" -v u="$unannotated" 'BEGIN {printf "%.2f", 100 * (n - u) / n}')
    for group in Sequential Combinational Clock Macro Pad Total; do
      value=$(awk -v w="$window" -v g="$group" '$1 == w && $2 == g {print $6; exit}' "$results")
      [[ "$value" =~ ^[0-9.eE+-]+$ ]] || fail "$corner $window $group power missing from $results"
      power[$corner,$window,$group]=$value
    done
    power[$corner,$window,logic]=$(awk -v a="${power[$corner,$window,Sequential]}" \
      -v b="${power[$corner,$window,Combinational]}" 'BEGIN {printf "%.6e", a + b}')
    power[$corner,$window,cells]=$(awk -v a="${power[$corner,$window,logic]}" \
      -v c="${power[$corner,$window,Clock]}" 'BEGIN {printf "%.6e", a + c}')
    [ -s "$out/$corner/${window}_breakdown.tsv" ] || fail "$corner $window breakdown missing"

    # Spare cells: every one in the figures, every spare flop clocked under load
    counts=$(awk -v w="$window" '$1 == w && $2 == "spares" {print $3, $5, $7}' "$results")
    read -r spare_cells spare_flops spare_toggling <<< "$counts" || true
    [[ "${spare_cells:-}" =~ ^[0-9]+$ && "${spare_flops:-}" =~ ^[0-9]+$ && "${spare_toggling:-}" =~ ^[0-9]+$ ]] \
      || fail "$corner $window spare counts missing from $results"
    read -r spare_found spare_power <<< "$(awk -F'\t' '$1 == "unit" && $2 == "spares" {cells += $4; power += $8}
      END {printf "%d %.6e\n", cells, power}' "$out/$corner/${window}_breakdown.tsv")"
    [ "$spare_found" -eq "$spare_cells" ] \
      || fail "$corner $window: $spare_found of $spare_cells spare cells in the power figures"
    power[$corner,$window,spares]=$spare_power
    power[$corner,$window,spare_share]=$(awk -v s="$spare_power" -v c="${power[$corner,$window,cells]}" \
      'BEGIN {printf "%.2f", 100 * s / c}')
    if [ "$window" = load ] && [ "$spare_toggling" -lt "$spare_flops" ]; then
      spare_faults+=("$corner: $((spare_flops - spare_toggling)) of $spare_flops spare flop clocks idle in the load window")
    fi
    power[$corner,$window,spare_clocks]="$spare_toggling of $spare_flops"
  done
  awk -v p="${power[$corner,load,cells]}" 'BEGIN {exit !(p > 0)}' || fail "zero standard-cell power in the $corner load window"

  # Drivers without parasitics are mostly clock-tree dummy loads, whose
  # outputs are open, and the pad and SRAM pins at the ports.
  drivers=$(awk '$1 == "parasitics" {print $6}' "$results")
  [[ "$drivers" =~ ^[0-9]+$ ]] || fail "$corner parasitic annotation count missing from $results"
  power[$corner,drivers]=$drivers

  # The limit holds the stall; the drained figure is reported beside it.
  for window in stall drained; do
    power[$corner,$window,ratio]=$(awk -v i="${power[$corner,$window,cells]}" -v l="${power[$corner,load,cells]}" \
      'BEGIN {printf "%.2f", 100 * i / l}')
    [[ "${power[$corner,$window,ratio]}" =~ ^[0-9]+\.[0-9]+$ ]] || fail "$corner $window ratio not computed"
  done
  power[$corner,ratio]=${power[$corner,stall,ratio]}
  power[$corner,verdict]=PASS
  awk -v r="${power[$corner,ratio]}" -v m="$idle_limit_pct" 'BEGIN {exit !(r <= m)}' || power[$corner,verdict]=FAIL
done

verdict=PASS
for corner in "${corners[@]}"; do
  [ "${power[$corner,verdict]}" = PASS ] || verdict=FAIL
done
[ "${#idle_faults[@]}" -eq 0 ] || verdict=FAIL
[ "${#spare_faults[@]}" -eq 0 ] || verdict=FAIL

# ============================================================================
# Report
# ============================================================================

declare -A corner_names=([typ]="typ 1.20 V 25 C" [slow]="slow 1.08 V 125 C" [fast]="fast 1.32 V -40 C")
mw() { awk -v p="$1" 'BEGIN {printf "%9.3f", p * 1000}'; }

row() {
  local label=$1 key=$2 corner window
  printf "%-30s" "$label"
  for corner in "${corners[@]}"; do
    for window in "${windows[@]}"; do printf "  %12s" "$(mw "${power[$corner,$window,$key]}")"; done
  done
  echo
}

# Stall standard-cell power by unit or cell, the largest first, with the
# load figure of the same row beside it.
breakdown() {
  local corner=$1 kind=$2 rows=$3
  awk -F'\t' -v kind="$kind" -v total="${power[$corner,stall,cells]}" '
    FNR == 1 { window++ }
    $1 != kind || $3 == "Macro" || $3 == "Pad" { next }
    window == 1 { load[$2 "\t" $3] = $8; next }
    { key = $2 "\t" $3; count[key] = $4; internal[key] = $5; switching[key] = $6; leakage[key] = $7; idle[key] = $8 }
    END {
      for (key in idle) {
        split(key, part, "\t")
        printf "%.9e\t%-48s %-13s %6d %9.3f %9.3f %9.4f %9.3f %6.1f%% %9.3f\n", idle[key], part[1], part[2], count[key],
          internal[key] * 1e3, switching[key] * 1e3, leakage[key] * 1e3, idle[key] * 1e3, 100 * idle[key] / total, load[key] * 1e3
      }
    }' "$out/$corner/load_breakdown.tsv" "$out/$corner/stall_breakdown.tsv" \
    | sort -t$'\t' -k1,1 -g -r | head -n "$rows" | cut -f2-
}

breakdown_header() {
  printf "%-48s %-13s %6s %9s %9s %9s %9s %7s %9s\n" "$1" Group Cells Internal Switching Leakage Stall Share Load
}

{
  echo "Idle and full-load power, functional mode"
  echo
  echo "Netlist      $netlist"
  echo "Database     $database"
  if [ "$parasitics" = views ]; then
    echo "Parasitics   SPEF of each corner from $views_dir"
  else
    echo "Parasitics   $parasitics"
  fi
  echo "Activity     $run_dir (+test=workload)"
  echo "Windows      stall ${window_start[stall]} to ${window_end[stall]} ns (head stalled in mid-frame, the idle figure)"
  echo "             load ${window_start[load]} to ${window_end[load]} ns (one line every 512 cycles)"
  echo "             drained ${window_start[drained]} to ${window_end[drained]} ns (after the frame)"
  echo
  printf "%-30s" "Group (mW)"
  for corner in "${corners[@]}"; do
    for window in "${windows[@]}"; do printf "  %12s" "$corner $window"; done
  done
  echo
  printf "%-30s" "------------------------------"
  for corner in "${corners[@]}"; do
    for window in "${windows[@]}"; do printf "  %12s" "------------"; done
  done
  echo
  row "Standard cells, tree left out" logic
  row "Clock tree" Clock
  row "Standard cells" cells
  row "Spare cells, counted above" spares
  row "SRAM macros (not counted)" Macro
  row "I/O pads (not counted)" Pad
  row "Total" Total
  printf "%-30s" "Annotated pins (%)"
  for corner in "${corners[@]}"; do
    for window in "${windows[@]}"; do printf "  %12s" "${power[$corner,$window,annotated]}"; done
  done
  echo
  echo
  echo "Idle standard-cell power is the stall window's. The drained window is not judged."
  echo
  printf "%-20s  %10s  %6s  %8s  %12s  %s\n" "Corner" "Stall/load" "Limit" "Verdict" "Drained/load" "Drivers without parasitics"
  for corner in "${corners[@]}"; do
    printf "%-20s  %9s%%  %5s%%  %8s  %11s%%  %s\n" "${corner_names[$corner]}" "${power[$corner,stall,ratio]}" \
      "$idle_limit_pct" "${power[$corner,verdict]}" "${power[$corner,drained,ratio]}" "${power[$corner,drivers]}"
  done
  for fault in "${idle_faults[@]}"; do
    echo "Window not idle: $fault."
  done
  echo
  echo "Spare cells' share of standard-cell power"
  printf "%-20s  %9s  %9s  %9s  %s\n" "Corner" "Load" "Stall" "Drained" "Spare flop clocks toggling (load, stall, drained)"
  for corner in "${corners[@]}"; do
    printf "%-20s  %8s%%  %8s%%  %8s%%  %s, %s, %s\n" "${corner_names[$corner]}" "${power[$corner,load,spare_share]}" \
      "${power[$corner,stall,spare_share]}" "${power[$corner,drained,spare_share]}" \
      "${power[$corner,load,spare_clocks]}" "${power[$corner,stall,spare_clocks]}" "${power[$corner,drained,spare_clocks]}"
  done
  for fault in "${spare_faults[@]}"; do
    echo "Spare flops not clocked: $fault."
  done

  # Where a corner misses, what stays clocked or leaks
  for corner in "${corners[@]}"; do
    [ "${power[$corner,verdict]}" = FAIL ] || continue
    echo
    echo "Stall standard-cell power at $corner by unit and clock branch (mW)"
    echo
    breakdown_header "Unit or branch"
    breakdown "$corner" unit 16
    echo
    echo "Stall standard-cell power at $corner by cell (mW)"
    echo
    breakdown_header "Cell"
    breakdown "$corner" cell 12
  done
  echo
  echo "Run time $((SECONDS - started)) s."
  echo
  echo "power_windows: $verdict"
} > "$out/report.txt"
cat "$out/report.txt"

[ "$verdict" = PASS ]
