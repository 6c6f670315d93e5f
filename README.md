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

The picture is the placed design of run r06.

## Targets and results

The table compares the statement of work's targets with the latest
measured figures. Figures of the layout are from placement with ideal
clocks until the routed design is signed off.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| clk_samp setup, slow corner, func and capture | 9.1146 ns | +0.64 ns WNS after placement | r06 | 9cadb98 |
| clk_cell setup, slow corner, func and capture | 10.0 ns | +1.22 ns WNS after placement | r06 | 9cadb98 |
| Hold, fast corner, func | 50 ps uncertainty | +0.02 ns after routing (trial, chains not stitched) | r07 | 4c4a05a |
| Clock insertion | at most 3.5 ns | 3.091 ns worst sink, slow corner (trial) | r07 | 4c4a05a |
| Skew in each fast domain | at most 0.6 ns | clk_samp 0.991 ns (fails), clk_cell 0.512 ns (trial) | r07 | 4c4a05a |
| Scan chains | at most 300 flops | 28 chains, at most 286 flops | r06 | 9cadb98 |
| SFN strobe to first P1 sample | at most 12 cycles | 4 cycles | s02 | 834abb3 |
| Sample interval after the first superframe | 12 and 12 cycles | 12 and 12 | s02 | 834abb3 |
| Outline | 4:3, 52% utilization | 2368.8 x 1776.6 um, 51.9% at the floorplan | r06 | 9cadb98 |
| Routing layers | Metal1 to TopMetal1, TopMetal2 power | routed so, 0 router violations (trial) | r07 | 4c4a05a |
| Static IR drop | at most 3% per rail | not measured | - | - |
| Cell count | about 31,000 (estimate) | 43,167 logic cells at CHANNELS = 3 | r04 | 1da6849 |
| Bench coverage | 90% of lines and branches | 98.4% and 98.9% | s02 | 834abb3 |
| Mutants caught | 85% of 30, and 70% of 20 in control | 93.3% and 100% | s02 | 834abb3 |

The runs are listed in runs/index.rst; runs s01 and s02 are signoff's
bench, coverage and mutant checks (runs/s01_source_checks.rst and
runs/s02_source_checks.rst).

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
| `make eco` | two rounds of timing and clock ECO on the routed database |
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

Closed: specification, interface and review table in doc/, reference
model, RTL at full size, the self-checking bench (eleven runs), the
controllers' acceptance simulation, the four-state reset check, constraints
for the three modes, and the flow through detailed placement with stitched
scan chains.

Open: the clock tree, routing and GDS stages are committed, and a first
trial through them (run r07, on a placement without stitched chains)
routed clean but missed the skew limit in clk_samp; the fix is in the
committed tree and has not yet been routed. No whole sign-off run has been
made, so no IR drop, DRC or LVS figure is claimed. Each open item is listed
in signoff/pending. Flat timing across a hierarchy does not apply, because
the block has one level.
