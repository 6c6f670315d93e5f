#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# bad_inputs.sh           Faulty netlist and chain report for the simulation
# -----------------------------------------------------------------------------

set -u

netlist=$1
chains=$2
out=$3

fail() {
    echo "OCC NETLIST CASES FAIL: $*"
    exit 1
}

[ -f "$netlist" ] || fail "missing $netlist"
[ -f "$chains" ] || fail "missing $chains"
mkdir -p "$out" || fail "cannot create $out"

# clk_cell gate enable stuck high
sed 's/^\( *sg13g2_slgcp_1 \\u_occ_cell\.u_gate\.u_cell  *(\.GATE(\)[^)]*)/\11'"'"'b1)/' "$netlist" >"$out/gate_stuck.v"
changed=$(diff "$netlist" "$out/gate_stuck.v" | grep -c '^> ')
[ "$changed" -eq 1 ] || fail "gate enable edit changed $changed lines, expected 1"
diff "$netlist" "$out/gate_stuck.v" | grep '^> '

# first and last capture enables swapped in the chain report
awk 'NR > 1 && ($4 == "u_occ_samp.u_capture_enable" || $5 == "u_occ_samp.u_capture_enable") {
         swap = $4; $4 = $5; $5 = swap; swapped++
     }
     { print }
     END { exit swapped != 1 }' "$chains" >"$out/chains_swapped.txt" || fail "no capture-enable chain in $chains"
diff "$chains" "$out/chains_swapped.txt" | grep '^> '
