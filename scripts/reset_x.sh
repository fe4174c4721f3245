#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# reset_x.sh : four-state reset simulation of the chip in Icarus
# ----------------------------------------------------------------------------
# Usage: scripts/reset_x.sh [RTL_DIR]   (default rtl, files from rtl/files.f)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

rtl_dir=${1:-rtl}
rtl_dir=${rtl_dir%/}
work=build/reset_x/sim_$(basename "$rtl_dir")
time_limit=120

fail() {
  echo "reset_x: FAIL, $*"
  exit 1
}

# ============================================================================
# Tools and models
# ============================================================================
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp      >/dev/null || fail "vvp not found"
[ -n "${PDK_ROOT:-}" ]         || fail "PDK_ROOT is not set"
[ -f "$rtl_dir/files.f" ]      || fail "$rtl_dir/files.f not found"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
stdcell=$kit/sg13g2_stdcell/verilog
sram=$kit/sg13g2_sram/verilog
io=$kit/sg13g2_io/verilog/sg13g2_io.v

kit_files=(
  "$stdcell/sg13g2_stdcell.v"
  "$stdcell/sg13g2_udp.v"
  "$io"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
)
for file in "${kit_files[@]}"; do
  [ -f "$file" ] || fail "kit model $file not found"
done

rm -rf "$work"
mkdir -p "$work"

# The output pads come from tests/reset_x/sg13g2_io_out.v, so the kit's
# models of those two cells are left out of its pad library.
awk '/^module sg13g2_IOPadOut(16|30)mA /{skip=1} !skip{print} /^endmodule/{skip=0}' \
  "$io" > "$work/sg13g2_io_kit.v"
grep -q '^module sg13g2_IOPadIn ' "$work/sg13g2_io_kit.v" || fail "sg13g2_IOPadIn missing from $io"

sed "s|^rtl/|$rtl_dir/|" rtl/files.f > "$work/files.f"

# ============================================================================
# Compile
# ============================================================================
echo "reset_x: RTL from $rtl_dir ($(wc -l < "$work/files.f") files), kit models from $kit"
iverilog -g2012 -DFUNCTIONAL -o "$work/reset_x.vvp" -s reset_x_tb \
  -I "$rtl_dir" \
  tests/reset_x/reset_x_tb.sv \
  -f "$work/files.f" \
  tests/reset_x/sg13g2_io_out.v \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  -l "$stdcell/sg13g2_stdcell.v" \
  -l "$stdcell/sg13g2_udp.v" \
  -l "$work/sg13g2_io_kit.v" \
  -l "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  -l "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  -l "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  -l "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; fail "compile, see $work/compile.log"; }

# ============================================================================
# Run
# ============================================================================
status=0
timeout "$time_limit" vvp -n "$work/reset_x.vvp" > "$work/run.log" 2>&1 || status=$?
grep -E '^(reset_x:|FATAL|ERROR)' "$work/run.log" || true

[ "$status" -ne 124 ] || fail "time-out after $time_limit s"
[ "$status" -eq 0 ]   || fail "simulation exit status $status, see $work/run.log"
grep -q '^reset_x: PASS$' "$work/run.log" || fail "no PASS line in $work/run.log"
