.. ----------------------------------------------------------------------------
.. s01_source_checks.rst  Sign-off checks of the sources
.. ----------------------------------------------------------------------------

=========================================
Run s01: bench, coverage and mutants
=========================================

1 What was run
==============

signoff's source checks were run on commit 9cadb98, each with its own
output folder: ``--only lock,design,bench``, ``--only coverage`` and
``--only mutants``. The RTL, bench and cases are those of that commit.

2 Result
========

The results are listed below.

============ ========== ==================================================
Check        Verdict    Figures
============ ========== ==================================================
lock         pass       2 of 2
design       pass       14 of 14
bench        pass       10 runs, 166 s; SFN latency 4 cycles in every run,
                        sample interval 12 and 12 cycles
coverage     pass       97.6% of lines, 97.9% of branches
mutants      fail       all draw 19 of 30 caught (26 needed), control draw
                        17 of 20 (14 needed)
============ ========== ==================================================

signoff's summary of the bench check:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 166 s
   figures: bench_sample_interval_min_cycles=12 bench_sample_interval_max_cycles=12
            bench_sfn_latency_cycles=4

3 Survivors
===========

The surviving mutants of the all draw fall into three groups. Four lie in
the clock controllers and the pclk test gate, which only test mode
exercises, while every bench run is in func mode. Five show only in
configurations no case used: a CFG_LOAD written while a load is busy, an
FEF_LEN of 0 with FEF parts enabled, five or more T2 frames in a
superframe, a read-back of every configuration register, and traffic after
a reset from a random start. Two change only which clock edges a gated
channel's flops see (the gate held open out of reset, and a request of the
shared arithmetic unit for a disabled channel). The first two groups get
better tests; mutants stay listed in signoff/pending until the draw passes.

An earlier attempt on commit 1da6849 could not start: with no mutant on,
the Yosys-read RTL lost every sample-FIFO write except the first, so the
second body sample of each channel read 0. The cause was a variable
part-select on the left-hand side of the FIFO write, which the netlist
written by Yosys simulated differently from the RTL. Commit 9cadb98
decodes the write instead, and the baseline passes.
