.. ----------------------------------------------------------------------------
.. release.rst            Release notes of the FMUX, releases 1.0 to 1.2
.. ----------------------------------------------------------------------------

============================
FMUX release notes
============================

Release 1.2 of fmux is the signed-off release, run r19 of commit ace8cb9.
Release 1.1, run r15 of commit 9dfee36, and release 1.0, run r12 at commit
bfbfe0f, stay buildable from commits 9dfee36 and 5f62f1b. Their notes
follow. fmux4, added in release 1.2, is not signed off.

Release 1.2
===========

Release 1.2 mends five faults of release 1.1 in fmux's sample path,
scheduler and APB logic, and adds the four-channel level fmux4 (FMUX
specification, section 14). fmux is signed off; fmux4 is not.

The table below lists the functional changes against release 1.1. Software
that polls STATUS or ERROR right after presetn, or that relies on
apb_pready during presetn, should read the FMUX interface document,
section 5.

=============================== ==================================================
Item                            Release 1.2
=============================== ==================================================
Superframe start                a first P1 taken while the channel is off or out
                                of step empties its sample FIFO, except a body
                                sample already planned (specification, 7.1)
Priming                         only by a first P1 taken after the strobe error,
                                disable or ring reset (specification, 7.1, 8.2)
P1 check failed or schedule cut the planned body sample is still sent, ERROR gets
                                the alignment bit only (specification, 8.1)
SFN strobe after rst_samp_n     a strobe already high is no edge (interface, 3)
APB after presetn               apb_pready low in reset; an access starting at
                                the first pclk edge after presetn is served with
                                one wait state, one held across presetn ends
                                after it without effect; STATUS and ERROR
                                synchronizers run through presetn (interface, 5)
=============================== ==================================================

The state of each level is given below.

========================= ==================================================
Item                      State
========================= ==================================================
fmux RTL                  commit 21175c0; five new bench runs fail on
                          release 1.1's RTL and pass on it
fmux layout               run r18 (flow of 8d0170b), final layout and GDS
fmux views and record     timing models and runs/signoff.csv of run r18;
                          abstract, pin order and constraints unchanged
fmux release run          r19, one uninterrupted make release of commit
                          ace8cb9 from a clean clone, the same databases
                          as r18; SIGNOFF PASS fmux: 32 passed, lock
                          included; not applicable: frozen, levels;
                          whole DRC deck 862 rules, 0 violations; run
                          record r19
fmux4 level and outline   rtl/levels/fmux4.v, die 2752.80 x 2063.88 um,
                          37 scan chains
fmux4 sources             signoff's lock, design and bench checks pass on the
                          mended RTL; conformance 39 of 39 facts
fmux4 layout              routed with 0 violations in run r16 on the RTL
                          before the mends; ECO, final layout and signoff's
                          whole run not yet done
Findings                  design review, sections 7 and 8
========================= ==================================================

The open items of both levels are listed in the README.

Release 1.1
===========

1 Release
---------

Release 1.1 hands over the FMUX with the carrier mapper's pilot and P1
rules made those of the DVB-T2 standard, on release 1.0's outline, macro
places and pins. How the block is integrated is described in the FMUX
integration notes.

========================= ==================================================
Item                      Value
========================= ==================================================
Commit                    9dfee36 (views of run r14 from e8d29e1)
Run                       r15, one uninterrupted ``make release`` from a
                          clean clone, run record r15
Sign-off verdict          SIGNOFF PASS fmux: 32 passed, lock included;
                          not applicable: frozen, levels (``--release``)
Whole DRC deck            862 rules, 0 violations
Outline                   2409.12 x 1806.84 um, release 1.0's
========================= ==================================================

2 Functional change
-------------------

Release 1.1 makes the carrier mapper's pilot and P1 rules those of the
DVB-T2 standard (FMUX specification, sections 4.2, 4.3, 4.6 and 6). The
changes against release 1.0 are listed below. Software that drives the
block must rebuild its tables and set the new CARRIERS fields (FMUX
interface document, sections 4.4 and 4.5, and the integration notes,
section 11).

=============================== ==================================================
Item                            Release 1.1
=============================== ==================================================
Reference sequence              feedback from bit 8, w(k+11) = w(k) xor w(k+2)
Reference offset                w(k + K_EXT) in normal-carrier 8K, 16K and 32K
P1 encoder and scrambler        d(-1) = 0, scrambler start 011000100111001
P2 symbols                      no continual pilots, reserved carriers left empty,
                                P2 pilots on the K_EXT bands in extended mode
Scattered pilots                (k - K_EXT) mod (Dx*Dy) in extended-carrier mode
Continual pilot on an SP        sent at A_SP
CARRIERS register               new fields K_EXT [24:16] and EXTENDED [28]
Table layout                    P2 reserved carriers at words 192-335, continual
                                pilots at 336-511 (352 entries)
=============================== ==================================================

The layout keeps release 1.0's die, core, macro places and pin spans as
fixed numbers, and adds 55 groups of spare cells (integration notes,
section 12). The RTL freeze was lifted for this change only and is declared
again at commit 63dc4a9, which completes it.

3 Views
-------

The committed views were built from run r14's final database (commit
e8d29e1). Run r15 built the same layout from a clean checkout, and
signoff's rebuilt check found its views equal to the committed ones within
its tolerance.

================================== ==========================================
View                               Against release 1.0
================================== ==========================================
views/fmux.lef                     unchanged
views/fmux_pins.txt                unchanged
views/fmux_MODE.sdc                unchanged
views/fmux_MODE_CORNER.lib         changed, all nine (new timing of the logic)
GDS, netlist, SPEF                 changed (new logic and spare cells),
                                   built by the flow, not committed
================================== ==========================================

4 Results
---------

The figures of run r15 are signoff's on the final layout unless the table
names the project's own script.

============================================ ================== ==========================
Figure                                       Target             Run r15
============================================ ================== ==========================
setup WNS, func and capture, slow/typ/fast   >= 0               +0.869 / +3.220 / +3.433 ns
setup WNS, shift, slow/typ/fast              >= 0               +3.391 / +3.914 / +4.020 ns
hold WNS, every mode, fast/typ/slow          >= 0               +0.048 / +0.097 / +0.176 ns
electrical items within limits               all                28 of 28
worst clock insertion, slow (clock           <= 3.5 ns          2.920 ns (tclk into
report)                                                         clk_samp, shift)
skew, slow, clk_samp / clk_cell (clock       <= 0.6 ns          0.449 / 0.314 ns
report)
clock-pin slew, typical                      <= 150 ps          78.3 ps
utilization, final                           52%, 2 points      53.81%
static IR drop, func (VDD / VSS)             <= 3% per rail     0.033% / 0.046%, 55.5 mW
static IR drop, shift (power modes)          <= 3% per rail     0.055% / 0.050%, 29.2 mW
static IR drop, capture (power modes)        <= 3% per rail     0.090% / 0.217%, 103.0 mW
cells, synthesized / logic / registers       about 31,000       46,500 / 44,194 / 7,846
DRC, LVS                                     clean              0 (whole deck), clean
============================================ ================== ==========================

5 Known limitations
-------------------

* The standard's clause text was not available here. The rules follow the
  DVB-T2 transmitter of GNU Radio and the standard's cell counts as that
  implementation tabulates them (FMUX specification, section 4.6).
* The conformance test loads only the few continual-pilot and
  reserved-carrier positions that are recorded, so the full 8K and 32K
  lists and the data-symbol cell counts are checked on the model alone.
* The router does not avoid Via1 to Via4 cuts of different nets at the
  minimum spacing of 220 nm. The kit's Magic input rules, which signoff's
  extraction reads, merge such a pair into one contact, as happened in run
  r13's layout; ``make lvs-via-merge`` tells such a short from a drawn
  one. Runs r14 and r15 hold no such pair.
* ABC still writes 2,304 buffers into the synthesized netlist, which the
  floorplan removes; their cause was not found.
* The placement repair's margin of 1.1 ns is set by runs, not derived.
* Signoff's mutant check keeps survivors 15 and 22, which change nothing
  at the ports. The idle check catches both from the design's internal
  nets.
* The timing models keep release 1.0's limitations (section 4 of its
  note): no OCV derate or clock uncertainty, single setup and hold
  figures, the latest clock-to-output only.
* DRC runs with the macros as black boxes and without the density rules.

Release 1.0
===========


1 Release
---------

Release 1.0 hands the FMUX to chip integration as a hard block: the frame
and FEF multiplexer of the DVB-T2 exciter, with CHANNELS = 3, six SRAM
macros and 28 scan chains, in IHP SG13G2. How the block is integrated is
described in the FMUX integration notes.

========================= ==================================================
Item                      Value
========================= ==================================================
Commit                    bfbfe0f (views of run r12 from b86cf35)
Run                       r12, built from a clean clone, run record r12
Sign-off verdict          SIGNOFF PASS fmux: 31 passed; not applicable:
                          lock, frozen, levels (``--release``)
Outline                   2409.12 x 1806.84 um (run r12)
========================= ==================================================

2 Views
-------

The views below are handed over. The committed ones stand in views/ and
are built by ``make views``, which also checks them against the final
database and the block's own timing. The others are built by the flow and
are not committed.

================================== ====================================== ===========================
File                               Content                                Built from
================================== ====================================== ===========================
views/fmux.lef                     abstract                               run r12, commit b86cf35
views/fmux_pins.txt                pin order                              run r12, commit b86cf35
views/fmux_MODE_CORNER.lib         timing models, func, shift and         run r12, commit b86cf35
                                   capture at slow, typical and fast
views/fmux_MODE.sdc                constraints of each mode               constraints/fmux.sdc
build/fmux/6_final.gds             layout                                 run r12
build/fmux/6_final.v               final netlist                          run r12
build/fmux/views/fmux_CORNER.spef  parasitics of each corner              run r12
================================== ====================================== ===========================

The check of the views passes on run r12's final database, for the
abstract, the pin order, the constraints and all nine timing models. The
744 figures that it compares in the models agree with the block's own
timing within 0.1 ps.

3 Results
---------

The main figures of run r12 are listed below against the specification's
targets, with the check that measured each. Sign-off's timing equals the
ECO closing check's, which is the ECO's own timing on the extraction of
its last database, in sessions of one mode and corner each. Clock
insertion and skew come from the project's clock report on the final
layout.

========================================= ================== ================== ====================
Figure                                    Target             Run r12            Measured by
========================================= ================== ================== ====================
setup WNS, slow, func and capture         >= 0               +0.861 ns          sign-off
hold WNS, fast, func                      >= 0               +0.051 ns          sign-off
hold WNS, fast, shift                     >= 0               +0.045 ns          sign-off
worst clock insertion, slow               <= 3.5 ns          2.799 ns           clock report
clk_samp skew, slow                       <= 0.6 ns          0.405 ns           clock report
static IR drop, func                      <= 3% per rail     0.043%             sign-off
power, func, typical, workload            none               52.8 mW            sign-off
DRC, LVS                                  clean              0, pass            sign-off
========================================= ================== ================== ====================

In run r11, the earlier run, sign-off measured hold at the fast corner at
-0.007 ns in shift and +0.026 ns in func, and setup at +0.861 ns. Its
clock report gave a clk_samp skew of 0.593 ns and a worst insertion of
2.776 ns.

4 Known limitations
-------------------

* Sign-off leaves nothing open. The release run's DRC left out the kit's
  extra rules, as signoff does at a release of over 10,000 cells, and ran
  with the macros as black boxes and without the density rules.
* Power and IR drop were measured in func mode only. Shift and capture
  have no figure.
* The timing models carry no OCV derate and no clock uncertainty. Their
  setup and hold do not depend on the transitions at the pins, and their
  clock-to-output is the latest arrival only, so the chip's hold check on
  the block's outputs rests on the chip's own early derate.
* The port delays of the hand-off constraints count from the mean clock
  arrival at the block's registers, not from the clock pin.
* The abstract carries no antenna values.
* The order of the capture-enable flops in scan chain 0 follows placement
  and is read from the build's chain report.
* DRC was run with the macros as black boxes and without the density
  rules.
* The block has 43,167 logic cells at CHANNELS = 3 (run r04), against the
  estimate of about 31,000 in the specification.
* The continual-pilot table holds 640 entries. The bound is set by the
  table layout and has not been compared with the largest continual-pilot
  set of the DVB-T2 standard (signoff/pending, cp_table_bound).
* Two readings of the standard have not been checked against it: the
  specification applies the continual-pilot rule in P2 symbols too
  (section 4.3), and it gives the reference sequence no carrier offset in
  the 8K, 16K and 32K modes or in the extended-carrier modes.
* Signoff's mutant check keeps survivors 15 and 22, which change nothing
  at the ports. The idle check catches both, from the design's internal
  nets, and its two rules restate the RTL's own enable terms. Only
  channel 0 reaches a request slot while disabled in its run.
* The views check takes its reference timing from the same OpenSTA that
  writes the models, so a fault that both share would not be seen.
