// ============================================================================
// acq_code_l5.sv
// L5 pilot code generator at the code line head
// ============================================================================

module acq_code_l5 (
    input  logic           clk,
    input  logic           rst,
    input  logic           scan_en,
    input  logic           load,
    input  logic [12:0]    xb_initial,
    input  logic [15:0]    start_phase,
    input  logic           stall,
    input  logic           head_valid,
    input  logic           head_window_shift,
    output logic           ready,
    output logic           code_first,
    output logic           code_second
);

    localparam int SAMPLES_PER_CHIP = 4;
    localparam int XA_LAST_CHIP     = 8189;
    localparam int LAST_CHIP        = 10229;

    // ------------------------------------------------------------------------
    // Next chip
    // ------------------------------------------------------------------------

    // Stage i of a register is bit i. Stages shift toward the higher stage
    // and the chip is the last stage.
    logic [13:1]   xa;
    logic [13:1]   xb;
    logic [13:0]   chip;
    logic [13:1]   xa_next;
    logic [13:1]   xb_next;
    logic [13:0]   chip_next;

    always_comb begin
        xa_next   = {xa[12:1], xa[9] ^ xa[10] ^ xa[12] ^ xa[13]};
        xb_next   = {xb[12:1], xb[1] ^ xb[3] ^ xb[4] ^ xb[6] ^ xb[7] ^ xb[8] ^ xb[12] ^ xb[13]};
        chip_next = chip + 14'd1;
        if (chip == 14'(XA_LAST_CHIP))
            xa_next = '1;
        if (chip == 14'(LAST_CHIP)) begin
            xa_next   = '1;
            xb_next   = xb_initial;
            chip_next = '0;
        end
    end

    // ------------------------------------------------------------------------
    // Stepping
    // ------------------------------------------------------------------------

    // After a load the generator steps one chip a cycle until fewer than
    // four samples of the start phase remain, then runs with the lanes.
    logic [1:0]    position;
    logic [15:0]   remaining;
    logic          seeking;
    logic          step_one;
    logic          step_two;
    logic          chip_step;
    logic          seek_clk;

    assign step_one  = head_valid && !stall && !seeking;
    assign step_two  = head_window_shift && stall && !seeking;
    assign chip_step = (seeking && remaining >= 16'(SAMPLES_PER_CHIP))
                    || (step_one && position == 2'(SAMPLES_PER_CHIP - 1))
                    || (step_two && position >= 2'(SAMPLES_PER_CHIP - 2));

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
            position <= remaining[1:0];
        else if (step_one)
            position <= position + 2'd1;
        else if (step_two)
            position <= position + 2'd2;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            xa   <= '1;
            xb   <= '1;
            chip <= '0;
        end else if (load) begin
            xa   <= '1;
            xb   <= xb_initial;
            chip <= '0;
        end else if (chip_step) begin
            xa   <= xa_next;
            xb   <= xb_next;
            chip <= chip_next;
        end
    end

    // ------------------------------------------------------------------------
    // Code samples
    // ------------------------------------------------------------------------

    // The first sample enters the line on a single shift. A double shift
    // also takes the second, which belongs to the next chip after the
    // last sample of a chip.
    assign code_first  = xa[13] ^ xb[13];
    assign code_second = (position == 2'(SAMPLES_PER_CHIP - 1)) ? (xa_next[13] ^ xb_next[13]) : code_first;

endmodule
