#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# bad_width.sh            Level top one scan chain short for the reset check
# -----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

level=${FMUX_LEVEL:-fmux}
out=${1:-build/xcheck_bad_width}

fail() {
    echo "XCHECK CASE FAIL: $*"
    exit 1
}

case $level in
    fmux) design=design.json ;;
    *)    design=designs/$level.json ;;
esac
[ -f "$design" ] || fail "missing $design"
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") ||
    fail "no design files in $design"
top=${files%% *}
mkdir -p "$out" || fail "cannot create $out"

# one chain fewer in the top than the testbench drives
sed 's/^\( *parameter SCAN_CHAINS *= *\)\([0-9]*\)/echo "\1$((\2 - 1))"/e' "$top" >"$out/$(basename "$top")"
changed=$(diff "$top" "$out/$(basename "$top")" | grep -c '^> ')
[ "$changed" -eq 1 ] || fail "SCAN_CHAINS edit changed $changed lines, expected 1"
diff "$top" "$out/$(basename "$top")" | grep '^> '

FMUX_LEVEL=$level BUILD_DIR=$out/build DUT_FILES="$out/$(basename "$top") ${files#* }" scripts/reset_xcheck \
    >"$out/reset_xcheck.txt" 2>&1
status=$?
cat "$out/reset_xcheck.txt"
[ $status -ne 0 ] || fail "the reset check passed a top with one scan chain fewer"
grep -q "XCHECK FAIL: port widths of the testbench and the level differ" "$out/reset_xcheck.txt" ||
    fail "the reset check failed for another reason"
echo "XCHECK CASE PASS: $level, a top with one scan chain fewer fails the reset check"
