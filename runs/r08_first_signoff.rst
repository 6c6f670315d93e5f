.. ----------------------------------------------------------------------------
.. r08_first_signoff.rst  First whole sign-off run on the routed design
.. ----------------------------------------------------------------------------

=============================================
Run r08: first whole sign-off run
=============================================

1 What was run
==============

``make signoff`` ran every stage from synthesis to GDS in one build folder
that started empty, with four threads for placement and the clock tree and
eight for routing. While the back-end scripts were being corrected, the
content stamps redid each stage whose inputs had changed, so the final
database is what the scripts of commit 37fef95 produce. A rebuild from a
clean checkout of that commit has not been run as a whole; the ECO's first
round was kept from a run of its earlier script, whose commands for that
round are unchanged. The target then ran signoff's whole run (with
``--record``) beside the project's own checks of the final layout.

Stage times: synthesis to placement 9 min, clock tree and repairs 10 min,
global route 9 min, detailed route 52 min, two ECO rounds 12 and 14 min,
final database and GDS 5 min, signoff's run 79 min (DRC alone 79 min, beside the rest).

2 Result
========

Sign-off ends FAIL, because the run read the pending list of before the
run (see below). Its DRC found 0 violations (the SRAMs are black boxes to
the deck, and density was not checked), and runs/signoff.csv holds the
run's figures. Every check that failed is listed in
signoff/pending with its figure. The main figures are listed below.

================================================ ===============================================
Figure                                           Value
================================================ ===============================================
setup WNS, slow corner                           func and capture +0.362 ns, shift +2.252 ns
hold WNS, fast corner                            func +0.003 ns, shift -0.100 ns, capture -0.081 ns
clock insertion, worst sink, slow corner         3.101 ns (clk_samp tree, shift), limit 3.5 ns
skew, slow corner                                clk_samp 0.548 ns, clk_cell 0.347 ns, limit 0.6 ns
skew, fast corner                                clk_samp 0.333 ns, clk_cell 0.172 ns
scan chains                                      28: 3 (capture enables), then 281 to 286 flops
die and core                                     2368.8 x 1776.6 um, 2288.16 x 1716.12 um (4:3)
cells and macros over the core                   55.15% (target 52%)
router violations                                0
DRC, LVS                                         0 DRC violations, LVS passes
================================================ ===============================================

The project's own checks on the final layout: scan shift simulation
through all 28 chains, TopMetal2 spacing, the controllers' acceptance
simulation on the RTL and on the final netlist, the four-state reset check
and the clock report in every mode and corner passed. The hand-off views
(LEF and nine Liberty models) were written and passed their check. The
layout check failed on utilization only. The bad-input tests of the new
checks (make test-check-layout, test-check-views and test-occ-sim-final)
were run on earlier databases of the same flow, not on this one.

Signoff's run was made with the pending list of before the run, which
still held a row for every check, so its verdict counts the checks that
passed as failures of their rows. A second run of the layout, timing and
logic checks (``--only``, same database) with the list narrowed to the
misses passed 17 checks and left slack, clocks and electrical open:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 178 s
   PASS  lvs          11 of 11 items passed, 1056 s
   PASS  gatesim      22 of 22 items passed, 1122 s
   OPEN  slack        51 of 57 items passed, 300 s
   OPEN  clocks       27 of 30 items passed, 827 s
   OPEN  electrical   19 of 28 items passed, 288 s

3 Diagnosis and fixes during the run
====================================

The clock balance at global route first passed its pins to the buffer
insertion as one quoted list and inserted nothing. Once mended, a second
pass was needed, because a net whose cell had just been inserted or removed
reads early until the incremental route ends:

.. code-block:: text

   Balance clk_cell  controller flops late by -0.411 ns
   ...
   Balance clk_cell  controller flops late by  0.000 ns

After detailed routing the SRAM clock pins came out faster than the global
route had estimated, and clk_samp skew read 0.643 ns. The ECO now runs the
balance again on extracted parasitics. Its first version extracted in the
ECO's own session, which rewrote the router's patches (the router then
stopped with DRT-1010, non-orthogonal wires), and it shared a variable name
with the balance script, so every net lost its wires. Both were mended. The
delay cells that the first round adds read early until routed, and the
routed result had hold -0.33 ns at the SRAM address pins of channel 0
(B_ADDR[3]); a second round repairs timing only and cleared it.

=============================== =========== =========== ===========
Figure                          routed      ECO round 1 ECO round 2
=============================== =========== =========== ===========
clk_samp skew, slow (ns)        0.643       0.548       0.548
setup WNS, func, slow (ns)      +1.00       +0.50       +0.50
hold WNS, func (ns)             -0.04       -0.33       +0.04
=============================== =========== =========== ===========

4 What is left
==============

- Hold in shift (-0.109 ns, ifft_smp_data[18] to the P1 sample register)
  and in capture (-0.081 ns, scan_in[0] to the first capture-enable flop).
  The ECO switches only test_mode and the clock muxes for its shift pass,
  because the port budgets cannot be read twice in one session, so it does
  not see the ports' shift budgets. Each mode needs an ECO session of its
  own.
- Clock-pin slew at the typical corner is over 150 ps at 861 of 7,681
  pins (worst 287 ps): the balance's delay cells drive leaves directly.
  A buffer after each delay cell, or buffers in place of them, is the fix.
- Slew at two SRAM pins (0.81 ns against 0.60 ns) and capacitance on ten
  repair buffers (358 fF against 300 fF) at the slow corner.
- Utilization is 55.15% after the tree, the hold buffers and the balance
  cells, against the 52% that the core was sized for.

The routed layout:

.. image:: r08_final.png
