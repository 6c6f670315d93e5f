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
