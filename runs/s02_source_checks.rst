.. ----------------------------------------------------------------------------
.. s02_source_checks.rst  Source checks after the mutant answers
.. ----------------------------------------------------------------------------

=============================================
Run s02: bench, coverage and mutants pass
=============================================

1 What was run
==============

``signoff run signoff/fmux.toml --only lock,design,bench,coverage,mutants``
on commit 834abb3, which adds the bench's answers to the survivors of run
s01 and a test-mode run.

2 Result
========

Every check passed, as listed below.

============ ========== ==================================================
Check        Verdict    Figures
============ ========== ==================================================
lock         pass       2 of 2
design       pass       14 of 14
bench        pass       11 runs, 188 s; SFN latency 4 cycles in every run,
                        sample interval 12 and 12 cycles
coverage     pass       98.4% of lines, 98.9% of branches
mutants      pass       all draw 93.3% (28 of 30, counting two hangs),
                        control draw 100%
============ ========== ==================================================

3 Survivors
===========

Two mutants survive. Mutant 15 holds a channel's clk_samp gate open
whenever the domain is out of reset. Every flop behind the gate has an
asynchronous reset and loads only on an enable that a disabled channel
never raises, and the channel primes again before it is used, so the
mutant changes power only. Mutant 22 lets the shared arithmetic unit take
one request for channel 0 in the cycle after its enable falls. If that
cycle is the channel's request slot and the channel was replaying a P1
symbol, ifft_smp_ready[0] drops for two cycles. No run disables a channel
at that exact phase, so the mutant is listed here as not caught.

4 Known limit
=============

The test-mode run writes registers over APB in shift mode. That works on
the RTL and on the synthesized netlist, which has no chains, but not on a
netlist with stitched chains, where shift mode shifts every flop. Gate-level
simulation of the final netlist will need that run to be held to the
synthesized netlist or adapted.
