..
   ============================================================================
   20_interface_and_rerun.rst
   Interface bounds, rerun of release 1.3, rehearsal and drop
   ============================================================================

==============================================================
Run Record 20: Interface Bounds and the Rerun of Release 1.3
==============================================================

1. Interface Bounds Read From the RTL
=====================================

A reading of release 1.3 against the interface document found six places
where the document was silent or wrong about what the RTL does, and a
revision text that still read 1.2. Commit 7e00a13 states them in the
interface document (sections 4.3, 5.1 to 5.3, 6.1 to 6.3 and 8.1). The RTL,
constraints and layout did not change.

The status bounds come from the handshake of ``acq_ring`` and ``acq_cdc``.
The core samples its status on the seventh ``clk_core`` edge after the
request rises at the station, the acknowledge needs two ``clk_ring`` edges
through its synchronizer and one more to load the snapshot, and the station
launches the next refresh once the falling acknowledge has come back. The
loop closes in 8 ``clk_ring`` cycles, or in 7 at the fast grade when the
core samples before the second ring edge. The resulting figures are listed
below, in ``clk_ring`` cycles.

===========================================  ===========  ============
Figure                                       From RTL     Interface
===========================================  ===========  ============
age of the snapshot that a read returns      at most 11   at most 12
command taken to its snapshot, worst case    at most 13   at most 16
ring reset or cleared flag to a snapshot     at most 7    at most 16
===========================================  ===========  ============

The worst command is one taken in the cycle after a refresh launched: it
waits for that refresh (8 cycles) and then for its own handshake (5). A
directed simulation of the two modules with both grades' core periods, with
2% jitter on the core clock, read a largest age of 11.0 cycles and a
largest answer of 13 cycles at each grade. That bench was written for this
reading and is not kept, so the verification document (section 6) lists the
bounds as read from the RTL, with no bench run that checks them.

The same simulation traced the drop of a start by a core reset. When the
flag first meets the station's request phase, ``command_active`` clears on
that edge. When it meets the launch phase, which raises the request
whatever the flag, it clears one edge later, and a ``DETECT`` write on that
second edge still gets write status 1. Outcome 8 is written on every edge
up to the drop, and a refusal with outcome 6 on the drop's own edge wins
over it (interface, section 5.3), so such a refusal keeps 6.

That simulation traced no command that waits in the station behind a
refresh, and the first wording of section 8.1 gave such a command the later
edge as well. It is held as ``pending``, which clears on the first edge
that sees the flag, so a frame on the next edge no longer sees its setup
lock. Only a command launched on the edge before reaches the launch phase
on that first edge and is dropped one edge later. Section 8.1 was corrected to state this after a
reading of commit 5d291a4, from the RTL and with no new simulation.

2. Rerun F22 of Release 1.3
===========================

F22 is ``make signoff SIGNOFF_JOBS=10`` in a fresh clone at commit 621efdc
with ``build/`` empty. The commits after 5f8cb98 up to 621efdc change only
records and documents, so F22 builds the design and flow of release 1.3. It
took 4,017 s on this build machine, against 123 minutes for F21. Its steps
are listed below.

===========================  ==========  ==================================================
Step                         Time        Result
===========================  ==========  ==================================================
synthesis                    8 s         pass
layout flow                  208 s       pass
ECO stage                    41 s        pass, flow check 3 of 3
sign-off, fast grade         1,701 s     ``SIGNOFF PASS``, 30 checks
sign-off, base grade         1,542 s     ``SIGNOFF PASS``, 30 checks
own checks, both grades      0 to 72 s   16 of 16 passed
hand-off                     105 s       ``ABSTRACT PASS``, ``MODEL PASS`` (largest
                                         −2.2 ps), signed off at 2 grades
===========================  ==========  ==================================================

Both configurations passed ``record``, which compares each recorded figure
with ``runs/signoff.csv``, so F22's layout gives F21's figures in every row
(fast setup +17.1 ps, hold +8.9 ps, 68.470 mW, drop 1.72%, 87,427 cells,
1,010,328 µm of wire). In F21, run with ``--record``, that check did not
apply, since the run wrote the file itself. The lines of the run's log are below.

::

   SIGNOFF PASS amphibole_acq_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS amphibole_acq: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   CLOCK_SKEW PASS SS fast grade at 610.94 ps, skew 43.2 ps over 15083 clk_core flops, lane skew 20.8 ps
   CLOCK_SKEW PASS FF fast grade at 610.94 ps, skew 24.9 ps over 15083 clk_core flops, lane skew 16.0 ps
   STALL_SLACK PASS SS fast grade at 610.94 ps, stall setup 47.7 ps hold 26.5 ps over 10802 endpoints,
       broadcast setup 47.4 ps hold 27.7 ps
   STALL_SLACK PASS SS base grade at 678.83 ps, stall setup 115.6 ps hold 26.5 ps over 10802 endpoints,
       broadcast setup 115.3 ps hold 27.7 ps
   VT_SHARE PASS slvt 9.26% of 87427 cells, limit 32%
   PASS  pool                 43 clusters, 43 as planned, 1290 spare cells and 86 tie cells, 1.50% of
       86051 logic cells
   PASS  reach                farthest logic cell 21.2 um from a cluster, 0 beyond 25 um
   PASS  revision             16 tie pairs, REV bits 15:0 read 0x0103 by their wiring, RTL gives 0x0103
   HANDOFF PASS ... SIGNED OFF at 2 grades

Sign-off's ``slack`` items give the worst path over all clocks. The worst
``clk_ring`` register path was read with ``report_checks`` in OpenROAD on
F22's final DEF and sign-off parasitics at SS, with each grade's
constraints. It holds +1,289 ps at both grades, into
``u_ring.ring_code[18]`` from the ring's input budget, and the crossing
group into ``u_ring.outcome[3]`` holds +476 ps at the fast grade and +544 ps
at the base grade against its bound of one core period.

3. Rehearsal M5
===============

M5 is ``make rehearsal`` on a copy of F22's final database at the fast
grade, in 324 s. It moved the tie pairs of ``REV`` bits 0, 1 and 2 and put
the spare ``spare_38_buf4_0``, 0.8 µm from the driver, in series with one
load of a ``clk_ring`` net. The verdict lines are below.

::

   metal_fix.tcl: REV 0x00000103 before, 0x00000104 after, target 0x00000104
   metal_fix.tcl: before  _130635_/A      setup    1396.1 ps at SS, hold    75.0 ps at FF
   metal_fix.tcl: after   _130635_/A      setup    1368.8 ps at SS, hold    87.2 ps at FF
   PASS  frozen       4 of 4 items passed, 126 s
   PASS  routing      6 of 6 items passed, 308 s
   REHEARSAL frozen figures: cells_added 0, cells_moved 0, cells_removed 0, cells_resized 0, nets_rerouted 6
   REHEARSAL PASS frozen pass, routing pass (0 router markers, sign-off PARTIAL, 324 s)

As in the earlier rehearsals, only ``frozen`` and ``routing`` judge the
changed layout. A full sign-off of it was not run.

4. Drop Points
==============

``make power-drop GRADE=fast`` and ``GRADE=base`` on F22's build list the
ten worst points of each rail. The report's hotspot used to default to
release 1.2's worst cell, which this layout no longer has, so the target
failed until commit 965c1c1 made it default to the worst VDD point. The
worst points of each grade are listed below.

=====  =====  ==========================  ==============  ==========  =====================
Grade  Rail   Worst point                 Drop            Feed point  Next to
=====  =====  ==========================  ==============  ==========  =====================
fast   VDD    ``_121222_`` (AO32x1)       1.72%, 12.0 mV  33.7 µm     ``clkbuf_0__018113_``
fast   VSS    ``clkbuf_leaf_6__018123_``  1.71%, 11.9 mV  28.2 µm
base   VDD    ``_121222_`` (AO32x1)       1.55%, 10.8 mV  33.7 µm     ``clkbuf_0__018113_``
base   VSS    ``clkbuf_leaf_6__018123_``  1.54%, 10.8 mV  28.2 µm
=====  =====  ==========================  ==============  ==========  =====================

The VDD point sits 0.4 µm from ``clkbuf_0__018113_`` (BUFx16f, 53.6 µA at
the fast grade), the root buffer of the tree behind
``u_lanes_l1.g_group[0].u_accumulate_gate``, with eight of its leaf buffers
(43 to 47 µA each) within 20 µm. The VSS point is a leaf buffer of the tree
behind ``u_lanes_l5.g_group[4].u_accumulate_gate``, on the south-east edge.
The ten VDD points lie within 2 µm of the worst one, 32 to 35 µm from the
nearest feed point, and the ten VSS points along 16 µm of the south-east
edge beside three leaf buffers of that tree, 28 to 40 µm from it. No macro clock buffer is among them, and no two
macro clock buffers share a rail line within 2 µm. The drop scales with the
clock, from 1.55% to 1.72% on VDD, and stays under the 2.0% target at both
grades.

5. CI
=====

``.ci/run`` in a fresh clone at commit 0c8acec with an empty home passed
14 of 14 steps in 1,095 s (12 of ``make ci`` and the package and tool
steps). Its flow check read setup +11.4 ps at the slow corner and hold
+11.0 ps at the fast one on the ECO's own extraction, and the equivalence
check of the last netlist ended with exit 0.

6. Not Done
===========

* The bounds of section 1 have no kept bench run. The directed simulation
  was written for this reading only.
* The interface document's port table (section 1) still gives the base
  grade's ``clk_core`` only, and section 8.2 counts core cycles at the
  base grade. Both were left as they stand in this change.
* E47's hold (+7.8 ps) stays under +8.3 ps (run record 19, section 5).
