..
   ============================================================================
   interface.rst
   Ports, ring registers, commands and resets
   ============================================================================

=========================
Amphibole-ACQ: Interface
=========================

Amphibole-ACQ is seen from outside through four interfaces: the sample bus
from the front-end decimators, the result stream, the register ring and the
scan ports. This document gives what is seen at each of them, cycle by cycle
where it matters, and the outcome wherever two requests meet on one address
or resource. The arithmetic behind the results is in the Amphibole-ACQ
specification, section 3.

1. Ports
========

The block has the following ports. Every port is a scalar or a packed vector.
Inputs are sampled on the rising edge of the clock named in the table.

============================  =====  =====  ==========  =========================================
Port                          Dir    Width  Clock       Function
============================  =====  =====  ==========  =========================================
``clk_core``                  in     1                  core clock, 1,473.12 MHz (678.83 ps)
``rst_core_n``                in     1      async       core reset, active low
``smp_valid``                 in     1      clk_core    sample valid
``smp_data``                  in     8      clk_core    one complex sample of each band
``res_valid``                 out    1      clk_core    result beat valid
``res_data``                  out    64     clk_core    result beat
``res_ready``                 in     1      clk_core    receiver accepts the beat
``clk_ring``                  in     1                  ring clock, 250 MHz
``rst_ring_n``                in     1      async       ring reset, active low
``ring_in_valid``             in     1      clk_ring    ring frame valid
``ring_in_frame``             in     48     clk_ring    ring frame from the previous station
``ring_out_valid``            out    1      clk_ring    ring frame valid
``ring_out_frame``            out    48     clk_ring    ring frame to the next station
``scan_en``                   in     1      both        scan shift enable, test enable of clock gates
``scan_in``                   in     16     both        scan chain inputs
``scan_out``                  out    16     both        scan chain outputs
============================  =====  =====  ==========  =========================================

Both resets are asynchronous at the port. Each is synchronized by two
flip-flops in its own domain and registered once more, and then acts as a
synchronous reset. A reset therefore acts on the fourth edge of its clock
with the port low, and the registers run normally again from the fourth
edge with the port high. The clocks must run during reset.

In the RTL, ``scan_out`` is tied low and ``scan_in`` is unread. The chains are
stitched in the layout. Chain 15 holds the ``clk_ring`` registers and chains
0 to 14 hold the ``clk_core`` registers.

2. Sample Bus
=============

``smp_data`` carries one sample of each band in the following bit fields.

=======  ============
Bits     Field
=======  ============
1:0      L1 I
3:2      L1 Q
5:4      L5 I
7:6      L5 Q
=======  ============

Each field is {sign, magnitude}. The sign bit is the upper bit of the field.
The value is +1 for 00, +3 for 01, -1 for 10 and -3 for 11.

The bus is valid-only. A sample is transferred in every cycle in which
``smp_valid`` is high, with no back-pressure. The nominal rate is one sample
every 36 cycles, but the engine accepts a sample in every cycle. Samples are
used only while a capture is running (section 6.1). Samples at other times,
including during a core reset, are ignored.

3. Result Stream
================

At the end of a search the engine sends its peak list as eight 64-bit beats,
strongest detection first. A beat is transferred in a cycle in which both
``res_valid`` and ``res_ready`` are high. While ``res_valid`` is high,
``res_data`` is held until the beat is transferred. ``res_ready`` may be low
for any number of cycles.

``res_valid`` and ``res_data`` are driven directly from registers, and
``res_ready`` is taken only into the registers of a one-entry skid slice at
the output. The slice holds at most two beats, one in its output register
and one in its skid register, and the peak list hands it a beat only while
the skid register is empty. While ``res_ready`` stays high, one beat is
transferred in every cycle. No latency is promised from the end of a search
to the first beat. ``res_data`` has no defined value while ``res_valid`` is
low.

A beat has the following fields. All other bits are zero.

=======  ================  ==================================================
Bits     Field             Value
=======  ================  ==================================================
63       ``valid``         1 for a detection, 0 for an empty entry
60:56    ``bin``           Doppler bin, two's complement, -10 to 10
46:32    ``cell``          absolute delay cell, 0 to 20,459
28:0     ``energy``        combined energy, unsigned
=======  ================  ==================================================

An empty entry has every bit zero. Entries are sent in descending order of
energy. Entries of equal energy are sent in the order in which they were
detected (specification, section 3.8).

A core reset drops ``res_valid`` on the fourth ``clk_core`` edge with
``rst_core_n`` low, and discards the rest of the list, together with the beats
held in the output slice. An abort does the same (section 6.3).

4. Register Ring
================

4.1 Frames
----------

The ring carries one 48-bit frame per ``clk_ring`` cycle. A frame has the
following fields.

=======  ================  ==================================================
Bits     Field             Values
=======  ================  ==================================================
47:46    ``kind``          0 write, 1 read, 2 write response, 3 read response
45:40    ``station``       station number, this engine is station 1
39:32    ``register``      register address
31:0     ``data``          write data, read data or write status
=======  ================  ==================================================

4.2 Station Behavior
--------------------

The station has one cycle of latency. A frame received in cycle n leaves in
cycle n+1. ``ring_out_valid`` in cycle n+1 equals ``ring_in_valid`` in cycle
n.

A valid frame of kind write or read whose ``station`` is 1 is executed and
replaced by its response, which keeps ``station`` and ``register``. A read
response carries the register's value in ``data``. A write response carries
the write status in ``data[1:0]`` and zeros above. Every other valid frame is
forwarded unchanged, including responses addressed to station 1. An invalid
frame leaves with ``ring_out_valid`` low and its content forwarded unchanged.

The write status values are listed below.

=======  =========================================================
Status   Meaning
=======  =========================================================
0        done
1        refused: setup is locked by a start in flight (section 5.2)
2        refused: the command was not taken (``STATUS.outcome`` says why)
3        refused: no such register, or the register is read-only
=======  =========================================================

A read of an address that is not in the register table returns zero.

4.3 Registers
-------------

The station holds the following registers. Setup registers belong to the
``clk_ring`` domain and return to their reset values at a ring reset.

=======  ================  ====  ==========  ==============================================
Address  Register          Type  Reset       Fields
=======  ================  ====  ==========  ==============================================
0x00     ``ID``            R     0x41435131  constant
0x01     ``CODE``          RW    0x007FFFFF  9:0 C/A G2 initial state, 22:10 L5 XB initial state
0x02     ``WINDOW``        RW    0x00010000  14:0 delay cell of lane 0 in the first window,
                                             23:16 number of windows (0 means 256)
0x03     ``DOPPLER``       RW    0x00000A16  4:0 first bin, 12:8 last bin, two's complement
0x04     ``DETECT``        RW    0x0000400A  3:0 rounding shift, 15:8 CFAR multiplier K
0x05     ``COMMAND``       W     0           1:0 command: 1 capture arm, 2 search start, 3 abort
0x06     ``STATUS``        R     0x00000007  see below
0x07     ``REV``           R     0x00000103  15:8 major revision, 7:0 minor revision
=======  ================  ====  ==========  ==============================================

Unused bits of a setup register read as zero and ignore writes. A read of
``COMMAND`` returns zero, and a write of command 0 has write status 0 and
does nothing. A write to ``ID``, ``STATUS`` or ``REV``, or to an address
above 0x07, has write status 3 and changes nothing.

``REV`` gives the design revision as major.minor, which reads as 1.3 in this
revision of the design. Bits 31:16 read as zero.

``STATUS`` has the following fields.

=======  ================  =========================================================
Bits     Field             Value
=======  ================  =========================================================
2:0      ``state``         0 idle, 1 capturing, 2 searching, 3 results waiting,
                           4 core in reset, 7 busy (a command is in flight)
7:4      ``outcome``       outcome of the last command (table below)
8        ``snapshot``      1 once a capture has completed since the last core reset
31:16    ``passes``        passes completed in the current or last search, 0 after a
                           core reset
=======  ================  =========================================================

``outcome`` takes the following values. Its reset value is 0.

=======  ====================================================================
Value    Outcome
=======  ====================================================================
0        no command since the ring reset
1        accepted
2        refused: capture arm during a search
3        refused: search start during a capture
4        refused: search start during a search
5        refused: search start while results are waiting
6        refused: the core is in reset
7        refused: a command is already in flight
8        ended by a core reset before the core acknowledged it
9        refused: search start with an invalid Doppler range
=======  ====================================================================

A Doppler range is valid when -10 ≤ first ≤ last ≤ 10. A start is checked
for a capture, a search and waiting results (outcomes 3, 4 and 5) before its
Doppler range (outcome 9). An abort is always
accepted. An abort when the engine is idle changes nothing. A capture arm
while results are waiting is accepted, and the waiting results stay and are
still sent during the capture.

5. Commands and Status
======================

5.1 Command Handshake
---------------------

A write to ``COMMAND`` with a nonzero command, while no other command is
pending or in flight and the core is not in reset, is taken and has write
status 0. The station then sends the command to the core over a four-phase
level request and acknowledge, each synchronized by two flip-flops. The core
decides the outcome, applies it, and takes a status snapshot after applying
it. The station holds that snapshot when the acknowledge arrives and lowers
its request. The handshake is idle again once the acknowledge has fallen.

When no command is waiting, the station uses the same handshake to refresh its
status snapshot, with a request that carries no command. A command written
during such a refresh waits in the station until the refresh ends, then
starts its own handshake. A refresh never refuses a command.
Except while ``state`` reads 4 and until the first snapshot after a reset
(section 5.3), a read returns a snapshot that the core took at most 12
``clk_ring`` cycles earlier.

A command written while another command is pending or in flight has write
status 2 and ``outcome`` 7. A command written while the synchronized
core-reset flag is set has write status 2 and ``outcome`` 6. In both cases
the earlier state is otherwise unchanged.

5.2 Setup Registers Against a Start
-----------------------------------

The core copies ``CODE``, ``WINDOW``, ``DOPPLER`` and ``DETECT`` while it
holds a start request, before it raises the acknowledge. From the cycle in
which a start is taken until the snapshot of its handshake arrives, or until a
core reset drops it (section 8.1), a write to a setup register has write
status 1 and changes nothing. A write to a setup register in the same frame
cycle as another write is impossible, because the ring carries one frame per
cycle. Writes at every other time take effect at once and do not affect a
running search, whose setup was copied at its start.

5.3 Status Reads
----------------

A read of ``STATUS`` returns the snapshot that the station holds, with the
following exceptions, in order of priority:

1. While the synchronized core-reset flag is set, ``state`` reads 4.
2. From the cycle in which a command is taken until the snapshot of that
   command's handshake arrives, at most 16 ``clk_ring`` cycles after the
   command was taken, ``state`` reads 7 (busy).
3. After a ring reset, and after the core-reset flag has cleared, ``state``
   reads 7 until the next snapshot arrives, at most 16 ``clk_ring`` cycles
   later.

While ``state`` reads 4, ``snapshot`` and ``passes`` keep the values of the
last snapshot from before the core reset, and software must ignore them.
They are renewed by the first snapshot after the flag has cleared, while
``state`` reads 7. ``outcome`` stays valid, because the station keeps it
itself.

``outcome`` is the station's own record. It is updated when a command is
refused by the station, when the core's outcome arrives, and when a command
ends by reset. When two of these fall in one ring cycle, a refusal by the
station wins over the core's outcome for an earlier command, which wins over
outcome 8. A command whose acknowledge arrives in the same cycle as the
core-reset flag completes normally and keeps its outcome.

So a host that writes a command and then polls ``STATUS`` sees busy until the
core's answer is known, and never a state from before the command.

6. Operation
============

6.1 Capture
-----------

An accepted capture arm clears ``snapshot`` and starts a capture. The next
81,840 valid samples on the sample bus are written into the snapshot in
order. The first sample is the first one whose ``smp_valid`` is high in the
cycle after the core applies the command. The capture then ends, ``snapshot``
is set and ``state`` returns to idle, or to results waiting while a beat of
earlier results has not been transferred.

6.2 Search
----------

An accepted start copies the setup registers and runs the passes of the
search in the order of the specification, section 3.1. After the last pass
the peak list is sent on the result stream. ``state`` reads searching until
the last pass has been combined and tested, then results waiting until the
eighth beat has been transferred, then idle.

A search reads the snapshot as it stands. It does not require ``snapshot`` to
be set. The snapshot's content is undefined after power-up until a capture
writes it. The testbench preloads the snapshot models and starts a search
directly.

6.3 Abort
---------

An accepted abort stops a capture or a search at once. A capture that is
stopped leaves ``snapshot`` clear. Every word that a capture stopped by an
abort or a core reset has completed holds its new samples, except that the
last may keep its old content, and every other word keeps its old content. A
search that is stopped sends no results and leaves the previous results, if
still waiting, in place. The engine then runs one clearing dump before it
reports idle, so that the next search starts from cleared accumulators. During
that dump a capture arm is refused with ``outcome`` 2 and a search start with
``outcome`` 4, and an abort is accepted and starts the dump again. An abort in
the first cycle of a pass, during a dump, during the clearing dump at a search
start, or while the last pass is being combined behaves the same way. An abort
while results are waiting or being sent drops ``res_valid`` and discards the
rest of the list.

7. Resource Conflicts
=====================

The following table gives the outcome wherever two requests meet on one
resource.

==========================================  ==================================================
Requests                                    Outcome
==========================================  ==================================================
capture arm during a search                 refused, ``outcome`` 2, the search continues
search start during a capture               refused, ``outcome`` 3, the capture continues
capture arm during a capture                accepted, the capture starts again
search start during a search                refused, ``outcome`` 4
search start while results are waiting      refused, ``outcome`` 5, the results stay
any command while one is in flight          refused, ``outcome`` 7
any command during a core reset             refused, ``outcome`` 6
setup write while a start is in flight      write status 1, the register is unchanged
lane dump and combiner on the L1 grid       the dump write has priority, the combiner waits
                                            one cycle for each conflicting write
ring frame to station 1 during ring reset   dropped, ``ring_out_valid`` stays low
==========================================  ==================================================

8. Resets of One Domain
=======================

8.1 Core Reset Alone
--------------------

A core reset aborts any capture or search, clears the sequencer, combiner,
CFAR, peak list and ``snapshot``, drops ``res_valid`` and ignores
``smp_valid``. It clears no accumulator, so the first search after it starts
with its own clearing dump (specification, section 4.4).

The core raises its reset flag toward the ring on the fourth ``clk_core``
edge with ``rst_core_n`` low, the edge on which ``res_valid`` falls. The
station sees the flag from the third ``clk_ring`` edge after that core edge.
A frame taken on that ring edge or later reads ``state`` 4, and a command in
it is refused, so at most four ``clk_core`` and three ``clk_ring`` cycles pass
between the port's fall and the station's answer. After the core reset
ends, the flag stays set for at least 31 core cycles, and then until the
station's synchronized copy of the flag has come back to the core and the
core sees the synchronized request low. So the station always sees the flag,
even after a one-cycle reset, before the core takes another request. The
core accepts no request while the flag is set. Meanwhile the station:

* keeps forwarding frames and answering register accesses,
* reads ``state`` as 4,
* refuses commands with write status 2 and ``outcome`` 6,
* drops a command that is pending or in flight and sets ``outcome`` to 8.
  The drop takes effect on the first ``clk_ring`` edge on which ``state``
  reads 4, or on the next one where the station raises the command's
  request on that first edge. Frames taken on those edges still see a
  start's setup lock, and the first of them the earlier ``outcome``. A
  command refused with ``outcome`` 6 on the first of two such edges reads
  ``outcome`` 8 afterwards, and one refused on the edge of the drop keeps 6
  (section 5.3).

Because the core waits for the request to fall before it clears its flag, a
command whose acknowledge was lost to the reset is never executed a second
time, and a command is never taken from a request that was raised before the
reset.

8.2 Ring Reset Alone
--------------------

A ring reset returns the setup registers and ``outcome`` to their reset
values, drops a command that is still waiting in the station, and holds
``ring_out_valid`` low for its duration. Frames that arrive during it are
dropped. A capture or search in progress continues, and the result stream
is not affected.

A command whose request the station has raised before the ring reset is taken
by the core and runs with the setup written before it, and the station forgets
it. This holds however early the reset comes, because the station keeps a
raised request high for at least one ``clk_ring`` cycle (4.0 ns, about six
``clk_core`` cycles). The core takes the request in the first cycle in which
it sees it through its synchronizer and copies the setup of a start in the
next cycle. The copy loads at the fourth or fifth ``clk_core`` edge after the
request rose, at most 3.4 ns, so before the reset can return the setup
registers to their reset values. From then on the core does not look at the
request until it raises the acknowledge. The station raises its reset flag
toward the core in the same cycle as it lowers the request, and that flag
passes an equal synchronizer, so the core sees the request for at least four
cycles before the flag. The flag only keeps the core from taking a new
request, and the core lowers its acknowledge when the request falls.

8.3 Access After a Reset
------------------------

A frame that arrives in the first ``clk_ring`` cycle after the ring reset has
ended at the station is executed normally. A sample, a ``res_ready`` or a
command that arrives in the first cycle after the core reset has ended is
treated as in the idle engine. A command is refused with ``outcome`` 6 until
the synchronized core-reset flag has cleared in the ring domain. That takes
up to three ``clk_ring`` cycles after the core clears its flag, which it does
no earlier than the 31st core cycle after the reset.
