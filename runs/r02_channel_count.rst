.. ----------------------------------------------------------------------------
.. r02_channel_count.rst     Shared arithmetic and the channel count
.. ----------------------------------------------------------------------------

=================================================
Runs r02 to r04: shared arithmetic, channel count
=================================================

1 What was run
==============

``make synth`` was run on three designs, each with the top parameter set
through ORFS's VERILOG_TOP_PARAMS: the first RTL at CHANNELS = 3 (r02), and
the RTL with one arithmetic unit shared by all channels at CHANNELS = 4
(r03) and 3 (r04). Nothing was placed.

2 Result
========

The counts below leave out ABC's buffers, as in run r01.

===== =================================== ======== ========= ===============
Run   Design                              Cells    Flops     Area (um2)
===== =================================== ======== ========= ===============
r01   per-channel arithmetic, C = 4       74,200   10,555    3,472,560
r02   per-channel arithmetic, C = 3       55,089   8,022     2,605,829
r03   shared arithmetic, C = 4            55,024   9,996     3,046,235
r04   shared arithmetic, C = 3            43,167   7,675     2,335,010
===== =================================== ======== ========= ===============

The shared unit (two 17x17 multipliers, one rotation table and one noise
table, each channel in a fixed three-cycle window of the slot) saved about
19,000 cells at four channels, with bit-equal samples in the sample path's
own testbench. Areas include the macros and ABC's buffers.

3 Decision
==========

CHANNELS = 3 gives 43,167 cells, 12,167 above the estimate of 31,000, and
CHANNELS = 4 gives 55,024, 24,024 above it. The channel count is therefore
set to 3, with six macros. The flops of r04 split by clock domain as 3,092
on clk_samp, 3,144 on clk_cell, 1,409 on pclk and 4 on tclk (controllers'
own flops aside), which at 300 flops a chain gives 28 chains.
