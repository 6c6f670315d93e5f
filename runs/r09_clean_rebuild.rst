.. ----------------------------------------------------------------------------
.. r09_clean_rebuild.rst  Whole make signoff from a clean checkout
.. ----------------------------------------------------------------------------

=================================================
Run r09: make signoff from a clean checkout
=================================================

1 What was run
==============

A fresh clone of commit 8e5d738 (the scripts of r08, commit 37fef95, with
records only added) ran ``make signoff SIGNOFF_FLAGS="--record -j 10"`` in
a build folder that started empty, with four threads for placement and the
clock tree and eight for routing. Nothing was restarted or edited during
the run. It ran beside two other flow runs (r10 and r11), so its stage
times are longer than r08's.

Every database that r09 wrote through detailed routing has the same
SHA-256 sum as r08's (floorplan, placement, clock tree, global route, fill
and the routed 5_route.odb), so the flow repeats exactly at these thread
counts, and r08's figures are those of a clean rebuild.

2 Result
========

Signoff's whole run ends OPEN, with every failure on the pending list:

.. code-block:: text

   OPEN  electrical   19 of 28 items passed, 1448 s
   OPEN  slack        51 of 57 items passed, 1455 s
   OPEN  clocks       27 of 30 items passed, 1986 s
   PASS  drc          3 of 3 items passed, 6574 s
   SIGNOFF OPEN fmux (not signed off): 25 passed; open: slack, clocks,
   electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Its figures equal r08's, item for item, except the RTL simulation's own
run time, so the table of r08 stands for this run. The project's own
checks gave the same results as in r08: the scan shift simulation through
all 28 chains, TopMetal2 spacing, the hand-off views and their check, the
controllers' acceptance simulation on the RTL and the final netlist, the
four-state reset check and the clock report pass, and the layout check
fails on utilization (55.15%). Because of that check, ``make signoff``
exits with status 2 after the whole run.

Stage times, beside the other runs: synthesis to placement 7 min, clock
tree and repairs 6 min, global route and fill 7 min, detailed route
56 min, ECO 46 min with both extractions, final database and GDS 7 min,
signoff's run 115 min (DRC alone 110 min). The whole target took 3 h 58 min.

3 What is left
==============

The misses are r08's: hold in shift and capture, clock-pin slew at the
typical corner, two SRAM pin slews and ten repair buffers' load, and
utilization. Runs r10 and r11 take them up.
