// ============================================================================
// acq_lane.sv
// One correlator lane, I and Q accumulators
// ============================================================================

module acq_lane (
    input  logic           accumulate_clk,
    input  logic           stall,
    input  logic           tap,
    input  logic [4:0]     biased_i,
    input  logic [4:0]     biased_i_negated,
    input  logic [4:0]     biased_q,
    input  logic [4:0]     biased_q_negated,
    input  logic [43:0]    chain_in,
    output logic [43:0]    chain_out
);

    logic [21:0]   accumulator_i;
    logic [21:0]   accumulator_q;
    logic [4:0]    term_i;
    logic [4:0]    term_q;
    logic [21:0]   sum_i;
    logic [21:0]   sum_q;

    // Code multiply
    assign term_i = tap ? biased_i_negated : biased_i;
    assign term_q = tap ? biased_q_negated : biased_q;

    acq_lane_add u_add_i (
        .accumulator (accumulator_i),
        .term        (term_i),
        .sum         (sum_i)
    );

    acq_lane_add u_add_q (
        .accumulator (accumulator_q),
        .term        (term_q),
        .sum         (sum_q)
    );

    // Under the stall the lane takes its neighbour's sums, so the array
    // shifts toward the tail.
    always_ff @(posedge accumulate_clk) begin
        if (stall) begin
            accumulator_i <= chain_in[21:0];
            accumulator_q <= chain_in[43:22];
        end else begin
            accumulator_i <= sum_i;
            accumulator_q <= sum_q;
        end
    end

    assign chain_out = {accumulator_q, accumulator_i};

endmodule
