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
``spread``      two searches,        eight unsaturated peaks on L5 lanes 24 apart,
                1 × 1 at bin 6 and   whose L1 partners all differ, then in a
                1 × 2 at bins −3     second window eight peaks near bin −3 and one
                and −2               near bin −2 that the second pass writes
                                     straight into the last place of the full
                                     list, over an entry of bin −3
``tuning``      two searches of      window at cell 20,268 (start phase 1 sample),
                1 × 1, bins +10      so that the search of bin +10 waits for its
                and −10              frequency words and that of bin −10 for its
                                     code generators, peaks near both ends of the
                                     Doppler range
==============  ===================  ==============================================

A case folder holds ``setup.hex`` (the ``CODE``, ``WINDOW``, ``DOPPLER`` and
``DETECT`` values), ``expected.hex`` (eight beats), ``info.txt`` and either the
ten snapshot files or ``samples.hex``. The ``tuning`` case also holds
``setup_reference.hex`` and ``expected_reference.hex`` for its second search
on the same snapshot, and the ``spread`` case ``setup_second.hex`` and
``expected_second.hex``. For every pass ``info.txt`` lists the lanes
detected, those that entered the peak list and the place of the list that
each was written to. The snapshot models of ``models/`` preload themselves
from the folder that ``+snapshot`` names, 16 clock edges after time zero.
Before the synchronized reset acts, the capture's registers can start at
values that write one snapshot word, which in the gate-level runs from
random starts replaced preloaded samples (run record 12). Every case is written at
``LANES`` = 192, and the model was also run at 64, 190, 196 and 224 against
the RTL during its development.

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
``ring``          none        reset values with ``ID`` and ``REV`` read    DR-21,
                              after reset against the run's ``+id`` and    DR-22
                              ``+rev``, setup registers and unused
                              bits, read-only and unknown addresses, a
                              write to ``REV`` refused with write status
                              3 and its value kept, back-to-back frames,
                              forwarding of other stations, responses
                              and invalid frames, a random frame stream,
                              command 0, an abort on the idle engine
``capture``       capture     capture through the sample bus with gaps
                              and unbroken stretches of ``smp_valid``,
                              samples before the arm ignored, a second
                              arm restarting the capture, then a search
``core_reset``    edges       a core reset alone mid-pass and while the    DR-2, DR-10,
                              list is sent, ``res_valid`` low from the     DR-23, DR-26
                              fourth ``clk_core`` edge of the reset,
                              ``STATUS`` in every ring cycle of that
                              reset with ``snapshot``, ``passes`` and
                              ``outcome`` held while ``state`` reads 4,
                              state 4 and outcome 6 from the third
                              ``clk_ring`` edge after the core's flag and
                              not on the second, a command in the first
                              cycle after it, the reset swept across a
                              command's handshake, no command run twice,
                              then a full search
``ring_reset``    capture     a ring reset alone mid-capture, mid-search   DR-2, DR-25
                              and while idle, frames in every ring cycle
                              across it, the first frame after it, the
                              search and its beats unaffected, and a
                              start whose request the reset cuts to one
                              ring cycle, which must run on its own
                              setup and send its eight beats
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
``spread``        spread      eight unsaturated peaks on lanes 24 apart,   DR-20
                              bit for bit, so that a lane accumulator
                              taking its neighbour's sum is seen, then
                              the second search of the case bit for bit,
                              whose last beat was written straight into
                              the last place of the list
``tuning``        tuning      the searches of bins +10 and −10 bit for     DR-18
                              bit, each started from the same handshake
                              phase with the ring clock at one sixth of
                              the core clock, and the difference of their
                              first beats held to the start timing of the
                              specification, section 4.4
================  ==========  ===========================================  ============

3.2 Assertions
--------------

The following rules hold in every run and are checked by concurrent
assertions.

===============================  ====================================================
Assertion                        Rule
===============================  ====================================================
``a_no_result_in_core_reset``    no ``res_valid`` from the fourth edge of a core reset
``a_result_held``                ``res_data`` held while valid and not ready
``a_result_known``               ``res_valid`` and a valid beat are never unknown
``a_ring_quiet_in_reset``        ``ring_out_valid`` low during a ring reset
``a_ring_known``                 ``ring_out_valid`` and a valid frame are never unknown
``a_ring_latency``               ``ring_out_valid`` follows ``ring_in_valid`` by one cycle
``a_ring_forward``               frames for other stations leave unchanged
``a_ring_response``              frames for station 1 leave as their response
===============================  ====================================================

3.3 Row Origin Proof
--------------------

One property of the back end is proved rather than simulated, because no
input sequence brings a change of it to a port. The combiner takes the
origin cell of a row from the pending pass when the row starts, and the CFAR
takes it from the combiner when the row is handed over. A combiner that took
the origin in every cycle instead (mutant 100 of the sign-off draw) would
differ only if a pass ended during a row. The sequencer hands a pass over
only when the back end has been idle for a cycle, so that cannot happen.

``tb/row_origin_check.sv`` states this in seven assertions: the hand-off
interlock, the origin held through the row, and the same origin at every
hand-over for the design and for that combiner, whose two origin registers
are modelled beside the design. The CFAR reads its origin only while it
scans a row that it has taken, so the same origin at every hand-over means
the same beats at the ports. ``tb/row_origin.sby`` proves the assertions by
induction of depth 3, which holds at every depth, from the first cycle after
a reset of the sequencer and the back end. The registers of the ring clock
domain, the gated registers, the clock gate latches and the SRAM outputs
take free values, which covers every sequence that they can produce. The
proof runs from ``tb/`` as ``sby -f -d DIR row_origin.sby`` and takes about
10 seconds. With the hand-off's wait for an idle back end removed
(``tests/faults/handoff_busy_back_end.patch``), its induction step fails on
the interlock assertion. A sequential equivalence check of the mutated RTL
against the RTL from reset gave no answer in two attempts of about 20 minutes
each, so the proof stands in its place.

3.4 Clearing Dump
-----------------

The top-level runs use ``LANES`` 192 only. ``tb/clear_dump_tb.sv`` drives
the sequencer alone at a ``LANES`` set at elaboration, starts a search,
aborts a capture and a search, and counts the cycles of each clearing dump
against max(``LANES``, half the L1 line rounded up), computed in the bench
from the specification, section 4.4. ``make clear-dump-check`` runs it at
64, 66, 70, 128, 190, 191, 192, 193, 195, 196, 197, 199, 200, 220 and 224,
which covers every residue of ``LANES`` modulo 10 (DR-24).

3.5 Results
-----------

The figures below come from the clean sign-off run F11 on the final layout
E17 of release 1.1 (table of runs, record 12), whose ``bench`` check ran
every run on the RTL and whose ``gatesim`` check ran them on both netlists
from four starts.

===============================  ======================================
Figure                           Result
===============================  ======================================
runs passed on the RTL           12 of 12
runs passed on the netlists      24 of 24
``bench_pass_cycles``            82,266 (limit 82,500)
line coverage                    100% (1,059 of 1,059)
branch coverage                  99.1% (555 of 560)
mutants                          30 of 30 caught, 19 of 20 in control
===============================  ======================================

One coverage point is left out by the sign-off configuration, the default
arm of the sequencer's command decode, because the handshake raises
``cmd_valid`` only for a nonzero command code. The branches left uncovered
are the combiner waiting for a grid read grant or for the row buffer, and a
window step that wraps below cell 0.

On the revision 1.2 RTL and its layout E18, run F13 (run record 14) gave
the same figures: 12 of 12 runs on the RTL, 24 of 24 on the netlists,
82,266 cycles, the same coverage, and mutants 30 of 30 and 19 of 20 with
mutant 100 again the survivor.

Two runs were strengthened after run F7 for the mutants that it left. Mutant
28 starts the tuning of the frequency words two cycles late, and fails the
``tuning`` run with ``BENCH FAIL tuning: tuned search: first beat 17 cycles
after the reference search's, expected 15`` (DR-18). The result slice of the
peak list (DR-16) brought mutant 108, which turns off the write of a new
detection's Doppler bin into the last place of the list. It fails the second
search of the ``spread`` run with ``BENCH FAIL spread: spread, second
search: beat 7 is 9d003f380000ef22, expected 9e003f380000ef22``, where the
last beat carries bin −3 instead of −2 with the right cell and energy
(DR-20). Mutant 100 is the one survivor, and section 3.3 shows that it
changes no port.

3.6 Macro Clock Gates
---------------------

Each macro's clock gate samples the macro's own enable (design review
DR-27). The locked bench checks the gates through the function: every run
reads the snapshot, the grid and the CFAR row buffers, so a gate closed in
an access cycle loses a write or a read and changes the beats. The two
faults above show it for a gate one cycle late (snapshot) and for a gate
closed in writes (CFAR row buffers). The snapshot models load their
preload only after 16 edges of their own clock, so a gate closed through
the reset fails every run that reads a snapshot.

The locked bench cannot see a gate that is open too often, nor one that
clocks its macro at the wrong edge of ``clk`` while the data still lines
up: the mutant draw left two such survivors (section 3.7). A unit bench,
``tb/macro_gate_tb.sv`` (``make macro-gate-check``), drives the four SRAM
wrappers with random enables, writes, ``clock_hold`` and ``scan_en`` over
4,000 cycles and checks every macro clock edge: one at each rising edge of
``clk`` before which the enable, ``clock_hold`` or ``scan_en`` was high,
none at any other edge or time, and each read against the word last
written there. It passed with about 1,100 macro edges per wrapper and
1,515 reads checked. It fails on each of the two survivors, planted as the
faults ``macro_clock_hold_inverted`` (``macro edge 1, expected 0``) and
``macro_gate_clock_inverted`` (``macro clock rose at 0.680 ns, not at a
rising edge of clk``), and sign-off's ``faults`` check passed 16 of 16 with
them.

Left out: the unit bench uses the cells' zero-delay models, so the gate's
timing rests on sign-off's timing alone; the locked bench has no fault in
the grid macros' gates, though the unit bench covers all four wrappers;
and the scan shift check does not shift through the macros, which hold no
scan cells.

3.7 Register Group Gates
------------------------

Register groups of 8 bits or more that take a new value in fewer than a
quarter of the cycles are clocked through a gate of their own in their unit
(design review DR-31). A group is the registers of one ``always_ff`` block
with one load condition. The gate's enable is that load condition, with the
reset included where the group is reset, and the block keeps its own
conditions. Every register therefore holds the same value as it would
without the gate, in every cycle. The test enable is ``scan_en``, which now
also reaches the sequencer, both code generators, the ring station and the
handshake.

Each load share was judged from the RTL first and then counted in the
``workload`` run, over 341,978 ``clk_core`` cycles and 57,965 ``clk_ring``
cycles, with a counter bound to every gate outside the repository. The
counts include the reset cycles at the start of the run. The 19 gates hold
501 register bits, as listed in the following table. In release 1.2 the
sequencer's first gate also held ``setup_shift`` and ``setup_k`` (60 bits,
513 in all). Release 1.3 loads these in the combiner and the CFAR, under
the same start with a plain load enable (design review, DR-34).

=========  ==================================  ====  ==================================  ===============  ===================
Unit       Registers                           Bits  Load condition                      Load share       Judged from
=========  ==================================  ====  ==================================  ===============  ===================
sequencer  ``code_setup``, ``first_cell``,     48    ``start_accept``                    1 cycle          RTL, once a search
           ``first_bin``, ``last_bin``
sequencer  ``bin``, ``windows_left``,          15    reset, ``start_accept``, or         0.022%           RTL, once a pass
           ``parity``                                ``handoff`` before the last pass
sequencer  ``cell0``                           15    setup step 0, or ``handoff`` with   0.001%           RTL, once a window
                                                     ``change_window``
sequencer  ``phase_span``                      17    setup step 1                        1 cycle          RTL, once a search
sequencer  ``code_start_phase``                16    setup step 2                        1 cycle          RTL, once a search
sequencer  ``frequency_l1``,                   77    reset, ``tune_begin`` or            0.040%           RTL, up to 21
           ``frequency_l5``, ``tune_bin``,           ``tune_step``                                        cycles a pass
           ``tune_rest``
sequencer  ``pass_bin``, ``pass_cell0``,       22    ``handoff``                         0.001%           RTL, once a pass
           ``pass_bank``, ``pass_last``
sequencer  ``passes``                          16    reset, ``start_accept`` or          0.022%           RTL, once a pass
                                                     ``handoff``
handshake  ``setup_code`` and the held         68    ``setup_taken``                     1 cycle          RTL, once a start
           window, Doppler and detection
           fields
handshake  ``held_state``, ``held_snapshot``,  20    ``step`` at ``STEP_SAMPLE``         2.118%           measured
           ``held_passes``
station    ``ring_code`` and the window,       68    ring reset or ``setup_write``       0.028% of ring   RTL, once a setup
           Doppler and detection fields                                                  cycles           write
station    ``status_state``,                   20    ring reset or ``answer_arrives``    12.516% of ring  measured
           ``status_snapshot``,                                                          cycles
           ``status_passes``
code L1    ``remaining``, ``seeking``,         18    reset, ``load`` or ``seeking``      0.230%           RTL, once a search
           ``ready``
code L5    ``remaining``, ``seeking``,         18    reset, ``load`` or ``seeking``      2.107%           RTL, once a search
           ``ready``
combiner   ``cell_index``, ``phase``,          17    ``start``, or the last tuple in     0.226%           RTL, once a cell
           ``partner``                               ``ROTATE``
combiner   ``written``                         8     reset, abort, ``start`` or          0.246%           RTL, once a cell
                                                     ``row_write``
CFAR       ``step``, ``slot``                  13    ``accept`` or state ``SCAN``        1.183%           measured
peak list  ``entry_valid``                     8     clear, ``insert`` or ``pop``        0.026%           RTL, per detection
capture    ``taken``                           17    reset, restart, a nonzero count     0.020%           RTL, once a capture
                                                     while closed, or ``accept``
=========  ==================================  ====  ==================================  ===============  ===================

The capture count is cleared in every cycle in which the capture is closed,
so its gate opens for that clear only while the count is nonzero. Loading
zero into a zero count changes nothing, so the function is the same. The
station runs a handshake round about every eight ring cycles even without
a command, and takes a status snapshot at each answer, which gives its
status group the highest share.

The groups below were left without a gate, each for the reason given.

==========================================  ====  ==============================================
Group                                       Bits  Reason
==========================================  ====  ==============================================
combiner ``pending_*`` and ``row_done_*``,  66    The row origin proof (section 3.3) takes gated
CFAR ``bank``, ``bin``, ``cell0``,                registers as free values, so the origin
``last``                                          registers and their groups stay on the clock.
code L1 ``g1``, ``g2``, code L5 ``xa``,     60    They drive the code line, whose nets the
``xb``, ``chip``                                  architecture fixes. The L5 group also loads in
                                                  a quarter of the streaming cycles.
sequencer ``read_address``, ``feed_count``  28    Loaded in every cycle or every streaming cycle.
capture ``write_address``, ``port_data``    19    Loaded in every cycle.
CFAR ``tag_index``, ``tag_slot``            22    Pipeline registers loaded in every cycle.
wipe-off ``phase``                          64    Loaded with every valid sample.
station ``ring_out_frame``                  48    Loaded in every ring cycle.
stall, dump counters, broadcast copies      --    Fixed by the architecture.
synchronizer stages                         --    Never gated.
==========================================  ====  ==============================================

The gated RTL passes the locked bench (16 of 16 runs, ``bench_pass_cycles``
82,266), the reset check (0 misses in 553 samples), the clearing dump check
at every size and the row origin proof. The synthesized netlist is proved
equal to the RTL before the gates (``make equivalence-previous`` with
``PREVIOUS_COMMIT`` at 36c62e9) and to its own RTL. With the station's setup
gate opened on ``setup_write`` alone (``tests/faults/ring_setup_gate_no_reset.patch``),
the ``ring`` run fails with ``BENCH FAIL ring: reset values: read of 0x04
gives 0000xx0x, expected 0000400a``. With the reset left out of the
sequencer's ``passes`` gate, the equivalence with the ungated RTL ended
without an answer (exit 2), which fails that check but gives no
counterexample.

Coverage on the gated RTL is 100% of lines and 96.9% of branches, against
99.1% before. The drop is the hold arm of each gated block that keeps its
conditions (twelve arms, such as ``else if (tune_step)``), which is no
longer reached because the gate is closed whenever no condition holds. The
mutant draw on the gated RTL caught 28 of 30 and 19 of 20 in control logic.
Besides mutant 100, the survivors are an inverted ``clock_hold`` term and an
inverted clock pin, both in the macro clock gates of section 3.6, and the
unit bench of that section catches both.

Left out: the enables' setup at the gates and the hold margin that a gate's
clock delay takes from ungated registers were checked only by the synthesis
estimate (1 ps of spare time against 3 ps before), not on a layout. The
crossing check, which reads the final netlist, was not run, so the gated
source and destination registers of the two held-data crossings are not yet
checked by it. No power was measured on the gated design.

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
row origin         ``tb/row_origin.sby``           the induction proof of section 3.3
clearing dump      ``tb/clear_dump_tb.sv``         every clearing dump of the sequencer
                                                   as long as the specification gives,
                                                   at 15 sizes (section 3.4)
macro gates        ``tb/macro_gate_tb.sv``         a macro clock edge exactly at the
                                                   rising edges of ``clk`` that follow an
                                                   open enable, ``clock_hold`` or
                                                   ``scan_en`` (section 3.6)
router markers     ``scripts/ci_flow_check.py``    no marker of the stock or the ECO
                                                   route that ``signoff/pending`` does
                                                   not list
abstract           ``flow/abstract_check.py``      outline, notch, obstructions and the
                                                   210 pins of the LEF abstract read
                                                   back against the DEF and pin order
timing models      ``flow/model_check.py``         setup and hold of each Liberty model
                                                   at 13 ports within 3 ps of the block
spare              ``scripts/check_spares.py``     the spare pool against the plan of
                                                   the flow settings, spare inputs on
                                                   the cluster's tie-low net, outputs
                                                   open and flops on register leaves,
                                                   every logic cell within 25 µm of a
                                                   cluster, and ``REV`` decoded from
                                                   its tie pairs equal to the RTL's
                                                   revision
=================  ==============================  =====================================

The spare check is ``make spare-check``, on the DEF that ``FINAL_DEF``
names, and ``make signoff`` runs it on the final layout.

``make worst-paths`` lists the ten worst setup and hold paths of each mode
and corner with their class (run record 09). It is a report and fails only
where a session gives no result.

Each check was run once on a bad input. The bad inputs in ``tests/faults``
and the failing lines are listed below.

====================  ==========================================  ==========================================
Check                 Bad input                                   Verdict
====================  ==========================================  ==========================================
reset                 ``reset_res_valid.patch`` (reset of the     ``RESET_CHECK FAIL 65 misses in 553
                      result slice's valid register removed)      samples``
scan shift            own 16-chain test netlist with two flops    ``SCAN_SHIFT FAIL 133 mismatches in
                      of chain 7 skipped                          4232 bits over 16 chains``
SLVT share            ``slvt_heavy.def``                          ``VT_SHARE FAIL slvt 40.00% of 10 cells``
clock skew            ``skew_lane_clock.tcl`` (four buffers       ``CLOCK_SKEW FAIL SS skew 83.9 ps``
                      before one accumulator's clock pin)
stall slack           the same layout                             ``STALL_SLACK FAIL FF ... broadcast
                                                                  hold -3.6 ps``
floorplan             placed layout with the 128x64 macro         exit 1
                      turned to S
row origin            ``handoff_busy_back_end.patch`` (the        ``ROW_ORIGIN FAIL no proof``, the
                      hand-off's wait for an idle back end        induction step fails on the interlock
                      removed)                                    assertion
clearing dump         ``clear_dump_abort_lanes.patch`` (the       ``CLEAR_DUMP FAIL at LANES 66 70 128
                      sequencer of release 1.1)                   190 196 197 199 200 220``
speed grades          ``grade_shift_mode_base.patch`` (the fast   ``GRADE_CHECK FAIL 1 faults, first:
                      grade's configuration times its shift       signoff/amphibole_acq_fast.toml mode
                      mode at the base grade)                     shift sets ACQ_GRADE base, expected
                                                                  fast``
``ring`` run          ``rev_reads_1_2.patch`` (``REV`` 1.2 in     ``read of 0x07 gives 00000102,
                      the RTL)                                    expected 00000103``
``ring`` run          ``rev_expects_1_2.patch`` (the run          ``read of 0x07 gives 00000103,
                      expects 1.2)                                expected 00000102``
``ring`` run          ``rev_not_given.patch`` (no ``+rev``)       ``no +rev=HEX plusarg, so the
                                                                  expected REV is unknown``
``core_reset`` run    ``core_reset_result_late.patch`` (the       ``res_valid still high after clk_core
                      back end's reset registered twice)          edge 4 of the reset (low from edge 5)``
``core_reset`` run    ``core_reset_flag_late.patch`` (the         ``STATUS 00000000 read on ring edge 3
                      core's flag set one edge late)              after the flag, expected state 4``
``core_reset`` run    ``status_cleared_in_reset.patch`` (the      ``STATUS 00000014 in state 4 gives
                      station clears ``snapshot`` and             snapshot 0 and passes 0, expected
                      ``passes`` in a core reset)                 snapshot 0 and passes 1 from before
                                                                  the reset``
``capture`` run       ``macro_gate_late.patch`` (the snapshot     ``capture search: beat 0 is
                      macros' clock gates sample the enable one   0000000000000000, expected
                      cycle late)                                 83002d3c00c17357``
``edges`` run         ``macro_gate_write_closed.patch`` (the      ``edges: beat 0 is 0000000000000000,
                      CFAR row buffers' gates closed in writes)   expected 9c00002300004807``
``ring_reset`` run    ``start_setup_late.patch`` (the setup       ``first beat 84002d3c009b40c5 is in bin
                      of a start copied one step later)           4, so the start ran on the previous
                                                                  setup``
router markers        the router reports of layout E8 with no     ``FLOW_CHECK FAIL 4 failed ...
                      pending row                                 router violations 664``
abstract              the abstract with M5 obstructed over the    ``ABSTRACT FAIL 2 differences, first:
                      whole bounding box                          obstructions on M5 cover 79753.1 um2``
timing models         the models of E8 written without wires      ``MODEL FAIL 50 of 52 slacks``
spare                 the DEF of the metal-only rehearsal, with   ``SPARE_CHECK FAIL 2 passed, 2 failed``,
                      bit 1 of ``REV`` flipped so that it reads   wiring with 2 pins off plan, and
                      1.3 against the RTL's 1.1, and a spare      ``REV`` read as 0x0103 against 0x0101
                      buffer wired in
====================  ==========================================  ==========================================

The reset, row origin, clearing dump, grade and bench-run faults are also
planted by sign-off's ``faults`` check in every full run, each with one run
of the bench or the check (``make bench-run`` runs one line of the design
description). The ``start_setup_late`` fault breaks every start, not only
one cut short by a ring reset, because the copy cannot move later without
also coming after the sequencer's read of the setup. No fault was found
that fails only under a one-cycle request, so the ``ring_reset`` case is
shown to catch a start on the previous setup, but not that it is the only
run to do so. The ``core_reset`` run's ``STATUS`` check rests on ``passes``
alone, 1 before the reset, because the run makes no capture and
``snapshot`` is 0 throughout, so a station that cleared only ``snapshot``
would pass it. The other faults were run once by hand (run records 08, 10
and 13).

The results on the final layout of release 1.1, E17, in the clean run F11
are listed below. The timing checks read the parasitics that sign-off
extracted in that run.

=================  ===========================================  ====================================
Check              Input                                        Result
=================  ===========================================  ====================================
reset              RTL                                          pass, 0 misses in 553 samples
reset              final netlist                                pass, 0 misses in 553 samples
scan shift         final netlist, chain order of the stitch     pass, 0 mismatches in 4,951 bits
                                                                over 16 chains of 15,113 flops
SLVT share         final layout (84,227 cells)                  pass, 8.71%
clock skew         final layout, SS                             pass, 43.4 ps, lane skew 24.7 ps
clock skew         final layout, FF                             pass, 30.0 ps, lane skew 14.2 ps
stall slack        final layout, SS                             pass, stall setup +104.9 ps and
                                                                hold +32.7 ps, broadcast setup
                                                                +93.0 ps and hold +28.9 ps
stall slack        final layout, FF                             pass, stall setup +325.9 ps and
                                                                hold +15.4 ps, broadcast setup
                                                                +343.9 ps and hold +13.4 ps
floorplan          placed layout of E17                         pass, 9 of 9 items, 65.8%
                                                                utilization
spare pool         final layout                                 pass, 43 clusters with 1,290 spare
                                                                cells and 86 tie cells as planned,
                                                                no pin off plan, farthest logic
                                                                cell 21.1 µm, ``REV`` 0x0101 from
                                                                its tie pairs
row origin         RTL                                          pass, induction of depth 3
router markers     stock and ECO routes of E17                  0 and 0
abstract           LEF abstract of E17                          pass, 210 pins, notch clear
timing models      Liberty models of E17, SS and FF             pass, 52 slacks within 3 ps, the
                                                                largest 3.0 ps at ``res_data[63]``
=================  ===========================================  ====================================

Release 1.0 gave the same verdicts on E13 in run F10 (run record 11), with
clock skew of 38.4 and 39.3 ps and the models within 1.0 ps. The spare
check came with release 1.1, and E13 holds no spare cells.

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

The full runs are listed below. Run records 06, 07, 08, 11 and 12 give
their checks one by one, and ``runs/signoff.csv`` holds the figures of the
last run.

=====  ==========  ==========================================  ===============
Run    Layout      Failed checks                               Verdict
=====  ==========  ==========================================  ===============
F1     R2          ``structure`` and ``crossings``, both on    SIGNOFF FAIL
                   entries of the configuration
F7     E8          none                                        SIGNOFF PASS
F8     E9          ``routing``, five wires within 0.061 µm     SIGNOFF FAIL
                   of the notch edge
F9     E13         none, in a clean ``make signoff`` at        SIGNOFF PASS
                   commit 85e2554
F10    E13         none, in a clean ``make signoff`` at        SIGNOFF PASS
                   commit 3c7c757
F11    E17         none, in a clean ``make signoff`` at        SIGNOFF PASS
                   commit 6c7e470
=====  ==========  ==========================================  ===============

Run F2 was cut off by a restart of the build machine, and runs F3 to F6
were stopped once their layouts had failed a check (record 07). Run F9 was
the clean run before the ``spread`` run's second search, and its hand-off
and worst path steps were stopped by hand. F10 is the sign-off of release
1.0 and F11 that of release 1.1. Before F11, partial runs on the 1.1 trial
layouts found the gate-level failures from random starts and the port skew
of record 12.

6. Not Run or Open
==================

The following is open, weak or estimated.

* Sign-off's DRC check runs the kit's deck on 162 of the die's 810 windows.
  The other windows are not checked by it. In F11 it left 90,310 markers in
  14 rules that stock blocks break too unjudged, most of them in the via
  arrays of the supply grid.
* One set of RC rules serves every corner, because the kit has one, so the
  slow and fast SPEF are the same file, and hold at FF and setup at SS rest
  on the same wires.
* Every timing figure that crosses an SRAM rests on typical-only macro views
  with a 10% derate, and power and static drop rest on the macro power that
  the specification gives, so those figures are estimates.
* Setup at SS holds with +17.1 ps at the fast grade in F21 (release 1.3),
  on a write into a CFAR macro, and with +85.0 ps at the base grade. Hold
  at FF holds with +8.9 ps, where the ECO stage's hold repair stops (run
  records 09, 12, 17 and 19). The revision flip build E47 holds +7.8 ps of
  hold.
* The bounds of the interface, sections 5.1 and 5.3 (a snapshot at most 12
  ``clk_ring`` cycles old, an answer within 16), and the cycles of a
  command dropped by a core reset (section 8.1) are read from the RTL. No
  bench run checks them.
* Mutant 100 of the sign-off draw still counts as a survivor in sign-off,
  because no input sequence brings its change to a port. The row origin
  proof (section 3.3) shows this by induction, with the ring clock domain,
  the gated registers and the SRAM outputs taken as free values. The step
  from the same origin at every hand-over to the same ports is an argument
  and not part of the proof. The proof runs in ``make signoff``, not in
  ``make ci``.
* The ``tuning`` run checks the start timing with the ring clock locked to
  the core clock at one sixth of its rate. Other clock ratios are covered
  by the other runs for the results, not for the start timing.
* Some guards of the command handshake (the core's ring-reset guard, the
  station's wait for a low acknowledge, the copy of the setup only for a
  start) cannot act at these clock ratios.
* The final layout of release 1.0, E13, holds 83,511 cells, 4.4% over the
  estimate of 80,000, that of release 1.1, E17 in run F11, holds 84,227
  with its spare cells, and that of release 1.2, E35 in run F20, holds
  86,018. ``LANES`` stays at 192.
* Before the synchronized core reset acts, about three cycles after
  power-up, the capture can write one word of the snapshot. The snapshot's
  content is undefined after power-up until a capture writes it (interface,
  section 6.2), so that word changes nothing that the interface gives, and
  the gate-level runs load their preloaded snapshot after it.
* No LVS deck exists for the kit. Sign-off traces the GDS's metal and vias to
  the cells' pins and extracts no device, and the SRAMs are black boxes.
* The metal-only rehearsal (run records 13 and 17) runs sign-off's
  ``frozen`` and ``routing`` checks on the changed layout, not the full
  sign-off.
* The lane upper-bit gates of design review DR-30 are not in release 1.2.
  Their proof and faults stay with the trial (tag ``lane-gates-trial``),
  and the release has no test of them.
* The macros' clocks arrive 8.5 to 47.2 ps after the mean register arrival
  at SS in F20 (design review DR-33). Their read setup and write hold rest
  on sign-off's timing, and no bench run with delays checks them.
* The block's worst VDD point in F20 is a pair of macro clock feed buffers
  that legalization set side by side (1.74%, under the 2.0% target).
* The register group gates were judged by the workload run for their load
  share. A gate that opens more often than needed costs power only, and no
  test measures how often each gate opens.
