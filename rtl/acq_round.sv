// ============================================================================
// acq_round.sv
// Rounding of a 22-bit sum to 12 bits
// ============================================================================

module acq_round (
    input  logic               clk,
    input  logic [3:0]         shift,
    input  logic signed [21:0] value,
    output logic signed [11:0] rounded
);

    // ------------------------------------------------------------------------
    // Half-up bias
    // ------------------------------------------------------------------------

    logic signed [22:0]  bias;
    logic signed [22:0]  biased;

    always_comb begin
        bias = '0;
        if (shift != 4'd0)
            bias[5'(shift) - 5'd1] = 1'b1;
    end

    always_ff @(posedge clk) begin
        biased <= 23'(value) + bias;
    end

    // ------------------------------------------------------------------------
    // Shift and saturate
    // ------------------------------------------------------------------------

    logic signed [22:0]  shifted;
    logic                above;
    logic                below;

    always_ff @(posedge clk) begin
        shifted <= biased >>> shift;
    end

    assign above   = !shifted[22] && (shifted[21:11] != 11'd0);
    assign below   = shifted[22] && (shifted[21:11] != 11'h7ff);
    assign rounded = above ? 12'sd2047 : (below ? -12'sd2048 : shifted[11:0]);

endmodule
