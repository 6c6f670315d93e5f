.. ----------------------------------------------------------------------------
.. specification.rst      FMUX block specification
.. ----------------------------------------------------------------------------

===================================
FMUX frame and FEF multiplexer
===================================

1 Design
========

The FMUX is the frame and FEF multiplexer of a multichannel DVB-T2 exciter
for SFN transmitters. It is one flat block, top module ``fmux``, in IHP
SG13G2. Each channel carries one T2 signal at 64/7 Msample/s. Cells arrive
from the frame builder on the west edge and are mapped onto OFDM carriers
with their pilots. The carriers leave for the IFFT on the north edge, the
IFFT returns time samples on the same edge, and the finished signal leaves
for the upconverter on the east edge. Every channel delivers one complex
sample every 12 clk_samp cycles, and all channels deliver on the same cycle.

The channel count is the top parameter ``CHANNELS`` (3 or 4). The value in
force is 3, the value whose cell count lies nearest the estimate of 31,000
(section 11.5). The derivative ``fmux4`` is the same block at four channels
on an outline of its own (section 14).

Each channel owns two SRAM macros, six in all. The symbol buffer (two-port, 1024 x 32)
holds the carrier ring that joins the clk_cell and clk_samp domains, and the
channel's tables. The P1 buffer (single-port, 1024 x 32) holds the main part
of the P1 symbol.

Ports and registers are specified in the FMUX interface document. This
document specifies the function, the clocking, the floorplan and the main
sizes.

2 Units
=======

The units are listed below in data-flow order.

============== ==================== ========= =======================================================
Unit           Module               Clock     Function
============== ==================== ========= =======================================================
Cell input     fmux_cell_in         clk_cell  West register slice, ready per channel, 4-word FIFO per channel
Bias balancer  fmux_bias_bal        clk_cell  24-bit saturating L1 sums, bias-balancing cell values
Carrier mapper fmux_carrier_map     clk_cell  Pilots, P1 carriers, cell placement, ring writes
Symbol buffer  fmux_sym_buf         both      Two-port SRAM, carrier ring, Gray pointers, table port
Carrier output fmux_car_out         clk_samp  Ring reads in turn, north carrier bus
Sample input   fmux_smp_in          clk_samp  North sample bus, 8-word FIFO per channel, P1 writes
P1 builder     fmux_p1_build        clk_samp  P1 buffer, prefix and postfix with the f_SH shift
Noise filler   fmux_noise           clk_samp  Two LFSRs, Box-Muller tables, gain
Scheduler      fmux_sched           clk_samp  SFN strobe, superframe timing, east port
Registers      fmux_regs            pclk      APB slave, shadows, table access, status
Clock control  fmux_occ             fast      On-chip clock controller, one for each fast domain
============== ==================== ========= =======================================================

The P1 rotation and the noise filler's tables and multiplies are done by
one arithmetic unit (``fmux_samp_arith``) that serves the channels in turn,
each in a fixed three-cycle window of the 12-cycle slot.

SRAMs, clock gates, clock muxes and synchronizers sit behind the wrappers
``fmux_sram_2p``, ``fmux_sram_1p``, ``fmux_clock_gate``, ``fmux_clock_mux``,
``fmux_sync`` and ``fmux_reset_sync``.

3 Number formats
================

The formats below are used throughout. Values are two's complement.

============== ===================================== ==================
Item           Layout                                Scale
============== ===================================== ==================
Cell           I in bits 13:0, Q in bits 27:14       1.0 = 2048
Carrier word   I 14:0, Q 29:15, marker 31:30         1.0 = 2048
IFFT sample    I 15:0, Q 31:16                       as the IFFT gives
East sample    I 15:0, Q 31:16                       as the IFFT gives
============== ===================================== ==================

The carrier word's 15-bit fields hold +/-8.0, which covers every boosted
pilot of the T2 standard. A cell is sign-extended into a carrier word.

The carrier marker is coded as follows.

====== ===================================================================
Marker Meaning
====== ===================================================================
0      any other carrier
1      first carrier of a P2 or data symbol
2      first carrier of a P1 symbol
3      first carrier of the P1 symbol of the first T2 frame of a superframe
====== ===================================================================

The IFFT neighbour passes the P1 information back with each sample
(``ifft_smp_p1`` on every P1 sample, ``ifft_smp_first`` on the first sample
of a marker-3 P1 symbol).

4 Carrier mapper
================

4.1 Frame structure
-------------------

A superframe holds N_T2 T2 frames. The mapper emits for each T2 frame one
P1 symbol, then n_p2 P2 symbols, then n_data data symbols. The symbol index
l counts from 0 at the first P2 symbol. Frame closing symbols, MISO and
PAPR reduction are not supported, and the reserved carriers of the P2
symbols are left empty (section 4.3).

The first cell of every superframe arrives with ``cell_first`` high. That
is the first cell of the first P2 symbol of frame 0, or of the first data
symbol when n_p2 = 0. After reset, after enable and after any ring reset
the mapper discards the channel's cells until a cell with ``cell_first``
high is at the head of its FIFO. It then emits the P1 symbol of frame 0
(marker 3) and goes on. While running it expects ``cell_first`` exactly on
the first cell of the superframe. A cell with ``cell_first`` high anywhere
else, or a first cell without it, sets the channel's cell alignment error.
The error is found when the mapper reaches the carrier that would take the
cell, so the carriers before it are emitted. The mapper then abandons the
current symbol and restarts as after a reset, so the cell with
``cell_first`` high, if it is one, starts the new superframe.

The configuration shadows of a channel are latched by the mapper when it
starts a superframe, so a change while running takes effect at the next
superframe.

4.2 P1 symbol
-------------

A P1 symbol has 853 carriers, k = 0 to 852. The 384 active carriers lie at
positions p(0) = g(0) and p(i) = p(i-1) + g(i), where g(i) is entry i of the
P1 gap table (section 6). All other carriers are 0.

The modulation sequence is the 384 chips S1, S2, S1, where S1 is the 64-chip
pattern and S2 the 256-chip pattern in the tables, sent from chip 0 upwards.
Differential encoding gives d(i) = d(i-1) xor s(i), with d(-1) = 0. The
scrambled bit is c(i) = d(i) xor q(i), where q is a PRBS of generator
1 + x^14 + x^15. Its 15-bit register r starts at 011000100111001 (r14 on the
left). Each step gives q = r14 xor r13, and r becomes {r13..r0, q}, so q(0)
comes from the start value. The encoder and the PRBS restart for every P1
symbol.

Carrier p(i) is I = +A_P1 for c(i) = 0 and I = -A_P1 for c(i) = 1, with
Q = 0. The marker (2, or 3 in frame 0) goes on carrier 0 whatever its value.

4.3 P2 and data symbols
-----------------------

A P2 or data symbol has K carriers, k = 0 to K-1, where K is the K field of
the channel's CARRIERS register. In extended-carrier mode (EXTENDED = 1) K is the
extended count, which holds K_EXT more carriers on each side than the normal
count. K_EXT is 48, 144 and 288 in the 8K, 16K and 32K modes, in normal and
in extended-carrier mode alike, and 0 in the 1K, 2K and 4K modes.

Each carrier of a data symbol is classified by the first rule that applies,
as listed below, where k_sp = K_EXT in extended-carrier mode and 0 otherwise.

========= ========================================================= ===========
Class     Condition                                                 Value
========= ========================================================= ===========
Edge      k = 0 or k = K-1                                          pilot, A_SP
SP        (k - k_sp) mod (Dx*Dy) = Dx*(l mod Dy)                    pilot, A_SP
CP        k is in the continual-pilot list                          pilot, A_CP
Cell      otherwise                                                 the next cell
========= ========================================================= ===========

The remainder in the SP rule is never negative, so the carriers below k_sp
follow the same pattern. Because the SP rule comes before the CP rule, a
continual pilot that falls on a scattered-pilot carrier is sent at A_SP. A
continual-pilot position at or beyond K never matches.

Each carrier of a P2 symbol is classified by the rules below. P2 symbols
hold no scattered or continual pilots.

========= ========================================================= ===========
Class     Condition                                                 Value
========= ========================================================= ===========
Edge      k = 0 or k = K-1                                          pilot, A_P2
P2        k mod P2_STEP = 0, or EXTENDED = 1 and k < K_EXT, or      pilot, A_P2
          EXTENDED = 1 and k >= K - K_EXT
Reserved  k is in the P2 reserved-carrier list                      I = Q = 0, no cell
Cell      otherwise                                                 the next cell
========= ========================================================= ===========

The reserved carriers are left empty in every P2 symbol. Tone reservation
itself is not performed, and no carrier of a data symbol is reserved.

A pilot is I = +A for b = 0 and I = -A for b = 1, with Q = 0, where
b = w(k + k_ref) xor pn(l) and k_ref = K_EXT in normal-carrier mode and 0 in
extended-carrier mode. A carrier of the normal mode thus takes the same
reference chip as the carrier of the extended mode at the same frequency.
pn(l) is chip l of the PN table, and l restarts at 0 in every T2 frame.
n_data may be 0.

The reference sequence w has the generator 1 + x^2 + x^11. Its 11-bit
register is all ones at the start, w is its bit 10 before each step, and
each step makes the register {bits 9..0, bit 10 xor bit 8}, which gives
w(k+11) = w(k) xor w(k+2). The register restarts at every P2 and data
symbol and has advanced k_ref steps when carrier 0 is mapped. From there it
steps on every carrier, pilot or not.

4.4 Cells and bias balancing
----------------------------

Cell carriers take the channel's cells in order. Types 0 (data), 1 (L1) and
2 (dummy) are placed as they are. A type-3 cell is a bias-balancing cell:
its data is ignored and its value is computed.

The bias balancer keeps two 24-bit sums, S_I and S_Q, cleared at the start
of every P2 and data symbol. Each type-1 cell is added to them. Each
type-3 cell gets the value v = clamp(-S, -BB_LIMIT, +BB_LIMIT) for each
component, and v is added to S. Both types may occur in any symbol. Every addition saturates at -2^23 and 2^23 - 1. The sums take
one cell per clk_cell cycle, back to back.

4.5 Ring writes
---------------

The mapper writes at most one carrier word per cycle into the channel's
ring. It stalls while the ring is full, while its cell FIFO is empty and a
cell is needed, and while it reads a table word. Before carrier 0 of every
P2 and data symbol it also pauses for K_EXT cycles, in which it advances
the reference sequence (normal-carrier mode) or sets back the
scattered-pilot phase (extended-carrier mode). In the 32K mode that is 288
cycles a symbol, about 1% of the symbol's carriers.

4.6 Conformance with DVB-T2
---------------------------

The rules of sections 4.2, 4.3 and 6 are those of Frame structure channel
coding and modulation for a second generation digital terrestrial television
broadcasting system (DVB-T2), called the standard below. They come from its
clause on pilot insertion, its clause on PAPR reduction by tone
reservation for the reserved carriers of the P2 symbols, and its clause on
P1 symbol insertion.
The text of those clauses was not available when the rules were settled.
They therefore follow the DVB-T2 transmitter of GNU Radio (gr-dtv, its pilot
generator and its P1 insertion), and were checked against the standard's
cell counts as that implementation tabulates them. With the standard's
continual-pilot and reserved-carrier lists the rules give exactly those
counts in every symbol of the modes listed below.

The figures below are the ones that verification checks. A figure marked
computed follows from the rules above, and was checked against the table
named with it where there is one. Every table of the standard named here was
read as gr-dtv tabulates it.

=============================== ======================================== ========================================
Figure                          Value                                    Source
=============================== ======================================== ========================================
w(0) to w(39)                   1111111111100000000011000000011110000011 reference sequence, computed
q(0) to q(29) of the P1 PRBS    101001101001010111010111011111           P1 scrambling, computed
S1 pattern 000                  hexadecimal 124721741D482E7B             S1 table
c(0) to c(7), P1 with S1 = 000  10111010                                 P1 modulation, computed
Table words 96 and 97, S1 = 000 0x2E84E248, 0xDE7412B8                   loading rule of section 6
First PN bytes                  hexadecimal 4DC2AF7B                     PN sequence table
PN chips 0 to 7                 0, 1, 0, 0, 1, 1, 0, 1                   loading rule of section 6
Table word 106                  0xDEF543B2                               loading rule of section 6
1K P2 reserved carriers         116, 130, 134, 157, 182, 256, 346, 478,  reserved carriers of P2 symbols
                                479, 532
1K SISO P2 symbol               853 carriers, 285 pilots, 10 reserved,   cells of a P2 symbol (C_P2), computed
                                558 cells
8K SISO P2 symbol, normal       6817 carriers, 2273 pilots, 72 reserved, cells of a P2 symbol (C_P2), computed
                                4472 cells
8K SISO P2 symbol, extended     6913 carriers, 2369 pilots, 72 reserved, cells of a P2 symbol (C_P2), computed
                                4472 cells
32K SISO P2 symbol, normal      P2_STEP 6, 4545 pilots, 288 reserved,    cells of a P2 symbol (C_P2), computed
                                22432 cells
32K PP7 continual pilots        180 normal, 182 extended                 continual pilot locations
32K PP7, first continual pilots 116, 264, 360, 430, 456, 480             continual pilot locations
CP on SP, 32K PP7 normal        k = 264 is an SP when l mod 4 = 3        computed (264 mod 96 = 72)
Data symbol, PP7 or PP8, 8K     6698 cells normal, 6788 extended         cells of a data symbol (C_DATA), computed
Data symbol, PP7, 32K           26836 cells normal, 27404 extended       cells of a data symbol (C_DATA), computed
=============================== ======================================== ========================================

The extended-mode scattered-pilot rule differs from the normal one only
where K_EXT mod (Dx*Dy) is not 0, which is PP7 and PP8 in the 8K and 16K
modes. Against release 1.0, an 8K extended P2 symbol takes 136 fewer cells
(4472 against 4608 with an empty continual-pilot list): 64 for the K_EXT
bands and 72 for the reserved carriers.

5 Symbol buffer
===============

Words 0 to 511 of the two-port SRAM are the carrier ring, words 512 to 1023
the tables. Port A runs on clk_cell and serves carrier writes, the mapper's
table reads and APB table access, with APB first. Port B runs on clk_samp and
only reads the ring.

The ring is an asynchronous FIFO of 512 words with 10-bit Gray pointers,
each passed to the other domain by a two-flop synchronizer. A word is read
only after the write pointer that covers it has passed the synchronizer.

Every SRAM read is captured by its register two cycles after it is issued,
and no port is read in two consecutive cycles. The access time at the slow
corner is about 7.4 ns of the 9.11 ns period, so a one-cycle capture would
leave too little margin after OCV and uncertainty.

The ring is reset as one unit. Either rst_cell_n or rst_samp_n, synchronized
into the other domain, clears both pointers, and each side stays in reset
until both resets have ended. The mapper then waits for the next superframe
(section 4.1).

6 Tables
========

The table words are words 512 to 1023 of the symbol buffer, addressed 0 to
511 over APB. Software writes them from the DVB-T2 standard while the channel
is stopped. Their layout is given below.

======= ======== ===========================================================
Words   Entries  Content
======= ======== ===========================================================
0-95    384      P1 carrier gaps, four 8-bit gaps a word, entry 4w+b in byte b
96-97   64       S1 pattern, chip i in word 96 + i/32, bit i mod 32
98-105  256      S2 pattern, chip i in word 98 + i/32, bit i mod 32
106-191 2752     PN chips, chip l in word 106 + l/32, bit l mod 32
192-335 288      P2 reserved-carrier gaps, two 16-bit gaps a word, entry 2w+h in half h
336-511 352      continual-pilot gaps, two 16-bit gaps a word, entry 2w+h in half h
======= ======== ===========================================================

Byte b of a word is bits 8b+7:8b, and half h is bits 16h+15:16h.

The standard gives S1, S2 and the PN sequence in hexadecimal. Chips are
taken from each byte most significant bit first, so chip i is bit
(7 - i mod 8) of byte i/8 of the hexadecimal string. The first PN byte 0x4D
thus gives chips 0, 1, 0, 0, 1, 1, 0, 1.

Both gap lists hold positions c(0) = h(0) and c(j) = c(j-1) + h(j). A list
ends at its first gap of 0, or after its last entry when it fills its area.
The positions must rise strictly, so software merges the standard's
continual-pilot groups, sorts them and removes duplicates before it writes
the gaps. The groups reduced to a smaller FFT size can repeat a position or
interleave.

The areas are sized for the largest sets of the standard. The P2
reserved-carrier set of the 32K mode has 288 carriers, which fills its area.
The largest continual-pilot set, 32K PP7 in extended-carrier mode, has 182
positions against the 352 entries of its area. The PN table holds 2752
chips, more than the 2624 of the standard's PN sequence.

7 Sample path
=============

7.1 Sample input
----------------

Each channel has an 8-word sample FIFO. A P1 sample (``ifft_smp_p1``) does
not enter the FIFO but is written to the P1 buffer at the next address,
from 0 to 1023. A sample with ``ifft_smp_first`` restarts that address
at 0.

A channel is out of step after reset, after enable, after a ring reset and
after a strobe error. It sends 0, and accepts and discards its samples
until a sample with ``ifft_smp_first`` arrives, which starts the
superframe. A failed P1 check or a cut schedule also puts the channel out
of step, but the channel then sends noise instead of 0 (section 8.1).

A P1 sample with ``ifft_smp_first`` that a channel takes while it is out of
step also empties the channel's sample FIFO, except a body sample already
planned for output. The superframe that this P1 starts therefore carries
only body samples taken after it, also when several first P1 symbols arrive
before the channel is primed.

The channel is primed again once that P1 symbol is complete and its FIFO
is full, and rejoins at the next superframe boundary. Only a first P1
taken after the event that put the channel out of step can prime it, so a
P1 held in the buffer before a strobe error, a disable or a ring reset is
never used. While the scheduler is idle, every channel starts at the first
strobe instead (section 8.2).

7.2 P1 builder
--------------

The P1 symbol leaves as 2048 samples n = 0 to 2047 from its main part
A(0..1023):

============ =================================== ==================
Samples      Value                               Part
============ =================================== ==================
0 - 541      A(n) rotated by phase n             prefix (C)
542 - 1565   A(n - 542)                          main part (A)
1566 - 2047  A(n - 1024) rotated by phase n-1024 postfix (B)
============ =================================== ==================

The rotation by phase p multiplies by exp(j*2*pi*p/1024), the f_SH shift of
the standard. With c = round(32767 cos(2 pi p/1024)) and
s = round(32767 sin(2 pi p/1024)),

    I' = sat16((I c - Q s + 2^14) >> 15)
    Q' = sat16((I s + Q c + 2^14) >> 15)

where >> is an arithmetic shift. A prefix or postfix sample is read only
after A(n) has been written. For the first superframe the whole main part
is present before the strobe. Later P1 symbols stream in behind the frame
body at the bus rate.

7.3 Noise filler
----------------

The noise filler follows the Box-Muller method of FPGA Laboratory II (LED
Snow), section 1.3, with the two 512-entry tables of its section 1.4:

    LN(i)   = floor(64 sqrt(-2 ln((i + 0.5)/512)))
    SINE(i) = floor(128 sin(2 pi (i + 0.5)/512)), 9-bit two's complement

The tables truncate toward minus infinity, as Table 1 of that document
does (LN(1) = 218, SINE(510) = -3, coded 509).

Each channel has two independent maximal-length LFSRs.

====== ====== ==================== ==================================
LFSR   Length Polynomial           Seed of channel k
====== ====== ==================== ==================================
U      31     x^31 + x^28 + 1      31'h2AAAAAAA xor k
V      23     x^23 + x^18 + 1      23'h5A5A5A xor (k << 8)
====== ====== ==================== ==================================

A step of U shifts in U[30] xor U[27] at bit 0; a step of V shifts in
V[22] xor V[17]. For each noise sample both registers take 9 steps, then
u = U[8:0] and v = V[8:0], so successive values share no bits. The pair is

    n1 = LN(u) * SINE((v + 128) mod 512)     (cosine)
    n2 = LN(u) * SINE(v)
    I  = (n1 * NOISE_GAIN) >> 16,  Q = (n2 * NOISE_GAIN) >> 16

The first noise sample uses the state after 9 steps from the seed. The
registers step only when a noise sample is prepared, one slot before it
leaves, in FEF parts, in the fill before a boundary and in the noise of a
failed channel. A prepared sample that is then dropped for any reason (a
strobe error, a disable or a ring reset) has still stepped them. They run
on across superframes, do not step while the channel sends 0, and return
to their seeds on rst_samp_n.

8 Scheduler
===========

8.1 Superframe schedule
-----------------------

A channel's superframe is N_T2 T2 frames of 2048 + FRAME_LEN samples each
(the P1 symbol, then the frame body from the sample FIFO). After frame f,
where (f + 1) is a multiple of FEF_INTERVAL (not 0), an FEF part of FEF_LEN
noise samples follows. The global superframe lasts SF_PERIOD samples. Every
channel restarts at frame 0 at each superframe boundary. A channel whose own
schedule is shorter sends noise until the boundary.

A body sample is due in the clk_samp cycle before the ``up_valid`` pulse
that carries it. One that is due while the FIFO is empty is sent as 0 and
sets the channel's underflow error. Nothing is taken from the FIFO in that
slot, so a body sample that arrives after its slot was sent as 0 goes out
in the next body slot, and the rest of the frame body is one slot late. A P1
sample that is due before it is written is sent as 0 and sets the same
flag. A P1 sample is due when the shared arithmetic unit takes its request,
11 to 20 cycles before it leaves. Once a new P1 symbol starts to be
written, the rest of the P1 being sent counts as not written.

At the start of every P1 symbol the P1 buffer must hold a P1 that has not
been sent before and whose first sample carried ``ifft_smp_first`` exactly
when the frame is frame 0. If not, the P1 check fails. A channel whose own
schedule is longer than the superframe is cut at the boundary. In both
cases the channel sets its alignment error, sends noise from the P1 slot or
the boundary until the next boundary, and goes out of step (section 7.1),
so its input discards samples from the failure until the next first P1.
The body sample planned for the slot before the failure is still taken and
sent, and the failure sets only the alignment bit in ERROR.

A channel's configuration is latched at each superframe boundary.

8.2 Start and SFN strobe
------------------------

The east port is idle (``up_valid`` low) until the first superframe starts.
A channel is primed when its P1 buffer holds a complete marker-3 P1 symbol,
its sample FIFO is full and the scheduler has its first two samples ready,
about four slots after the buffer condition. The first strobe after every enabled channel is
primed starts the superframe and sets the phase of the 12-cycle slot. The
first P1 sample leaves 6 clk_samp cycles or less after the strobe's rising
edge at the pin (two synchronizer stages and up to one cycle of phase, edge
detection, source selection and the output register). The limit is 12.

Later strobes are expected at the superframe boundary, SF_PERIOD x 12
cycles after the first. A strobe detected within one cycle of that time is
absorbed and does not move the slot. A strobe outside that window sets the
strobe error, stops the output and puts every channel out of step. The
scheduler then primes again (section 7.1) and starts from the next strobe,
at least 12 cycles after the last sample. An error can therefore lengthen
an interval between samples but never shorten it. A strobe before every
enabled channel is primed is ignored and sets the early-strobe flag. A
missing strobe is not an error: the scheduler keeps its own count.

The strobe must be high for at least 2 clk_samp cycles.

9 Clocks, modes and test
========================

9.1 Clocks
----------

========== ============ ===================================================
Clock      Period       Use
========== ============ ===================================================
clk_samp   9.1146 ns    sample path, ring read ports, P1 buffers, north and east ports
clk_cell   10.0 ns      cell path, ring write ports, west port
pclk       40 ns        APB registers
tclk       40 ns        scan shift, and capture of the pclk domain
========== ============ ===================================================

The three functional clocks are asynchronous to one another.

9.2 Modes
---------

========= ========= ======= ==================================================
Mode      test_mode scan_en Clocks at the flops
========= ========= ======= ==================================================
func      0         0       clk_samp, clk_cell, pclk
shift     1         1       tclk everywhere
capture   1         0       two clk_samp or two clk_cell pulses, or one tclk pulse in the pclk domain
========= ========= ======= ==================================================

9.3 Clock controllers
---------------------

Each fast domain has a clock controller with a capture-enable flop that is
loaded by scan. The pclk domain has a simpler test gate with its own
capture-enable flop. A pattern sets exactly one of the three.

After scan_en falls, the selected controller synchronizes it into its
domain, switches its clock mux from tclk to the functional clock while both
are low, counts two functional cycles and opens a latch-based clock gate for
exactly those two. It switches back to tclk only after both pulses and after
its synchronizer sees scan_en high again. A controller that is not selected
passes no clock in capture. The pclk test gate passes one tclk pulse in
capture when its flop is set.

The tester must keep these times, which cover the synchronizer, both pulses
and the mux switch at the slower fast clock (10 ns):

=========================================== ==========
Interval                                    Minimum
=========================================== ==========
tclk low before and after scan_en falls     40 ns
scan_en low                                 120 ns
tclk low before scan_en rises               60 ns
tclk low after scan_en rises                80 ns
=========================================== ==========

The pclk domain's capture pulse lies inside the scan_en low window, within
those margins. Both functional clocks must run throughout test mode,
because each controller switches and opens its gate on its functional
clock's edges.

The controller's own flops run ahead of its gate on a branch of the raw
clock, delayed to the domain's mean insertion.

9.4 Channel clock gates
-----------------------

Each channel has a clock gate in each fast domain, closed while the channel
is disabled and open during reset. In clk_cell it covers the bias balancer
and the mapper. In clk_samp it covers the channel's request copies and
result registers in the sample path (P1 read address, phase and flags, gain
copy, current and next sample). The noise registers, the P1 write side and
the replay index stay on the ungated clock, because their reset values are
functional. Port A, the table
handshake, the ring pointers and the enable shadows stay on ungated clocks,
so tables can be loaded while the channel is stopped. The gates' test enable
is scan_en.

9.5 Resets
----------

rst_samp_n, rst_cell_n and presetn each reset one functional domain. Each
passes a two-flop synchronizer in its domain that synchronizes both
assertion and release, so flops that drive an SRAM or feed running logic
never change between clock edges. The clocks must run during reset. In
test_mode the synchronizers are bypassed and the pins drive the resets.

Each reset must be held low for at least 500 ns. That covers 12 pclk
cycles, enough for the APB side to see the in-reset status and abandon a
handshake before the reset ends, and at least 50 cycles of each fast clock.
What each reset alone does is given in the FMUX interface document.

presetn clears the request of each handshake but not its address and data
registers. After presetn the APB side starts no new handshake until the old
request has drained (4 pclk cycles).

9.6 Scan
--------

Scan uses mux-D flops (sg13g2_sdfrbpq_1). There are 28 chains of at most
300 flops: 11 in clk_samp, 11 in clk_cell, 5 in pclk and one for the
capture-enable flops on tclk. The clock controllers' own synchronizer, state
and select flops are not scanned. Chains never mix clock domains and need no lockup latch. No chain
ends on a synchronizer's first stage. scan_in and scan_out stand in the RTL,
with the outputs tied low until the flow stitches the chains.

10 Clock-domain crossings
=========================

============================ ============ ================= ==========================================
From                         To           Signal            Scheme
============================ ============ ================= ==========================================
pclk                         fast         configuration     held registers, four-phase handshake
pclk                         clk_cell     table access      four-phase handshake, data held
clk_cell                     clk_samp     ring write ptr    Gray code, two-flop synchronizer
clk_samp                     clk_cell     ring read ptr     Gray code, two-flop synchronizer
fast                         pclk         status flags      two-flop synchronizer per flag
pclk                         fast         flag clear        four-phase handshake, mask held
fast                         pclk         in-reset status   two-flop synchronizer
rst_cell_n, rst_samp_n       other fast   ring reset        reset synchronizer
sfn_strobe                   clk_samp     strobe            two-flop synchronizer
reset pins                   own domain   reset             reset synchronizer
scan_en                      fast         controller start  two-flop synchronizer in each controller
============================ ============ ================= ==========================================

Every handshake is four-phase, so its reset value means that no request is
pending and a reset of either side never causes a transfer.

11 Sizes and budgets
====================

11.1 Rates
----------

The worst rates come from the 32K extended-carrier mode, with 27,841
carriers in a 32,768-sample symbol, which is at most 7.77 M carriers/s per
channel.

============================= ============ ============
Path                          Need         Capacity
============================= ============ ============
Cell input, all channels      31.1 M/s     100 M/s
Mapper writes, per channel    7.77 M/s     100 M/s
Ring reads, per channel       7.77 M/s     36.6 M/s
North carrier bus             31.1 M/s     109.7 M/s
North sample bus              36.6 M/s     109.7 M/s
East port, per channel        9.143 M/s    one in 12 cycles
============================= ============ ============

One channel alone is read one word in three clk_samp cycles, because the
carrier output holds at most two words of a channel, counting the reads in
flight, and a channel sits out the turn after each word that it offers.
While every channel is busy the carrier bus still carries one word a cycle.

11.2 Timing budgets
-------------------

The budgets at the slow corner with 5% OCV and 0.3 ns setup uncertainty are
listed below.

===================== ============================================ ===================
Path                  Budget                                       Consequence
===================== ============================================ ===================
East output           9.1146 - 0.3 - 5.0 = 3.81 ns                 flop at the east edge
North output          9.1146 - 0.3 - 4.1 = 4.71 ns                 flop near the pins
North input           9.1146 - 0.3 - 3.6 = 5.21 ns                 flop near the pins
West input            10.0 - 0.3 - 4.5 = 5.2 ns                    flop near the pins
APB                   40 - 0.3 - 16 = 23.7 ns                      none
SRAM read             2 x 9.1146 - 0.3 - 1.05 x 7.4 = 10.2 ns      two-cycle capture
Bias sum              24-bit add and saturate in 10 ns             single stage
===================== ============================================ ===================

11.3 Clock insertion
--------------------

The farthest clk_samp sinks, the northeast P1 buffers, lie about 4.2 mm
(Manhattan) from the southwest corner. The estimate is 0.1 ns for the input
buffer, 0.35 ns for the controller's mux and gate, 1.0 ns for a repeated
trunk on TopMetal1 and Metal5, and 0.7 ns for four leaf levels at a fanout
of 8, about 2.2 ns against the limit of 3.5 ns. Skew within each fast domain
must stay within 0.6 ns.

11.4 Outline
------------

The six macros cover 1.212 mm2 (three symbol buffers of 685 by 385 um and
three P1 buffers of 417 by 336 um). The standard cells, with scan flops,
cover about 0.85 mm2 at CHANNELS = 3, and at 52% utilization the core is
about 4.0 mm2. The die is a 4:3 rectangle and the core keeps the same
ratio, with margins in that ratio.

Release 1.0 derived the outline from the synthesized area and the area
that the clock tree, the repairs and the ECO add later. From release 1.1
the outline is fixed at release 1.0's numbers, listed below, so that a
change of the logic moves no pin and no macro.

============================ =====================================================
Item                         Value (um)
============================ =====================================================
Die                          0, 0 to 2409.12, 1806.84
Core                         40.32, 30.24 to 2368.80, 1776.60
Symbol buffers 0 and 1       origin 80.64, 1270.92 and 806.40, 1270.92, flipped (MX)
Symbol buffer 2              origin 80.64, 865.62, unflipped (R0)
P1 buffer 0                  origin 1911.84, 1320.06, flipped (MX)
P1 buffers 1 and 2           origin 1454.88, 865.62 and 1911.84, 865.62, unflipped
Pins                         release 1.0's spans on each edge (section 12)
============================ =====================================================

The utilization must stay within 2 points of 52% at the floorplan and in
the final layout, which the layout check measures. Release 1.0 held 50.1%
and 53.04% (run r12).

11.5 Cell count
---------------

The counts below are logic cells of the synthesized netlist, without the
buffers that ABC inserts (runs r01, r03 and r04 in the run table).

================================================ ======== =========
Design                                           Cells    Flops
================================================ ======== =========
first synthesis, per-channel arithmetic, C = 4   74,200   10,555
shared arithmetic, C = 4                         55,024   9,996
shared arithmetic, C = 3                         43,167   7,675
================================================ ======== =========

The planned size is 43,167 logic cells at CHANNELS = 3 (run r04), 12,167
or 39% more than the estimate of about 31,000. CHANNELS = 3 lies nearest
the estimate and is the value in force. The specification's size limit is
62,000 cells, twice the estimate, and both channel counts lie within it.

The block exceeds the estimate because of the logic that every channel
repeats. The difference between runs r03 and r04 puts one channel at about
11,900 cells and 2,300 flops, and the logic that does not scale with the
channel count at about 7,600 cells. Each channel has its own carrier mapper
of about 3,900 cells. Its configuration is held three times, in the APB
register, in the handshake holding register and in the shadow of its fast
domain, which came to 2,676 flops at four channels (per-unit synthesis in
run r01). The rest of a channel is spread over its bias balancer, cell and
sample FIFOs, ring pointers, P1 builder, noise registers and scheduler
counters.

12 Floorplan
============

Data flows from the west edge through the symbol buffers to the north edge,
and from the north edge through the P1 buffers and the scheduler to the
east edge. The clocks enter at the southwest corner.

* The macros fill the north of the core in two rows, symbol buffers in the
  west and P1 buffers in the east, each in channel order as far as the
  rows allow.
* The top row is flipped (FS), so its pins face north. It stands 120 um
  below the core edge: its 40 um halo and 80 um of rows for the north port
  registers. The second row is
  unflipped (N), with its pins toward the logic below.
* clk_cell logic lies in the west, clk_samp logic in the centre and east,
  the APB registers at the south centre, and the controllers, clock muxes
  and reset synchronizers at the southwest corner.
* Pins: ifft_car_* above the symbol buffers, ifft_smp_* above the P1
  buffers, up_* on the east edge in channel order, cell_* on the west edge,
  APB at the south centre, scan ports along the south edge.
* 55 groups of spare cells (inverters, NAND, NOR, a multiplexer and two
  flops each, inputs tied low) stand on a grid of 11 columns in 4 rows
  below the macros and one row in the north channel, fixed before
  placement.
* Macros have 40 um halos, and the channels between them soft blockages.
  The grid has Metal1 rails, Metal5 straps over the macros, TopMetal1
  straps upright and TopMetal2 straps across as chip power.

13 RTL freeze
=============

The RTL was frozen at commit 9cadb98, after the first placement, clock
tree and global route met setup without RTL changes. From then on an RTL
change needs a reason from a report, a review or a failing test, written
in its commit message.

The freeze was lifted for release 1.1 for one change only. The carrier
mapper's pilot and P1 rules, its configuration fields and the table layout
follow the DVB-T2 standard (section 4 and section 6), because the
comparison recorded in the design review found them different. No other
unit's function changed. The RTL is frozen again at the commit that
completes that change, which the release note of release 1.1 names.

14 Four-channel derivative fmux4
================================

14.1 Level
----------

``fmux4`` is the same block with four channels and eight SRAM macros. Its
top module ``fmux4`` (rtl/levels/fmux4.v) is written by
scripts/make_level_top from ``fmux`` with only the defaults of two
parameters changed, so every instance path below the top is fmux's and the
constraints, the flow and the checks serve both levels. The change is
parameter-only against the RTL freeze (section 13): no unit's function
changes. fmux stays as released in release 1.1.

============= ======== ========= =================================================
Parameter     fmux     fmux4     Effect
============= ======== ========= =================================================
CHANNELS      3        4         cell_ready, ifft_car_ready, ifft_smp_ready widen
                                 to 4 bits, up_data to 128, a fourth set of
                                 channel registers (FMUX interface document)
SCAN_CHAINS   28       37        scan_in and scan_out widen to 37 bits
============= ======== ========= =================================================

The flow takes the level as ``LEVEL`` (make) and builds fmux4 in
build/fmux4. Its numbers are in flow/levels/fmux4.tcl.

14.2 Outline
------------

The outline follows release 1.0's method (section 11.4): the core holds the
standard cells at the floorplan, with half the growth that the clock tree,
the repairs and the ECO add later, and the macros, at 52% utilization. The
growth is taken from fmux's release run r15, where the cells grew by 15.9%
from the floorplan to the final layout. The figures of fmux4's first
synthesis (run r16) are listed below.

============================================ ==================
Item                                         Value
============================================ ==================
Standard cells at the floorplan, scan size   1,081,402 um2
Macros, four of each kind                    1,617,400 um2
Core area, (1,081,402 x 1.0795 + 1,617,400)  5,355,334 um2
/ 0.52
Core, 4:3, on the cells' grid                2672.16 x 2003.40 um
Die, margins of 40.32 and 30.24 um           2752.80 x 2063.88 um
Die area                                     5,681,449 um2
Utilization at the floorplan                 50.4%
Utilization expected in the final layout     53.6%
============================================ ==================

The die area lies below the specification's limit of 5,800,000 um2. The
numbers are then fixed, and the layout check holds utilization within 2
points of 52% at the floorplan and in the final layout.

14.3 Floorplan
--------------

The floorplan is fmux's with four macros in each row. The top row holds
channels 0 and 1 and is flipped, so its pins face the north channel. The
second row holds channels 2 and 3, unflipped. Each row has the symbol
buffers in the west and the P1 buffers in the east, 80 um apart within a
kind and 227 um apart between the kinds, and that wider gap is where the
north clock trunk crosses the rows. The logic band below the rows is
1,052 um high.

============================ =====================================================
Item                         Value (um)
============================ =====================================================
Die                          0, 0 to 2752.80, 2063.88
Core                         40.32, 30.24 to 2712.48, 2033.64
Symbol buffers 0 and 1       origin 80.64, 1527.96 and 846.24, 1527.96, flipped (MX)
P1 buffers 0 and 1           origin 1758.72, 1577.10 and 2255.52, 1577.10, flipped
Symbol buffers 2 and 3       origin 80.64, 1122.66 and 846.24, 1122.66, unflipped (R0)
P1 buffers 2 and 3           origin 1758.72, 1122.66 and 2255.52, 1122.66, unflipped
North carrier pins           x 80.64 to 1531.73, over the symbol buffers
North sample pins            x 1758.72 to 2672.16, over both P1 buffer columns
East and west pins           y 30.24 to 1082.66
South clock and reset pins   x 40.32 to 131.04
South APB pins               x 1169.76 to 1583.04
South scan pins              x 151.04 to 1149.76 and 1603.04 to 2712.48
Spare groups                 14 columns by 4 rows and one row in the north channel
============================ =====================================================

Placement and global route of run r16 showed no overflow and no starved
channel, so the P1 buffers stay in the rows rather than in an east column.

14.4 Scan
---------

The chains are planned from fmux4's own flop counts, at most 300 flops a
chain, with chains never mixing domains. Release 1.1's RTL has 10,224 flops
at four channels, more than the 9,996 of release 1.0 from which a plan of
36 chains (1, 14, 7, 14) was first made, so clk_cell needs a fifteenth
chain.

========== ====== ====== ==============
Domain     Flops  Chains Flops a chain
========== ====== ====== ==============
tclk       3      1      3
clk_cell   4,317  15     287 to 288
pclk       1,898  7      271 to 272
clk_samp   3,979  14     284 to 285
========== ====== ====== ==============

The scan pins are spread along the south edge, chains 0 to 17 west of the
APB pins and 18 to 36 east of them.

14.5 Clock tree
---------------

fmux4's logic band is 2,672 um wide, and its farthest sinks lie about
4.3 mm (Manhattan) from the controllers at the southwest corner, against
3.6 mm in fmux. One trunk to the middle of each domain's flops and one
tree over all of them, fmux's design, gave 3.653 ns of insertion and
0.797 ns of clk_samp skew at the clock tree stage (run r16), because the
tree builder's levels and repeaters, at about 0.2 ns each, carried the
clock across most of the band.

fmux4's fast domains therefore cut their flops into regions of equal flop
count, four columns for clk_samp and two by two for clk_cell, and every
group of a domain gets a trunk of its own, repeated every 500 um from one
buffer beside the controller's gate: each region's root at its flops'
centroid, the channel clock gates, the lower row's SRAM clock pins, and
the north channel. The north channel's sinks are split at the widest gap
between the macro columns into a west and an east group, and each trunk
crosses the macro rows in one unbuffered hop at its root's x, since no
cell can stand in the rows or their halos. That is eight groups a domain
at most, the kit's fanout limit on the first trunk buffer. The groups are
then balanced to the latest one with delay cells in front of their roots,
as in fmux. pclk, which has no skew limit, keeps one tree.

