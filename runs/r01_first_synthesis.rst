.. ----------------------------------------------------------------------------
.. r01_first_synthesis.rst   First synthesis of the full block
.. ----------------------------------------------------------------------------

==========================================
Run r01: first synthesis, CHANNELS = 4
==========================================

1 What was run
==============

The RTL of commit 95f7565, with every unit at full size and CHANNELS = 4,
was synthesized by ``make synth`` (ORFS synthesis, ABC area script, slow
corner, four threads). Nothing was placed.

2 Result
========

The synthesis statistics are summarized below. Logic cells leave out the
buffers that ABC inserts, which the flow removes at the floorplan.

=========================== ==========
Figure                      Value
=========================== ==========
cells, all                  157,901
ABC buffers                 83,693
SRAM macros                 8
logic cells                 74,200
flip-flops                  10,555
cell area (um2)             3,472,560
=========================== ==========

The statement of work estimates about 31,000 cells, so the block came out
at 2.4 times the estimate. The largest parts, from per-unit synthesis of
the same RTL, are the sample path (about 34,000 cells, of which each
channel's P1 rotator and noise filler carry their own multiplier and table),
the four carrier mappers (about 3,900 cells each) and the register block
(about 6,700 cells, with 2,676 flops in three copies of the configuration:
APB registers, handshake holding registers and shadows).

3 Decision
==========

The plan allows the P1 frequency shifter and the noise filler's table and
multiply stage to serve all channels in turn. The sample path is therefore
rebuilt around one shared arithmetic unit, and the count is taken again
for CHANNELS = 3 and 4 before the channel count is set.
