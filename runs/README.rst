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

===  =====  ===================  ==============  ==========  ============  =========  ========  =======  ==========  ========  =======  ======
Run  Time   Netlist              Stage           WNS (ps)    TNS (ps)      Hold (ps)  Overflow  DRC      Area (µm²)  Cells     Commit   Record
===  =====  ===================  ==============  ==========  ============  =========  ========  =======  ==========  ========  =======  ======
S1   07:24  plain 22-bit lanes   synthesis       not kept    not kept      not run    not run   not run  43,214      87,647    none     01
S2   07:36  biased 20-bit lanes  synthesis       not kept    not kept      not run    not run   not run  40,921      70,648    none     01
S3   07:41  biased 22-bit lanes  synthesis       −120.1      −6,197        not run    not run   not run  41,536      74,989    01a3239  01
S4   08:11  S3 and flag echo     synthesis       −60.6       −8,792        not run    not run   not run  41,520      74,711    b097508  01
P1   07:41  S2                   placed          not kept    not kept      not run    not run   not run  not kept    not kept  none     02
P2   07:51  S2                   repaired        −270.7 (1)  −428,328 (1)  +0.11      not run   not run  not kept    not kept  none     02
P3   07:58  S2                   repaired        −256.9 (1)  −223,152 (1)  +2.23      not run   not run  not kept    not kept  none     02
P4   08:02  S2                   repaired        −202.5      −141,856      +0.57      not run   not run  not kept    not kept  none     02
P5   08:06  S2                   repaired        +36.1       0             +0.33      not run   not run  42,619      73,424    4b26102  02
===  =====  ===================  ==============  ==========  ============  =========  ========  =======  ==========  ========  =======  ======

(1) The last line of the timing repair, not the report after it.

The clock tree, routing and sign-off of the present netlist (S4) have not
been run. Overflow and DRC count apply from global routing on.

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
======================  =====================================================
