.. ----------------------------------------------------------------------------
.. r14_release_target.rst  First run of the release target
.. ----------------------------------------------------------------------------

=================================================
Run r14: first run of the release target
=================================================

1 What was run
==============

Run r14 is ``make release`` on a clean clone of commit 37462c5 in an
empty build folder, with the default four threads and eight for detailed
routing, started once and not touched. It is the first layout of the whole
release 1.1 flow, the setup repair after legalization included, which r13
lacked. It could not be the release itself: the committed timing models
and runs/signoff.csv still held release 1.0's layout, so signoff's rebuilt
and record checks had nothing of release 1.1 to compare with. The timing
models and the record were therefore renewed from r14's build (commit
e8d29e1), and the release run is the next clean ``make release``.

The chain took 2 h 53 min to the GDS: placement was done after 8 minutes,
global routing after 23, detailed routing with its antenna rounds after
1 h 25 min, and the ECO after 2 h 45 min. Signoff's release run, the whole
DRC deck, the worst paths and the test-mode power ran beside each other
after that.

A placement of the same commit in a clone at another path gave a
byte-identical placed database, so the checkout's path, which synthesis
writes into its source attributes, does not reach the layout.

2 Figures
=========

The figures are signoff's on the final layout where it gives them, the ECO
closing check's per corner, and the project's clock report.

================================ ===================== =====================
Figure                           Run r13               Run r14
================================ ===================== =====================
cells in 1_synth.v               46,506                46,500
setup WNS, func, slow            +0.684 ns             +0.869 ns
setup WNS, func, typ / fast      +3.204 / +3.423 ns    +3.220 / +3.433 ns
setup WNS, shift, slow           +3.354 ns             +3.391 ns
setup WNS, shift, typ / fast     +3.914 / +4.020 ns    +3.914 / +4.020 ns
hold WNS, every mode, fast       +0.050 ns             +0.048 ns
hold WNS, every mode, typ / slow +0.100 / +0.159 ns    +0.097 / +0.176 ns
electrical items over limit      0                     0
worst insertion, slow            2.935 ns              2.920 ns (tclk into clk_samp, shift)
clk_samp / clk_cell skew, slow   0.455 / 0.325 ns      0.449 / 0.314 ns
clk_samp / clk_cell skew, fast   -                     0.202 / 0.139 ns
utilization, cells and macros    53.87%                53.81% (limit 54%)
wire length                      3.07 m                3.07 m
power, func, bench workload      55.9 mW               55.5 mW
power, shift / capture           29.3 / 104.0 mW       29.2 / 103.0 mW
worst IR drop, shift / capture   0.055% / 0.217%       0.055% / 0.217% (VSS in capture)
signoff LVS                      1 short               clean
================================ ===================== =====================

The ECO closed on its second pass, after one round that upsized the
buffer before the clock pin of channel 0's symbol-buffer RAM (0.617 ns
slew at the slow corner):

.. code-block:: text

   ECO CHECK func slow 0.8688 0.1765 0 0 1
   ECO CHECK func fast 3.4326 0.0478 0 0 1
   ECO CHECK shift slow 3.3910 0.1764 0 0 1
   ECO CHECK shift fast 4.0203 0.0478 0 0 1
   ECO closed after pass 2 on 5_7_eco_1

The one fanout item is reported only. OpenSTA counts antenna diodes as
fanout, and signoff's electrical check passes.

3 Sign-off
==========

Signoff's release run ended as follows:

.. code-block:: text

   SIGNOFF FAIL fmux (not signed off): 29 passed; failed: rebuilt, record;
   not applicable: lock, frozen, levels
   FAIL  rebuilt      5 of 14 items passed
           fail views/fmux_func_slow.lib: 1545 entries differ from
           build/fmux/views/fmux_func_slow.lib (and the eight other models)
   FAIL  record       15 of 22 items passed
           fail wire_length_um: 3.0695e+06, recorded as 3.0001e+06 (within 6e+04)
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed (590 rules, extra rules left out)

The rebuilt check fails on the nine timing models, which r14's layout
changes from release 1.0's, and the record check on release 1.0's figures.
Both were expected, and both are renewed from this build. The abstract,
the pin order and the three constraint files equal the committed ones.
The lock check had nothing to compare, because the clone stood where the
locked limits are not found. The release run will stand beside them.

The whole DRC deck (``make release-deck``) ran beside it:

.. code-block:: text

   signoff-deck    pass, 862 rules, 0 violations, extra rules run

The release summary gives power and static IR drop in every mode:

.. code-block:: text

   func     55.467 mW, VSS 0.046083 %, VDD 0.033167 % (signoff, bench workload)
   shift    29.20 mW, VDD 0.055 %, VSS 0.050 % (stated activity)
   capture  103.00 mW, VDD 0.090 %, VSS 0.217 % (stated activity)

The project's checks on the final layout passed: scan shift simulation
through 28 chains, TopMetal2 spacing, the views and their check, the
layout check (55 spare groups of 440 cells), the controllers' simulation
on the RTL and on the final netlist, the reset check, the idle check and
the clock report in every mode and corner.

4 Worst paths
=============

The worst-path excerpts (``make worst-paths``) give these paths.

.. code-block:: text

   func and capture, slow, setup
   1  slack +0.869 ns  group clk_cell
      start  g_channel[1].u_mapper.latch_bb_limit[0]$_DFFE_PN0P_/CLK
      end    g_channel[1].u_mapper.u_bias_bal.component[1].value[13]$_DFFE_PN0P_/D
      limit  logic depth, 29 cells, 5.491 ns
   shift, slow, setup
   1  slack +3.391 ns  group path delay
      start  scan_en (port, 12.460 ns after the clock edge)
      end    u_occ_samp.u_sync.sync_meta[0]$_DFF_PN1_/D (max delay 19.110 ns)
      limit  port budget, input at the pin 12.460 ns after the clock edge
   every mode, fast, hold
   1  slack +0.048 ns  group clk_samp (tclk in shift)
      start  g_channel[1].u_sym_buf.read_bin[6]$_DFFE_PN0P_/CLK
      end    g_channel[1].u_sym_buf.u_sram.u_macro/B_ADDR[6]
      limit  hold requirement of RM_IHPSG13_2P_1024x32_c2_bm_bist, 0.306 ns,
             against a 0.439 ns path

The setup paths of the mapper run 29 cells deep from the bias balance's
limit latch, and the hold paths end on the RAM's address pins, whose hold
requirement the delay cells meet with 48 ps to spare.

5 Not checked or left open
==========================

* This run is not the release: its rebuilt and record checks compared
  release 1.0's views and figures.
* The lock check did not run on this clone.
* The ``--record`` run was not started by the target, which renews the
  record only after a passing release run, and the summary stopped at the
  missing record report. The summary target now writes its summary in that
  case too, and the summary excerpt in section 3 was written with it afterwards
  (``make release-summary`` on r14's build, RELEASE FAIL on the rebuilt and
  record checks and the missing record run). The record was written by ``signoff run signoff/fmux.toml --record --only
  bench,size,placement,routing,power,slack,constrained,exceptions`` on
  this build.
