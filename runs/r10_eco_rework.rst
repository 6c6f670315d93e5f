.. ----------------------------------------------------------------------------
.. r10_eco_rework.rst     ECO rework on the routed database of r09
.. ----------------------------------------------------------------------------

=============================================
Run r10: ECO rework on r09's routed design
=============================================

1 What was run
==============

The ECO scripts of commit 490a7e2 ran on the routed database of r08 and
r09 (both have the same SHA-256 sum), in a copy of r08's build folder, so
``make signoff`` redid only the stages from the first extraction on. Since
the routed database is the one that a clean checkout builds, r10 is what a
clean checkout of 490a7e2 gives. The commit changed the ECO as follows.

- The first round repairs clock-pin slew behind the balance's delay cells
  (flow/clock_slew.tcl). A leaf whose pins are slower than 0.14 ns at the
  slow corner gets a buffer behind its driver, and the driver steps down to
  a shorter delay cell while the leaf lies later than the domain's latest
  sink. A buffer that drives a slow leaf is sized up instead.
- The first round runs repair_design for the slew and capacitance limits of
  the signal nets.
- Rounds 3 and 4 repair hold in shift and in capture, each in a session that
  reads the constraints in its own mode, so that the port budgets of that
  mode are timed.

2 Result
========

Signoff's whole run (with the pending list of r08) ends FAIL only because
the slack row had nothing left to hold: setup and hold are met in every
mode and at every corner.

.. code-block:: text

   OPEN  electrical   22 of 28 items passed, 3625 s
   FAIL  slack        57 of 58 items passed, 3634 s
   OPEN  clocks       27 of 30 items passed, 4814 s
   PASS  drc          3 of 3 items passed, 7324 s
   SIGNOFF FAIL fmux (not signed off): 25 passed; failed: slack; open:
   clocks, electrical

The item behind the failure reads "nothing fails under the pending row
fmux:slack: remove the row".

=========================================== ================== ==================
Figure                                      r09                r10
=========================================== ================== ==================
setup WNS, slow, func and capture (ns)      +0.362             +0.519
setup WNS, slow, shift (ns)                 +2.252             +2.259
hold WNS, func, fast (ns)                   +0.003             +0.039
hold WNS, shift, fast / slow (ns)           -0.100 / -0.109    +0.023 / +0.162
hold WNS, capture, fast (ns)                -0.081             +0.039
clock-pin slew, typical (ps)                287, 861 pins over 188, 14 pins over
SRAM pins over the slew limit               2                  0
drivers over their capacitance limit, slow  10                 10
clk_samp skew, slow (ns, clock report)      0.548              0.457
clk_cell skew, slow (ns, clock report)      0.347              0.347
worst insertion (ns, clock report)          3.101              3.008
cells and macros over the core              55.15%             55.20%
DRC, router violations, LVS                 0, 0, pass         0, 0, pass
power (mW)                                  53.5               54.3
=========================================== ================== ==================

The project's own checks passed as in r09 (scan shift simulation, TopMetal2
spacing, views, controller acceptance on the RTL and the final netlist,
four-state reset check, clock report), and the layout check failed on
utilization.

The capacitance misses did not move. The first round's repair_design
reported 10 capacitance violations and changed none of those drivers: in
the ECO session the resizer times on wire-load models ("EST-0027 no
estimated parasitics"), because the extraction is read into the timer
only. Timed on the extraction, the flow sees 2 of the 10 (place15646/X and
place15871/X, both sg13g2_buf_1 with a 300 fF limit); signoff's slow corner
scales the extracted capacitance by 1.12, which lifts the other 8 over the
limit. The fix is a sizing step on the extraction with that margin.

The 14 clock pins still over 150 ps lie behind delay cells that the
first round's own balance inserted (the worst, read_bin[8] of channel 1's
symbol buffer, sits with seven others behind samp_leaf_balance23105, an
sg13g2_dlygate4sd2_1). Their nets had no wires yet when the slew pass ran,
so their slew read low. A second slew pass in the second round, on the
routed cells, is the fix.

3 Diagnosis
===========

The capture round found scan_in[0] to the first capture enable's SCD at
-0.102 ns, and repair_timing changed nothing, while its last line read
+0.051 ns at another endpoint:

.. code-block:: text

   0     |  0 |  0 | 0 | +0.0% | -0.102 | -0.102 | u_occ_cell.u_capture_enable/SCD
   final |  0 |  0 | 0 | +0.0% |  0.051 |  0.000 | u_samp_path.channel[0]...read_address[4]/SCD

The hold repair leaves paths from input ports alone and, once started,
times on its own wire estimates instead of the extraction, so the miss
stayed in the final layout (-0.08 ns). Commit 6316ff2 adds a step before
the repair in both test-mode rounds: each endpoint of a port path under
the hold margin gets a delay cell in front of it, timed on the extraction.
On r10's capture input the endpoint went from -0.102 ns to +0.09 ns. Run
r11 carries the step.

The slew buffers of the first round read early until routed; the second
round then opened at -0.26 ns hold in flow mode and repaired it.

================================ ========= ========= ========= =========
Figure, ECO session              round 1   round 2   round 3   round 4
================================ ========= ========= ========= =========
mode                             flow      flow      shift     capture
setup WNS at start (ns)          +1.00     +0.65     +2.56     +0.65
hold WNS at start (ns)           -0.04     -0.26     -0.10     -0.10
hold buffers inserted            24 + 3    26 + 21   3         0
nets changed and rerouted        526       444       48        12
================================ ========= ========= ========= =========
