.. ----------------------------------------------------------------------------
.. r07_backend_trial.rst  First clock tree, routing and GDS
.. ----------------------------------------------------------------------------

=============================================
Run r07: first clock tree, routing and GDS
=============================================

1 What was run
==============

The back-end stages were run on the placement of the flow before the scan
chains were stitched (the database of run r05's flow), eight threads for
routing and four otherwise. The stage scripts were those committed in
4c4a05a, except that this run's clock tree gave each controller branch a
single leaf buffer; the committed cts.tcl splits it in two, because the
single buffer drove 13 pins against the fanout limit of 8. The run is
therefore a trial of the stages and not a sign-off candidate: its chains
are not stitched, and signoff was not run on it.

2 Result
========

Detailed routing ended with no router violation after 30 iterations; it
swung between 37 and 71 violations over channel 1's symbol buffer before
clearing. Antenna repair took three rounds. The GDS was written. The
routed figures, with parasitics extracted from the final database, are
listed below.

======================================== ============================
Figure                                   Value
======================================== ============================
setup WNS, slow, func and capture        clk_cell +0.82 ns, clk_samp +1.11 ns
setup TNS                                0
hold WNS, fast, func                     clk_cell +0.02 ns, clk_samp +0.08 ns
hold WNS, shift                          -0.23 ns (tclk paths)
insertion, slow, worst sink              clk_samp 3.091 ns, clk_cell 2.662 ns
skew, slow, func                         clk_samp 0.991 ns, clk_cell 0.512 ns
router violations                        0
utilization after routing                54%
======================================== ============================

scripts/tm2_spacing.py passed on this GDS: 34 TopMetal2 straps, all wider
than 5 um, worst spacing 6.000 um over a run of 2288 um.

The project's clock report failed on clk_samp skew:

.. code-block:: text

   func     clk_samp  slow     3123    2.100    2.569    3.091    0.991  clk_samp
   FAIL skew 0.991 ns in domain clk_samp (func, clk_samp, slow)

3 Diagnosis and fix
===================

The tree was balanced on placement estimates, and passed the clock report
there (clk_samp 3.17 ns insertion, 0.52 ns skew; clk_cell 2.74 and 0.36).
Once routed, the trunks and SRAM branches on the upper layers got faster
while the controllers' delay cells did not: the controllers' flops ended
near 2.9 ns (the falling-edge select flop at 3.091 ns) and the lower SRAM
row near 2.1 ns, against a mean of 2.57 ns. The global-route estimate
already showed it (clk_samp skew 0.875 ns), so the fix belongs there:
flow/clock_balance.tcl re-balances the groups at global route, which on a
copy of this run's tree database took clk_samp skew to 0.608 ns and
clk_cell to 0.31 ns, not yet routed and still just over the limit. Each
controller branch buffer also drove 13 pins against the fanout limit of
8; the committed tree splits it. The extraction dropped 438 coupling
entries because a net and an instance shared a name, which the committed
tree avoids. A stitched run through global route had 0 overflow and
passed the clock report after repair; its detailed route was stopped
before the balance step existed. Shift-mode hold (-0.23 ns) needs
repair with the test pins free, as the flow's own mode leaves them.

The routed layout:

.. image:: r07_final.png
