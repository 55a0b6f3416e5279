..
   ============================================================================
   04_clock_tree.rst
   Clock tree, macro clock pins and the stall trunk
   ============================================================================

=====================================
Run Record 04: Clock Tree and Trunk
=====================================

1. Setting
==========

Both clocks get one tree of ``BUFx8`` and ``BUFx12f`` cells under a
``BUFx16f`` root, without inverters, with clock wires estimated at M5's
values and skew bounded at 40 ps. The 17 macro clock pins are taken off
``clk_core`` before the tree is built and hung on the register tree after
it (``flow/pre_cts.tcl``, ``flow/post_cts.tcl``). The constraints are then
read again, so that the port budgets count from the built tree, and timing
is repaired, hold at FF with a margin of 10 ps, first in the shift mode and
then in the function mode. Slacks are at SS with 5% derate and wires
estimated from placement.

2. Runs
=======

The clock tree runs are listed below.

=====  ====================================  ==========  ===========  =========  ================
Run    Change                                WNS (ps)    TNS (ps)     Hold (ps)  Hold buffers
=====  ====================================  ==========  ===========  =========  ================
C1     macro pins on the nearest leaf        −252.3      −33,748      +0.87      3,405 (shift)
C2     one buffer for each macro pin         −15.0       −52          +9.95      4,560 (shift)
C4     C2 on placement P9, buffers moved     0           0            +10.00     3,352
       up the tree when late
C5     C4 on placement P10                   0           0            +10.01     2,923
=====  ====================================  ==========  ===========  =========  ================

The tree itself changed little between runs. On ``clk_core`` it reached the
registers between 336.5 and 355.0 ps in C5 (18.5 ps of skew, 45.6 ps of
slew at the registers, 23,102 µm of wire), and ``clk_ring`` had 0.9 ps of
skew at 73 ps. A run with the skew bound at 25 ps built 20.6 ps of skew,
no better, because the tree builder keeps 43 ps back for routing.

3. Causes and Fixes
===================

In C1 each macro clock pin joined the nearest register leaf. The L5 snapshot
macros have their clock pins deep in the 10 µm channels, which hold no
rows, so one ``BUFx8`` leaf drove four macros and nine flops over 137 fF.

::

     13  137.1  184.7   59.0  412.6 ^ clkbuf_leaf_51_clk_core/Y (BUFx8_ASAP7_75t_L)
                614.8  272.6  685.1 ^ u_snap_l5.g_bank[1].u_sram.u_macro/clk (fakeram7_256x256)

The macro's clock came 272.6 ps after the leaf with a 614.8 ps slew, and the
flops on that leaf were 50 ps late too. From C2 on each macro gets its own
``BUFx12f`` at the nearest row point, fed from the net ahead of the nearest
register leaf. From C4 a buffer whose macro is clocked more than 20 ps
after the registers' mean moves one level up the tree, for at most three
rounds. The L5 macros of columns 0 and 2 still arrive about 65 ps after
the mean, because their pins lie 88 µm down a channel.

4. Stall Trunk
==============

The sign-off timing of the first routed layout (T1, from C4) missed setup by
83.1 ps on the stall, and the stall trunk broke the slew limit.

::

   fail setup/func/SS: -0.0831 ns (at least 0), u_seq.stall$_DFFE_PP_/QN to
   u_seq.flush$_DFF_P_/D; 3146 of 33111 endpoints miss, by 89.75 ns in all
   fail slew/func/SS: 26 pins over; worst stall_trunk_inverter_cell_14/A
   0.9084 ns (at most 0.32)

The root ``BUFx16f`` drove all 32 trunk cells on one net, held against
repair. Routed on M5 to M7, that net carried 188 fF, and 284 ps passed
between the root and a trunk buffer. P10 splits the trunk into two levels:
the root drives four ``BUFx16f`` branch cells at the centres of their
groups, and each branch drives the buffer and inverter of three to five
groups. The placed stall slack rose from +69.5 to +94.2 ps.
