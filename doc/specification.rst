..
   ============================================================================
   specification.rst
   Function, arithmetic, pipeline and budgets
   ============================================================================

=============================
Amphibole-ACQ: Specification
=============================

1. Design
=========

Amphibole-ACQ is a dual-frequency acquisition engine for the GPS L1 C/A
signal and the L5 pilot (Q5) signal. It captures a 2 ms snapshot of both
bands and then runs a search over it. A search is a sequence of passes. Each
pass correlates one Doppler bin over one window of ``LANES`` L5 delay cells
and the L1 cells that cover the same delays, combines the two bands
coherently, tests each cell with a cell-averaging CFAR, and updates a list of
the eight strongest detections. The list is sent on the result stream at the
end of the search.

The block is implemented flat on ASAP7 as ``amphibole_acq``, at 1,473.12 MHz
(678.83 ps), with 17 SRAM macros. ``LANES`` is a parameter of the top, with a
default of 192 and an accepted range of 64 to 224. The ports, registers and
commands are given in the Amphibole-ACQ interface document.

The following figures follow from ``LANES``. Each is given for the default.

=====================  ==============================  =========
Figure                 Formula                         LANES=192
=====================  ==============================  =========
L5 lanes               ``LANES``                       192
L1 lanes               ⌊(LANES + 4)/10⌋ + 1            20
L1 partner of lane k   ⌊(k + 5)/10⌋                    0 to 19
L5 code line length    2 × LANES − 1                   383
L1 code line length    20 × (L1 lanes − 1) + 1         381
Samples a pass         81,840                          81,840
Pass interval limit    82,500 cycles                   82,500
=====================  ==============================  =========

Every integer formula in this document uses floor division and is exact.
No library rounding is used in the model or the RTL.

2. Clocks, Resets and Modes
===========================

The block has two asynchronous clocks, listed below.

=============  ==========  ==============  ===============================
Clock          Period      Uncertainty     Loads
=============  ==========  ==============  ===============================
``clk_core``   678.83 ps   20 ps setup,    every register and all 17
                           8 ps hold       macros except the ring station
``clk_ring``   4.000 ns    120 ps setup,   ring station, setup and status
                           8 ps hold       registers, their synchronizers
=============  ==========  ==============  ===============================

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and both
clocks run at 10 ns. Each reset is synchronized by two flip-flops in its own
domain and distributed as a registered synchronous reset. No register has an
asynchronous reset pin, so that every register can be a scan flop. Data path
registers that a valid bit qualifies have no reset.

3. Function and Arithmetic
==========================

3.1 Search Order
----------------

A search has W windows (``WINDOW[23:16]``, 0 meaning 256) and the bins b0 to
b1 (``DOPPLER``). The passes run with the window in the outer loop and the
bin in the inner loop::

    for w in 0 .. W-1:
        for b in b0 .. b1:
            pass(w, b)

The delay cell of L5 lane 0 in window w is

    D(w) = (D0 − w × LANES) mod 20,460

where D0 is ``WINDOW[14:0]``, taken modulo 20,460. Windows move toward
smaller delays, because a window change then needs only fresh code samples
(section 4.5). A delay cell is half an L5 chip, two samples.

3.2 Snapshot
------------

A snapshot holds 81,840 samples of each band, n = 0 to 81,839. Sample n of a
band is stored in word ⌊n/64⌋, in bits 4i+3 to 4i with i = n mod 64. The
4-bit field is {Q, I}, each in the sign-magnitude code of the sample bus
(interface, section 2), so the L1 field is ``smp_data[3:0]`` and the L5 field
is ``smp_data[7:4]``. Word a lies in macro ⌊a/256⌋ of its band, at row
a mod 256. Words 0 to 1,278 are used. The last 16 fields of word 1,278 are
written as zero and never read.

3.3 Carrier Wipe-off
--------------------

Each band has a 32-bit phase accumulator. For pass bin b the frequency words
are

    w1 = b × 52,480 mod 2³²

    w5 = round(b × 52,480 × 115 / 154) mod 2³²

where b is signed and round is to the nearest integer (no value for
-10 ≤ b ≤ 10 is a tie). The phase of sample n is φ(n) = n × w mod 2³², so the
phase is zero at the first sample of every pass. The 3-bit phase index is
p = φ(n)[31:29], and the cosine and sine levels are given by the table below.

=====  ===  ===  ===  ===  ===  ===  ===  ===
p      0    1    2    3    4    5    6    7
=====  ===  ===  ===  ===  ===  ===  ===  ===
C(p)   2    1    −1   −2   −2   −1   1    2
S(p)   1    2    2    1    −1   −2   −2   −1
=====  ===  ===  ===  ===  ===  ===  ===  ===

The wiped sample of a band, with its raw sample I and Q, is

    I' = I × C + Q × S

    Q' = Q × C − I × S

Both lie within ±9. A positive bin removes a positive frequency offset.

3.4 Codes
---------

Both codes are computed from shift registers with stages s1 to s13, which
shift toward the higher stage. The new s1 is the feedback and the output is
the last stage. A chip of bit value 0 has the value +1, and a chip of bit
value 1 has the value −1.

===========  ======  ====================================  ====================
Register     Stages  Feedback                              Initial state
===========  ======  ====================================  ====================
C/A G1       10      s3 ⊕ s10                              all ones
C/A G2       10      s2 ⊕ s3 ⊕ s6 ⊕ s8 ⊕ s9 ⊕ s10          ``CODE[9:0]``
Q5 XA        13      s9 ⊕ s10 ⊕ s12 ⊕ s13                  all ones
Q5 XB        13      s1 ⊕ s3 ⊕ s4 ⊕ s6 ⊕ s7 ⊕ s8 ⊕ s12 ⊕ s13  ``CODE[22:10]``
===========  ======  ====================================  ====================

Stage i of G2 is ``CODE[i−1]`` and stage i of XB is ``CODE[9+i]``. Chip 0 is
formed from the initial states, and each register shifts once a chip. The
C/A chip is G1 ⊕ G2 over 1,023 chips. The Q5 chip is XA ⊕ XB over 10,230
chips, with XA returned to all ones after chip 8,189, so that chip 8,190 again
starts from all ones. Both codes restart from their initial states at chip 0
of every millisecond.

The code value of sample m of a millisecond, m = 0 to 40,919, is

    c1(m) = C/A chip ⌊m/40⌋

    c5(m) = Q5 chip ⌊m/4⌋

3.5 Correlation
---------------

In pass (w, b), L5 lane k (0 ≤ k < LANES) and L1 lane j (0 ≤ j < L1 lanes)
form, for each millisecond h = 0 and 1, the sums

    A5(k, h) = Σ W5(n) × c5((n − 2 × D(w) − 2k) mod 40,920)

    A1(j, h) = Σ W1(n) × c1((n − 2 × D(w) − 20j) mod 40,920)

over the samples n = 40,920h to 40,920h + 40,919, where W is the band's wiped
sample as a complex number. The real and imaginary parts are held as 22-bit
signed integers. The largest magnitude is 40,920 × 9 = 368,280, so no sum
overflows.

The delay cell of L5 lane k is (D(w) + k) mod 20,460. Its L1 partner is L1
lane ⌊(k + 5)/10⌋, whose delay is the nearest of the L1 lanes, with a tie at
k = 10m + 5 going to the later L1 lane.

3.6 Combining
-------------

The rounding shift s is ``DETECT[3:0]``. A 22-bit value x is rounded to 12
bits by

    t = x if s = 0, else ⌊(x + 2^(s−1)) / 2^s⌋

    R(x) = min(2,047, max(−2,048, t))

which rounds half up and saturates. For each L5 lane k and millisecond h,
with u = R(A5(k, h)) and v = R(A1(⌊(k+5)/10⌋, h)) taken part by part, the
eight rotations of v are formed as follows. For odd r the 45° step is

    v45 = ( ⌊(181 × (vI − vQ) + 128) / 256⌋ , ⌊(181 × (vI + vQ) + 128) / 256⌋ )

and then

=====  =====================  =====  =====================
r      rotated v              r      rotated v
=====  =====================  =====  =====================
0      (vI, vQ)               1      (v45I, v45Q)
2      (−vQ, vI)              3      (−v45Q, v45I)
4      (−vI, −vQ)             5      (−v45I, −v45Q)
6      (vQ, −vI)              7      (v45Q, −v45I)
=====  =====================  =====  =====================

For each r, y = u + rotated v and e(r) = yI² + yQ². The energy of the
millisecond is e(h) = max over r of e(r), a 28-bit unsigned value, and the
energy of the cell is E(k) = e(0) + e(1), 29 bits.

3.7 CFAR
--------

The CFAR multiplier K is ``DETECT[15:8]``. For cell i of a pass, with E
defined for 0 ≤ i < LANES, the left reference set is cells i−10 to i−3 and
the right reference set is cells i+3 to i+10, each taking only cells that
exist. Cells i−2, i−1, i+1 and i+2 are guard cells. With SL and SR the sums
of the existing cells of each set and nL and nR their counts,

* S = 2 × SR if nL < 8,
* S = 2 × SL if nR < 8 and nL = 8,
* S = SL + SR otherwise.

Cell i is a detection when 256 × E(i) > K × S, compared as unsigned integers
without loss.

3.8 Peak List
-------------

Detections are taken in the order of the passes and, within a pass, in order
of i. The list holds at most eight entries in descending order of energy. A
detection enters when the list has fewer than eight entries, or when its
energy is greater than that of the last entry, which then leaves. It is
placed after every entry of greater or equal energy, so among equal energies
the earlier detection stays ahead. A detection of equal energy to the last
entry of a full list does not enter. The list is cleared at the start of
every search.

At the end of the search the eight entries are sent, first to last, as the
beats of the interface document, section 3. Entry fields are the pass bin b,
the cell's delay cell (D(w) + i) mod 20,460 and E(i).

4. Pipeline, Pass, Stall and Dump
=================================

4.1 Read Pipeline
-----------------

A snapshot read reaches the lane accumulators at the sixth rising edge after
the macro samples its address. The stages are listed below.

=====  ===========================================================
Edge   Stage
=====  ===========================================================
0      address and ``ce_in`` sampled by the macro
1      read word captured in the reader's word register
2      sample register (4 bits a band)
3      transport register beside the lane array
4      wiped sample register
5      broadcast registers, one copy for each group of about 16
       lanes, with the sample, a valid bit and a window-shift bit
6      accumulator
=====  ===========================================================

The macro output is valid for one cycle only, so stage 1 captures every word
that was read, whatever the stall. The reader reads one word every 64 samples
and hands out one sample a cycle.

4.2 Lanes and Code Line
-----------------------

A lane multiplies the broadcast wiped sample by its code tap (±1) and adds it
to its accumulator in one cycle. It adds, and the code line shifts, only in a
cycle in which the broadcast valid bit is set, so fill and turnaround cycles
change nothing. The code line of each band is a shift register of code
samples that runs through the lanes in their physical order. L5 lane k taps
position 2k and L1 lane j taps position 20j, position 0 being the head beside
the code generator. When the broadcast carries sample n of pass (w, b),
position q of the L5 line holds c5((n − 2D(w) − q) mod 40,920) and position q
of the L1 line holds c1((n − 2D(w) − q) mod 40,920).

4.3 Stall and Dump
------------------

At the 1 ms boundary (after sample 40,919) and at the end of the pass (after
sample 81,839) the sequencer raises the stall for a dump. While the stall is
high, every pipeline stage from the reader's sample register to the broadcast
registers holds, and the lanes of each band form a shift chain that moves the
accumulators one lane a cycle toward the chain tail and into the band's grid
macro. There is no other cause of stall during a pass.

Each lane adds the product plus 9, a term of 0 to 18, to a 22-bit
accumulator, so that the upper 17 bits only increment and the add stays off
the broadcast path. The constant −40,920 × 9 = −368,280 enters at the chain
head during a dump, so after the 40,920 terms of a millisecond each
accumulator holds the exact sum of section 3.5.

The stall is one register in the sequencer. Every register it reaches obeys
it in the next cycle. The stall, broadcast and code-line nets carry no timing
exception.

4.4 Search Start and Clearing Dump
----------------------------------

The accumulators have no reset. At every search start, and as the last step
of every abort of a capture or a search, the sequencer runs one clearing
dump with grid writes off. The stall is high for ``LANES`` cycles, or for
half the L1 code line rounded up where that is longer (``LANES`` ending in
0, 6, 7, 8 or 9), so that the clearing dump also fills the whole L1 line.
``state`` reads searching during the clearing dump of an abort.

At a search start the clearing dump also fills both code lines. The
generators are first stepped to the phase that is 2 × LANES samples before
the first sample of the first window, at one chip a cycle (at most 10,230
cycles). During the clearing dump they shift 2 × LANES samples into the code
lines, two a cycle, under the window-shift bit. The code lines then hold
exactly the contents of section 4.2 for sample 0 of the first pass, whatever
they held before.

4.5 Passes and Window Changes
-----------------------------

A pass of one window leaves the code line as it found it, because the
snapshot is two full code periods and the line moves only on valid samples.
At a window change, D(w) falls by ``LANES``, so the code lines must advance by
2 × LANES samples. These are shifted in at two samples a cycle during the
last dump of the old window, under the window-shift bit, which is the only
case in which the code line moves while the stall is high besides the
clearing dump.

4.6 Pass Interval
-----------------

The pass interval runs from the first snapshot read of a pass to the first
read of the next pass. It is at most 82,500 cycles, as follows.

==================================  =================  =========
Part                                Cycles             LANES=192
==================================  =================  =========
streaming                           81,840             81,840
two dumps                           2 × LANES          384
fill, tail and turnaround           at most            276
                                    660 − 2 × LANES
total                                                  82,500
==================================  =================  =========

The combiner, CFAR and peak list work on the previous pass while the lanes
run the current one. Their time, a few thousand cycles a pass, is hidden
except after the last pass of a search.

4.7 Grid Buffers
----------------

The L5 partial grid is four 256x64 macros, one for each pass parity and
millisecond. The L1 grid is one 128x64 macro holding both parities and both
milliseconds. A word holds the 22-bit I sum in bits 21:0 and the 22-bit Q sum
in bits 53:32. The L1 grid is single-port and shared by the dump and the
combiner, so a dump write has priority and the combiner waits. The CFAR row
buffers are two 256x32 macros, one for each pass parity, holding E(k) in bits
28:0.
