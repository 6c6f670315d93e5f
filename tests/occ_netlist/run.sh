#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh                  Capture pulse simulation of the flat netlist
# -----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

level=${FMUX_LEVEL:-fmux}
build=${BUILD_DIR:-build/occ_netlist}
simulator=${OCC_SIMULATOR:-verilator}
netlist=${OCC_NETLIST:-build/$level/6_final.v}
chains=${OCC_CHAINS:-$(dirname "$netlist")/reports/scan_chains.txt}
time_limit=${OCC_TIMEOUT:-1800}
threads=${OCC_THREADS:-2}

cell_lib=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_dir=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/lib
sram_libs="$sram_dir/RM_IHPSG13_1P_1024x32_c2_bm_bist_typ_1p20V_25C.lib $sram_dir/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib"
own_models="tests/scan/sg13g2_slgcp_1.v tests/scan/sg13g2_mux2_2.v"
kit_models="${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
            ${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
bench=tests/occ_netlist/fmux_occ_netlist_tb.v

fail() {
    echo "OCC NETLIST SIM FAIL: $*"
    exit 1
}

case $level in
    fmux | fmux4) ;;
    *) fail "unknown level $level (fmux or fmux4)" ;;
esac

# tools and files
case $simulator in
    verilator) tools="yosys verilator timeout awk" ;;
    icarus)    tools="yosys iverilog vvp timeout awk" ;;
    *)         fail "unknown simulator $simulator (verilator or icarus)" ;;
esac
for tool in $tools; do
    command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for file in $bench $own_models "$cell_lib" $sram_libs $kit_models "$netlist" "$chains"; do
    [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$build" || fail "cannot create $build"
build=$(cd "$build" && pwd)

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

# The bench reaches the gate cells by their instance names, which
# write_verilog gives as escaped identifiers of the flat database.
grep -q "^module $level (" "$netlist" || fail "$netlist has no module $level"
for cell in "sg13g2_slgcp_1 \\u_occ_samp.u_gate.u_cell " \
            "sg13g2_slgcp_1 \\u_occ_cell.u_gate.u_cell " \
            "sg13g2_slgcp_1 \\u_pclk_gate.u_gate.u_cell " \
            " \\u_occ_samp.u_capture_enable " \
            " \\u_occ_cell.u_capture_enable " \
            " \\u_pclk_gate.u_capture_enable "; do
    grep -qF "$cell" "$netlist" || fail "$netlist has no instance '${cell# }'"
done

# Verilog gives nets and instances one name space, and the flow's own clock
# tree names a buffer after the net that it drives. Such nets are renamed in
# a copy, in their declarations and connections.
awk '
    NR == FNR {
        if ($1 == "wire") {
            name = $NF
            sub(/;$/, "", name)
            wire[name] = 1
        } else if ($0 ~ /^ [A-Za-z_][A-Za-z0-9_]* [A-Za-z_][A-Za-z0-9_$]* \(/ && $1 != "module") {
            cell[$2] = 1
        }
        next
    }
    FNR == 1 {
        for (name in cell)
            if (name in wire)
                clash[name] = 1
    }
    {
        line = $0
        out = ""
        while (match(line, /\([A-Za-z_][A-Za-z0-9_$]*\)/)) {
            name = substr(line, RSTART + 1, RLENGTH - 2)
            if (name in clash)
                name = name "_net"
            out = out substr(line, 1, RSTART) name ")"
            line = substr(line, RSTART + RLENGTH)
        }
        line = out line
        if ($1 == "wire" || $1 == "assign") {
            count = split(line, token, " ")
            rebuilt = ""
            hit = 0
            for (i = 1; i <= count; i++) {
                word = token[i]
                tail = ""
                if (word ~ /;$/) { tail = ";"; sub(/;$/, "", word) }
                if (word in clash) { word = word "_net"; hit = 1 }
                rebuilt = rebuilt " " word tail
            }
            if (hit)
                line = rebuilt
        }
        print line
    }
' "$netlist" "$netlist" >"$build/$level.v" || fail "cannot copy $netlist"
echo "nets renamed: $(diff "$netlist" "$build/$level.v" | grep -c '^> *wire ')"

ports=$(sed -n 's/^ *input *\[\([0-9]*\):0\] *scan_in *;.*/\1/p' "$netlist")
[ -n "$ports" ] || fail "$netlist has no scan_in bus"
channels=$(sed -n 's/^ *output *\[\([0-9]*\):0\] *cell_ready *;.*/\1/p' "$netlist")
[ -n "$channels" ] || fail "$netlist has no cell_ready bus"

# -----------------------------------------------------------------------------
# Capture-enable chain
# -----------------------------------------------------------------------------

# The chain report gives each chain's first and last flop, counted from
# scan_in. The capture enables share one chain of three, so the one that is
# neither first nor last sits in the middle.
awk -v out="$build/enable_chain.txt" '
    BEGIN {
        name["u_occ_samp.u_capture_enable"]  = "SAMP"
        name["u_pclk_gate.u_capture_enable"] = "APB"
        name["u_occ_cell.u_capture_enable"]  = "CELL"
    }
    NR == 1 || NF == 0 { next }
    NF != 5 || $1 !~ /^[0-9]+$/ || $3 !~ /^[0-9]+$/ { print "bad line: " $0; bad = 1; exit }
    $4 in name { position[name[$4]] = 0; chain[name[$4]] = $1; size[$1] = $3 }
    $5 in name { position[name[$5]] = $3 - 1; chain[name[$5]] = $1; size[$1] = $3 }
    END {
        if (bad)
            exit 1
        found = 0
        for (flop in name) {
            unit = name[flop]
            if (unit in chain) {
                found++
                if (found == 1)
                    enable_chain = chain[unit]
                else if (chain[unit] != enable_chain) {
                    print "capture enables in chains " enable_chain " and " chain[unit]
                    exit 1
                }
            } else
                missing = unit
        }
        if (found < 2 || size[enable_chain] != 3) {
            print "the capture enables are not the ends and middle of one chain of three flops"
            exit 1
        }
        if (found == 2)
            position[missing] = 1
        printf "ENABLE_CHAIN=%d ENABLE_LENGTH=%d SAMP_POSITION=%d APB_POSITION=%d CELL_POSITION=%d\n",
               enable_chain, size[enable_chain], position["SAMP"], position["APB"], position["CELL"] > out
    }
' "$chains" >"$build/enable_chain.log" 2>&1 || fail "$chains: $(cat "$build/enable_chain.log")"
echo "capture-enable chain: $(cat "$build/enable_chain.txt")"
parameters="CHAINS=$((ports + 1)) CHANNELS=$((channels + 1)) $(cat "$build/enable_chain.txt")"

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# Liberty functions for Verilator, with the scan bench's own models of the
# clock gate and the clock mux. Both simulators take ports only for the
# SRAMs, whose outputs reach no controller.
# shellcheck disable=SC2086
timeout 120 yosys -q -l "$build/models.log" -p "
    read_liberty -ignore_miss_func $cell_lib
    delete sg13g2_mux2_2
    write_verilog -noattr $build/cells.v
    design -reset
    read_liberty -lib $sram_libs
    write_verilog -noattr -blackboxes $build/srams.v
" >/dev/null 2>&1 || fail "cell models failed (see $build/models.log)"

# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------

# Verilator runs Liberty's functions, whose flops switch in the
# nonblocking region, so a clock tree without delays cannot race them.
# Icarus runs the kit's models in four states, but their flops switch at
# once, which can race where two flops see one edge through different
# numbers of buffers.
start=$(date +%s)
log=$build/fmux_occ_netlist_tb.log
if [ "$simulator" = verilator ]; then
    # shellcheck disable=SC2046,SC2086
    timeout "$time_limit" verilator --binary --timing -j "$threads" --build-jobs "$threads" \
        --top-module fmux_occ_netlist_tb -Mdir "$build/obj" --timescale 1ns/1ps \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT $(printf -- '-G%s ' $parameters) \
        -DFMUX_TOP="$level" $bench $own_models "$build/cells.v" "$build/srams.v" "$build/$level.v" \
        >"$build/compile.log" 2>&1 ||
        fail "compile failed or timed out (see $build/compile.log)"
    built=$(date +%s)
    timeout "$time_limit" "$build/obj/Vfmux_occ_netlist_tb" >"$log" 2>&1
    status=$?
else
    # shellcheck disable=SC2046,SC2086
    timeout "$time_limit" iverilog -g2005-sv -s fmux_occ_netlist_tb -o "$build/fmux_occ_netlist_tb.vvp" \
        $(printf -- '-Pfmux_occ_netlist_tb.%s ' $parameters) -DFMUX_TOP="$level" \
        $bench "$build/srams.v" "$build/$level.v" $kit_models >"$build/compile.log" 2>&1 ||
        fail "compile failed or timed out (see $build/compile.log)"
    grep -q "will not be driven" "$build/compile.log" && fail "this iverilog leaves kit cell nets undriven, use Icarus 13 or later"
    built=$(date +%s)
    timeout "$time_limit" vvp -n "$build/fmux_occ_netlist_tb.vvp" >"$log" 2>&1
    status=$?
fi
finished=$(date +%s)

grep -v "finish called\|^- " "$log" | tail -n 40
echo "compile $((built - start)) s, simulation $((finished - built)) s"

[ $status -eq 0 ] || fail "simulator exit status $status (see $log)"
grep -q "^ERROR" "$log" && fail "$(grep -m1 '^patterns' "$log" | sed 's/.*, errors //') errors, first: $(grep -m1 '^ERROR' "$log" | sed 's/^ERROR //')"
[ "$(grep -c '^OCC SIM PASS$' "$log")" -eq 1 ] || fail "no pass line in $log"
echo "OCC NETLIST SIM PASS: $(grep '^patterns' "$log")"
