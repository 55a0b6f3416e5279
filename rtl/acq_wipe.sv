// ============================================================================
// acq_wipe.sv
// Carrier NCO and wipe-off for one band
// ============================================================================

module acq_wipe (
    input  logic           clk,
    input  logic           rst,
    input  logic           stall,
    input  logic           flush,
    input  logic           pass_start,
    input  logic [31:0]    frequency,
    input  logic           sample_valid,
    input  logic [3:0]     sample,
    output logic           wiped_valid,
    output logic [4:0]     biased_i,
    output logic [4:0]     biased_i_negated,
    output logic [4:0]     biased_q,
    output logic [4:0]     biased_q_negated
);

    // ------------------------------------------------------------------------
    // Transport register
    // ------------------------------------------------------------------------

    logic           transport_valid;
    logic [3:0]     transport_sample;

    always_ff @(posedge clk) begin
        if (rst || flush)
            transport_valid <= 1'b0;
        else if (!stall)
            transport_valid <= sample_valid;
    end

    always_ff @(posedge clk) begin
        if (!stall)
            transport_sample <= sample;
    end

    // ------------------------------------------------------------------------
    // Phase accumulator
    // ------------------------------------------------------------------------

    // The phase belongs to the sample in the transport register and moves
    // on only when that sample goes on, so it is zero at sample 0 of a pass.
    logic [31:0]    phase;

    always_ff @(posedge clk) begin
        if (rst || pass_start)
            phase <= '0;
        else if (transport_valid && !stall)
            phase <= phase + frequency;
    end

    // ------------------------------------------------------------------------
    // Levels
    // ------------------------------------------------------------------------

    logic signed [4:0]  level_i;
    logic signed [4:0]  level_q;
    logic signed [4:0]  cosine;
    logic signed [4:0]  sine;

    assign level_i = transport_sample[0] ? 5'sd3 : 5'sd1;
    assign level_q = transport_sample[2] ? 5'sd3 : 5'sd1;

    always_comb begin
        case (phase[31:29])
            3'd0:    cosine = 5'sd2;
            3'd1:    cosine = 5'sd1;
            3'd2:    cosine = -5'sd1;
            3'd3:    cosine = -5'sd2;
            3'd4:    cosine = -5'sd2;
            3'd5:    cosine = -5'sd1;
            3'd6:    cosine = 5'sd1;
            default: cosine = 5'sd2;
        endcase
    end

    always_comb begin
        case (phase[31:29])
            3'd0:    sine = 5'sd1;
            3'd1:    sine = 5'sd2;
            3'd2:    sine = 5'sd2;
            3'd3:    sine = 5'sd1;
            3'd4:    sine = -5'sd1;
            3'd5:    sine = -5'sd2;
            3'd6:    sine = -5'sd2;
            default: sine = -5'sd1;
        endcase
    end

    // ------------------------------------------------------------------------
    // Wipe-off
    // ------------------------------------------------------------------------

    // Products and sums
    logic signed [4:0]  product_ic;
    logic signed [4:0]  product_qs;
    logic signed [4:0]  product_qc;
    logic signed [4:0]  product_is;
    logic signed [4:0]  sum_i;
    logic signed [4:0]  sum_q;

    assign product_ic = transport_sample[1] ? -(level_i * cosine) : level_i * cosine;
    assign product_qs = transport_sample[3] ? -(level_q * sine) : level_q * sine;
    assign product_qc = transport_sample[3] ? -(level_q * cosine) : level_q * cosine;
    assign product_is = transport_sample[1] ? -(level_i * sine) : level_i * sine;
    assign sum_i      = product_ic + product_qs;
    assign sum_q      = product_qc - product_is;

    // ------------------------------------------------------------------------
    // Wiped sample register
    // ------------------------------------------------------------------------

    // The lanes add the wiped value, or its negation, plus 9, so that every
    // term is 0 to 18 and the accumulators only count up.
    always_ff @(posedge clk) begin
        if (rst || flush)
            wiped_valid <= 1'b0;
        else if (!stall)
            wiped_valid <= transport_valid;
    end

    always_ff @(posedge clk) begin
        if (!stall) begin
            biased_i         <= 5'sd9 + sum_i;
            biased_i_negated <= 5'sd9 - sum_i;
            biased_q         <= 5'sd9 + sum_q;
            biased_q_negated <= 5'sd9 - sum_q;
        end
    end

endmodule
