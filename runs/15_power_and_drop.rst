..
   ============================================================================
   15_power_and_drop.rst
   Where the power and the static drop of layout E17 go
   ============================================================================

=========================================
Run Record 15: Power and Drop of E17
=========================================

1. Runs
=======

Release 1.1 draws 131.4 mW at TT on the workload, and its static drop on
``VSS`` is 2.77% against the specification's 3%, up from 1.97% in release
1.0. This record measures both on the 1.1 layout E17 as the clean run F11
built it at commit 6c7e470, from that run's build folder, so that the figures
add up to F11's. No recipe was changed.

The figures were made by ``make power-study`` (``scripts/power.mk`` and
``scripts/power_layout.mk``, commit 0020169) with the build folder of F11 as
``STUDY_BUILD``. Its inputs are the final DEF, sign-off's TT parasitics
(``parasitics/TT.spef``, the same file as SS and FF), the workload's switching
activity that sign-off measured (``activity/activity.tcl``), sign-off's
static drop files (``ir/``) and the feed points of ``signoff/power_sources.toml``.

::

   make power-study STUDY_BUILD=<F11 build> STUDY_DIR=build/power_study
   make power-drop  STUDY_BUILD=<F11 build> COMPARE_BUILD=<F12 build>

===  =====================================  ===========================  ==========
Run  Targets                                Build                        Time
===  =====================================  ===========================  ==========
W1   ``power-classes``, ``power-gating``    F11 (E17)                    9 min 42 s
W2   ``power-tree``, ``power-flavors``,     F11 (E17)                    12 min
     ``power-drop``
W3   ``power-drop`` with ``COMPARE_BUILD``  F11 (E17) against F12 (E13)  62 s
W4   ``power-drop``                         F13 (E18)                    28 s
W5   ``power-study``                        F11 (E17)                    16 min 7 s
F12  ``make signoff`` in a fresh clone      commit 3c7c757, release 1.0  71 min
===  =====================================  ===========================  ==========

W1 and W2 were run from these scripts before they were committed. A second
``make power-study`` on F11's build from commit 398c23c, run W5, wrote the
same tables, apart from the seconds of the timer's trial, in 16 minutes 7
seconds. F12 rebuilt release 1.0's layout E13 for the comparison. It gave ``SIGNOFF
PASS`` with 29 checks, and each of the 14 figures of release 1.0's
``runs/signoff.csv`` came out the same, among them 131.201 mW, a setup slack
of +30.849 ps and a hold slack of +8.032 ps. So E13 was rebuilt exactly.
Each target was also run once on a bad input: an activity file cut short
(``POWER_STUDY FAIL ... truncated``), a DEF cut at 150,000 lines
(``POWER_TREE FAIL 148629 components read, 190313 declared``), a missing
DEF, and a power figure 5% off (``... +5.098% (limit 2%)``).

2. Power by Class and Unit
==========================

The study reads each pin's activity from sign-off's file, the platform's TT
Liberty of the three flavors and the macro power views that sign-off wrote
from the specification. Every one of the 351,447 pins is annotated. The sum
is 131.373 mW against F11's ``power_mw`` of 131.373 mW, a difference under
0.001%. The fixed macro power of the specification (1.5 mW for each of the
10 snapshot macros and 0.6 mW for each of the other 7) is added as sign-off
adds it.

========================  ======  ========  =========  =======  =======  =====
Class                     Cells   Internal  Switching  Leakage  Total    Share
                                  (mW)      (mW)       (mW)     (mW)
========================  ======  ========  =========  =======  =======  =====
macros, from their views  17      67.450    0.095      2.191    69.736   53.1%
macros, fixed power       17      –         –          –        19.200   14.6%
registers                 15,242  22.293    1.305      0.046    23.644   18.0%
clock network             707     3.166     6.588      0.003    9.757    7.4%
combinational             68,278  3.564     5.342      0.131    9.036    6.9%
total                             96.473    13.330     2.370    131.373
========================  ======  ========  =========  =======  =======  =====

Registers are every flop (scan, spare and synchronizer flops too), with the
internal power of all pins, the clock pin's included, and the switching of
their outputs. The clock network is the 665 buffers and 42 clock gates
between the clock ports and the register and macro clock pins, with the
switching of every clock net and its pin loads. Combinational cells are the
rest: logic, hold, repair and port buffers, the stall trunk, tie and spare
gates. The clock pins alone draw 19.44 mW in the registers and 67.45 mW in
the macros, so the clock drives 96.6 mW of the 131.4 mW.

The units below follow the RTL path of each name. A cell that the tools
named takes the unit of its nearest named loads.

====================  ======  =========  =====  =====  =======
Unit                  Macros  Registers  Clock  Comb.  Total
                      (mW)    (mW)       (mW)   (mW)   (mW)
====================  ======  =========  =====  =====  =======
lanes L5              –       17.895     0.089  6.932  24.916
lanes L1              –       2.426      0.016  0.707  3.149
broadcast and wipe    –       1.283      –      0.691  1.975
readers               –       0.092      0.001  0.140  0.234
grids                 –       0.015      0.002  0.003  0.021
combiner              –       0.336      0.001  0.013  0.349
CFAR                  –       0.162      0.001  0.009  0.172
peaks                 –       0.054      0.002  0.005  0.061
ring and CDC          –       0.258      –      0.004  0.263
capture               –       0.083      0.001  0.001  0.085
scan and test         –       –          –      0.473  0.473
clock tree            –       –          9.644  –      9.644
snapshot macros (10)  56.059  –          –      –      56.059
grid macros (5)       23.483  –          –      –      23.483
CFAR row macros (2)   9.393   –          –      –      9.393
other                 –       1.039      –      0.056  1.095
total                 88.936  23.644     9.757  9.036  131.373
====================  ======  =========  =====  =====  =======

"Other" is the sequencer with the stall trunk (0.601 mW), the code
generators (0.240 mW), the spare cells (0.240 mW, the clock pins of the 129
spare flops) and the core reset registers. "Scan and test" is the 3,675 hold
buffers on the scan paths, which follow the data in function mode.

3. Clock Gating and Register Activity
=====================================

The open share of a gate is the toggles of its gated clock over those of
``clk_core``, and the duty of its enable agrees with it to two decimals for
every gate. The 42 gates hold 13,678 registers, and everything below them
draws 23.99 mW.

==========================  =====  ==============  =============  ================
Gates                       Count  Registers each  Open cycles    Power below (mW)
==========================  =====  ==============  =============  ================
lane accumulate, L5 and L1  14     704 or 440      96.23%         23.81 for the
lane code, L5 and L1        14     31 to 200       95.84%         28 lane gates
combiner work               1      1,010           5.07%          0.131
CFAR work, readers' words   3      629 or 256      1.19 to 1.50%  0.033
grids, lane dumps           6      44 to 88        0.05 to 0.51%  0.002
capture, peaks              4      49 to 512       0.00%          0.000
==========================  =====  ==============  =============  ================

The lanes are the power of the block's logic. Behind gates that pass 96% of
the edges, the bits of each lane accumulator change far less often than
they are clocked: bits 1 to 4 in 50 to 57% of the open cycles, bit 5 in
28%, bit 7 in 7.1%, bit 8 in 3.6% and bits 15 to 21 in 0.1% or less. Bit 0
did not change in the workload. Every gate other than the lanes' is open 5%
or less and its registers draw 0.04 mW or less.

The 1,564 registers behind no gate change in 8.70% of their cycles on
average (output toggles per clock cycle, which for a flop without enable is
the share of cycles in which D differs from Q). Their clock pins draw
2.60 mW. By unit:

=======================  =========  =============  =========  ==============
Unit                     Registers  Share          Under 25%  Clock pin (mW)
=======================  =========  =============  =========  ==============
broadcast and wipe       424        28.48%         194        0.749
ring and CDC             270        0.59%          270        0.256
combiner                 127        0.26%          127        0.231
CFAR                     78         0.13%          78         0.143
capture                  44         0.00%          44         0.081
peaks                    27         0.00%          27         0.052
readers                  22         16.76%         14         0.039
lanes L5 and L1, grids   24         0.02 to 0.14%  24         0.045
other (sequencer, code)  548        1.76%          541        1.006
total                    1,564      8.70%          1,319      2.601
=======================  =========  =============  =========  ==============

There are 195 groups of such registers, 965 bits with 1.55 mW of clock pin
power, that load a new value in fewer than a quarter of the cycles. The
largest are listed below. The full list is in ``gating.txt`` of the study.

==========================  ====  ============  ==========  ==============
Group                       Bits  Unit          Load share  Clock pin (mW)
==========================  ====  ============  ==========  ==============
``u_seq.frequency_l5[*]``   32    sequencer     0.02%       0.062
``u_seq.frequency_l1[*]``   32    sequencer     0.02%       0.058
``u_cdc.setup_code[*]``     23    ring and CDC  0.00%       0.043
``u_seq.code_setup[*]``     23    sequencer     0.00%       0.043
``u_seq.phase_span[*]``     17    sequencer     0.00%       0.031
``u_capture.taken[*]``      17    capture       0.00%       0.031
``u_code_l1.remaining[*]``  16    code          0.21%       0.030
``u_code_l5.remaining[*]``  16    code          2.09%       0.030
``u_seq.passes[*]``         16    sequencer     0.00%       0.029
``u_cfar.tag_index[*][*]``  16    CFAR          0.24%       0.029
==========================  ====  ============  ==========  ==============

4. Clock Tree
=============

The ``clk_core`` tree of E17 has 698 cells: 656 buffers and 42 gates on
eight levels. It draws 9.73 mW, of which 6.57 mW is switching.

======  =====  =======================  ==========  =========  ======
Level   Cells  Kinds                    Power (mW)  Wire (µm)  Flops
======  =====  =======================  ==========  =========  ======
1 to 3  4      BUFx16f, BUFx12f         0.133       754        0
4       9      8 BUFx12f, 1 gate        0.212       912        0
5       46     27 buffers, 19 gates     0.420       900        0
6       51     43 buffers, 8 gates      0.995       3,924      0
7       483    469 buffers, 14 gates    7.24        16,247     12,415
8       105    BUFx12f, BUFx16f, BUFx8  0.725       3,280      2,668
======  =====  =======================  ==========  =========  ======

Leaf nets, which drive flop and gate clock pins, are 20,551 µm long (2.58 pF,
1.86 mW of wire switching, 11.5 mm of it on M2 and M3). Trunk nets are
4,998 µm (0.62 pF, 0.45 mW), and the 17 macro clock nets 561 µm. The tree's
non-default rule (double spacing) covers 16 nets and 1,925 µm, mostly on M6
and M7. Their wire has 0.125 fF/µm on M6 against 0.132 for other clock wire
there, so the rule saves about 0.02 mW and blocks about 0.5% of the M6 and
M7 tracks. The ``clk_ring`` tree is 9 buffers and 0.03 mW.

The tree of E13 had 492 cells on nine levels and drew 9.32 mW. The bound of
25 ps in place of 40 ps (run record 12) cost about 206 buffers and 0.4 mW.

5. Threshold Flavors
====================

E17 holds 7,340 SLVT cells (2.20 mW, 91 µW of leakage at TT) and 76,887 LVT
cells (40.23 mW, 87 µW of leakage), and no RVT cell. Leakage is 1.8% of the
block's power at TT, so the flavors set little of it. The cells that could
take the next slower flavor by their worst setup slack at SS (func mode,
sign-off's SPEF, the timer at +25.6 ps like sign-off) are counted below,
with the clock tree left out. The delay is the slower cell's arc at SS for
the cell's own slew and load.

===========  ==============  ======  ==================  =====================
Move         Slack band      Cells   Leakage saved (µW)  Mean delay added (ps)
===========  ==============  ======  ==================  =====================
SLVT to LVT  25 to 50 ps     46      0.5                 8.2
SLVT to LVT  50 to 100 ps    1,673   15.3                7.5
SLVT to LVT  100 ps or more  5,620   66.6                7.6
LVT to RVT   25 to 50 ps     104     0.1                 16.6
LVT to RVT   50 to 100 ps    7,799   9.6                 16.7
LVT to RVT   100 ps or more  66,375  62.6                15.3
LVT to RVT   unconstrained   1,902   3.7                 7.5
===========  ==============  ======  ==================  =====================

No cell has less than 25 ps. The bands overstate what can move, since the
delays add up along a path. In a trial in the timer, the four swaps together
left setup at −163.6 ps, and one round that put back every cell whose slack
fell under 15 ps ended at +15.4 ps with 1,755 SLVT and 46,152 LVT cells
swapped, for 0.064 mW of leakage at TT.

6. Static Drop
==============

The ten worst points of each rail in sign-off's drop files of E17 are
listed below, without fill, tap and decap cells. The current is the cell's
power at TT over 0.7 V, and the distance is to the nearest feed point of
the rail.

=========================================  ====  ============  ============  ============
Point                                      Rail  Drop (mV)     Current (µA)  Feed (µm)
=========================================  ====  ============  ============  ============
``macro_clock_buffer_15`` (BUFx12f)        VSS   19.4          48.5          26.4
``macro_clock_buffer_16`` (BUFx12f)        VSS   19.4          42.6          26.4
four cells and a lane flop east of them    VSS   17.1 to 14.9  under 3       24.8 to 25.7
on the same rail line
``u_cfar.g_row[1]`` macro                  VSS   13.8          6,709         21.8
``u_grid_l1`` macro                        VSS   11.9          6,709         24.0
two cells on that rail line at x 206.2     VSS   11.5          under 1       23.6
``macro_clock_buffer_15``                  VDD   11.0          48.5          0.9
``u_lanes_l5.g_lane[142]`` flop beside it  VDD   10.6          2.4           0.9
``u_cfar.g_row[0]`` macro                  VDD   10.6          6,709         17.9
``macro_clock_buffer_16``                  VDD   10.1          42.6          0.4
``macro_clock_buffer_1``                   VDD   9.9           41.6          37.8
five cells on its rail line at y 266.5     VDD   9.9           under 1       37.1 to 37.4
=========================================  ====  ============  ============  ============

The hotspot is a pair of macro clock buffers. The flow's macro clock step
aims the buffers of ``u_snap_l5.g_bank[3]`` and ``g_bank[4]`` at the same
point, the west end of the lane array's rows, because both clock pins lie at
y 85.87 µm. Legalization put them one above the other in E17, on two
mirrored rows, so both hang on the ``VSS`` rail line at y 85.86 µm, while
each has a ``VDD`` line of its own (85.59 and 86.13 µm).

::

   - macro_clock_buffer_15 BUFx12f_ASAP7_75t_L + PLACED ( 202716 85590 ) FS ;
   - macro_clock_buffer_16 BUFx12f_ASAP7_75t_L + PLACED ( 202716 85860 ) N ;

The rows start at x 202.61 µm, west of which the M5 straps of both rails
(202.26 and 202.45 µm) reach no row, so the first via stack down from M5 on
these lines is 4.5 to 4.7 µm east of the buffers. The rail runs one-sided
over that length. The ``VSS`` line carries 117.7 µA there, against 55.6 and
71.6 µA on the two ``VDD`` lines, which gives 12.9 mV along the rail against
6.5 and 5.5 mV. The drop at the via adds 6.5 mV on ``VSS`` against 4.4 mV
on ``VDD``, because the nearest ``VSS`` bump lies 30.2 µm away and the
nearest ``VDD`` bump 7.5 µm. So ``VSS`` drops 1.77 times as much as ``VDD``
at this point: twice the rail current over the same run, on top of a
farther bump. The macro's own supply pins end 2.1 µm further west and take
no part.

==================================  =============================  ============================
Figure                              E13 (F12)                      E17 (F11)
==================================  =============================  ============================
buffers 15 and 16                   (202.716, 85.86) N and         (202.716, 85.59) FS and
                                    (202.716, 86.40) N             (202.716, 85.86) N
current on the VSS line at y 85.86  48.1 µA                        117.7 µA
VSS drop at the point               9.81 mV (4.97 at the via,      19.38 mV (6.49 at the via,
                                    4.84 along the rail)           12.89 along the rail)
cells within 20 µm                  2,643 cells, 1,811 µA          2,749 cells, 1,776 µA
worst VSS point                     ``u_cfar.g_row[1]``, 13.78 mV  the buffer pair, 19.38 mV
                                    (1.97%)                        (2.77%), CFAR point 13.79 mV
worst VDD point                     10.53 mV (1.50%)               10.95 mV (1.56%)
==================================  =============================  ============================

The grid, the feed points and the macros are the same in both layouts, and
so is the current within 20 µm of the point. What moved is legalization's
choice for buffer 16: in E13 it went two rows up, onto a ``VSS`` line of its
own. The margin was never under control, since the two buffers aim at one
point in every layout and only the legalizer decides whether they share a
rail line.

Layout E18 of the 1.2 RTL (run F13, record 14), built with the same recipe,
shows the other case (run W4, ``make power-drop`` on F13's build). There
the two buffers share the ``VDD`` line at y 86.13 µm, and ``VDD`` drops 15.0 mV
(2.14%) at them, while ``VSS`` drops 11.5 mV there and its worst point is the
CFAR macro at 13.8 mV (1.97%).

7. Plan
=======

The measures below are estimates from the tables above, for the new base
of release 1.2. None changes the function, the workload, the bench or the
cases, and each is judged by the full bench and sign-off once built.
Savings are at TT on the workload.

.. list-table::
   :header-rows: 1
   :widths: 4 22 10 22 24 18

   * - No.
     - Measure
     - Saving (mW)
     - Estimate
     - Risk to setup, hold, skew and the bench
     - Drop, VDD and VSS
   * - 1
     - Gate the upper bits, 7 to 21, of each lane accumulator word on a
       gate of their own, opened by the carry into bit 7 or by the stall
     - about 9.5 (4.33 for each L5 word, 0.45 for each L1 word)
     - Clock pin power of bits 7 to 21 times the share of cycles in which
       they do not change, less 424 new gates at the power of the existing
       ones and the stall openings (0.02 mW).
     - High. The enable is the adder's carry and must meet the gate's setup
       within the lane cycle (stall paths +104.9 ps). 424 gates in the lane
       region add a level to the tree (lane skew 24.7 ps), and the dump
       shifts through both halves. RTL change, with the bench unchanged and
       mutants and equivalence run again.
     - Unchanged at the hotspot, 1.56% and 2.77%. The lane array's cell
       currents fall by about a third, which takes under 0.5 mV off the
       point.
   * - 2
     - Gates on the 172 ungated register groups that load in under a
       quarter of the cycles (sequencer, CDC setup, combiner and CFAR
       indices, capture)
     - about 1.3 (0.9 for the 44 groups of 8 bits or more)
     - Clock pin power of each group times its idle share, less one gate
       for each leaf net of the group at 0.63 µW, the median of the
       existing gates that are open under 25%.
     - Setup of each enable (combiner and CFAR paths at +25.6 ps). Each
       gate delays its registers' clock, which takes hold margin toward
       ungated registers (+8.3 ps at FF). 311 gates. RTL change.
     - No change.
   * - 3
     - Stop the macro clocks in the cycles without an access, with a gate
       on each macro clock enabled one cycle ahead
     - up to 67.2 by the macro views
     - Clock pin power of the 17 macros (67.45 mW) times the share of
       cycles without ``ce_in`` (0.09 to 0.67% have it).
     - The views charge the clock pin at every edge whatever ``ce_in`` is,
       which may not hold for the memories. Gated macro clocks move the
       macro arrivals that the tree balances. The snapshot models load
       their preload 16 clock edges after time zero, so the bench's models
       need a change of their own first.
     - The macro points fall with it, to about 1.0% on each rail at the
       CFAR and grid macros (estimate).
   * - 4
     - Accumulator bit 0, which never changed on the workload
     - up to 0.76
     - Its clock pin power.
     - Only with a proof that the bit is constant for every input, which
       the workload alone does not give.
     - No change.
   * - 5
     - Clock tree: a smaller buffer at the macro clock pins, BUFx12f in
       place of the 14 leaf-driving BUFx16f, one root buffer fewer, the
       non-default rule kept
     - about 0.17
     - Measured cell powers at similar fan-out: the macro buffers' 0.150 mW
       of internal power, 9.1 µW for a leaf BUFx16f against 4.7 µW for a
       BUFx12f, 0.068 mW on levels 1 and 2.
     - Macro arrivals a few ps later (macro hold, read setup). Slew and the
       25 ps skew bound at the leaves.
     - VSS at the hotspot about 18.0 mV with the smaller buffers alone.
   * - 6
     - Threshold flavors by slack
     - 0.064 (about 7 times more at SS)
     - The trial's kept swaps, with TT leakage scaled by the Liberty ratio
       of the two flavors.
     - Setup from +25.6 to +15.4 ps. Hold and the shift mode are unchecked.
       The flow needs the RVT libraries.
     - No change.
   * - 7
     - Macro clock buffers on rail lines of their own, with one target for
       each macro in the macro clock step
     - 0
     - E13's measured 9.8 mV with the two buffers apart.
     - Under 1 ps on the macro clock.
     - 1.56% and about 1.97%, where the CFAR macro point sets the block's
       worst.
   * - 8
     - Row-end macro clock buffers at the first via stack, about 5 µm east
     - 0
     - The drop along the rail goes to nearly zero.
     - 4.6 µm more macro clock wire, about 1 ps.
     - 1.52% and 1.97% for the block.
   * - 9
     - A via stack within 0.5 µm of each lane-array row's west end
     - 0
     - The drop along the rail scales with the run, 12.9 to about 1.4 mV.
     - Metal and vias only. A new route, and the decks at the row ends.
     - About 0.7% and 1.1% at the point, 1.52% and 1.97% for the block.

Measures 1 and 2 are the standard-cell power that can be had, about 11 mW
of the 42 mW that the standard cells draw. Measure 3 is larger than all the
others together, but it rests on how the macro views charge their clock,
and it needs the snapshot models' preload changed before it can be built.
Measures 5 and 6 are small. Measures 7 to 9 bring the ``VSS`` drop back
under 2%, where the CFAR macro point sets it. Measure 7 alone takes the
margin out of the legalizer's hands, and measures 8 and 9 make it hold
wherever a buffer lands at a row end.

8. Not Measured
===============

The activity comes from a zero-delay simulation, so glitch power is not
counted, as in sign-off. The workload ran at a 678.0 ps period, which makes
the dynamic power about 0.12% high, in sign-off's figure too. The load share
of an ungated group is estimated from each bit's toggles, not from a trace
of every cycle. No plan row was built, timed or checked for hold, skew or
drop, and the drop figures of the plan are scalings of the measured rail
runs and of E13. The flavor trial was not checked at FF or in shift mode.
The macro currents include the fixed power that the specification gives,
so every drop figure is an estimate in the same way as sign-off's.
