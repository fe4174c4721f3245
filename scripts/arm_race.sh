#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# arm_race.sh : SPI write against arming after reset, gate level
# ----------------------------------------------------------------------------
# Usage: scripts/arm_race.sh [RTL_DIR]   (default rtl)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

rtl_dir=${1:-rtl}
rtl_dir=${rtl_dir%/}
work=build/arm_race/$(basename "$rtl_dir")
bench=tests/arm_race
seeds=(1 2 3 4)
jobs=2
time_limit=300

# Edge 0 of spi_sck, in ps after rst_n rises. The range covers every
# transaction start that the Interface Specification, section 12.2, lets
# the unit ignore, from spi_cs_n falling as rst_n rises up to 100 ns later.
first_ps=23000
last_ps=122000
coarse_step_ps=1000
fine_step_ps=5
margin_ps=250
core_period_ps=10000

fail() {
  echo "arm_race: FAIL, $*"
  exit 1
}

# ============================================================================
# Tools and sources
# ============================================================================
command -v yosys    >/dev/null || fail "yosys not found"
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp      >/dev/null || fail "vvp not found"
[ -f "$rtl_dir/spi_regs.sv" ]  || fail "$rtl_dir/spi_regs.sv not found"
for file in gate_models.v tie_cells.v arm_race_tb.sv; do
  [ -f "$bench/$file" ] || fail "$bench/$file not found"
done

rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

# ============================================================================
# Gate netlist
# ============================================================================
# Enables are legalised into multiplexers in front of plain registers, as
# the kit has no enable flop, so that they take their own gate delay.
yosys -q -l "$work/synth.log" -p "
  read_verilog $bench/tie_cells.v
  read_verilog -sv $rtl_dir/spi_regs.sv
  hierarchy -libdir $rtl_dir -top spi_regs
  synth -flatten -top spi_regs
  dfflegalize -cell \$_DFF_P_ x -cell \$_DFF_N_ x -cell \$_DFF_PN0_ x -cell \$_DFF_PN1_ x -cell \$_DFF_NN0_ x -cell \$_DFF_NN1_ x
  abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX
  opt_clean -purge
  tee -q -o $work/cells.txt stat
  write_verilog -noattr -noexpr $work/spi_regs_gates.v
" > /dev/null 2>&1 || { tail -20 "$work/synth.log"; fail "synthesis, see $work/synth.log"; }

registers=$(grep -cE '^\s*\\\$_DFF_' "$work/spi_regs_gates.v" || true)
gates=$(grep -cE '^\s*\\\$_' "$work/spi_regs_gates.v" || true)
[ "$registers" -gt 0 ] || fail "no register in the netlist"
echo "arm_race: RTL from $rtl_dir, $gates cells of which $registers registers"

# ============================================================================
# Compile
# ============================================================================
iverilog -g2012 -o "$work/arm_race.vvp" -s arm_race_tb \
  "$bench/gate_models.v" "$work/spi_regs_gates.v" "$bench/arm_race_tb.sv" \
  > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; fail "compile, see $work/compile.log"; }

# ============================================================================
# Sweeps
# ============================================================================
# A sweep runs one seed over one range of edge 0 times. Every line of its
# log must be a point, its summary or the simulator's closing line, and
# the point count must match the range.
sweep() {
  local seed=$1 first=$2 last=$3 step=$4 log=$5
  local status=0 expected points

  timeout "$time_limit" vvp -n "$work/arm_race.vvp" +delay_seed="$seed" \
    +first_ps="$first" +last_ps="$last" +step_ps="$step" > "$log" 2>&1 || status=$?
  [ "$status" -ne 124 ] || { echo "time-out after $time_limit s in $log"; return 1; }
  [ "$status" -eq 0 ]   || { echo "exit status $status in $log"; return 1; }

  if grep -vqE '^arm_race: seed [0-9]+ (edge0 [0-9]+\.[0-9]{3} ns (ignored|applied|partial)|points [0-9]+ ignored [0-9]+ applied [0-9]+ partial [0-9]+$)|\$finish called at' "$log"; then
    echo "unparsed line in $log"
    return 1
  fi
  expected=$(( (last - first) / step + 1 ))
  points=$(grep -cE '^arm_race: seed [0-9]+ edge0 ' "$log" || true)
  grep -qE "^arm_race: seed $seed points $expected " "$log" || { echo "no summary of $expected points in $log"; return 1; }
  [ "$points" -eq "$expected" ] || { echo "$points of $expected points in $log"; return 1; }
}

# Runs the sweeps listed in a file, one per line, at most $jobs at a time
run_sweeps() {
  local list=$1 status=0 running=0
  local -a pids=()

  while read -r seed first last step log; do
    sweep "$seed" "$first" "$last" "$step" "$log" > "$log.status" &
    pids+=($!)
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
      wait -n || status=1
      running=$((running - 1))
    fi
  done < "$list"
  while [ "$running" -gt 0 ]; do
    wait -n || status=1
    running=$((running - 1))
  done

  while read -r seed first last step log; do
    [ ! -s "$log.status" ] || cat "$log.status"
  done < "$list"
  return $status
}

# Coarse sweep of the whole range for every seed
: > "$work/coarse.list"
for seed in "${seeds[@]}"; do
  echo "$seed $first_ps $last_ps $coarse_step_ps $work/coarse_$seed.log" >> "$work/coarse.list"
done
run_sweeps "$work/coarse.list" || fail "coarse sweep"

# Fine sweep wherever the outcome changes between coarse points, with a
# margin either side. Without any change one core_clk period at the start
# of the range is swept, which still covers every phase of edge 0 against
# core_clk.
: > "$work/fine.list"
for seed in "${seeds[@]}"; do
  awk -v margin="$margin_ps" -v first="$first_ps" -v last="$last_ps" -v period="$core_period_ps" \
      -v step="$fine_step_ps" '
    BEGIN {
      n = 0
    }

    / edge0 / {
      split($5, part, ".")
      time[n] = part[1] * 1000 + part[2]
      outcome[n] = $7
      n++
    }
    END {
      windows = 0
      for (i = 0; i + 1 < n; i++) {
        if (outcome[i] == outcome[i + 1]) continue
        low = time[i] - margin
        high = time[i + 1] + margin
        if (low < first) low = first
        if (high > last) high = last
        if (windows > 0 && low <= window_high[windows - 1]) {
          window_high[windows - 1] = high
        } else {
          window_low[windows] = low
          window_high[windows] = high
          windows++
        }
      }
      if (windows == 0) {
        window_low[0] = first
        window_high[0] = first + period
        windows = 1
      }
      for (w = 0; w < windows; w++) {
        print window_low[w], window_low[w] + int((window_high[w] - window_low[w]) / step) * step
      }
    }' "$work/coarse_$seed.log" > "$work/windows_$seed.txt"
  [ -s "$work/windows_$seed.txt" ] || fail "no fine window for seed $seed"

  window=0
  while read -r low high; do
    echo "$seed $low $high $fine_step_ps $work/fine_${seed}_$window.log" >> "$work/fine.list"
    window=$((window + 1))
  done < "$work/windows_$seed.txt"
done
run_sweeps "$work/fine.list" || fail "fine sweep"

# ============================================================================
# Outcome
# ============================================================================
echo "arm_race: seed  coarse points  fine points  fine windows (ns)            partial"
for seed in "${seeds[@]}"; do
  coarse=$(grep -c ' edge0 ' "$work/coarse_$seed.log" || true)
  fine=$(cat "$work"/fine_"$seed"_*.log | grep -c ' edge0 ' || true)
  partial=$(cat "$work/coarse_$seed.log" "$work"/fine_"$seed"_*.log | grep -c ' ns partial' || true)
  ranges=$(awk '{ printf "%s%.3f-%.3f", (NR > 1 ? " " : ""), $1 / 1000, $2 / 1000 }' "$work/windows_$seed.txt")
  printf 'arm_race: %-4s  %-13s  %-11s  %-28s %s\n' "$seed" "$coarse" "$fine" "$ranges" "$partial"
done

cat "$work"/coarse_*.log "$work"/fine_*.log | grep ' ns partial' | sort -u > "$work/partial.txt" || true
points=$(cat "$work"/coarse_*.log "$work"/fine_*.log | grep -c ' edge0 ' || true)
failures=$(wc -l < "$work/partial.txt")
elapsed=$((SECONDS - start))

[ "$points" -gt 0 ] || fail "no point simulated"
if [ "$failures" -gt 0 ]; then
  cat "$work/partial.txt"
  fail "$failures of $points points applied the write in part ($elapsed s)"
fi
echo "arm_race: PASS, $points points, each write ignored or applied whole ($elapsed s)"
