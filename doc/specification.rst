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

The block is implemented flat on ASAP7 as ``amphibole_acq``, with 17 SRAM
macros, in two speed grades of one die (1,473.12 MHz and 1,636.80 MHz, given
below). ``LANES`` is a parameter of the top, with a default of 192 and an
accepted range of 64 to 224. The ports, registers and commands are given in
the Amphibole-ACQ interface document. Release 1.1 adds a revision register
and a spare cell pool in the base layers, so that a later fix can be made in
metal alone (sections 6.6 and 6.7).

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

Release 1.2 adds three targets on the same function, workload and pass
interval. The power on the workload at TT is at most 75 mW (release 1.1:
131.4 mW). The static drop of each supply rail on the final layout is at
most 2.0%, a target of the project under the 3% limit. Setup at SS and hold
at FF keep margins not smaller than those of release 1.1 (+25.6 ps and
+8.3 ps), unless a run record gives the reason. Each SRAM macro's clock
runs only in the cycles of its accesses, in reset and in scan shift
(section 4.1).

Release 1.3 adds a faster speed grade of the same die, with ``clk_core`` at
40 cycles a sample in place of 36. One layout is closed at the fast grade
and signed off twice, from the same commit and the same GDS, once against
the limits of each grade. The two grades are listed below.

=====  ============  =========  =================  ===================================
Grade  ``clk_core``  Period     Cycles a sample    Sign-off configuration
=====  ============  =========  =================  ===================================
base   1,473.12 MHz  678.83 ps  36                 ``signoff/amphibole_acq.toml``
fast   1,636.80 MHz  610.94 ps  40                 ``signoff/amphibole_acq_fast.toml``
=====  ============  =========  =================  ===================================

Both grades use the same corners, uncertainties and derates. Setup is judged
at SS (0.63 V, 100 C) with OCV and hold at FF. At the fast grade the setup
slack at SS is at least zero at 610.94 ps with the 20 ps setup uncertainty
and OCV. Release 1.1's setup margin of +25.6 ps, which release 1.2 kept, is
not asked for at that grade, because the uncertainty already carries the
margin, and the base grade on the same GDS gains about 68 ps of setup. Hold
at FF keeps at least release 1.1's +8.3 ps at both grades, unless a run
record gives the reason, because hold does not depend on the period. The
targets that follow the grade are listed below.

==============================  ==================  ==================
Target                          Base grade          Fast grade
==============================  ==================  ==================
setup slack at SS, OCV          at least 0 ps       at least 0 ps
hold slack at FF                at least +8.3 ps    at least +8.3 ps
pass interval, 82,500 cycles    56.0 µs             50.4 µs
port register skew              33.9 ps             30.5 ps
power on the workload at TT     at most 75 mW       at most 75 mW
==============================  ==================  ==================

The power limit binds at the fast grade, whose clock draws more. Release
1.2 drew 63.4 mW at the base grade. Scaling its dynamic part by the ratio
of the clocks, 1.11, with the 19.2 mW of fixed macro power unchanged, gives
an estimate of 68 to 70 mW at the fast grade.

Every other target is the same at both grades and is absolute, as listed
below. The function, the ports, the workload and ``LANES`` do not change.

==============================  ============================================
Target                          Value
==============================  ============================================
``clk_ring``                    250 MHz
scan shift                      100 MHz on 16 chains
sample bus input budget         305 ps
result stream output budget     270 ps
ring port budgets               2.0 ns in and out
skew across core flops          at most 60 ps
SLVT share                      at most 32% of cells
signal layers                   M1 to M7
static drop on each rail        at most 3%, with a target of 2.0%
==============================  ============================================

The RTL of release 1.3 loads the rounding shift and the CFAR multiplier in
the units that use them rather than in the sequencer (sections 3.6, 3.7
and 4.4), and ``REV`` reads 0x00000103.

Every integer formula in this document uses floor division and is exact.
No library rounding is used in the model or the RTL.

2. Clocks, Resets and Modes
===========================

The block has two asynchronous clocks, listed below. The period of
``clk_core`` in the ``func`` mode follows the speed grade (section 1).

=============  ======================  ==============  ===============================
Clock          Period                  Uncertainty     Loads
=============  ======================  ==============  ===============================
``clk_core``   610.94 ps, fast grade   20 ps setup,    every register and all 17
               678.83 ps, base grade   8 ps hold       macros except the ring station
``clk_ring``   4.000 ns                120 ps setup,   ring station, setup and status
                                       8 ps hold       registers, their synchronizers
=============  ======================  ==============  ===============================

The constraints take the grade from the environment variable
``ACQ_GRADE``, which is ``fast`` by default or ``base``. The bounds on the
crossings and on the reset ports are one functional period of ``clk_core``
at the grade, in both modes (sections 7.2 and 7.3).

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

===========  ======  ==========================================  ====================
Register     Stages  Feedback                                    Initial state
===========  ======  ==========================================  ====================
C/A G1       10      s3 ⊕ s10                                    all ones
C/A G2       10      s2 ⊕ s3 ⊕ s6 ⊕ s8 ⊕ s9 ⊕ s10                ``CODE[9:0]``
Q5 XA        13      s9 ⊕ s10 ⊕ s12 ⊕ s13                        all ones
Q5 XB        13      s1 ⊕ s3 ⊕ s4 ⊕ s6 ⊕ s7 ⊕ s8 ⊕ s12 ⊕ s13     ``CODE[22:10]``
===========  ======  ==========================================  ====================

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

The rounding shift s is ``DETECT[3:0]``. The combiner holds it in its own
register ``setup_shift``, which feeds the bias and the shift of its four
rounding units and is loaded at the start of a search (section 4.4). A
22-bit value x is rounded to 12 bits by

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

The CFAR multiplier K is ``DETECT[15:8]``. The CFAR holds it in its own
register ``setup_k``, which selects the threshold multiples and is loaded
at the start of a search (section 4.4). For cell i of a pass, with E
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

The list does not see ``res_ready``. Its head entry moves into a one-entry
skid slice whenever the slice's skid register is empty, and only the slice
takes ``res_ready``, into its output valid and skid valid registers and the
load select of its output word. The slice holds at most two beats. The
list's clock gate opens on an insert or on a shift toward the slice, so no
port lies in the cone of its enable. The budget of ``res_ready`` counts from
the mean clock arrival at the registers, and a clock gate's clock arrives
well before that, so a path from the port to a gate enable or through the
list's shift logic would leave almost no setup slack at SS.

4. Pipeline, Pass, Stall and Dump
=================================

4.1 Read Pipeline
-----------------

A snapshot read reaches the lane accumulators at the sixth rising edge after
the macro samples its address. The stages are listed below.

=====  ===========================================================
Edge   Stage
=====  ===========================================================
0      address and ``ce_in`` sampled by the macro, whose clock gate
       samples the same enable at the same edge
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

In the cycle in which the core accepts a start (``setup_load``), the search
registers are loaded from the setup words that the core has copied
(interface, section 5.2). The sequencer loads its own, which are the code
setup, the first delay cell and the first and last bins. The combiner loads
``setup_shift`` from ``DETECT[3:0]`` and the CFAR loads ``setup_k`` from
``DETECT[15:8]`` under the same load condition, so each holds exactly the
value that the sequencer's register held before release 1.3, in every
cycle. The two registers sit in the units that use them because the wire
from the sequencer across the die into the rounding adders was the worst
path at the fast grade (design review, DR-34).

The accumulators have no reset. At every search start, and as the last step
of every abort of a capture or a search, the sequencer runs one clearing
dump with grid writes off. The stall is high for ``LANES`` cycles, or for
half the L1 code line rounded up where that is longer (``LANES`` ending in
0, 6, 7, 8 or 9), so that the clearing dump at a search start also fills the
whole L1 line. An abort's clearing dump has the same length, although its
window-shift bit is low and the code lines stay where they are, so that the
sequencer has one clearing length for every size. ``state`` reads searching
during the clearing dump of an abort.

At a search start the clearing dump also fills both code lines. The
generators are first stepped to the phase that is 2 × LANES samples before
the first sample of the first window, at one chip a cycle (at most 10,230
cycles). During the clearing dump they shift 2 × LANES samples into the code
lines, two a cycle, under the window-shift bit. The code lines then hold
exactly the contents of section 4.2 for sample 0 of the first pass, whatever
they held before.

While the generators are stepped, both frequency words are tuned from bin
−10 to b0, one bin a cycle, beginning in the cycle after the core takes the
start. The clearing dump waits for the load of the generators, their
stepping and the tuning. Its first stall cycle comes

    max(10, 9 + ⌊P/4⌋, b0 + 15)

cycles after the cycle in which the core takes the start, where
P = (−2 × D(0) − 2 × C + 1) mod 40,920 is the start phase of the generators
in samples and C is the length of the clearing dump in cycles. The three
terms are the load, the L5 generator's stepping at four samples a cycle, and
the tuning.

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

5. Sizes and Budgets
====================

5.1 Cells
---------

The lanes set the size of the block. Synthesis of the RTL at ``LANES`` = 192,
with each unit kept as a module, gave the counts below at the slow corner,
before scan insertion and layout.

=========================  =======  ===========
Unit                       Cells    Per lane
=========================  =======  ===========
L5 lane array              51,238   267
L1 lane array              6,375    319
all other units            17,619
all units                  75,232
=========================  =======  ===========

A lane's share includes its part of the code line, of the broadcast copies
and of the clock gates. The flat netlist that layout took at RTL freeze had
74,711 cells, 15,012 of them registers, and 41,520 µm² of area with the
macros. The result slice of section 3.8 brought it to 75,098 cells, 15,113 of
them registers, and 41,561 µm². An L5 lane together with its tenth of an L1
lane costs about 300 cells.

``LANES`` is set from this count to come nearest 80,000 placed cells. The
placement of an earlier netlist grew from 70,648 synthesized to 73,424
placed cells (3.9%) through repair and port buffers, before any clock tree.
The same growth puts the present netlist near 77,600 placed cells, and the
clock tree and the hold repair at the fast corner add to that.
``LANES`` therefore stays at 192. The placed count of the signed-off layout
decides, and it is kept in the table of runs.

5.2 Outline
-----------

The outline is fixed at 63% utilization of the notched core, counting the
synthesized cells, the tap cells and the macros. The macro area is listed
below.

======================  =====  ==============  ==========
Macro                   Count  Size (µm)       Area (µm²)
======================  =====  ==============  ==========
``fakeram7_256x256``    10     33.25 × 84.00   27,930
``fakeram_256x64``      4      16.72 × 42.00   2,809
``fakeram7_128x64``     1      16.72 × 21.60   361
``fakeram7_256x32``     2      8.36 × 42.00    702
total                   17                     31,802
======================  =====  ==============  ==========

The height comes from the snapshot array, which must fit below the notch.
Two macros and a 2.16 µm gap take 170.16 µm, which rounds up to 170.37 µm of
rows, and a 2.16 µm margin on each side gives 174.69 µm of die below the
notch. With the notch at 35% of the height, the die is 268.92 µm tall. The
width then follows from the notched core area that 63% requires, with the
notch at 40% of the width. ``flow/outline.py`` does this arithmetic from the
synthesis area report and writes ``flow/outline.mk``. The result for the
present netlist is given below.

===========================  ===========================
Figure                       Value
===========================  ===========================
cells, synthesized           9,718 µm²
taps                         134 µm²
macros                       31,802 µm²
notched core                 66,155 µm²
die                          296.568 × 268.920 µm
notch (north-east corner)    118.584 × 94.230 µm
notch share                  40.0% of width, 35.0% of height
notched die                  68,579 µm²
core inset                   2.16 µm on every edge
===========================  ===========================

The macros take 48% of the notched core, and the snapshot array alone 42%.

5.3 Pass Interval
-----------------

Section 4.6 gives the budget of a pass. The RTL spends it as follows at
``LANES`` = 192.

==================================  =================  ==============
Part                                Budget (cycles)    RTL (cycles)
==================================  =================  ==============
streaming                           81,840             81,840
two dumps                           384                384
fill, tail and turnaround           at most 276        14
total                               at most 82,500     82,238
==================================  =================  ==============

The RTL's interval is 81,854 + 2 × ``LANES`` cycles, which is 82,302 at the top
of the range. The testbench measures the interval from outside through
``STATUS.passes`` and reports 82,266 cycles, which is larger by up to one
status refresh round trip (about 50 core cycles).

The interval is counted in cycles, so it is the same at both grades and
only its time changes. The times at each grade are given below.

=====  =========  ====================  ==================
Grade  Period     Limit, 82,500 cycles  RTL, 82,238 cycles
=====  =========  ====================  ==================
base   678.83 ps  56.0 µs               55.8 µs
fast   610.94 ps  50.4 µs               50.2 µs
=====  =========  ====================  ==================

5.4 Broadcast to Accumulator
----------------------------

The lane path starts at a broadcast register copy and runs through the
fan-out to about 16 lanes, the code multiply, the add and the shift select
into the accumulator. It has no timing exception. The budget below uses the
estimated flop and clock figures of the design review at both grades. The
derate on the clock paths scales with the period, and the other figures
stay as they are.

==========================================  ==========  ==========
Item                                        Base (ps)   Fast (ps)
==========================================  ==========  ==========
clock period                                678.83      610.94
setup uncertainty                           −20         −20
skew across core flops                      −60         −60
5% derate on the clock paths                about −22   about −19.8
setup of the accumulator flop               about −23   about −23
clock-to-output and logic before derate     527.5       464.9
clock-to-output                             about −70   about −70
code multiply                               about −40   about −40
fan-out, add and select                     about 420   about 355
==========================================  ==========  ==========

The period of the fast grade is 67.89 ps shorter. The clock derate gives
back about 2 ps of that, and the logic carries the 5% derate, so the
fan-out, add and select lose about 63 ps and get about 355 ps. The add is
a parallel-prefix network sized by timing. Note that the kit's scan flop
shows about 35 ps of setup at the slow corner in the placed design, so the
true figure for fan-out, add and select is nearer 405 ps at the base grade
and 343 ps at the fast grade. The layout is closed at the fast grade, so
the fast column is the one that the lanes must meet.

5.5 Stall
---------

The stall path has the same frame as the lane path, with the 40 ps select of
the stalled register in place of the code multiply. The buffer tree from
the stall register's output therefore gets the time that section 5.4 leaves
for the fan-out, add and select, about 417 ps at the base grade and about
355 ps at the fast grade. At the base grade the tree was budgeted at
380 ps, which kept every register that the stall reaches within about
180 µm of the stall register. That budget does not fit the fast grade. The
tree is budgeted to fit instead, with the same 37 ps held back, which gives
about 317 ps.

The reach shrinks with the budget. The delay of a repeated trunk grows in
proportion to its length, so 180 µm × 317/380 gives a reach of about
150 µm. The root and leaf buffers take a part of the delay that does not
shrink with the length, so the reach of a layout can be shorter than this,
and the stall slack report of each layout decides. The budgets of both
grades are listed below.

==================================  ===============  ===============
Item                                Base grade       Fast grade
==================================  ===============  ===============
time left for the tree              about 417 ps     about 355 ps
tree budget                         380 ps           about 317 ps
held back                           about 37 ps      about 37 ps
reach from the stall register       about 180 µm     about 150 µm
==================================  ===============  ===============

The layout is closed at the fast grade, so every register that the stall
reaches must lie within about 150 µm of the stall register, which sits at
the centroid of the lane flops. The stall register drives a root buffer,
and the root drives the trunk of section 6.5, whose net is kept on M5 to
M7. The stall stays one registered net that every register obeys in the
next cycle, with no timing exception at either grade.

5.6 Accumulate Loop and Snapshot Read
-------------------------------------

Each lane's accumulate stays a single-cycle loop at both grades. The loop
runs from the accumulator through the add and the shift select back into
the accumulator. It starts and ends at the same flop and has neither the
fan-out nor the code multiply of section 5.4, so that budget covers it.

The snapshot read keeps its six edges (section 4.1). Every edge is used, so
no stage can be added for the faster clock, and the path between each pair
of edges must fit one period of the grade. The first path runs from the
macro's clock through its read access and the select along the macro row
into the reader's word register. The macro's clock arrives after the mean
register arrival by its offset (section 7.1), and that offset counts against
each read in full. A later macro clock in turn adds to the setup of the
writes into the macro and takes from their hold, so the offset is set from
the read and write slacks together. At the fast grade every read has
67.89 ps less than at the base grade.

5.7 Port Skew
-------------

The port budgets are counted from the mean clock arrival at the registers,
so a port register that is clocked away from the mean spends part of its
budget. Sign-off's ``clocks`` group therefore holds the registers on port
paths within 5% of the period from that mean, with a floor of 30 ps. The
bound follows the grade, as listed below.

=====  =========  ==========
Grade  Period     Port skew
=====  =========  ==========
base   678.83 ps  33.9 ps
fast   610.94 ps  30.5 ps
=====  =========  ==========

The port registers of the capture, the result skid slice and the peak list
are held within about 25 ps of the mean, which meets the fast grade's bound
and so the base grade's on the same layout.

5.8 Supply Drop
---------------

The static drop on each rail (``VDD`` and ``VSS``) must stay within 3% of the
supply at the workload's power. The power of the cells comes from the
``workload`` run, and each macro adds a fixed power as listed below.

======================  =====  ==========  =======
Macro                   Count  Each        Total
======================  =====  ==========  =======
``fakeram7_256x256``    10     1.5 mW      15.0 mW
other macros            7      0.6 mW      4.2 mW
all macros              17                 19.2 mW
======================  =====  ==========  =======

By the estimate of the design review, the lane array draws about 40 mW, or
2.9 W/mm² at 0.6 density. A mesh fed at single points 50 µm apart would drop
about 4.9% there, so the feeds are modelled as bump footprints on the M9
straps (section 6.4) and the lanes are held near 0.5 density.

The workload runs at the clock of the grade, so the fast grade draws more
power and sets the drop of the one layout. The 3% limit and the target of
2.0% hold at both grades. The macro clock gates and their feed buffers
stand on rail lines of their own, so that no two of them load one rail
line side by side (section 7.1).

6. Floorplan
============

6.1 Regions
-----------

The block is a rectangle with its north-east corner notched out. The notch
holds no rows, straps or blockages of the block, so it is free for the
chip's tracking-channel block. The regions below follow the data flow from
the sample pins on the west edge to the result pins in the notch.

=======================  ======================================================
Region                   Contents
=======================  ======================================================
snapshot array           south-west, ten 256x256 macros in five columns
                         (section 6.2)
lane array               south-east, from 2 µm east of the snapshot array to the
                         core's east edge and up to the notch, holding the
                         lanes, code generators, wipe-off, broadcast registers
                         and the stall register
read strip               20 µm above the snapshot array, holding the readers'
                         word registers and bank select and the capture's write
                         registers
north-west leg           grid macros and row buffers at its north edge, and the
                         capture, sequencer, ring station, combiner, CFAR and
                         peak list, which are placed without a region
notch                    empty
=======================  ======================================================

The lane array region is 99.68 × 170.37 µm (16,982 µm²) for the outline of
section 5.2.

6.2 Macros
----------

A script finds the macros by master and places them on the manufacturing
grid at R0 or MY only. The kit's macros carry their pins on the west edge at
R0, and MY puts them on the east edge. The snapshot columns are given below, with
the lower-left corner of each column.

=======  ===========  ======  =========================================
Column   x (µm)       Orient  Gap to the east
=======  ===========  ======  =========================================
0        2.16         MY      10 µm pin channel, facing column 1
1        45.41        R0      2.16 µm, back to back with column 2
2        80.82        MY      10 µm pin channel, facing column 3
3        124.07       R0      10 µm pin channel of column 4
4        167.32       R0      2 µm keep-out to the lane array
=======  ===========  ======  =========================================

Column N holds bank N of both bands, with ``u_snap_l5.g_bank[N]`` at
y = 2.16 µm and ``u_snap_l1.g_bank[N]`` above it at y = 88.32 µm. The array
ends at x = 200.57 µm. Column 4 faces west into a channel of its own rather
than east toward the lanes. Facing east, its 1,024 data pins and those of the
other columns had to pass the notch corner to reach word registers beside the
lanes, and the first global route overflowed there (3,199 nets against 1,773
tracks). The word registers now sit in the read strip, where every channel
opens, and only the 4-bit samples of each band cross to the lanes.

The four L5 grid macros (``u_grid_l5.g_macro[0..3]``) form two rows of a
mirrored pair at the north core edge, their east side 20 µm short of the
notch so that the ring station keeps the strip beside the ring pins. The two
CFAR row buffers (``u_cfar.g_row[0..1]``) form a mirrored pair west of them,
and the L1 grid macro (``u_grid_l1``) sits under the row buffers. Every macro
has a 2 µm halo for placement and for the power grid.

6.3 Pins
--------

Pins are placed by script from ``flow/pin_order.cfg``, which gives the order
bit by bit. West edges run from south to north and south edges from west to
east, and each edge's pins are centred on it. The edges are listed below.

===============  ============================  =====  =========  ======================
Edge             Position                      Layer  Pitch      Ports in order
===============  ============================  =====  =========  ======================
west             x = 0, beside the north-west  M4     4.800 µm   ``smp_valid``,
                 leg                                             ``smp_data[0:7]``,
                                                                 ``clk_core``,
                                                                 ``rst_core_n``
notch west       west edge of the notch        M4     0.864 µm   ``ring_in_valid``,
                                                                 ``ring_in_frame[0:47]``,
                                                                 ``clk_ring``,
                                                                 ``rst_ring_n``,
                                                                 ``ring_out_valid``,
                                                                 ``ring_out_frame[0:47]``
notch south      south edge of the notch       M5     1.536 µm   ``res_ready``,
                                                                 ``res_valid``,
                                                                 ``res_data[0:63]``
south            y = 0                         M5     8.400 µm   ``scan_en``, then
                                                                 ``scan_in[N]`` and
                                                                 ``scan_out[N]`` for
                                                                 N = 0 to 15
===============  ============================  =====  =========  ======================

Each of the 210 pins is 0.024 µm wide and reaches 0.096 µm into the die
from its edge.

6.4 Power Grid
--------------

The grid is built from the layers below. The pitch of a strap is the
distance between two straps of the same rail.

=====  ============  ===========  ==============================================
Layer  Width (µm)    Pitch (µm)   Use
=====  ============  ===========  ==============================================
M1     0.018         row          rails along the rows
M2     0.018         row          rails along the rows
M5     0.120         5.4          straps over the cells and across the macros
M6     0.288         5.4          straps
M7     0.544         16.67        under the M9 straps, carrying the mesh to M6
M8     1.600         8.33         mesh
M9     3.200         16.67        mesh and feed points
=====  ============  ===========  ==============================================

The macros carry their supply pins on M4 and are joined to the M5 straps
that cross them. The vias between M6 and M7 and between M8 and M9 are spread
to a cut pitch that meets the cut spacing rules.

Bumps stand 50 µm apart on each rail, with the ground bumps offset by 25 µm
in x and y, so three M9 straps of each rail fall in one bump pitch. For the
drop analysis, each bump feeds its rail at points every 2 µm along 16 µm of
the M9 strap under it. ``flow/bump_sources.py`` writes these points from the
placed layout.

6.5 Placement
-------------

The registers of the lanes, code generators, wipe-off and readers, and the
logic in their fan-in, are held in the lane array region during global
placement at a target density of 0.55, which left the region at 51% density
in the first placement. The region is removed after global placement,
because repair buffers belong to no group and the legalizer would push them
out of the region, far from their loads.

After global placement a script moves the stall register to the centroid of
the lane flops and rebuilds its fan-out as a trunk. The loads are split into
16 groups by location, and each group gets a ``BUFx12f`` for the loads of the
register's polarity and an ``INVx11`` for the others, at the group's centre.
A ``BUFx16f`` beside the register drives the 32 trunk cells. The trunk net is
held against repair and routed on M5 to M7, and repair builds the leaves.

Signals are routed on M2 to M7. M8 and M9 carry power only.

6.6 Spare Cells
---------------

The base layers carry a pool of spare cells, so that a logic fix after the
base masks are made can be wired in metal alone. The pool is about 1.5% of
the logic cells and stands in clusters on a regular grid over the whole
standard-cell area, so that a fix never has to reach far for a gate.

Grid points lie 30 µm apart in x and y over the extent of the rows. A
30 µm grid leaves every point within 21.2 µm (half the diagonal) of a grid
point, inside the 25 µm that a fix wire is allowed to run. A point over a
macro moves to the nearest row, and it is dropped when that row lies more
than 15 µm away or another cluster already stands within 15 µm. The pin
channels between the snapshot columns hold no rows and no logic, so they
get no clusters. The grid gives the clusters below.

==========================  ========  =====================================
Region                      Clusters  Grid
==========================  ========  =====================================
lane array                  24        4 columns by 6 rows, the west column
                                      on the region's edge
north-west leg              19        4 rows from the read strip to the
                                      north edge, around the grid macros,
                                      with the capture corner in the west
                                      column and the back end by the notch
                                      in the east column
total                       43
==========================  ========  =====================================

Each cluster holds the cells listed below. The mix covers the small fixes
that a logic change after sign-off usually needs: a gate, an inverted
enable, a register stage or a repaired hold path.

=========  ======================  =====  ===================================
Kind       Cell                    Count  Use
=========  ======================  =====  ===================================
``flop``   ``SDFHx1``              3      register stage, the flop that every
                                          register of the block uses
``nand2``  ``NAND2x1``             4      general logic
``nor2``   ``NOR2x1``              4      general logic
``aoi21``  ``AOI21x1``             2      enables and set/clear terms
``oai21``  ``OAI21x1``             2      enables and set/clear terms
``aoi22``  ``AOI22x1``             1      two-way select
``xor2``   ``XOR2x1``              1      compare and polarity
``ao22``   ``AO22x1``              2      2:1 multiplexer with an inverter,
                                          since the kit has no mux cell
``inv1``   ``INVx1``               4      polarity
``inv4``   ``INVx4``               1      stronger drive
``buf2``   ``BUFx2``               2      repeater
``buf4``   ``BUFx4``               1      repeater for a longer wire
``hold``   ``HB1xp67``             3      hold repair after a fix
tie        ``TIELOx1``             1      drives every spare input
tie        ``TIEHIx1``             1      unconnected, for an input that a
                                          fix must hold high
=========  ======================  =====  ===================================

The 43 clusters hold 1,290 spare cells and 86 tie cells, 1.5% of the logic
cells of the routed block. Spare outputs are open, and spare flops have D,
SE and SI tied low, so a flop is a plain register until a fix rewires it.
The spare flops are clocked by ``clk_core`` from the register tree, so a
fix needs no new clock wire. They are added after the scan chains are
stitched and are in no chain (section 7.4).

Spares are named ``spare_NN_KIND_I``, with ``NN`` the cluster and ``I`` the
index within the kind. The tie cells are ``spare_NN_tie_low`` and
``spare_NN_tie_high``, and the tie net is ``spare_NN_low``. Every later step
tells spares by the ``spare_`` prefix. ``flow/spare_cells.tcl`` inserts them
after global placement, after the stall trunk and the scan stitch and
before the clock tree, and detailed placement gives them legal sites. The
gates, tie cells and tie nets are dont_touch from the start. The flops are
made dont_touch once the tree is built, because the tree builder stops on a
dont_touch sink. The outline is unchanged, and the spares raise the
utilization of the notched core by about 0.2 points.

6.7 Revision Ties
-----------------

Each of the 16 bits of ``REV`` (major 15:8 and minor 7:0, interface section
4.3) comes from a ``TIEHIx1`` and a ``TIELOx1`` cell side by side, of which
one drives the bit's net into the read multiplexer. A bit is flipped by one
metal edit, which moves the net from one cell's output to its neighbour's.

``acq_rev_bit`` instantiates both cells under ``dont_touch``. Synthesis
then keeps the unused cell and reads the used one's output as a net, so
the constant is not folded into the multiplexer. In the layout, the
floorplan step marks both cells and their nets dont_touch before the tie
repair, which would otherwise replace the driving cell with copies at its
loads and remove the other (``flow/revision_ties.tcl``). The mark stays in
the database and holds the cells against resizing, buffering and the ECO
stage. After global placement each pair is fixed on adjacent sites next to
the place of its driving cell. The equivalence checks read each tie cell's
Liberty function, a constant, which equals the RTL's value.

7. Clocking
===========

7.1 Clock Trees
---------------

Each clock has one buffer tree from its port, with the sinks listed below.
Periods and uncertainties are those of section 2.

=============  =====================================================  ===========
Clock          Sinks                                                  Skew
=============  =====================================================  ===========
``clk_core``   every core register, 59 register clock gates and the   60 ps
               17 macro clock gates, each fed by a buffer of its
               own, whose outputs clock the macros
``clk_ring``   the ring station, its two clock gates, the setup and
               status registers and the synchronizers into
               ``clk_ring``
=============  =====================================================  ===========

The skew limit holds across all core flops, the lanes included, because skew
between the broadcast registers, the stall register and the accumulators
counts against sections 5.4 and 5.5. The macro clock gates are taken off the
clock before the tree is built, because a separate macro tree would arrive
much earlier than the register tree and cost hold buffers on every macro
input. Afterwards each gate is placed beside its macro and fed by a clock
buffer of its own from a register tree net whose driver stands within 100 µm
of the gate. The tree net so carries one more input, and the buffer drives
the wire to the gate. Each gate and each feed buffer is placed in the row
nearest its place, under a pair of M5 supply straps whose via stacks feed
it, on rail lines that no other gate or feed within 20 µm uses, and is held
FIRM. In release 1.2 legalization set feed buffers side by side beside the
tree driver, which made them the worst ``VDD`` drop point. The feed wire and
the gate's wire to the macro are routed on M5 to M7. The timer picks the net
once the tree stands, so that each macro's clock arrives 5 ± 15 ps after
the mean register arrival at SS where the nets allow. The gate takes about
30 ps more than a leaf buffer, and the L5 snapshot macros' clock pins lie 41
to 92 µm from the nearest row, so a gate hung on its nearest leaf's input
net clocked its macro up to 194 ps late, which took the reads' setup margin.
A late macro clock takes from the hold of the writes into the macros, so the
ECO repairs hold on those writes with a hold uncertainty of 30 ps at the
macro clock pins, 22 ps beyond the clock's 8 ps. Release 1.2 kept 14 ps,
which the routing of the ECO's repairs spent once the feed buffers were set
by the rule above (design review, SG-2). The port budgets are counted from
the mean clock arrival at the registers, so the constraints are read again
once the tree stands. Hold is repaired at the fast corner, and the macro
inputs need about 50 ps of hold.

The tree builder spends skew on setup up to its bound, and routing adds to
it where the clock wires cross crowded areas. The bound is therefore 25 ps,
and the tree is not changed after routing. On the first layouts of release
1.1, a bound of 40 ps left a branch over the read strip one buffer deeper
than the rest and 60 ps late once routed, and moving late branches one level
up the tree after routing crowded single nets with up to 24 moved buffers.

The block is flat and holds no hardened block, so its flat timing with
extracted parasitics is the only timing there is, and no block timing
model enters it.

7.2 Resets
----------

Each reset port is sampled by a two-flop synchronizer in its own domain and
then registered once more for each region, as listed below.

================  ===================  =============  =====================================
Port              Synchronizer         Clock          Registered copies
================  ===================  =============  =====================================
``rst_core_n``    ``u_rst_core_sync``  ``clk_core``   ``rst_front``, ``rst_lanes``,
                                                      ``rst_seq``, ``rst_back``,
                                                      ``rst_control``
``rst_ring_n``    ``u_rst_ring_sync``  ``clk_ring``   ``rst_ring``
================  ===================  =============  =====================================

The reset ports reach only the first synchronizer stage. That path is bounded
to one functional core period of the grade, in both modes, and has no hold
check, because the port may change at any time.

7.3 Crossings
-------------

Every signal between the two clocks passes one of the synchronizers below,
or is a held word that the far side takes under a synchronized signal.

==============================  ============  =====================================
Synchronizer                    Into          Signal
==============================  ============  =====================================
``u_cdc.u_sync_request``        ``clk_core``  command and refresh request
``u_cdc.u_sync_ring_reset``     ``clk_core``  ring-reset flag
``u_cdc.u_sync_acknowledge``    ``clk_ring``  acknowledge
``u_cdc.u_sync_core_reset``     ``clk_ring``  core-reset flag
``u_cdc.u_sync_flag_echo``      ``clk_core``  station's copy of the core-reset flag
==============================  ============  =====================================

The command and setup words of the station, and the status and outcome words
of the core, are held while the request or acknowledge is high. Paths between
the clocks are bounded to one functional core period of the grade, in both
modes and without hold, which keeps every bit of a held word within one
core cycle.

7.4 Scan
--------

The layout swaps every flip-flop for its scan twin after the floorplan and
stitches 16 chains after global placement. Chains 0 to 14 hold the
``clk_core`` flops, split evenly by x into 15 strips, and chain 15 holds the
``clk_ring`` flops, so no chain mixes clocks. A chain climbs the west half
of its strip and returns down the east half, so both ends lie near its pins
on the south edge. Falling-edge flops head a chain, which therefore needs no
lockup latch. A chain never ends on the first stage of a synchronizer, and a
buffer beside the tail drives ``scan_out``. The 129 spare flops are added
after the stitch and belong to no chain.

In ``shift`` mode ``scan_en`` is 1, both clocks run at 10 ns and the scan ports
have 2.0 ns budgets. In ``func`` mode ``scan_en`` is 0 and the scan ports carry
the budgets of the core ports (305 ps in, 270 ps out), counted on ``clk_core``
for chains 0 to 14 and on ``clk_ring`` for chain 15.

7.5 Clock Gating
----------------

The 42 clock gates are the kit's integrated gate behind ``acq_clock_gate``,
all on ``clk_core``. Their test enable is ``scan_en``, so every gate is open in
``shift``. They are listed below.

==================  =====  ==========================================
Unit                Gates  Gated registers
==================  =====  ==========================================
``u_lanes_l5``      25     accumulators and code line of each of 12
                           groups, and the dump chain
``u_lanes_l1``      5      the same for 2 groups, and the dump chain
``u_reader_l1/l5``  2      word register
``u_capture``       1      packing register
``u_grid_l5/l1``    4      write and read-capture registers
``u_combine``       1      working registers
``u_cfar``          1      working registers
``u_peaks``         3      detection, list and output slice registers
==================  =====  ==========================================

8. Verification and Sign-off
============================

The block is verified against a Python reference model with a self-checking
testbench, and signed off with the installed sign-off command, configured
once for each speed grade (section 1). Each grade has its own design
description, which gives the testbench its clock period and the power check
its workload period. The project's own checks cover the targets that the
command does not measure, each at the period of the grade it is run for. The
Amphibole-ACQ verification document gives the runs, the checks, their
results and what has not been run.
