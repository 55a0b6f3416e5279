#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan shift bench from the chain order file
# ============================================================================

import argparse
import random
import re
import sys
from pathlib import Path

CHAINS = 16
RING_CHAIN = 15
EXTRA_CYCLES = 256
LATCH_MASTER = re.compile(r"^(DLL|DHL)\w*_ASAP7_75t_\w+$")
FLOP_MASTER = re.compile(r"^(SDF|DFF)\w*_ASAP7_75t_\w+$")


def fail(message):
    print(f"SCAN_SHIFT FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

def read_chains(path):
    elements = {chain: {} for chain in range(CHAINS)}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        if len(fields) != 6 or not fields[0].isdigit() or not fields[1].isdigit() or fields[5] not in ("0", "1"):
            fail(f"unreadable line {number} of {path}: {text[:80]}")
        chain, position, instance, master, clock, inverts = fields
        chain = int(chain)
        position = int(position)
        if chain >= CHAINS:
            fail(f"chain {chain} at line {number} of {path}")
        if position in elements[chain]:
            fail(f"chain {chain} position {position} given twice in {path}")
        if not (LATCH_MASTER.match(master) or FLOP_MASTER.match(master)):
            fail(f"{master} at line {number} of {path} is neither a scan flop nor a lockup latch")
        expected_clock = "clk_ring" if chain == RING_CHAIN else "clk_core"
        if clock != expected_clock:
            fail(f"chain {chain} element {instance} is clocked by {clock}, expected {expected_clock}")
        elements[chain][position] = (instance, master, int(inverts))

    chains = []
    for chain in range(CHAINS):
        positions = sorted(elements[chain])
        if not positions:
            fail(f"chain {chain} is missing from {path}")
        if positions != list(range(len(positions))):
            fail(f"chain {chain} positions are not 0 to {len(positions) - 1} in {path}")
        flops = sum(1 for position in positions if FLOP_MASTER.match(elements[chain][position][1]))
        parity = 0
        for position in positions:
            parity ^= elements[chain][position][2]
        if flops == 0:
            fail(f"chain {chain} holds no flop")
        chains.append((flops, parity))
    return chains


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

BENCH = """\
// ============================================================================
// scan_shift_tb.sv
// Generated scan flush of all chains
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = {chains};
    localparam int CYCLES = {cycles};
    localparam int LENGTH [CHAINS] = '{{{lengths}}};
    localparam bit INVERT [CHAINS] = '{{{inverts}}};

    logic           clk = 1'b0;
    logic [15:0]    scan_in = '0;
    logic [15:0]    scan_out;
    logic [15:0]    pattern [CYCLES + 2];
    int             compared = 0;
    int             mismatches = 0;

    amphibole_acq dut (
        .clk_core       (clk),
        .rst_core_n     (1'b1),
        .smp_valid      (1'b0),
        .smp_data       (8'd0),
        .res_valid      (),
        .res_data       (),
        .res_ready      (1'b0),
        .clk_ring       (clk),
        .rst_ring_n     (1'b1),
        .ring_in_valid  (1'b0),
        .ring_in_frame  (48'd0),
        .ring_out_valid (),
        .ring_out_frame (),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Both clocks run at the shift rate of 10 ns in phase.
    always #5 clk = ~clk;

    // pattern[k] is applied before rising edge k and leaves chain c after
    // edge k + LENGTH[c] - 1, inverted where the chain inverts. Outputs are
    // read 2 ns after the falling edge, once a lockup latch has opened.
    initial begin
{pattern}
        scan_in = pattern[1];
        for (int edge_count = 1; edge_count <= CYCLES; edge_count++) begin
            @(negedge clk);
            #2;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (edge_count >= LENGTH[chain]) begin
                    logic expected;
                    expected = pattern[edge_count - LENGTH[chain] + 1][chain] ^ INVERT[chain];
                    compared++;
                    if (scan_out[chain] !== expected) begin
                        mismatches++;
                        if (mismatches <= 20)
                            $display("SCAN_SHIFT MISS chain %0d after edge %0d: scan_out %b, expected %b",
                                     chain, edge_count, scan_out[chain], expected);
                    end
                end
            end
            scan_in = pattern[edge_count + 1];
        end
        if (mismatches > 0 || compared == 0) begin
            $display("SCAN_SHIFT FAIL %0d mismatches in %0d bits over %0d chains", mismatches, compared, CHAINS);
            $fatal(1, "scan shift failed");
        end
        $display("SCAN_SHIFT PASS 0 mismatches in %0d bits over %0d chains of {flops} flops", compared, CHAINS);
        $finish;
    end

endmodule
"""

parser = argparse.ArgumentParser(description="generate the scan shift bench")
parser.add_argument("chains", help="chain order file written by the stitch script")
parser.add_argument("bench", help="bench file to write")
parser.add_argument("--seed", type=int, default=1)
arguments = parser.parse_args()

chains = read_chains(arguments.chains)
longest = max(flops for flops, parity in chains)
cycles = longest + EXTRA_CYCLES
generator = random.Random(arguments.seed)
pattern = "\n".join(f"        pattern[{index}] = 16'h{generator.getrandbits(16):04x};"
                    for index in range(cycles + 2))

bench = BENCH.format(chains=CHAINS, cycles=cycles,
                     lengths=", ".join(str(flops) for flops, parity in chains),
                     inverts=", ".join(str(parity) for flops, parity in chains),
                     pattern=pattern, flops=sum(flops for flops, parity in chains))
Path(arguments.bench).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.bench).write_text(bench)

print(f"{'chain':>5} {'flops':>6} {'inverts':>7}")
for chain, (flops, parity) in enumerate(chains):
    print(f"{chain:5d} {flops:6d} {parity:7d}")
print(f"scan_shift.py: bench for {cycles} shift cycles in {arguments.bench}")
