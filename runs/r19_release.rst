.. ----------------------------------------------------------------------------
.. r19_release.rst        Release run of release 1.2 (fmux)
.. ----------------------------------------------------------------------------

=================================================
Run r19: release run of release 1.2, fmux
=================================================

1 What was run
==============

Run r19 is ``make release`` of fmux on a clean clone of commit ace8cb9 in
an empty build folder, with the default four threads and eight for
detailed routing. The clone stood where signoff finds the locked limits,
so its lock check ran. The run was started once at 07:10 UTC and not
touched; the GDS was written at 08:55 and the release summary at 11:26.

The committed timing models (commit cd993ca) and runs/signoff.csv (commit
ae63753) are those of run r18, the development build of the same RTL
(21175c0) and flow (8d0170b). Every database from 1_synth.odb to
6_final.odb has the SHA-256 sum of r18's (all 22 stage databases were
compared). The synthesized netlist differs only in its source path
attributes. The figures are therefore r18's; runs/r19_final.png is
this run's picture.

2 Sign-off
==========

Signoff's release run (build/fmux/signoff-release), excerpt:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      14 of 14 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  slack        57 of 57 items passed
   PASS  electrical   28 of 28 items passed
   PASS  bench        18 of 18 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       2 of 2 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS fmux: 32 passed; not applicable: frozen, levels

The whole DRC deck ran beside it (862 rules, 0 violations, 2534 s), and
the ``--record`` run after it wrote the same figures into runs/signoff.csv,
which is unchanged. The release summary ends ``RELEASE PASS``.

3 Figures
=========

================================ =============================================
Figure                           Run r19
================================ =============================================
cells in 1_synth.v               46,513 (44,189 logic, 7,848 registers)
setup WNS, func and capture      +0.319 slow, +2.985 typ, +3.260 fast (ns)
setup WNS, shift                 +3.267 slow, +3.920 typ, +4.023 fast (ns)
hold WNS, func and capture       +0.051 fast, +0.111 typ, +0.186 slow (ns)
hold WNS, shift                  +0.047 fast, +0.074 typ, +0.132 slow (ns)
electrical items within limits   28 of 28
clock-pin slew, typical          103.7 ps
utilization, cells and macros    53.71%
wire length                      3.06 m
power and IR, func               53.3 mW, worst rail 0.047% (workload)
power and IR, shift              28.6 mW, VDD 0.036%, VSS 0.032% (stated)
power and IR, capture            101.0 mW, VDD 0.133%, VSS 0.121% (stated)
================================ =============================================

The ECO closed after its first pass on 5_6_eco, as in r18. Worst paths
(``make worst-paths``):

.. code-block:: text

   func and capture, slow, setup: +0.319 ns, clk_samp,
      g_channel[2].u_sym_buf.ring_rst_samp to u_car_out.ifft_car_data[1],
      limit wire, 2455 um with 7 repeaters
   shift, slow, setup: scan_en port budget to u_occ_cell.u_sync.sync_meta[0]
   func and capture, fast, hold: +0.051 ns, hold requirement 0.367 ns of
      g_channel[1].u_sym_buf.u_sram.u_macro/A_DIN[15]

4 The project's checks
======================

From build/fmux/release_summary.txt: CLOCK REPORT PASS in func, shift and
capture; IDLE CHECK PASS (2 runs); OCC SIM PASS and OCC NETLIST SIM PASS
(2373 patterns, 0 errors); SCAN SIM PASS (28 chains); TM2 SPACING PASS;
XCHECK PASS (28268 output checks, 0 errors); check_layout pass;
check_views abstract and all nine models pass; PATHS PASS in six
sessions; POWER MODES PASS in shift and capture; RELEASE PASS.

5 Not checked or left open
==========================

* DRC ran with the two SRAM macros as black boxes and without the density
  rules, in the release run and in the whole deck.
* The stricter antenna deck of signoff's closing notes was not run on this
  GDS.
* fmux4 was not part of this run; its layout status is the README's.
