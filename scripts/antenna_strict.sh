#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# antenna_strict.sh : strict antenna check of the chip GDS
# ----------------------------------------------------------------------------
# Usage: scripts/antenna_strict.sh BUILD_DIR GDS [TOPCELL]
#        scripts/antenna_strict.sh --judge REPORT
#   BUILD_DIR    folder for the deck, the report and the logs
#   GDS          layout to check; TOPCELL defaults to sitiawan_rip
#   --judge      judges an existing report without running the deck
#   ALLOWED      highest metal ratio that may stand (220, limit 200)
#   ALLOWED_VIA  highest via ratio that may stand (22, limit 20)
#   THREADS      KLayout threads (4)
#
# The kit's antenna.drc counts a protection diode on a net even where only a
# higher metal joins it, so a gate whose lower wiring is already too long
# passes. This copy counts each layer's area only while no diode is joined
# yet, and never takes the deck's relaxed limits for nets with a diode.
set -euo pipefail

allowed=${ALLOWED:-220}
allowed_via=${ALLOWED_VIA:-22}
threads=${THREADS:-4}
time_limit=10800

fail() {
  echo "antenna_strict: FAIL, $*"
  exit 1
}

# ============================================================================
# Report judge
# ============================================================================

# Exit 0 when every marker stands, 1 otherwise, 2 for a missing, truncated
# or incomplete report.
judge() {
  python3 - "$1" "$allowed" "$allowed_via" <<'EOF'
import collections
import re
import sys
import xml.etree.ElementTree as ET

path, allowed, allowed_via = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])

def broken(message):
    print(f"antenna_strict: FAIL, {path}: {message}")
    sys.exit(2)

# Ratio property of each cumulative category
metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
metal_sums = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
vias = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
via_sums = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
ratio_of = {}
for rule in ("b", "e"):
    ratio_of.update({f"Ant.{rule}_{m}": (s, allowed) for m, s in zip(metals, metal_sums)})
for rule in ("d", "f"):
    ratio_of.update({f"Ant.{rule}_{v}": (s, allowed_via) for v, s in zip(vias, via_sums)})
expected = set(ratio_of) | {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"}

try:
    root = ET.parse(path).getroot()
except (OSError, ET.ParseError) as error:
    broken(f"unreadable report ({error})")
if root.tag != "report-database":
    broken("not a KLayout report database")
categories = {c.findtext("name", "").strip("'") for c in root.iter("category")}
missing = sorted(expected - categories)
if missing:
    broken(f"report lacks the categories {', '.join(missing)}")

# Markers
counts = collections.Counter()
worst = {}
over = []
for item in root.iter("item"):
    category = item.findtext("category", "").strip("'")
    values = [v.text or "" for v in item.iter("value")]
    shape = next((v for v in values if not v.startswith("[#")), "")
    numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", shape)]
    where = "?"
    if len(numbers) >= 2:
        where = f"{sum(numbers[0::2]) / len(numbers[0::2]):.2f},{sum(numbers[1::2]) / len(numbers[1::2]):.2f}"
    counts[category] += 1
    if category not in ratio_of:
        over.append((category, where, None, None))
        continue
    name, limit = ratio_of[category]
    found = re.findall(rf"\[#{name}\] float: (\S+)", "\n".join(values))
    if not found:
        broken(f"a marker of {category} at {where} carries no {name}")
    ratio = float(found[0])
    worst[category] = max(worst.get(category, 0.0), ratio)
    if ratio > limit:
        over.append((category, where, ratio, limit))

# Summary
for category in sorted(counts):
    ratio = f", worst ratio {worst[category]:.1f}" if category in worst else ""
    print(f"antenna_strict: {category:<18} {counts[category]:>5} markers{ratio}")
for category, where, ratio, limit in over[:20]:
    detail = f"ratio {ratio:.1f} over {limit:g}" if ratio is not None else "no ratio, any marker fails"
    print(f"antenna_strict: over  {category} at {where} um, {detail}")
if len(over) > 20:
    print(f"antenna_strict: over  and {len(over) - 20} more")
total = sum(counts.values())
if over:
    print(f"antenna_strict: FAIL, {len(over)} of {total} markers over the allowed ratio")
    sys.exit(1)
print(f"antenna_strict: PASS, {total} markers, none over {allowed:g} (metal) or {allowed_via:g} (via)")
EOF
}

if [ "${1:-}" = "--judge" ]; then
  [ $# -eq 2 ] || fail "usage: $0 --judge REPORT"
  [ -s "$2" ] || fail "$2 not found or empty"
  judge "$2" || fail "see above"
  exit 0
fi

[ $# -ge 2 ] && [ $# -le 3 ] || fail "usage: $0 BUILD_DIR GDS [TOPCELL]"
build=$1
gds=$2
topcell=${3:-sitiawan_rip}

# ============================================================================
# Strict deck
# ============================================================================

command -v klayout >/dev/null || fail "klayout not found"
command -v python3 >/dev/null || fail "python3 not found"
[ -n "${PDK_ROOT:-}" ]        || fail "PDK_ROOT is not set"
[ -s "$gds" ]                 || fail "$gds not found or empty"

decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || fail "$decks/antenna.drc not found"
# KLayout writes a relative report path beside the input GDS, so the build
# folder is made absolute.
mkdir -p "$build"
build=$(cd "$build" && pwd)
deck=$build/antenna_strict.drc
report=$build/antenna_strict.lyrdb
log=$build/antenna_strict.log
rm -f "$deck" "$report" "$log"

sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$deck"

# Each edit must have taken
grep -q "put('has_diode', 0)" "$deck"                || fail "diode flag edit missed the kit deck"
grep -q '{ "d" => diode, var =>' "$deck"             || fail "diode input edit missed the kit deck"
grep -q 'area(d) > 0.16 ? 0 : area(#{var})' "$deck" || fail "ratio edit missed the kit deck"
grep -q "^script_dir = '$decks'" "$deck"             || fail "rule folder edit missed the kit deck"

# ============================================================================
# Run and judge
# ============================================================================

echo "antenna_strict: $gds, cell $topcell, $threads threads"
started=$SECONDS
status=0
timeout "$time_limit" klayout -b -r "$deck" -rd input="$gds" -rd topcell="$topcell" \
  -rd report="$report" -rd threads="$threads" > "$log" 2>&1 || status=$?
echo "antenna_strict: deck took $((SECONDS - started)) s"
[ "$status" -eq 0 ] || fail "klayout stopped with status $status, see $log"
[ -s "$report" ]    || fail "no report written, see $log"
judge "$report" || fail "see above"
