..
   ============================================================================
   19_release_1_3.rst
   Run record 19: the fast grade layout and release run
   ============================================================================

=====================================================
Run Record 19: The Fast Grade Layout and Release Run
=====================================================

1. Changes
==========

* RTL (commit f0b6606): ``setup_shift`` and ``setup_k`` are loaded in the
  combiner and the CFAR from the ``DETECT`` word under the start's load
  condition, in place of the sequencer (design review DR-34). ``REV`` reads
  0x00000103 (merge e7124cd).
* Recipe (commits 3a6d9a5, b6fa69c, 80bbb0b, af1c51e): macro clock feeds set
  by the gates' rule, macro clocks aimed 5 ps after the mean register, the
  ECO reads the constraints again on the extracted block, and it mends hold
  under 11 ps on the ends that miss, with 30 ps of hold uncertainty on
  macro writes.
* Grade plumbing (merge e7124cd): a configuration, a design description and
  a rehearsal configuration for each grade, own checks that print their
  period, and an SDC for each grade in the hand-off.

Commit messages name the trials below G1 to G7 and R1. This record names
them E40 to E48, as listed in section 2.

2. Trial Layouts
================

Each trial was judged at 610.94 ps by ``signoff run --only
clocks,slack,electrical`` unless the table says otherwise. The trials are
listed below.

=====  ========  ==========================================  ========  =======  ========================================
Run    Name in   Change                                      Setup SS  Hold FF  Worst path and note
       commits
=====  ========  ==========================================  ========  =======  ========================================
E40    G1        1.2 RTL and recipe, fast SDC                +18.7     +9.0     L5 snapshot read; port skew 23.6 ps
E41    G2        RTL copies, feeds FIRM, 30 ps on writes     +15.3     +7.7     L5 snapshot read; power refused the
                                                                                 base workload period (SG-3)
E42    G3        E41 placed, macro target 5 ps, ECO hold     +24.2     +10.1    3,928 ECO hold buffers
                 margin 10 ps on every end
E43    G5        E42 routed, only missed ends mended         +24.0     +4.3     scan input against a stale reference
                                                                                 register; 134 hold buffers
E44    G7        E43 with the constraints read again         not run  not run  ECO's own figures +26.4 and +10.1
E45    G6        1.3 RTL, REV 0x0103, margin 10, 20 ps       +36.5     +8.2     write into an L5 grid macro; 68.44
                                                                                 mW, drop 1.72% and 1.71%
E46    G6        E45 routed, margin 11, 30 ps on writes      +17.1     +8.9     write into a CFAR macro (slack only);
                                                                                 the layout of F21
E47    R1        E46's recipe with ``REV`` 0x0102           +26.4     +7.8     skid to peak list scan input
E48    R1        E47 routed, margin 13                       +22.1     +9.8     1,883 hold buffers (slack only)
=====  ========  ==========================================  ========  =======  ========================================

3. Path Classes
===============

The own worst path report was run with 3,000 paths at SS on F20's layout
at 610.94 ps (before) and on F21 (after), and grouped by class. The worst
path of each class is listed below. Stall and broadcast come from the own
stall slack check.

==========================  ========  ========  =============================================
Class                       Before    After     Fix
==========================  ========  ========  =============================================
pass setup to rounding      −23.4     +41.3     local registers in the combiner (DR-34)
other combiner and CFAR     −23.2     +42.5     repair at the fast period
peak list compare           −16.2     +44.8     repair at the fast period
carrier wipe-off            −13.6     +42.2     repair at the fast period
ports                       −9.0      +33.4     repair at the fast period
accumulate loop             −5.8      +43.2     repair at the fast period, no RTL change
L5 snapshot reads           −5.0      +36.8     macro clocks aimed 5 ps after the mean
macro writes                −3.6      +17.1     repair; 30 ps of hold kept on writes
clock gate enables          −1.6      +40.9     repair at the fast period
CFAR multiplier             +15.1     +48.2     local registers in the CFAR (DR-34)
stall to accumulators       +22.0     +47.7     repair at the fast period, no RTL change
broadcast to accumulators   +15.0     +47.4     repair at the fast period, no RTL change
==========================  ========  ========  =============================================

4. Release Run F21
==================

F21 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` in a fresh
clone at commit 5f8cb98, with ``build/`` empty. It took 123 minutes. Both
configurations gave ``SIGNOFF PASS`` with 29 checks on the same GDS, every
own check passed at each grade, and the hand-off wrote its views, with
``ABSTRACT PASS``, ``MODEL PASS`` (largest −2.2 ps) and the manifest signed
off at 2 grades. F21's final DEF is byte-identical to E46's. The figures of
both grades are listed below against release 1.2 (F20).

==========================  ===============  ===============  ===============
Figure                      Fast, F21        Base, F21        1.2, F20
==========================  ===============  ===============  ===============
setup at SS                 +17.1 ps         +85.0 ps         +44.5 ps
hold at FF                  +8.9 ps          +8.9 ps          +9.1 ps
port skew, sign-off         13.1 ps / 30.5   13.1 ps / 33.9   24.9 ps / 33.9
clock skew, sign-off        41.8 ps          41.8 ps          not listed
core skew, own, SS          see (1)          43.2 ps          39.6 ps
lane skew, own, SS          see (1)          20.8 ps          13.7 ps
stall setup, own, SS        +47.7 ps         +115.6 ps        +89.9 ps
broadcast setup, own, SS    +47.4 ps         +115.3 ps        +82.9 ps
power at TT                 68.470 mW        63.775 mW        63.384 mW
drop, VDD                   1.72% (12.0 mV)  1.55% (10.8 mV)  1.74% (12.2 mV)
drop, VSS                   1.71% (11.9 mV)  1.54% (10.8 mV)  1.59% (11.1 mV)
SLVT share                  9.26% of 87,427 cells             8.88%
bench pass cycles           82,262           82,262           82,266
==========================  ===============  ===============  ===============

(1) The skew is the same clock tree at both grades; the fast check's log is
in the run's ``signoff-clock-skew-fast.log``.

The worst drop point of both rails is no longer a macro clock feed: VDD at
``_121222_`` and VSS at ``clkbuf_leaf_6__018123_``.

5. Revision Flip Build E47
==========================

E47 is E46's recipe with ``REV_MINOR`` set to 2 (one bit flipped). It passed
``clocks``, ``slack`` and ``electrical`` at the fast grade, with setup
+26.4 ps and hold +7.8 ps. The own skew check gave 37.6 ps at SS and 29.5 ps
at FF (lane skew 12.9 ps), stall setup +53.0 ps and broadcast +61.8 ps, and
the spare check passed with ``REV`` decoded as 0x0102. Its hold of +7.8 ps
is under release 1.1's +8.3 ps, on a path from ``u_peaks.skid_word[41]``
to a scan input of the peak list. Sign-off's extraction puts 2.4 ps more
on the capture clock there than the ECO's own extraction. E48 shows that
an ECO margin of 13 ps holds +9.8 ps, for 1,883 hold buffers in place of
656. That recipe was not run as a release.

6. CI
=====

``.ci/run`` in a fresh clone at 5f8cb98 with an empty HOME passed 14 of 14
steps (12 of ``make ci`` and the package and tool steps).

7. Not Done
===========

* ``make rehearsal`` from 0x0103 to 0x0104 on F21 was not run, for lack of
  time. The script was tried only as a dry run on a copy of F20 (run
  record 18).
* The layout picture was not drawn again from F21; ``doc/layout.png`` is
  still F20's.
* The ten worst drop points of each rail (``make power-drop`` at each
  grade) were not written out.
* E47's hold (+7.8 ps) is under +8.3 ps, as section 5 says.
* Mutant survivors of a partial run on the 1.3 RTL before F21: 16, 23 and 100 (the first two in the
  macro clock gates, which the unit bench covers; 100 as in release 1.2).
