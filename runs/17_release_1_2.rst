..
   ============================================================================
   17_release_1_2.rst
   Run record 17: the 1.2 base layout and release run
   ============================================================================

==================================================
Run Record 17: The 1.2 Base Layout and Release Run
==================================================

1. Changes
==========

* RTL (commits f47d75b to d0b6c4f, merged as 0940b00): clock gates on 19
  idle register groups of 8 bits or more, 513 bits in nine units (plan 2 of
  run record 15, design review DR-31, Verification, section 3.7).
* Recipe (commit 45297d4): the macro clock gates stay on the input net of
  their nearest leaf, with no later move up the tree, and the ECO stage
  keeps 10 ps of hold on writes into the macros and mends setup under 40 ps
  (DR-32).

2. Lane Upper-Bit Gates, Taken Out
==================================

Plan 1 of run record 15 puts bits 21:7 of each lane accumulator word on a
gate of its own. A trial built it (tag ``lane-gates-trial``, commits 292f247
to 1764006): each word's upper gate takes ``clk`` and opens on the stall or
on a carry into bit 7 (the low sum's carry out of bit 4 with bits 6:5 both
set) in a valid cycle. A k-induction proof of depth 4 showed one gated lane
equal to the whole-word lane in every cycle for every input sequence from
any common start, and it failed on two wrong enables (no stall term, and
the wrong bit in the carry condition). Its figures are given below.

==================================  ==========================  ==================
Figure                              Base, commit 36c62e9        Trial
==================================  ==========================  ==================
cells at synthesis                  75,093                      77,281
clock gates                         59                          483
worst slack at synthesis            +3 ps                       +0.5 ps, the stall
                                                                to a lane register
bench runs on the RTL, together     33 s                        252 s
locked bench                        16 of 16, 82,266 cycles     16 of 16, 82,266
lane proof                          none                        pass in 1 s
mutants caught                      not run on this base        29 of 30, 19 of 20
==================================  ==========================  ==================

Each of the 424 gated clocks is a clock of its own in the simulator, so the
bench's runs on the RTL took 7.6 times as long, and sign-off's gate-level
and mutant checks repeat those runs many times. The stall also came to drive
424 gate enables and became the critical path of synthesis. The measure was
taken out before layout, so its saving (about 9.5 mW in the estimate) was
not measured, and the release draws its power without it.

3. Trial Layouts
================

The layout of F14 (commit 04e31ca) was rebuilt from its placement in the
work tree, and five trials started from the same placement at the clock
tree stage. Each was judged by sign-off's ``slack`` and ``clocks`` checks
(``--only``) and by the own skew check on the sign-off SPEF.

The F14 layout missed skew because its macro clock step had moved gates up
to three levels of the tree. ``clknet_7_1_0`` took three gates 4 to 6 µm
from their snapshot macros, and ``clknet_leaf_9`` one 91 µm from its macro.
The stubs to them slowed those two levels from 27 and 24 ps to 38.5 and
41.5 ps, and every register below was late, the sequencer and the peak list
among them.

::

   clknet_7_1_0_clk_core   BUFx8      312.0 ps  loads 4  three snap_l1 gates
   clknet_leaf_9_clk_core  BUFx12f    270.5 ps  loads 3  u_grid_l5.u_write_gate,
                                                         snap_l5 bank 2 gate
   u_seq.wait_count[1]     CLK        421.9 ps  (mean 376.0 ps)

The trials are listed below. Setup is at SS and hold at FF, both from
sign-off, and skew is the own check at SS.

======  ====================================  =======  ======  =========  =========
Layout  Macro clock step and ECO              Setup    Hold    Core skew  Port skew
======  ====================================  =======  ======  =========  =========
F14     gates moved up to 3 levels; ECO       +27.2    +8.5    66.3       39.6
        setup margin 15 ps
E19     no moves; ECO as F14                  +18.4    +2.5    44.3       24.0
E20     moves only to nets within 30 µm of    +35.9    +8.8    53.7       30.3
        the gate; ECO setup margin 30 ps
E21     no moves; ECO setup margin 30 ps      +26.8    +2.5    44.4       not run
E22     as E21, one spare cluster a leaf,     +29.4    +8.7    61.6       not run
        hold uncertainty of 10 ps on the
        macro clock pins in the ECO
E23     as E20, one spare cluster a leaf,     +40.7    +8.8    60.5       not run
        the same macro uncertainty
======  ====================================  =======  ======  =========  =========

Without the moves (E19), the far L5 snapshot macros take their clock 69 to
80 ps after the mean register arrival, because their gates stand 84 to
92 µm from the clock pins, in the nearest rows. The worst hold is then a
capture write into ``u_snap_l5.g_bank[1]`` (+2.5 ps), and the worst setup
in E21 a read from the same macro (+26.8 ps). Moves limited to nearby nets
(E20) brought those macros to +11 to +23 ps, but they still took 9 ps of
skew and left port skew 3.6 ps under its limit. Hanging each spare cluster
on a leaf of its own (E22, E23) put clusters on leaves up to 30 µm away,
and their flops became the latest of the block, so that rule was dropped:
two clusters on one leaf, as in E19, are the lesser delay.

The recipe keeps E19's macro clock step and mends setup under 40 ps,
because a margin of 30 ps left E21's macro read at 26.8 ps. The ECO's hold
repair sets a hold uncertainty on the 17 macro clock pins. In E22 that was
10 ps, which replaces the clock's own 8 ps and so added only 2 ps, and a
capture write into ``u_snap_l5.g_bank[1]`` held +1.8 ps in the revision 1.3
build of section 5. The recipe therefore sets 18 ps: the clock's 8 ps and a
margin of 10 ps.

4. Run F15
==========

F15 was ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone at commit
45297d4, the first with the register group gates and E19's recipe. Its
flow took 416 s and its ECO 70 s. The sign-off run was stopped after 22
checks, once its two failures were known, to free the cores for the next
run.

::

   FAIL  electrical   7 of 13 items passed
       fail slew/func/SS: 40 pins over; worst hold37228/Y 0.3747 ns
       (at most 0.32)
   FAIL  clocks       13 of 16 items passed
       fail port_skew/func/SS/clk_core: 0.045909 ns (at most 0.033942),
       u_peaks.out_word[45]$_DFFE_PP_/CLK at 0.3809, mean 0.335;
       50 of 76 port registers over

``crossings``, ``equiv``, ``rtl``, ``bench``, ``coverage``, ``slack`` and
the other 14 checks that had ended passed. The crossings check passed with
the handshake's and the station's gated setup and status registers.

On the 1.2 netlist, four macro clock gates hung on each of two leaf input
nets, and the leaves below one of them clock the peak list's output
registers. The slew limit was broken by ECO hold buffers (HB1xp67) that
drive the capture write wires to several L5 snapshot macros. The next
commit, 520d356, allows two gates on a net at most, gives the macro clock
pins 22 ps of hold uncertainty in the ECO (the clock's 8 ps and 14 ps of
margin) and runs the design rule repair again after the hold repair.
Rebuilt from F15's placement with the first two changes (trial E24), the
peak list's latest port register stood 28.5 ps after the mean register
arrival at SS on the ECO's own extraction, where F15 stood 46.1 ps on the
same measure.

5. Run F16
==========

F16 was ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone at commit
520d356. Its flow took 469 s and its ECO 80 s. Of its first 14 checks, 13
passed, among them ``crossings``, ``equiv``, ``lvs``, ``coverage`` and
``slack`` (setup +44.8 ps at SS, hold +8.3 ps at FF, at a capture write
into ``u_snap_l5.g_bank[0]``). ``electrical`` failed again, with the design
rule repair after the hold repair in place:

::

   fail slew/func/SS: 46 pins over; worst load_slew37562/A 0.4455 ns
       (at most 0.32), load_slew37566/A 0.4106 ns (at most 0.32)

The ECO stage loads the routed database, which keeps no dont-use list, and
its hold repair had taken HB1xp67 cells, which every other stage bars. The
run was stopped, and commit 17150f2 sets the flow's dont-use list in the
ECO stage. On F16's routed database that ECO inserted 300 hold buffers, all
of them BUFx2 to BUFx16f, and left setup at +39.9 ps and hold at +9.0 ps on
its own extraction.

6. Runs F17 and F18
===================

F17 (commit 17150f2) and F18 (commit 32f43b0) were ``make signoff
SIGNOFF_ARGS=--record`` in fresh clones. Each was stopped once its
``electrical`` check had failed, after the checks below had passed:
``lock``, ``placement``, ``size``, ``structure``, ``design``, ``grid``,
``equiv``, ``parasitics``, ``slack`` and ``corners``. F17 also passed
``lvs``, and F18 ``crossings``. The slew misses were at SS only.

::

   F17  fail slew/func/SS: 34 pins over; worst load_slew37343/A 0.344 ns
        (at most 0.32), hold33946/A 0.3351 ns (at most 0.32)
   F18  fail slew/func/SS: 32 pins over; worst load_slew33632/A 0.328 ns
        (at most 0.32), u_reader_l5.u_word_gate.u_icg/SE 0.3279 ns

F18's design rule repair after the hold repair, with a slew margin of 15%,
took the hold buffers' inputs under the limit. The pins left were those of
one branch of the scan enable, ``net21194``, whose BUFx2 drove 30 scan
enable pins 0.324 ns slow. The function constraints hold ``scan_en`` at 0,
and the repair leaves a constant net alone. Commit 6263494 lifts the case
around that repair. On F18's routed database that ECO resized the branch's
driver to BUFx2 in SLVT and moved 8 of its pins to a new buffer.

7. Revision 1.3 Builds
======================

Each revision 1.3 build is a fresh clone with ``REV_MINOR`` set to 3 in
``rtl/acq_ring.sv`` (one tie pair, as in the rehearsal), synthesized and
laid out by ``make synth`` and ``make flow``, and judged by ``signoff run
--only clocks,slack,electrical`` and the own skew and spare checks on the
sign-off SPEF. The recipe at each commit is listed below.

=======  ========  ==================  ==================  ==============  =========
Commit   Layout    clocks              slack               electrical      Own skew
=======  ========  ==================  ==================  ==============  =========
45297d4  E30       fail: port skew     pass: setup +32.5,  not run         55.6 ps SS,
                   43.2 ps at          hold +1.8 ps                        29.5 ps FF
                   ``u_peaks.
                   out_valid``
520d356  E31       pass                fail: setup −43.7   fail: 9 pins    not run
                                       ps, hold −13.4 ps   at SS
17150f2  E32       pass                fail: setup −33.8   fail: 7 pins    45.8 ps SS,
                                       ps                  at SS           32.8 ps FF
=======  ========  ==================  ==================  ==============  =========

The spare check passed on E30 and E32 and decoded ``REV`` 0x0103 from the
tie wiring. On E30 it counted 1,290 spares at 1.51% of 85,376 logic cells,
with the farthest logic cell 21.2 µm from a cluster.

The recipe does not yet hold when the netlist changes. The setup misses of
E31 and E32 are reads from ``u_snap_l5.g_bank[1]`` into ``u_reader_l5.word``
(65 and 67 endpoints): that macro's clock arrives up to 80 ps after the
mean register arrival, because its gate stands 90 µm from the clock pin,
and the read crosses the same 90 µm back to the read strip. On the 1.2
netlist the same paths passed with +30 to +45 ps. The slew misses of E31
and E32 are inputs of hold and rebuffer cells on the capture write and read
wires. Balancing the far macro clocks without slowing the register tree,
for instance a gate fed from a dedicated early branch, is the open item.
E32 was built before commit 6263494, whose ECO changes only the last design
rule repair.

8. Run F19
==========

F19 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone at commit
6263494, with ``build/`` empty at its start. Synthesis took 15 s, the flow
404 s and the ECO 58 s. The ECO inserted 300 hold buffers and left setup
at +38.7 ps and hold at +9.0 ps on its own extraction. Sign-off gave
``SIGNOFF PASS`` with 29 checks passed, among them:

::

   PASS  electrical   13 of 13 items passed, 430 s
   PASS  slack        36 of 36 items passed, 447 s
   PASS  crossings    8 of 8 items passed, 475 s
   PASS  lvs          7 of 7 items passed, 572 s
   PASS  clocks       16 of 16 items passed, 914 s
   PASS  bench        16 of 16 items passed, 1634 s
   PASS  rtl          6 of 6 items passed, 1793 s
   PASS  coverage     4 of 4 items passed, 1930 s
   PASS  routing      6 of 6 items passed, 2137 s
   PASS  macros       19 of 19 items passed, 2591 s
   PASS  gatesim      24 of 24 items passed, 2957 s
   PASS  drc          3 of 3 items passed, 3123 s
   PASS  power        4 of 4 items passed, 3198 s
   PASS  mutants      2 of 2 items passed, 3223 s
   PASS  ir           2 of 2 items passed, 3464 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       14 of 14 items passed, 33 s
   figures: bench_pass_cycles=82266 synth_cells=75045 power_mw=63.036
       setup_slack_ns=0.044442 hold_slack_ns=0.008659
   SIGNOFF PASS amphibole_acq: 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, record
   CLOCK_SKEW PASS SS skew 40.3 ps over 15083 clk_core flops, lane skew
       23.8 ps | FF skew 29.1 ps, lane skew 20.1 ps

``lock``, ``placement``, ``size``, ``structure``, ``grid``, ``design``,
``equiv``, ``parasitics``, ``corners``, ``exceptions``, ``constrained``
and ``sdc`` passed too. The worst paths of sign-off's reports are listed
below with release 1.1's margins.

==========================  =================  ================  =====================================
Figure                      Release 1.1 (F11)  F19               Worst path in F19
==========================  =================  ================  =====================================
setup at SS, ``clk_core``   +25.6 ps           +44.4 ps          ``u_combine.select_x_q[1]`` to
                                                                 ``u_combine.y_q[13]``
hold at FF                  +8.3 ps            +8.7 ps           lane 78 to lane 77 in the chain shift
setup at SS, ``clk_ring``   +1,216 ps          +1,300 ps         into ``u_ring.ring_out_frame[22]``
shift setup at SS           +315 ps            +468 ps           ``u_cdc`` core reset echo
==========================  =================  ================  =====================================

9. Metal-Only Rehearsal M2
==========================

``make rehearsal`` on F19's final database flipped ``REV`` bit 0 (0x0102
to 0x0103) and put the spare buffer ``spare_38_buf4_0``, 11.5 µm from the
driver, in series with one load of a ``clk_ring`` net.

::

   REHEARSAL frozen figures: cells_added 0, cells_moved 0, cells_removed 0,
       cells_resized 0, nets_rerouted 4
   REHEARSAL PASS frozen pass, routing pass (0 router markers, sign-off
       PARTIAL, 700 s)

10. Not Done
============

Every own check of F19 passed (stall slack at SS: setup +87.0 ps, hold
+46.7 ps; SLVT 6.35% of 87,580 cells; 1,290 spares at 1.50%, farthest
logic cell 21.2 µm), and ``signoff lock`` passed. F19's hand-off step
passed (143 s): ``ABSTRACT PASS`` and ``MODEL PASS``, with the manifest
giving ``SIGNOFF PASS``. The power study of the 1.2 base layout (the
measured saving of each measure by class and unit, and the ten worst drop
points of each rail) was not run. Sign-off
measured 63.036 mW at TT against the 131.373 mW of release 1.1, a saving of
68.3 mW, against the plan's estimates of up to 67.2 mW for the macro clock
gates (plan 3) and 0.9 mW for the register group gates (plan 2). F14,
without the register group gates, measured 64.169 mW, so those gates and
the new layout together saved 1.1 mW; the share of each was not measured.
The worst drop points from sign-off's logs are 9.97 mV on VDD (1.42%) and
11.1 mV on VSS (1.59%), both under the 2.0% target, so plan 9 was not
needed.
