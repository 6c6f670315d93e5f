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

The latest sink is the controller's falling-edge select flop
(u_occ_samp.select_func at 3.091 ns), on the overloaded controller branch
and behind the inverter on its clock; without it the spread is within
about 0.6 ns. The committed tree splits the branch in two leaf buffers.
On the stitched placement, that tree passed the clock report in func,
shift and capture after repair (placement parasitics); its routing had not
finished when this record was written. Shift-mode hold (-0.23 ns) needs
repair with the test pins free, as the flow's own mode leaves them.

The routed layout:

.. image:: r07_final.png
