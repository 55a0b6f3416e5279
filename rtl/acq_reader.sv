// ============================================================================
// acq_reader.sv
// Snapshot word register and sample register
// ============================================================================

module acq_reader (
    input  logic           clk,
    input  logic           rst,
    input  logic           scan_en,
    input  logic           stall,
    input  logic           flush,
    input  logic           read_valid,
    input  logic [255:0]   read_data,
    input  logic           feed_valid,
    input  logic [5:0]     feed_field,
    output logic           sample_valid,
    output logic [3:0]     sample
);

    // ------------------------------------------------------------------------
    // Word register
    // ------------------------------------------------------------------------

    // Loaded in the cycle after every read, whatever the stall, because the
    // macro holds its output for that cycle only.
    logic           word_clk;
    logic [255:0]   word;

    acq_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
        word <= read_data;
    end

    // ------------------------------------------------------------------------
    // Sample register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst || flush)
            sample_valid <= 1'b0;
        else if (!stall)
            sample_valid <= feed_valid;
    end

    always_ff @(posedge clk) begin
        if (!stall)
            sample <= word[{feed_field, 2'b00} +: 4];
    end

endmodule
