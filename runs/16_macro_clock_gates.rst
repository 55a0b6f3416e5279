..
   ============================================================================
   16_macro_clock_gates.rst
   Run record 16: macro clock gates and the recipe of the 1.2 base layout
   ============================================================================

===========================================================
Run Record 16: Macro Clock Gates and the 1.2 Base Layout
===========================================================

1. Changes
==========

* RTL (commit fd61ff0): each SRAM wrapper gates its macro's clock with the
  macro's own enable, held open by the unit's reset and by ``scan_en``
  (design review DR-27, plan 3 of run record 15). Synthesis S8 gave 75,076
  cells (S7: 75,122).
* Recipe (commits 693cdea, 1f82230, 37481e6, 04e31ca): the macro clock step
  places each macro's clock gate, swapped to ICGx5, FIRM under an M5 strap
  pair on rail lines of its own (DR-28), and the spare flops are hung on
  register leaves after the tree (DR-29).
* Faults ``macro_gate_late`` and ``macro_gate_write_closed`` (commit
  cfe2967).

Plans 1, 2 and 4 to 6 of run record 15 are not built. Plan 9 was not
needed: both rails are under the 2.0% target.

2. Run F14
==========

F14 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone with
``build/`` linked to an empty folder. It started at commit 693cdea and
stopped three times in the clock tree stage, each time on a fault of the
new macro clock step: ODB-0369 (a spare flop held ``dont_touch`` while it
was hung), a box without a layer in the strap search, and ODB-0370 (a gate
held ``dont_touch`` while the arrival step moved it). After each fix the
clone was brought to the fixing commit and ``make signoff`` was started
again in the same folder, so synthesis, whose inputs had not changed, was
not run again, and placement was. The last start was at commit 04e31ca,
which holds the fault patches of cfe2967 too. F14 is therefore not a run
from one commit in an empty folder, and it is not a release run.

::

   STEP signoff-flow PASS 154 s
   STEP flow-eco PASS 18 s
   STEP signoff-run FAIL 1155 s
   SIGNOFF FAIL amphibole_acq (not signed off): 28 passed; failed: clocks;
       not applicable: frozen, antenna, rebuilt, levels, record
   fail port_skew/func/SS/clk_core: 0.039613 ns (at most 0.033942),
       u_peaks.out_valid$_DFFE_PP_/CLK at 0.389, mean 0.3494;
       1 of 76 port registers over
   CLOCK_SKEW FAIL SS skew 66.3 ps over 15083 clk_core flops, lane skew
       29.4 ps, limit 60 ps (parasitics: SS.spef)
   CLOCK_SKEW PASS FF skew 25.2 ps over 15083 clk_core flops, lane skew
       16.2 ps, limit 60 ps (parasitics: FF.spef)

The hand-off step did not run in the time of this work.

3. Figures of F14 against Release 1.1
=====================================

=========================  ===========================  ===========================
Figure                     E17 (F11, release 1.1)       F14 layout
=========================  ===========================  ===========================
power at TT (goal 75 mW)   131.373 mW                   64.169 mW
setup at SS                +25.6 ps                     +27.2 ps
hold at FF                 +8.3 ps                      +8.5 ps
port skew at SS            25.9 ps                      39.6 ps (limit 33.9 ps)
core skew at SS and FF     43.4 and 30.0 ps             66.3 and 25.2 ps (limit 60)
lane skew at SS            24.7 ps                      29.4 ps
stall setup and hold, SS   +104.9 and +15.4 ps          +119.5 and +36.8 ps
static drop, VDD and VSS   1.56%, 2.77%                 1.32%, 1.64%
SLVT share                 (record 12)                  8.48% of 85,014 cells
spare pool                 1.53%                        1.54%, wiring, reach and
                                                        revision passed
bench, gatesim             12 of 12, 24 of 24           16 of 16, 24 of 24
faults                     3 of 3                       13 of 13
wire length                1,045,870 µm                 1,011,170 µm
=========================  ===========================  ===========================

The power goal of 75 mW is met by 10.8 mW with plan 3 alone; run record 15
estimated up to 67.2 mW of saving for it, and F14 measured 67.2 mW
(131.373 − 64.169). The split by class and unit with ``make power-study``
was not run on F14.

The worst drop points now sit at clock tree leaf buffers
(``clkbuf_leaf_5__018102_``, 9.26 mV on ``VDD``, and ``clkbuf_0__018111_``,
11.4 mV on ``VSS``), no longer at a macro clock cell. The ten worst points
of each rail were not tabled.

4. Misses and Open Items
========================

* Port skew at SS: ``u_peaks.out_valid`` arrives at 0.389 ns against a mean
  of 0.349 ns. Core skew at SS is 66.3 ps. The late branches were not
  analysed in this work, and the recipe has no fix for them yet.
* The macro clock arrival step left the L5 snapshot macros 13 to 83 ps
  after its target on the placement estimate (their gates stand up to
  91 µm from the clock pins, in the nearest rows), and it stops after three
  rounds.
* Not run: the rebuild with one ``REV`` bit flipped, ``make rehearsal`` on
  the new base, ``make power-study`` on F14, the hand-off views and the
  equivalence of the gated netlist with ``make equivalence``.
* ``.ci/run`` passed all 12 steps on commit 04e31ca, the code of F14, in
  a fresh clone with an empty home.
