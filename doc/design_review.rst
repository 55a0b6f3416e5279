..
   ============================================================================
   design_review.rst
   Findings of the plan reviews and their fixes
   ============================================================================

=============================
Amphibole-ACQ: Design Review
=============================

1. Review of the Plan
=====================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a failing case.
The plan was fixed as stated, and the last column names the test or run that
covers the case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Lanes add and the code line shifts in the fill and turnaround cycles
       between passes, so bin b+1 is searched about three cells away from
       bin b and every sum carries stale products.
     - high
     - The broadcast registers carry a valid bit and a window-shift bit.
       Lanes add and the code line shifts only on valid, and the
       window-change refill shifts only under the window-shift bit
       (specification, section 4.2).
     - ``workload`` run over consecutive bins and a window change, bit for
       bit against the model
   * - DR-2
     - With toggle synchronizers, a ring reset alone creates a command, and
       a core reset alone replays or loses a start.
     - high
     - Four-phase level request and acknowledge. Each reset returns only its
       own side to idle, the core ignores requests under a synchronized
       ring-reset flag, and the station refuses commands under a
       synchronized core-reset flag (interface, section 8).
     - ``core_reset`` and ``ring_reset`` runs, each reset alone in mid-search
       and mid-capture, with a command in the first cycle after it
   * - DR-3
     - The stall tree was given 500 ps, but the cycle leaves about 415 ps,
       and code generators in the north-west leg put stalled registers
       300 to 365 µm from the stall register.
     - high
     - The tree is budgeted at 380 ps, every stalled register lies within
       about 180 µm of the stall register at the lane array's centroid, the
       code generators sit at the chain head, and the trunk is placed by
       script.
     - routed timing at SS of every path from the stall register, and the
       stall slack report from the signed-off database
   * - DR-4
     - An abort 20,000 cycles into a pass, followed by a new search, adds the
       old partial sums to the first millisecond of the new one.
     - medium to high
     - A clearing dump (stall for ``LANES`` cycles, grid writes off) at every
       search start and at the end of every abort (specification,
       section 4.4).
     - ``abort`` run, abort mid-pass and mid-dump followed by a new search,
       bit for bit, and gate simulation from random starts
   * - DR-5
     - The lanes draw about 2.9 W/mm². Scaled from a mesh fed at single
       points 50 µm apart, the drop is about 4.9%, over the 3% limit.
     - medium to high
     - Feeds are modelled as bump footprints along the M9 straps, the strap
       width and pitch are set from a workload power estimate before
       placement, and the lanes are held near 0.5 density.
     - IR estimate at placement and the sign-off ``ir`` check on the routed
       layout
   * - DR-6
     - The accumulate budget left out the broadcast fan-out (about 45 ps) and
       the code multiply (about 40 ps), so the lane path missed by about
       62 ps.
     - medium
     - The add and select get at most 420 ps from the broadcast register,
       with a parallel-prefix adder and without the stock ripple adder map.
     - placed timing at SS with the worst lane path in its run record
   * - DR-7
     - round(k/10) in the model rounds ties to even while hardware rounds
       half up, so the partners of lanes 5, 25, ... 185 differ.
     - medium
     - Integer forms only: partner ⌊(k + 5)/10⌋ and L1 lanes
       ⌊(LANES + 4)/10⌋ + 1.
     - ``edges`` run with a correlation peak on a tie lane (k = 10m + 5)
   * - DR-8
     - 212 lanes at 205 cells plus 14,000 is 57,460 cells, not 80,000, and
       the outline gave 59.6% utilization, not 63%.
     - medium
     - Lanes at about 250 cells, hold buffers at the macro inputs and tree
       and repair cells counted. The die is about 311 x 265 µm with a
       124 x 93 µm notch, resized from the first synthesis.
     - first synthesis count in the run records, and the utilization
       script on the notched core at RTL freeze
   * - DR-9
     - 500 Hz × 2³² / 40.92 MHz is 52,480.05, so the Doppler step is
       52,480, not 52,479.
     - low
     - 52,480, given once in the specification, section 3.3.
     - ``workload`` run at nonzero bins, bit for bit against the model

Two objections were not accepted. The sign-off command reads every
``FIGURE name value`` line of the bench, so ``FIGURE pass_cycles`` gives the
figure that the throughput goal bounds. ``LANES`` is set from the first
synthesis count within its accepted range, as the requirements ask, rather
than kept at 192 by default.

2. Second Review
================

A second reading of the plan and the requirements gave four more cases. Each
was settled in the interface document before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-10
     - A core reset that lands between the core's acknowledge and the
       station seeing it clears the acknowledge. The station keeps its
       request high, and the idle core runs the command a second time once
       the reset ends.
     - high
     - After a core reset the core keeps its reset flag set and takes no
       request until it sees the synchronized request low. On seeing the
       flag the station drops the command and reports it as ended by reset
       (interface, section 8.1).
     - ``core_reset`` run with the reset placed a few nanoseconds after a
       start, over several offsets
   * - DR-11
     - The code line moves only on valid samples and at window changes, so
       the first pass of a search correlates its first 2k samples of lane k
       against the previous search's code.
     - medium
     - The clearing dump at a search start also fills both code lines with
       2 × ``LANES`` fresh samples, after the generators are stepped to the
       matching earlier phase (specification, section 4.4).
     - ``edges`` and ``spread`` runs (the first search after power-up) and
       the ``core_reset`` run (a search after a reset mid-pass), each of
       which failed with the refill removed from a copy of the RTL, while
       the ``abort`` run did not
   * - DR-12
     - A start written while results are unread could hold the handshake
       until the list drains, so setup writes and aborts are locked out.
     - medium
     - Every command is acknowledged promptly. A start while results wait is
       refused with its own outcome, and a command while another is in
       flight is refused with another (interface, sections 4.3 and 7).
     - ``backpressure`` and ``commands`` runs
   * - DR-13
     - A status read one frame after a start returns the snapshot from
       before the start, which says that the previous search is done.
     - medium
     - From the cycle in which a command is taken until that command's own
       snapshot arrives, ``state`` reads busy (interface, section 5.3).
     - ``commands`` run

3. Changes After the Reviews
============================

Four changes to the plan were made after the reviews: one to the lane, one
to the floorplan, one to the result stream and one to the notch pins. Each
is listed with the case that led to it or the hazard it carries. None has
been through a review of its own.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Change and hazard
     - Severity
     - Handling
     - Covered by
   * - DR-14
     - Each lane adds the product plus 9 and starts from −368,280, so that
       the upper accumulator bits only increment (specification, section
       4.3). The result is exact only if every millisecond adds exactly
       40,920 terms, so a lane that missed or repeated a valid cycle, or an
       abort that left a partial sum, would be off by a multiple of 9.
     - medium
     - Lanes add only on the broadcast valid bit, and every abort and
       search start ends with a clearing dump that reloads the start value.
     - ``workload`` and ``abort`` runs, bit for bit against the model
   * - DR-15
     - The plan turns the last snapshot column east toward the lanes. With
       the reader word registers beside the lanes, 3,199 nets had to pass
       the notch corner against 1,773 tracks, and global routing failed.
     - high
     - The last column faces west into a channel of its own, and the
       readers' word registers, bank select and the capture's write
       registers sit in a 20 µm strip along the snapshot array's north edge,
       so only 4-bit samples cross to the lanes (specification, section 6.2).
     - global route G3 with 1,152 tracks of overflow, all with free tracks
       beside them, and the routed layouts R2 and E2
   * - DR-16
     - In run F7 the worst setup path at SS ran from the input ``res_ready``
       (305 ps budget) through the beat-accepted term of the peak list into
       the enable of the list's clock gate, with +7.3 ps of slack, and the
       next ones through the list's shift selects into the entry registers
       (+13 to +15 ps). The gate's clock arrives 142 ps before the mean
       register arrival that the port budget counts from.
     - medium
     - A one-entry skid slice between the peak list and the ports. The list
       pops its head whenever the skid register is empty, and ``res_ready``
       reaches only the slice's valid registers and the load select of its
       output word. One beat a cycle is kept (specification, section 3.8,
       and interface, section 3).
     - ``backpressure``, ``core_reset`` and ``workload`` runs, and the
       worst paths of the final layout (run record 09)
   * - DR-17
     - The database stands for the notch with one obstruction over it, and
       the 166 pins on the notch edges end on it, so the router reported
       332 markers on every layout. Pockets cut in front of the pins let the
       router end other wires 0.061 µm from the notch edge, which sign-off,
       reading the notch as one obstruction, failed (run F8).
     - medium
     - Before detailed routing the notch obstruction on M4 and M5 gets a
       pocket in front of each pin end, and a guard on the track either
       side of each pin keeps other wires 0.072 µm from the edge.
     - router markers and sign-off's routing check on every layout from
       E12 on (run record 08)

4. Surviving Mutants
====================

Sign-off's mutant check in run F7 left two mutants that no run caught, and
the result slice of DR-16 brought a third. They are listed below in the same
form, with the change that each makes at the ports and what now covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - Mutant 28 starts the tuning of the frequency words in the third setup
       cycle instead of the first. Where the tuning is the longest wait of a
       search start (bin +10 with the window at cell 20,268, where the code
       start phase is one sample), the clearing dump, every pass and the
       result beats come two cycles late. No run held the start timing.
     - low
     - The start timing is given in the specification, section 4.4. The
       ``tuning`` case and run compare two searches of one snapshot, bins
       +10 and −10, started from the same handshake phase with the ring
       clock locked to the core clock, and hold the difference of their
       first beats to that timing.
     - ``tuning`` run, which fails with the mutant (first beat 17 cycles
       after the reference search's, where 15 are expected)
   * - DR-19
     - Mutant 100 lets the combiner's row origin follow the pending pass in
       every cycle instead of taking it at the row's start. A pass that
       ended while the combiner still worked on the row before it would
       give that row the next window's origin.
     - low
     - No change. The sequencer hands a pass over only when the back end
       has been idle for a cycle, so no pass ends during a row, and the
       mutant changes no port.
     - row origin proof by induction (verification, section 3.3), which
       fails with the hand-off's wait for the back end removed
   * - DR-20
     - Mutant 108 turns off the write of a new detection's Doppler bin into
       the last place of the peak list (entry 7), while its energy and cell
       are still written. A detection written straight into that place
       then keeps the bin of the entry it replaces. No run wrote a
       detection straight into the last place while that place held
       another bin, so every beat still matched.
     - low
     - No change to the design. The ``spread`` case has a second search on
       its snapshot, over bins −3 and −2 in another window. Its first pass
       fills the list and moves the weakest entry, of bin −3, down into
       the last place. In the second pass one detection of bin −2 is
       written straight into that place.
     - ``spread`` run, which fails with the mutant (last beat of the second
       search with bin −3 where bin −2 is expected)

5. Review of Release 1.0
========================

The review of the signed-off release 1.0 gave one more case, which changed
the RTL and the floorplan after the freeze. It is listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-21
     - Release 1.0 has no spare cells in its base layers, so a logic fix
       found after the base masks are made needs every mask again. Its
       ``ID`` register reads the same in every revision, so software cannot
       tell a fixed part from the first one.
     - medium
     - Release 1.1 adds the read-only register ``REV`` at 0x07, whose 16
       bits each come from a tie-high and tie-low pair that one metal edit
       switches (interface, section 4.3, and specification, section 6.7),
       and a pool of 1,290 spare cells in 43 clusters on a 30 µm grid
       (specification, section 6.6).
     - ``ring`` run (reads ``REV`` and has a write to it refused), the
       spare check on the final layout, and the metal-only rehearsal of run
       record 13

6. Reading of Release 1.1
=========================

Release 1.2 starts a new base layout, so its revision must read differently
from release 1.1 (DR-22). A reading of the 1.1 RTL and the reference model
against the interface document found no functional fault at the ports. It
found the four points DR-23 to DR-26, each listed below with its case and
its resolution.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Case
     - Severity
     - Resolution
     - Covered by
   * - DR-22
     - A new base layout that still read ``REV`` 1.1 could not be told
       from release 1.1 parts. The bench held the expected ``ID`` and
       ``REV`` as constants, so every new revision changed the bench file.
     - medium
     - ``REV`` reads 0x00000102. Bits 0 and 1 are wired to the other cell
       of their tie pair, which is the only RTL change after the freeze for
       this point (specification, section 6.7). The bench takes the
       expected ``ID`` and ``REV`` from plusargs of each run in the design
       description.
     - ``ring`` run, which fails on an RTL copy that reads 1.1 and on a
       configuration that expects 1.1; the spare check's revision item on
       the 1.2 layout; ``make equivalence-previous`` against the 1.1 RTL
       outside ``REV``
   * - DR-23
     - The interface gave three cycles for ``res_valid`` to fall after
       ``rst_core_n`` falls, and "at once" for the core's reset flag
       toward the ring. The path is two synchronizer flops, the registered
       reset and the output register, so ``res_valid`` falls after the
       fourth ``clk_core`` edge. The bench judged it only from the fifth
       edge, so one more register stage on the path would have passed.
     - low
     - The interface (sections 1, 3 and 8.1) and the integration notes give
       the exact bounds, and the ``core_reset`` run checks exactly them.
     - ``core_reset`` run, which fails on RTL copies with one more stage
       before ``res_valid`` and before the reset flag
   * - DR-24
     - The specification gives every clearing dump, an abort's included,
       max(``LANES``, half the L1 line rounded up) cycles. The sequencer
       loaded ``LANES`` − 1 on an abort, so the abort's dump was 1 to 5
       cycles short for ``LANES`` ending in 0, 6, 7, 8 or 9 (1 at 190, 5 at
       196). ``LANES`` 192 was not affected.
     - low
     - The RTL changed. An abort now loads the same length as a search
       start, so the sequencer has one clearing length, as the
       specification gives it. At ``LANES`` 192 the synthesized netlist is
       the same file as before the change.
     - unit check ``make clear-dump-check`` over ``LANES`` 64 to 224, which
       fails on the 1.1 sequencer
   * - DR-25
     - Interface section 8.2 said both that a raised request has been
       taken by the core and runs, and that a request cut short by a ring
       reset does not start a command. The take step raises ``cmd_valid``
       without looking at the synchronized request again, which is safe
       only because the request stays high long enough.
     - medium
     - One rule in interface section 8.2, with its reason, and a comment at
       the take step: a raised request always runs, on the setup written
       before it, because the station holds it for at least one
       ``clk_ring`` cycle and the core copies the setup within 3.4 ns.
     - ``ring_reset`` run with a start cut short by a ring reset, which
       fails on an RTL copy that copies the setup one step later
   * - DR-26
     - While ``state`` reads 4, ``snapshot`` and ``passes`` keep the values
       of the last snapshot from before the core reset. Neither document
       said so.
     - low
     - Interface section 5.3 and the integration notes tell software to
       ignore them while ``state`` reads 4.
     - ``core_reset`` run, which reads ``STATUS`` in every ring cycle of a
       core reset and fails on a station that clears them in reset

7. Power and Base Layout of Release 1.2
=======================================

Release 1.2 has a power goal of 75 mW at TT on the workload (specification,
section 1). The measures of run record 15 that are built, and the changes
to the layout recipe that the first 1.2 layout E18 called for, are listed
below. Their results are in run records 16 and 17, and Verification,
section 3.7, lists the register group gates of DR-31 with their checks.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Case
     - Severity
     - Resolution
     - Covered by
   * - DR-27
     - The 17 macro clock pins drew 67.45 mW of the 131.4 mW of release 1.1
       at every edge, although each macro is accessed in 0.09 to 0.67% of
       the cycles (run record 15, plan 3).
     - high
     - Each SRAM wrapper gates its macro's clock with the macro's own
       enable, the same signal as ``ce_in`` sampled at the same edge. The
       gate is held open while the unit's reset is high, so that the
       snapshot models see their preload edges, and by ``scan_en``. The
       function, the ports and the pass interval are unchanged.
     - the locked bench on the RTL (16 of 16 runs, 82,266 cycles a pass);
       faults ``macro_gate_late`` (a gate that opens one cycle after the
       access, fails ``capture``) and ``macro_gate_write_closed`` (a gate
       closed in write cycles, fails ``edges``); sign-off's ``power`` and
       ``gatesim`` checks
   * - DR-28
     - The ``VSS`` drop of E17 (2.77%) and the ``VDD`` drop of E18 (2.14%)
       were set by where legalization put two macro clock buffers: on one
       rail line, 4.65 µm from the nearest via stack.
     - medium
     - The macro clock step now places each macro's clock gate itself, FIRM,
       in the row nearest the macro's clock pin, centred under a pair of M5
       supply straps, whose via stacks feed it, and on rail lines that no
       other macro clock gate within 20 µm uses. Legalization moves the
       other cells around it. With the gate in place of the buffer, the
       cell switches its load only in access cycles.
     - the macro clock step's own report of each gate's place; sign-off's
       ``ir`` check
   * - DR-29
     - In E18 the tree builder gave two leaves to spare flops alone, so a
       spare flop did not share the latency of the registers beside it,
       and the spare check failed.
     - medium
     - The spare flops are taken off the clock before the tree and hung on
       the nearest leaf that drives registers after it, so no leaf can
       drive spare flops alone, whatever the netlist.
     - the spare check's wiring item on each new layout
   * - DR-30
     - The lane accumulators sit behind group gates open in 96% of the
       cycles, while bits 7 to 21 of each word change in 7% or less of them
       (run record 15, plan 1, about 9.5 mW).
     - medium
     - Not in release 1.2. A trial put bits 21:7 of each word on a gate of
       their own, opened by the stall or a carry into bit 7, and a k-induction
       proof showed the gated lane equal to the whole-word lane in every
       cycle, failing on two wrong enables (tag ``lane-gates-trial``). The
       424 gated clocks took the bench's runs on the RTL from 33 s to 252 s
       together, which the gate-level and mutant checks repeat many times,
       and the stall became the critical path of synthesis at 0.5 ps. It
       was taken out before layout (run record 17).
     - run record 17, section 2
   * - DR-31
     - A clock gate on a register group that is reset in the same block must
       open for the reset. The station's setup gate opened on
       ``setup_write`` alone leaves the setup registers at their power-up
       values through the ring reset, and a read of DETECT gives
       ``0000xx0x`` in place of ``0000400a``. A gate also hides a fault
       written only into its block: the status clear of DR-26 passed every
       run once the snapshot was gated, until its patch opened the gate too.
     - medium
     - Each of the 19 register group gates opens on the group's load
       condition with the reset included where the group is reset, and the
       block keeps its reset and load as before, so every register takes
       the same value in every cycle. The origin registers that the row
       origin proof reads, the code line's source and every synchronizer
       stage stay ungated.
     - fault ``ring_setup_gate_no_reset`` (fails ``ring``); the locked bench
       on the RTL (16 of 16 runs, 82,266 cycles a pass); equivalence of the
       netlist with the RTL before the gates; the reset check
   * - DR-32
     - In F14 the macro clock step moved gates whose macros arrived late up
       to three levels of the tree. Their stubs to the upper nets, up to
       90 µm long, put the sequencer's branch 45 ps late: core skew 66.3 ps
       and port skew 39.6 ps at SS.
     - high
     - Each gate stays on the input net of its nearest leaf. The far L5
       snapshot macros then take their clock up to 80 ps after the
       registers, so the ECO keeps 10 ps of hold on writes into the macros
       and mends setup under 40 ps.
     - sign-off's ``clocks`` and ``slack`` checks and the own skew check on
       the release layout and on the revision 1.3 build (run record 17)
   * - DR-33
     - With each macro clock gate on its nearest leaf's input net (DR-32),
       the macros' clocks arrived 26 to 106 ps after the mean register at
       SS in F19 and 46 to 194 ps after it in the revision 1.3 build E32.
       The gate takes about 30 ps more than a leaf buffer, its stub to that
       net ran up to 100 µm, and the L5 snapshot gates stand up to 92 µm
       from their pins. E32 missed setup by 33.8 ps on reads from
       ``u_snap_l5.g_bank[1]``. A feed from a net 330 µm away (trial E34)
       broke the slew limit at the gate.
     - high
     - Each gate gets a clock buffer of its own on a register tree net
       whose driver stands within 100 µm of the gate. After the tree is
       built the timer picks the net, so that the macro's clock arrives
       20 ± 15 ps after the mean register at SS where the nets allow. The
       feed and gate wires take M5 to M7.
     - sign-off's ``clocks``, ``slack`` and ``electrical`` checks and the
       own skew check on the release layout and on the revision 1.3 build
       (run record 17, sections 10 to 12)

8. Speed Grade of Release 1.3
=============================

The plan for the fast grade of release 1.3 (specification, section 1) was
reviewed with the requirements, the limits of both grades and the design of
release 1.2. Each finding below was shown with a failing case, and the RTL
change that the first timing at the fast grade called for is listed with
them as DR-34. Their results are in run records 18 and 19.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Case
     - Severity
     - Resolution
     - Covered by
   * - SG-1
     - The first plan for the grade stated no margins. It gave estimates
       of +22 ps for the stall and +15 ps for the broadcast and kept the
       ECO's hold targets, with which the revision 1.3 build of release 1.2
       (E37) held +3.2 ps at FF, under release 1.1's +8.3 ps.
     - high
     - Setup at SS is at least zero at 610.94 ps with the 20 ps uncertainty
       and OCV, and hold at FF keeps at least +8.3 ps unless a run record
       gives the reason, because hold does not depend on the period. Not
       accepted: the setup margin of +25.6 ps at the fast grade, because
       the uncertainty carries the margin and the base grade on the same
       GDS gains about 68 ps (specification, section 1).
     - sign-off's ``slack`` group on the release run and on a ``REV``-flip
       build
   * - SG-2
     - The drop lever is the rule that missed hold. Trial E38 of release
       1.2 set the macro clock feeds off shared rail lines, and the routing
       of the ECO's repairs spent the 14 ps of hold kept on macro writes,
       leaving a capture write into an L1 snapshot bank 0.04 ps short. Hold
       does not depend on the period, so one GDS would fail both grades.
     - high
     - The feed buffers are placed by the gates' rule, in the nearest row
       under a pair of M5 straps, on rail lines that no other gate or feed
       within 20 µm uses, and held FIRM. The ECO's hold uncertainty on
       macro writes rises from 22 to 30 ps, which keeps 22 ps beyond the
       clock's 8 ps in place of 14 (specification, section 7.1).
     - sign-off's ``slack`` and ``ir`` checks on the release build and on
       a ``REV``-flip build
   * - SG-3
     - The period changed only in ``create_clock``. The design description
       gave the testbench and the power check the base period, three
       crossing bounds were written as 678.83 ps, and the own stall, skew
       and port checks and the rehearsal read the base grade, so the fast
       configuration would have judged power on a 678.83 ps workload
       against a 610.94 ps SDC and reported the stall at the base period.
     - high
     - The period follows the grade wherever it is used. Each grade has a
       design description, the SDC takes the grade from ``ACQ_GRADE`` and
       bounds the crossings by one functional period in both modes, the
       limits of both grades carry ``max_delay_ns``, the own checks read
       the period of the grade, and the rehearsal has a configuration for
       each grade. The
       rehearsal's step from 0x0103 to 0x0104 flips three tie pairs
       (specification, sections 2 and 8).
     - sign-off's ``power`` check in each configuration, and the own
       checks' reports naming their period
   * - SG-4
     - Sign-off's ``clocks`` group allows port registers 5% of the period
       from the mean arrival, 33.9 ps at the base grade and 30.5 ps at the
       fast grade. F20 stood at 24.9 ps, and this item failed more often
       than any other in earlier builds (35.7 to 48.1 ps).
     - medium
     - The layout recipe holds the port registers of the capture, the
       result skid slice and the peak list within about 25 ps of the mean
       (specification, section 5.7).
     - sign-off's ``clocks`` group on every trial layout, and the port
       skew figure of each run record
   * - SG-5
     - The first plan allowed a registered copy or a retimed stage on any
       long path. A copy of the stall register is no longer one registered
       net, a stage in the snapshot read exceeds its six edges, all of
       which are used, and a stage on the code taps misaligns them.
     - medium
     - RTL changes apply only outside the stall, the accumulate loop, the
       read pipeline and the code line. Those get physical levers only:
       the placement of the stall register and its trunk, lane density,
       sizing and SLVT on the stall tree and the lane adders, and more
       broadcast copies at the same stage (specification, sections 5.4
       to 5.6).
     - the locked bench bit for bit on every RTL change, and the stall
       slack and lane skew reports
   * - DR-34
     - At 610.94 ps the worst path ran from the sequencer's
       ``u_seq.setup_shift`` across the die to the rounding adders
       ``u_combine.g_round[*].u_round.biased``. It held +44.5 ps at the
       base grade in F20, about −23 ps at the fast period. The path from
       ``u_seq.setup_k`` to ``u_cfar.part_high`` held +42.6 ps at the
       placement of the first fast trial.
     - high
     - ``setup_shift`` (``DETECT[3:0]``) and ``setup_k``
       (``DETECT[15:8]``) are no longer registers of the sequencer. The
       combiner and the CFAR each load their own from the ``DETECT`` word
       under the load condition of the other search registers, the accepted
       start (``setup_load``), so each holds exactly the value that the
       sequencer's register held, in every cycle. ``REV`` moves to
       0x00000103 (specification, sections 3.6, 3.7 and 4.4).
     - the locked bench bit for bit on the new RTL, the equivalence check
       of the netlist, and sign-off's ``rtl`` check
