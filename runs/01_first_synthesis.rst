..
   ============================================================================
   01_first_synthesis.rst
   First synthesis runs, lane form and LANES
   ============================================================================

==========================================
Run Record 01: First Synthesis and LANES
==========================================

1. Runs
=======

The full design was synthesized four times at ``LANES`` = 192 while the lane
form settled (runs S1 to S4 of the table of runs). The counts below come from
the synthesis reports, and the lane arrays from the run with each unit kept
as a module.

=====  ====================  ======  =========  ===============  ===============
Run    Lane accumulator      Cells   Registers  L5 lane array    L1 lane array
=====  ====================  ======  =========  ===============  ===============
S1     22-bit, signed add    87,647  15,009     67,328           8,131
S2     20-bit, biased        70,648  14,161     46,233           5,899
S3     22-bit, biased        74,989  15,009     not counted      not counted
S4     as S3                 74,711  15,012     51,238           6,375
=====  ====================  ======  =========  ===============  ===============

2. Lane Form
============

In S1 each lane added a signed product of −9 to +9 to its 22-bit
accumulators. The add with its decrement path came out at about 350 cells a
lane, with a 16-level ripple in SLVT cells, and the whole design at 87,647
cells. The synthesis log gave the following estimate.

::

   Note: [FLOW-040] 87647 cells, 15009 of them registers, area 43214.0; the
   clock of 679 ps is met with 8 ps to spare, by an estimate of the layout

The lanes were changed to add the product plus 9, a term of 0 to 18, so that
the upper bits only increment, and the dump chain reloads each lane with
−368,280 so that a millisecond of exactly 40,920 terms leaves the exact sum.
With 20-bit accumulators (S2) the design fell to 70,648 cells. The
specification keeps 22-bit accumulators with the same bias (section 4.3),
which gave 74,989 cells in S3. S4 is the same lanes after the change to the
core-reset flag, and differs by 278 cells.

3. Worst Paths
==============

The slacks of S3 and S4 use ideal clocks and wires by fan-out, before any
repair. The worst path of S3 ran from a held setup register to the
combiner's rounding stage through one inverter with 33 loads, which layout
repair buffers.

::

   Endpoint u_combine.g_round[3].u_round.biased[21]$_DFF_P_/D, slack -120.0817,
     from u_seq.setup_shift[0]$_DFFE_PP_/CLK

In S4 the two worst paths after a code-generator path are lane paths from a
code line register to an accumulator, which section 5.4 of the
specification budgets.

::

   Endpoint u_code_l1.g1[1]$_DFFE_PP_/D, slack -60.5740,
     from u_code_l1.remaining[4]$_DFFE_PP_/CLK
   Endpoint u_lanes_l5.g_lane[114].u_lane.accumulator_i[6]$_DFFE_PP_/D, slack -49.4030,
     from u_lanes_l5.g_line[7].part[228]$_DFF_P_/CLK

4. LANES
========

``LANES`` is set from the synthesis count to come nearest 80,000 placed cells.
The placement of S2 (run P5) grew from 70,648 to 73,424 cells, or 3.9%,
before any clock tree. The same growth puts S4 at about 77,600 placed cells,
and the clock tree and hold repair at the fast corner come on top. An L5 lane
with its share of the L1 lanes costs about 300 cells, so each step of
``LANES`` moves the count by about that much. ``LANES`` stays at 192. The
placed count of the signed-off layout decides, and the table of runs will
give it.

5. Not Checked
==============

The netlist of S2 was proved equal to the RTL and passed the early sign-off
checks of the constraints. Neither has been run on S3 or S4. The
reset check ran on an earlier synthesized netlist only.
