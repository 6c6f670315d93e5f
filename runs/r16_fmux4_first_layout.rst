.. ----------------------------------------------------------------------------
.. r16_fmux4_first_layout.rst  First layout of the four-channel level
.. ----------------------------------------------------------------------------

=================================================
Run r16: first layout of fmux4
=================================================

1 What was run
==============

Run r16 is the first synthesis and layout of the level fmux4 (FMUX
specification, section 14) in an empty build folder, with ``make synth``,
``make place`` and ``make cts`` at ``LEVEL=fmux4 THREADS=4``, then
``make final gds LEVEL=fmux4`` with eight threads for routing. The outline
was derived from the first synthesis and fixed before the placement that
is recorded here. Three clock tree designs were built on the same placed
database and measured with the clock report before routing. It is a
development run on a working tree between commits, and it ended in the
fourth ECO round (section 7). The flow that ran is that of commit 3b2c274.

In the same working tree fmux was rebuilt through the fill before detailed
routing, and its databases 1_synth.odb to 5_2_fill.odb have the SHA-256
sums of run r15's, so the changes that make the flow take the level leave
fmux as released up to there.

2 Synthesis and outline
=======================

The synthesized netlist and the outline derived from it are compared below
with the plan's estimate from release 1.0's RTL (run r03).

================================ ===================== =====================
Figure                           Plan (run r03)        Run r16
================================ ===================== =====================
standard cells in 1_synth.v      -                     58,973
logic cells, no buffers or ties  55,024                55,989
registers                        9,996                 10,224
ABC buffers                      -                     2,982
standard cells at the floorplan  1.07 mm2              1,081,402 um2
die                              2,747 x 2,060 um      2752.80 x 2063.88 um
die area (limit 5,800,000 um2)   5.66 mm2              5,681,449 um2
utilization at the floorplan     50.4%                 50.4%
================================ ===================== =====================

The buffers of the synthesized netlist were traced back to the nets that
they serve (``make abc-buffers LEVEL=fmux4``). They form 877 fanout trees
on ordinary logic nets, 345 of them a single buffer and the largest 103
buffers, and 41 buffers drive output ports.

.. code-block:: text

   cells 58981, buffers 2982 (2914 sg13g2_buf_1, 44 sg13g2_buf_2, 17 sg13g2_buf_4, 7 sg13g2_buf_8)
   trees 877, of which single buffers 345, largest 103 buffers
   buffers driving output ports 41

The trees come from the buffering step of the flow's stock area script for
ABC (buffer -c), which splits every net above ABC's fanout limit, and the
port buffers from Yosys's insbuf, which separates output ports that share a
net (scan_out is tied low until the chains are stitched). The flow has no
setting that leaves the buffering step out, and a synthesis script of the
project's own would change fmux's released netlist, so the cause is
recorded and the floorplan stage removes all 2,982 buffers before
placement, as it does at fmux.

The first placement stopped with ``FLW-0115 Chain 1 (clk_cell) has 308
flops, more than 300``. The plan's 36 chains came from release 1.0's flop
count. Release 1.1's RTL has 4,317 scanned clk_cell flops at four channels,
which need 15 chains, so the level has 37 (specification, section 14.4).

3 Placement
===========

Placement met setup in every mode with the placement estimate. The worst
slack was +1.26 ns on clk_samp (the shared arithmetic's product
register) and +1.44 ns on clk_cell, and the global-route estimate of the
placed design had no overflow, with Metal2 at 42% of its resources.

.. code-block:: text

   Metal2          330460        139527           42.22%             0 /  0 /  0
   Metal3          632200        201698           31.90%             0 /  0 /  0
   Total          3221714        539020           16.73%             0 /  0 /  0

The logic fills the south band and keeps out of the macro channels, and
nothing in the congestion estimate or the worst paths points at the north
band or the east path, so the P1 buffers stay in the macro rows. The
placed picture is runs/r16_place.png.

4 Clock tree
============

The clock report was run on each tree at every corner and mode with the
placement estimate, before routing. The first tree is fmux's design: one
trunk from each controller to the middle of the domain's flops and one
tree over all of them. Its late sinks were the clk_samp reset synchronizer
at the southwest corner, reached from the middle of the band, and the
controllers' negative-edge select flop.

.. code-block:: text

   func     clk_samp  slow     4008    2.856    3.141    3.653    0.797  clk_samp
   FAIL insertion 3.653 ns at u_samp_reset.reset_sync$_DFF_P_/CLK (func, clk_samp, slow)
   FAIL skew 0.797 ns in domain clk_samp (func, clk_samp, slow)

Its clock path to a flop in the east took 1.0 ns in five trunk buffers and
1.5 ns in seven levels of the tree, two of them repeaters with a fanout of
one. The tree was redesigned so that trunks, at about 0.4 ns a millimetre,
carry the clock closer to the sinks and each tree spans less of the band.
The second design cut each fast domain's flops into regions, three by two
for clk_samp and two by two for clk_cell, each with a trunk and a root of
its own, and left the other groups on the trunk to the middle. The third,
which the run keeps, cuts the flops into regions of equal flop count (four
columns for clk_samp, two by two for clk_cell) and gives every group its
own trunk from the first trunk buffer: the regions, the channel clock
gates, the lower row's SRAM clock pins, and the north channel, split at the
widest gap between the macro columns into a west and an east group whose
trunks cross the macro rows in one unbuffered hop. A repeater distance of
500 um inside the trees instead of 300 um was tried on the second design
and made every tree slower (clk_samp mean 3.389 ns against 3.205 ns), so it
was dropped.

=============================== =========== =========== ===========
clk_samp, slow corner, func     Design 1    Design 2    Design 3
=============================== =========== =========== ===========
worst insertion                 3.653 ns    3.527 ns    3.407 ns
second worst sink               3.653 ns    3.389 ns    3.368 ns
mean insertion                  3.141 ns    3.205 ns    3.163 ns
skew                            0.797 ns    0.495 ns    0.510 ns
clk_cell worst / skew           3.287 /     3.287 /     3.287 /
                                0.417 ns    0.375 ns    0.463 ns
=============================== =========== =========== ===========

Design 3 passes the clock report in every mode and corner at the clock
tree stage, but its worst sinks lie above the 3.3 ns at which the plan asks
for a redesign before routing: the clk_samp controller's negative-edge
select flop at 3.407 ns, whose delay cells are slower on the falling edge,
and the clk_samp reset synchronizer at 3.368 ns, at the far corner of the
widest region. In fmux the extracted insertion of the final layout came out
0.12 to 0.15 ns below the clock-stage estimate (run r15), and the global
route stage shortens the controller branches again on its own parasitics
(by 0.28 and 0.35 ns here). The run went on to routing with design 3, and
the final figures are the test of that choice.

5 Global route
==============

Global routing had no overflow. Setup read -0.22 ns before the stage's
repair and +0.07 ns after it, with the hold misses at the SRAM inputs left
to the ECO rounds.

.. code-block:: text

   Timing at global route, before repair
   worst slack max -0.22
   worst slack min -0.27
   Timing at global route, after repair
   worst slack max 0.07
   worst slack min -0.05
   Design area 2878266 um^2 54% utilization.

The area after global routing is 53.77% of the core, 3.4 points above the
floorplan, against 3.3 points in fmux from the floorplan to the final
layout (run r15). The clock tree adds most of it: the regional trunks and
their balancing cells add 61,300 um2 at the clock tree stage, against
41,100 um2 in fmux. fmux grew by a further 0.15% after global routing, so
the final layout is expected at about 53.9%, inside the 54% that the
layout check allows but with little margin.

6 Detailed route and ECO
========================

Detailed routing ended with 0 violations after its antenna rounds (67
minutes on eight threads) and the routed area at 53.77% of the core. On
the routed extraction, before the ECO, clk_samp reached 3.177 ns at the
slow corner with 0.546 ns of skew, and clk_cell 2.961 ns with 0.658 ns,
because the global route stage had shortened the clk_cell controller's
branch on its own estimate and the extraction left its flops 0.39 ns early.
The first ECO round balances the tree again on the extraction and brought
both domains inside the limits.

============================== ==================== ====================
Slow corner, func              Routed, before ECO   After ECO round 1
============================== ==================== ====================
clk_samp worst insertion       3.177 ns             3.143 ns
clk_samp skew                  0.546 ns             0.382 ns
clk_cell worst insertion       2.961 ns             2.962 ns
clk_cell skew                  0.658 ns             0.380 ns
============================== ==================== ====================

The first ECO round stopped twice on inputs that fmux never gives it. Its
capacitance list held the input port ifft_smp_chan[0], whose port buffer
stands far from its pin (0.321 pF), and the round treated the port as a
cell. The round now leaves a port to signoff's electrical check, which
times it with the port's driving cell, and an SRAM input driven from a
port gets a buffer beside the pin. fmux's layout reaches neither branch.

The four rounds' own timing on each round's input extraction, slow corner,
is listed below. Hold is repaired to a margin of 0.05 ns in every round.

===== ======= ============ =========== ============ ====================
Round Mode    Setup before Hold before Hold buffers Area after
===== ======= ============ =========== ============ ====================
1     flow    +0.25 ns     -0.12 ns    59           2,880,347 um2
2     flow    +0.25 ns     -0.01 ns    87           2,881,915 um2
3     shift   +3.22 ns     -0.03 ns    28           2,882,416 um2 (53.84%)
4     capture +0.31 ns     -0.20 ns    routed after -
===== ======= ============ =========== ============ ====================

7 Not run
=========

The session ended with the fourth ECO round in its last detailed route,
so the ECO's closing check of every mode and corner, the final database,
the GDS, signoff's whole run, the project's checks on the final layout
(scan shift through the final netlist, controller simulation on it, layout
check, TopMetal2 spacing, views and their check, worst paths, power and IR
drop in the test modes) and the timing views are not yet made for fmux4.
The figures above are the flow's own and the project's clock report's, not
signoff's.
