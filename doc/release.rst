.. ----------------------------------------------------------------------------
.. release.rst            Release notes of the FMUX, releases 1.1 and 1.0
.. ----------------------------------------------------------------------------

============================
FMUX release notes
============================

Release 1.1 is in preparation and is not signed off. Release 1.0 is the
signed-off release, run r12 at commit bfbfe0f, and stays buildable from
commit 5f62f1b. Its note follows the one of release 1.1.

Release 1.1
===========

Functional change
-----------------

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

Views
-----

The committed views are those of run r14, the first run of the release
target (commit e8d29e1). The release run must rebuild them within
signoff's tolerance.

================================== ==========================================
View                               Against release 1.0 (run r14)
================================== ==========================================
views/fmux.lef                     unchanged
views/fmux_pins.txt                unchanged
views/fmux_MODE.sdc                unchanged
views/fmux_MODE_CORNER.lib         changed, all nine (new timing of the logic)
GDS, netlist, SPEF                 changed (new logic and spare cells)
================================== ==========================================

Open items
----------

* The release run, a clean ``make release`` that compares with r14's views
  and record, has not been run. Run r14 passed every signoff check but
  the rebuilt and record checks, which compared it with release 1.0.
* Signoff's LVS found one short in run r13's layout, between two local
  nets of channel 0's mapper. The kit's Magic input rules, which signoff's
  extraction reads, merge two Via1 cuts of the two nets that stand at the
  minimum spacing of 220 nm. The drawn layout keeps them apart, as
  ``make lvs-via-merge`` shows (run record r13). Run r14's layout holds no
  such pair and passes, but the router does not avoid the pattern.
* The standard's clause text was not available here. The rules follow the
  DVB-T2 transmitter of GNU Radio and the standard's cell counts as that
  implementation tabulates them (FMUX specification, section 4.6).
* The conformance test loads only the few continual-pilot and
  reserved-carrier positions that are recorded, so the full 8K and 32K
  lists and the data-symbol cell counts are checked on the model alone.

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
