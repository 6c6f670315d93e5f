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
around a core of 2328.48 by 1746.36 um (run r12, as in run r11). It
replaces the outline of 2368.8 by 1776.6 um stated from run r06, whose core
held 55.15% of cells and macros once the clock tree, the repairs and the
ECO were in, against the 52% that the block is built to. In run r12 the
larger core holds 53.04%.

Signals are routed on Metal1 to TopMetal1, and the abstract obstructs each
of these layers over the whole block. TopMetal2 carries only the block's
supply straps (section 6), and the chip may use it between them.

The block is signed off in release 1.0 (run r12, SIGNOFF PASS), and the
views of section 10 are built from that run's final database.

2 Pins
======

Every signal pin is a rectangle on the die's edge, 0.2 by 0.8 um on Metal2
on the north and south edges and 0.8 by 0.2 um on Metal3 on the east and
west edges. views/fmux_pins.txt lists each pin with its edge, its number
along the edge, its layer, its centre and its size, and is what the chip's
pin planning reads. Numbers count from the west end of the north and south
edges and from the south end of the east and west edges, and buses run
from bit 0 upwards. The table below summarizes the pin order of run r12,
which is that of run r11.

======= ======= ========================================================== ==================
Edge    Numbers Ports                                                      Span (um)
======= ======= ========================================================== ==================
South   1-9     clk_samp, clk_cell, tclk, pclk, rst_samp_n, rst_cell_n,    x 45.60-126.24
                presetn, test_mode, scan_en
South   10-37   scan_in[k] and scan_out[k] of chains 0 to 13, in pairs     x 165.60-963.36
South   38-119  apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata,  x 1000.32-1408.80
                apb_prdata, apb_pready, apb_pslverr, sfn_strobe
South   120-147 scan_in[k] and scan_out[k] of chains 14 to 27, in pairs    x 1448.16-2352.00
East    1-97    up_valid, up_data (channel k in bits 32k+31:32k)           y 34.44-821.52
North   1-38    ifft_car_valid, ifft_car_chan, ifft_car_data,              x 99.36-1473.12
                ifft_car_ready (above the symbol buffers)
North   39-78   ifft_smp_valid, ifft_smp_first, ifft_smp_p1,               x 1917.12-2323.20
                ifft_smp_chan, ifft_smp_data, ifft_smp_ready (above the
                P1 buffers)
West    1-37    cell_valid, cell_first, cell_type, cell_chan, cell_data,   y 41.16-814.80
                cell_ready
======= ======= ========================================================== ==================

The abstract carries no antenna values, so the chip must protect the
block's pins itself, for example with a diode beside each input.

3 Clocks
========

The block expects four clocks at its pins: clk_samp (109.714 MHz),
clk_cell (100 MHz), pclk and tclk (25 MHz). The three functional clocks are
asynchronous to one another. Both fast clocks enter at the southwest
corner, beside the pads. The IFFT and the upconverter take their clocks
from the same pads.

The insertion delay from each clock pin to the block's registers and SRAM
clock pins is listed below for the rising edge at the pin and at the
register, as the timing models of the views give it (func mode; tclk in
shift mode). The models' insertion is what the chip balances against,
and the trees of the IFFT and the upconverter are built to match it. The
figures carry no on-chip variation, to which the chip applies its own
derates. The earliest and latest sinks set the range, and the block's own
skew within each fast domain is held to 0.6 ns.

=========== ================ ================ ================
Clock       Slow (ns)        Typical (ns)     Fast (ns)
=========== ================ ================ ================
clk_samp    2.215 - 2.601    1.398 - 1.652    0.947 - 1.122
clk_cell    2.187 - 2.416    1.365 - 1.515    0.905 - 1.013
pclk        1.775 - 1.988    1.123 - 1.256    0.754 - 0.839
tclk        1.802 - 2.624    1.134 - 1.665    0.763 - 1.129
=========== ================ ================ ================

The figures are those of run r12's final database (views of commit
b86cf35). A few sinks are reached through an inversion (the controllers'
negative-edge flops), and the models list them as negative-unate clock
tree paths.

The project's clock report measures the same trees with 5% OCV against
the specification's limit of 3.5 ns. In run r12 its latest sink is
2.799 ns at the slow corner, on tclk at the capture-enable flops and the
pclk test gate's pulse flop. The latest clk_samp sink is at 2.775 ns in
func and capture and at 2.789 ns on tclk in shift. The report checks the
limit and is not a figure to balance against.

4 Port timing
=============

Port budgets count from the mean clock arrival at the block's registers,
so the neighbours' budgets and the block's meet once both trees are
built. The specification sets them: west inputs 4.5 ns after clk_cell,
north outputs 4.1 ns and inputs 3.6 ns, east outputs 5.0 ns and APB 16 ns
each way. cell_ready must be valid 4.5 ns after clk_cell. Test ports are
timed on tclk with 10 ns each way.

Referred to the clock pin, the timing models give the figures below for
func mode (test ports in shift mode), the worst over each interface's
ports. Setup is the time before the clock edge at the pin by which an
input must be stable; a negative figure means that it may change after
that edge, because the registers see the clock later. Hold is the time
after the edge for which it must stay. Clock-to-output is the range over
the outputs with no load outside the block. None of the figures includes
OCV or clock uncertainty (run r12).

================= ========= ================= ================= ===================
Interface         Clock     Setup (ns)        Hold (ns)         Clock-to-output
                            slow / fast       slow / fast       (ns) slow / fast
================= ========= ================= ================= ===================
West cells        clk_cell  -1.170 / -0.495   1.440 / 0.601     3.17-3.54 / 1.29-1.41
North carriers    clk_samp  -0.429 / -0.242   0.668 / 0.315     2.78-3.44 / 1.19-1.39
North samples     clk_samp  -0.453 / -0.221   1.856 / 0.750     3.30-3.62 / 1.38-1.49
East samples      clk_samp  -                 -                 2.91-3.21 / 1.22-1.32
APB               pclk      5.370 / 1.861     1.401 / 0.593     3.13-3.60 / 1.30-1.46
Test, shift       tclk      3.167 / 0.984     1.767 / 0.741     3.05-4.22 / 1.27-1.73
================= ========= ================= ================= ===================

Every input of a valid/ready interface is captured by a register near its
pin, and every output comes from one, so no input reaches an output in the
same cycle. In capture mode the APB ports are timed on tclk.

5 Resets
========

rst_samp_n, rst_cell_n and presetn are active low and asynchronous. Each
resets one functional domain and is synchronized in that domain on
assertion and on release. Each must be held low for at least 500 ns with
all clocks running, which covers 12 pclk cycles and at least 50 cycles of
each fast clock. The three resets may be driven together or apart, and at
any time relative to sfn_strobe and to APB accesses. What a reset of one
domain alone does, at the APB port too, is given in the FMUX interface
document, section 5, and how a strobe that is high as rst_samp_n ends is
taken in its section 3. In test mode the synchronizers are bypassed and the
pins drive the resets, so the tester controls them directly.

The constraints bound each reset's path to one period of its domain's clock
and give it no hold check.

6 Supply
========

The block's grid ends in TopMetal2 straps that run east to west across the
block. These are the supply pins where the chip's grid joins the block,
and the abstract gives them as listed below (run r12).

========= ======== ========== ========== ===========================
Supply    Straps   Width (um) Pitch (um) Extent (um)
========= ======== ========== ========== ===========================
VDD       17       8.0        100.8      x 40.32-2370.22, y 60.4-1681.2
VSS       18       8.0        100.8      x 40.32-2368.80, y 46.4-1768.0
========= ======== ========== ========== ===========================

Each VDD strap lies 6 um above a VSS strap. The chip's own TopMetal2 must
keep 5 um from a strap where both run side by side for more than 50 um
(the kit's TM2.bR); the block's straps keep 6.0 um among themselves
(run r12's TopMetal2 spacing check).

The power and static IR drop below were measured by sign-off at the
typical corner, with the activity of the testbench's workload run and the
grid fed over all of its straps (run r12). Shift and capture were not
measured.

========= ============ ============================= =============================
Mode      Power (mW)   IR drop VDD                   IR drop VSS
========= ============ ============================= =============================
func      52.8         0.51 mV (0.043%)              0.42 mV (0.035%)
shift     not measured not measured                  not measured
capture   not measured not measured                  not measured
========= ============ ============================= =============================

Of the 52.8 mW, 19.7 mW is clock power and 0.015 mW leakage (run r12).
The
specification's limit of 3% static drop per rail is shared between the
block and the chip, because their drops add. The chip's drop up to the
straps must therefore stay within the part that the block leaves.

7 Test
======

The block has three modes, set by test_mode, which is static, and
scan_en.

========= ========= ======= ==================================================
Mode      test_mode scan_en Clocks at the flops
========= ========= ======= ==================================================
func      0         0       clk_samp, clk_cell, pclk
shift     1         1       tclk everywhere
capture   1         0       two clk_samp or two clk_cell pulses, or one tclk pulse in the pclk domain
========= ========= ======= ==================================================

Scan uses mux-D flops. scan_in[27:0] and scan_out[27:0] are the chains'
ends, timed on tclk (25 MHz) with 10 ns each way. The chains of run r12
are listed below. Each build reports its chains in reports/scan_chains.txt.

======== ================== ====================== ===========
Chains   Domain             Capture clock          Flops
======== ================== ====================== ===========
0        capture enables    tclk                   3
1-11     clk_cell           clk_cell, two pulses   285-286
12-16    pclk               tclk, one pulse        281-282
17-27    clk_samp           clk_samp, two pulses   281-282
======== ================== ====================== ===========

A pattern sets exactly one of the three capture-enable flops of chain 0,
so that one domain is captured. In run r12 chain 0 runs from scan_in[0]
through the clk_cell controller's flop, then the pclk test gate's, then
the clk_samp controller's to scan_out[0]. The bits shifted in last
therefore select as follows, in shift order.

=================== =====================================
Captured domain     Last three bits into scan_in[0]
=================== =====================================
clk_samp            1, 0, 0
pclk                0, 1, 0
clk_cell            0, 0, 1
=================== =====================================

The order of chain 0 follows placement and must be read from the build's
chain report for every new layout.

The tester must keep the times below, from the FMUX specification,
section 9.3. They cover the controllers' synchronizer, both pulses and
the switch of their clock muxes at the slower fast clock. Both functional
clocks must run throughout test mode.

=========================================== ==========
Interval                                    Minimum
=========================================== ==========
tclk low before and after scan_en falls     40 ns
scan_en low                                 120 ns
tclk low before scan_en rises               60 ns
tclk low after scan_en rises                80 ns
=========================================== ==========

8 SRAM test pins
================

The six SRAM macros have no test access at the block's pins. Inside the
SRAM wrappers every BIST input of each port (BIST_EN, BIST_CLK, BIST_MEN,
BIST_WEN, BIST_REN, BIST_ADDR, BIST_DIN and BIST_BM) is tied low, A_DLY
and B_DLY are tied high as the macro's datasheet requires, and the bit
masks A_BM and B_BM are tied to all ones. Scan does not test the arrays.
The table half of each symbol buffer can be written and read back over
APB (FMUX interface document, section 4.4).

9 Constraints
=============

constraints/fmux.sdc is the source of the block's constraints for every
mode. views/fmux_func.sdc, fmux_shift.sdc and fmux_capture.sdc are
generated from it with the mode resolved. Each holds the clocks, the mode's
case analysis, the clock-mux arcs that the mode does not use, the port
drivers and loads, the port budgets and the timing exceptions, each under
the comment that gives its reason. The exceptions are:

* the SFN strobe and the resets, bounded to one period of their domain's
  clock without a hold check, because each passes a synchronizer;
* scan_en, scan_in and scan_out where they meet the fast clocks, bounded
  to one fast period beyond the tester's 10 ns;
* every crossing among the three functional clocks and tclk, bounded to
  one period of the faster clock without a hold check;
* every SRAM read, captured two cycles after the macro's clock edge.

The internal exceptions name the block's own cells and pins, so they apply
when the chip times the block from its netlist and parasitics, and play no
part when it uses the timing models. The port delays name only their
clock. They count from the mean arrival of that clock at the block's
registers, which lies after the clock pin by the insertion of section 3.

10 Hand-off views
=================

``make views`` builds the views below from the final database and its
parasitics into build/fmux/views, and checks them. ``make signoff`` builds
them before signoff starts and checks them beside its run.
``make update-views`` copies the views that are committed into views/,
each of which begins with a line saying that make views generated it.

================================== ======================================== ==========
File                               Content                                  Committed
================================== ======================================== ==========
fmux.lef                           abstract: outline, pins, obstructions    yes
                                   on Metal1 to TopMetal1, supply straps
                                   on TopMetal2
fmux_pins.txt                      pin order (section 2)                    yes
fmux_MODE_CORNER.lib               timing model of func, shift and capture  yes
                                   at the slow, typical and fast corners
fmux_MODE.sdc                      constraints of each mode (section 9)     yes
fmux.gds                           link to the layout, macros and cells     no
                                   merged
fmux.v                             link to the final netlist                no
fmux_CORNER.spef                   parasitics of each corner                no
================================== ======================================== ==========

The build folder also holds the netlist with supplies (6_final_pg.v) and
the DEF (6_final.def). The committed views are built from run r18's final
database (commit cd993ca), the layout of release 1.2's mended RTL, which
has not yet had its release run. Release 1.1's views, from run r14 and
rebuilt by its release run r15, are those of commit 9dfee36. The abstract,
the pin order and the constraints are those of release 1.0, and the timing
models follow the layout. Signoff's rebuilt check compares the committed
views with each new build.

The layout may hold Via1 to Via4 cuts of different nets at the minimum
spacing of 220 nm, which is legal. An extraction in Magic with the kit's
input rules merges such a pair into one contact and reports a short that
the drawn layout does not hold, as it did on run r13.
``make lvs-via-merge`` compares each short of a signoff report with the
drawn layout. The layouts of runs r14, r15 and r18 pass signoff's LVS.

Each timing model is written in a session with only its corner's libraries
loaded, from the mode's constraints without their input drivers, which
the chip supplies. Sign-off scales the extracted capacitance by 1.12 at
the slow corner and by 0.88 at the fast one, and each corner's parasitics
carry the same scale. The models carry no OCV derate and no clock
uncertainty, their setup and hold are single figures that do not depend
on the transitions at the pins, and their clock-to-output is the latest
arrival, which the chip also uses for hold on the block's outputs.

The model writer times every input from an arrival that none of the
block's clocks launches, so exceptions between clocks do not reach the
models' arcs. The shift models therefore hold arcs from scan_en to
clk_samp and clk_cell that the constraints cut (no hold check between
tclk and the fast clocks), and the chip applies the same exceptions. The
writer also counts the path through the controllers' select flops, which
steer the clock muxes, as a clock tree path, which gave 5.29 to 5.52 ns
for the falling edge of the fast clocks in shift and capture at the slow
corner (run r12).
The views replace every clock tree path with the clock network's own
arrival, as sign-off measures it.

The check of the views compares them with the final database and with the
block's own timing. It fails on any difference, and on any file that it
cannot find or read. ``make test-check-views`` runs it on broken copies of
the views, each of which must fail with its own message.

* The abstract: outline, each pin's edge, layer, rectangle and order along
  its edge, the supply straps, and an obstruction over the whole block on
  every layer that carries wiring up to TopMetal1.
* The pin order: each port's edge, number, layer, centre and size.
* The constraints: the timer's reading of each hand-off SDC equals its
  reading of constraints/fmux.sdc in that mode, and every exception has a
  written reason.
* Each timing model: the insertion of every clock, setup and hold at
  eleven named inputs and clock-to-output at ten named outputs, covering
  every interface, against an OpenSTA session on the same database and
  parasitics with the model's conditions. The tolerance is 2 ps. On run
  r12's views the 744 figures of the nine models agree within 0.1 ps.

11 Software notes
=================

Release 1.1 adds two fields to each channel's CARRIERS register (K_EXT and
EXTENDED) and a P2 reserved-carrier list to the table words, and moves the
continual-pilot list to words 336 to 511. The FMUX interface document,
sections 4.4 and 4.5, gives the fields and the loading rules. A channel is
set up for the modes of the DVB-T2 standard with the values below (SISO).

======== ========== ============ ======= ========= =====================
FFT size K normal   K extended   K_EXT   P2_STEP   Reserved P2 carriers
======== ========== ============ ======= ========= =====================
1K       853        none         0       3         10
2K       1705       none         0       3         18
4K       3409       none         0       3         36
8K       6817       6913         48      3         72
16K      13633      13921        144     3         144
32K      27265      27841        288     6         288
======== ========== ============ ======= ========= =====================

The frame builder must deliver exactly the cells that the mapper takes. A
P2 symbol now takes the standard's cell count (558 cells in 1K and 4472 in
8K, in normal and extended-carrier mode alike), which is fewer than
release 1.0 took, because the reserved carriers and, in extended-carrier
mode, the K_EXT bands at both edges carry no cells. In data symbols only
extended-carrier mode changes the count, because the scattered-pilot
pattern is offset by K_EXT there, which moves the pilots of PP7 and PP8 in
the 8K and 16K modes. A continual pilot on a scattered-pilot carrier now
carries A_SP instead of A_CP.

Tables written for release 1.0 must be rebuilt. S1, S2 and the PN chips are
taken most significant bit first from the standard's hexadecimal tables,
the continual-pilot list is merged, sorted and freed of duplicates and
written from word 336, and the reserved-carrier list is written from word
192. A list shorter than its area ends with a gap of 0, and the word that
holds that gap must be written.

12 Spare cells
==============

The block holds 55 groups of spare cells for metal-only changes, placed
before the standard cells and fixed. They stand on a grid of 11 columns,
in 4 rows over the logic below the macros and one row in the north channel
between the upper macros and the core's edge. Each group holds the cells
below, 8 in all, and 3 tie cells.

================ ======= ===============================================
Cell             Number  Use
================ ======= ===============================================
sg13g2_inv_2     2       inverter
sg13g2_nand2_2   2       two-input NAND
sg13g2_nor2_2    1       two-input NOR
sg13g2_mux2_1    1       two-input multiplexer
sg13g2_dfrbpq_1  2       flop with asynchronous reset
sg13g2_tielo     3       ties for the inputs, 6 loads each at most
================ ======= ===============================================

That is 440 spare cells and 165 tie cells, about 1% of the block's logic
cells. Every input, the flops' D, CLK and RESET_B included, is tied low, so
the flops stay in reset, and every output is open. The cells are named
spare_ROW_COLUMN_N (ROW 0 to 3 or north, N 0 to 7 in the order of the
table), their ties spare_ROW_COLUMN_tie_K and the tie nets
spare_ROW_COLUMN_tied_K. A metal-only change disconnects a spare's inputs
from its tie net and wires them to the logic. The layout check counts
complete, tied groups and fails when the grid is not whole, so a change
that uses spares must say which groups it took.


13 Four-channel level fmux4
===========================

fmux4 is the same block with four channels, eight SRAM macros and 37 scan
chains, top module ``fmux4`` (FMUX specification, section 14). Its ports
are fmux's, with the buses that carry one bit or one sample for each
channel four channels wide, and its views are named views/fmux4_*. The
outline is a 4:3 rectangle of 2752.80 by 2063.88 um around a core of
2672.16 by 2003.40 um. The ports that differ from fmux are listed below.

=============== ===== ==============================================
Port            Width Change
=============== ===== ==============================================
cell_ready      4     channel 3 added
ifft_car_ready  4     channel 3 added
ifft_smp_ready  4     channel 3 added
up_data         128   channel 3 in bits 127:96, I low
scan_in         37    chains 28 to 36 added
scan_out        37    chains 28 to 36 added
=============== ===== ==============================================

ifft_car_chan, ifft_smp_chan and cell_chan keep their two bits, which now
take all four values. Channel 3's registers are the channel block at
0x1C0 to 0x1E8 (FMUX interface document, section 4.1), and the CTRL
register's enable is four bits wide.

The pins lie on the same edges and in the same order as fmux's. The table
below gives their numbers and spans in the placed design of run r16, on
which the final layout keeps them.

======= ======= ========================================================== ==================
Edge    Numbers Ports                                                      Span (um)
======= ======= ========================================================== ==================
South   1-9     clk_samp, clk_cell, tclk, pclk, rst_samp_n, rst_cell_n,    x 45.60-126.24
                presetn, test_mode, scan_en
South   10-45   scan_in[k] and scan_out[k] of chains 0 to 17, in pairs     x 165.12-1135.68
South   46-127  apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata,  x 1172.16-1580.64
                apb_prdata, apb_pready, apb_pslverr, sfn_strobe
South   128-165 scan_in[k] and scan_out[k] of chains 18 to 36, in pairs    x 1617.60-2698.08
East    1-129   up_valid, up_data (channel k in bits 32k+31:32k)           y 34.44-1078.56
North   1-39    ifft_car_valid, ifft_car_chan, ifft_car_data,              x 99.36-1512.96
                ifft_car_ready (above the symbol buffers)
North   40-80   ifft_smp_valid, ifft_smp_first, ifft_smp_p1,               x 1769.76-2661.12
                ifft_smp_chan, ifft_smp_data, ifft_smp_ready (above both
                P1 buffer columns)
West    1-38    cell_valid, cell_first, cell_type, cell_chan, cell_data,   y 44.10-1068.90
                cell_ready
======= ======= ========================================================== ==================

The supply grid, the test scheme, the constraints and the port budgets are
fmux's. The spare cells stand on a grid of 14 columns in 4 rows below the
macros and one row in the north channel, 70 groups and 560 cells.

fmux4 is not signed off. Its clock insertion, power and IR drop, and its
timing views are those of its final layout, which the release note of
release 1.2 gives once signoff has passed on it. At the clock tree stage
of run r16 the worst insertion was 3.407 ns (clk_samp, slow corner, with
the placement estimate), and the IFFT and the upconverter should expect
about 3.3 ns on the same pads until the final figure is known.
