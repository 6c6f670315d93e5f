.. ----------------------------------------------------------------------------
.. integration.rst        Notes for the chip integration of the FMUX
.. ----------------------------------------------------------------------------

=========================
FMUX integration notes
=========================

1 Block
=======

The FMUX is one hard block, top module ``fmux``, with CHANNELS = 3 and
28 scan chains. Its outline is a 4:3 rectangle of 2409.12 by 1806.84 um
(run r11 of the run table). It replaces the outline of 2368.8 by 1776.6 um
stated from run r06, whose core held 55.15% of cells and macros once the
clock tree, the repairs and the ECO were in, against the 52% that the
block is built to; the larger core holds 53.02%. Signals use Metal1 to TopMetal1. The block's
power grid ends in TopMetal2 straps across the block (8 um wide, 6 um
apart in pairs, 100.8 um pitch), which are its supply pins and where the
chip's grid joins it.

2 Pins
======

The pins are placed by edge, as listed below. The flow places them by
their names' prefixes, so the order within an edge follows the port's bit
order.

======= ================================================================
Edge    Ports
======= ================================================================
West    cell_valid, cell_ready, cell_chan, cell_type, cell_first, cell_data
North   ifft_car_* above the symbol buffers, ifft_smp_* above the P1 buffers
East    up_valid, up_data, in channel order
South   APB at the centre, sfn_strobe, test_mode, scan_en, scan_in and
        scan_out by chain
SW      clk_samp and clk_cell at the corner, then tclk, pclk, rst_samp_n,
        rst_cell_n and presetn
======= ================================================================

3 Clocks and resets
===================

The block expects four clocks at its pins: clk_samp (109.714 MHz),
clk_cell (100 MHz), pclk and tclk (25 MHz). The three functional clocks are
asynchronous to one another. Every reset is active low, must be held for
at least 500 ns with its clocks running, and is synchronized inside the
block on both edges. Both fast clocks must also run throughout test mode.

4 Constraints
=============

constraints/fmux.sdc serves every mode. The mode is chosen by the Tcl or
environment variable SIGNOFF_MODE (func, shift or capture). The port
budgets are counted from the mean clock arrival at the block's registers
through ``at_mean_arrival``, so the integrator's budgets match the block's
once its clock tree is built. The crossings between the functional clocks
are bounded with set_max_delay, not cut.

5 Test
======

In test mode the clock controllers take over the fast clocks. A pattern
sets exactly one capture-enable flop (chain 0, three flops) and must keep
the tester times of the FMUX specification, section 9.3. Chains 1 to 11
are clocked by clk_cell's controller, 12 to 16 by the pclk test gate and
17 to 27 by clk_samp's controller, all on tclk during shift.

6 Hand-off views
================

The Makefile builds the hand-off views from the final database into the
build folder, as listed below. Each Liberty model is written in a session
with only its corner's libraries loaded and without the SDC's input
drivers, which the chip supplies.

================================== ==========================================
File                               Content
================================== ==========================================
6_final.gds                        layout, macros and cells merged
6_final.v, 6_final_pg.v            netlist, without and with supplies
6_final.spef                       extracted parasitics
6_final.def                        placed and routed design
views/fmux.lef                     abstract: pins, obstructions on Metal1 to
                                   TopMetal1, supply straps on TopMetal2
views/fmux_MODE_CORNER.lib         timing model for func, shift and capture
                                   at the slow, typical and fast corners
constraints/fmux.sdc               constraints of every mode
================================== ==========================================

The abstract carries no antenna values, so the chip must protect the
block's pins itself. TopMetal2 is free between the block's straps.
