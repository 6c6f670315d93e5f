.. ----------------------------------------------------------------------------
.. constraints.rst        FMUX constraints and timing exceptions
.. ----------------------------------------------------------------------------

=======================================
FMUX constraints and timing exceptions
=======================================

1 Constraints
=============

constraints/fmux.sdc holds the constraints of every mode of the FMUX. Sign-off
sets SIGNOFF_MODE to func, shift or capture. The flow's own sessions leave it
unset and get mode flow, which has func's clocks and budgets with test_mode
and scan_en left free, so that repair also sees the test nets. The clocks,
the uncertainty (0.3 ns setup, 0.05 ns hold), the 5% derate and the port
budgets are those of the FMUX specification, sections 9 and 11.2. Case
analysis and disabled arcs set the mode, and timing exceptions relax or cut
the paths that the clocks alone would time wrongly.

Every count below is from run r15, measured by scripts/exception_report.tcl
on the final database with its slow-corner extraction, in one session for
each mode. For a path exception the count is the number of endpoints of the
paths that its -from, -to and -through select, setup and hold together. For
case analysis and a disabled arc it is the number of endpoints that gain a
pair of launch and capture clocks when that one constraint is undone.

2 Mode constraints
==================

The constraints that set the mode are listed below. A dash stands where the
constraint is not set in the mode.

=============================================== ===== ============================================ ====== ====== =======
Constraint                                      Line  Reason                                       func   shift  capture
=============================================== ===== ============================================ ====== ====== =======
set_case_analysis 0 test_mode                   44    functional clocks, reset synchronizers used  7,032  -      -
set_case_analysis 1 test_mode                   46    test clocks, reset synchronizers bypassed    -      7,029  7,029
set_case_analysis 0 scan_en                     52    scan muxes pass functional data              7,828  -      7,829
set_disable_timing A0 to X, fast clock muxes    66    fast controllers on the functional clock     0      -      -
set_disable_timing A1 to X, pclk test mux       67    pclk domain on pclk                          0      -      -
set_disable_timing A1 to X, fast clock muxes    73    controllers hold tclk through the shift      -      25,823 -
set_disable_timing A0 to X, pclk test mux       74    pclk domain on tclk                          -      0      -
set_disable_timing A0 to X, fast clock muxes    81    selected controller on its functional clock  -      -      13,186
set_disable_timing A0 to X, pclk test mux       82    pclk domain on tclk                          -      -      0
=============================================== ===== ============================================ ====== ====== =======

The fast controllers' mux select is the controller's select flop ORed with
the inverse of test_mode, and the pclk test mux takes test_mode itself as
its select. Case analysis of test_mode therefore holds every select in func,
and lines 66 and 67 remove nothing there. They act in mode flow, where
test_mode is free (25,790 and 5,196 endpoints). Lines 74 and 82 remove
nothing in any mode, since test_mode high already holds the pclk test mux
on tclk. They are harmless.

3 Timing exceptions
===================

The timing exceptions are listed below by the section of the SDC that holds
them. The SRAM read multicycles are set once for each of the nine read ports
(the A and B ports of the three symbol buffers and the A port of the three
P1 buffers), 32 capture flops each.

========================================================= ==== =========================================== ===== ====== =======
Exception                                                 Line Reason                                      func  shift  capture
========================================================= ==== =========================================== ===== ====== =======
set_max_delay 9.1146 from sfn_strobe, rst_samp_n          166  no clock at the pin, clk_samp synchronizer  3     3,104  3,104
set_max_delay 10.0 from rst_cell_n                        167  no clock at the pin, clk_cell synchronizer  2     3,157  3,157
set_max_delay 10.0 from presetn                           168  no clock at the pin, pclk synchronizer      2     779    779
set_false_path -hold from the four pins above             169  asynchronous, no hold check                 7     7,040  7,040
set_max_delay 19.1146 from scan_en to clk_samp, clk_cell  182  scan_en into the controllers' synchronizers 0     2      0
set_max_delay 19.1146 from scan_in to clk_samp, clk_cell  190  chain heads, crossing from the tester       22    0      22
set_max_delay 19.1146 from clk_samp, clk_cell to scan_out 191  chain tails, crossing to the tester         22    0      22
set_max_delay 9.1146 from clk_samp to clk_cell            202  synchronizer or held data                   31    0      30
set_max_delay 9.1146 from clk_cell to clk_samp            203  synchronizer or held data                   31    0      30
set_max_delay 9.1146 from pclk, tclk to clk_samp          204  synchronizer or held data                   283   2      283
set_max_delay 9.1146 from clk_samp to pclk, tclk          205  synchronizer or held data                   27    1      26
set_max_delay 10.0 from pclk, tclk to clk_cell            206  synchronizer or held data                   569   2      569
set_max_delay 10.0 from clk_cell to pclk, tclk            207  synchronizer or held data                   55    1      54
set_false_path -hold from clk_samp to the others          208  asynchronous clocks, no hold check          58    1      56
set_false_path -hold from clk_cell to the others          209  asynchronous clocks, no hold check          86    1      84
set_false_path -hold from pclk, tclk to the fast clocks   210  asynchronous clocks, no hold check          852   4      852
set_multicycle_path -setup 2, SRAM read ports             228  read captured two cycles after the edge     288   288    288
set_multicycle_path -hold 1, SRAM read ports              229  hold kept at the launch edge                288   288    288
Sum over the exception calls                                                                               2,626 14,670 16,684
========================================================= ==== =========================================== ===== ====== =======

In shift and capture the reset synchronizers are bypassed, so the reset
pins reach the reset input of every flop of their domain, which the bounds
of lines 166 to 169 then time. In shift every register takes tclk, so the
crossing bounds meet only the controllers' own flops, which stay on the
functional clocks. scan_en is held low by case analysis in func and capture,
so line 182 acts only in shift. In capture the crossing bounds stand in for
the cross-domain paths, which carry no capture because each pattern pulses
one domain (FMUX specification, section 9.3).

4 Excepted endpoints of run r15
===============================

The sums of the table of section 3 for run r15 are 2,626 + 14,670 + 16,684 =
33,980 endpoints, the figure that runs/signoff.csv holds for r15
(excepted_endpoints). The table gives one count for each exception and each
mode, so an endpoint under a bound and under its hold false path counts
twice. The sum is therefore not a share of the 77,428 endpoints timed in the
three modes (timed_endpoints in runs/signoff.csv). The table below gives
both counts for each mode.

========= ================ ============================== =================
Mode      Timed endpoints  Endpoints under an exception   Sum over the calls
========= ================ ============================== =================
func      23,201           1,291                          2,626
shift     31,028           7,334                          14,670
capture   23,199           8,320                          16,684
All       77,428           16,945                         33,980
========= ================ ============================== =================

A timed endpoint has a setup path in the mode. The sum over the calls
exceeds the endpoints under an exception for three reasons. Each bound of
an asynchronous input or a crossing has a hold false path that selects the
same endpoints. The setup and hold multicycles of each SRAM read port select
the same 32 flops, so the 288 read flops count twice in every mode. A few
endpoints also lie under two different bounds. Of the 77,428 pairs of mode
and timed endpoint, 16,945 (21.9%) lie under at least one path exception,
and in func 1,291 endpoints (5.6%) do.

5 Register paths under the port bounds
======================================

No register-to-register path of clk_samp or clk_cell falls under the bounds
of the asynchronous inputs and the scan ports (lines 166 to 191). Each of
these bounds names a port in its -from or -to, so the timer applies it only
to paths that start or end at that port. scripts/exception_report.tcl shows
it for the database. In every mode it takes every setup and hold path that
each bound of the SDC section "Asynchronous inputs" selects, and it fails
when one starts and ends at a register. In run r15 none of the 7 bounds
selects such a path in any mode. tests/timing/reset_bound_to_flops.sdc, a
reset bound written to the flops' reset pins, makes the check fail.

Register paths between clocks do fall under the crossing bounds of lines
202 to 210 by intent, for instance 31 ring-pointer and ring-reset
synchronizer flops each way between clk_samp and clk_cell in func. Within
clk_samp and clk_cell only the SRAM read multicycles change a path, from a
macro's clock pin to its 32 read-data flops.

6 Spread of clock arrivals
==========================

The mean arrival of a register is taken midway between the early and the
late latency at its clock pin. SRAM clock pins and clock gates are left out.
For each clock in each mode and corner the spread is the latest mean arrival
less the earliest. The largest spread of run r15 is 0.9585 ns, for tclk in
shift at the slow corner, which is the clock_skew_ns that signoff gave for
run r15.

This spread is not the skew of the FMUX specification, section 11.3. That
limit of 0.6 ns applies within each fast domain, and the project's clock
report measures it on the late arrivals of every sink of the domain, SRAM
clock pins included.

The largest spread of each mode at the slow corner is listed below, with
the spread of the late arrivals of the same registers. For clk_samp in func
that is the clock report's 0.449 ns, which the SRAM clock pins do not widen.

========= ========= ========= ============ ============
Mode      Clock     Registers Spread, mean Spread, late
========= ========= ========= ============ ============
func      clk_samp  3,111     0.4276 ns    0.4490 ns
shift     tclk      7,820     0.9585 ns    1.0065 ns
capture   tclk      1,473     0.8231 ns    0.8642 ns
========= ========= ========= ============ ============

In shift every register of the four domains takes tclk through its domain's
clock mux, so the spread of 0.9585 ns lies between domains, whose trees are
each balanced to their own insertion. The latest register is in the
clk_samp domain and the earliest in the pclk domain. Their two clock paths
part after the tclk input buffer. The figure breaks down as follows.

============================================================================== =========
Term                                                                           ns
============================================================================== =========
late latency of u_samp_path.u_smp_in.channel[0].storage[198] (clk_samp domain)  2.91986
early latency of u_regs.channel[1].hold_frame_len[2] (pclk domain)             -1.73104
latency difference, late against early                                          1.18882
derate at the latest register, late latency less mean (5% OCV)                 -0.13916
derate at the earliest register, mean less early latency (5% OCV)              -0.09117
common path credit (CRPR), none in a spread of arrivals                         0
clock uncertainty, none in a spread of arrivals                                 0
spread of the mean arrivals                                                     0.95849
============================================================================== =========

The latency difference of 1.1888 ns is what the timer's report_clock_latency
gives as tclk's skew at the slow corner. A check between the two registers
would take a common path credit of 0.0139 ns, the derate on the input buffer
that they share. The timer's report_clock_skew gives a setup skew of 2.758 ns
for tclk, from the pclk test gate's pulse_done flop (2.777 ns) to the gate's
own clock pin (0.305 ns) with 0.300 ns of uncertainty and 0.014 ns of credit.
That is a clock-gating check at the root of the branch. In func its worst
pair for clk_samp is of the same kind (2.510 ns). Every tclk path of shift is
timed on these arrivals, so the spread is already in the setup and hold
results of shift.

7 Placement repair margin
=========================

After legalization, flow/detail_place.tcl repairs setup on the placement
estimate with a margin of 1.1 ns. Its comment gives the placed slack that
ABC's wire-load sizing left in run r12 (1.06 ns) as the basis. No run record
holds that figure. The records give placed slack only for runs r05 and r06,
as WNS, which changed by -0.28 to +0.27 ns to the final layout (run r07 on
r05's placement, and run r08), and no record gives slack at global route.

The slack of each endpoint was therefore followed through the stages of run
r15 (func, slow corner), for the 195 flop endpoints of clk_samp and clk_cell
with less than 2 ns at placement. They are the bias balancer of channel 1,
the scheduler, the shared arithmetic, the P1 builder of channel 0 and the
carrier output. The losses from the placed slack are listed below.

============ ======== ================================= ========== ================= ================
Stage        Database Parasitics and clocks             Worst (ns) Largest loss (ns) Median loss (ns)
============ ======== ================================= ========== ================= ================
placement    3_place  placement estimate, ideal clocks  +1.137     -                 -
clock tree   4_cts    placement estimate, propagated    +0.994     0.177             0.081
global route 5_1_grt  global-route estimate, propagated +0.147     1.171             0.714
routing      5_route  extraction, propagated            +0.869     0.448             0.149
sign-off     6_final  extraction, propagated            +0.869     0.344             0.043
============ ======== ================================= ========== ================= ================

The global-route estimate reads these paths worst, and the extraction gives
a median of 0.560 ns back. Setup repair at global route is slow, and it acts
below its own margin of 0.05 ns. The placement margin M must therefore
bring a path to global route with at least 0.05 ns left after its loss L:

    M = L + 0.05 ns = 1.171 + 0.05 = 1.22 ns, rounded up to 1.25 ns.

The sign-off database alone would ask for 0.35 ns, the largest loss of the
last row. The margin of 1.1 ns held in run r15 because the only endpoint
that the repair found below it, u_samp_path.u_arith.product_0[32] (+0.709 ns),
lost 0.990 ns between placement (+1.137 ns) and global route (+0.147 ns),
which 1.1 ns covers. A bias balancer path with its family's largest loss
would reach global route at -0.07 ns from a placed slack of 1.1 ns. The
largest loss grows slowly with the set of endpoints. It is 1.036 ns below
1.25 ns of placed slack, 1.102 ns below 1.5 ns and 1.267 ns below 2.5 ns.

The margin should therefore be 1.25 ns. The placement stage was repeated at
1.25 ns on the global placement of run r15 as a trial, not carried on to
routing. It repaired 8 endpoints with 11 resized cells and 5 buffers
(27 um2), lifted the seven bias balancer endpoints to the margin and left
product_0[32] at +1.151 ns, with the warning RSZ-0062 that not every
endpoint was repaired. At 1.5 ns the same path stopped at +1.310 ns, because
the repair's sizing and buffering reach no further.

The flow still uses 1.1 ns at both levels. The change to 1.25 ns stays open
until both levels are rebuilt with it, and fmux4 is then checked against
the same losses measured on its own first global route.

8 Scripts
=========

Both scripts run in openroad from the project's root, with FMUX_LEVEL
(default fmux) and FMUX_BUILD (default build/LEVEL). They read the final
database and its extraction from the build folder and time each mode in an
openroad session of its own. The reports, and a log of each session, are
written into the build folder's reports, or into FMUX_REPORTS. FMUX_ODB,
FMUX_SPEF and FMUX_SDC name other inputs. FMUX_EXCEPTION_MODES and
FMUX_SKEW_MODES restrict the modes, and the last line of the report is then
PARTIAL in place of PASS or DONE. The exception report prints its sums over
the three sign-off modes and judges none of them. The skew breakdown prints
the spread of every clock, mode and corner and the terms of the largest
spread of each mode, and judges no figure either.

The reports and the failures of each script are listed below.

============================ ================================ ===============================================
Script                       Report                           Fails on
============================ ================================ ===============================================
scripts/exception_report.tcl reports/exceptions.txt,          a path exception that matches no endpoint in
                             sections 2 to 5                  any mode timed, an exception without a
                                                              written reason (a comment of three words or
                                                              more above it or its block), a bound of the
                                                              SDC section "Asynchronous inputs" on a
                                                              register-to-register path, an SDC without
                                                              that section
scripts/skew_breakdown.tcl   reports/skew_breakdown.txt,      a corner's extraction missing
                             section 6
============================ ================================ ===============================================

Both scripts also fail on a missing database, extraction or SDC, a database
whose top module is not the level, a session that does not finish, and a
report of the timer or of a session that they cannot read.

tests/timing/run.sh takes a build folder in FMUX_BUILD and writes into its
timing_cases folder, or into TIMING_CASES. It runs the cases listed below
with plain openroad. Each bad case must end with a non-zero status and its
message, and the committed SDC must pass both scripts.

===================== ==================== ============================================ ====================================
Case                  Script               Input                                        Expected
===================== ==================== ============================================ ====================================
reset_bound_to_flops  exception report     a reset bound on the flops' reset pins       bounds register-to-register endpoints
unmatched_bound       exception report     a crossing bound that no path takes          matches no endpoint in any mode
unexplained_exception exception report     a hold false path without a comment          has no written reason
no_port_section       exception report     the SDC with its section title changed       no exception in the SDC section
exception_wrong_level exception report     fmux's database given as fmux4's             not the level's fmux4
exception_no_database exception report     a build folder without a database            no file
skew_wrong_level      skew breakdown       fmux's database given as fmux4's             not the level's fmux4
skew_no_database      skew breakdown       a build folder without a database            no file
skew_no_fast_corner   skew breakdown       an extraction without its fast-corner copy   no parasitics
exception_good        exception report     constraints/fmux.sdc, every mode             EXCEPTION REPORT PASS
skew_good             skew breakdown       constraints/fmux.sdc, every mode             SKEW BREAKDOWN DONE
===================== ==================== ============================================ ====================================

The bad cases of the exception report time func alone. The script then
also lists exceptions of the other modes as matching nothing, and the case
looks only for its own message.

9 Not checked
=============

* The counts are taken at the slow corner alone. A path that exists only at
  another corner is not counted.
* The register-to-register statement of section 5 holds for the modes
  timed, which are all four unless FMUX_EXCEPTION_MODES leaves some out.
* A timer report that the skew breakdown cannot read is not provoked by any
  case.
* The losses of section 7 were measured with one timing session for each
  stage database of run r15. That measurement is not a committed script.
* The margin of 1.25 ns has not been through a whole run, and the flow
  still uses 1.1 ns at both levels.
* Mode flow is measured on the final database, not on the databases of the
  stages that use it.
* fmux4 has not been measured.
