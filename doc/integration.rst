..
   ============================================================================
   integration.rst
   Notes for placing the block on the chip
   ============================================================================

==============================
Amphibole-ACQ: Integration
==============================

1. Block
========

Amphibole-ACQ is one flat hard block, ``amphibole_acq``, for the receiver
chip's ASAP7 floorplan. It sits beside the tracking-channel block, which
takes the notch in its north-east corner. The sample bus enters on the west
edge from the front-end decimators, and the result stream and the register
ring leave on the two inner edges of the notch, facing the tracking block.
Its function, ports and registers are given in the Amphibole-ACQ
specification and interface documents.

This document describes release 1.3, whose ``REV`` reads 0x00000103
(section 6). It is one die in two speed grades, with ``clk_core`` at
1,473.12 MHz in the base grade and at 1,636.80 MHz in the fast grade
(section 4.1). One layout is closed at the fast grade and signed off under
the limits of each grade. Against release 1.2, release 1.3 adds the fast
grade, loads the rounding shift and the CFAR multiplier into registers of
the combiner and the CFAR in place of the sequencer (design review, DR-34),
and places the macro clock feed buffers by the rule of the clock gates
(section 4.4). Nothing changes at the ports, and the outline, the pins, the
port budgets and the power grid are those of release 1.0. Release 1.1 added
the read-only revision register ``REV`` and a pool of spare cells in the
base layers (section 10), so that a later fix can be made in metal alone.
Release 1.2 added clock gates on the 17 SRAM macros and on 19 idle register
groups, which cut the power on the workload (section 4.4).

The figures of this document come from run F22, a full ``make signoff`` in
a fresh clone at commit 621efdc. F22 is a rerun of release run F21 (commit
5f8cb98, tag ``v1.3``) on the same design and flow files, since the commits
between the two change only documents, and it gave the same figures as F21
in every row of the table of sign-off figures in ``runs/``. It contains the
sign-off runs of both grades on one layout, the project's own checks at
both grades on the same layout and, as its last step, ``make handoff``,
which wrote and checked the views of section 9. Run records 19 and 20 give
F21 and F22. A figure from an earlier run names that run.

2. Outline
==========

The die is a rectilinear polygon with the corners below, counterclockwise
from the south-west corner, in µm.

=====  =========  =========
Point  x          y
=====  =========  =========
1      0.000      0.000
2      296.568    0.000
3      296.568    174.690
4      177.984    174.690
5      177.984    268.920
6      0.000      268.920
=====  =========  =========

The notch is 118.584 × 94.230 µm, from x = 177.984 µm and y = 174.690 µm to
the corner of the bounding box. It holds no rows, cells, wires, straps or
blockages of the block on any layer. The core is inset by 2.16 µm from every
edge of the die. Section 5.2 of the Amphibole-ACQ specification derives the
outline.

The outline is carried by the views as follows.

==============  ==============================================================
View            Outline
==============  ==============================================================
LEF abstract    ``SIZE 296.568 BY 268.92`` (the bounding box), and on every
                layer the two obstruction rectangles of the L, so that the
                notch is free on every layer
GDS             the L polygon on layer 235, datatype 0 (``DIEAREA``)
DEF             the L polygon in ``DIEAREA``
==============  ==============================================================

LEF describes a rectilinear macro by obstructions on a layer of type
``OVERLAP`` beside the bounding-box ``SIZE`` (LEF/DEF 5.8 Language
Reference, section "Layer (Masterslice or Overlap)"). The kit's technology
LEF defines no such layer, since its ``OVERLAP`` entry is commented out, and
a LEF reader drops an obstruction on an undefined layer with a warning. The
abstract therefore carries the L only in its obstructions. A placer that
takes the ``SIZE`` as the extent of the macro reports the tracking block in
the notch as an overlap, which the chip's floorplan must accept or waive.
A chip whose technology LEF adds an ``OVERLAP`` layer can describe the L on
it with the two rectangles of the table above.

3. Pins
=======

The 210 signal pins stand on four edges, in the order of the pin order file
``amphibole_acq.pins``. That file gives each edge with its layer and pitch
and the pins in the order placed, a bus by its first and last bit. The
edges are listed below, with the centre of the first and the last pin along
the edge.

===========  =====  ==========  ====  ======================  ===================  =======================
Edge         Layer  Pitch (µm)  Pins  Position                First pin            Last pin
===========  =====  ==========  ====  ======================  ===================  =======================
west         M4     4.800       11    x = 0                   ``smp_valid``,       ``rst_core_n``,
                                                              y = 197.820          y = 245.820
notch west   M4     0.864       100   x = 177.984             ``ring_in_valid``,   ``ring_out_frame[47]``,
                                                              y = 179.052          y = 264.588
notch south  M5     1.536       66    y = 174.690             ``res_ready``,       ``res_data[63]``,
                                                              x = 187.356          x = 287.196
south        M5     8.400       33    y = 0                   ``scan_en``,         ``scan_out[15]``,
                                                              x = 13.884           x = 282.684
===========  =====  ==========  ====  ======================  ===================  =======================

Each pin is a rectangle 0.024 µm wide that reaches 0.096 µm into the die
from its edge, and the pins on the notch edges face into the notch. West
edges run from south to north and south edges from west to east. The
supply pins ``VDD`` and ``VSS`` are the power grid (section 8).

4. Clocks and Port Budgets
==========================

4.1 Clocks
----------

The block has two asynchronous clocks, listed below. The period of
``clk_core`` in function follows the speed grade. Both clocks must run while
their resets are asserted. The latency is the mean clock arrival at the
block's registers, measured from the clock port by sign-off's clock check
in the run of section 1. It is the same at both grades, because one clock
tree serves both.

=============  ===============  ==============  ======  ========  ========  ========
Clock          Period           Uncertainty     Mode    SS        TT        FF
=============  ===============  ==============  ======  ========  ========  ========
``clk_core``   610.94 ps, fast  20 ps setup,    func    333.2 ps  258.9 ps  216.8 ps
               678.83 ps, base  8 ps hold
``clk_ring``   4.000 ns         120 ps setup,   func    112.6 ps  83.0 ps   66.1 ps
                                8 ps hold
both           10.000 ns        as above        shift   as above
=============  ===============  ==============  ======  ========  ========  ========

The block was closed with the skew below, measured in that run by the
project's own checks and by sign-off at both grades, which gave the same
figures. Port registers are the registers on the paths from and to the
ports. The skew of a port register is its distance from the mean arrival,
because the budgets count from the mean, and its limit is 5% of the period.

====================================  ============  ============  =================
Skew                                  Measured      Limit         Source
====================================  ============  ============  =================
``clk_core`` flops, SS                43.2 ps       60 ps         own check
``clk_core`` flops, FF                24.9 ps       60 ps         own check
lanes, broadcast and stall, SS        20.8 ps       reported      own check
lanes, broadcast and stall, FF        16.0 ps       reported      own check
``clk_core`` port registers, SS       12.6 ps       30.5 ps fast  sign-off
                                                    33.9 ps base
``clk_ring`` port registers, SS       1.7 ps        200 ps        sign-off
====================================  ============  ============  =================

4.2 Port Budgets
----------------

The budgets below are the part of a cycle that the chip uses outside the
block. An input budget is the delay from the clock edge to the arrival at
the port, and an output budget is the delay from the port to the chip's
capturing register. Both count from the mean clock arrival at the block's
registers, which the chip's clock tree must match at its own registers on
the same interface.

==========================================  ============  =====  ======  ======
Ports                                       Clock         Mode   Input   Output
==========================================  ============  =====  ======  ======
``smp_valid``, ``smp_data``                 ``clk_core``  func   305 ps
``res_ready``                               ``clk_core``  func   305 ps
``res_valid``, ``res_data``                 ``clk_core``  func           270 ps
``ring_in_valid``, ``ring_in_frame``        ``clk_ring``  func   2.0 ns
``ring_out_valid``, ``ring_out_frame``      ``clk_ring``  func           2.0 ns
``scan_in``, ``scan_out``, chains 0 to 14   ``clk_core``  func   305 ps  270 ps
``scan_in``, ``scan_out``, chain 15         ``clk_ring``  func   305 ps  270 ps
every port but the resets                   both          shift  2.0 ns  2.0 ns
==========================================  ============  =====  ======  ======

``res_valid`` and ``res_data`` are driven directly from registers, and
``res_ready`` is taken only into the registers of the one-entry skid slice
at the output (section 3 of the interface document). Every budget holds a
minimum delay of 0 for hold. ``rst_core_n`` and ``rst_ring_n`` are
asynchronous. Each reaches only the first flop of its synchronizer, within
one core period of the port, and may change at any time. ``scan_en`` is
held at 0 in ``func`` and at 1 in ``shift``.

Each grade has its own hand-off SDC, ``amphibole_acq_fast.sdc`` and
``amphibole_acq_base.sdc``. The two differ only in the period of
``clk_core`` and in the three bounds of one core period on the crossings
and the resets, so the budgets are the same in both. Each budget is written
against a reference register whose clock arrival is the mean
(``-reference_pin``), ``u_lanes_l5.g_line[2].part[94]`` for ``clk_core`` and
``u_ring.status_passes[7]`` for ``clk_ring``. These are the registers that
sign-off chose at SS in the run of section 1, at both grades.

The model check of section 9.5 times 13 ports under the fast grade's SDC.
Its smallest margins in that run are +38.4 ps of setup at SS from
``res_ready`` and +14.1 ps of hold at FF from ``ring_in_frame[47]``. The
base grade was not timed by the model check. On these ports its SDC
differs only by a period 67.89 ps longer, so the setup margins of the
``clk_core`` ports are larger by that amount (+106.3 ps from ``res_ready``,
derived and not timed) and the hold margins are the same.

4.3 Drivers and Loads
---------------------

The constraints assume the following at every port, and the chip must be no
worse.

=============  ==========================================
Port kind      Assumed by the constraints
=============  ==========================================
input          driven by ``BUFx4_ASAP7_75t_L``
output         loaded by 4 fF
=============  ==========================================

4.4 Clock Gates
---------------

Since release 1.2 the block clocks each of the 17 SRAM macros through a
clock gate of its own, open only in the macro's access cycles, and 19
register groups that load in under a quarter of the cycles through gates in
their units. The block holds 78 clock gates, 76 on ``clk_core`` and 2 on
``clk_ring``. The gates change nothing at the ports: the pins, the port
budgets, the clock ports' loads, the resets and the scan pins are as in
release 1.1, and no port waits for a gate. Every gate's test enable is
``scan_en``, so in shift mode every register and macro is clocked, and in
function ``scan_en`` must be held at 0 as before.

Inside the block, each macro clock gate is fed by a buffer of its own from
the register tree. In release 1.3 each feed buffer is placed by the same
rule as the gates, in the nearest row under a pair of M5 supply straps, on
rail lines that no other gate or feed within 20 µm uses (specification,
section 7.1). The macro clocks are aimed 5 ps after the mean register
arrival at SS (run record 19). Their spread was not measured on the layout
of section 1. In release 1.2 (run F20) they arrived 8.5 to 47.2 ps after
the mean. The block's own sign-off times them, and they are not seen at the
ports.

5. Resets
=========

Each domain has an active-low reset that is asynchronous at the port. It is
synchronized by two flops in its own domain and registered once more, and
then acts as a synchronous reset. It acts on the fourth edge of its clock
with the port low, and the registers run normally again from the fourth edge
with the port high. ``res_valid`` falls on that fourth ``clk_core`` edge,
and the ring station reports the core as in reset from the third
``clk_ring`` edge after it. A reset may be
asserted at any time, for as long as needed, and both clocks must run
during it. Each domain can be reset alone, with the results below. Section
8 of the interface document gives the full behaviour.

==============  ============  ===========================================  ============================================
Reset           Clock         Reset of this domain alone                   First access after the reset
==============  ============  ===========================================  ============================================
``rst_core_n``  ``clk_core``  aborts a capture or search, clears the       a sample or ``res_ready`` is taken as by the
                              sequencer, combiner, CFAR and peak list,     idle engine, and a command is refused
                              drops ``res_valid`` and ignores              (``outcome`` 6) until the station sees the
                              ``smp_valid``. The ring station keeps        core-reset flag clear, no earlier than the
                              forwarding frames and reports the core as    31st core cycle and up to three ``clk_ring``
                              in reset (``state`` 4)                       cycles after that
``rst_ring_n``  ``clk_ring``  returns the setup registers and ``outcome``  a frame in the first ``clk_ring`` cycle
                              to their reset values, holds                 after the reset is executed normally
                              ``ring_out_valid`` low and drops arriving
                              frames. A capture or search continues and
                              the result stream is unaffected
==============  ============  ===========================================  ============================================

No reset creates, repeats or loses a command in the other domain.

6. Register Ring
================

The block is station 1 on the register ring. Frames from the previous
station enter on ``ring_in_valid`` and ``ring_in_frame``, and leave for the
next station on ``ring_out_valid`` and ``ring_out_frame`` one ``clk_ring``
cycle later. Frames for other stations pass unchanged. The frame format and
the register map are given in section 4 of the interface document.

Two read-only registers identify the block, as listed below. A write to
either has write status 3 and changes nothing.

=======  ===========  ==========  ==========================================
Address  Register     Value       Fields
=======  ===========  ==========  ==========================================
0x00     ``ID``       0x41435131  constant
0x07     ``REV``      0x00000103  15:8 major revision, 7:0 minor revision,
                                  1.3 in this release, 31:16 zero
=======  ===========  ==========  ==========================================

Each of the 16 bits of ``REV`` comes from a pair of tie cells on adjacent
sites, a ``TIEHIx1_ASAP7_75t_L`` and a ``TIELOx1_ASAP7_75t_L``, of which one
drives the bit's net into the read multiplexer. The cells of bit N are
``u_ring.g_rev[N].u_bit.u_tie_high`` and ``u_ring.g_rev[N].u_bit.u_tie_low``.
In this release bits 0, 1 and 8 are driven by the tie-high cell and the
other 13 bits by the tie-low cell. Both cells of every pair and their nets
are dont_touch. A metal-only change sets a new revision by moving these nets
(section 10.2). Release 1.2 read 0x00000102, with bits 1 and 8 driven by the
tie-high cell.

While ``state`` in ``STATUS`` reads 4, the core is in reset and the
``snapshot`` and ``passes`` fields still hold the values from before the
reset. Software must ignore them until ``state`` reads neither 4 nor 7
(interface, section 5.3). ``outcome`` stays valid.

7. Scan
=======

Every register of the design is a scan flop on one of 16 chains. In
``shift`` mode ``scan_en`` is 1 and both clocks run at 10 ns (100 MHz). In
function ``scan_en`` must be held at 0, which also holds every ``scan_out``
at 0, because each scan output is gated with ``scan_en``. The chains are
listed below. The scan flop has an inverting scan output, so a chain
inverts its data once for each flop, and a chain of odd length delivers its
input inverted.

==========  ============  =====  ========  ===============================
Chains      Clock         Flops  Inverts   Pins
==========  ============  =====  ========  ===============================
0           ``clk_core``  996    no        ``scan_in[N]``, ``scan_out[N]``
1 to 14     ``clk_core``  997    yes
15          ``clk_ring``  159    yes
==========  ============  =====  ========  ===============================

The 16 chains hold 15,113 flops. A bit applied to ``scan_in[N]`` before a
rising edge leaves ``scan_out[N]`` after as many further edges as the chain
has flops, less one. The order of each chain is written by the layout flow
with the final layout, and the project's scan shift simulation flushed all
16 chains of the final netlist without a mismatch.

The 129 spare flops of section 10 are added after the chains are stitched
and are in no chain. A register that a fix builds from a spare flop is
therefore not scanned.

8. Power
========

The block has one supply, ``VDD``, and one ground, ``VSS``. Its mesh on M8
and M9 carries power only, and no signal of the block uses those layers.
The M9 straps are 3.2 µm wide and vertical, with a strap of each rail every
16.67 µm. Section 6.4 of the specification gives the rest of the grid.

The drop was computed with the chip's bumps assumed as follows.

=====================  ================================================
Item                   Assumed
=====================  ================================================
bump pitch             50 µm on each rail
``VDD`` bumps          26, centred at x = 2.832 + 50i µm and
                       y = 28.36 + 50j µm wherever a strap holds the
                       whole footprint
``VSS`` bumps          24, offset by 25 µm in x and in y
feed points            every 2 µm along 16 µm of the strap under each
                       bump, 234 for ``VDD`` and 216 for ``VSS``
=====================  ================================================

The static drop limit of 3% of the supply on each rail is the block's own
share of the chip's drop budget. It counts from the feed points on the M9
straps to the cell rails. Drops add across the levels of a hierarchy, so
the drop in the chip's bumps, package and upper grid down to those points
must fit in the chip's budget less the block's 3%. The block's drops at
both grades in the run of section 1 are listed below.

======  ================  ================  =====  ==========================  ==============
Rail    Fast grade        Base grade        Limit  Worst point                 Place (µm)
======  ================  ================  =====  ==========================  ==============
VDD     1.72% (12.0 mV)   1.55% (10.8 mV)   3%     ``_121222_``                (280.4, 155.8)
VSS     1.71% (11.9 mV)   1.54% (10.8 mV)   3%     ``clkbuf_leaf_6__018123_``  (275.1, 17.3)
======  ================  ================  =====  ==========================  ==============

The worst point of each rail is the same at both grades. The ``VDD`` point
is a logic cell 0.4 µm from ``clkbuf_0__018113_``, the root buffer of the
gated clock behind ``u_lanes_l1.g_group[0].u_accumulate_gate``. The ``VSS``
point is a leaf buffer of the gated clock behind
``u_lanes_l5.g_group[4].u_accumulate_gate``, on the south-east edge. No
macro clock feed buffer is among the ten worst points of either rail.

The drop was computed from the cells' power on the workload and from the
macro power that the specification gives (1.5 mW for each 256x256 macro
and 0.6 mW for each smaller one), so it is an estimate. On the workload the
block drew 68.47 mW at the fast grade and 63.78 mW at the base grade at TT
in that run, figures that rest on the same macro power and are estimates
too. Of each, 19.2 mW is that fixed macro power. Before the clock gates of
release 1.2, release 1.1 drew 131.4 mW (run F11).

9. Hand-off Views
=================

9.1 Files
---------

``make handoff`` writes the views below into ``build/handoff/`` from the
ECO stage's final database, the layout that sign-off reads. It then reads
the abstract and the timing models back (sections 9.2 and 9.5) and writes
``MANIFEST``. The manifest gives the SHA-256 of every view, the commit and
the state of the work tree, the database and DEF with their SHA-256, and
the verdict of the sign-off report of each grade. A missing report, a
verdict other than ``SIGNOFF PASS``, or a report on another DEF or GDS is
stated there as not signed off, and the target then fails.
``HANDOFF_REPORTS`` lists the reports, by default the fast grade's and the
base grade's. The manifest of the run of section 1 gives commit
621efdc, a clean work tree and ``SIGNOFF PASS`` in both reports, and states
the views as signed off at 2 grades.

==================  ============================  ============================================
View                File                          Contents
==================  ============================  ============================================
GDS                 ``amphibole_acq.gds``         the final layout, as sign-off read it
LEF abstract        ``amphibole_acq.lef``         size, pins and obstructions, notch left free
Liberty, SS         ``amphibole_acq_slow.lib``    timing model at SS, 0.63 V, 100 °C
Liberty, FF         ``amphibole_acq_fast.lib``    timing model at FF, for hold
netlist             ``amphibole_acq.v``           final Verilog netlist with the scan chains
SPEF                ``amphibole_acq_slow.spef``,  parasitics of the final layout
                    ``amphibole_acq_fast.spef``
SDC                 ``amphibole_acq_fast.sdc``,   constraints of the func mode, one file for
                    ``amphibole_acq_base.sdc``    each grade
pin order           ``amphibole_acq.pins``        every pin by edge, layer and pitch, in order
==================  ============================  ============================================

9.2 LEF Abstract
----------------

The abstract is a macro of class ``BLOCK`` with the 210 signal pins, the
supply pins with the grid's shapes, and obstructions that cover the L on 20
layers, which are the implant, well and base layers, M1 to M9 and Pad
(section 2). Each signal pin is one
rectangle on its layer at its position in the DEF. ``make handoff`` reads
the abstract back as the only macro of an empty layout and compares its
outline, its obstructions and the 210 pins with the die outline, the pin
order and the pins of the DEF. In the run of section 1 it printed the line
below.

::

   ABSTRACT PASS 210 signal pins in pin order and at the DEF's positions, outline
   296.568 x 268.92 um with the 118.584 x 94.23 um notch clear on all 20 obstructed layers

9.3 GDS
-------

The GDS is the layout that sign-off judged, with the kit's standard cells
and vias as instances of their own cells. The 17 SRAMs are instances of
empty cells named after their macros (``fakeram7_256x256``,
``fakeram_256x64``, ``fakeram7_128x64`` and ``fakeram7_256x32``). The kit
has no layout for these macros, so the chip's merge must put the memories'
layouts under those names. Signal pins are drawn on datatype 251 of M4
(layer 40) and M5 (layer 50), with their names as text on datatype 2. The
supplies carry no text and are the M9 straps.

The layout holds no metal fill, because the kit's platform gives no fill
rules. Its rows are filled with 47,418 filler cells, 61,139 decap cells and
4,133 tap cells.

9.4 Netlist, SPEF and SDC
-------------------------

The netlist holds the 87,427 standard cells and 17 macros of the final
layout, with the scan chains stitched. The standard cells include 78 clock
gates, the 17 macro clock feed buffers, the 32 tie cells of ``REV`` and the
1,290 spare cells and 86 tie cells of the spare pool. The netlist leaves
out the 112,690 filler, decap and tap cells, which have no timing view and
no function. The SPEF files are the extraction of the final layout in the
fast grade's sign-off run, and the two files are the same (section 11).
Each SDC holds the constraints of the func mode at its grade as sign-off
read them, with every value written out (ps and fF, the units of the cell
libraries). It holds the assumed input driver and output load of section
4.3, and no ``shift`` mode.

9.5 Timing Models
-----------------

Each model is written in a session with one corner, in the func mode, on
the sign-off run's parasitics, from the fast grade's constraints without
the assumed input driver, so that the chip's own driver is timed against
it. A model holds setup and hold checks at the inputs, clock-to-output
arcs, and the clock tree's latency at each clock pin, against which the
chip's tree is balanced. Its check arcs include the block's derate, but its
clock-to-output arcs do not. The chip must apply its 5% early and late
derate to the block's instance as to any cell. The arcs and checks count
from the clock pins and ports, and the period reaches a model only through
the SDC, so the two models serve both grades. In the file names of the
models and the SPEF, ``slow`` and ``fast`` name the corners, not the
grades.

``make handoff`` times each model as the only cell of a one-instance
netlist under the fast grade's SDC, with its clocks, derate and budgets,
and compares the setup and hold slack at 13 ports of the sample bus, the
result stream and the register ring with the block's netlist and SPEF at
the same corner. All 52 slacks agreed within 3 ps in the run of section 1,
the largest difference being −2.2 ps on ``ring_in_valid`` setup at SS. The
block's own timing takes credit for the clock path that an output's
launching register shares with the reference register, up to 12.1 ps at SS
on ``res_valid`` and ``res_data``. A model cannot carry that credit, so its
output slacks are smaller by that amount than those of the block.

10. Spare Cells and Metal-Only Changes
======================================

10.1 Spare Pool
---------------

The base layers carry a pool of spare cells, so that a logic fix after the
base masks are made can be wired in metal alone. The pool stands in 43
clusters on a 30 µm grid over the rows, 24 in the lane array and 19 in the
north-west leg. A grid point over a macro moves to the nearest row, and the
pin channels between the snapshot columns, which hold no rows, get no
cluster. The grid keeps every logic cell within 25 µm of a cluster, the
length that a fix wire is allowed to run. On the layout of the run of
section 1 the farthest logic cell lay 21.2 µm from the centre of its
nearest cluster. The DEF gives the place of every cluster.

Each cluster holds the 30 spare cells and 2 tie cells listed below, so the
pool has 1,290 spare cells and 86 tie cells in all. The spare cells are
1.50% of the 86,051 logic cells of the final layout.

==============  ========================  =====  ==========================
Kind            Cell                      Count  Inputs on the tie net
==============  ========================  =====  ==========================
``flop``        ``SDFHx1_ASAP7_75t_L``    3      D, SE, SI
``nand2``       ``NAND2x1_ASAP7_75t_L``   4      A, B
``nor2``        ``NOR2x1_ASAP7_75t_L``    4      A, B
``aoi21``       ``AOI21x1_ASAP7_75t_L``   2      A1, A2, B
``oai21``       ``OAI21x1_ASAP7_75t_L``   2      A1, A2, B
``aoi22``       ``AOI22x1_ASAP7_75t_L``   1      A1, A2, B1, B2
``xor2``        ``XOR2x1_ASAP7_75t_L``    1      A, B
``ao22``        ``AO22x1_ASAP7_75t_L``    2      A1, A2, B1, B2
``inv1``        ``INVx1_ASAP7_75t_L``     4      A
``inv4``        ``INVx4_ASAP7_75t_L``     1      A
``buf2``        ``BUFx2_ASAP7_75t_L``     2      A
``buf4``        ``BUFx4_ASAP7_75t_L``     1      A
``hold``        ``HB1xp67_ASAP7_75t_L``   3      A
``tie_low``     ``TIELOx1_ASAP7_75t_L``   1      none, drives the tie net
``tie_high``    ``TIEHIx1_ASAP7_75t_L``   1      none, output open
==============  ========================  =====  ==========================

A spare is named ``spare_NN_KIND_I``, with ``NN`` the cluster from 00 to
42, ``KIND`` as in the table and ``I`` its index within the kind from 0
(``spare_07_nand2_2``, for example). The tie cells are ``spare_NN_tie_low``
and ``spare_NN_tie_high``, and the tie net is ``spare_NN_low``.

Every input of a spare is on its cluster's tie net, which
``spare_NN_tie_low`` holds low, and every output (``Y``, ``QN``) is open.
``spare_NN_tie_high`` is unconnected and serves an input that a fix must
hold high. The clock pin of each of the 129 spare flops is on ``clk_core``,
on a leaf of the register tree, so a fix that uses a spare flop needs no
new clock wire. The spare cells, the tie cells and the tie nets are
dont_touch in the database, which keeps repair from resizing, buffering or
removing them.

10.2 Metal-Only Change
----------------------

A change after the base masks keeps every cell of the signed-off layout,
fill included, in its place, and changes only the metal and vias. It is
made on a copy of the final database of the ECO stage, the layout that
sign-off judged, in the following steps.

1. Read the routed database with its constraints.
2. Rewire the pins of spare and tie cells with connect and disconnect only.
   No cell is added, moved, resized or removed, and the fillers stay in,
   unlike in the ECO stage of the flow. The dont_touch flag of each
   rewired cell and net must be lifted for the edit and set again after
   it, because the database refuses to rewire a dont_touch object.
3. Take out the wires of every touched net, including the tie net that a
   used spare leaves.
4. Route incrementally, with global routing in its incremental mode and
   then detailed routing.
5. Check the base layers against the signed-off database with sign-off's
   frozen check, keeping ``base_layers`` (the same cells in the same places,
   fill too), ``pins``, ``pin_order`` and ``outline``. The change has a
   sign-off configuration of its own with the block's limits.
6. Re-run the full sign-off on the changed layout, and write the views of
   section 9 from it.

A new revision is set in the same way. A bit of ``REV`` is flipped by
moving its net from the output of one tie cell of its pair to that of the
neighbouring cell, while the unused cell's net moves the other way, so that
each net keeps one driver. A fix that uses a spare flop needs no new clock
wire, since the flop is already on the register tree.

``make rehearsal`` (``flow/rehearsal.mk``) runs steps 1 to 5 on a copy of
the final database. It sets ``REV`` to a target value (``REHEARSAL_REVISION``,
0x0104 by default), flipping the tie pair of every bit in which the target
differs, and checks that ``REV`` reads the target after the edit. From
revision 1.3 that flips bits 0, 1 and 2. It then puts a spare buffer in
series with one load of a ``clk_ring`` net and runs sign-off's ``frozen``
and ``routing`` checks with the rehearsal configuration of the grade
(``signoff/rehearsal_fast.toml`` by default, ``signoff/rehearsal.toml`` with
``GRADE=base``). It does not run step 6. Run record 13 gives its result on
release 1.1, and run record 17 its result on release 1.2 (run M3), where a
single bit took ``REV`` to 1.3. Run record 20 gives its result on a copy of
the final database of the run of section 1 (run M5), which took ``REV``
from 0x0103 to 0x0104 with no cell added, moved, removed or resized, and
passed the ``frozen`` and ``routing`` checks.

11. Estimates and Limits
========================

The following figures are estimates, or rest on checks with known limits.

* Every timing figure that crosses an SRAM rests on typical-only macro views
  with a 10% derate, in the block and in the models.
* The static drop and the power rest on the specification's macro power,
  not on a power view of the memories.
* Sign-off's DRC check runs the kit's deck on 162 of the die's 810 windows.
  It left 89,094 markers in 15 rules that stock blocks break too
  unjudged, most of them in the via arrays of the supply grid.
* The kit has no LVS deck. Sign-off traces the metal and vias of the GDS to
  the cells' pins, extracts no device and takes the SRAMs as black boxes.
* The abstract's extent is its bounding box (section 2).
* One set of RC rules serves every corner, because the kit has one. The slow
  and fast SPEF are therefore the same file, and hold at FF and setup at SS
  rest on the same wires.

12. Provided by the Chip
========================

The chip must provide the following to the block.

======================  =========================================================
Item                    Requirement
======================  =========================================================
clocks                  ``clk_core`` at the period of the part's grade and
                        ``clk_ring``, within the uncertainties of section 4.1,
                        running during reset, and both at 10 ns in scan shift
port timing             arrival and capture within the budgets of section 4.2,
                        counted from the block's mean clock arrival
drivers and loads       no weaker than ``BUFx4_ASAP7_75t_L`` on inputs, and no
                        more than 4 fF on outputs
``scan_en``             held at 0 in function
ring neighbours         the previous and next stations at the notch's west edge
result receiver         at the notch's south edge, free to hold ``res_ready`` low
sample source           the front-end decimators at the west edge
power                   bumps on the M9 straps as in section 8, with the chip's
                        own drop kept within its budget less the block's 3%
SRAM layouts            the four memories' GDS under their macro names
notch                   free for the tracking-channel block
======================  =========================================================
