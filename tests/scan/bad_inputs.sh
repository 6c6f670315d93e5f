#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# bad_inputs.sh           Faulty chain reports for the shift simulation
# -----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# Each case runs scripts/scan_shift_sim on the database of FMUX_LEVEL with
# a broken chain report or a wrong level, and must fail with its own line.
level=${FMUX_LEVEL:-fmux}
odb=${1:-build/$level/3_place.odb}
chains=${2:-$(dirname "$odb")/reports/scan_chains.txt}
out=${3:-build/$level/scan_cases}

fail() {
    echo "SCAN CASES FAIL: $*"
    exit 1
}

case $level in
    fmux)  other=fmux4 wanted=28 other_wanted=37 ;;
    fmux4) other=fmux  wanted=37 other_wanted=28 ;;
    *)     fail "unknown level $level (fmux or fmux4)" ;;
esac
[ -f "$odb" ] || fail "missing $odb"
[ -f "$chains" ] || fail "missing $chains"
mkdir -p "$out" || fail "cannot create $out"
listed=$(($(grep -c . "$chains") - 1))

# -----------------------------------------------------------------------------
# Broken chain reports
# -----------------------------------------------------------------------------

# the last chain left out
head -n "$wanted" "$chains" >"$out/chain_missing.txt"
[ "$(grep -c . "$out/chain_missing.txt")" -eq "$wanted" ] || fail "$chains has fewer than $wanted chains"

# the lengths of chains 0 and 1 swapped, so both compare at the wrong delay
awk 'NR == 2 { first = $3 } NR == 3 { second = $3 }
     { line[NR] = $0 }
     END {
         if (first == second) exit 1
         for (n = 1; n <= NR; n++) {
             if (n == 2 || n == 3) {
                 split(line[n], field, " ")
                 sub(" " field[3] " ", " " (n == 2 ? second : first) " ", line[n])
             }
             print line[n]
         }
     }' "$chains" >"$out/lengths_swapped.txt" || fail "chains 0 and 1 of $chains have one length"
[ "$(diff "$chains" "$out/lengths_swapped.txt" | grep -c '^> ')" -eq 2 ] || fail "the length swap changed other lines"

# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

count=0

# case name, level, chain report, then the line that the failure must hold
expect_failure() {
    local name=$1 case_level=$2 report=$3 expected=$4
    FMUX_LEVEL=$case_level BUILD_DIR=$out/$name SCAN_ODB=$odb SCAN_CHAINS=$report \
        SCAN_THREADS=${SCAN_THREADS:-2} scripts/scan_shift_sim >"$out/$name.log" 2>&1 &&
        fail "$name: the simulation passed (see $out/$name.log)"
    tail -n 1 "$out/$name.log" | sed "s/^/$name: /"
    tail -n 1 "$out/$name.log" | grep -qF -- "SCAN SIM FAIL: $expected" ||
        fail "$name: the last line of $out/$name.log is not \"SCAN SIM FAIL: $expected\""
    count=$((count + 1))
}

expect_failure chain_missing "$level" "$out/chain_missing.txt" \
    "$out/chain_missing.txt lists $((wanted - 1)) chains, $level has $wanted"
expect_failure other_level "$other" "$chains" "$chains lists $listed chains, $other has $other_wanted"
expect_failure no_level fmux5 "$chains" "no stated figures for level fmux5"
expect_failure lengths_swapped "$level" "$out/lengths_swapped.txt" "2 of $wanted chains"

echo "SCAN CASES PASS: $count cases failed as expected"
