#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# level_cases.sh          Placed database checked at the wrong level
# -----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# The database of FMUX_LEVEL, held to the other level's figures and to a
# level that has none, must fail the floorplan, placement and clock checks.
level=${FMUX_LEVEL:-fmux}
odb=${1:-build/$level/3_1_global_place.odb}
out=${2:-build/$level/level_cases}
threads=${LEVEL_THREADS:-1}

fail() {
    echo "LEVEL CASES FAIL: $*"
    exit 1
}

case $level in
    fmux)  other=fmux4 other_chains=37 other_macros=8 ;;
    fmux4) other=fmux  other_chains=28 other_macros=6 ;;
    *)     fail "unknown level $level (fmux or fmux4)" ;;
esac
command -v openroad >/dev/null || fail "openroad not found"
[ -f "$odb" ] || fail "missing $odb"
mkdir -p "$out" || fail "cannot create $out"

# FMUX_BUILD is the database's folder, where the chain report lies.
build=$(cd "$(dirname "$odb")" && pwd)
odb=$build/$(basename "$odb")

# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

count=0

# case name, level, script, then the lines that its output must hold
expect_failure() {
    local name=$1 case_level=$2 script=$3
    shift 3
    FMUX_BUILD=$build FMUX_ODB=$odb FMUX_LEVEL=$case_level SIGNOFF_MODE=func QT_QPA_PLATFORM=offscreen \
        timeout 1200 openroad -no_init -exit -threads "$threads" "$script" >"$out/$name.txt" 2>&1 &&
        fail "$name: $script passed at level $case_level (see $out/$name.txt)"
    grep "^FAIL" "$out/$name.txt" | sed "s/^/$name: /"
    local line
    for line in "$@"; do
        grep -qF -- "$line" "$out/$name.txt" || fail "$name: no \"$line\" in $out/$name.txt"
    done
    count=$((count + 1))
}

expect_failure floorplan_other "$other" scripts/check_floorplan.tcl \
    "FAIL the database's top module is $level, not the level's $other" \
    "FAIL die is " \
    " macros, $other has $other_macros" \
    " scan chains, the specification's number for $other is $other_chains"
expect_failure floorplan_none fmux5 scripts/check_floorplan.tcl "FAIL no stated figures for level fmux5"

expect_failure place_other "$other" scripts/check_place.tcl \
    " macros, $other has $other_macros" \
    "FAIL the database's top module is $level, not the level's $other"
expect_failure place_none fmux5 scripts/check_place.tcl "FAIL no stated figures for level fmux5"

expect_failure clock_other "$other" scripts/clock_report.tcl \
    "FAIL the database's top module is $level, not the level's $other"
expect_failure clock_none fmux5 scripts/clock_report.tcl "FAIL no stated figures for level fmux5"

echo "LEVEL CASES PASS: $count cases failed as expected on $odb"
