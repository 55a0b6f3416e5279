# ----------------------------------------------------------------------------
# amphibole_acq.common.toml
# Sign-off settings shared by both speed grades
# ----------------------------------------------------------------------------

# The layout is the ECO stage's result (make flow-eco). The flow's own result
# before the ECO is in the variant base, for -D layout=...
[vars]
layout = "build/flow/orfs/results/asap7/amphibole_acq/eco"

[files]
synth = "build/synth/amphibole_acq.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Our own models write plainly and drive X on a cycle without a read.
[[macro]]
name  = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["func"]
reason = "asynchronous reset ports, each sampled by a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.ring_request*", "u_ring.ring_reset_flag*"]
reason = "four-phase command request and ring-reset flag, synchronized into clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.acknowledge*", "u_cdc.core_reset_flag*"]
reason = "four-phase acknowledge and core-reset flag, synchronized into clk_ring"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.u_sync_core_reset.q*"]
reason = "the station's copy of the core-reset flag, echoed back into clk_core before the flag may clear"

[[crossing]]
scheme = "qualified"
from   = [
    "u_ring.ring_command*",
    "u_ring.ring_code*",
    "u_ring.window_cell*",
    "u_ring.window_count*",
    "u_ring.doppler_first*",
    "u_ring.doppler_last*",
    "u_ring.detect_shift*",
    "u_ring.detect_multiplier*",
]
reason = "command and setup words held by the station while the request is high, taken by the core under the synchronized request"

[[crossing]]
scheme = "qualified"
from   = [
    "u_cdc.held_state*",
    "u_cdc.held_snapshot*",
    "u_cdc.held_passes*",
    "u_cdc.held_outcome*",
]
reason = "status and outcome held by the core while the acknowledge is high, taken by the station under the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps in scan flops and stitches 16 chains; the RTL leaves scan_in unread and scan_out low"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Feed points are bump footprints on the M9 straps: points along about 16 um of
# strap under each bump, bumps 50 um apart on each rail and offset by half a
# pitch between rails. They stand in signoff/power_sources.toml, which
# flow/bump_sources.py writes from the placed mesh.
[power]
workload = "+test=workload +snapshot=tests/cases/workload"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "acq_seq"
text   = ["default: cmd_outcome = 4'd0;"]
reason = "the handshake raises cmd_valid only for a nonzero command code, so no input reaches the default item"

# ----------------------------------------------------------------------------
# Faults of the project's own checks
# ----------------------------------------------------------------------------

[[fault]]
name    = "reset_res_valid"
patch   = "tests/faults/reset_res_valid.patch"
command = "make reset-check-rtl"
says    = "RESET_CHECK FAIL"

# The pass hand-off no longer waits for an idle back end, so a pass can end
# during a combiner row and the row origin proof must fail.
[[fault]]
name    = "handoff_busy_back_end"
patch   = "tests/faults/handoff_busy_back_end.patch"
command = "make row-origin-proof"
says    = "ROW_ORIGIN FAIL"

# The revision register and the runs' expected revision must agree, and a
# run that reads REV must say which one it expects.
[[fault]]
name    = "rev_reads_1_2"
patch   = "tests/faults/rev_reads_1_2.patch"
command = "make bench-run BENCH_TEST=ring"
says    = "read of 0x07 gives 00000102, expected 00000103"

[[fault]]
name    = "rev_expects_1_2"
patch   = "tests/faults/rev_expects_1_2.patch"
command = "make bench-run BENCH_TEST=ring"
says    = "read of 0x07 gives 00000103, expected 00000102"

[[fault]]
name    = "rev_not_given"
patch   = "tests/faults/rev_not_given.patch"
command = "make bench-run BENCH_TEST=ring"
says    = "no +rev=HEX plusarg"

# One more register stage on the core reset's way to res_valid or to the
# reset flag toward the ring.
[[fault]]
name    = "core_reset_result_late"
patch   = "tests/faults/core_reset_result_late.patch"
command = "make bench-run BENCH_TEST=core_reset"
says    = "res_valid still high after clk_core edge 4 of the reset"

[[fault]]
name    = "core_reset_flag_late"
patch   = "tests/faults/core_reset_flag_late.patch"
command = "make bench-run BENCH_TEST=core_reset"
says    = "after the flag, expected state 4"

# A start whose setup is copied after the sequencer has read it.
[[fault]]
name    = "start_setup_late"
patch   = "tests/faults/start_setup_late.patch"
command = "make bench-run BENCH_TEST=ring_reset"
says    = "so the start ran on the previous setup"

# The station clears its held snapshot and passes during a core reset, where
# STATUS keeps them until the first snapshot after the flag. The patch opens
# the snapshot's clock gate for that clear too.
[[fault]]
name    = "status_cleared_in_reset"
patch   = "tests/faults/status_cleared_in_reset.patch"
command = "make bench-run BENCH_TEST=core_reset"
says    = "in state 4 gives snapshot 0 and passes 0, expected snapshot 0 and passes 1"

# The abort's clearing dump of release 1.1, short where the L1 line is longer.
[[fault]]
name    = "clear_dump_abort_lanes"
patch   = "tests/faults/clear_dump_abort_lanes.patch"
command = "make clear-dump-check"
says    = "CLEAR_DUMP FAIL"

# The fast grade's configuration times its shift mode with the base grade's
# constraints, which the check of both grades' files must catch.
[[fault]]
name    = "grade_shift_mode_base"
patch   = "tests/faults/grade_shift_mode_base.patch"
command = "make grade-check"
says    = "mode shift sets ACQ_GRADE base, expected fast"

# Every LVT cell of the synthesized netlist is renamed to its SLVT twin.
[[fault]]
name    = "slvt_netlist"
build   = "sed -i 's/_ASAP7_75t_L /_ASAP7_75t_SL /' build/synth/amphibole_acq.v"
command = "make vt-share FINAL_DEF=build/synth/amphibole_acq.v"
says    = "VT_SHARE FAIL"
needs   = ["build/synth/amphibole_acq.v"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["res_data[62]", "res_data[61]", "res_data[55]", "res_data[54]", "res_data[53]", "res_data[52]", "res_data[51]", "res_data[50]", "res_data[49]", "res_data[48]", "res_data[47]", "res_data[31]", "res_data[30]", "res_data[29]"]
reason = "reserved bits of the result beat, zero in every beat by the interface's format"

# The macro clock gates: a gate that opens one cycle after its access, and a
# gate that stays closed in write cycles.
[[fault]]
name    = "macro_gate_late"
patch   = "tests/faults/macro_gate_late.patch"
command = "make bench-run BENCH_TEST=capture"
says    = "capture search: beat 0 is 0000000000000000, expected 83002d3c00c17357"

[[fault]]
name    = "macro_gate_write_closed"
patch   = "tests/faults/macro_gate_write_closed.patch"
command = "make bench-run BENCH_TEST=edges"
says    = "edges: beat 0 is 0000000000000000, expected 9c00002300004807"

# Two survivors of the mutant draw, which the locked bench cannot see: a
# gate that takes clock_hold inverted stays open outside the reset, and a
# gate that takes clk inverted clocks its macro at the falling edge. The
# unit bench of the wrapper gates checks every macro edge.
[[fault]]
name    = "macro_clock_hold_inverted"
patch   = "tests/faults/macro_clock_hold_inverted.patch"
command = "make macro-gate-check"
says    = "macro edge 1, expected 0 (enable 0, clock_hold 0, scan_en 0)"

[[fault]]
name    = "macro_gate_clock_inverted"
patch   = "tests/faults/macro_gate_clock_inverted.patch"
command = "make macro-gate-check"
says    = "not at a rising edge of clk"

# A register group's clock gate whose enable leaves out the reset, so the
# station's setup registers miss their reset values.
[[fault]]
name    = "ring_setup_gate_no_reset"
patch   = "tests/faults/ring_setup_gate_no_reset.patch"
command = "make bench-run BENCH_TEST=ring"
says    = "reset values: read of 0x04 gives"
