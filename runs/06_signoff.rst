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
partial checks on the ECO stage's result (section 4).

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

F1 ran from 09:29 to 11:16 on layout R2. Its checks are listed below with
their figures.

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
bench          PASS         15 of 15, 82,266 cycles a pass
power          PASS         4 of 4, 131.3 mW at the typical corner
routing        PASS         6 of 6, 1,028,550 µm of signal wire
ir             PASS         2 of 2, VDD 2.16% (15.1 mV), VSS 1.97% (13.8 mV)
macros         PASS         19 of 19
gatesim        PASS         22 of 22
mutants        PASS         2 of 2, two survivors noted
drc            PASS         3 of 3, on 162 of the die's 810 windows
goals          PASS         1 of 1
faults         PASS         2 of 2
antenna        N/A          the kit has no antenna rules
rebuilt        N/A          no view is listed
frozen         N/A          nothing is frozen
levels         N/A          no hardened block
record         N/A          14 figures written to ``runs/signoff.csv``
=============  ===========  ===================================================================

The verdict was ``SIGNOFF FAIL`` with 27 checks passed. Power and drop rest
on the typical-only SRAM views and on the macro power of the limits, so they
are estimates.

The ``drc`` check ran the kit's KLayout deck on one core for each of its 162
windows, which took most of the run. It counted 89,718 markers in 15 rules
that stock blocks break too, most of them in the via arrays of the supply
grid (``V7.M8.AUX.2``, 31,691). The window reports also hold markers of
rules beyond those (``M4.W.5``, ``V1.M2.EN.2``, ``M2.S.2``, ``M2.S.6`` and
``GCUT.AUX.1``) in the margins around their windows. The check did not count
them, and the 648 windows that it did not draw were not checked at all.

The two failures are entries of the sign-off configuration, not of the
layout. The configuration has since listed the reserved result bits under
``[[allow]]`` and dropped the shift-mode reset entry (section 5).

4. ECO Stage
============

``make flow-eco`` reads the routed database, extracts it with the kit's
rules, repairs timing where it misses, takes the wires off every net of a
new, resized or moved cell, routes those nets again and fills the rows. Its
first version read the extraction through ``extract_parasitics`` alone,
which the timer did not see, and its setup repair then resized 10,249 cells
on a layout that already met setup. The extraction now reaches the timer
through a SPEF, and setup is repaired only where it misses.

The three ECO runs are compared below, on the ECO's own extraction.

=============  ===================  ====================  ==========  =============
Margins (ps)   Before (setup/hold)  After (setup/hold)    New cells   Nets rerouted
=============  ===================  ====================  ==========  =============
5 and 10 (1)   +49.6 / −14.3 (1)    +17.8 / +10.0 (1)     62          17,318
5 and 10       +25.6 / +3.1         +25.3 / +12.2         2,344       5,446
0 and 0        +25.6 / +3.1         +25.3 / +8.9          5           38
=============  ===================  ====================  ==========  =============

(1) Timed without the extraction.

A hold margin of 10 ps padded 2,344 paths that sign-off already passed
(+8.2 ps on R2), so the ECO keeps no margin and mends only what misses.
Its result, E1, is the layout that the configuration names. The partial
sign-off run on E1 gave setup +28.5 ps at SS and hold +8.4 ps at FF, and
passed ``slack`` (36 of 36), ``electrical`` (13 of 13), ``clocks`` (16 of 16)
and ``routing`` (6 of 6). The other checks of F1 were not run again on E1.

5. After the Full Run
=====================

With the result bits under ``[[allow]]`` and the shift-mode reset entry
removed from the configuration, ``structure`` and ``crossings`` were run
again on E1 (``--only structure,crossings``). Both then failed only on their
pending rows, under which nothing failed any more, so the rows were removed.
The pending list holds ``router_drc`` alone.

E1 was built before the scan stitch began to gate each scan output with
``scan_en`` and to write the chain order. A rebuild from the present flow
(``make flow`` with its ECO stage) adds those 16 gates, and its layout has
not been placed, routed or signed off. The checks of F1 that read the layout
were not run on E1 but for those of sections 4 and 5.
