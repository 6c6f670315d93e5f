#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_rtl.sh              Conformance test on one copy of the RTL
# -----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# RTL_DIR can name another copy of the RTL, for example an older release.
# A level other than fmux (FMUX_LEVEL) takes its top from RTL_DIR/levels.
rtl_dir=${RTL_DIR:-rtl}
level=${FMUX_LEVEL:-fmux}
build=${BUILD_DIR:-build/conformance/rtl}
threads=${CONFORMANCE_THREADS:-2}
time_limit=${CONFORMANCE_TIMEOUT:-600}
python=${PYTHON:-python3}
here=tests/conformance
own_models="tests/scan/sg13g2_slgcp_1.v tests/scan/sg13g2_mux2_2.v"
cell_lib=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
srams=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models="$srams/RM_IHPSG13_1P_1024x32_c2_bm_bist.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v
             $srams/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

fail() {
    echo "CONFORMANCE FAIL: $*"
    exit 1
}

# tools and files
for tool in verilator yosys "$python" timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
if [ "$level" = fmux ]; then
    top_file=$rtl_dir/fmux.v
    dut_files=$(ls "$rtl_dir"/*.v 2>/dev/null)
else
    top_file=$rtl_dir/levels/$level.v
    dut_files="$top_file $(ls "$rtl_dir"/fmux_*.v 2>/dev/null)"
fi
for file in $here/fmux_conformance_tb.sv $own_models $sram_models "$cell_lib" "$top_file"; do
    [ -f "$file" ] || fail "missing $file"
done
grep -q "^module $level\b" "$top_file" || fail "$top_file holds no module $level"
[ "$(echo "$dut_files" | wc -w)" -gt 1 ] || fail "no unit files in $rtl_dir"

# The bench takes the level's channel and chain counts from its top.
parameter() {
    sed -n "s/^ *parameter $1 *= *\([0-9]*\).*/\1/p" "$top_file"
}
channels=$(parameter CHANNELS)
scan_chains=$(parameter SCAN_CHAINS)
[ -n "$channels" ] && [ -n "$scan_chains" ] || fail "no CHANNELS or SCAN_CHAINS default in $top_file"
echo "level $level, $channels channels, $scan_chains scan chains, RTL from $rtl_dir"

rm -rf "$build"
mkdir -p "$build" || fail "cannot create $build"
build=$(cd "$build" && pwd)

# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

# CONFORMANCE_BAD_LOAD=1 loads one continual pilot of the extended full list
# one carrier off, which the model comparison must catch.
bad_load=""
[ "${CONFORMANCE_BAD_LOAD:-0}" = 1 ] && bad_load=--bad-load
# shellcheck disable=SC2086
"$python" $here/conformance.py cases "$build/cases" --channels "$channels" $bad_load ||
    fail "case writer failed"
[ -s "$build/cases/runs.txt" ] || fail "case writer wrote no run list"

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

# The flop comes from its Liberty function. The kit's Verilog cells take their
# clocks through the delayed nets of timing checks, which Verilator never drives.
timeout 120 yosys -q -l "$build/cells.log" -p "
    read_liberty -ignore_miss_func $cell_lib
    delete sg13g2_dfrbpq_1 %n
    write_verilog -noattr $build/cells.v
" >/dev/null 2>&1 || fail "cell model failed (see $build/cells.log)"

start=$(date +%s)
# shellcheck disable=SC2086
timeout "$time_limit" verilator --cc --main --exe --build --timing -j "$threads" --build-jobs "$threads" \
    --top-module fmux_conformance_tb -Mdir "$build/obj" -o fmux_conformance_tb --timescale 1ns/1ps \
    -DFMUX_TOP="$level" -GCHANNELS="$channels" -GSCAN_CHAINS="$scan_chains" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    $sram_models "$build/cells.v" $own_models $dut_files $here/fmux_conformance_tb.sv \
    >"$build/compile.log" 2>&1 ||
    fail "compile failed or timed out (see $build/compile.log)"
built=$(date +%s)
echo "compile $((built - start)) s"

# -----------------------------------------------------------------------------
# Runs, two at a time
# -----------------------------------------------------------------------------

# runs.txt: run name, then the carrier count of each channel
run_one() {
    local name=$1
    shift
    local counts=() channel=0
    for count in "$@"; do
        counts+=("+carriers$channel=$count")
        channel=$((channel + 1))
    done
    timeout "$time_limit" "$build/obj/fmux_conformance_tb" +verilator+seed+1 \
        +script="$build/cases/$name.hex" +out="$build/$name.carriers" "${counts[@]}" >"$build/$name.log" 2>&1
    echo "exit $?" >>"$build/$name.log"
}

jobs_running=0
while read -r name counts; do
    # shellcheck disable=SC2086
    run_one "$name" $counts &
    jobs_running=$((jobs_running + 1))
    if [ $jobs_running -ge "$threads" ]; then
        wait -n
        jobs_running=$((jobs_running - 1))
    fi
done <"$build/cases/runs.txt"
wait
finished=$(date +%s)
echo "runs $((finished - built)) s"

incomplete=""
while read -r name _; do
    grep '^HARNESS\|^exit' "$build/$name.log" | sed "s/^/$name: /"
    grep -q '^HARNESS DONE' "$build/$name.log" && grep -q '^exit 0$' "$build/$name.log" ||
        incomplete="$incomplete $name"
done <"$build/cases/runs.txt"

# A run that timed out or stopped early leaves a short capture, which the
# checker counts against every fact that needs the missing carriers.
# EXPECT_MISS names a file of the facts that must fail, and be the only ones.
if [ -n "${EXPECT_MISS:-}" ]; then
    "$python" $here/conformance.py check-rtl "$build" --expect-miss "$EXPECT_MISS"
else
    "$python" $here/conformance.py check-rtl "$build"
fi
status=$?
[ -z "$incomplete" ] || fail "runs not complete:$incomplete"
exit $status
