.. ----------------------------------------------------------------------------
.. r13_release11_trial.rst  First run of the release 1.1 design
.. ----------------------------------------------------------------------------

=================================================
Run r13: first run of the release 1.1 design
=================================================

1 What was run
==============

Run r13 is the first layout of the release 1.1 RTL (commit 63dc4a9) on the
fixed outline, with the spare-cell grid and the synthesis that maps without
wire-load models. A clone of commit e1f054b with the working tree of that
moment applied (the RTL of 63dc4a9 and the flow of b8bbefa, except that
flow/detail_place.tcl did not yet hold the setup repair after legalization)
ran ``make final gds THREADS=4`` in an empty build folder, with eight
threads for detailed routing. ``make signoff`` then ran on the same build
folder with an empty pending list. It is a development run. The release
run is a clean ``make release`` of a later commit.

The whole chain took 2 h 36 min to the GDS, against about 4 h for r12.
Synthesis to detailed placement took 4 minutes, global routing 9, detailed
routing with its antenna rounds 64, the four ECO rounds 12 to 16 minutes
each and the closing stage 4.

2 Figures
=========

The figures below are signoff's on the final layout, with the ECO closing
check's per-corner figures, which equal signoff's slack check where both
are given, and the project's clock report.

================================ ===================== =====================
Figure                           Run r12 (release 1.0) Run r13
================================ ===================== =====================
cells in 1_synth.v               94,039                46,506
buffers removed at floorplan     49,733                2,304
spare cells and ties             none                  440 and 165
setup WNS, func, slow            +0.861 ns             +0.684 ns
setup WNS, func, typ / fast      +3.319 / +3.505 ns    +3.204 / +3.423 ns
setup WNS, shift, slow           +3.124 ns             +3.354 ns
hold WNS, func, fast             +0.051 ns             +0.050 ns
hold WNS, shift, fast            +0.045 ns             +0.050 ns
electrical items over limit      0                     0
worst insertion, slow            2.799 ns              2.916 ns (clk_samp)
clk_samp / clk_cell skew, slow   0.405 / 0.267 ns      0.455 / 0.325 ns
utilization, cells and macros    53.04%                53.87% (limit 54%)
longest scan chain               286 flops             296 flops
router violations                0                     0
LEF and pin order                release 1.0           equal to release 1.0
================================ ===================== =====================

The ECO closed on its first pass:

.. code-block:: text

   ECO CHECK func slow 0.6838 0.1591 0 0 2
   ECO CHECK func fast 3.4234 0.0502 0 0 2
   ECO CHECK shift slow 3.3539 0.1591 0 0 2
   ECO CHECK shift fast 4.0202 0.0502 0 0 2
   ECO closed after pass 1 on 5_6_eco

3 Sign-off
==========

Signoff's whole run (not a release run, so with the kit's whole DRC deck of
862 rules) ended as follows:

.. code-block:: text

   SIGNOFF FAIL fmux (not signed off): 28 passed; failed: lvs, rebuilt, record;
   not applicable: lock, frozen, levels
   FAIL  lvs          10 of 11 items passed, 1369 s
           fail shorts: 1 shorts: g_channel[0].u_mapper.latch_bb_limit[5]
           [_65787_/A (323.28, 519.75)] with _30453_ [_66143_/Y (272.88, 553.77)]

DRC found 0 violations with the whole deck. Power was 55.9 mW on the bench
workload and the static IR drop 0.049% at worst. The rebuilt check fails on
the nine timing models, which follow the new logic and are committed only
from the release run. The abstract, the pin order and the three constraint
files equal the committed release 1.0 views, so the LEF and the pin order
are unchanged by release 1.1. The record check fails because the figures
moved from release 1.0's record (synthesized cells 46,500 against 94,033,
power 55.9 against 52.8 mW, wire length 3.07 against 3.00 m). A release run
compares its figures with the record, so the record must be renewed from a
run of release 1.1 before the release run can pass.

The short is not in the drawn layout. Signoff's LVS reads the GDS into
Magic with the kit's input rules, which grow each cut of Via1 to Via4 by
5 nm and then close every gap of up to 210 nm, so that a via array becomes
one contact. Two single cuts of different nets at the minimum spacing of
220 nm are merged in the same way. The two nets run side by side to a NOR3
(_66144_, inputs B and C) and the o21ai beside it (_67050_, inputs A1 and
A2), and near (269.0, 553.5) um their Via1 cuts stand exactly 220 nm apart.
Magic's extraction of a 135 by 65 um clip of signoff's GDS, run by hand
with the kit's Magic setup, joins the two nets, and its shortest path
between them runs through those two cuts and nothing else. A connectivity
extraction in KLayout of the same area keeps them apart, and they join
only when the Via1 to Via4 cuts are sized as the Magic rules size them.
scripts/lvs_via_merge.py makes that comparison for every short in a
signoff report (``make lvs-via-merge``) and fails on a short that the
drawn layout holds, one that the merged cuts do not explain, or a report
it cannot read (``make test-lvs-via-merge``).

.. code-block:: text

   short 1 (g_channel[0].u_mapper.latch_bb_limit[5] with _30453_): apart in
   the drawn layout, Via1 cuts 0.220 um apart at (269.04, 553.54)
   LVS VIA MERGE PASS: 1 of 1 shorts are different-net via cuts at minimum spacing

The project's checks on the final layout passed (scan shift simulation
through 28 chains, TopMetal2 spacing, views check and layout check, the
controllers' simulation, the reset check and the idle check), except the
clock report, which failed on the 110 clock pins of the spare flops. Their
clocks are tied low by design. The report now lets a spare flop's clock
pin through only when a tie cell drives it (commit 09c0849), and then
passes on this layout.

4 Worst paths
=============

The worst-path excerpts (``make worst-paths``, one session a mode and
corner on that corner's extraction) give the paths below.

.. code-block:: text

   func and capture, slow, setup
   1  slack +0.684 ns  group clk_samp
      start  u_samp_path.u_arith.operand_b0[6]$_DFFE_PN0P_/CLK
      end    u_samp_path.u_arith.product_0[32]$_DFF_PN0_/D
      limit  logic depth, 39 cells, 6.509 ns
   2  slack +0.842 ns  group clk_cell
      start  g_channel[1].u_mapper.latch_bb_limit[0]$_DFFE_PN0P_/CLK
      end    g_channel[1].u_mapper.u_bias_bal.component[1].value[13]$_DFFE_PN0P_/D
      limit  logic depth, 29 cells, 5.520 ns
   shift, slow, setup
   1  slack +3.354 ns  group path delay
      start  scan_en (port, 12.480 ns after the clock edge)
      end    u_occ_samp.u_sync.sync_meta[0]$_DFF_PN1_/D (max delay 19.110 ns)
      limit  port budget, input at the pin 12.480 ns after the clock edge
   func, shift and capture, fast, hold
   1  slack +0.050 ns  group clk_samp (tclk in shift)
      start  u_regs.u_samp_clear.ack$_DFF_PN0_/CLK
      end    u_samp_path.u_sched.channel[2].frames_left[3]$_DFFE_PN0P_/SCD
      limit  clock skew, capture 0.246 ns after launch, against a 0.170 ns path

5 What changed next
===================

* scripts/clock_report.tcl accepts the tied clock pins of the spare flops.
* The pending row cp_table_bound was removed, since the continual-pilot
  area now holds 352 entries against the largest set of 182.
* flow/power_modes.tcl lets the spare flops through, which it had counted
  as registers without a clock (110 in shift, 107 in capture).
* The LVS short is a fault of the extraction that signoff runs, not of the
  layout. Where a layout holds such a pair, the item stands in the pending
  list with a 'tool:' reason and the via merge check in its place.
