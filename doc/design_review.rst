.. ----------------------------------------------------------------------------
.. design_review.rst      Findings of the plan reviews and their tests
.. ----------------------------------------------------------------------------

======================
FMUX design review
======================

1 Scope
=======

The plan was reviewed twice before design work, by readers who had only the
statement of work and the plan and who worked concrete cases through it. A
third set of findings came from writing the specification. Each finding is
listed with its failing case, its severity, the fix now in the FMUX
specification and the test or run that covers it. A test marked as not yet
run is planned but has not passed on the design.

2 First review
==============

The findings of the first review are listed below.

==== ================================================ ======== ============================================= ==========================
ID   Failing case                                     Severity Fix                                           Test or run
==== ================================================ ======== ============================================= ==========================
R1   One ready bit for all channels: a full channel   serious  One registered ready bit per channel on       bench runs ``workload``
     starved the others and samples were lost while            every bus (interface section 2)               and ``mixed``
     up_valid kept its rhythm
R2   SFN latency left out the wait for the output     serious  First strobe after priming sets the slot;     bench runs ``workload``
     slot (17 cycles); re-phasing at each strobe               later strobes within one cycle are absorbed,  and ``strobe``
     gave intervals of 11 or 13                                others restart (specification section 8.2)
R3   A reset of one domain broke the rings and the    serious  Ring reset as one unit from either reset;      bench runs ``reset_*``
     configuration transfer                                    four-phase handshakes (specification 5, 10)
R4   The controller's mux switched on raw scan_en     serious  Controller drives its own mux select, both    controller acceptance
     and cut a capture pulse                                   clocks low; minimum tester times (9.3)        simulation, RTL and final
                                                                                                             netlist
R5   A closed channel gate stopped table access, and  serious  Gate covers mapper and bias balancer only;    bench run ``table``   
     an access during reset stalled APB                        pslverr during reset (9.4, interface 4.4)
R6   Controllers' own flops near the clock pins gave  serious  Delayed raw-clock branch, counted by the      clock report script,
     1.95 ns of skew                                           skew script (9.3)                             run r08
R7   tclk was both held low and the pclk capture      minor    Third capture-enable flop and one tclk pulse  controller acceptance
     clock                                                     (9.3)                                         simulation, RTL and final
                                                                                                             netlist
R8   A strobe before priming replayed an incomplete   minor    Ignored with a flag until primed (8.2)        bench run ``strobe``  
     P1 buffer
R9   The reference listing rounds, its Table 1        minor    Tables use floor (7.3)                        ``test_tables.py``    
     truncates
R10  Uniform margins gave a die of aspect 1.327       minor    Core margins in the 4:3 ratio (11.4)          floorplan check in CI
R11  The macro row and halos need 2,404 um of core    minor    Outline leaves the halos (11.4)               floorplan check in CI
==== ================================================ ======== ============================================= ==========================

3 Second review
===============

The second review read the plan and the requirements, and ran nothing. Each
case below held for the plan, and the specification was written with its
fix.

==== ================================================ ======== ============================================= ==========================
ID   Failing case                                     Severity Fix                                           Test or run
==== ================================================ ======== ============================================= ==========================
S1   A strobe outside the window restarted output     serious  Idle, every channel discards up to the next    bench run ``strobe``  
     with the old frame's samples, or hung waiting             superframe's first P1 (``ifft_smp_first``),
     for priming behind them                                   primes and starts at the following strobe
                                                               (7.1, 8.2)
S2   After one domain's reset the mapper placed the   serious  ``cell_first`` marks a superframe's first     bench runs ``reset_*``
     next cell on the first carrier, and all later             cell; after any ring reset the mapper
     cells stayed displaced                                    discards up to it (4.1)
S3   The ready rule was not valid/ready, so words     serious  Transfer when valid and ready[chan] are high  every bench run (random
     were lost or taken twice                                  in the same cycle (interface section 2)       ready on all buses)
S4   The first shift pulse after capture could be     serious  Minimum tclk low time after scan_en rises     controller acceptance
     cut while the controller switched back                    (9.3)                                         simulation, RTL and final
                                                                                                             netlist
S5   Asynchronous reset assertion changed SRAM        serious  Reset synchronizers synchronize assertion     bench runs ``reset_*``;
     addresses between edges and disturbed running             too (9.5)                                     crossings check
     logic
S6   presetn during a handshake sent a cleared word   serious  presetn clears only the request; address and  bench runs ``reset_*``
     to another domain                                         data registers hold; 4-cycle drain (9.5)
==== ================================================ ======== ============================================= ==========================

4 Findings during design
========================

The findings below came from the units' own testbenches, the top-level
bench and the first syntheses. Each was fixed at its cause.

==== ================================================ ======== ============================================= ==========================
ID   Failing case                                     Severity Fix                                           Test or run
==== ================================================ ======== ============================================= ==========================
D1   Per-channel P1 rotators and noise multipliers    serious  One arithmetic unit shared by the channels    runs r01 to r04
     made the block 2.4 times the cell estimate                in fixed windows of the slot (section 2)
D2   A flop behind a closed channel gate saw no clock serious  Gates open during reset; noise registers on   bench run ``workload``
     edge in reset, so the noise registers kept their          the ungated clock (9.4)                       (noise samples compared)
     power-up state and sent a constant
D3   The last noise sample before a boundary could    minor    Gain copied with each request in the shared   bench run ``cfgchange``
     use the next superframe's gain                            unit
D4   A strobe error at a boundary also set every      minor    Alignment flag travels with its sample and    bench run ``strobe``
     channel's alignment error                                 is dropped with it (8.1)
D5   A variable part-select written on the left-hand  serious  Decoded FIFO write                            signoff mutants baseline
     side lost FIFO writes in the netlist Yosys                                                              on the Yosys-read RTL
     writes, so mutant runs started from a failing
     design
D6   RTL assertions fired from a random start state   minor    Bench switches assertions on once every reset bench run ``reset_all``
     before any reset had acted                                has acted
D7   The test-mode run wrote registers with scan_en   minor    The run tells stitched chains from the ports; bench run ``scan`` on the
     high, which a netlist with stitched chains turns          with chains it flushes them and compares      RTL and the stitched
     into a shift of every flop                                their images around the capture windows       netlist
D8   A net and an instance of one name (the tree's    minor    Final stage renames such nets                 gatesim on the final
     numbered cells) stopped the final netlist's                                                             netlist
     simulation
==== ================================================ ======== ============================================= ==========================

5 Release 1.1 comparison with DVB-T2
====================================

Release 1.1 compared the carrier mapper's rules with the DVB-T2 transmitter
of GNU Radio (gr-dtv), since the text of the standard's pilot and P1 clauses
was not available (FMUX specification, section 4.6). Every difference found
is listed below with its failing case and its fix. Each is covered by the
conformance test (``make conformance``, tests/conformance) on the model and
on the RTL, and by the model's own tests in tests/test_model.py.

==== ================================================ ======== ============================================= ==========================
ID   Failing case                                     Severity Fix                                           Test or run
==== ================================================ ======== ============================================= ==========================
T1   The reference sequence fed back bit 10 xor bit   serious  Feedback bit 10 xor bit 8, so w(k+11) =       ``make conformance``;
     1 (w(k+11) = w(k) xor w(k+9)) and parted from             w(k) xor w(k+2); first 40 bits recorded       ``test_sequence_heads``
     1 + x^2 + x^11 at w(13), so about half the                (specification 4.3, 4.6)
     pilots from there on had the wrong sign
T2   The P1 PRBS started at 100111001000000 and       serious  Start 011000100111001 in the specification's  ``make conformance``;
     differed from the standard's sequence from                orientation; q(0) to q(29) recorded (4.2,     ``test_sequence_heads``
     q(6) on                                                   4.6)
T3   The P1 differential encoder started at d(-1) =   serious  d(-1) = 0; coded bits 10111010 for S1 = 000   ``make conformance``;
     1 and inverted all 384 P1 carriers (S1 = 000              recorded (4.2, 4.6)                           ``test_p1_coded_bits_for_s1_000``
     gave 01000101, not 10111010)
T4   P2 symbols carried continual pilots and no       serious  P2 symbols hold edge, P2 and reserved         ``make conformance``;
     reserved carriers, and no P2 pilot band in                carriers only; K_EXT bands are P2 pilots in   ``test_p2_symbol_classes_1k``,
     extended mode, so a 1K P2 symbol took 568                 extended mode; reserved-carrier list in       ``test_p2_extended_band_and_reserved_order``
     cells instead of 558, an 8K extended one 136              table words 192 to 335 (4.3, 6)
     too many, and the frame builder's cells fell
     out of step
T5   Carrier k always took w(k), while normal mode    serious  CARRIERS fields K_EXT and EXTENDED; k_ref =   ``make conformance``;
     of 8K, 16K and 32K takes w(k + K_EXT)                     K_EXT in normal mode, 0 in extended mode      ``test_pilot_sign_and_reference_offset``
                                                               (4.3, interface 4.5)
T6   Scattered pilots in extended mode followed k     serious  (k - K_EXT) mod (Dx*Dy) = Dx*(l mod Dy) in    ``make conformance``;
     mod (Dx*Dy), which misplaces them in PP7 and              extended mode (4.3)                           ``test_scattered_pilots_in_extended_mode``
     PP8 of the 8K and 16K modes
T7   A continual pilot on a scattered-pilot carrier   serious  Rule order Edge, SP, CP, Cell in data         ``make conformance``;
     got A_CP (32K PP7 normal, k = 264, l mod 4 = 3)           symbols (4.3)                                 ``test_continual_pilot_on_a_scattered_pilot``
T8   The table bit order was the project's own, so a  serious  S1, S2 and PN loaded MSB first from the       ``make conformance``;
     test on tables that the project invents passed            standard's hexadecimal tables; table words    ``test_loading_rule_of_the_standard_tables``,
     with the order wrong; the continual-pilot                 96, 97 and 106 recorded; lists sorted and     ``test_full_gap_lists_have_no_closing_gap``
     groups need merging and sorting; the                      duplicate-free; 352 continual-pilot entries
     640-entry area was never compared with the                against the largest set of 182 (6, interface
     largest set                                               4.4)
==== ================================================ ======== ============================================= ==========================

6 Release 1.0 findings
======================

A clean build of release 1.0 (commit 5f62f1b) with ``make signoff``, run
as a new user would run it, passed sign-off and left the findings below.
Release 1.1 closes them.

==== ================================================ ======== ============================================= ==========================
ID   Failing case                                     Severity Fix                                           Test or run
==== ================================================ ======== ============================================= ==========================
A1   The release verdict came from hand-started,      serious  ``make release``: every stage from a clean    runs r14 and r15
     interrupted runs on one build folder                      checkout, the project's checks, signoff with
                                                               ``--release`` in a folder of its own, the
                                                               whole DRC deck, worst paths and test-mode
                                                               power beside it, the ``--record`` run after
                                                               a passing release, one summary that fails on
                                                               any failure or missing report
A2   No run record named the worst paths              minor    ``make worst-paths``: three worst setup paths ``make worst-paths``;
                                                               (slow) and hold paths (fast) of each mode,    excerpts in run records
                                                               with start, end, group and limit              r14 and r15
A3   The timing-model sessions reported 370 drivers   minor    They are outputs without a net (r12: the      ``make views``, runs r14
     without parasitics                                        tree's dummy loads). A model session now      and r15
                                                               fails on any driver that has a net and no
                                                               parasitics, and counts the others by cell
                                                               (r14: 819, 379 dummy loads, the rest spare
                                                               cells)
A4   Power and IR drop were measured in func mode     serious  ``make power-modes``: shift (tclk at 25 MHz,  runs r14 and r15
     only                                                      chains toggling) and capture (the             
                                                               controllers' two at-speed pulses) with a
                                                               stated activity, against 3% a rail
A5   The release run leaves the kit's extra DRC       minor    ``make release-deck``: signoff's whole deck   runs r14 and r15
     rules out above 10,000 cells                              beside the release run; the summary records
                                                               its rule count (862)
A6   1_synth.v held 94,033 cells, 41,734 of them      minor    Synthesis maps without the library's          runs r13 to r15;
     buf_1 that the floorplan removed; the README              wire-load models, which took ABC's buffers    placement check
     gave run r04's cell count; the func timing                from 49,733 to 2,304; the README gives the
     report warned of 4 unconstrained endpoints                run of record's counts. The four endpoints
                                                               are the first stages of the synchronizers of
                                                               sfn_strobe and the resets, bounded by
                                                               set_max_delay (constraints, section
                                                               "Asynchronous inputs"); the placement check
                                                               fails on any endpoint that no path search
                                                               finds bounded
==== ================================================ ======== ============================================= ==========================

The 2,304 buffers that ABC still writes into 1_synth.v are removed at the
floorplan; their cause in the mapping script was not found.

7 Review of the four-channel derivative
=======================================

The plan for the derivative fmux4 (FMUX specification, section 14) was read
against the statement of work, the specification, run r15's record and the
project's constraints, flow and checks. The findings below changed the
plan.

==== ================================================ ======== ============================================= ==========================
ID   Failing case                                     Severity Fix                                           Test or run
==== ================================================ ======== ============================================= ==========================
D1   28 chains at four channels hold about 370 flops  serious  Chains planned from fmux4's own flop counts.  floorplan check and shift
     each, over the limit of 300                               The plan's 36 (1, 14, 7, 14) came from        simulation of the placed
                                                               release 1.0's 9,996 flops; release 1.1's      design in CI (both
                                                               RTL has 4,317 scanned clk_cell flops, so      levels); shift simulation
                                                               fmux4 has 37 chains (1, 15, 7, 14) of at      of the final netlist not
                                                               most 288 flops                                yet run
D2   No module fmux4 existed, and a wrapper would     serious  rtl/levels/fmux4.v, written by                CI's flow through global
     prefix every instance path, so the SDC's                  scripts/make_level_top from rtl/fmux.v with   placement at fmux4 (the
     controller cells, the stitcher's match and the            only two defaults changed (CI checks that it  placement check fails on
     macro names would match nothing                           is current); the testbench takes the level    a constraint that matches
                                                               from a header among fmux4's bench files       nothing); signoff's design
                                                                                                             and bench checks at fmux4
D3   A core sized at 52% of the floorplan area ends   serious  Release 1.0's method with half of r15's       layout check at the
     near 55.4%, and the layout check, pin spans               growth: die 2752.80 x 2063.88 um, 50.4% at    floorplan (50.4%, run
     and north sample span held fmux's numbers                 the floorplan; per-level outline, pins and    r16); final layout not yet
                                                               stated figures in every check                 run; clock report at the
                                                                                                             clock tree stage (run r16)
D4   Nothing bounded fmux4's die                      minor    Goal die_area_um2 at most 5,800,000 in the    signoff's goals in the
                                                               locked limits; the derived die is 5,681,449   release run (not yet run)
                                                               um2
D5   A change to a shared flow script could break     serious  Both levels' flows through global placement   CI on every landing;
     fmux unseen                                               in CI side by side; fmux's databases          checksums of fmux's
                                                               compared with run r15's by SHA-256            databases to 4_cts.odb
                                                                                                             (run r16)
==== ================================================ ======== ============================================= ==========================

8 Release 1.1 findings
======================

Run r15 left the findings below, which release 1.2 addresses.

==== ================================================ ======== ============================================= ==========================
ID   Failing case                                     Severity Fix                                           Test or run
==== ================================================ ======== ============================================= ==========================
B1   33,980 excepted endpoints of 77,428 timed, and   minor    FMUX constraints and timing exceptions,       ``make exception-report``
     no document accounted for them                            section 2: each exception with its reason     on r15's build
                                                               and endpoint count in each mode, and no
                                                               clk_samp or clk_cell register-to-register
                                                               path under the port or scan bounds
B2   signoff's 0.96 ns skew against the clock         minor    The figure is the largest spread of mean      ``make skew-breakdown``
     report's 0.449 ns, not broken down                        clock arrivals over all registers, tclk in    on r15's build; fmux4 not
                                                               shift across the four domains; breakdown in   yet run
                                                               FMUX constraints and timing exceptions,
                                                               section 3
B3   The placement repair's 1.1 ns margin was not     minor    Derived from r15's placed-to-routed slack     not yet changed: the flow
     derived                                                   losses: largest loss 1.171 ns at global       keeps 1.1 ns at both
                                                               route, so 1.25 ns (FMUX constraints and       levels until both are
                                                               timing exceptions, section 4)                 rebuilt
B4   ABC writes 2,304 buffers into 1_synth.v          minor    Cause recorded: the stock area script's       ``make abc-buffers``,
                                                               buffering step (877 fanout trees at fmux4)    run r16
                                                               and Yosys's port buffers; the flow has no
                                                               setting to leave it out, and the floorplan
                                                               removes them
B5   The conformance test loaded only the recorded    minor    One RTL run loads the full 32K PP7 lists      ``make conformance`` at
     positions into the RTL                                    (180 and 182 positions) and the 288 32K       both levels;
                                                               reserved carriers and compares every carrier  ``make test-conformance-
                                                               word with the model over whole symbols        bad-load``
B6   Mutant survivors 15 and 22 are caught only by    minor    Not fixed: signoff's bench may not reach      idle check and its two
     the idle check                                            inside the design, and its mutant runs use a  fault cases, at both
                                                               flattened netlist without internal names, so  levels
                                                               no assertion of the bench can see either;
                                                               neither changes a port
==== ================================================ ======== ============================================= ==========================
