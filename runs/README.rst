..
   ============================================================================
   README.rst
   Table of synthesis and layout runs
   ============================================================================

=========================
Amphibole-ACQ: Runs
=========================

1. Table of Runs
================

Every synthesis and layout run of the full design that decided something is
listed below, failed ones included. Times are those of the build machine on
the day of the runs. Slacks are at the slow corner (SS, 0.63 V, 100 °C) with
5% derate. Synthesis slacks use ideal clocks and wires estimated by fan-out,
before any repair, and placement slacks use ideal clocks and wires estimated
from placement. Area is that of the cells and the 17 macros. A run marked
with a record has its own page in this folder.

===  ========  ===================  ==============  ==========  ============  =========  ========  ========  ==========  ========  =======  ======
Run  Time      Netlist              Stage           WNS (ps)    TNS (ps)      Hold (ps)  Overflow  DRC       Area (µm²)  Cells     Commit   Record
===  ========  ===================  ==============  ==========  ============  =========  ========  ========  ==========  ========  =======  ======
S1   07:24     plain 22-bit lanes   synthesis       not kept    not kept      not run    not run   not run   43,214      87,647    none     01
S2   07:36     biased 20-bit lanes  synthesis       not kept    not kept      not run    not run   not run   40,921      70,648    none     01
S3   07:41     biased 22-bit lanes  synthesis       −120.1      −6,197        not run    not run   not run   41,536      74,989    01a3239  01
S4   08:11     S3 and flag echo     synthesis       −60.6       −8,792        not run    not run   not run   41,520      74,711    b097508  01
P1   07:41     S2                   placed          not kept    not kept      not run    not run   not run   not kept    not kept  none     02
P2   07:51     S2                   repaired        −270.7 (1)  −428,328 (1)  +0.11      not run   not run   not kept    not kept  none     02
P3   07:58     S2                   repaired        −256.9 (1)  −223,152 (1)  +2.23      not run   not run   not kept    not kept  none     02
P4   08:02     S2                   repaired        −202.5      −141,856      +0.57      not run   not run   not kept    not kept  none     02
P5   08:06     S2                   repaired        +36.1       0             +0.33      not run   not run   42,619      73,424    4b26102  02
P6   08:15     S4                   repaired        +29.6       0             not kept   not run   not run   43,306      78,035    none     03
C1   08:18     P6                   clock tree      −252.3      −33,748       +0.87      not run   not run   not kept    not kept  none     04
C2   08:23     P6                   clock tree      −15.0       −52           +9.95      not run   not run   not kept    not kept  none     04
G1   08:25     C2                   global route    failed      failed        not run    95,908    not run   not kept    not kept  none     03, 05
P7   08:28     S4                   repaired        −70.6       −685          not kept   not run   not run   not kept    not kept  none     03
C3   08:29     P7                   clock tree      −167.2      −7,998        +10.00     not run   not run   not kept    not kept  none     03
P8   08:32     S4                   repaired        −131.5      −1,203        not kept   not run   not run   not kept    not kept  none     03
P9   08:36     S4                   repaired        +25.6       0             not kept   not run   not run   43,334      78,198    none     03
C4   08:37     P9                   clock tree      0           0             +10.00     not run   not run   not kept    not kept  none     04
G2   08:38     C4                   global route    −114.9      −226,237      +9.67      1,435     not run   not kept    not kept  none     05
R1   08:40     G2                   routed          −83.1 (2)   −89,750 (2)   +6.6 (2)   1,435     332 (3)   not kept    not kept  none     04, 05
P10  08:54     S4                   repaired        +25.8       0             not kept   not run   not run   43,340      78,196    none     03, 04
C5   08:55     P10                  clock tree      0           0             +10.01     not run   not run   not kept    not kept  none     04
G3   08:56     C5                   global route    +21.2       0             +10.00     1,152     not run   not kept    not kept  none     05
R2   08:58     G3                   routed          +28.5 (2)   0 (2)         +8.2 (2)   1,152     332 (3)   43,805      82,923    none     05, 06
E1   10:37     R2                   ECO             +28.5 (2)   0 (2)         +8.4 (2)   not run   332 (3)   43,805      82,928    none     06
E2   not kept  S4, gated scan out   ECO             +15.8 (4)   0 (4)         +7.5 (4)   not kept  332 (3)   not kept    84,075    e974b4f  07
E3   11:48     E2                   ECO             +12.2 (4)   0 (4)         +7.5 (4)   not kept  332 (3)   not kept    84,119    777fc7c  07
E4   12:36     S4, buffered scan    ECO             not kept    not kept      not kept   not kept  332 (3)   not kept    82,884    1f5d28a  07
E5   12:56     S4, buffered scan    ECO             not kept    not kept      not kept   not kept  332 (3)   not kept    not kept  b4e95a6  07
E6   13:23     S4, buffered scan    ECO             +3.7 (2)    0 (2)         +7.0 (2)   not kept  332 (3)   not kept    84,236    1031d57  07
E7   13:58     E6 before its ECO    ECO             −3.0 (4)    −3.0 (4)      −4.9 (4)   not kept  332 (3)   not kept    not kept  none     07
E8   14:03     E6 before its ECO    ECO             +7.3 (2)    0 (2)         +7.0 (2)   not kept  332 (3)   43,786      84,377    46e5714  07
E9a  16:36     S4, notch pockets    routed          not run     not run       not run    not kept  332 (5)   not kept    not kept  none     08
E9   16:40     S4, notch pockets    ECO             +9.3 (2)    0 (2)         +6.9 (2)   not kept  0         43,786      84,377    aad57aa  08, 09
E10  16:45     E9 before its ECO    ECO, hold trim  +11.9 (2)   0 (2)         +7.0 (2)   not kept  0         not kept    not kept  1b5866b  09
S5   17:01     result slice         synthesis       not kept    not kept      not run    not run   not run   41,561      75,098    2bbdf3d  09
E11  17:16     S5, notch pockets    ECO, hold trim  +30.8 (2)   0 (2)         +7.5 (2)   not kept  0         not kept    not kept  none     09
E12  18:05     S4, stock placement  ECO, guards     not run     not run       not run    not kept  0 (6)     not kept    not kept  none     08
E13  18:19     S5, notch guards     ECO, hold trim  +30.8 (2)   0 (2)         +8.0 (2)   not kept  0         see F9      see F9    85e2554  09, 11
S6   23:05     revision register    synthesis       not kept    not kept      not run    not run   not run   41,544      74,796    d6a1e46  12
E14  23:20     S6, 1,118 spares     ECO, moves      +21.2 (2)   0 (2)         +7.9 (2)   2,143     0         not kept    not kept  none     12
E15  23:40     S6, 1,290 spares     ECO, moves      −49.5 (4)   not kept      −26.0 (4)  2,093     0         not kept    not kept  none     12
E16  00:07     E15 before its ECO   ECO, no moves   +20.7 (2)   0 (2)         +8.4 (2)   2,093     0         not kept    not kept  1c61817  12
E17  00:49     S6, tree bound 25    ECO, no moves   +25.6 (2)   0 (2)         +8.3 (2)   2,071     0         see F11     see F11   34bcf59  12, 13
S7   04:13     revision 1.2         synthesis       not kept    not kept      not run    not run   not run   41,567      75,122    08d79d6  14
E18  04:27     S7, recipe of E17    ECO, no moves   +32.9 (2)   0 (2)         +8.2 (2)   not kept  0         see F13     see F13   43a72c3  14
S8   not kept  macro clock gates    synthesis       not kept    not kept      not run    not run   not run   not kept    75,076    fd61ff0  16
E19  not kept  F14, gates unmoved   ECO, setup 15   +18.4 (2)   0 (2)         +2.5 (2)   not kept  not kept  not kept    not kept  none     17
E20  not kept  F14, moves in 30 µm  ECO, setup 30   +35.9 (2)   0 (2)         +8.8 (2)   not kept  not kept  not kept    not kept  none     17
E21  not kept  F14, gates unmoved   ECO, setup 30   +26.8 (2)   0 (2)         +2.5 (2)   not kept  not kept  not kept    not kept  none     17
E22  not kept  E21, spare leaves    ECO, setup 30   +29.4 (2)   0 (2)         +8.7 (2)   not kept  not kept  not kept    not kept  none     17
E23  not kept  E20, spare leaves    ECO, setup 30   +40.7 (2)   0 (2)         +8.8 (2)   not kept  not kept  not kept    not kept  none     17
E24  not kept  F15 placement        ECO             not kept    not kept      not kept   not kept  not kept  not kept    not kept  none     17
E30  not kept  1.2 RTL, REV 0x0103  ECO             +32.5 (2)   0 (2)         +1.8 (2)   not kept  not kept  not kept    not kept  45297d4  17
E31  not kept  1.2 RTL, REV 0x0103  ECO             −43.7 (2)   not kept      −13.4 (2)  not kept  not kept  not kept    not kept  520d356  17
E32  not kept  1.2 RTL, REV 0x0103  ECO             −33.8 (2)   not kept      not kept   not kept  not kept  not kept    not kept  17150f2  17
E33  not kept  F19, ancestor feeds  ECO             +35.2 (2)   0 (2)         +8.2 (2)   not kept  not kept  not kept    not kept  none     17
E34  not kept  E32, ancestor feeds  ECO             +40.0 (2)   0 (2)         +7.7 (2)   not kept  not kept  not kept    not kept  none     17
E35  not kept  F19, 100 µm feeds    ECO             +44.5 (2)   0 (2)         +9.1 (2)   not kept  see F20   see F20     see F20   7c5560e  17, 18
E36  not kept  E32, 100 µm feeds    ECO             +42.8 (2)   0 (2)         +3.2 (2)   not kept  not kept  not kept    not kept  7c5560e  17
E37  not kept  1.2 RTL, REV 0x0103  ECO             +42.8 (2)   0 (2)         +3.2 (2)   not kept  not kept  not kept    not kept  cafb571  17
E38  not kept  F19, feeds by rule   ECO             not kept    not kept      −0.04 (2)  not kept  not kept  not kept    not kept  none     17
E39  not kept  E32, feeds by rule   ECO             +47.6 (2)   0 (2)         +8.6 (2)   not kept  not kept  not kept    not kept  none     17
E40  not kept  1.2 RTL and recipe   ECO             +18.7 (7)   0 (7)         +9.0 (7)   not kept  not kept  not kept    not kept  none     19
E41  not kept  RTL setup copies     ECO             +15.3 (7)   0 (7)         +7.7 (7)   not kept  not kept  not kept    not kept  none     19
E42  not kept  E41 placement        ECO, hold 10    +24.2 (7)   0 (7)         +10.1 (7)  not kept  not kept  not kept    not kept  b6fa69c  19
E43  not kept  E42 before its ECO   ECO             +24.0 (7)   0 (7)         +4.3 (7)   not kept  not kept  not kept    not kept  3a6d9a5  19
E44  not kept  E43, SDC read again  ECO             +26.4 (8)   0 (8)         +10.1 (8)  not kept  not kept  not kept    not kept  80bbb0b  19
E45  not kept  1.3 RTL, REV 0x0103  ECO, hold 10    +36.5 (7)   0 (7)         +8.2 (7)   not kept  not kept  not kept    not kept  none     19
E46  not kept  E45 before its ECO   ECO, hold 11    +17.1 (7)   0 (7)         +8.9 (7)   not kept  see F21   see F21     see F21   af1c51e  19
E47  not kept  1.3 RTL, REV 0x0102  ECO, hold 11    +26.4 (7)   0 (7)         +7.8 (7)   not kept  not kept  not kept    not kept  none     19
E48  not kept  E47 before its ECO   ECO, hold 13    +22.1 (7)   0 (7)         +9.8 (7)   not kept  not kept  not kept    not kept  none     19
===  ========  ===================  ==============  ==========  ============  =========  ========  ========  ==========  ========  =======  ======

(1) The last line of the timing repair, not the report after it.

(2) Sign-off timing on extracted parasitics, worst of the slow, typical and
fast corners in both modes (T1 on R1, T2 and the full run F1 on R2, and a
partial run on E1, record 06; F6 on E6 and the full run F7 on E8, record 07;
F8 on E9, T3 on E10, T4 on E11 and T5 on E13, records 08 and 09; the clean
runs F9 and F10 on E13, record 11; T6 on E14, T7 on E16, T8 and the clean
run F11 on E17, record 12; the clean run F13 on E18, record 14; partial
runs on E19 to E23 and E30 to E39, and the clean run F20 on E35, record
17).

(3) All 332 lie between the pins on the notch edges and the notch (record 05).

(4) The CI flow check on the ECO's own extraction, which agreed with
sign-off within 3 ps on E1 (record 07).

(5) Metal spacing markers between the pins and the walls of pockets too
narrow for the router's wide-metal spacing (record 08).

(6) Sign-off's routing check passed (run R3). E12 was placed by the stock
stages without the placement repair and served only as a test of the notch
guards (record 08).

(7) Sign-off timing as in (2), at the fast grade's period of 610.94 ps in
place of 678.83 ps (partial runs on E40 to E43 and E45 to E48, and the
clean run F21 on E46, record 19).

(8) The ECO's own figures, since sign-off timing was not run on E44
(record 19).

E9 was signed off in the full run F8, which failed only ``routing`` (record
08). E10, E11 and E13 were checked by ``signoff run --only timing`` (T3, T4
and T5), E13 also by ``--only routing``, and E13 is the layout that the clean
``make signoff`` run F9 rebuilt at commit 85e2554, with the same final DEF
(record 11).

E14, E16 and E17 were checked by partial sign-off runs (T6, T7 and T8), and
E17 is the layout that the clean ``make signoff`` run F11 rebuilt at commit
6c7e470, with the same final DEF (record 12). The rehearsal run M1 changed a
copy of E17 in metal only (record 13).

E18 is the layout of the revision 1.2 RTL with the recipe of E17. The clean
``make signoff`` run F13 at commit bd454f8 rebuilt it with the same final
DEF and failed sign-off's clock check on port skew, and the own clock skew
and spare checks (record 14). The clean run F12 at commit 3c7c757 rebuilt
E13 of release 1.0, with every figure of that release's ``signoff.csv``
the same, for the drop comparison of the power study runs W1 to W5 on E17
and E18 (record 15).

S8 is the synthesis of the macro clock gates (record 16). The ``make
signoff`` runs F14 to F19 each built a layout of its own in a fresh clone.
Those layouts, the ECO runs on the routed databases of F16 and F18 and the
synthesis runs of the lane upper-bit gate trial and its base have no run
name, and their figures stand in records 16 and 17.

E19 to E23 were rebuilt from the placement of F14 at commit 04e31ca, from
the clock tree stage on. E22 and E23 add one spare cluster a leaf to the
recipes of E21 and E20, and E24 was rebuilt from the placement of F15
(record 17). In the stage column, "setup 30" or "hold 10" gives the margin
in ps under which the ECO mends setup or hold.

E30 to E32 and E37 are fresh builds at the commit given, with
``REV_MINOR`` set to 3. E33, E35 and E38 were rebuilt from the placement
of F19, and E34, E36 and E39 from that of E32. E38 and E39 set the macro
clock feeds by the gates' rule, a change kept out of the repository. E35
is the layout that the clean ``make signoff`` run F20 rebuilt at commit
cafb571, with the same final DEF, and E37 has the same final DEF as E36
(record 17). The rehearsal runs M2 and M3 changed the final databases of
F19 and F20 in metal only (record 17), and M4 a copy of F20's (record 18).

E40 to E48 are the trial layouts of the fast grade (record 19). E43, E46
and E48 ran the ECO again on the routed layout of the trial before them,
and E43 mended hold only on the ends that missed its margin. E47 is the
recipe of E46 with ``REV`` at 0x0102. E46 is the layout that the clean
``make signoff`` run F21 rebuilt at commit 5f8cb98, with the same final
DEF. F21 signed it off against both grades and gave setup +85.0 ps
against the base limits (record 19).

Placement runs from P6 on use the outline of S4 (record 03). Clock tree
slacks use wires estimated from placement, and global route slacks the
global router's parasitics, each after the repair of its stage. Overflow
and the router's marker count apply from global routing on. Runs without a
kept database show "not kept" where a figure would have needed it.

2. Run Records
==============

The records of this folder are listed below.

======================  =====================================================
Record                  Subject
======================  =====================================================
01_first_synthesis      cell counts of the lane forms and the choice of
                        ``LANES``
02_first_placement      the lane region, the stall trunk and the repair
                        buffers in the first placements
03_snapshot_floorplan   the outline of the 22-bit netlist, the snapshot
                        channels and the read strip
04_clock_tree           the macro clock pins, skew and the two-level stall
                        trunk
05_routing              global and detailed routing, and the markers at the
                        notch
06_signoff              sign-off timing of the routed layouts and the full
                        sign-off run
07_scan_gates_and_skew  gated and buffered scan outputs, late clock
                        branches and the full run on the final layout
08_notch_markers        router markers between the notch pins and the notch
                        obstruction, and the pockets that cleared them
09_margins              worst paths by class, the result slice and the trim
                        of surplus hold buffers
10_handoff_views        hand-off views of layout E8 (run H1), their
                        read-back and the faults of the earlier views
11_clean_signoff        the clean ``make signoff`` runs F9 and F10 on the
                        final layout E13
12_release_1_1          the revision ties and spare pool of release 1.1, its
                        trial layouts, the random-start gate runs and the
                        clean run F11
13_metal_fix_rehearsal  a metal-only change on a copy of the 1.1 database
14_revision_1_2         revision 1.2 of the RTL, its equivalence outside
                        ``REV`` and its first layout E18 (run F13)
15_power_and_drop       where the power and the static drop of E17 go, and
                        the plan of measures for the 1.2 base layout
16_macro_clock_gates    the macro clock gates, the new macro clock step and
                        spare flop leaves, and run F14
17_release_1_2          trial layouts of the macro clock step and its feed
                        buffers, the lane gate trial, runs F15 to F20, the
                        revision 1.3 builds, the rehearsals M2 and M3 and
                        the power study and drop of release 1.2
18_speed_grade_checks   both speed grades' configurations, own checks and
                        the rehearsal M4 on the layout of release 1.2
19_release_1_3          the pass setup loaded in the combiner and the CFAR,
                        the trial layouts E40 to E48 of the fast grade, the
                        release run F21 at both grades and the revision flip
                        build E47
20_interface_and_rerun  the interface bounds read from the RTL, the rerun F22
                        of release 1.3, the rehearsal on it and the drop
                        points
======================  =====================================================
