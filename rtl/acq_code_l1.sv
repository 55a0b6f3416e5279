// ============================================================================
// acq_code_l1.sv
// L1 C/A code generator at the code line head
// ============================================================================

module acq_code_l1 (
    input  logic           clk,
    input  logic           rst,
    input  logic           scan_en,
    input  logic           load,
    input  logic [9:0]     g2_initial,
    input  logic [15:0]    start_phase,
    input  logic           stall,
    input  logic           head_valid,
    input  logic           head_window_shift,
    output logic           ready,
    output logic           code_first,
    output logic           code_second
);

    localparam int SAMPLES_PER_CHIP = 40;

    // ------------------------------------------------------------------------
    // Next chip
    // ------------------------------------------------------------------------

    // Stage i of a register is bit i. Both registers repeat after 1,023
    // chips, which is one code period, so no chip count is kept.
    logic [10:1]   g1;
    logic [10:1]   g2;
    logic [10:1]   g1_next;
    logic [10:1]   g2_next;

    assign g1_next = {g1[9:1], g1[3] ^ g1[10]};
    assign g2_next = {g2[9:1], g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10]};

    // ------------------------------------------------------------------------
    // Stepping
    // ------------------------------------------------------------------------

    logic [5:0]    position;
    logic [15:0]   remaining;
    logic          seeking;
    logic          step_one;
    logic          step_two;
    logic          chip_step;
    logic          seek_clk;

    assign step_one  = head_valid && !stall && !seeking;
    assign step_two  = head_window_shift && stall && !seeking;
    assign chip_step = (seeking && remaining >= 16'(SAMPLES_PER_CHIP))
                    || (step_one && position == 6'(SAMPLES_PER_CHIP - 1))
                    || (step_two && position >= 6'(SAMPLES_PER_CHIP - 2));

    acq_clock_gate u_seek_gate (
        .clk         (clk),
        .enable      (rst || load || seeking),
        .test_enable (scan_en),
        .gated_clk   (seek_clk)
    );

    always_ff @(posedge seek_clk) begin
        if (rst) begin
            seeking   <= 1'b0;
            ready     <= 1'b0;
            remaining <= '0;
        end else if (load) begin
            seeking   <= 1'b1;
            ready     <= 1'b0;
            remaining <= start_phase;
        end else if (seeking && remaining >= 16'(SAMPLES_PER_CHIP)) begin
            remaining <= remaining - 16'(SAMPLES_PER_CHIP);
        end else if (seeking) begin
            seeking   <= 1'b0;
            ready     <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || load)
            position <= '0;
        else if (seeking && remaining < 16'(SAMPLES_PER_CHIP))
            position <= remaining[5:0];
        else if (step_one && position == 6'(SAMPLES_PER_CHIP - 1))
            position <= '0;
        else if (step_one)
            position <= position + 6'd1;
        else if (step_two && position >= 6'(SAMPLES_PER_CHIP - 2))
            position <= position + 6'd2 - 6'(SAMPLES_PER_CHIP);
        else if (step_two)
            position <= position + 6'd2;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            g1 <= '1;
            g2 <= '1;
        end else if (load) begin
            g1 <= '1;
            g2 <= g2_initial;
        end else if (chip_step) begin
            g1 <= g1_next;
            g2 <= g2_next;
        end
    end

    // ------------------------------------------------------------------------
    // Code samples
    // ------------------------------------------------------------------------

    assign code_first  = g1[10] ^ g2[10];
    assign code_second = (position == 6'(SAMPLES_PER_CHIP - 1)) ? (g1_next[10] ^ g2_next[10]) : code_first;

endmodule
