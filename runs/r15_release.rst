.. ----------------------------------------------------------------------------
.. r15_release.rst        Release run of release 1.1
.. ----------------------------------------------------------------------------

=================================================
Run r15: release run of release 1.1
=================================================

1 What was run
==============

Run r15 is ``make release`` on a clean clone of commit 9dfee36 in an empty
build folder, with the default four threads and eight for detailed
routing. The clone stood where signoff finds the locked limits, so its
lock check ran. The run was started once at 06:17 UTC and not touched; the
GDS was written at 09:20 and the release run's verdict at 10:59.

The committed timing models and runs/signoff.csv are those of run r14,
which ran the same flow from commit 37462c5; the commits between the two
change no stage input. Every database from synthesis to the final one
has the same SHA-256 sum as r14's (3_place.odb, 4_cts.odb, 5_1_grt.odb,
5_2_fill.odb, 5_route.odb, 5_6_eco.odb and 6_final.odb were compared). The
GDS and the SPEF differ from r14's only in their time stamps, and the
worst-path, clock and area reports are equal. The figures are therefore
r14's, and so is the layout picture (runs/r15_final.png).

2 Sign-off
==========

Signoff's release run (build/fmux/signoff-release) ended as follows
(excerpt):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      14 of 14 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  electrical   28 of 28 items passed
   PASS  slack        57 of 57 items passed
   PASS  bench        18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  faults       2 of 2 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS fmux: 32 passed; not applicable: frozen, levels

The whole DRC deck (``make release-deck``) ran beside it, and the
``--record`` run after it:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4726 s
   signoff-deck    pass, 862 rules, 0 violations, extra rules run
   record run      SIGNOFF PARTIAL fmux (not signed off): 8 passed; not applicable: record
                   (20 figures were written to runs/signoff.csv, not compared)
   RELEASE PASS    (make release exit status 0, build/fmux/release_summary.txt)

The record run rewrote runs/signoff.csv with the same figures that r14
had recorded, so the committed file is unchanged. Its PARTIAL verdict is
signoff's for a run of only the checks that carry recorded figures.

3 Figures
=========

The figures are signoff's on the final layout where it gives them, the ECO
closing check's per corner, and the project's clock report.

================================ =============================================
Figure                           Run r15
================================ =============================================
cells in 1_synth.v               46,500 (44,194 logic, 7,846 registers)
setup WNS, func and capture      +0.869 slow, +3.220 typ, +3.433 fast (ns)
setup WNS, shift                 +3.391 slow, +3.914 typ, +4.020 fast (ns)
hold WNS, every mode             +0.048 fast, +0.097 typ, +0.176 slow (ns)
electrical items within limits   28 of 28
worst insertion, slow            2.920 ns (tclk into clk_samp, shift)
clk_samp / clk_cell skew, slow   0.449 / 0.314 ns (fast 0.202 / 0.139)
clock-pin slew, typical          78.3 ps
utilization, cells and macros    53.81% (limit 54%)
wire length                      3.07 m
power and IR, func               55.5 mW, VDD 0.033%, VSS 0.046% (workload)
power and IR, shift              29.2 mW, VDD 0.055%, VSS 0.050% (stated)
power and IR, capture            103.0 mW, VDD 0.090%, VSS 0.217% (stated)
================================ =============================================

The ECO closed on its second pass, as in r14:

.. code-block:: text

   ECO CHECK func slow 0.8688 0.1765 0 0 1
   ECO CHECK func fast 3.4326 0.0478 0 0 1
   ECO CHECK shift slow 3.3910 0.1764 0 0 1
   ECO CHECK shift fast 4.0203 0.0478 0 0 1
   ECO closed after pass 2 on 5_7_eco_1

4 Worst paths
=============

The worst-path excerpts (``make worst-paths``) equal r14's:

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

5 The project's checks
======================

The release summary (build/fmux/release_summary.txt) lists the project's
checks on the final layout:

.. code-block:: text

   CLOCK REPORT PASS (capture)
   CLOCK REPORT PASS (func)
   CLOCK REPORT PASS (shift)
   IDLE CHECK PASS: 2 runs, gate and request rules
   OCC NETLIST SIM PASS: patterns 2373, capture pulses 4715, matched pulses 42913, errors 0
   OCC SIM PASS: patterns 2373, capture pulses 4715, matched pulses 28675, errors 0
   SCAN SIM PASS: 28 chains, shifts 360, tclk 40.0 ns
   TM2 SPACING PASS
   XCHECK PASS: output checks 28219, errors 0
   check_layout: pass
   check_views abstract: pass
   check_views fmux_MODE_CORNER.lib: pass (all nine)
   PATHS PASS: 3 setup paths (slow) and 3 hold paths (fast) in each of func, shift, capture
   POWER MODES PASS: shift 29.20 mW, VDD 0.055 %, VSS 0.050 % (limit 3.0 % a rail)
   POWER MODES PASS: capture 103.00 mW, VDD 0.090 %, VSS 0.217 % (limit 3.0 % a rail)
   RELEASE PASS

The two views and paths lines stand for the nine and six lines of the
summary, which read the same.

6 Probe run by hand
===================

The stricter copy of the kit's antenna deck from signoff's closing notes
(``signoff help closing``, section ihp-sg13g2), which shows antenna
violations that the kit's deck passes, was run by hand with KLayout on
r14's GDS, whose layout r15 repeats: 0 markers over every Ant rule, in 26
minutes. It is not part of the release target.

7 Not checked or left open
==========================

* DRC ran with the two SRAM macros as black boxes and without the density
  rules, in the release run and in the whole deck.
* The router does not avoid Via1 to Via4 cuts of different nets at the
  minimum spacing, which the kit's Magic input rules merge (run r13). This
  layout holds none, since signoff's LVS passes.
* Signoff's faults check notes that the project is over 3 GB, so the
  copies in which it applies the fault patches lack 115 built files of
  over 1 MB; both fault cases still failed as they must.
