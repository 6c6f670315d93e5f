#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh                  Idle-channel check on the testbench's runs
# -----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# FMUX_LEVEL picks the level, and DUT_FILES can name a patched copy of its RTL.
level=${FMUX_LEVEL:-fmux}
build=${BUILD_DIR:-build/idle_check}
threads=${IDLE_THREADS:-2}
time_limit=${IDLE_TIMEOUT:-600}
runs="test=disable,seed=12 test=workload,seed=1"
own_models="tests/scan/sg13g2_slgcp_1.v tests/scan/sg13g2_mux2_2.v"
cell_lib=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
srams=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models="$srams/RM_IHPSG13_1P_1024x32_c2_bm_bist.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v
             $srams/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

fail() {
    echo "IDLE CHECK FAIL: $*"
    exit 1
}

# tools and files
for tool in verilator yosys python3 timeout; do
    command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
case $level in
    fmux) design=design.json ;;
    *)    design=designs/$level.json ;;
esac
[ -f "$design" ] || fail "missing $design for level $level"

# design and bench files, and the first clock's period, from the level's design file
design_field() {
    python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
print({"files": " ".join(design["files"]), "bench": " ".join(design["bench"]["files"]),
       "period": design["clocks"][0]["period_ns"]}[sys.argv[2]])' "$design" "$1"
}
dut_files=${DUT_FILES:-$(design_field files)} || fail "no design files in $design"
bench_files="$(design_field bench) tests/idle/fmux_idle_tb.sv" || fail "no bench files in $design"
period=$(design_field period) || fail "no clock period in $design"
[ -n "$dut_files" ] || fail "no design files"
for file in $bench_files $own_models $dut_files $sram_models "$cell_lib"; do
    [ -f "$file" ] || fail "missing $file"
done

rm -rf "$build"
mkdir -p "$build" || fail "cannot create $build"
build=$(cd "$build" && pwd)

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

# Verilator takes the testbench's options, and the kit's SRAM models their
# functional view. The C++ is compiled at -O0, because -O1 spends about five
# minutes on the testbench's largest file to save about half a minute of simulation.
start=$(date +%s)
# shellcheck disable=SC2086
timeout "$time_limit" verilator --cc --main --exe --build --timing -j "$threads" --build-jobs "$threads" \
    --top-module fmux_idle_tb -Mdir "$build/obj" -o fmux_idle_tb --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    $sram_models "$build/cells.v" $own_models $dut_files $bench_files >"$build/compile.log" 2>&1 ||
    fail "compile failed or timed out (see $build/compile.log)"
built=$(date +%s)
echo "level $level, compile $((built - start)) s"

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

for run in $runs; do
    log=$build/run.$run.log
    # shellcheck disable=SC2086
    timeout "$time_limit" "$build/obj/fmux_idle_tb" +verilator+seed+1 +${run//,/ +} +period_ns="$period" >"$log" 2>&1
    status=$?
    finished=$(date +%s)

    violation=$(grep -m1 '^IDLE CHECK FAIL' "$log")
    [ -z "$violation" ] || fail "${violation#IDLE CHECK FAIL: } (run $run, log $log)"
    [ $status -eq 0 ] || fail "run $run: simulator exit status $status (see $log)"
    grep -q "BENCH FAIL" "$log" && fail "run $run: $(grep -m1 'BENCH FAIL' "$log")"
    grep -q "^BENCH PASS$" "$log" || fail "run $run: no BENCH PASS line (see $log)"

    gate=$(sed -n 's/^idle gate cycles //p' "$log")
    request=$(sed -n 's/^idle request slots //p' "$log")
    [ -n "$gate" ] && [ -n "$request" ] || fail "run $run: no summary of the checker (see $log)"
    for cycles in $gate; do
        [ "$cycles" -gt 0 ] || fail "run $run: gate rule never applied to a channel (cycles $gate)"
    done

    # The disable run exists to reach a request slot of a disabled channel with work planned.
    if [ "${run%%,*}" = "test=disable" ]; then
        total=0
        for slots in $request; do
            total=$((total + slots))
        done
        [ $total -gt 0 ] ||
            fail "run $run: no request slot of a disabled channel with work planned"
    fi
    echo "run $run: $((finished - built)) s, disabled cycles $gate, request slots with work planned $request"
    built=$finished
done

echo "IDLE CHECK PASS: $(echo $runs | wc -w) runs, gate and request rules"
