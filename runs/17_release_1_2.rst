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
* Recipe (commits 520d356 to 6263494): two macro clock gates on a net at
  most, 14 ps of hold on macro writes, the flow's dont-use list in the ECO
  stage and a last design rule repair with a 15% slew margin (sections 4
  to 6).
* Recipe (commits dadeb22, 7c5560e and cafb571): each macro clock gate is
  fed by a clock buffer of its own on a register tree net within 100 µm
  that the timer picks, and the feed and gate wires take M5 to M7 (DR-33,
  section 10). The release run is F20 (section 11); F19 (section 8) was
  the release run before this change.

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
rule repair. Sections 10 and 12 give the fix and the build on the final
recipe (E37), which passes.

8. Run F19
==========

F19 was the release run until the change of section 10; F20 (section 11)
replaces it. F19 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone at commit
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

10. Macro Clock Feeds
=====================

The own skew check lists each macro's clock arrival against the mean
register arrival at SS. With each macro clock gate on the input net of its
nearest leaf (DR-32), those offsets were +26.0 to +106.0 ps in F19 and
+45.8 to +193.8 ps in E32. A timing report of E32 split the path to
``u_snap_l5.g_bank[1]``: the feed net's driver switched at 339.1 ps, the
gate's clock pin at 438.1 ps with a slew of 301 ps (the stub from that net
to the gate), the gate's output at 512.2 ps and the macro's pin at 567.3
ps (92 µm of wire from the gate). The gate alone takes about 55 ps at SS,
where a leaf buffer takes 25 to 30 ps.

Commit 7c5560e gives each gate a clock buffer of its own
(``macro_clock_feed_N``, BUFx12f). The buffer is set on the driver of a
register tree net, so the tree net carries one more input on a short stub,
and it drives the wire to the gate. After the tree is built the timer
moves each feed, in up to five rounds, to the net whose arrival best
corrects its macro's offset from the target of +20 ps, until the offset
is within 15 ps or no better net is left. Each feed keeps the net that came
nearest. The tools commit dadeb22 routes the feed wires and the gates'
wires to the macros on M5 to M7.

Four trials were rebuilt from the clock tree stage, two from F19's
placement (the 1.2 netlist) and two from E32's (revision 1.3). Each was
judged by sign-off's ``clocks``, ``slack`` and ``electrical`` checks
(``--only``), and the last two also by the own skew and spare checks on
sign-off's parasitics.

=====  ========  ==============================  ======  ==================  ================================  ==================
Trial  Netlist   Feed nets                       clocks  slack, setup SS /   electrical                        macro offsets at
                                                         hold FF                                               SS
=====  ========  ==============================  ======  ==================  ================================  ==================
E33    1.2       the nearest leaf's ancestors    pass    pass, +35.2 /       pass                              not measured
                                                         +8.2 ps
E34    1.3       the nearest leaf's ancestors    pass    pass, +40.0 /       fail: 0.329 ns at the clock pin   not measured
                                                         +7.7 ps             of ``u_snap_l5.g_bank[1]``'s
                                                                             gate (at most 0.32)
E35    1.2       any tree net within 100 µm      pass    pass, +44.5 /       pass                              +8.5 to +47.2 ps
                                                         +9.1 ps
E36    1.3       any tree net within 100 µm      pass    pass, +42.8 /       pass                              +11.7 to +38.4 ps
                                                         +3.2 ps
=====  ========  ==============================  ======  ==================  ================================  ==================

In E34 the feeds of ``u_snap_l5.g_bank[0]`` and ``[1]`` climbed five nets
above the leaf, to a driver 326 µm from the gates, and still arrived 84 ps
late in the estimate: the upper nets of that branch are driven from the
far side of the block. The commit therefore takes only nets whose driver
stands within 100 µm of the gate (``MACRO_FEED_REACH``), from all register
tree nets. In E35 and E36 the feeds stood 29 to 98 µm from their gates.
The own skew check gave 39.6 ps at SS and 29.7 ps at FF in E35 (lane skew
13.7 ps) and 36.1 ps and 20.1 ps in E36 (lane skew 12.3 ps). The spare
check passed on both: 1,290 spares, the farthest logic cell 21.2 µm from a
cluster in E35 and 21.1 µm in E36, and ``REV`` read 0x0102 and 0x0103 from
the tie wiring.

11. Run F20
===========

F20 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` in a fresh
clone at commit cafb571, with ``build/`` empty at its start. Synthesis took
14 s, the flow 418 s and the ECO 73 s. Its final DEF is the same file as
E35's (SHA-256 c95a05c6b0928cd1...). Sign-off gave ``SIGNOFF PASS`` with 29
checks passed in 3,854 s, among them:

::

   PASS  electrical   13 of 13 items passed, 415 s
   PASS  slack        36 of 36 items passed, 430 s
   PASS  crossings    8 of 8 items passed, 485 s
   PASS  lvs          7 of 7 items passed, 660 s
   PASS  clocks       16 of 16 items passed, 1404 s
   PASS  bench        16 of 16 items passed, 1561 s
   PASS  coverage     4 of 4 items passed, 1615 s
   PASS  routing      6 of 6 items passed, 2423 s
   PASS  gatesim      24 of 24 items passed, 3336 s
   PASS  drc          3 of 3 items passed, 3446 s
   PASS  mutants      2 of 2 items passed, 3566 s
   PASS  power        4 of 4 items passed, 3595 s
   PASS  ir           2 of 2 items passed, 3818 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       14 of 14 items passed, 27 s
   figures: bench_pass_cycles=82266 synth_cells=75045 power_mw=63.384
       setup_slack_ns=0.044498 hold_slack_ns=0.009088
   SIGNOFF PASS amphibole_acq: 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, record
   ir    drop/VDD 1.7424 % (at most 3), 12.2 mV at macro_clock_feed_12
         drop/VSS 1.5896 % (at most 3), 11.1 mV at clkbuf_0__018122_

``lock``, ``placement``, ``size``, ``structure``, ``design``, ``grid``,
``equiv``, ``parasitics``, ``corners``, ``exceptions``, ``constrained``,
``sdc``, ``rtl`` and ``macros`` passed too. Every own check of the run
passed:

::

   CLOCK_SKEW PASS SS skew 39.6 ps over 15083 clk_core flops, lane skew
       13.7 ps | FF skew 29.7 ps, lane skew 14.9 ps
   STALL_SLACK PASS SS stall setup 89.9 ps hold 43.6 ps over 10767
       endpoints, broadcast setup 82.9 ps hold 28.3 ps
   VT_SHARE PASS slvt 8.88% of 86018 cells, limit 32%
   SPARE_CHECK PASS 4 passed: 1290 spare cells, 1.52% of 84642 logic
       cells, farthest logic cell 21.2 um, REV bits read 0x0102
   RESET_CHECK PASS (RTL and netlist), CLEAR_DUMP PASS, SCAN_SHIFT PASS,
       FLOW_CHECK PASS, ROW_ORIGIN PASS

The hand-off step passed in 145 s: ``ABSTRACT PASS`` on 210 pins and
``MODEL PASS`` (52 port slacks within 3 ps, largest −1.2 ps at
``res_ready`` setup at SS), with the manifest giving ``SIGNOFF PASS`` and
commit cafb571. ``signoff lock`` in the same clone passed (``LOCK PASS``).
The margins against release 1.1 and F19 are listed below.

==========================  =================  ===============  ===============  =====================================
Figure                      Release 1.1 (F11)  F19              F20              Worst path in F20
==========================  =================  ===============  ===============  =====================================
setup at SS, ``clk_core``   +25.6 ps           +44.4 ps         +44.5 ps         ``u_seq.setup_shift[3]`` to the
                                                                                 combiner's rounding
hold at FF                  +8.3 ps            +8.7 ps          +9.1 ps          lane 78 to lane 77 in the chain shift
setup at SS, ``clk_ring``   +1,216 ps          +1,300 ps        +1,314 ps        into ``u_ring.ring_out_frame[22]``
shift setup at SS           +315 ps            +468 ps          +471 ps          ``u_cdc`` core reset echo
core skew, SS and FF        43.4, 30.0 ps      40.3, 29.1 ps    39.6, 29.7 ps
lane skew at SS             24.7 ps            23.8 ps          13.7 ps
stall setup, hold at SS     +104.9, +15.4 ps   +87.0, +46.7 ps  +89.9, +43.6 ps
power at TT                 131.373 mW         63.036 mW        63.384 mW
drop, VDD and VSS           1.56%, 2.77%       1.42%, 1.59%     1.74%, 1.59%
==========================  =================  ===============  ===============  =====================================

The 17 feed buffers switch at every edge and drive up to 98 µm of wire,
which accounts for most of the 0.35 mW more than F19. Two of them,
``macro_clock_feed_12`` and ``13``, feed the L5 snapshot gates of banks 0
and 1 from the same tree net and were set side by side by legalization
beside its driver. They now give the block's worst VDD point, 12.2 mV
(1.74%), under the 2.0% target, so plan 9 was not needed. That point
depends again on where legalization puts two clock buffers (section 15).

12. Revision 1.3 Build E37
==========================

E37 is a fresh clone at commit cafb571 with ``REV_MINOR`` set to 3 in
``rtl/acq_ring.sv``, built by ``make synth`` and ``make flow
FLOW_THREADS=4`` (7 min 48 s) and judged by ``signoff run --only
clocks,slack,electrical`` and the own skew and spare checks on that run's
parasitics. Its final DEF is the same file as E36's (SHA-256
507d879f11810a8f...).

::

   PASS  electrical   13 of 13 items passed, 670 s
   PASS  slack        36 of 36 items passed, 672 s
   PASS  clocks       16 of 16 items passed, 1171 s
   figures: setup_slack_ns=0.042765 hold_slack_ns=0.00322
   CLOCK_SKEW PASS SS skew 36.1 ps, lane skew 12.3 ps | FF skew 20.1 ps,
       lane skew 11.9 ps
   SPARE_CHECK PASS 4 passed: 1290 spare cells, 1.55% of 83406 logic
       cells, farthest logic cell 21.1 um, REV bits read 0x0103

The recipe so holds for one ``REV`` bit flipped: sign-off's clock and
timing groups and the own skew and spare checks pass. Its hold margin at
FF, +3.2 ps, is under release 1.1's +8.3 ps. The specification holds the
release to that margin, and this build is a robustness check only. The
macros' clocks arrived +11.7 to +38.4 ps after the mean register at SS.

13. Metal-Only Rehearsal M3
===========================

``make rehearsal`` on F20's final database flipped ``REV`` bit 0 (0x0102
to 0x0103) and put the spare buffer ``spare_38_buf4_0``, 11.5 µm from the
driver, in series with one load of a ``clk_ring`` net (setup at that load
+1,304.8 ps before and +1,268.8 ps after at SS). It took 893 s.

::

   REHEARSAL frozen figures: cells_added 0, cells_moved 0, cells_removed 0,
       cells_resized 0, nets_rerouted 4
   REHEARSAL PASS frozen pass, routing pass (0 router markers, sign-off
       PARTIAL, 893 s)

14. Power Study of F20
======================

``make power-study`` on F20's build folder (``STUDY_THREADS=4``,
``POWER_HOTSPOT=clkbuf_0__018122_``, the worst VSS point) sums to 63.384 mW
against sign-off's ``power_mw`` of 63.384 mW. The tables below set its
figures against those of release 1.1 (F11, run record 15), at TT on the
workload.

=============================  ==========  ==========  =========  =================================
Class                          1.1 (mW)    F20 (mW)    Change     Measure
=============================  ==========  ==========  =========  =================================
macros, from their views       69.736      2.463       −67.273    plan 3, macro clock gates
macros, fixed power            19.200      19.200      0
registers                      23.644      22.822      −0.822     plan 2, register group gates
clock network                  9.757       9.690       −0.067     17 gates and 17 feed buffers for
                                                                  17 macro clock buffers, 19 group
                                                                  gates, a new tree
combinational                  9.036       9.209       +0.173     more hold buffers on the scan
                                                                  paths (+0.180 in scan and test)
total                          131.373     63.384      −67.989
=============================  ==========  ==========  =========  =================================

Plan 3 was estimated at up to 67.2 mW from the views, and measures 67.27 mW
in the macro class: the gates pass 0.11 to 0.69% of the edges, and the 17
macro clock pins now draw 0.225 mW in all. Plan 2 was estimated at 0.9 mW
for the groups of 8 bits or more. The registers behind no gate fell from
1,564 to 1,052, and their clock pins from 2.601 to 1.791 mW, a saving of
0.81 mW; the 19 gates draw 0.6 to 0.9 µW each. By unit:

======================  ========  ========  =======  ==========================================
Unit                    1.1 (mW)  F20 (mW)  Change   Measure
======================  ========  ========  =======  ==========================================
snapshot macros (10)    56.059    16.462    −39.597  plan 3 (15.0 mW of F20's is fixed power)
grid macros (5)         23.483    3.688     −19.795  plan 3 (3.0 mW fixed)
CFAR row macros (2)     9.393     1.513     −7.880   plan 3 (1.2 mW fixed)
other (sequencer, code  1.095     0.605     −0.490   plan 2: sequencer groups
generators, spares)
ring and CDC            0.263     0.076     −0.187   plan 2: setup and status groups
combiner                0.349     0.306     −0.043   plan 2
capture                 0.085     0.055     −0.030   plan 2
CFAR                    0.172     0.153     −0.019   plan 2
peaks                   0.061     0.044     −0.017   plan 2
lanes L5                24.916    24.919    +0.003   none (plan 1 taken out)
lanes L1                3.149     3.137     −0.012   none
broadcast and wipe      1.975     1.966     −0.009   none
readers                 0.234     0.230     −0.004   none
grids                   0.021     0.026     +0.005   none
scan and test           0.473     0.653     +0.180   hold buffers of the new layout
clock tree              9.644     9.550     −0.094   see the class table
total                   131.373   63.384    −67.989
======================  ========  ========  =======  ==========================================

The ``clk_core`` tree of F20 has 796 cells on ten levels and draws 9.65 mW,
of which 6.27 mW is switching. Its 17 macro nets, from the gates to the
macros, hold 587 µm of wire, 567 µm of it on M6 and M7.

The ten worst points of each rail in sign-off's voltage files are listed
below, with fillers, taps, decaps and row-end cells left out.

============================  =========  ==============  =======  ======
VDD point                     Master     x, y (µm)       mV       %
============================  =========  ==============  =======  ======
``macro_clock_feed_12``       BUFx12f    109.73, 198.45  12.20    1.74
``macro_clock_feed_13``       BUFx12f    109.78, 198.45  12.20    1.74
``clkbuf_4_1__f_clk_core``    BUFx12f    108.81, 198.45  11.24    1.61
``clkbuf_leaf_12_clk_core``   BUFx12f    108.76, 198.45  11.24    1.61
``clkbuf_0__018089_``         BUFx16f    281.77, 157.95  10.21    1.46
``clkbuf_leaf_15_clk_core``   BUFx12f    203.80, 153.09  10.21    1.46
``u_lanes_l5.u_dump_gate``    ICGx2      203.66, 153.09  10.20    1.46
``_136150_``                  AO32x1     203.09, 153.09  10.19    1.46
``_136151_``                  AO32x1     202.93, 153.09  10.19    1.46
``rebuffer23545``             INVx1      202.80, 153.09  10.19    1.46
============================  =========  ==============  =======  ======

================================  =========  ==============  =======  ======
VSS point                         Master     x, y (µm)       mV       %
================================  =========  ==============  =======  ======
``clkbuf_0__018122_``             BUFx16f    279.34, 20.52   11.13    1.59
``_116198_``                      INVxp33    279.75, 20.52   10.95    1.56
``_092154_``                      INVxp67    280.13, 20.52   10.81    1.54
``_116200_``                      AND2x2     280.26, 20.52   10.81    1.54
``clkbuf_leaf_26__018122_``       BUFx8      290.25, 12.96   10.78    1.54
``clkbuf_leaf_25__018122_``       BUFx8      290.84, 6.48    10.68    1.53
``_090723_``                      INVxp33    291.14, 12.96   10.65    1.52
``_139290_``                      AO32x1     291.44, 12.96   10.61    1.52
lane 90 ``accumulator_q[11]``     SDFHx1     291.57, 12.96   10.61    1.52
lane 90 ``accumulator_q[13]``     SDFHx1     289.74, 12.96   10.59    1.51
================================  =========  ==============  =======  ======

The VSS hotspot is the root buffer of the clock behind
``u_lanes_l5.g_group[5].u_accumulate_gate``, near the block's east edge and
24.9 µm from the nearest VSS feed point, where 166 cells on one rail line
draw 196 µA to the first via stack down from M5. It is the same point as
in F19 (11.05 mV there). The VDD hotspot is the pair of
feed buffers of section 11, beside the tree buffers whose net they tap.

15. Feeds Set by the Gates' Rule, a Trial
=========================================

F20's worst VDD point is the pair of feed buffers of banks 0 and 1 of the
L5 snapshot, which legalization set side by side beside the driver of the
net they tap. A trial (E38 on F19's placement, E39 on E32's) set each feed
by the gates' rule instead: in the nearest row under an M5 strap pair, on
rail lines that no gate or other feed within 20 µm uses, held FIRM. At the
tree stage the macros' clocks arrived +4.9 to +34.8 ps (E38) and +7.4 to
+30.7 ps (E39) after the mean register, as in E35 and E36.

Both were judged by ``signoff run --only
clocks,slack,electrical,power,ir``.

=====  =======  ======  ==========================  ==========  ========  ============  ============
Trial  Netlist  clocks  slack, setup SS / hold FF   electrical  power     VDD drop      VSS drop
=====  =======  ======  ==========================  ==========  ========  ============  ============
E38    1.2      pass    fail: hold −0.04 ps at FF   pass        63.32 mW  1.48%,        1.56%,
                        on a capture write into                           10.4 mV       10.9 mV
                        ``u_snap_l1.g_bank[1]``
E39    1.3      pass    pass, +47.6 / +8.6 ps       pass        63.66 mW  1.30%,        1.55%,
                                                                          9.1 mV        10.8 mV
=====  =======  ======  ==========================  ==========  ========  ============  ============

With the feeds off shared rail lines, the worst VDD point moved from the
feed pair (1.74% in F20) to the root buffer of a gated lane clock (1.48%)
or to a logic cell (1.30%), and the VSS hotspot stayed where it was. But
E38's ECO left the capture write at −0.04 ps in sign-off, where its own
extraction gave +3.3 ps: the 14 ps of hold that the ECO keeps on macro
writes was spent by the routing of its repairs. Setting the feeds this way
needs that margin raised and both builds and a release run made again,
which did not fit in this release's runs.

The trial was not taken into the recipe. Its change is kept out of the
repository, and F20's worst VDD point, 1.74% against the 2.0% target, is
listed as open: it depends again on where legalization puts two clock
buffers.

16. Plans Left Out
==================

Plans 4, 5 and 6 of run record 15 were weighed against what they risk, with
the power goal met by 11.6 mW without them. Plan 9 was not needed, since
both rails stayed under the 2.0% target.

* Plan 4, accumulator bit 0 (up to 0.76 mW): the bit did not change on the
  workload, but it does change for other inputs, so gating or removing it
  needs a proof for every input sequence, which the workload cannot give.
  It was not built.
* Plan 5, smaller macro clock buffers and tree changes (about 0.17 mW): the
  macro clock buffers it names are gone, replaced by the gates and their
  feeds, and the tree's bound of 25 ps sets its cells. It was not built.
* Plan 6, flavors by slack: the study of F20 swapped 85,127 cells to the
  next slower flavor in the timer, which took setup at SS from +44.5 ps to
  −151.0 ps. Putting back every cell whose slack fell under 15 ps left
  50,015 swaps, setup at +15.2 ps and a leakage saving of 51.3 µW at TT,
  0.08% of the block's power, for 29 ps of setup margin. It was not built.

17. Not Done
============

* The worst VDD drop point of F20 rests on legalization (section 15).
* E37 holds +3.2 ps of hold at FF, under release 1.1's +8.3 ps; the
  release layout holds +9.1 ps.
* The lane upper-bit gates are not built (section 2), so their estimated
  9.5 mW is not saved, and plans 4, 5, 6 and 9 were not built (section
  16).
* F20's mutant draw caught 28 of 30 and 19 of 20 in control logic. Its
  survivors besides mutant 100, an inverted ``clock_hold`` term and an
  inverted clock pin in the macro clock gates, are now caught by the unit
  bench ``make macro-gate-check`` (Verification, section 3.6), added after
  F20 with two faults; sign-off's ``faults`` check passed 16 of 16 at
  commit f97da66. F20 itself did not run that bench.
* No locked limit was found to misstate the requirements, and
  ``signoff/pending`` is empty.
