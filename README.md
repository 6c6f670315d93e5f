# FMUX

The FMUX is the frame and FEF multiplexer of a multichannel DVB-T2 exciter
for SFN transmitters, built in IHP SG13G2. It maps each channel's cells onto
OFDM carriers with their pilots, passes them to the IFFT, builds the P1
symbol from the IFFT's samples, fills FEF parts with noise, and sends one
complex sample per channel every 12 cycles of the 109.714 MHz sample clock,
in step with the SFN strobe. It has three channels and six SRAM macros, and
is timed in three modes (func, shift, capture). Release 1.0 (commit
5f62f1b, run r12) is signed off. Release 1.1, whose carrier mapper follows
the DVB-T2 pilot and P1 rules, is built and timed (run r13) but not yet
signed off: signoff's LVS finds one short in r13's layout.

![Placed layout](doc/layout.png)

The picture is the routed design of run r13, release 1.1's first layout.

## Targets and results

The table compares the specification's targets with the latest measured
figures, those of run r13 (release 1.1's RTL at commit 63dc4a9 and the flow
of commit b8bbefa), as signoff measured them with parasitics extracted from
the final layout, unless the table names the project's own script. Run r13
is a development run, not a release (runs/r13_release11_trial.rst).
Release 1.0's signed-off figures (run r12) are in its release note.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| clk_samp and clk_cell setup, func and capture | 9.1146 and 10.0 ns periods | +0.684 ns WNS slow, +3.20 typical, +3.42 fast | r13 | b8bbefa |
| Setup, shift (tclk 40 ns) | 40 ns | +3.35 ns WNS slow, +3.91 typical, +4.02 fast | r13 | b8bbefa |
| Hold, func and capture | 50 ps uncertainty | +0.050 ns fast, +0.100 typical, +0.159 slow | r13 | b8bbefa |
| Hold, shift | 50 ps uncertainty | +0.050 ns fast, +0.100 typical, +0.159 slow | r13 | b8bbefa |
| Slew and capacitance | Liberty's and the SDC's limits | every pin within its limit, every mode and corner (electrical, 28 of 28 items) | r13 | b8bbefa |
| Clock insertion (clock report script) | at most 3.5 ns | 2.935 ns worst sink (tclk in shift), clk_samp 2.916 ns in func, slow corner | r13 | b8bbefa |
| Skew in each fast domain (clock report script) | at most 0.6 ns | clk_samp 0.455 ns, clk_cell 0.325 ns, slow corner, every mode | r13 | b8bbefa |
| Scan chains | at most 300 flops | 28 chains: 3 capture enables, then 281 to 296 | r13 | b8bbefa |
| SFN strobe to first P1 sample | at most 12 cycles | 4 cycles | r13 | 63dc4a9 |
| Sample interval after the first superframe | 12 and 12 cycles | 12 and 12 | r13 | 63dc4a9 |
| Outline | 4:3, die at most 4,440,000 um2 | die 2409.12 x 1806.84 um (4,352,934 um2), core 2328.48 x 1746.36 um, release 1.0's | r13 | b8bbefa |
| Utilization | 52% | 50.5% at the floorplan, 53.87% final (layout check, 2 points allowed) | r13 | b8bbefa |
| Routing layers | Metal1 to TopMetal1, TopMetal2 power | routed so, 0 router violations, routing and antenna checks pass | r13 | b8bbefa |
| LVS | clean | fails: 1 short (g_channel[0].u_mapper.latch_bb_limit[5] with _30453_), not yet understood | r13 | b8bbefa |
| DRC | clean | 0 violations with the kit's whole deck (862 rules), macros as black boxes, density not checked | r13 | b8bbefa |
| Clock-pin slew, typical corner | at most 150 ps | 77.7 ps worst pin | r13 | b8bbefa |
| Static IR drop | at most 3% per rail | 0.033% (0.40 mV) on VDD, 0.049% (0.59 mV) on VSS at 55.9 mW, func, bench workload | r13 | b8bbefa |
| Static IR drop, shift (power-modes script) | at most 3% per rail | 0.055% on VDD, 0.050% on VSS at 29.3 mW, stated activity | r13 | 0e8e7dc |
| Cell count | about 31,000 (estimate) | 46,506 cells in the synthesized netlist, 44,202 of them logic once the floorplan removes ABC's 2,304 buffers, at CHANNELS = 3 | r13 | b8bbefa |
| Spare cells | about 1% of the cells | 55 groups, 440 cells, 165 ties (layout check) | r13 | b8bbefa |
| Bench coverage | 90% of lines and branches | 98.4% and 98.95% | r13 | 63dc4a9 |
| Mutants caught | 85% of 30, and 70% of 20 in control | 93.3% and 100% (survivors 15 and 22 caught by the idle check) | r13 | 63dc4a9 |
| DVB-T2 conformance (own test) | the standard's pilot and P1 rules | 32 of 32 facts on the model and the RTL | - | 63dc4a9 |

The skew figure of signoff's own clocks check (0.82 ns in r12) is the spread that
the timer's skew report gives across related register pairs, not the spread
of arrivals in one domain, which the project's clock report measures.
The runs are listed in runs/index.rst.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off; OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
read_slang, Verilator, Icarus Verilog 13, KLayout, Python 3 with pytest,
and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs pytest.

## Use

The test command is

    make ci

It runs the model and table tests, the clock-controller acceptance
simulation, the four-state reset check, the idle-channel check (the
testbench's disable and workload runs with a checker on the channels'
clk_samp gates and arithmetic requests), the via merge check's cases,
signoff's lock, design, bench,
coverage and mutant checks, and the flow through global placement with the placement
and floorplan checks and `signoff run --early`. Other targets:

| Target | Result |
|---|---|
| `make synth` | synthesized netlist, build/fmux/1_synth.v |
| `make place` | placed database with stitched scan chains, reports and picture |
| `make occ-sim` | controller acceptance simulation |
| `make reset-xcheck` | four-state reset simulation |
| `make scan-sim` | shift simulation through every chain of a database |
| `make tm2-spacing` | TopMetal2 spacing (TM2.bR) of a GDS |
| `make lvs-via-merge` | each short of signoff's LVS compared with the drawn layout and with the kit's Magic via rules (`LVS_REPORT`, `LVS_GDS`) |
| `make route` | detailed routing with antenna repair |
| `make eco` | four rounds of ECO on the routed database (clock balance, clock-pin slew, slew and load on the extraction and timing in two, then hold in shift and in capture), then extraction and timing of every mode and corner, with another round while anything is missed |
| `make final gds` | final database, netlist, parasitics and GDS |
| `make views` | hand-off views from the final database (LEF abstract, Liberty model for each mode and corner, constraints for each mode, pin order table, with GDS, netlist and each corner's SPEF) and their check |
| `make update-views` | copies the checked views into views/, which signoff's rebuilt check compares with each new build |
| `make check-layout` | outline, macros and utilization of the final layout |
| `make occ-sim-final` | controller acceptance simulation on the final netlist |
| `make clock-report` | insertion and skew at every corner and mode |
| `make signoff` | every stage, the project's checks and signoff's whole run |
| `make release` | every stage from a clean checkout, the project's checks, signoff with `--release`, signoff's whole DRC deck, worst paths and test-mode power beside it, then the `--record` run, with a summary in build/fmux/release_summary.txt |
| `make conformance` | DVB-T2 conformance test on the model and the RTL (`make test-conformance-1.0` shows release 1.0 failing it) |
| `make worst-paths` | the three worst setup paths (slow) and hold paths (fast) of every mode, with what limits each |
| `make power-modes` | power and static IR drop in shift and capture with a stated activity |

`build/` is where everything is built; it may be a link to a cache folder.
A stage reruns only when the content of its inputs changes.

## Status

Release 1.0 is run r12 at commit bfbfe0f. Signoff's whole run with
`--release` on r12's build ended SIGNOFF PASS in every mode and corner.
It stays buildable from commit 5f62f1b.

Release 1.1 changes the carrier mapper, the RTL freeze having been lifted
for that change only (FMUX specification, section 13). The reference
sequence, the P1 scrambler and encoder starts, the P2 reserved carriers and
extended-carrier band, the K_EXT offsets and the order of the scattered and
continual pilots follow the DVB-T2 standard, as the specification's
section 4.6 sets out with the figures that verification checks. The
standard's clause text was not available here, so the rules follow a
public implementation of it and its tabulated cell counts. The conformance
test (`make conformance`) checks 32 recorded facts on the model and the RTL,
and `make test-conformance-1.0` shows release 1.0's RTL missing 26 of them.
The bench passes its 18 items on the new cases, with coverage of 98.4% of
lines and 98.95% of branches and the same two mutant survivors.

The outline, the macro places and the pin spans are now fixed at release
1.0's numbers, and 55 groups of spare cells (440 cells) stand on a grid
for metal-only changes. Synthesis maps without the library's wire-load
models, which took ABC's buffers from 49,733 to 2,304.

Run r13 built release 1.1 to the GDS in 2 h 36 min. Timing and the
electrical limits close in every mode and corner (setup +0.684 ns, hold
+0.050 ns), the abstract and the pin order are equal to release 1.0's,
and signoff's checks pass except two. Its LVS reports one short between
two local nets of channel 0's mapper. The kit's Magic input rules, which
signoff's extraction reads, merge two Via1 cuts of the two nets at the
minimum spacing of 220 nm, while the drawn layout keeps the nets apart
(`make lvs-via-merge`, run record r13). The
rebuilt check fails on the nine timing models, which follow the new logic
and are renewed only from the release run. `make release` builds every
stage from a clean checkout and runs the project's checks, signoff with
`--release`, signoff's whole DRC deck, the worst-path excerpts, the power
of the test modes and the `--record` run, and is the run that signs off
release 1.1.

The project's own checks of r12's final layout (scan shift simulation,
TopMetal2 spacing, hand-off views and their check, layout check,
controller acceptance on the RTL and the final netlist, four-state reset
check, idle check, clock report in every mode and corner) pass. Signoff's
mutant check still counts survivors 15 and 22, which change nothing that
the bench may observe; the idle check catches both, as two fault cases of
the sign-off configuration show. Flat timing across a hierarchy does not
apply, because the block has one level.
