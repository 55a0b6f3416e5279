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

===  ========  ===================  ==============  ==========  ============  =========  ========  =======  ==========  ========  =======  ======
Run  Time      Netlist              Stage           WNS (ps)    TNS (ps)      Hold (ps)  Overflow  DRC      Area (µm²)  Cells     Commit   Record
===  ========  ===================  ==============  ==========  ============  =========  ========  =======  ==========  ========  =======  ======
S1   07:24     plain 22-bit lanes   synthesis       not kept    not kept      not run    not run   not run  43,214      87,647    none     01
S2   07:36     biased 20-bit lanes  synthesis       not kept    not kept      not run    not run   not run  40,921      70,648    none     01
S3   07:41     biased 22-bit lanes  synthesis       −120.1      −6,197        not run    not run   not run  41,536      74,989    01a3239  01
S4   08:11     S3 and flag echo     synthesis       −60.6       −8,792        not run    not run   not run  41,520      74,711    b097508  01
P1   07:41     S2                   placed          not kept    not kept      not run    not run   not run  not kept    not kept  none     02
P2   07:51     S2                   repaired        −270.7 (1)  −428,328 (1)  +0.11      not run   not run  not kept    not kept  none     02
P3   07:58     S2                   repaired        −256.9 (1)  −223,152 (1)  +2.23      not run   not run  not kept    not kept  none     02
P4   08:02     S2                   repaired        −202.5      −141,856      +0.57      not run   not run  not kept    not kept  none     02
P5   08:06     S2                   repaired        +36.1       0             +0.33      not run   not run  42,619      73,424    4b26102  02
P6   08:15     S4                   repaired        +29.6       0             not kept   not run   not run  43,306      78,035    none     03
C1   08:18     P6                   clock tree      −252.3      −33,748       +0.87      not run   not run  not kept    not kept  none     04
C2   08:23     P6                   clock tree      −15.0       −52           +9.95      not run   not run  not kept    not kept  none     04
G1   08:25     C2                   global route    failed      failed        not run    95,908    not run  not kept    not kept  none     03, 05
P7   08:28     S4                   repaired        −70.6       −685          not kept   not run   not run  not kept    not kept  none     03
C3   08:29     P7                   clock tree      −167.2      −7,998        +10.00     not run   not run  not kept    not kept  none     03
P8   08:32     S4                   repaired        −131.5      −1,203        not kept   not run   not run  not kept    not kept  none     03
P9   08:36     S4                   repaired        +25.6       0             not kept   not run   not run  43,334      78,198    none     03
C4   08:37     P9                   clock tree      0           0             +10.00     not run   not run  not kept    not kept  none     04
G2   08:38     C4                   global route    −114.9      −226,237      +9.67      1,435     not run  not kept    not kept  none     05
R1   08:40     G2                   routed          −83.1 (2)   −89,750 (2)   +6.6 (2)   1,435     332 (3)  not kept    not kept  none     04, 05
P10  08:54     S4                   repaired        +25.8       0             not kept   not run   not run  43,340      78,196    none     03, 04
C5   08:55     P10                  clock tree      0           0             +10.01     not run   not run  not kept    not kept  none     04
G3   08:56     C5                   global route    +21.2       0             +10.00     1,152     not run  not kept    not kept  none     05
R2   08:58     G3                   routed          +28.5 (2)   0 (2)         +8.2 (2)   1,152     332 (3)  43,805      82,923    none     05, 06
E1   10:37     R2                   ECO             +28.5 (2)   0 (2)         +8.4 (2)   not run   332 (3)  43,805      82,928    none     06
E2   not kept  S4, gated scan out   ECO             +15.8 (4)   0 (4)         +7.5 (4)   not kept  332 (3)  not kept    84,075    e974b4f  07
E3   11:48     E2                   ECO             +12.2 (4)   0 (4)         +7.5 (4)   not kept  332 (3)  not kept    84,119    777fc7c  07
E4   12:36     S4, buffered scan    ECO             not kept    not kept      not kept   not kept  332 (3)  not kept    82,884    1f5d28a  07
E5   12:56     S4, buffered scan    ECO             not kept    not kept      not kept   not kept  332 (3)  not kept    not kept  b4e95a6  07
E6   13:23     S4, buffered scan    ECO             +3.7 (2)    0 (2)         +7.0 (2)   not kept  332 (3)  not kept    84,236    1031d57  07
E7   13:58     E6 before its ECO    ECO             −3.0 (4)    −3.0 (4)      −4.9 (4)   not kept  332 (3)  not kept    not kept  none     07
E8   14:03     E6 before its ECO    ECO             +7.3 (2)    0 (2)         +7.0 (2)   not kept  332 (3)  43,786      84,377    46e5714  07
E9a  16:36     S4, notch pockets    routed          not run     not run       not run    not kept  332 (5)  not kept    not kept  none     08
E9   16:40     S4, notch pockets    ECO             +9.3 (2)    0 (2)         +6.9 (2)   not kept  0        43,786      84,377    aad57aa  08, 09
E10  16:45     E9 before its ECO    ECO, hold trim  +11.9 (2)   0 (2)         +7.0 (2)   not kept  0        not kept    not kept  1b5866b  09
S5   17:01     result slice         synthesis       not kept    not kept      not run    not run   not run  41,561      75,098    2bbdf3d  09
E11  17:16     S5, notch pockets    ECO, hold trim  +30.8 (2)   0 (2)         +7.5 (2)   not kept  0        not kept    not kept  none     09
E12  18:05     S4, stock placement  ECO, guards     not run     not run       not run    not kept  0 (6)    not kept    not kept  none     08
E13  18:19     S5, notch guards     ECO, hold trim  +30.8 (2)   0 (2)         +8.0 (2)   not kept  0        see F9      see F9    85e2554  09, 11
S6   23:05     revision register    synthesis       not kept    not kept      not run    not run   not run  41,544      74,796    d6a1e46  12
E14  23:20     S6, 1,118 spares     ECO, moves      +21.2 (2)   0 (2)         +7.9 (2)   2,143     0        not kept    not kept  none     12
E15  23:40     S6, 1,290 spares     ECO, moves      −49.5 (4)   not kept      −26.0 (4)  2,093     0        not kept    not kept  none     12
E16  00:07     E15 before its ECO   ECO, no moves   +20.7 (2)   0 (2)         +8.4 (2)   2,093     0        not kept    not kept  1c61817  12
E17  00:49     S6, tree bound 25    ECO, no moves   +25.6 (2)   0 (2)         +8.3 (2)   2,071     0        see F11     see F11   34bcf59  12, 13
S7   04:13     revision 1.2         synthesis       not kept    not kept      not run    not run   not run  41,567      75,122    08d79d6  14
E18  04:27     S7, recipe of E17    ECO, no moves   +32.9 (2)   0 (2)         +8.2 (2)   not kept  0        see F13     see F13   43a72c3  14
===  ========  ===================  ==============  ==========  ============  =========  ========  =======  ==========  ========  =======  ======

(1) The last line of the timing repair, not the report after it.

(2) Sign-off timing on extracted parasitics, worst of the slow, typical and
fast corners in both modes (T1 on R1, T2 and the full run F1 on R2, and a
partial run on E1, record 06; F6 on E6 and the full run F7 on E8, record 07;
F8 on E9, T3 on E10, T4 on E11 and T5 on E13, records 08 and 09; the clean
runs F9 and F10 on E13, record 11; T6 on E14, T7 on E16, T8 and the clean
run F11 on E17, record 12; the clean run F13 on E18, record 14).

(3) All 332 lie between the pins on the notch edges and the notch (record 05).

(4) The CI flow check on the ECO's own extraction, which agreed with
sign-off within 3 ps on E1 (record 07).

(5) Metal spacing markers between the pins and the walls of pockets too
narrow for the router's wide-metal spacing (record 08).

(6) Sign-off's routing check passed (run R3). E12 was placed by the stock
stages without the placement repair and served only as a test of the notch
guards (record 08).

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
======================  =====================================================
