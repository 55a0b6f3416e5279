..
   ============================================================================
   verification.rst
   Testbench, reference model, own checks and sign-off
   ============================================================================

==============================
Amphibole-ACQ: Verification
==============================

1. Method
=========

Amphibole-ACQ is verified at its ports against a reference model. The
specification and the interface document were written first, then the
Python model, and the self-checking testbench was written from the two
documents apart from the RTL. The model writes the expected result beats of
each test case, and the testbench compares every beat bit for bit. The
targets that the sign-off command does not measure are covered by the
project's own scripts, and each of them was seen to fail on a bad input.

2. Reference Model and Test Cases
=================================

``model/acq_model.py`` computes a search exactly as the specification
defines it, from the codes and the wipe-off to the eight result beats, with
integer forms and floor division only. ``model/test_model.py`` checks its
parts (18 checks). ``model/make_cases.py`` writes the cases below into
``tests/cases/NAME``. Each case builds a 2 ms snapshot from a fixed seed, with
several signals that carry the searched code at different delays and Doppler
offsets, other satellites as interference, Gaussian noise and 2-bit
quantization. It then runs the model on the files as written, so a rerun
gives the same bytes.

==============  ===================  ==============================================
Case            Passes               Contents
==============  ===================  ==============================================
``workload``    2 windows × 2 bins   consecutive bins and a window change, all
                                     eight beats valid and from all four passes
``edges``       1 × 1, bin −4        CFAR sums doubled at both window edges, a
                                     peak on the tie lane 95, window wrap past
                                     cell 20,459
``capture``     1 × 1, bin 3         samples for the sample bus instead of
                                     snapshot files, ``WINDOW[14:0]`` above 20,459,
                                     rounding shift 2
``saturate``    1 × 1, bin −1        rounding shift 0 with saturation, equal
                                     energies, an equal energy against a full list
==============  ===================  ==============================================

A case folder holds ``setup.hex`` (the ``CODE``, ``WINDOW``, ``DOPPLER`` and
``DETECT`` values), ``expected.hex`` (eight beats), ``info.txt`` and either the
ten snapshot files or ``samples.hex``. The snapshot models of ``models/``
preload themselves from the folder that ``+snapshot`` names. Every case is
written at ``LANES`` = 192, and the model was also run at 64, 190, 196 and 224
against the RTL during its development.

3. Testbench
============

3.1 Runs
--------

``tb/amphibole_acq_tb.sv`` stands the design once as ``dut`` and reaches only
its ports. It drives the ring, the sample bus and the result stream, and a
watchdog ends every run. The runs are listed below with the review findings
(Amphibole-ACQ design review) that each one covers.

================  ==========  ===========================================  ============
Run               Case        Checks                                       Findings
================  ==========  ===========================================  ============
``workload``      workload    setup over the ring, a start, every beat,    DR-1, DR-9,
                              the largest pass interval printed as         DR-14
                              ``FIGURE pass_cycles`` and held to 82,500
``ring``          none        reset values, setup registers and unused
                              bits, read-only and unknown addresses,
                              back-to-back frames, forwarding of other
                              stations, responses and invalid frames, a
                              random frame stream, command 0, an abort
                              on the idle engine
``capture``       capture     capture through the sample bus with gaps
                              and unbroken stretches of ``smp_valid``,
                              samples before the arm ignored, a second
                              arm restarting the capture, then a search
``core_reset``    edges       a core reset alone mid-pass and while the    DR-2, DR-10
                              list is sent, state 4 and outcome 6 during
                              it, a command in the first cycle after it,
                              the reset swept across a command's
                              handshake, no command run twice, then a
                              full search
``ring_reset``    capture     a ring reset alone mid-capture, mid-search   DR-2
                              and while idle, frames in every ring cycle
                              across it, the first frame after it, the
                              search and its beats unaffected
``abort``         edges       abort during the code stepping, mid-pass     DR-4, DR-11,
                              and in the 1 ms dump, then a clean search    DR-14
                              bit for bit
``backpressure``  edges       beats held while ``res_ready`` is low,       DR-12
                              toggling ready, a start refused with
                              outcome 5 while results wait, an abort
                              while the list is sent
``edges``         edges       the edge case bit for bit                    DR-7
``saturate``      saturate    the saturation case bit for bit
``commands``      edges       every conflict of the interface document,    DR-12, DR-13
                              section 7, invalid Doppler ranges and their
                              order, the setup lock against busy,
                              commands during a core reset
================  ==========  ===========================================  ============

3.2 Assertions
--------------

The following rules hold in every run and are checked by concurrent
assertions.

===============================  ====================================================
Assertion                        Rule
===============================  ====================================================
``a_no_result_in_core_reset``    no ``res_valid`` from the fifth edge of a core reset
``a_result_held``                ``res_data`` held while valid and not ready
``a_result_known``               ``res_valid`` and a valid beat are never unknown
``a_ring_quiet_in_reset``        ``ring_out_valid`` low during a ring reset
``a_ring_known``                 ``ring_out_valid`` and a valid frame are never unknown
``a_ring_latency``               ``ring_out_valid`` follows ``ring_in_valid`` by one cycle
``a_ring_forward``               frames for other stations leave unchanged
``a_ring_response``              frames for station 1 leave as their response
===============================  ====================================================

3.3 Results
-----------

The figures below come from the sign-off command's runs with
``--only lock,design,bench`` and ``--only coverage``. All ten runs also pass in
the four-state simulator named in ``tools/README.rst``.

===============================  ======================================
Figure                           Result
===============================  ======================================
runs passed                      10 of 10
``bench_pass_cycles``            82,266 (limit 82,500)
simulation time, all runs        18.7 s (limit 40 s)
line coverage                    99.9%, 1,047 of 1,048 lines
branch coverage                  98.4%, 542 of 551 branches
===============================  ======================================

The uncovered line is the default arm of the sequencer's outcome decode,
which no command code reaches. The uncovered branches include the combiner
waiting for a grid read grant, a saturation arm of the rounding, a window
count of 0 (256 windows) and a window step that wraps below cell 0.

4. Own Checks
=============

The project's scripts cover the targets below, which the sign-off command
does not measure. Each prints one verdict line with its figure, exits
non-zero on a miss and fails when its input is missing or cannot be read.
The simulator command lines stand in ``tools/checks.mk``, the open-tool ones in
``scripts/checks.mk``, and the floorplan check is ``make flow-check``.

=================  ==============================  =====================================
Check              Script                          Limit
=================  ==============================  =====================================
reset              ``tb/reset_check_tb.sv``        no control output unknown after both
                                                   resets, in a four-state simulation
                                                   of the RTL and of the netlist
scan shift         ``scripts/scan_shift.py``       a random pattern flushed through each
                                                   of the 16 chains, inversions counted
                                                   from the chain order file
SLVT share         ``scripts/vt_share.py``         at most 32% of cells
clock skew         ``scripts/clock_skew.tcl``      60 ps across core flops at SS and FF,
                                                   with the lane skew and the macro
                                                   clock pins reported
stall slack        ``scripts/stall_slack.tcl``     no negative setup or hold slack from
                                                   the stall register or from the
                                                   broadcast registers to the
                                                   accumulators, at SS and FF
floorplan          ``scripts/check_floorplan.py``  utilization, keep-outs, pin edges,
                                                   macro orientation, chains and routing
                                                   layers of the placed design
=================  ==============================  =====================================

Each check was run once on a bad input. The bad inputs in ``tests/faults``
and the failing lines are listed below.

=================  ==========================================  ==========================================
Check              Bad input                                   Verdict
=================  ==========================================  ==========================================
reset              ``reset_res_valid.patch`` (reset of         ``RESET_CHECK FAIL 478 misses in 553
                   ``res_valid`` removed)                      samples``
scan shift         own 16-chain test netlist with two flops    ``SCAN_SHIFT FAIL 133 mismatches in
                   of chain 7 skipped                          4232 bits over 16 chains``
SLVT share         ``slvt_heavy.def``                          ``VT_SHARE FAIL slvt 40.00% of 10 cells``
clock skew         ``skew_lane_clock.tcl`` (four buffers       ``CLOCK_SKEW FAIL SS skew 83.9 ps``
                   before one accumulator's clock pin)
stall slack        the same layout                             ``STALL_SLACK FAIL FF ... broadcast
                                                               hold -3.6 ps``
floorplan          placed layout with the 128x64 macro         exit 1
                   turned to S
=================  ==========================================  ==========================================

The results on the design so far are listed below.

=================  ===========================================  ====================================
Check              Input                                        Result
=================  ===========================================  ====================================
reset              RTL                                          pass, 0 misses in 553 samples
reset              an earlier synthesized netlist               pass, 0 misses in 553 samples
SLVT share         synthesized netlist (74,989 cells)           pass, 8.76%
SLVT share         first placement                              pass, 4.1% (3,037 of 73,424)
stall slack        first placement before repair, ideal         fail, stall setup −279.3 ps at SS
                   clocks
floorplan          first placement                              pass, 9 of 9 items
=================  ===========================================  ====================================

5. Sign-off
===========

Sign-off is the installed ``signoff`` command with ``signoff/amphibole_acq.toml``,
which includes the locked limits. It judges the function (the bench on the
RTL and on the netlists, coverage and mutants), the logic (size,
equivalence, structure and clock-domain crossings), the layout (placement,
macros, power grid, routing, antennas, power and static drop), DRC and LVS,
and timing in both modes at the slow and fast corners with extracted
parasitics, port budgets, clocks, electrical limits and the constraints
themselves. Its checks are not repeated by the project. The block is signed
off when one full run gives ``SIGNOFF PASS`` and the own checks of section 4
pass on the same layout. Until then each miss stands in ``signoff/pending``
with its figure and cause.

The partial runs so far are listed below.

==================================  ======================================  =========
Run                                 Checks                                  Verdict
==================================  ======================================  =========
``--only lock,design,bench``        lock 2 of 2, design 14 of 14, bench     PARTIAL
                                    14 of 14
``--only coverage``                 coverage 3 of 3                         PARTIAL
``--early`` on the synthesized      constrained 19 of 19, exceptions 3 of   PARTIAL
netlist (70,648 cells)              3, sdc 21 of 21
==================================  ======================================  =========

The netlist of 70,648 cells was also proved equal to the RTL by the
equivalence checker.

6. Not Run or Open
==================

The following has not been run, or has run and failed. No figure of the
routed block exists yet.

* Mutants have not been run.
* The bench has not been run on a netlist (gate simulation from random
  starts, which also covers DR-4).
* The present netlist (74,711 cells) has not been proved equal to the RTL,
  and the early sign-off run has not been made on it or on a placed
  database.
* Clock tree, routing, extraction, and timing at SS and FF with the
  built tree have not been run. Hold has been repaired only with ideal
  clocks.
* The static drop has not been estimated at placement or checked by
  sign-off. The mesh widths were scaled from a published figure of the kit,
  not computed for this layout.
* DRC and LVS have not been run.
* Clock skew and the stall slack after the clock tree have not been
  measured. The only stall slack on the real design is a failing figure
  from before repair.
* The scan shift check has not run on the stitched netlist, because the
  stitch script does not yet write the chain order file that the check
  reads.
* The reset check has not run on the final netlist. A chain tail without a
  reset would make ``scan_out`` unknown there.
* Macro timing rests on typical-only SRAM models with a 10% derate, so every
  timing figure that crosses a macro is an estimate.
* Some guards of the command handshake (the core's ring-reset guard, the
  station's wait for a low acknowledge, the copy of the setup only for a
  start) cannot act at these clock ratios, so mutants on them are expected
  to survive.
