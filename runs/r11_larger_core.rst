.. ----------------------------------------------------------------------------
.. r11_larger_core.rst    Clean rebuild with the core sized for growth
.. ----------------------------------------------------------------------------

=================================================
Run r11: clean rebuild, core sized for growth
=================================================

1 What was run
==============

A fresh clone of commit 6effaca built ``make cts`` and then
``make signoff SIGNOFF_FLAGS="--record -j 8"`` in a build folder that
started empty, with four threads for placement and the clock tree and
eight for routing. While detailed routing ran, the clone was moved to
commit 6316ff2, which changes flow/eco.tcl only, so every stage from the
ECO on ran with 6316ff2 and every earlier stage is what 6316ff2 builds as
well. The run carries three changes over r09:

- the core is sized for half of the 15% of cell area that the clock tree,
  the repairs and the ECO add (cell_growth 0.16, flow settings), so the
  floorplan holds 50.1% of the core instead of 51.9%;
- the ECO of r10 (clock-pin slew pass, repair_design, shift and capture
  rounds);
- delay cells in front of hold misses on paths from input ports in the
  shift and capture rounds (the diagnosis is in run r10's record).

2 Result
========

Signoff's whole run (with the pending list of r09) ends FAIL only because
clock-pin slew now passes and its row had nothing left to hold:

.. code-block:: text

   OPEN  electrical   19 of 28 items passed, 1754 s
   OPEN  slack        56 of 57 items passed, 1758 s
   FAIL  clocks       30 of 31 items passed, 2282 s
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL fmux (not signed off): 25 passed; failed: clocks; open:
   slack, electrical

The one slack item left is hold in shift at the fast corner, -0.007 ns
from scan_in[21] to u_samp_path.u_sched.quiet[2]/SCD (2 endpoints, 8 ps
in all). The shift round put delay cells on the port paths under its
0.05 ns margin, but it judged their slack before they were routed.
Electrical keeps two SRAM pin slews (A_MEN 0.630 ns and A_ADDR[0]
0.598 ns of channel 0's P1 buffer, limit 0.595 ns) and 14 repair buffers
over 300 fF (place16012/X 360 fF); the cause is the one found in r10.

=========================================== ================== ==================
Figure                                      r09                r11
=========================================== ================== ==================
die (um)                                    2368.8 x 1776.6    2409.12 x 1806.84
cells and macros over the core, floorplan   51.9%              50.1%
cells and macros over the core, final       55.15%             53.02%
setup WNS, slow, func and capture (ns)      +0.362             +0.861
setup WNS, slow, shift (ns)                 +2.252             +3.121
hold WNS, func, fast (ns)                   +0.003             +0.026
hold WNS, shift, fast / slow (ns)           -0.100 / -0.109    -0.007 / +0.061
hold WNS, capture, fast (ns)                -0.081             +0.026
clock-pin slew, typical (ps)                287, 861 pins over 115, none over
SRAM pins over the slew limit               2                  2
drivers over their capacitance limit, slow  10                 14
DRC, router violations, LVS                 0, 0, pass         0, 0, pass
IR drop, power                              0.047%, 53.5 mW    0.043%, 52.8 mW
clk_samp skew, slow (ns, clock report)      0.548              0.593
clk_cell skew, slow (ns, clock report)      0.347              0.231
worst insertion (ns, clock report)          3.101              2.776
=========================================== ================== ==================

The project's own checks: the scan shift simulation through all 28
chains (3, then 281 to 286 flops), TopMetal2 spacing, the hand-off views
and their check (ten views), the controllers' acceptance simulation on the
RTL and on the final netlist, the four-state reset check and the clock
report in every mode and corner passed. The layout check failed on the
die alone, because it still stated r06's outline:

.. code-block:: text

   die (um)                          2409.12 x 1806.84    2368.80 x 1776.60    FAIL
   cells and macros over the core (%)  53.02              52 +- 2              pass

Commit 0cca3e3 states r11's outline in the integration notes and in the
check, and the check then passes on r11's final database. Because of the
failed check, ``make signoff`` exited with status 2 after the whole run.

The clk_samp skew of 0.593 ns is within 0.6 ns by 7 ps. At the larger core
the clk_samp tree's earliest sink moved from 2.545 to 2.109 ns at the slow
corner while the latest came in from 3.093 to 2.702 ns; the global-route
balance's leaf window of 0.42 ns leaves no more room than that once the
route and ECO move the latencies.

3 ECO rounds
============

================================ ========= ========= ========= =========
Figure, ECO session              round 1   round 2   round 3   round 4
================================ ========= ========= ========= =========
mode                             flow      flow      shift     capture
setup WNS at start (ns)          +1.03     +1.03     +3.27     +1.03
hold WNS at start (ns)           +0.03     +0.01     -0.00     -0.04
delay cells on port paths        -         -         12        5
nets changed and rerouted        42        54        26        9
================================ ========= ========= ========= =========

In the first round the balance added 7 leaf delay cells, the slew pass
repaired 2 leaves and repair_design inserted 8 buffers in 19 nets.

4 What is left
==============

- Hold in shift at the fast corner, -0.007 ns on two scan_in paths.
- Slew at two SRAM pins and capacitance on 14 repair buffers. Commit
  c9adc4f sizes drivers up on the extraction with signoff's 12% margin
  and has not yet run in the flow.
- clk_samp skew has 7 ps of margin.

The routed layout:

.. image:: r11_final.png

