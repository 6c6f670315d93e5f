# FMUX

The FMUX is the frame and FEF multiplexer of a multichannel DVB-T2 exciter
for SFN transmitters, built in IHP SG13G2. It maps each channel's cells onto
OFDM carriers with their pilots, passes them to the IFFT, builds the P1
symbol from the IFFT's samples, fills FEF parts with noise, and sends one
complex sample per channel every 12 cycles of the 109.714 MHz sample clock,
in step with the SFN strobe. It has three channels and six SRAM macros, and
is timed in three modes (func, shift, capture). The design is not signed
off.

![Placed layout](doc/layout.png)

The picture is the routed design of run r08.

## Targets and results

The table compares the statement of work's targets with the latest
measured figures. Layout figures are from run r08, the first whole
`make signoff` (scripts of commit 37fef95), as signoff measured them with
parasitics extracted from the final layout, unless the table names the
project's own script.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| clk_samp and clk_cell setup, func and capture | 9.1146 and 10.0 ns periods | +0.362 ns WNS slow, +2.81 typical, +3.16 fast | r08 | 37fef95 |
| Setup, shift (tclk 40 ns) | 40 ns | +2.25 ns WNS slow | r08 | 37fef95 |
| Hold, func | 50 ps uncertainty | +0.003 ns fast, +0.094 ns slow | r08 | 37fef95 |
| Hold, shift and capture | 50 ps uncertainty | -0.109 ns shift, -0.081 ns capture (fail) | r08 | 37fef95 |
| Clock insertion (clock report script) | at most 3.5 ns | 3.101 ns worst sink, slow corner | r08 | 37fef95 |
| Skew in each fast domain (clock report script) | at most 0.6 ns | clk_samp 0.548 ns, clk_cell 0.347 ns, slow corner | r08 | 37fef95 |
| Clock-pin slew, typical corner | at most 150 ps | 287 ps, 861 of 7,681 pins over (fail) | r08 | 37fef95 |
| Scan chains | at most 300 flops | 28 chains: 3 capture enables, then 281 to 286 | r08 | 37fef95 |
| SFN strobe to first P1 sample | at most 12 cycles | 4 cycles | s02 | 834abb3 |
| Sample interval after the first superframe | 12 and 12 cycles | 12 and 12 | s02 | 834abb3 |
| Outline | 4:3 | die 2368.8 x 1776.6 um, core 2288.16 x 1716.12 um | r08 | 37fef95 |
| Utilization | 52% | 51.9% at the floorplan, 55.15% final (fail, layout check) | r08 | 37fef95 |
| Routing layers | Metal1 to TopMetal1, TopMetal2 power | routed so, 0 router violations, routing and antenna checks pass | r08 | 37fef95 |
| LVS | clean | pass | r08 | 37fef95 |
| DRC | clean | 0 violations with the kit's deck (macros as black boxes, density not checked) | r08 | 37fef95 |
| Static IR drop | at most 3% per rail | 0.047% (0.56 mV) at 53.5 mW, grid fed over all its straps | r08 | 37fef95 |
| Cell count | about 31,000 (estimate) | 43,167 logic cells at CHANNELS = 3 | r04 | 1da6849 |
| Bench coverage | 90% of lines and branches | 98.4% and 98.9% | r08 | 37fef95 |
| Mutants caught | 85% of 30, and 70% of 20 in control | 93.3% and 100% | r08 | 37fef95 |

The skew figure of signoff's own clocks check (1.27 ns) is the spread that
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
simulation, the four-state reset check, signoff's lock, design, bench,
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
| `make route` | detailed routing with antenna repair |
| `make eco` | four rounds of ECO on the routed database: clock balance, clock-pin slew and timing in two, then hold in shift and in capture |
| `make final gds` | final database, netlist, parasitics and GDS |
| `make views` | LEF abstract and a Liberty model for each mode and corner |
| `make check-layout` | outline, macros and utilization of the final layout |
| `make occ-sim-final` | controller acceptance simulation on the final netlist |
| `make clock-report` | insertion and skew at every corner and mode |
| `make signoff` | every stage, the project's checks and signoff's whole run |

`build/` is where everything is built; it may be a link to a cache folder.
A stage reruns only when the content of its inputs changes.

## Status

The RTL is frozen at commit 9cadb98 (FMUX specification, section 13).

Run r08 built the routed GDS with `make signoff` and made signoff's whole
run in func, shift and capture at the slow, typical and fast corners.
Hold in shift and capture, clock-pin slew, two SRAM pin slews, ten repair
buffers' load and the utilization target are missed; each miss stands in
signoff/pending with its figure and cause, and runs/r08_first_signoff.rst
gives the diagnosis. The build folder of r08 started empty, but the whole
chain has not yet been rebuilt in one pass from a clean checkout.

The project's own checks of the final layout (scan shift simulation,
TopMetal2 spacing, controller acceptance on the final netlist, four-state
reset check, clock report, hand-off views) pass; the layout check fails on
utilization. Flat timing across a hierarchy does not apply, because the
block has one level.
