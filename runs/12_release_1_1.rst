..
   ============================================================================
   12_release_1_1.rst
   Spare pool, revision ties and the 1.1 layout
   ============================================================================

=========================================
Run Record 12: Release 1.1 Layout
=========================================

1. Change
=========

Release 1.1 adds the read-only register ``REV`` at ring address 0x07 and a
pool of spare cells in the base layers (design review DR-21). Each bit of
``REV`` comes from a tie-high and tie-low pair that one metal edit switches
(specification, section 6.7), and the spares stand in 43 clusters on a
30 µm grid (specification, section 6.6).

Synthesis S6 at commit d6a1e46 gave 74,796 cells, 15,113 of them
registers, and 41,543.9 µm² of cell area, against 75,098 cells for S5. The
32 tie cells of ``REV`` are in the netlist, and each used one feeds the read
multiplexer through its own net. The rest of the netlist was built anew
too: its latest path moved from the stall register to the combiner, and the
mix of cells changed, so the 1.1 layouts are not small changes of E13.

2. Trial Layouts
================

Four layouts were built from S6 before the clean run. The figures below
are sign-off's on extracted parasitics (T6 to T8), or the ECO stage's own
extraction where marked.

=====  ======  ========================  =============  ============  ==============================
Run    Spares  Flow                      Setup SS (ps)  Hold FF (ps)  Clocks
=====  ======  ========================  =============  ============  ==============================
E14    1,118   tree bound 40, branch     +21.2          +7.9          pass, core skew 57.9 ps at SS
               moves in the ECO stage
E15    1,290   as E14                    −49.5 (ECO)    −26.0 (ECO)   not run
E16    1,290   no branch moves, setup    +20.7          +8.4          fail, port skew 41.6 ps
               mended under 15 ps                                     (limit 33.9 ps), core skew
                                                                      88.5 ps at SS
E17    1,290   as E16, tree bound 25     +25.6          +8.3          pass, core skew 43.4 ps at SS
=====  ======  ========================  =============  ============  ==============================

The first mix held 26 spare cells a cluster, 1.32% of the logic cells of
E14. Four more gates a cluster (a NAND2, a NOR2, an inverter and a buffer)
brought the pool to 1.50%.

The ECO stage moved late clock branches one level up the tree. On E15 all
20 buffers below one branch over the read strip were late, and the stage
moved them and four more onto one leaf net, 40 moves in all, which left the
timing above. On E14 its two moves took setup from +25.6 to +17.1 ps on
the stage's own extraction, and without them E14 gave +25.5 ps. The moves
were removed. The one path of E16 under 15 ps, into ``u_seq.cell0``, is now
mended by the stage's setup repair at a 15 ps margin, which resized one cell.

E16 failed the clock check. Its core flops arrived in two groups at SS,
about 12,000 of them between 310 and 350 ps and 2,600 between 360 and
404 ps. The
late group hangs below one branch that the tree builder had made a buffer
deeper, over the north-west leg, where global routing is most crowded
(2,093 overflowed cells, against 860 for E13). The tree builder had spent
30.2 ps of skew by its estimate, within its bound of 40 ps, and routing
added about 60 ps to that branch. With a bound of 25 ps (E17) the builder
gave 18.0 ps, and on the ECO stage's extraction the routed core flops of
E17 arrived between 310 and 360 ps.

3. Gate-Level Runs from Random Starts
=====================================

Sign-off's ``gatesim`` check failed on the final netlists of E14 and E17,
while the synthesized netlist passed from every start that was tried. On
E14 8 of 24 runs failed, all from the second random start, and on E17 4
runs from the first, with slightly wrong energies such as ``beat 0 is
9c004fb300004746, expected 9c00002300004807`` in the ``edges`` run. On the
``edges`` run of E14, 4 of 11 random starts failed.

The registers of each unit of E17's netlist were set to zero at the start
in five builds, so that the pass or fail of each build gave a bit of the
unit's number. Only the capture's registers mattered, and among them only
its port registers, write enable, write address, ``done`` and the latch
of its packing clock gate. Before the
synchronized reset acts, these can start at values that write one word of
the snapshot. The preloaded runs load the snapshot macros at time zero, so
such a write replaced preloaded samples. The snapshot model now loads its
file 16 clock edges after time zero, and the failing start of E17 then
passed, as did the next two. In the block a capture always writes the
snapshot before a search reads it.

4. Clean Run
============

Run F11 started from ``git clone`` of the repository at commit 6c7e470,
with ``build/`` linked to an empty folder and the lock beside the clone,
and ran ``make signoff SIGNOFF_ARGS=--record``. It rebuilt E17: the final
DEF has the same SHA-256 (``d156f761…``) as the trial build of E17. Its
steps are listed below as the step runner printed them.

::

   STEP signoff-synth PASS 17 s
   STEP signoff-flow PASS 539 s
   STEP flow-eco PASS 63 s
   3 passed, 0 failed
   STEP signoff-run PASS 3226 s
   STEP signoff-vt-share PASS 1 s
   STEP signoff-clock-skew PASS 170 s
   STEP signoff-stall-slack PASS 272 s
   STEP signoff-reset-check-rtl PASS 2 s
   STEP signoff-reset-check-netlist PASS 2 s
   STEP signoff-scan-shift PASS 8 s
   STEP signoff-flow-check PASS 6 s
   STEP signoff-spare-check PASS 22 s
   STEP signoff-row-origin-proof PASS 11 s
   STEP signoff-worst-paths PASS 193 s
   STEP handoff PASS 159 s
   12 passed, 0 failed

The run took 78 minutes 11 seconds, from 01:50 to 03:09, with a CI run and
the rehearsal of record 13 beside its last quarter hour. The hand-off
manifest gives commit 6c7e470, ``SIGNOFF PASS (5 n/a, 29 pass)``,
``ABSTRACT PASS`` and ``MODEL PASS`` (52 port slacks within 3 ps).

Sign-off's verdict was the line below. Its ``gatesim`` check passed 24 of
24, from three random starts and from all ones, on both netlists.

::

   SIGNOFF PASS amphibole_acq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The spare check on the final DEF printed the lines below.

::

   PASS  pool                 43 clusters, 43 as planned, 1290 spare cells and 86 tie cells, 1.56% of 82851 logic cells
   PASS  wiring               0 pins off plan, inputs on the cluster's tie-low, outputs open, flops on register leaves
   PASS  reach                farthest logic cell 21.1 um from a cluster (_133237_), 0 beyond 25 um
   PASS  revision             16 tie pairs, REV bits 15:0 read 0x0101 by their wiring, RTL gives 0x0101

The 32 revision tie cells stand in the final DEF as below, each pair on
one row with the cells abutting and the driving cell to the west. Bits 0
and 8 are driven by their tie-high cells, so ``REV`` reads 0x0101.

========  ==================  ==================  ===========  =====
Bit       Tie-high (µm)       Tie-low (µm)        Driving      Loads
========  ==================  ==================  ===========  =====
0         (82.458, 196.290)   (82.620, 196.290)   tie-high     1
1         (82.944, 196.290)   (82.782, 196.290)   tie-low      1
2         (166.266, 209.520)  (166.104, 209.520)  tie-low      2
3         (169.398, 220.590)  (169.236, 220.590)  tie-low      2
4         (167.238, 226.800)  (167.076, 226.800)  tie-low      1
5         (168.264, 225.720)  (168.102, 225.720)  tie-low      1
6         (168.534, 217.080)  (168.372, 217.080)  tie-low      1
7         (169.398, 221.670)  (169.236, 221.670)  tie-low      2
8         (168.696, 224.640)  (168.858, 224.640)  tie-high     1
9         (167.508, 220.050)  (167.346, 220.050)  tie-low      2
10        (167.508, 218.700)  (167.346, 218.700)  tie-low      2
11        (167.454, 218.970)  (167.292, 218.970)  tie-low      2
12        (167.778, 217.890)  (167.616, 217.890)  tie-low      1
13        (167.832, 218.700)  (167.670, 218.700)  tie-low      1
14        (169.830, 220.590)  (169.668, 220.590)  tie-low      2
15        (170.424, 224.370)  (170.262, 224.370)  tie-low      2
========  ==================  ==================  ===========  =====

5. Release 1.0 and 1.1
======================

The figures of run F10 on E13 and run F11 on the 1.1 layout are listed
below. Spares are counted apart from the other cells, and wire length is
sign-off's.

=============================  ==============================  ==============================
Figure                         1.0, F10 on E13                 1.1, F11 on E17
=============================  ==============================  ==============================
setup at SS, ``func``          +30.8 ps                        +25.6 ps
hold at FF, ``func``           +8.0 ps                         +8.3 ps
``shift``, setup and hold      +389.6 ps, +8.0 ps              +315.2 ps, +8.3 ps
core flop skew, SS and FF      38.4 ps, 39.3 ps                43.4 ps, 30.0 ps
lane skew, SS and FF           22.2 ps, 30.8 ps                24.7 ps, 14.2 ps
port skew, ``clk_core``, SS    15.8 ps                         25.9 ps
stall setup (SS), hold (FF)    +63.7 ps, +14.7 ps              +104.9 ps, +15.4 ps
broadcast setup, hold          +85.1 ps, +12.8 ps              +93.0 ps, +13.4 ps
power at TT, workload          131.2 mW                        131.4 mW
static drop, VDD and VSS       1.50%, 1.97%                    1.56%, 2.77%
cells, spares apart            83,511                          82,851
spare and tie cells            none                            1,376
utilization, floorplan check   65.6%                           65.8%
wire length                    974,669 µm                      1,045,870 µm
=============================  ==============================  ==============================

Setup at SS lost 5.2 ps and still ends on the combiner's arithmetic
(``u_combine.select_x_i[0]`` to ``u_combine.y_i[12]``). Wire length rose by
7.3%, with the placement of the resynthesized netlist (section 2), not with
the spares: a placement of the same netlist without spares gave the same
half-perimeter length after detailed placement within 0.1%. The VSS drop
rose to 2.77%, at ``macro_clock_buffer_15`` by the lane array's west edge,
where the drop was 1.97% at a CFAR row buffer in E13.

6. Not Checked
==============

* The mechanism of the random starts was found on E17 only. E14 and E16
  were not built again with the new model.
* The trial layouts E14 to E16 were checked by partial sign-off runs only.
* Spare cells are placed by detailed placement near their grid point, and
  the revision pairs are fixed where global placement put the driving cell.
  No timing path of the block passes a spare or a revision tie, so neither
  changes a slack.
