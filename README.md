# FMUX

The FMUX is the frame and FEF multiplexer of a multichannel DVB-T2 exciter
for SFN transmitters, built in IHP SG13G2. It maps each channel's cells onto
OFDM carriers with their pilots, passes them to the IFFT, builds the P1
symbol from the IFFT's samples, fills FEF parts with noise, and sends one
complex sample per channel every 12 cycles of the 109.714 MHz sample clock,
in step with the SFN strobe. It has three channels and six SRAM macros, and
is timed in three modes (func, shift, capture). Release 1.2 of fmux, which
mends five faults of release 1.1 seen at the ports (sample path, scheduler
and APB), is the signed-off release: run r19, one uninterrupted
`make release` of commit ace8cb9 from a clean checkout, ended SIGNOFF PASS
in every mode and corner, lock included (FMUX release notes, release 1.2).
Release 1.1 (commit 9dfee36, run r15) and release 1.0 (commit 5f62f1b, run
r12) stay buildable from their commits. Release 1.2 also adds the
four-channel level `fmux4` with eight SRAM macros on an outline of its own,
which is not signed off (section Status below).

![Routed layout](doc/layout.png)

The picture is the routed design of run r18, whose databases run r19
built again with the same checksums.

## Targets and results

The table compares the specification's targets with fmux's figures of run
r18, the layout of the mended RTL (flow of commit 8d0170b, development
build), as signoff measured them with parasitics extracted from the final
layout, unless the table names the project's own script. The release run
r19 (commit ace8cb9) rebuilt every database of r18 with the same checksum
and gave the same figures (run record r19). Release 1.1's figures (run r15) are in its
release note.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| clk_samp and clk_cell setup, func and capture | 9.1146 and 10.0 ns periods | +0.319 ns WNS slow, +2.98 typical, +3.26 fast | r18 | 8d0170b |
| Setup, shift (tclk 40 ns) | 40 ns | +3.27 ns WNS slow, +3.92 typical, +4.02 fast | r18 | 8d0170b |
| Hold, func and capture | 50 ps uncertainty | +0.051 ns fast, +0.111 typical, +0.186 slow | r18 | 8d0170b |
| Hold, shift | 50 ps uncertainty | +0.047 ns fast, +0.074 typical, +0.132 slow | r18 | 8d0170b |
| Slew and capacitance | Liberty's and the SDC's limits | every pin within its limit, every mode and corner (electrical, 28 of 28 items) | r18 | 8d0170b |
| Clock insertion (clock report script) | at most 3.5 ns | 2.732 ns worst sink (tclk in shift), clk_samp 2.695 ns in func, slow corner | r18 | 8d0170b |
| Skew in each fast domain (clock report script) | at most 0.6 ns | clk_samp 0.256 ns, clk_cell 0.305 ns, slow corner, func and capture | r18 | 8d0170b |
| Scan chains | at most 300 flops | 28 chains: 3 capture enables, then 281 to 296 | r18 | 8d0170b |
| SFN strobe to first P1 sample | at most 12 cycles | 4 cycles | r18 | 8d0170b |
| Sample interval after the first superframe | 12 and 12 cycles | 12 and 12 | r18 | 8d0170b |
| Outline | 4:3, die at most 4,440,000 um2 | die 2409.12 x 1806.84 um (4,352,894 um2), core 2328.48 x 1746.36 um, release 1.0's | r18 | 8d0170b |
| Utilization | 52% | 53.71% final (layout check, 2 points allowed) | r18 | 8d0170b |
| Routing layers | Metal1 to TopMetal1, TopMetal2 power | routed so, 0 router violations, routing and antenna checks pass | r18 | 8d0170b |
| LVS | clean | clean | r18 | 8d0170b |
| DRC | clean | 0 violations with the kit's whole deck (862 rules), macros as black boxes, density not checked | r18 | 8d0170b |
| Clock-pin slew, typical corner | at most 150 ps | 103.7 ps worst pin | r18 | 8d0170b |
| Static IR drop | at most 3% per rail | 0.033% (0.40 mV) on VDD, 0.047% (0.56 mV) on VSS at 53.3 mW, func, bench workload | r18 | 8d0170b |
| Static IR drop, shift and capture (power-modes script) | at most 3% per rail | shift 0.036% on VDD, 0.032% on VSS at 28.6 mW; capture 0.133% on VDD, 0.121% on VSS at 101.0 mW; stated activity | r18 | 8d0170b |
| Cell count | about 31,000 (estimate) | 46,513 cells in the synthesized netlist (signoff's count), at CHANNELS = 3 | r18 | 8d0170b |
| Spare cells | about 1% of the cells | 55 groups, 440 cells (layout check) | r18 | 8d0170b |
| Bench coverage | 90% of lines and branches | 98.63% and 99.12% | - | 3e91b81 |
| Mutants caught | 85% of 30, and 70% of 20 in control | 93.3% and 100% (survivors 15 and 22 caught by the idle check) | - | 7fccd51 |
| DVB-T2 conformance (own test) | the standard's pilot and P1 rules | 32 of 32 facts on the model and the RTL | - | 63dc4a9 |

The skew figure of signoff's clocks check (0.766 ns in r18) is the largest
spread of mean clock arrivals over all registers, which lies in shift mode
between the pclk and clk_samp domains on tclk. The skew limit applies within
each fast domain, where the project's clock report measures it (FMUX
constraints and timing exceptions, section 6).
The runs are listed in runs/index.rst.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off; OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
read_slang, Verilator, Icarus Verilog 13, KLayout, Python 3 with pytest,
and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs pytest.

## Use

The test command is

    make ci

It runs the model and table tests, the check that rtl/levels/fmux4.v is
what scripts/make_level_top writes from rtl/fmux.v, the conformance test,
the clock-controller acceptance simulation, the four-state reset check and
its bad case, the idle-channel check (the testbench's disable and workload
runs with a checker on the channels' clk_samp gates and arithmetic
requests), signoff's lock, design, bench, coverage and mutant checks at
fmux and its lock, design and bench checks at fmux4, and both levels'
flows through global placement side by side, each with the placement and
floorplan checks, the checks run against the other level's figures, the
shift simulation of the placed chains and `signoff run --early`.

CI leaves to the release run: fmux4's coverage, mutants and gate-level
runs, every stage after global placement, the project's checks on the
final layouts, signoff's whole run and the hand-off views.

Every target takes `LEVEL=fmux` (the default) or `LEVEL=fmux4` and builds
in build/LEVEL. Other targets:

| Target | Result |
|---|---|
| `make synth` | synthesized netlist, build/LEVEL/1_synth.v |
| `make abc-buffers` | the synthesized netlist's buffers traced to the nets they serve |
| `make place` | placed database with stitched scan chains, reports and picture |
| `make occ-sim` | controller acceptance simulation |
| `make reset-xcheck` | four-state reset simulation |
| `make scan-sim` | shift simulation through every chain of a database |
| `make tm2-spacing` | TopMetal2 spacing (TM2.bR) of a GDS |
| `make lvs-via-merge` | each short of signoff's LVS compared with the drawn layout and with the kit's Magic via rules (`LVS_REPORT`, `LVS_GDS`); `make test-lvs-via-merge` runs it on small bad cases, which must fail |
| `make route` | detailed routing with antenna repair |
| `make eco` | four rounds of ECO on the routed database (clock balance, clock-pin slew, slew and load on the extraction and timing in two, then hold in shift and in capture), then extraction and timing of every mode and corner, with another round while anything is missed |
| `make final gds` | final database, netlist, parasitics and GDS |
| `make views` | hand-off views from the final database (LEF abstract, Liberty model for each mode and corner, constraints for each mode, pin order table, with GDS, netlist and each corner's SPEF) and their check |
| `make update-views` | copies the checked views into views/, which signoff's rebuilt check compares with each new build |
| `make check-layout` | outline, macros and utilization of the final layout |
| `make occ-sim-final` | controller acceptance simulation on the final netlist |
| `make clock-report` | insertion and skew at every corner and mode |
| `make signoff` | every stage, the project's checks and signoff's whole run |
| `make release` | every stage from a clean checkout, the project's checks, signoff with `--release`, signoff's whole DRC deck, worst paths and test-mode power beside it, then the `--record` run, with a summary in build/LEVEL/release_summary.txt |
| `make conformance` | DVB-T2 conformance test on the model and the RTL (`make test-conformance-1.0` shows release 1.0 failing it, `make test-conformance-bad-load` a wrong table load) |
| `make exception-report` | every timing exception with its endpoint count in each mode, on a final database |
| `make skew-breakdown` | the largest spread of mean clock arrivals and its parts, on a final database |
| `make worst-paths` | the three worst setup paths (slow) and hold paths (fast) of every mode, with what limits each |
| `make power-modes` | power and static IR drop in shift and capture with a stated activity |

`build/` is where everything is built; it may be a link to a cache folder.
A stage reruns only when the content of its inputs changes.

## Status

### fmux4

fmux4 is not signed off. Its level, outline, floorplan, scan plan, clock
tree design, testbench cases and views are in place, and both levels' sources
and flows through global placement pass in CI. Run r16 took it from its
first synthesis to a routed layout and into the ECO rounds. The figures so
far are listed below, each with the stage that measured it (run record r16).

| Target | Specification | fmux4, run r16 | Stage |
|---|---|---|---|
| Cell count | at most 62,000 | 58,973 in the synthesized netlist, 55,989 logic, 10,224 registers, 2,982 ABC buffers | synthesis |
| Outline | 4:3, die at most 5,800,000 um2 | die 2752.80 x 2063.88 um (5,681,449 um2), core 2672.16 x 2003.40 um | floorplan |
| Utilization | 52%, within 2 points | 50.4% at the floorplan, 53.84% after the third ECO round | layout check, ECO |
| Scan chains | at most 300 flops | 37 chains: 3 capture enables, then 271 to 288 | placement |
| Clock insertion | at most 3.5 ns | 3.407 ns at the clock tree stage (estimate), 3.143 ns after the first ECO round, slow corner | clock report |
| Skew in each fast domain | at most 0.6 ns | clk_samp 0.382 ns, clk_cell 0.380 ns after the first ECO round (0.546 and 0.658 ns before its clock balance), slow corner | clock report |
| Setup | met | +0.07 ns at global route after repair; +0.25 ns (func) and +3.22 ns (shift) on the routed extractions | global route, ECO |
| Hold | met | repaired to +0.05 ns in each ECO round; not yet judged by signoff | ECO |
| Routing | clean | 0 router violations, 0 antenna violations | detailed route |
| Bench at four channels | every test, interval 12 and 12, SFN latency at most 12 | 12 of 12 runs, 12 and 12, 4 cycles; 98.63% lines, 99.12% branches, on the mended RTL and bench of commit 7fccd51 | signoff bench, coverage |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30) and 95% (19 of 20), commit 7fccd51 | signoff mutants |
| DVB-T2 conformance | the standard's pilot and P1 rules | 39 of 39 facts on the RTL, the fourth channel included | conformance |

Not yet run on fmux4: the last ECO round and the ECO's closing check, the
final database and GDS, signoff's whole run, the project's checks on the
final layout, the hand-off views, power and IR drop, and the release run.
Run r16 laid out the RTL of commit 3b2c274, before fmux's mends. The
derivative's top is written again from the mended rtl/fmux.v, whose
parameters are unchanged, and signoff's lock, design, bench, coverage and
mutant checks pass at four channels on the mended RTL, the five new runs
included (figures above). The other figures are r16's.

### fmux

The RTL of commit 21175c0 mends five faults of release 1.1 that input
allowed by the documents shows at the ports. Body samples taken before a
second superframe start were sent as the new superframe's body, an APB
access that started in the first pclk cycle after presetn was not served,
a channel could prime on a P1 held from before a strobe error, a failed P1
check or a cut schedule also lost the body sample planned before it, and a
strobe high across the end of rst_samp_n started the scheduler. The
resulting behaviour is stated in the FMUX specification (sections 7.1, 8.1
and 8.2) and the FMUX interface document (sections 3 and 5). Five bench
runs (stale_body, apb_release, error_reprime, plan_failure, strobe_held)
fail on release 1.1's RTL and pass on the mended RTL, at both levels.

The mended RTL was laid out again from synthesis in the development build
(run record r17). Run r17 ran release 1.1's flow and missed the clock limits
once routed, because the clk_samp controller's branch came out late at
global route and the leaf balance padded the tree up to it. Run r18, with
that balance and the first ECO round's buffer choice mended (commits 5c211d5
and 8d0170b), reached the final layout. Signoff's run with `--release` on
that build passed 31 checks and failed faults only, because the build
folder given on make's command line leaked into the fault copies' own make
(run record r17). The release run r19, one uninterrupted `make release` of
commit ace8cb9 from a clean checkout, rebuilt r18's databases with the
same checksums and ended SIGNOFF PASS (32 passed, lock, rebuilt, faults
and record included), with the whole DRC deck (862 rules, 0 violations)
and the project's checks on the final layout passing (run record r19).
Release 1.2 of fmux is signed off at that run and commit.

Release 1.1 changed the carrier mapper only: the reference sequence, the
P1 scrambler and encoder starts, the P2 reserved carriers and
extended-carrier band, the K_EXT offsets and the order of the scattered and
continual pilots follow the DVB-T2 standard (FMUX specification, section
4.6). The standard's clause text was not available here, so the rules
follow a public implementation of it and its tabulated cell counts.
`make conformance` checks 38 recorded facts on the model and 39 on the
RTL, and `make test-conformance-1.0` shows release 1.0's RTL missing 32 of
them. The outline, macro places and pin spans are release 1.0's, and 55
groups of spare cells stand on a grid for metal-only changes.

### Open items

The items below are open at one or both levels.

- The router does not avoid Via1 to Via4 cuts of different nets at the
  minimum spacing, which the kit's Magic input rules, read by signoff's
  LVS, merge into a short (run r13). r14 and r15 hold none;
  `make lvs-via-merge` tells such a short from a drawn one.
- ABC writes 2,304 buffers (fmux) and 2,982 (fmux4) into the synthesized
  netlist. They come from the buffering step of the flow's stock ABC
  script and from Yosys's port buffers, which the flow offers no setting to
  leave out, and the floorplan removes them (`make abc-buffers`).
- The conformance test loads the full 32K lists into the RTL. The 8K lists
  are partial (5 of 72 reserved carriers, no continual-pilot list), and
  the 470 typed-in positions come from a public implementation of the
  standard, not from its text.
- Signoff's mutant check counts survivors 15 and 22 at fmux (16 and 22 at
  fmux4), which change nothing at the ports; the idle check catches both
  from internal nets. Signoff's bench may not reach inside the design, so
  no bench assertion can. fmux4 also keeps survivors 18 (a lost reset on a
  P1 buffer read register of channel 3) and 92 (an always-true term of
  channel 3's mapper clock gate enable) without a better test yet. A
  survivor of the mended RTL in channel 1's P1 builder (a replayed P1 kept
  as not sent) is caught since the plan_failure run gives every channel
  every role (commit 7fccd51).
- The floorplan check judged a buffer that the placement repair had left
  in a macro halo, away from any row, as a legalized cell, because its y
  met another row's. It now judges only cells that stand on a row, and the
  legalized placement of run r18 passes it.
- The placement repair keeps its 1.1 ns setup margin at both levels. r15's
  losses from placement to global route derive 1.25 ns (FMUX constraints
  and timing exceptions, section 7), which takes effect when both levels
  are rebuilt.
- fmux4 has 37 scan chains, not the 36 first planned, since release 1.1's
  RTL has 4,317 scanned clk_cell flops at four channels.
- fmux4's clock tree came out at 3.407 ns at the clock tree stage, above
  the 3.3 ns at which the plan asks for a redesign before routing, after
  two redesigns (3.653 ns and 3.527 ns before). The routed extraction gave
  3.177 ns, and 3.143 ns after the first ECO round.

Each level is one flat block, so flat timing across partitions does not
apply.
