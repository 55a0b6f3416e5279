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

The notch is 118.584 × 94.230 µm. It holds no rows, cells, wires, straps or
blockages of the block on any layer. The LEF abstract gives the bounding box
of 296.568 × 268.920 µm as its size, because LEF has no other outline, and
covers only the two rectangles of the L with obstructions, so the notch is
free on every layer. Section 5.2 of the specification derives the outline.

3. Pins
=======

The pins stand on four edges: the west edge of the north-west leg, the west
and south edges of the notch, and the south edge. Their layers, pitches and
order are given in section 6.3 of the specification. The pin order file of
the hand-off gives each edge with its layer and pitch and the pins in the
order placed, a bus by its first and last bit. Each pin reaches 0.096 µm
into the die from the die edge.

4. Clocks and Port Budgets
==========================

The block has two asynchronous clocks, ``clk_core`` at 678.83 ps and ``clk_ring``
at 4.0 ns, with the uncertainties of section 2 of the specification. Both
must run while their resets are asserted.

The budgets below are the part of a cycle that the chip uses outside the
block. An input budget is the delay from the clock edge to the arrival at
the port, and an output budget is the delay from the port to the chip's
capturing register. Both count from the mean clock arrival at the block's
registers. The Liberty models carry the block's own clock latency.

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

``rst_core_n`` and ``rst_ring_n`` are asynchronous. Each reaches only the first
flop of its synchronizer, within one core period of the port, and may change
at any time. ``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``.

The constraints assume the following at every port, and the chip must be no
worse.

=============  ==========================================
Port kind      Assumed by the constraints
=============  ==========================================
input          driven by ``BUFx4_ASAP7_75t_L``
output         loaded by 4 fF
=============  ==========================================

5. Resets
=========

Each domain can be reset alone. A core reset stops any capture or search and
drops the result stream, while the ring station keeps forwarding frames and
reports the core as in reset. A ring reset returns the setup registers to
their reset values, while a capture or search continues. Section 8 of the
interface document gives the full behaviour and the first access after
each reset. A reset takes effect within three cycles of its clock after the
port falls, and ends within three cycles after it rises.

6. Register Ring
================

The block is station 1 on the register ring. Frames from the previous
station enter on ``ring_in_valid`` and ``ring_in_frame``, and leave for the next
station on ``ring_out_valid`` and ``ring_out_frame`` one ``clk_ring`` cycle later.
Frames for other stations pass unchanged. The frame format and the register
map are given in section 4 of the interface document, and a read of the
``ID`` register at address 0x00 returns 0x41435131.

7. Hand-off Views
=================

``make handoff`` writes the views below into ``build/handoff/`` from the final
routed database. All of them must come from one signed-off run, and none has
been written from a routed database yet.

==================  ============================  ============================================
View                File                          Contents
==================  ============================  ============================================
GDS                 ``amphibole_acq.gds``         merged layout, the kit's cells as instances
LEF abstract        ``amphibole_acq.lef``         size, pins and obstructions, notch left free
Liberty, SS         ``amphibole_acq_slow.lib``    timing model at SS, 0.63 V, 100 °C
Liberty, FF         ``amphibole_acq_fast.lib``    timing model at FF, for hold
netlist             ``amphibole_acq.v``           final Verilog netlist with the scan chains
SPEF                ``amphibole_acq_slow.spef``,  parasitics of the final layout at each corner
                    ``amphibole_acq_fast.spef``
SDC                 ``amphibole_acq.sdc``         constraints of both modes
pin order           ``amphibole_acq.pins``        every pin by edge, layer and pitch, in order
==================  ============================  ============================================

The Liberty models are written from constraints without the assumed input
driver, so that the chip's own driver is timed against them.

8. Power
========

The block has one supply, ``VDD``, and one ground, ``VSS``. Its mesh on M8 and M9
carries power only, and no signal of the block uses those layers. The M9
straps are 3.2 µm wide and vertical, with a strap of each rail every
16.67 µm. The chip feeds the mesh through bumps 50 µm apart on each rail,
with the ground bumps offset by 25 µm in x and y, and the block's drop is
computed with each bump feeding points along 16 µm of the M9 strap under it.
Section 6.4 of the specification gives the rest of the grid.

The static drop limit of 3% of the supply on each rail is the block's own
share. It counts from the feed points on the M9 straps to the cell rails.
Because drops add across the levels of a hierarchy, the drop in the chip's
bumps, package and upper grid down to those points must fit in the chip's
budget on top of the block's 3%.

9. Provided by the Chip
=======================

The chip must provide the following to the block.

======================  =========================================================
Item                    Requirement
======================  =========================================================
clocks                  ``clk_core`` and ``clk_ring`` within the periods and
                        uncertainties of the specification, running during
                        reset, and both at 10 ns in scan shift
port timing             arrival and capture within the budgets of section 4
drivers and loads       no weaker than ``BUFx4_ASAP7_75t_L`` on inputs, and no
                        more than 4 fF on outputs
ring neighbours         the previous and next stations at the notch's west edge
result receiver         at the notch's south edge, free to hold ``res_ready`` low
sample source           the front-end decimators at the west edge
power                   bumps on the M9 straps at the pitch of section 8, with
                        the chip's own drop kept outside the block's share
notch                   free for the tracking-channel block
======================  =========================================================
