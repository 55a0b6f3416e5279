..
   ============================================================================
   02_first_placement.rst
   First placements of the notched floorplan
   ============================================================================

===========================================
Run Record 02: First Placement
===========================================

1. Setting
==========

The netlist of run S2 (70,648 cells) was placed five times in the notched
outline of 291.384 × 268.920 µm with a 116.640 × 94.230 µm notch, with the
macros, pins and power grid of the floorplan scripts (runs P1 to P5 of the
table of runs). Timing is at SS with 5% derate, 20 ps of uncertainty, ideal
clocks and wires estimated from placement. Each run changed one thing, and
the changes are kept in the committed flow.

2. Runs
=======

The figures of the five runs are listed below.

=====  ===========================================  ==============  ============  =============
Run    Change                                       Stall register  WNS (ps)      Hold (ps)
=====  ===========================================  ==============  ============  =============
P1     first run                                    154.87, 144.46  not kept      not run
P2     netlist kept through global placement        154.68, 144.40  −270.7 (1)    +0.11
P3     lane registers and their fan-in in one       243.94, 88.62   −256.9 (1)    +2.23
       region, 6 trunk groups
P4     16 trunk groups                              243.94, 88.62   −202.5        +0.57
P5     region removed after global placement        243.94, 88.62   +36.1         +0.33
=====  ===========================================  ==============  ============  =============

(1) The last line of the timing repair, not the report after it.

3. Causes and Fixes
===================

In P1 the timing-driven global placement repaired timing by itself and
strung 40 ``BUFx6f`` in a chain on the snapshot bank select. The stall script
found 1,258 buffer and inverter cells below the stall register in P1, and 3
in P2. From P2 on the placement keeps the netlist, and repair runs once the
cells are legal.

In P1 and P2 the lanes spread over the whole die. The lane box held only
30.8% density, the stall loads lay 250 µm apart, and the stall register at
the centroid of the lane flops fell outside the lane box. A partial
placement blockage, which limits density instead of barring cells, was tried
and broke detailed placement, because tap cells are fixed under it.

::

   [ERROR DPL-0033] detailed placement checks failed during check placement.

From P3 the registers of the lanes, code generators, wipe-off and readers,
and every cell in their fan-in, are members of one inclusive region over the
lane box. The stall register then moved into the box, to (243.94, 88.62).

With 6 trunk groups the leaf nets of the stall were still about 50 µm wide.
P4 uses 16 groups, 32 trunk cells under one ``BUFx16f``.

In P4 the region was kept through legalization. Repair buffers belong to no
region, so the legalizer pushed them out of the lane box, up to 270 µm from
their loads, and one stall leaf net carried 550 ps of wire. P5 removes the
region right after global placement, and the worst slack went from
−202.5 ps to +36.1 ps.

4. Result
=========

The figures of P5 are listed below.

=====================================  ==========================
Figure                                 P5
=====================================  ==========================
worst setup slack at SS                +36.1 ps, TNS 0
``clk_core`` minimum period            642.7 ps
stall register to its loads            +66.2 ps
worst hold slack                       +0.33 ps after 114 buffers
utilization of the notched core        65.6%
lane box density                       51.1% of 16,099 µm²
SLVT share                             4.1% (3,037 of 73,424)
scan chains                            15 of 933 or 934 core flops,
                                       and 159 ``clk_ring`` flops
floorplan check                        9 of 9 items
=====================================  ==========================

The worst stall path ran through the trunk root and an inverter of the
trunk to the sequencer.

::

     42.43   42.43 ^ u_seq.stall$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_SL)
     70.94  113.37 ^ stall_trunk_root_cell/Y (BUFx16f_ASAP7_75t_L)
     83.22  196.59 v stall_trunk_inverter_cell_6/Y (INVx11_ASAP7_75t_L)
     ...
      0.02  557.10 ^ u_seq.parity$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
    -35.53  623.30   library setup time
             66.20   slack (MET)

Before the repair of P5 the scan outputs ``scan_out[11..14]`` missed their
270 ps output budget in ``func`` by 130 to 190 ps. After it every endpoint
met.

5. Not Checked
==============

The timing of these runs uses ideal clocks, so it leaves out the skew that
sections 5.4 and 5.5 of the specification budget, and the fast corner was
used only for hold repair. The clock tree, routing, the static drop and the
early sign-off run on the placed database were not run. The power grid
widths were not checked against a computed drop. The ``scan_en`` net got a
buffer tree 40 levels deep from repair, which meets the 10 ns of ``shift`` but
is not balanced. The present netlist (S4) is larger, so the outline has to
be derived again for it before it is placed.
