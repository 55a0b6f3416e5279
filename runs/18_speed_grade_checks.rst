..
   ============================================================================
   18_speed_grade_checks.rst
   Both speed grades judged on the release 1.2 layout
   ============================================================================

===========================================================
Run Record 18: Speed Grade Checks on the Release 1.2 Layout
===========================================================

1. Change
=========

Release 1.3 signs off one layout twice, against the fast grade's limits at
610.94 ps (``signoff/amphibole_acq_fast.toml``) and against the base
limits at 678.83 ps (``signoff/amphibole_acq.toml``). Both configurations
include ``signoff/amphibole_acq.common.toml`` and differ only in their
limits, their design description (``design_fast.json`` or ``design.json``,
which differ only in the ``clk_core`` period) and the ``ACQ_GRADE`` of their
modes. ``GRADE`` in the Makefile picks the grade of the constraints, the
bench, the own timing checks and the rehearsal, and ``make signoff`` runs
both configurations on the fast grade's layout one after the other. No new
layout was built for this record. Every run below reads the final layout of
run F20 (release 1.2, ``REV`` 0x00000102), which was closed at 678.83 ps.

2. Constraints of Both Grades
=============================

Sign-off's ``sdc``, ``constrained`` and ``exceptions`` checks were run on
F20's layout with each configuration, at 3 jobs. The base run had
``ACQ_GRADE=fast`` in its environment, so that its period shows that the
mode's variable wins over the environment. The verdicts are listed below.

=============  ==========  =============  ============================  =========
Configuration  clk_core    max_delays_ns  sdc, constrained, exceptions  Time
=============  ==========  =============  ============================  =========
fast grade     610.94 ps   0.61094        23, 19 and 3 items passed     1,652 s
base grade     678.83 ps   0.67883        23, 19 and 3 items passed     1,642 s
=============  ==========  =============  ============================  =========

In both runs the ``sdc`` items ``read``, ``no_help``, ``derate``, ``period``,
``uncertainty``, ``input_delay``, ``output_delay``, ``driver``, ``load`` and
``limits`` held in ``func`` and ``shift`` at 3 corners, ``target/clk_core``
met the description's ``target_ns`` and no tighter limit bound nothing.

3. Own Checks at Both Grades
============================

The own timing checks read F20's sign-off parasitics and print the grade
and the ``clk_core`` period that the timer gives. Their figures on F20 are
listed below.

=================  =====  ======  ==============================================
Check              Grade  Corner  Figure
=================  =====  ======  ==============================================
clock skew         fast   SS      skew 39.6 ps, lane skew 13.7 ps, port registers
                                  24.9 ps from the mean against 30.5 ps
clock skew         base   FF      skew 29.7 ps, lane skew 14.9 ps, port registers
                                  15.6 ps from the mean against 33.9 ps
stall slack        base   SS      stall setup +89.9 ps, broadcast setup +82.9 ps
stall slack        fast   SS      stall setup +22.0 ps, broadcast setup +15.0 ps
worst paths        base   SS      setup +44.5 ps, ``u_seq.setup_shift[3]`` to
                                  ``u_combine.g_round[2].u_round.biased[22]``
worst paths        fast   SS      setup −23.4 ps on the same path
=================  =====  ======  ==============================================

Hold does not depend on the period, and the stall hold (+43.6 ps) and
broadcast hold (+28.3 ps) are the same at both grades. The fast grade's
figures on F20 are those that the plan estimated (about +22, +15 and
−23 ps), so the layout of release 1.2 does not meet the fast grade, as
expected. The port registers are 61 registers of ``clk_core``, of which the
51 that launch the result stream also capture ``res_ready``.

4. Bench, Faults and Rehearsal
==============================

With ``REV`` at 0x00000103, sign-off's ``bench`` check passed all 12 runs
of ``design_fast.json`` at 0.61094 ns (``bench_pass_cycles`` 82,262), and
``make bench-run BENCH_TEST=ring GRADE=fast`` passed. Sign-off's ``faults``
check with the fast configuration caught 16 of the 17 faults, the new
``grade_shift_mode_base`` and the reworked ``rev_reads_1_2`` and
``rev_expects_1_2`` among them. The fault ``slvt_netlist`` could not run,
because the build folder held no synthesized netlist, and it is not a
result of this change. ``make grade-check``, ``make check-config`` and
``signoff lock`` passed.

Run M4 is ``make rehearsal`` with the new revision target, on a copy of
F20's final database in a scratch build folder. The layout reads 0x0102,
so the default target 0x0104 flipped bits 1 and 2. ``REV`` read 0x00000104
after the edit. The script took out the wires of 7 nets, sign-off counted
5 nets routed again, and its ``frozen`` and ``routing`` checks of
``signoff/rehearsal_fast.toml`` passed with no cell added, moved, removed
or resized and no router marker, in 800 s. M4 ran the script as it stood
before the check that the target is written in hex with 0x was added.

::

   REHEARSAL REV 0x00000102 before, 0x00000104 after, target 0x00000104
   REHEARSAL frozen figures: cells_added 0, cells_moved 0, cells_removed 0, cells_resized 0, nets_rerouted 5
   REHEARSAL PASS frozen pass, routing pass (0 router markers, sign-off PARTIAL, 800 s)

5. Not Run
==========

``make signoff`` was not run, because it builds the layout. The full runs
of both configurations, the hand-off with both SDCs and the manifest of
two verdicts, and the step from 0x0103 to 0x0104 on a layout of revision
1.3 are therefore untried. The two hand-off SDCs were written on F20's
layout and differ only in the ``clk_core`` period and the three crossing
bounds. The fast configuration has no rows in ``runs/signoff.csv`` yet, so
its first full run is to be made with ``SIGNOFF_ARGS=--record``.
