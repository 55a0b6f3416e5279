..
   ============================================================================
   14_revision_1_2.rst
   Revision 1.2 RTL, its checks and its first layout
   ============================================================================

=========================================
Run Record 14: Revision 1.2
=========================================

1. Change
=========

Revision 1.2 starts a new base layout, so ``REV`` must read differently from
release 1.1 (design review DR-22). Commit 08d79d6 wires bits 0 and 1 of
``REV`` to the other cell of their tie pairs, so that it reads 0x00000102.
The same commit gives an abort's clearing dump the length of a start's,
max(``LANES``, half the L1 line rounded up), as the specification gives it
(DR-24), and commit 43a72c3 states at the handshake's take step why it
need not look at the request again (DR-25). The bench takes the expected
``ID`` and ``REV`` from the plusargs of each run, checks the exact reset
bounds and ``STATUS`` across a core reset, and cuts a start's request short
with a ring reset (DR-23, DR-25, DR-26). No layout recipe changed.

2. Synthesis and Equivalence
============================

Synthesis S7 of the 1.2 RTL gave 75,122 cells, 15,113 of them registers, and
41,566.7 µm² of cell area, against 74,796 cells for S6. The change of the
sequencer and the comment alone give a netlist that is the same file as S6
at ``LANES`` 192. The new ``REV`` alone gives the whole difference of 326
cells, although the tie cells keep their constants out of the logic: a
change in which tie drives a net is enough for synthesis to build the rest
anew, as S6 did against S5.

``make equivalence-previous`` synthesizes the RTL of commit 6c7e470, the code
of release 1.1, with the ``REV_MAJOR`` and ``REV_MINOR`` lines of this RTL,
and proves the 1.2 netlist equal to it.

::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
   mode replace, ... assuming inputs held at constants: scan_en=0; ...
   boxes, compared at their pins alone: 17

The same netlist against the reference of release 1.1 itself differs, at
``ring_out_frame[0]`` and in the two bits of ``REV`` that changed, so the
check sees a change of ``REV``:

::

   Found difference for PO: ring_out_frame[0] (index 0)
   diagnosis: points that differ, ... (2): _8393_[0]:data, _8393_[1]:data
   Verdict: NOT-EQUIVALENT (exit 1)

3. Run F13
==========

Run F13 was one ``make signoff`` from a fresh clone at commit bd454f8, with
``build/`` linked to an empty folder, from 05:34 to 06:37 (63 minutes). It
built layout E18 from S7 with the recipe of release 1.1. The final DEF has
the same SHA-256 (58912bdf...) as the layout that the same recipe built in
the work tree from commit 43a72c3. F13's steps:

::

   STEP signoff-run FAIL 2761 s
   SIGNOFF FAIL amphibole_acq (not signed off): 28 passed; failed: clocks;
       not applicable: frozen, antenna, rebuilt, levels, record
   STEP signoff-clock-skew FAIL 116 s
   CLOCK_SKEW FAIL SS skew 81.5 ps over 15083 clk_core flops, lane skew 23.6 ps
   STEP signoff-spare-check FAIL 13 s
   STEP handoff FAIL 136 s (views written, not signed off)
   9 passed, 4 failed

The figures of E18 are listed beside those of E17 below.

=========================  ===========================  ===========================
Figure                     E17 (F11, release 1.1)       E18 (F13, revision 1.2)
=========================  ===========================  ===========================
``REV`` from the wiring    0x0101                       0x0102
setup at SS                +25.6 ps                     +32.9 ps
hold at FF                 +8.3 ps                      +8.2 ps
port skew at SS            25.9 ps                      48.1 ps (limit 33.9 ps)
core skew at SS and FF     43.4 and 30.0 ps             81.5 and 38.9 ps (limit 60)
lane skew at SS            24.7 ps                      23.6 ps
stall setup and hold       +104.9 and +15.4 ps          +92.8 and +9.9 ps
power at TT                131.4 mW                     132.3 mW
static drop, VDD and VSS   1.56%, 2.77%                 2.14%, 1.97%
cells                      84,227                       85,650
wire length                1,045,870 µm                 984,963 µm
bench, gatesim             12 of 12, 24 of 24           12 of 12, 24 of 24
mutants                    30 of 30, 19 of 20           30 of 30, 19 of 20
faults                     3 of 3                       11 of 11
=========================  ===========================  ===========================

The spare check decodes ``REV`` from the tie pairs' wiring as the RTL gives
it:

::

   PASS  pool      43 clusters, 43 as planned, 1290 spare cells and 86 tie
                   cells, 1.53% of 84274 logic cells
   FAIL  wiring    13 pins off plan, such as spare_00_flop_0/CLK on
                   clknet_leaf_23_clk_core, no register leaf
   PASS  reach     farthest logic cell 21.2 um from a cluster (_107244_)
   PASS  revision  16 tie pairs, REV bits 15:0 read 0x0102 by their wiring,
                   RTL gives 0x0102

4. Misses of E18
================

E18 is not signed off, and it is not a release. Its three misses come from
the same recipe on a new netlist, and they are the work of the new base
layout of 1.2.

The tree builder gave two leaves to spare flops alone:
``clknet_leaf_23_clk_core`` drives the 7 flops of clusters 00 and 01 at the
south edge (y 16.7 µm) and ``clknet_leaf_88_clk_core`` the 6 flops of
clusters 21 and 22 in the north-west leg. The specification asks for spare
flops on the register tree, which these leaves are part of, but the spare
check asks for a leaf that also drives registers, so that a spare flop has
the latency of the registers beside it, and E17 met that.

The latest core flop at SS, ``u_grid_l1.read_data[1]``, arrives at 418.1 ps
against a mean of 357.2 ps, and sign-off's port skew at SS reads 48.1 ps at
``u_capture.port_valid`` (0.379 ns against a mean of 0.331 ns), with 3 of
the 76 port registers over the limit. These are late branches of the kind
that E16 showed (run record 12), now with the tree bound at 25 ps.

The drop is under its limit on both rails, but the pair of macro clock
buffers of run record 15 again shares a rail line, this time the ``VDD`` line
at y 86.13 µm (15.0 mV, 2.14%), which confirms that the legalizer decides
which rail carries that hotspot.

5. Open
=======

The misses above stay open for the new base layout. ``.ci/run`` passed all
12 steps on commit 101a21d, which holds the code of this record, in 33
minutes. No part of revision 1.2 has been through a metal-only rehearsal.
