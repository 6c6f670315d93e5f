.. ----------------------------------------------------------------------------
.. interface.rst          FMUX ports, registers and reset behaviour
.. ----------------------------------------------------------------------------

=====================
FMUX interface
=====================

1 Ports
=======

The ports are listed below by edge. C is the parameter CHANNELS (3 in
fmux, 4 in fmux4) and N the number of scan chains (28 in fmux, 37 in
fmux4). A word whose channel field is C or more has no ready bit and is
never taken.

=================== ===== ======= ======== ===================================================
Port                Dir   Width   Clock    Function
=================== ===== ======= ======== ===================================================
cell_valid          in    1       clk_cell a cell is offered
cell_ready          out   C       clk_cell channel k can take a cell
cell_chan           in    2       clk_cell channel of the cell
cell_type           in    2       clk_cell 0 data, 1 L1, 2 dummy, 3 bias balancing
cell_first          in    1       clk_cell first cell of a superframe
cell_data           in    28      clk_cell I 13:0, Q 27:14
ifft_car_valid      out   1       clk_samp a carrier word is offered
ifft_car_ready      in    C       clk_samp the IFFT can take a word of channel k
ifft_car_chan       out   2       clk_samp channel of the word
ifft_car_data       out   32      clk_samp carrier word
ifft_smp_valid      in    1       clk_samp a sample is offered
ifft_smp_ready      out   C       clk_samp channel k can take a sample
ifft_smp_chan       in    2       clk_samp channel of the sample
ifft_smp_p1         in    1       clk_samp the sample belongs to a P1 symbol
ifft_smp_first      in    1       clk_samp first sample of a superframe's first P1
ifft_smp_data       in    32      clk_samp I 15:0, Q 31:16
up_valid            out   1       clk_samp one cycle in 12 while running
up_data             out   32 C    clk_samp channel k in bits 32k+31:32k, I low
apb_psel            in    1       pclk     APB
apb_penable         in    1       pclk     APB
apb_pwrite          in    1       pclk     APB
apb_paddr           in    12      pclk     APB byte address
apb_pwdata          in    32      pclk     APB
apb_prdata          out   32      pclk     APB
apb_pready          out   1       pclk     APB
apb_pslverr         out   1       pclk     APB
sfn_strobe          in    1       none     superframe strobe, asynchronous
clk_samp            in    1       -        109.714 MHz sample clock
clk_cell            in    1       -        100 MHz cell clock
pclk                in    1       -        25 MHz APB clock
tclk                in    1       -        25 MHz test clock
rst_samp_n          in    1       -        clk_samp domain reset, active low
rst_cell_n          in    1       -        clk_cell domain reset, active low
presetn             in    1       -        pclk domain reset, active low
test_mode           in    1       static   test mode
scan_en             in    1       tclk     scan enable
scan_in             in    N       tclk     chain inputs
scan_out            out   N       tclk     chain outputs
=================== ===== ======= ======== ===================================================

The port budgets are the specification's: inputs on the west edge
4.5 ns after clk_cell, north outputs 4.1 ns and inputs 3.6 ns, east outputs
5.0 ns and APB 16 ns each way. cell_ready must be valid 4.5 ns after
clk_cell. Test ports are timed on tclk with 10 ns each way.

2 Valid/ready buses
===================

The west, north carrier and north sample buses use the same rule. A word of
channel k is transferred in a cycle in which valid and ready[k] are both
high. Ready is a register output at its source. A source keeps a word that
was not taken and may offer another channel's word meanwhile. A receiver
accepts only a word whose ready bit is high, so a channel that is full or
idle never blocks another.

The block lowers cell_ready[k] while channel k is disabled, while the
clk_cell domain is in reset and while the channel's cell FIFO is full. It
lowers ifft_smp_ready[k] while the clk_samp domain is in reset and while
the channel's sample FIFO is full, and for two cycles around each read of
the channel's P1 buffer, which keeps bus writes off the buffer's read
cycles. A P1 sample does not use FIFO space. A disabled or out-of-step
channel keeps its ready bit and discards what it takes, except the samples
that the FMUX specification, sections 7.1 and 8.1, names. The block offers
a carrier word of channel k only when the ring holds one. Disabling a
channel does not clear its ring, so the words already in it are still
offered.

A ring that is full stalls the mapper and then the west port. A ring that is
empty simply offers nothing.

The east port has no ready. up_valid is high for one cycle in every 12 while
the scheduler runs, and all channels' samples are valid in that cycle. A
disabled or out-of-step channel sends 0, apart from the noise that follows
a failed P1 check or a cut schedule (FMUX specification, section 8.1).

3 SFN strobe
============

The scheduler acts on a rising edge of sfn_strobe, which must be high for
at least 2 clk_samp cycles. The outcomes are as follows.

========================================== ==================================================
Case                                       Outcome
========================================== ==================================================
first strobe after all enabled primed      superframe starts, first P1 sample within 12 cycles
strobe within one cycle of the boundary    absorbed, slot unchanged
strobe earlier or later than that          strobe error, output stops, every channel realigns
second strobe soon after the first         as a strobe outside the window
strobe before priming                      ignored, early-strobe flag set
no strobe at the boundary                  none, the scheduler keeps its count
strobe already high when rst_samp_n ends   no edge, ignored until it falls and rises again
========================================== ==================================================

4 Registers
===========

The APB slave adds wait states only on TABLE_DATA, CFG_LOAD and ERROR, and
on an access that starts while the APB logic leaves reset (section 5).
Addresses are byte addresses of 32-bit words. A read of an unmapped address
returns 0 and a write to one is ignored, both without error.

4.1 Register map
----------------

============ ============= ==== ===============================================
Address      Name          Type Fields
============ ============= ==== ===============================================
0x000        ID            RO   0x464D5558
0x004        CTRL          RW   [C-1:0] channel enable
0x008        SF_PERIOD     RW   [29:0] samples in a superframe
0x00C        CFG_LOAD      RW   write [0] = 1 loads every shadow; read [0] busy
0x010        STATUS        RO   see 4.2
0x014        ERROR         W1C  see 4.3
0x100+0x40k  CARRIERS      RW   [14:0] K, [24:16] K_EXT, [28] EXTENDED (see 4.5)
0x104+0x40k  PILOTS        RW   [4:0] Dx, [12:8] Dy, [19:16] P2_STEP
0x108+0x40k  SYMBOLS       RW   [4:0] n_p2, [27:16] n_data
0x10C+0x40k  FRAMES        RW   [7:0] N_T2, [15:8] FEF_INTERVAL
0x110+0x40k  FRAME_LEN     RW   [21:0] samples of a T2 frame after its P1, at least 8
0x114+0x40k  FEF_LEN       RW   [21:0] samples of an FEF part
0x118+0x40k  AMP_SP_CP     RW   [13:0] A_SP, [29:16] A_CP
0x11C+0x40k  AMP_P2_P1     RW   [13:0] A_P2, [29:16] A_P1
0x120+0x40k  BALANCE       RW   [12:0] BB_LIMIT, [31:16] NOISE_GAIN (unsigned)
0x124+0x40k  TABLE_ADDR    RW   [8:0] table word address
0x128+0x40k  TABLE_DATA    RW   table word at TABLE_ADDR; TABLE_ADDR then increments
============ ============= ==== ===============================================

Channel blocks exist for channels 0 to C-1. The block of a channel C or
higher is unmapped, and every per-channel field of STATUS and ERROR reads 0
for such a channel. Addresses whose two low bits are not 0 are unmapped
too. Every RW register resets to 0. Bits outside the listed fields read 0
and ignore writes.

The lower limit of FRAME_LEN is the depth of the sample FIFO, because a
channel primes only on a full FIFO of body samples of the superframe that
starts. With a shorter frame body the next P1 can also start to be written
while the current one is sent.

CTRL, SF_PERIOD and the channel registers from CARRIERS to BALANCE are
configuration registers. Software writes them, then writes CFG_LOAD. The
load copies them into holding registers and from there into their shadows
in clk_cell and clk_samp, by a four-phase handshake for each domain, and
CFG_LOAD reads busy until both handshakes are idle again. The write to
CFG_LOAD completes at once unless a load is still busy, in which case it
waits for it. A write to a configuration register while busy changes the
register and goes with the next load. A load cut by a reset of a fast
domain sets ERROR bit 2, and the other domain still loads.

Enable bits act at once in the target domains. The other fields are
latched by the mapper and the scheduler at the start of the next
superframe. The mapper latches at its own superframe start, which comes
ahead of the scheduler's boundary, so a change of n_p2, n_data, N_T2 or
FRAME_LEN while the channel runs can set alignment errors for up to two
superframes. To avoid them, the channel is disabled before such a change.

4.2 STATUS
----------

===== ======================================================
Bits  Meaning
===== ======================================================
0     clk_cell domain in reset
1     clk_samp domain in reset
3:2   scheduler: 0 idle or priming, 1 every enabled channel primed and waiting for the strobe, 2 running
7:4   channel primed
11:8  mapper running (past its first superframe start)
12    configuration load busy
===== ======================================================

With no channel enabled, bits 3:2 read 1, and a strobe then starts the
scheduler with every channel sending 0.

4.3 ERROR
---------

Each bit is set by its event in its own domain and cleared by writing 1.
The write completes once the cleared value is visible to reads.

===== ========== ==================================================
Bits  Domain     Event
===== ========== ==================================================
0     clk_samp   strobe outside the window while running
1     clk_samp   strobe before every enabled channel was primed
2     pclk       configuration load abandoned by a reset
7:4   clk_samp   channel underflow (FIFO empty or P1 late)
11:8  clk_samp   channel sample alignment
15:12 clk_cell   channel cell alignment
===== ========== ==================================================

4.4 Table access
----------------

A TABLE_DATA access is carried to clk_cell by a four-phase handshake and
holds apb_pready low until it is done. It takes port A in the first free
cycle, ahead of the mapper, which waits one cycle. Tables should be written
while the channel is disabled. A write while the channel runs is performed,
and the mapper sees the old or the new word depending on the order, which is
free. TABLE_ADDR increments after every TABLE_DATA access that ends
without apb_pslverr, and wraps from 511 to 0.

An access to TABLE_DATA, or a write to CFG_LOAD, while STATUS shows a
target domain in reset ends at once with apb_pslverr and changes nothing. A
TABLE_DATA access that rst_cell_n cuts while it waits for clk_cell also
ends with apb_pslverr, so TABLE_ADDR keeps its value, but a cut write may
already have been performed. STATUS shows a fast domain in reset for about
two fast and three pclk cycles after its reset ends, so the first access
after a reset is one made after STATUS has cleared.

The 512 table words hold the P1 carrier gaps (words 0 to 95), the S1 and S2
patterns (96 to 105), the PN chips (106 to 191), the P2 reserved-carrier
gaps (192 to 335) and the continual-pilot gaps (336 to 511), coded as the
FMUX specification, section 6, states. Software loads them as follows.

* S1, S2 and the PN chips come from the hexadecimal tables of the DVB-T2
  standard, most significant bit of each byte first. The first PN byte 0x4D
  gives chips 0, 1, 0, 0, 1, 1, 0, 1, and S1 pattern 000 gives word 96 =
  0x2E84E248 and word 97 = 0xDE7412B8.
* Each gap list holds rising positions, sorted and free of duplicates, and
  ends with a gap of 0 unless it fills its area (288 reserved carriers, 352
  continual pilots). The word that holds the closing gap of 0 must be
  written too.
* The continual-pilot list of a mode is the union of the standard's
  continual-pilot groups for its FFT size and pilot pattern, reduced to that
  FFT size. The groups can repeat or interleave, so software merges and
  sorts them. In extended-carrier mode the list holds the same positions as
  in normal mode, not shifted, plus the extra positions of that mode.
* The P2 reserved-carrier list is the standard's set for the FFT size. In
  extended-carrier mode each position is increased by K_EXT.

4.5 Carrier configuration
-------------------------

The CARRIERS register sets the carrier count and the carrier mode of a
channel. Its fields are listed below.

======= ========= ===========================================================
Bits    Field     Meaning
======= ========= ===========================================================
14:0    K         carriers of a P2 or data symbol, the extended count in
                  extended-carrier mode (6913, 13921, 27841)
24:16   K_EXT     carriers that extended-carrier mode adds on each side: 48,
                  144 or 288 in the 8K, 16K and 32K modes, 0 in the others
28      EXTENDED  1 selects extended-carrier mode
======= ========= ===========================================================

K_EXT must hold its value for the FFT size in normal-carrier mode too,
because the reference sequence of a normal-mode symbol starts K_EXT chips
in. With EXTENDED = 1 it also sets the P2 pilot bands at both edges and the
offset of the scattered-pilot pattern. The mapper applies the rules of the
FMUX specification, section 4.3, with whatever value is written, provided
that K is at least 2 x K_EXT, which every T2 mode meets. K_EXT and
EXTENDED are configuration fields, loaded by CFG_LOAD and latched at the
start of a superframe like the others.

5 Resets
========

Each reset must be held low for at least 500 ns with all clocks running.
What a reset of one domain alone does is listed below.

=========== ===================================================================
Reset       Effect
=========== ===================================================================
rst_cell_n  Cell FIFOs, mappers and bias sums clear, and cell_ready goes
            low. The rings clear in both domains and the carrier bus offers
            nothing new. The mappers wait for the next superframe's first
            cell. Table contents are kept, and the clk_cell shadows return
            to 0, so software loads the configuration again. The ring reset
            also puts each channel out of step in the scheduler (FMUX
            specification, section 7.1). The channel sends 0 and discards
            its samples, a first P1 that arrives while the ring is still in
            reset included, then primes on the next first P1 and rejoins at
            the next superframe boundary. The other domains run on.
rst_samp_n  Sample FIFOs, P1 buffers' state, scheduler and noise LFSRs clear,
            up_valid goes low and ifft_smp_ready goes low. The rings clear
            in both domains, so the mappers restart at the next superframe,
            which a first cell already waiting in a cell FIFO can start.
            Shadows in clk_samp return to 0.
presetn     The APB registers return to their reset values and pending
            requests are dropped. Of ERROR only bit 2 clears. The bits of
            the fast domains are kept, and are cleared by rst_cell_n (bits
            15:12) and rst_samp_n (bits 11:4 and 1:0). The shadows keep
            their values, so the channels run on. A configuration load in
            flight carries the holding registers, which presetn does not
            clear, so a shadow takes the old or the new configuration whole.
            apb_pready and apb_pslverr are low while the APB logic is in
            reset, so no access completes then, and apb_pready stays low
            until the first access after the reset is taken.
=========== ===================================================================

In every case the first access after a reset ends is served normally.
Counting the rising pclk edges from the rise of presetn, the APB logic
leaves reset at the second edge (its reset synchronizer). An access whose
setup phase starts at the first edge is taken in its access phase at the
third edge and then goes on normally, with its read data, apb_pslverr and
side effects, so a register access completes at the fourth edge (one wait
state). The synchronizers that bring STATUS and the fast domains' ERROR
bits into pclk are not reset and run on through presetn, so that access
reads their present values. An access whose setup phase started before the
first edge, while presetn was low, and that the master holds across the
reset ends at the fourth edge with apb_prdata 0 and apb_pslverr low, and
has no effect.

A handshake that a reset cuts never completes a transfer afterwards,
because its request flop resets to no request. The data registers of a
handshake are not reset, so a request already seen by the other side
carries intact data.
