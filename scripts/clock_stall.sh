#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# clock_stall.sh : gated clocks stopped in the workload's head stall
# ----------------------------------------------------------------------------
# Usage: scripts/clock_stall.sh [RTL_DIR]   (default rtl, files from rtl/files.f)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

rtl_dir=${1:-rtl}
rtl_dir=${rtl_dir%/}
work=build/clock_stall/sim_$(basename "$rtl_dir")
threads=${THREADS:-2}
time_limit=300

fail() {
  echo "clock_stall: FAIL, $*"
  exit 1
}

# ============================================================================
# Tools and models
# ============================================================================
for tool in verilator python3; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ]    || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ]   || fail "FLOW_HOME is not set"
[ -f "$rtl_dir/files.f" ] || fail "$rtl_dir/files.f not found"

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

rm -rf "$work"
mkdir -p "$work"

sed "s|^rtl/|$rtl_dir/|" rtl/files.f > "$work/files.f"
mapfile -t rtl_files < "$work/files.f"
for file in "${rtl_files[@]}"; do
  [ -f "$file" ] || fail "RTL file $file not found"
done

# Kit cells in the RTL (clock gate, muxes, delay, ties) are modelled from
# the typical Liberty. Attributes are taken off first, so that the model
# writer finds every instance at the start of its line.
sed 's/(\*[^*]*\*)//g' "${rtl_files[@]}" > "$work/rtl_cells.v"
python3 scripts/liberty_models.py "$liberty" "$work/rtl_cells.v" "$work/cells.v" \
  || fail "cell models from $liberty"
grep -q '^module sg13g2_slgcp_1\b' "$work/cells.v" || fail "no clock gate model in $work/cells.v"

# Signal pads come from tests/power_windows/pad_models.v.
awk '/^module sg13g2_IOPad(In|Out16mA|Out30mA) /{skip=1} !skip{print} /^endmodule/{skip=0}' \
  "$io" > "$work/sg13g2_io_kit.v"

# ============================================================================
# Build and run
# ============================================================================
echo "clock_stall: RTL from $rtl_dir (${#rtl_files[@]} files)"

# The run lasts about a second, so the C++ is compiled without optimisation,
# which takes the build from about four minutes to under half a minute.
timeout "$time_limit" verilator --binary --timing -DFUNCTIONAL \
  -j "$threads" --build-jobs "$threads" --output-groups 4 --output-split-cfuncs 1000 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-SPECIFYIGN \
  --top-module clock_stall_top --Mdir "$work/obj" -Itb "-I$rtl_dir" \
  tests/clock_stall/clock_stall_top.sv tb/sitiawan_rip_tb.sv "${rtl_files[@]}" \
  "$work/cells.v" "$work/sg13g2_io_kit.v" tests/power_windows/pad_models.v "${sram_files[@]}" \
  > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; fail "build, see $work/build.log"; }

status=0
timeout "$time_limit" "$work/obj/Vclock_stall_top" +test=workload > "$work/run.log" 2>&1 || status=$?
grep -E '^(clock_stall:|FIGURE stall|ERROR|BENCH|workload:)' "$work/run.log" || true

[ "$status" -ne 124 ] || fail "time-out after $time_limit s"
[ "$status" -eq 0 ]   || fail "simulation exit status $status, see $work/run.log"
grep -q '^BENCH PASS$' "$work/run.log"        || fail "workload run did not pass, see $work/run.log"
grep -q '^FIGURE stall_start_ns ' "$work/run.log" || fail "no stall window in $work/run.log"
grep -q '^clock_stall: PASS$' "$work/run.log" || fail "a gated clock runs in the stall window"
echo "clock_stall: PASS"
