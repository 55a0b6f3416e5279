..
   ============================================================================
   release.rst
   Release notes of Amphibole-ACQ
   ============================================================================

==================================
Amphibole-ACQ: Release Notes
==================================

1. Release 1.3
==============

Release 1.3 adds the fast grade, ``clk_core`` at 1,636.80 MHz, on the same
die, ports, pins and outline; nothing changes at the ports. The RTL loads
``setup_shift`` and ``setup_k`` in their consumers and ``REV`` reads
0x00000103 (design review DR-34). The recipe sets the macro clock feeds by
the gates' rule, aims the macro clocks 5 ps after the mean register and
keeps 30 ps of hold on macro writes in the ECO (run record 19). Release run
F21 at commit 5f8cb98 (tag ``v1.3``) gave ``SIGNOFF PASS`` under both
configurations on one GDS, as listed below.

=================  ===============  ===============
Figure             Fast grade       Base grade
=================  ===============  ===============
setup at SS        +17.1 ps         +85.0 ps
hold at FF         +8.9 ps          +8.9 ps
power at TT        68.470 mW        63.775 mW
drop, VDD and VSS  1.72%, 1.71%     1.55%, 1.54%
=================  ===============  ===============

Run F22, the same target at commit 621efdc, whose changes after 5f8cb98
are documents and records only, gave the same figures in every row of
``runs/signoff.csv``. The metal-only rehearsal M5 on F22's database took
``REV`` from 0x0103 to 0x0104 with no cell added, moved, removed or resized,
and sign-off's ``frozen`` and ``routing`` checks passed (run record 20).
The interface document states, as the RTL behaves, the cycles of a command
dropped by a core reset, bounds on the age of a status snapshot and the time
to a command's answer, the snapshot after a stopped capture and at
power-up, ``passes`` after a core reset, commands during an abort's clearing
dump and results that wait during a capture. The RTL did not change for it.

The revision flip build E47 holds +7.8 ps at FF, under release 1.1's
+8.3 ps, for the reason that run record 19, section 5, gives.

2. Release 1.2
==============

2.1 Release
-----------

Amphibole-ACQ 1.2 is release 1.1 with its power cut from 131.4 mW to
63.4 mW at TT on the workload, against the goal of 75 mW, on a new base
layout whose skew and macro clock arrivals are set by the recipe. Its
function, ports, pins, outline, port budgets and power grid are those of
release 1.1, and ``REV`` reads 0x00000102.

Its release run F20, ``make signoff SIGNOFF_ARGS=--record`` from a fresh
clone at commit cafb571, gave ``SIGNOFF PASS`` with the power, throughput
and outline goals, at 63.384 mW. Every own check passed, ``signoff lock``
passed, and the run wrote and read back the hand-off views from the
database that it signed off. The commits after cafb571 change documents
and records, and add a unit bench of the SRAM wrappers' clock gates with
two faults, which catches the two mutants that the locked bench left alive;
they change neither the design nor the flow. The release is tagged
``v1.2``. A first release run
of the same RTL, F19 at commit 6263494, also signed off, but a build with
one ``REV`` bit flipped on its recipe missed setup on reads from an L5
snapshot macro. F20's recipe gives each macro clock gate a feed buffer of
its own (design review DR-33), and that build (E37) passes. F19's commit is
kept under tag ``v1.2-f19``. Release 1.1 stays buildable from tag ``v1.1``.

2.2 Changes
-----------

The changes against release 1.1 are listed below.

=================================  ==========================================================
Change                             Reason
=================================  ==========================================================
``REV`` reads 0x00000102           revision 1.2 of the block (design review DR-22)
exact reset bounds, an abort's     four points of a reading of the 1.1 RTL against the
clearing dump as long as a         interface document (DR-23 to DR-26); no change at
start's, one rule for a request    ``LANES`` = 192
cut short by a ring reset,
``STATUS`` in a core reset
a clock gate on each of the 17     the macro clock pins drew 67.45 mW at every edge, while
macro clocks, open in the access   each macro is accessed in 0.09 to 0.67% of the cycles
cycles, in reset and in scan       (DR-27, run records 15 and 16)
shift
clock gates on 19 idle register    513 register bits that load in under a quarter of the
groups                             cycles (DR-31, Verification, section 3.7)
macro clock gates placed by the    the drop of release 1.1 was set by two buffers that
recipe, FIRM, under an M5 strap    legalization put on one rail line (DR-28)
pair on rail lines of their own
spare flops hung on the nearest    E18 gave two leaves to spare flops alone (DR-29)
register leaf after the tree
each macro clock gate on its       gates moved up the tree slowed the branches below them,
nearest leaf's input net, two a    and four on one net made port registers late (DR-32,
net at most                        run record 17)
ECO: the flow's dont-use list,     macro writes hold least because the far macro clocks
14 ps of hold kept on macro        arrive late; HB1xp67 hold buffers and the scan enable's
writes, setup mended under 40 ps,  branches broke the slew limit (run record 17)
a slew margin of 15%
a feed buffer for each macro       gates on leaf inputs clocked their macros up to 194 ps
clock gate, on the register tree   late, and a revision 1.3 build missed setup on reads
net within 100 µm that the timer   from an L5 snapshot macro (DR-33, run record 17)
picks; feed and gate wires on M5
to M7
=================================  ==========================================================

The lane upper-bit gates of the plan of run record 15 (DR-30) are not in
this release. A trial built and proved them, but the 424 gated clocks made
the bench's runs 7.6 times as long and the stall the critical path of
synthesis (run record 17).

2.3 Targets and Results
-----------------------

The targets of the specification are listed below with the figures of the
release run F20.

=========================  ======================  =================================  ======
Target                     Limit                   Measured                           Run
=========================  ======================  =================================  ======
setup at SS, ``clk_core``  slack ≥ 0, and not      +44.5 ps (1.1: +25.6 ps)           F20
                           under 1.1's
hold at FF, both clocks    slack ≥ 0, and not      +9.1 ps (1.1: +8.3 ps)             F20
                           under 1.1's
scan shift at 100 MHz      slack ≥ 0               setup +471 ps, hold +9.1 ps        F20
port budgets and clocks    sign-off ``clocks``     16 of 16 items passed              F20
pass interval              ≤ 82,500 cycles         82,266 cycles                      F20
power on the workload      ≤ 75 mW at TT           63.384 mW (1.1: 131.373 mW)        F20
static drop                ≤ 3% a rail, target     VDD 1.74%, VSS 1.59%               F20
                           2.0%
one ``REV`` bit flipped    ``clocks``, ``slack``,  all pass; setup +42.8 ps, hold     E37
                           own skew and spares     +3.2 ps, skew 36.1 ps at SS
metal-only change          base layers unchanged   0 cells added, moved, removed or   M3
                                                   resized, 4 nets rerouted
=========================  ======================  =================================  ======

2.4 Hand-off Manifest
---------------------

The views below were written by run F20 into ``build/handoff/`` from the
database that it signed off, with the SHA-256 that its ``MANIFEST`` gives.
The manifest records commit cafb571, the verdict ``SIGNOFF PASS``,
``ABSTRACT PASS`` and ``MODEL PASS`` (52 port slacks of the models within
3 ps of the block). The two SPEF files are the same extraction, because the
kit has one set of RC rules for every corner.

==============================  ================  ============================================
File                            Bytes             SHA-256, first 16 digits
==============================  ================  ============================================
``amphibole_acq.gds``           113,097,646       61d20e91c035ca8c
``amphibole_acq.lef``           5,851,799         05439d273fec9d2f
``amphibole_acq.v``             11,278,617        cb1233d180578b0f
``amphibole_acq.sdc``           90,778            8edbca5c83ce7b65
``amphibole_acq_slow.lib``      471,780           69ff8978d025dd87
``amphibole_acq_fast.lib``      484,646           03aef5ccd433b488
``amphibole_acq_slow.spef``     134,407,039       0a2f3f52beb2f718
``amphibole_acq_fast.spef``     134,407,039       0a2f3f52beb2f718
``amphibole_acq.pins``          1,174             31043c7785ef162c
==============================  ================  ============================================

2.5 Open Items
--------------

The following is open in revision 1.2.

* The block's worst VDD point, 12.2 mV (1.74%), is a pair of macro clock
  feed buffers that tap one tree net and that legalization set side by
  side. It is under the 2.0% target, but it depends again on where
  legalization puts two clock buffers. A trial that set the feeds by the
  gates' rule (in a row under an M5 strap pair, on rail lines of their
  own) missed hold at FF by 0.04 ps on a capture write and was not taken
  (run record 17, section 15).
* The revision 1.3 build E37 holds +3.2 ps of hold at FF, under release
  1.1's +8.3 ps; the release itself holds +9.1 ps.
* The lane upper-bit gates (design review DR-30) are not in this revision.
* The 17 feed buffers switch at every edge and add about 0.35 mW against
  F19.

3. Release 1.1
==============

3.1 Release
-----------

Amphibole-ACQ 1.1 is release 1.0 with a revision register and a pool of
spare cells added to its base layers, so that the next change can be made
in metal alone. Its function, ports, outline, pins, port budgets and power
grid are those of release 1.0. The block holds 17 SRAM macros and
84,227 standard cells, of which 1,290 are spare cells and 86 their tie
cells.

The release is signed off. Run F11, one ``make signoff`` from a fresh clone
at commit 6c7e470, rebuilt the block from its RTL to GDS as layout E17, gave
``SIGNOFF PASS`` with the outline goal, passed every own check and wrote the
hand-off views from the database that it signed off. The commits after
6c7e470 change documents, tool notes and records only, and the release is
tagged ``v1.1``. Release 1.0 stays buildable from its commit 3c7c757 (tag
``v1.0``).

3.2 Changes
-----------

The review of release 1.0 found that a logic fix after the base masks
would need every mask again, and that software cannot tell one revision of
the block from another (design review DR-21). The changes below follow.

=================================  ==========================================================
Change                             Reason
=================================  ==========================================================
``REV`` register at ring address   software reads the revision as major.minor, 1.1 here; each
0x07 (interface, section 4.3)      of its 16 bits is a tie-high and tie-low pair that one
                                   metal edit switches (specification, section 6.7)
spare pool of 43 clusters on a     a fix finds gates, flops and hold cells within 25 µm of
30 µm grid (specification,         any logic cell, wired in metal alone; spare flops are
section 6.6)                       clocked from the register tree and in no scan chain
clock tree bound of 25 ps in       on the first 1.1 layouts a bound of 40 ps left a branch
place of 40 ps                     over the read strip 60 ps late once routed (run record 12)
no clock branch moves in the ECO   the moves crowded single nets and cost setup and hold on
stage, setup mended under 15 ps    the 1.1 layouts (run record 12)
snapshot model loads its preload   gate-level runs from random starts let the capture write
after 16 clock edges               one preloaded word before the reset acted (run record 12)
=================================  ==========================================================

A metal-only change was rehearsed on a copy of the signed-off database with
``make rehearsal``: revision bit 1 flipped (``REV`` 1.3) and a spare buffer
put into a ``clk_ring`` net, with no cell added, moved or removed, 4 nets
rerouted, no router marker, and sign-off's ``frozen`` and ``routing``
checks passed (run M1, run record 13). The rehearsal
is not a release.

3.3 Targets and Results
-----------------------

The targets of the specification are listed below with the figures of
layout E17 in run F11. Figures marked "own" come from the project's own
checks in the same run.

=========================  ======================  ==================================  ======
Target                     Limit                   Measured on E17                     Source
=========================  ======================  ==================================  ======
setup at SS, ``clk_core``  slack ≥ 0 at 678.83 ps  +25.6 ps                            F11
setup at SS, ``clk_ring``  slack ≥ 0 at 4.0 ns     +1,216 ps                           F11
hold at FF, both clocks    slack ≥ 0               +8.3 ps                             F11
scan shift at 100 MHz      slack ≥ 0               setup +315 ps, hold +8.3 ps         F11
port budgets               305 ps in, 270 ps out,  met, port skew 25.9 ps              F11
                           2.0 ns on the ring
skew across core flops     ≤ 60 ps                 43.4 ps at SS, 30.0 ps at FF        own
pass interval              ≤ 82,500 cycles         82,266 cycles                       F11
results against the model  bit for bit             12 of 12 runs on the RTL, 24 of 24  F11
                                                   on the netlists
revision register          reads 1.1               ``REV`` 0x00000101, writes refused  F11
spare cells                about 1.5%, a cluster   1,290 in 43 clusters, 1.56%,        own
                           within about 25 µm      farthest logic cell 21.1 µm
outline                    79,753.0 to 79,753.2    79,753.1 µm²                        F11
                           µm² bounding box
SLVT share                 ≤ 32% of cells          8.71% of 84,227 cells               own
static drop                ≤ 3% a rail             VDD 1.56%, VSS 2.77%                F11
signal layers              M1 to M7                0 signal nets above M7              F11
DRC and LVS                no error                pass, with the limits of section    F11
                                                   1.5
router markers             none                    0                                   F11
scan chains                16, full scan           15,113 flops shift without a        own
                                                   mismatch, spare flops in no chain
=========================  ======================  ==================================  ======

3.4 Hand-off Manifest
---------------------

The views below were written by run F11 into ``build/handoff/`` from the
database that it signed off, with the SHA-256 that its ``MANIFEST`` gives.
The GDS streams differ in their bytes from run to run, so its digest
identifies this run's file only. The integration notes describe each view.

==============================  ================  ============================================
File                            Bytes             SHA-256, first 16 digits
==============================  ================  ============================================
``amphibole_acq.gds``           114,112,986       df7ed0d6b81e2df0
``amphibole_acq.lef``           5,851,799         05439d273fec9d2f
``amphibole_acq.v``             11,144,288        91d5ef0e660283cc
``amphibole_acq.sdc``           91,228            a1d7b845ce679f98
``amphibole_acq_slow.lib``      482,886           ff6acc9e7526b6de
``amphibole_acq_fast.lib``      479,867           051338ee7ba34382
``amphibole_acq_slow.spef``     136,129,177       69ede9bbee75feba
``amphibole_acq_fast.spef``     136,129,177       69ede9bbee75feba
``amphibole_acq.pins``          1,174             31043c7785ef162c
==============================  ================  ============================================

The manifest names the final DEF (SHA-256 ``d156f7614048a881…``) and the
verdict ``SIGNOFF PASS (5 n/a, 29 pass)``, with ``ABSTRACT PASS`` and
``MODEL PASS`` for the read-back of the abstract and of the two timing
models, whose 52 port slacks lay within 3 ps of the block's. Its work tree
shows one changed file, ``runs/signoff.csv``, which the run's ``--record``
rewrote and which is committed as written. The LEF and the pin file are
the same as those of release 1.0, since the outline and pins did not
change.

3.5 Open Items
--------------

The following stays open or is an estimate. None of it is on
``signoff/pending``, which is empty.

* Sign-off's DRC check runs the kit's deck on 162 of the die's 810 windows.
  It left 90,310 markers in 14 rules that stock blocks break too unjudged,
  most of them in the via arrays of the supply grid.
* The kit has no LVS deck. LVS traces the metal and vias to the cells' pins,
  extracts no device and takes the SRAMs as black boxes.
* One set of RC rules serves every corner, because the kit has one, so the
  slow and fast SPEF are the same file, and hold at FF and setup at SS rest
  on the same wires.
* The SRAMs have typical-only timing views, derated by 10%, and no layout in
  the kit. Power (131.4 mW at TT on the workload) and the static drop rest
  on the specification's macro power.
* Mutant 100 of sign-off's draw survives. An induction proof shows that the
  combiner's row origin equals the pending pass at every hand-over, so the
  mutant changes no port (verification, section 3.3).
* Hold at FF holds with +8.3 ps, at the margin where the ECO stage's hold
  repair stops. Flat timing in a chip may read a few ps less.
* The static drop on VSS is 2.77% against the 3% limit, at the clock buffer
  of an L5 snapshot macro by the lane array's west edge.
* The timing models agree with the block within 3.0 ps, the limit of the
  read-back, at the setup of ``res_data[63]`` at FF.
* The timing models leave out the ``shift`` mode, the asynchronous resets
  and the crossings inside the block (integration, section 9.5).
* The metal-only rehearsal ran sign-off's ``frozen`` and ``routing`` checks
  only, on a change that the RTL does not hold.
* Before the synchronized core reset acts, the capture can write one word
  of the snapshot. The snapshot's content is undefined after power-up until
  a capture writes it (interface, section 6.2), so that word changes
  nothing that the interface gives.

A reading of the 1.1 RTL against the interface document after the release
found the points below (design review section 6). None changes a result at
the ports of the released block, and the documents of this repository now
state them.

* ``res_valid`` falls on the fourth ``clk_core`` edge of a core reset, not
  within three cycles, and the station reports the core as in reset from
  the third ``clk_ring`` edge after that (DR-23).
* At a ``LANES`` ending in 0, 6, 7, 8 or 9, an abort's clearing dump in the
  1.1 RTL is 1 to 5 cycles shorter than the specification gives. The
  released block has ``LANES`` 192 and is not affected (DR-24).
* A command whose request a ring reset cuts short always runs, on the setup
  written before it. The interface document of release 1.1 said both that
  it runs and that it does not (DR-25).
* While ``state`` reads 4, ``snapshot`` and ``passes`` hold their values
  from before the core reset and are to be ignored (DR-26).

4. Release 1.0
==============

4.1 Release
-----------

Amphibole-ACQ 1.0 is the dual-frequency acquisition engine for the GPS L1
C/A and L5 pilot signals, as one flat hard block on ASAP7 at 1,473.12 MHz.
It captures a 2 ms snapshot of both bands, correlates it in 212 lanes over
Doppler bins and windows of delay cells, combines the bands and reports the
eight strongest CFAR detections on its result stream. The block holds 17
SRAM macros and 83,511 standard cells in a notched outline of
296.568 × 268.920 µm.

The release is signed off. Run F10, one ``make signoff`` from a fresh clone
at commit 3c7c757, rebuilt the block from its RTL to GDS with the ECO stage,
gave ``SIGNOFF PASS`` with the outline goal, passed every own check and
wrote the hand-off views from the database that it signed off. The commits
after 3c7c757 change documents only, and the release is tagged ``v1.0``.

4.2 Targets and Results
-----------------------

The targets of the specification are listed below with the figures of
layout E13 in run F10. Figures marked "own" come from the project's own
checks in the same run.

=========================  ======================  ==================================  ======
Target                     Limit                   Measured on E13                     Source
=========================  ======================  ==================================  ======
setup at SS, ``clk_core``  slack ≥ 0 at 678.83 ps  +30.8 ps                            F10
setup at SS, ``clk_ring``  slack ≥ 0 at 4.0 ns     +1,322 ps                           F10
hold at FF, both clocks    slack ≥ 0               +8.0 ps                             F10
scan shift at 100 MHz      slack ≥ 0               setup +390 ps, hold +8.0 ps         F10
port budgets               305 ps in, 270 ps out,  met, port skew 15.8 ps              F10
                           2.0 ns on the ring
skew across core flops     ≤ 60 ps                 38.4 ps at SS, 39.3 ps at FF        own
pass interval              ≤ 82,500 cycles         82,266 cycles                       F10
results against the model  bit for bit             12 of 12 runs on the RTL, 24 of 24  F10
                                                   on the netlists
outline                    79,753.0 to 79,753.2    79,753.1 µm²                        F10
                           µm² bounding box
SLVT share                 ≤ 32% of cells          7.62% of 83,511 cells               own
static drop                ≤ 3% a rail             VDD 1.50%, VSS 1.97%                F10
signal layers              M1 to M7                0 signal nets above M7              F10
DRC and LVS                no error                pass, with the limits of section 4  F10
router markers             none                    0                                   F10
scan chains                16, full scan           15,113 flops shift without a        own
                                                   mismatch
=========================  ======================  ==================================  ======

4.3 Hand-off Manifest
---------------------

The views below were written by run F10 into ``build/handoff/`` from the
database that it signed off, with the SHA-256 that its ``MANIFEST`` gives.
The GDS streams differ in their bytes from run to run, so its digest
identifies this run's file only. The integration notes describe each view.

=============================  ================  ============================================
File                           Bytes             SHA-256, first 16 digits
=============================  ================  ============================================
``amphibole_acq.gds``          112,029,774       09911288e65cdf86
``amphibole_acq.lef``          5,851,799         05439d273fec9d2f
``amphibole_acq.v``            11,071,813        b36458301d41599e
``amphibole_acq.sdc``          92,418            6276afcbf93902f8
``amphibole_acq_slow.lib``     481,360           0b40a6640c7fd1a0
``amphibole_acq_fast.lib``     490,163           2d5a819fb17fa094
``amphibole_acq_slow.spef``    132,301,660       1b5b014f6ca9d67c
``amphibole_acq_fast.spef``    132,301,660       1b5b014f6ca9d67c
``amphibole_acq.pins``         1,174             31043c7785ef162c
=============================  ================  ============================================

The manifest names the final DEF (SHA-256 ``a026d3ab7364571c…``) and the
verdict ``SIGNOFF PASS (5 n/a, 29 pass)``, with ``ABSTRACT PASS`` and
``MODEL PASS`` for the read-back of the abstract and of the two timing
models. Its work tree shows one changed file, ``runs/signoff.csv``, which the
run's ``--record`` rewrote and which is committed as written.

4.4 Open Items
--------------

The following stays open or is an estimate. None of it was on
``signoff/pending``, which was empty.

* Sign-off's DRC check runs the kit's deck on 162 of the die's 810 windows.
  It left 88,565 markers in 14 rules that stock blocks break too unjudged,
  most of them in the via arrays of the supply grid.
* The kit has no LVS deck. LVS traces the metal and vias to the cells' pins,
  extracts no device and takes the SRAMs as black boxes.
* The SRAMs have typical-only timing views, derated by 10%, and no layout in
  the kit. Power (131.2 mW at TT on the workload) and the static drop rest
  on the specification's macro power.
* Mutant 100 of sign-off's draw survives. An induction proof shows that the
  combiner's row origin equals the pending pass at every hand-over, so the
  mutant changes no port (verification, section 3.3).
* Hold at FF holds with +8.0 ps, at the margin where the ECO stage's hold
  repair stops. Flat timing in a chip may read a few ps less.
* The timing models leave out the ``shift`` mode, the asynchronous resets
  and the crossings inside the block (integration, section 9.5).

4.5 Rebuilding the Release
--------------------------

The release rebuilds from its commit with ``make signoff`` in a fresh clone,
with the installed tools that ``tools/README.rst`` lists and ``build/``
linked to an empty folder. The synthesized netlist and the final DEF were
the same, byte for byte, in the clean runs F9 and F10 and in the earlier
build of E13 that run T5 checked.
