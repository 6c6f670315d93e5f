.. ----------------------------------------------------------------------------
.. r17_mended_rtl_layout.rst  Layouts of the mended RTL, runs r17 and r18
.. ----------------------------------------------------------------------------

=================================================
Runs r17 and r18: layouts of the mended RTL
=================================================

1 What was run
==============

Both runs are ``make final gds`` of fmux in the development build, with
the default four threads and eight for detailed routing, on the RTL of
commit 21175c0, which mends the sample FIFO flush, priming after a kill,
the planned sample at a plan error, the APB release from presetn and the
strobe edge after rst_samp_n. Synthesis gave 46,390 cells (release 1.1:
46,500). Placement took 4 minutes and detailed routing 38.

Run r17 ran the flow of release 1.1 and was stopped in its second ECO
round. Run r18 restarted from the global-route stage with two changes to
the flow (commits 5c211d5 and 8d0170b) and reached the final
database and GDS.

2 Run r17: the clock controller's branch
========================================

The clock tree stage was as in release 1.1: clk_samp 2.794 ns mean and
3.150 ns worst insertion with the placement estimate. At global route the
flops came out faster and the clk_samp controller's branch read 0.498 ns
late. The balance took out one delay cell a round, the last one by name,
which is the smallest, so six rounds left the branch 0.311 ns late:

.. code-block:: text

   Balance clk_samp  controller flops late by  0.498 ns
   Balance clk_samp  controller flops late by  0.405 ns
   Balance clk_samp  controller flops late by  0.412 ns
   Balance clk_samp  controller flops late by  0.331 ns
   Balance clk_samp  controller flops late by  0.407 ns
   Balance clk_samp  controller flops late by  0.311 ns
   Leaves clk_samp  round 0 latest 3.466 ns, 470 nets with sinks before 3.046 ns

The controller's negative-edge select flop, at 3.466 ns, was then the
domain's latest sink, and the leaf balance padded 470 leaf nets up to it.
A global route of the clock tree stage's database without the balance
(read by hand) put the latest flop at 2.857 ns and the mean at 2.599 ns.
Routed, the padded tree missed the clock limits:

.. code-block:: text

   func     clk_samp  slow     3123    2.779    3.268    3.583    0.804  clk_samp
   FAIL insertion 3.583 ns at u_samp_path.u_arith.channel[1].ahead[4]$_DFFE_PN0P_/CLK (func, clk_samp, slow)
   FAIL skew 0.804 ns in domain clk_samp (func, clk_samp, slow)

The first ECO round's repair_design, which times on wire-load models in
that session, put drive-1 buffers on the four nets that placement leaves
with more than eight loads (16, 14, 11 and 9). Routed, one drove 0.353 pF
in 1.64 ns, the scan-enable path to the sample FIFOs missed its bound by
1.962 ns, and the second round's repair_timing stopped on one of the new
nets:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout24023/X' and net 'net24022' at grid (1206000, 82800): found route to 1 pins, expected 7

3 Fixes
=======

The controller balance measures each delay cell on the branch (latency at
its output less that at its input) and takes out the one whose delay
comes nearest the gap without passing it by more than half a step (commit
5c211d5). The first ECO round bars sg13g2_buf_1, sg13g2_buf_2 and the
three delay cells for repair_design. Barring only the drive-1 and drive-2
buffers was tried first in r18's first ECO round: repair_design then put
sg13g2_dlygate4sd3_1 cells on those nets, which drove 0.361 pF in 2.2 ns,
so that round was stopped and run again with the delay cells barred too.

4 Run r18
=========

At global route the balance now took out three delay cells and left the
controller 0.050 ns late, and five leaf nets were padded:

.. code-block:: text

   Balance clk_samp  controller delay samp_control_delay21878 out, 0.246 ns
   Balance clk_samp  controller delay samp_control_delay21879 out, 0.276 ns
   Balance clk_samp  controller delay samp_control_delay21881 out, 0.133 ns
   Balance clk_samp  controller flops late by  0.050 ns
   Leaves clk_samp  round 0 latest 2.857 ns, 5 nets with sinks before 2.437 ns

The table compares the two runs on the routed extraction before the ECO.

=============================== ================= =================
Figure                          Run r17           Run r18
=============================== ================= =================
global route setup / hold       +0.13 / -0.22 ns  +0.30 / -0.31 ns
global route overflow           0                 0
router violations, antennas     0, 0              0, 0
clk_samp worst / mean / skew    3.583 / 3.268 /   2.736 / 2.553 /
                                0.804 ns          0.439 ns
clk_cell worst / skew           2.578 / 0.326 ns  2.583 / 0.311 ns
first ECO round, nets changed   1,609             44
second ECO round, setup at      -1.962 ns         +0.32 ns
its start (flow mode)
=============================== ================= =================

The ECO closed on its first closing pass:

.. code-block:: text

   ECO CHECK func slow 0.3192 0.1857 0 0 0
   ECO CHECK func fast 3.2600 0.0510 0 0 0
   ECO CHECK shift slow 3.2674 0.1318 0 0 0
   ECO CHECK shift fast 4.0234 0.0467 0 0 0
   ECO CHECK capture slow 0.3192 0.1857 0 0 0
   ECO closed after pass 1 on 5_6_eco

The project's clock report on the final layout, slow corner:

.. code-block:: text

   func     clk_cell  slow     3268    2.278    2.488    2.584    0.305  clk_cell
   func     clk_samp  slow     3123    2.439    2.514    2.695    0.256  clk_samp
   shift    tclk      slow        4    2.731    2.731    2.732    0.000  tclk (no skew limit)

The final layout has 2,184,171 um2 of cells and macros, 53.71% of the
core (layout check), 0 router violations and 0 antenna violations. The
nine timing models were renewed from it (commit cd993ca); the abstract, the
pin order and the three constraint files are unchanged.

Signoff's run with ``--release`` was started from a clean clone of
commit cd993ca whose build folder was r18's, as ``make
BUILD_DIR=DEV/fmux signoff SIGNOFF_FLAGS="--release -j 4"`` (DEV the development build),
so that no stage was rebuilt (the stamps name the build folder):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      14 of 14 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        57 of 57 items passed
   PASS  electrical   28 of 28 items passed
   PASS  record       22 of 22 items passed
   FAIL  faults       0 of 2 items passed
           fail request_enable_stuck the command exited with 2 and did not print 'IDLE CHECK FAIL: ...'
   SIGNOFF FAIL fmux (not signed off): 31 passed; failed: faults; not applicable: frozen, levels

The faults check runs ``make idle-check`` in copies of the project. The
command line's BUILD_DIR reached those makes through MAKEFLAGS, so both
copies compiled into the same folder of the development build and failed
to compile. Run alone without it (``signoff run signoff/fmux.toml --only
faults``), the check passed 2 of 2. The record check compared with the
figures that the ``--record`` run on the same build had written
(runs/signoff.csv, commit ae63753), so it only shows that the two runs
agree. The project's checks on the final layout passed (scan shift
simulation through 28 chains, TopMetal2 spacing, views and their check,
layout check, controller simulations on the RTL and the final netlist,
reset check, idle check, clock report in every mode). The whole DRC deck
ran 862 rules with 0 violations, and the test-mode power gave shift
28.6 mW (0.036% on VDD) and capture 101.0 mW (0.133% on VDD).

5 Not run
=========

The release run, one uninterrupted ``make release`` from a clean checkout
of a commit that holds r18's views and record, was not made, and neither
was fmux4's layout of the mended RTL. Run r18's checksums have not been
compared with a second build. The stages up to the clock tree are run
r17's (the same flow and RTL), and r18 restarted from global routing, so a
clean build of the flow of commit 8d0170b is expected to give r18's
databases, which the release run will show.
