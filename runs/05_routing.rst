..
   ============================================================================
   05_routing.rst
   Global and detailed routing of the 22-bit netlist
   ============================================================================

==========================
Run Record 05: Routing
==========================

1. Setting
==========

Signals are routed on M2 to M7, clocks on M4 to M7, and the stall root and
branch nets on M5 to M7. The platform's capacity adjustment of 0.25 on every
layer is kept. The global route stage repairs timing on its own parasitics,
hold at FF with a margin of 10 ps. Detailed routing runs up to 64 rounds.
Overflow is the count of tracks over the adjusted capacity after the last
round of global routing.

2. Runs
=======

The routing runs are listed below.

=====  ======================  ==========  =================  ================  =========  ===========
Run    From                    Overflow    GR WNS before /    GR TNS after      GR hold    Router
                                           after repair (ps)  repair (ps)       (ps)       markers
=====  ======================  ==========  =================  ================  =========  ===========
G1     P6 and C2               95,908      not reached        not reached       not run    not run
G2     P9 and C4               1,435       −220.6 / −114.9    −226,237          +9.67      not run
R1     G2                      1,435       as G2              as G2             as G2      332
G3     P10 and C5              1,152       −51.7 / +21.2      0                 +10.00     not run
R2     G3                      1,152       as G3              as G3             as G3      332
=====  ======================  ==========  =================  ================  =========  ===========

G1 failed on the snapshot floorplan (record 03). In G2 the worst paths ran
from the stall register, whose single trunk net the router could not make
fast (record 04). With the two-level trunk, G3 ends with positive slack.
Its tightest area lies at the mouth of the channel between columns 2 and 3,
under the L5 grid macros, at 113% of what detailed routing can fill, and
every crowded edge still has free tracks.

::

   [INFO GRT-9011] Tightest area (111.7, 174.4) (114.0, 176.7) um: 113% of what
   detailed routing can fill; 0.2% of the die is above 100%.

Detailed routing of R2 took 27 s and 1,028,549 µm of wire, with no antenna
violation.

3. Markers at the Notch
=======================

Every detailed route ends with the same 332 markers, 166 end-of-line spacing
markers and 166 shorts of zero area. Each lies between one of the 166 pins on
the notch edges (the ring pins on M4 and the result stream on M5) and the
notch, which the router models as an obstruction.

::

   [WARNING DRT-9950] 332 violations lie between ports or fixed metal and a notch
   of the die, which counts as an obstruction (first: clk_ring). No wire mends them.
   Viol/Layer          M4     M5
   EOL                100     66

The pins must end on the notch edge to be reached by the block placed in the
notch, so they are kept there. The sign-off routing check, which runs the
router's checker afresh and traces every wire and pin, passed all 6 items
on R1, and found no pin outside the die. The 332 markers stand in the
pending list as ``router_drc``.
