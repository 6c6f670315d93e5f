#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh                  Cases of the exception and skew reports
# -----------------------------------------------------------------------------

# Each bad case must make its script fail with the case's message, and the
# committed SDC on the build's final database must pass both scripts.

set -u
build=${FMUX_BUILD:?FMUX_BUILD must name the build folder}
cases=${TIMING_CASES:-$build/timing_cases}
openroad="openroad -no_init -exit -threads 1"
failed=0
count=0

# name, script, expected message, then the case's environment. An expected
# message that starts with "pass:" asks for exit status 0 and that line.
run_case() {
    local name=$1 script=$2 expected=$3
    shift 3
    mkdir -p "$cases/$name"
    local start=$SECONDS
    env FMUX_BUILD="$build" FMUX_REPORTS="$cases/$name" "$@" \
        $openroad "$script" > "$cases/$name.txt" 2>&1
    local status=$?
    local time=$((SECONDS - start))
    count=$((count + 1))
    if [ "${expected#pass:}" != "$expected" ]; then
        if [ $status -eq 0 ] && grep -qxF -- "${expected#pass:}" "$cases/$name.txt"; then
            echo "passed as expected: $name (${time} s)"
            return
        fi
        echo "TIMING CASES FAIL: $name (status $status) did not pass, see $cases/$name.txt"
    elif [ $status -ne 0 ] && grep -qF -- "$expected" "$cases/$name.txt"; then
        echo "failed as expected: $name (${time} s)"
        return
    else
        echo "TIMING CASES FAIL: $name (status $status) did not fail with \"$expected\", see $cases/$name.txt"
    fi
    failed=1
}

mkdir -p "$cases"
for file in 6_final.odb 6_final.spef 6_final_slow.spef 6_final_typ.spef 6_final_fast.spef; do
    [ -f "$build/$file" ] || { echo "TIMING CASES FAIL: no file $build/$file"; exit 1; }
done

# Inputs made from the build and the committed SDC
mkdir -p "$cases/empty_build" "$cases/no_fast_corner"
ln -sf "$(realpath "$build/6_final.spef")" "$cases/no_fast_corner/6_final.spef"
ln -sf "$(realpath "$build/6_final_slow.spef")" "$cases/no_fast_corner/6_final_slow.spef"
ln -sf "$(realpath "$build/6_final_typ.spef")" "$cases/no_fast_corner/6_final_typ.spef"
rm -f "$cases/no_fast_corner/6_final_fast.spef"
sed 's/^# Asynchronous inputs$/# Inputs without a clock/' constraints/fmux.sdc > "$cases/no_port_section.sdc" || exit 1
if cmp -s constraints/fmux.sdc "$cases/no_port_section.sdc"; then
    echo "TIMING CASES FAIL: constraints/fmux.sdc has no section \"Asynchronous inputs\" to rename"
    exit 1
fi

# Exception report
run_case reset_bound_to_flops scripts/exception_report.tcl \
    "set_max_delay at tests/timing/reset_bound_to_flops.sdc:13 bounds" \
    FMUX_SDC=tests/timing/reset_bound_to_flops.sdc FMUX_EXCEPTION_MODES=func
run_case unmatched_bound scripts/exception_report.tcl \
    "set_max_delay at tests/timing/unmatched_bound.sdc:13 matches no endpoint in any mode" \
    FMUX_SDC=tests/timing/unmatched_bound.sdc FMUX_EXCEPTION_MODES=func
run_case unexplained_exception scripts/exception_report.tcl \
    "set_false_path at tests/timing/unexplained_exception.sdc:7 has no written reason" \
    FMUX_SDC=tests/timing/unexplained_exception.sdc FMUX_EXCEPTION_MODES=func
run_case no_port_section scripts/exception_report.tcl \
    "no exception in the SDC section \"Asynchronous inputs\"" \
    FMUX_SDC="$cases/no_port_section.sdc" FMUX_EXCEPTION_MODES=func
run_case exception_wrong_level scripts/exception_report.tcl "not the level's fmux4" \
    FMUX_LEVEL=fmux4 FMUX_EXCEPTION_MODES=func
run_case exception_no_database scripts/exception_report.tcl "no file $cases/empty_build/6_final.odb" \
    FMUX_BUILD="$cases/empty_build"

# Skew breakdown
run_case skew_wrong_level scripts/skew_breakdown.tcl "not the level's fmux4" \
    FMUX_LEVEL=fmux4 FMUX_SKEW_MODES=func
run_case skew_no_database scripts/skew_breakdown.tcl "no file $cases/empty_build/6_final.odb" \
    FMUX_BUILD="$cases/empty_build"
run_case skew_no_fast_corner scripts/skew_breakdown.tcl "no parasitics $cases/no_fast_corner/6_final_fast.spef" \
    FMUX_SPEF="$cases/no_fast_corner/6_final.spef" FMUX_SKEW_MODES=func

# Committed SDC, every mode
run_case exception_good scripts/exception_report.tcl "pass:EXCEPTION REPORT PASS"
run_case skew_good scripts/skew_breakdown.tcl "pass:SKEW BREAKDOWN DONE"

if [ $failed -ne 0 ]; then
    echo "TIMING CASES FAIL"
    exit 1
fi
echo "TIMING CASES PASS: $count cases as expected"
