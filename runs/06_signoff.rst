..
   ============================================================================
   06_signoff.rst
   Sign-off timing of the routed layouts and the full run
   ============================================================================

==========================
Run Record 06: Sign-off
==========================

1. Setting
==========

Sign-off extracts the routed layout afresh and times it in the function and
shift modes at the SS, TT and FF corners. T1 and T2 ran only the checks
``slack``, ``electrical``, ``clocks`` and, on T1, ``routing``. F1 is the
full run with ``-j 4`` on layout R2, started at 09:29. E1 ran the same
partial checks on the ECO stage's result (section 5).

2. Timing of R1 and R2
======================

The partial runs are compared below.

==============================  ============================  ============================
Figure                          T1 on R1                      T2 on R2
==============================  ============================  ============================
setup slack, function, SS       −83.1 ps (3,146 endpoints)    +28.5 ps
hold slack, worst corner        +6.6 ps                       +8.2 ps (function, FF)
slew                            26 pins over, worst 0.908 ns  13 of 13 items passed
port skew, function, SS         35.7 ps (limit 33.9 ps)       16 of 16 items passed
routing                         6 of 6 items passed           not run
==============================  ============================  ============================

T1 failed on the single-level stall trunk (record 04) and on port skew. With
the two-level trunk in R2 the stall paths left the worst list, and the port
registers came within the limit: the tree of R2 differs, and no setting
was changed for the port skew alone. The worst setup path of T2 runs inside
the combiner.

::

   0.0285 Startpoint: u_combine.select_x_i[0]$_DFF_P_ Endpoint: u_combine.y_i[12]$_DFF_P_

3. Full Run F1
==============

The checks of F1 that had ended at 10:37 are listed below with their
figures.

=============  ===========  ===================================================================
Check          Verdict      Figures and notes
=============  ===========  ===================================================================
lock           PASS         2 of 2
placement      PASS         4 of 4
size           PASS         74,517 synthesized cells of the 160,000 planned
design         PASS         14 of 14
structure      FAIL         14 constant outputs not listed under ``[[allow]]``, the bits
                            of ``res_data`` that the interface defines as zero
grid           PASS         7 of 7
crossings      FAIL         the shift-mode entry for ``rst_core_n`` and ``rst_ring_n``
                            matches nothing that the function-mode reset entry has not taken
lvs            PASS         7 of 7, macros as black boxes
equiv          PASS         6 of 6, with ``scan_en`` at 0
rtl            PASS         6 of 6, with ``scan_en`` at 0
parasitics     PASS         3 of 3
electrical     PASS         13 of 13
slack          PASS         36 of 36, setup +28.5 ps at SS, hold +8.2 ps at FF
corners        PASS         11 of 11
coverage       PASS         4 of 4
exceptions     PASS         3 of 3
constrained    PASS         19 of 19
clocks         PASS         16 of 16
sdc            PASS         21 of 21
power          PASS         4 of 4, 131 mW at the typical corner
routing        PASS         6 of 6
ir             PASS         2 of 2, VDD 2.16% (15.1 mV), VSS 1.97% (13.8 mV)
antenna        N/A          the kit has no antenna rules
rebuilt        N/A          no view is listed
frozen         N/A          nothing is frozen
=============  ===========  ===================================================================

The power and drop figures rest on the typical-only SRAM views and on the
macro power of the limits, so they are estimates.

Still running at 10:37 were ``bench``, ``mutants``, ``gatesim``,
``macros``, ``drc``, ``goals``, ``faults`` and ``record``. The ``drc``
check cuts the die into 162 windows of 10 µm, a fifth of all, and runs the
kit's KLayout deck on one core for each. The first 38 windows took an hour,
so ``drc`` will end well after the others. Its finished windows already show
markers of rules that stock blocks do not break, among them ``M4.W.5``
(vertical M4 pieces 40 nm wide, at x = 69.8 µm and x = 218.1 µm),
``V1.M2.EN.2``, ``M2.S.2`` and ``GCUT.AUX.1`` (a column of filler cells at
x = 266.27 µm). Whether they count depends on their lying inside a window,
which the check decides at its end.

The two failures so far are entries of the sign-off configuration, not of
the layout. Both stand in the pending list until the configuration lists the
reserved result bits and the shift-mode reset crossing.
