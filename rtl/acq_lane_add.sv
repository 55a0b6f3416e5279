// ============================================================================
// acq_lane_add.sv
// Accumulator add of a biased sample term
// ============================================================================

module acq_lane_add (
    input  logic [21:0]    accumulator,
    input  logic [4:0]     term,
    output logic [21:0]    sum
);

    // The term is 0 to 18, so only the low five bits need a real add. The
    // upper bits are incremented from the register alone, off the broadcast
    // path, and the carry only selects.
    logic [5:0]    low;
    logic [16:0]   upper_incremented;

    assign low               = {1'b0, accumulator[4:0]} + {1'b0, term};
    assign upper_incremented = accumulator[21:5] + 17'd1;
    assign sum[21:5]         = low[5] ? upper_incremented : accumulator[21:5];
    assign sum[4:0]          = low[4:0];

endmodule
