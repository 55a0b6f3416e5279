..
   ============================================================================
   03_snapshot_floorplan.rst
   Placement of the 22-bit netlist and the snapshot channels
   ============================================================================

===============================================
Run Record 03: Snapshot Channels and Read Strip
===============================================

1. Setting
==========

The netlist of run S4 (74,711 cells, 22-bit lane accumulators) was placed
in an outline resized by ``flow/outline.py`` to 296.568 × 268.920 µm with a
118.584 × 94.230 µm notch (40.0% and 35.0%). The notched core is
66,155 µm², which gives 63.0% utilization with 9,718 µm² of synthesized
cells, 134 µm² of taps and 31,802 µm² of macros. Slacks are at SS with 5%
derate and 20 ps of uncertainty. Placed slacks use ideal clocks. Runs P6 to
P9 of the table of runs belong here, with the clock tree and global route
runs that showed what was wrong with them.

2. Runs
=======

The runs are listed below in order.

=====  ==============================================  ===========  ===========  ==================
Run    Change                                          WNS (ps)     TNS (ps)     Stall slack (ps)
=====  ==============================================  ===========  ===========  ==================
P6     new outline, readers in the lane region         +29.6        0            +79.5
G1     global route of P6 (after C2)                   failed       failed       not timed
P7     readers out of the lane region                  −70.6        −685         +7.1
C3     clock tree of P7                                −167.2       −7,998       not reported
P8     word registers and bank select in a 16 µm       −131.5       −1,203       not reported
       strip along the snapshot array
P9     column 4 faces west into its own channel,       +25.6        0            +69.5
       capture write registers in a 20 µm strip
=====  ==============================================  ===========  ===========  ==================

3. Causes and Fixes
===================

P6 placed and met timing, but its global route (G1, from the clock tree of
run C2) ended with 95,908 tracks of overflow, 63,201 of them on M6, and the
router named the cause.

::

   [WARNING GRT-1285] 3199 nets must cross the edge of the area from (0.0, 0.0)
   to (184.7, 268.9) um, but at these settings the router counts 1773 tracks
   across it, so the route can't finish.
   [INFO GRT-9011] Tightest area (177.8, 175.6) (180.1, 177.8) um: 2451% of what
   detailed routing can fill; 18.5% of the die is above 100%.

The lane region held the snapshot readers, so all 2,560 macro outputs of the
ten snapshot macros ran east to the lanes. Columns 0 to 3 have their pins in
the two 10 µm channels, which open only to the north, and column 4 faced
east. Everything that links the north-west leg and the lanes must pass the
notch corner or run over column 4 on M5 to M7, since the macros block M1 to
M4. P7 takes the readers out of the lane region.

In P7 and its clock tree C3 the worst path ran from L5 bank 1 to a reader
word register. The placer had put the bank select of the low bits at
(195.2, 6.5), in the lane region's south-west corner, because the low
``rd_out`` pins lie at the bottom of the L5 macros, while the word register
stood at (35.4, 175.8). The path crossed the die twice.

P8 puts the word registers and their bank select in an inclusive region, a
strip along the north edge of the snapshot array where the channels open.
The read path then met, but the write path from the capture registers failed
by 131.5 ps. Its repair buffers ran from the capture register at
(63.9, 197.9) down the east side of column 4 to its east-facing pins and back.

P9 turns column 4 to R0, so that its pins face west into a 10 µm channel of
its own, and puts the capture write registers into the strip as well. Every
snapshot pin now opens to the north, and only the 4-bit samples, the dump
buses and the result stream pass the notch corner. The snapshot array grows
from 192.6 to 200.6 µm, and the lane box shrinks to 15,646 µm², whose
density is 54.1%.

4. Result
=========

The figures of P9 are listed below. They hold for P10, which changed only
the stall trunk (record 04), except where the last column says otherwise.

=====================================  ==========================  ====================
Figure                                 P9                          P10
=====================================  ==========================  ====================
worst setup slack at SS                +25.6 ps, TNS 0             +25.8 ps, TNS 0
stall slack                            +69.5 ps                    +94.2 ps
utilization of the notched core        65.5%                       65.5%
lane box density                       54.1% of 15,646 µm²         54.1%
floorplan check                        9 passed, 0 failed          9 passed, 0 failed
=====================================  ==========================  ====================

The floorplan check traces the scan chains through at most eight buffers
between flops. On P6 one link of chain 0 ran through eleven repair cells,
and the check reported the chain broken after 3 flops, though a trace
without that limit found all 16 chains whole. From P7 on, no link is that
deep.
