..
   ============================================================================
   13_metal_fix_rehearsal.rst
   Rehearsal of a metal-only change on the release 1.1 layout
   ============================================================================

=========================================
Run Record 13: Metal-only Fix Rehearsal
=========================================

1. Change
=========

Release 1.1 holds each bit of ``REV`` in a tie cell pair and places 43
spare cell clusters over the rows, so that a later fix can be made in the
metal and via layers alone. Run M1 rehearses such a fix on a copy of the
signed-off database of layout E17, from the clean run F11 (run record 12),
with ``flow/metal_fix.tcl``. No cell is added, moved, resized or removed, fill
included. The script makes two edits.

The read net of minor revision bit 1 (``_034109_``) moves from
``u_ring.g_rev[1].u_bit.u_tie_low/L`` to ``u_ring.g_rev[1].u_bit.u_tie_high/H``
beside it. The tie-high cell's own unloaded net (``_023062_``) moves to the
tie-low cell, so both nets keep one driver. ``REV`` then reads 0x00000103
(1.3) in place of 0x00000101.

A spare buffer is put in series with one load of a ``clk_ring`` net. The
script takes the output nets of logic gates in the fan-in of the
``clk_ring`` registers that feed only gates and D pins, which leaves clock,
reset, scan and repair buffer nets out. It ranks each pair of a load and a
free spare ``buf2`` or ``buf4`` within 25 µm of the driver by the wire that
the detour adds, and takes the first pair whose paths all start and end on
``clk_ring`` with at least 1,000 ps of setup slack and 50 ps of hold slack
at the load. The first of 1,827 pairs passed: ``spare_34_buf2_1`` (a
``BUFx2``) leaves its cluster's tie net ``spare_34_low`` for net
``_075412_``, and the load ``_135132_/A3`` moves to the new net
``spare_34_buf2_1_output``.

The wires of the five touched nets are destroyed and routed again by an
incremental global route and a detailed route. The tie cells, the spares
and their nets are dont_touch, and the database refuses to rewire them
(ODB-0370), so the script lifts the flags for each edit and sets them
again after it.

2. Commands
===========

The run is one make target, with ``flow/rehearsal.mk`` included from the
top Makefile.

::

   make rehearsal

The target empties ``build/rehearsal``, copies the ECO stage's final
database, SDC and DEF into it, runs the script through the flow's run
target at 4 threads, and then runs sign-off on the result.

::

   signoff run signoff/rehearsal.toml -j 4 --only frozen,routing --out build/rehearsal/signoff

The configuration includes the block's limits. Its ``[frozen]`` table
compares the result's DEF with the copied start DEF and keeps
``base_layers``, ``pins``, ``pin_order`` and ``outline``. The target's last
line is the verdict of ``scripts/rehearsal_verdict.py``, which passes only
with the script's closing line in its log, a router report without a
marker, and a sign-off report in which ``frozen`` and ``routing`` pass. A
missing log line or report fails it. On a folder with one planted router
marker and a failed ``frozen`` check it printed the line below.

::

   REHEARSAL FAIL 1 router marker; frozen fail; sign-off FAIL (1 router marker, sign-off FAIL)

3. Results
==========

The figures before and after the change are listed below. Slacks come
from the script's own extraction, read for both corners, at the moved
load ``_135132_/A3``. The start's routing figure is that of F11.

=================================  ===============  ===============
Figure                             E17              M1
=================================  ===============  ===============
``REV``                            0x00000101       0x00000103
components in the DEF              190,313          190,313
nets in the DEF                    88,225           88,226
setup slack at SS                  +1,307.9 ps      +1,300.7 ps
hold slack at FF                   +93.9 ps         +96.7 ps
router markers                     0                0
sign-off ``frozen``                not run          pass, 4 of 4
sign-off ``routing``               pass, 6 of 6     pass, 6 of 6
=================================  ===============  ===============

The ``frozen`` check gave the figures below.

======================  =====
Figure                  M1
======================  =====
``cells_added``         0
``cells_moved``         0
``cells_removed``       0
``cells_resized``       0
``nets_rerouted``       4
======================  =====

The four rerouted nets are ``_034109_``, ``_075412_``,
``spare_34_buf2_1_output`` and ``spare_34_low``. The fifth touched net,
``_023062_``, has one pin and no wire. A line comparison of the two DEFs
agrees: the components are identical, and only these five nets differ.
The script printed the lines below.

::

   metal_fix.tcl: chose net _075412_ (driver _135131_/Y, fanout 1), load _135132_/A3, spare spare_34_buf2_1 0.6 um from the driver, 0.0 um of added wire, pair 1 of 1827
   metal_fix.tcl: REV bit 1 moved from u_ring.g_rev\[1\].u_bit.u_tie_low/L to u_ring.g_rev\[1\].u_bit.u_tie_high/H, net _034109_; REV 0x00000101 before, 0x00000103 after
   metal_fix.tcl: 5 nets to route again: _034109_ _075412_ spare_34_buf2_1_output spare_34_low _023062_

The detailed route left one marker after its first pass and none after
the second. It took 5.5 s. Sign-off printed the lines below.

::

   PASS  frozen       4 of 4 items passed, 397 s
   PASS  routing      6 of 6 items passed, 872 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   REHEARSAL frozen figures: cells_added 0, cells_moved 0, cells_removed 0, cells_resized 0, nets_rerouted 4
   REHEARSAL PASS frozen pass, routing pass (0 router markers, sign-off PARTIAL, 913 s)

The whole target took about 16 minutes of wall-clock time, almost all of
it in sign-off, beside a CI run. The router stopped on no pin without
access (DRT-1231), and it rerouted no neighbouring net.

The project's spare check fails on the changed DEF, as it must, since the
change is not in the RTL and one spare is now in use.

::

   FAIL  wiring               2 pins off plan, such as spare_34_buf2_1/A on _075412_
   FAIL  revision             16 tie pairs, REV bits 15:0 read 0x0103 by their wiring, RTL gives 0x0101
   SPARE_CHECK FAIL 2 passed, 2 failed, build/rehearsal/metal_fix.def

A first run of the same target on the trial layout E14, before the clean
run, gave the same figures: no cell added, moved or removed, 4 nets
rerouted, no router marker, and both checks passed.

4. Not Checked
==============

Only ``frozen`` and ``routing`` were run. Timing, electrical rules,
parasitics, DRC and LVS were not run on the result, and no GDS was
written. ``equiv``, ``rtl`` and the bench on the netlist were not run,
because they compare the netlist with RTL that still reads 1.1, and no RTL
patch was made for the rehearsal. A read of ``REV`` was not simulated on
the changed netlist. The slacks above are the script's own and were not
compared with sign-off's.
