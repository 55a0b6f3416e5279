..
   ============================================================================
   07_scan_gates_and_skew.rst
   Gated scan outputs and the late clock gates
   ============================================================================

=========================================
Run Record 07: Scan Outputs and Flop Skew
=========================================

1. Cause
========

On layout R2 each scan output was driven by a plain buffer from the tail
flop of its chain. A tail flop without a reset left ``scan_out`` unknown
after reset, which the four-state reset check counts as a miss on the final
netlist, and the func-mode output budget of 270 ps on ``scan_out`` held only
where the tail happened to lie near its pin. The stitch script now drives
each scan output through an AND gate with ``scan_en`` and writes the chain
order for the scan shift simulation. The layout built with it is E2.

2. Flop Skew on E2
==================

The own skew check failed on E2 at SS, although R2 had read 50.3 ps. The
tree builder had hung the L1 grid's capture gate three leaves deep, so its
44 flops arrived last.

::

   CLOCK_SKEW FAIL SS skew 65.0 ps over 14853 clk_core flops, lane skew 22.8 ps, limit 60 ps
   clk_core flops    14853     340.1     405.2      65.0
       latest    u_grid_l1.read_data[31]$_DFF_P_
   ... clkbuf_leaf_17_clk_core/Y  344.4   u_grid_l1.u_capture_gate.u_icg/GCLK ... 405 ps

The ECO stage now moves every clock gate whose latest flop arrives more than
30 ps after the mean of the core flops onto the net that feeds its driver.
On E2 it moved two gates, which gives layout E3.

::

   eco.tcl: mean clk_core flop arrival 357.8 ps over 14853 flops
   eco.tcl: u_capture.u_pack_gate.u_icg moved from clknet_leaf_2_clk_core to clknet_3_0__f_clk_core, latest flop 395.4 ps
   eco.tcl: u_grid_l1.u_capture_gate.u_icg moved from clknet_leaf_17_clk_core to clknet_leaf_12_clk_core, latest flop 406.3 ps

3. Flow Check Timing
====================

The CI flow check first read hold at −26.2 ps on the ECO database where the
ECO stage and sign-off read about +8 ps. Its session extracted once and timed
the fast corner on other parasitics. It now writes the extraction to a SPEF
and reads it for both corners, and agrees with sign-off within 3 ps on E1.

4. Results
==========

The figures before and after are listed below. Skew figures come from the
own check, on sign-off's parasitics for E1 and E2 and on extracted
parasitics for E3.

=========================  ===========  ===========  ===========
Figure                     E1           E2           E3
=========================  ===========  ===========  ===========
flop skew at SS            50.3 ps      65.0 ps      57.5 ps
flop skew at FF            32.5 ps      50.8 ps      37.7 ps
lane skew at SS            31.8 ps      22.8 ps      21.8 ps
setup, flow check, SS      +25.3 ps     +15.8 ps     +12.2 ps
hold, flow check, FF       +8.5 ps      +7.5 ps      +7.5 ps
reset check on netlist     not run      pass         not run
scan shift, 16 chains      not run      pass         not run
=========================  ===========  ===========  ===========

The reset check and the scan shift were run on E2, whose netlist differs
from E3 only in the two clock pins moved by the ECO stage.

5. Scan Output Buffers
======================

The full run F2 on E2 and a first run F3 on E3, rebuilt at the same commit,
were stopped before they ended. F3 failed ``electrical``, because the AND gate
drove each scan output directly and sign-off wants a buffer between a port
and logic. The stitch runs after port buffering, so it now adds a BUFx2 to
each scan output itself. Three layouts followed.

=====  =======  ==============================================  ==========================================
Run    Commit   Change                                          Result
=====  =======  ==============================================  ==========================================
E4     1f5d28a  buffer on the core's edge below each pin        ``parasitics`` failed on all 16 gate
                                                                output nets (F4)
E5     b4e95a6  gate output net named apart from its gate       ``electrical`` failed on slew at
                                                                ``scan_out_buffer_0/A``, 0.616 ns against
                                                                0.32 ns (F5)
E6     this     buffer at the row spot between tail and pin     ``electrical`` passed (F6)
=====  =======  ==============================================  ==========================================

On E4 each gate's output net carried the name of the gate. Verilog and SPEF
keep nets and instances in one name space, so sign-off's extraction lost the
parasitics of those nets. On E5 twelve of the pins lay under the snapshot
macros, which have no rows. A buffer placed on the core's edge there was
legalized up to 172 µm away after timing repair had judged its wire, and the
AND2x2 then drove 335 µm. The stitch now places each buffer at the row spot
that lies on the way from the chain's tail to its pin and is nearest the pin.

The log of E6 printed the spots in whole micrometres, which the script has
since corrected, without a change to the layout.

::

   scan_stitch.tcl: scan_out[0] buffer at (30.00, 174.00) um
   scan_stitch.tcl: scan_out[3] buffer at (202.00, 2.00) um

6. Late Clock Branches
======================

E6 passed sign-off's timing with setup +3.7 ps at SS and hold +7.0 ps at FF,
but the flops of the peak list, the result stream and the L1 grid hung four
leaf buffers deep. The own skew check read 63.8 ps at SS, and sign-off's
``clocks`` check failed on port skew.

::

   CLOCK_SKEW FAIL SS skew 63.8 ps over 14853 clk_core flops, lane skew 13.9 ps, limit 60 ps
   fail port_skew/func/SS/clk_core: 0.043504 ns (at most 0.033942), u_peaks.beat[2]$_DFFE_PP_/CLK at 0.3714, mean 0.3279; 21 of 429 port registers over

The ECO stage of E6 had moved six late gates one level up. E7 added late leaf
buffers of the ungated tree to that rule and moved 4 gates and 13 leaves,
eleven of them onto one net, whose buffer then slowed down. Skew stayed at
60.3 ps, and the ECO ended with setup −3.0 ps and hold −4.9 ps. E8 walks the
tree from the root and moves only the highest branch whose flops are late
and whose earliest flop stays within 30 ps before the mean after the move.
On E8 that is a single leaf buffer. The script of E7 was not kept.

::

   eco.tcl: clkbuf_leaf_3_clk_core moved from clknet_leaf_0_clk_core to clknet_3_0__f_clk_core, flops 376.3 to 394.9 ps, about 38.3 ps earlier

The three ECO results are compared below, on the ECO's own extraction for
E7 and E8 and on sign-off's for E6.

=======================  ===========  ===========  ===========
Figure                   E6           E7           E8
=======================  ===========  ===========  ===========
branches moved           6            17           1
flop skew at SS          63.8 ps      60.3 ps      33.6 ps
flop skew at FF          38.1 ps      37.5 ps      27.8 ps
lane skew at SS          13.9 ps      13.2 ps      13.2 ps
setup after the ECO      +2.5 ps      −3.0 ps      +1.8 ps
hold after the ECO       +7.7 ps      −4.9 ps      +7.7 ps
hold buffers added       278          395          419
=======================  ===========  ===========  ===========

7. Full Run F7 on E8
====================

F7 is the full sign-off run on E8 with ``-j 12``, from 14:04 to 14:47. Its
checks are listed below.

=============  ===========  ===================================================================
Check          Verdict      Figures and notes
=============  ===========  ===================================================================
lock           PASS         2 of 2
placement      PASS         4 of 4, the farthest cell 12.42 µm from a tap
size           PASS         74,517 synthesized cells of the 160,000 planned
design         PASS         14 of 14
structure      PASS         7 of 7, the 14 reserved result bits listed
grid           PASS         7 of 7
crossings      PASS         8 of 8
equiv          PASS         6 of 6, with ``scan_en`` at 0
rtl            PASS         6 of 6, with ``scan_en`` at 0
lvs            PASS         7 of 7, by tracing, macros as black boxes
parasitics     PASS         3 of 3
electrical     PASS         13 of 13
slack          PASS         36 of 36, setup +7.3 ps at SS, hold +7.0 ps at FF
corners        PASS         11 of 11
bench          PASS         15 of 15, 82,266 cycles a pass
coverage       PASS         4 of 4, 100% of lines and 99.1% of branches
exceptions     PASS         3 of 3
constrained    PASS         19 of 19
clocks         PASS         16 of 16, port skew within 33.9 ps
sdc            PASS         21 of 21
macros         PASS         19 of 19
routing        PASS         6 of 6, 0 opens, 0 shorts, 0 nets above M7
gatesim        PASS         22 of 22, both netlists from four starts
power          PASS         4 of 4, 131.2 mW at TT on the workload
mutants        PASS         29 of 30 overall and 19 of 20 in control, survivors 28 and 100
drc            PASS         3 of 3, on 162 of 810 windows, 90,003 markers in 14 rules not
                            judged
ir             PASS         2 of 2, VDD 2.17% (15.2 mV), VSS 1.97% (13.8 mV)
goals          PASS         1 of 1
faults         PASS         2 of 2
=============  ===========  ===================================================================

::

   SIGNOFF PASS amphibole_acq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The own checks passed on the same layout, the timing checks on F7's
parasitics.

::

   CLOCK_SKEW PASS SS skew 33.2 ps over 14853 clk_core flops, lane skew 13.9 ps, limit 60 ps
   CLOCK_SKEW PASS FF skew 29.7 ps over 14853 clk_core flops, lane skew 12.6 ps, limit 60 ps
   STALL_SLACK PASS SS stall setup 86.6 ps hold 49.0 ps over 10820 endpoints, broadcast setup 88.9 ps hold 30.8 ps
   STALL_SLACK PASS FF stall setup 313.1 ps hold 19.5 ps over 10820 endpoints, broadcast setup 341.4 ps hold 13.8 ps
   RESET_CHECK PASS 0 misses in 553 samples over 485 core and 82 ring cycles
   SCAN_SHIFT PASS 0 mismatches in 4956 bits over 16 chains of 15012 flops
   VT_SHARE PASS slvt 9.63% of 84377 cells, limit 32%

The worst setup path at SS is an input budget path from ``res_ready`` to the
clock gate of the peak list. E8 was built in this folder stage by stage, as
the stitch and ECO scripts changed, and not by one clean ``make signoff``.
The CI run of commit 2201b48 rebuilt it from a fresh clone with the same
synthesized netlist and final DEF, by SHA-256, and a GDS of the same content
by KLayout's layout comparison.

::

   913c2864a57019050b48e8ceb391d470e185e367e150c16a74b9deb160a4b994  6_final.def, F7
   913c2864a57019050b48e8ceb391d470e185e367e150c16a74b9deb160a4b994  6_final.def, CI of 2201b48

