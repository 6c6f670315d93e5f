#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh                  Capture pulse simulation of the clock controllers
# -----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# For a netlist run, DUT_FILES names the netlist, DUT_LIBRARY is left empty,
# and OCC_DEFINES names the capture-enable nets if the flow renamed them
# (for example -DSAMP_ENABLE=u_samp.capture_enable_q). The netlist must keep
# fmux_occ and fmux_pclk_gate as modules.
build=${BUILD_DIR:-build/occtest}
dut_files=${DUT_FILES:-"rtl/fmux_occ.v rtl/fmux_pclk_gate.v"}
dut_library=${DUT_LIBRARY-rtl}
defines=${OCC_DEFINES:-}
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

fail() {
    echo "OCC SIM FAIL: $*"
    exit 1
}

# tools and files
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for file in tests/occ/fmux_occ_tb.v $dut_files "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
    [ -f "$file" ] || fail "missing $file"
done
library=()
[ -n "$dut_library" ] && library=(-y "$dut_library" -Y .v)

mkdir -p "$build" || fail "cannot create $build"
log=$build/fmux_occ_tb.log

# compile
# shellcheck disable=SC2086
iverilog -g2005-sv -s fmux_occ_tb -o "$build/fmux_occ_tb.vvp" $defines \
    tests/occ/fmux_occ_tb.v $dut_files "${library[@]}" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" >"$build/compile.log" 2>&1
status=$?
grep -v "warning: Timing checks are not supported\|sorry: ifnone with an edge-sensitive path" "$build/compile.log"
[ $status -eq 0 ] || fail "compile error (see $build/compile.log)"

# Icarus before version 13 leaves the delayed nets of the cells' timing
# checks undriven, so the clock gate and flop models never switch.
grep -q "will not be driven" "$build/compile.log" && fail "this iverilog leaves kit cell nets undriven, use Icarus 13 or later"

# simulate
timeout 600 vvp -n "$build/fmux_occ_tb.vvp" >"$log" 2>&1
status=$?
grep -v "^VCD\|finish called" "$log" | tail -n 40
[ $status -eq 0 ] || fail "simulator exit status $status (see $log)"
grep -q "^ERROR" "$log" && fail "errors in $log"
[ "$(grep -c '^OCC SIM PASS$' "$log")" -eq 1 ] || fail "no pass line in $log"
echo "OCC SIM PASS: $(grep '^patterns' "$log")"
