.. ----------------------------------------------------------------------------
.. r05_placement.rst     Placement at three channels
.. ----------------------------------------------------------------------------

==========================================
Runs r05 and r06: placement, CHANNELS = 3
==========================================

1 What was run
==============

``make place`` was run from a clean checkout of each commit, four
threads: r05 on commit ff02d96, before the scan chains were stitched, and
r06 on commit 9cadb98, with the chains stitched after global placement.
r06 also ran ``signoff run --early`` on its global placement. Clocks are
ideal, and the wires are estimated.

2 Result
========

The floorplan of both runs is the same: a die of 2368.8 by 1776.6 um and a
core of 2288.2 by 1716.1 um, both 4:3, with six macros in two rows. The
figures are listed below.

========================================= =========== ===========
Figure                                    r05         r06
========================================= =========== ===========
utilization at the floorplan              51.9%       51.9%
utilization after placement               53%         53%
clk_samp setup WNS, func and capture      +0.84 ns    +0.64 ns
clk_cell setup WNS, func and capture      +0.76 ns    +1.22 ns
setup TNS                                 0           0
hold WNS, fast corner, before the tree    -0.15 ns    -0.12 ns
global-route overflow                     0           0
scan chains                               none        28, at most 286 flops
========================================= =========== ===========

The worst clk_samp path in r06 ends in the shared arithmetic unit's
product register, and the worst clk_cell path in the bias balancer's
value register. The hold misses are at SRAM input pins, which the plan
expects to need hold buffers after the clock tree. The early sign-off run
of r06 passed every check it runs.

3 Decision
==========

Both fast clocks meet setup after placement with margin in func and
capture, so the design goes on to the clock tree without RTL changes. The
macro band leaves an empty area between the second row's symbol buffer
and its P1 buffers; it is kept free of cells by a soft blockage and is
left for the clock trunk and repeaters.
