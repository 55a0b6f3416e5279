// ============================================================================
// acq_peaks.sv
// Sorted peak list and result stream
// ============================================================================

module acq_peaks #(
    parameter int LANES = 192
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         search_start,
    input  logic         abort,

    input  logic         detect_valid,
    input  logic [28:0]  detect_energy,
    input  logic [14:0]  detect_cell,
    input  logic [4:0]   detect_bin,
    input  logic         search_end,

    input  logic         combine_busy,
    input  logic         cfar_busy,
    output logic         back_idle,
    output logic         results_waiting,

    output logic         res_valid,
    output logic [63:0]  res_data,
    input  logic         res_ready
);

    localparam int ENTRIES = 8;

    logic         clear;
    logic         beat_accepted;

    assign clear         = rst || abort || search_start;
    assign beat_accepted = res_valid && res_ready;

    // ------------------------------------------------------------------------
    // Detection register
    // ------------------------------------------------------------------------

    logic         detection_clk;
    logic         new_valid;
    logic [28:0]  new_energy;
    logic [14:0]  new_cell;
    logic [4:0]   new_bin;

    acq_clock_gate u_detection_gate (
        .clk         (clk),
        .enable      (detect_valid),
        .test_enable (scan_en),
        .gated_clk   (detection_clk)
    );

    always_ff @(posedge detection_clk) begin
        new_energy <= detect_energy;
        new_cell   <= detect_cell;
        new_bin    <= detect_bin;
    end

    // ------------------------------------------------------------------------
    // Insert position
    // ------------------------------------------------------------------------

    // The detection register is read again one cycle after the compare. The
    // CFAR sends at most one detection in five cycles, so it is still held.
    logic                 entry_valid  [ENTRIES];
    logic [28:0]          entry_energy [ENTRIES];
    logic [14:0]          entry_cell   [ENTRIES];
    logic [4:0]           entry_bin    [ENTRIES];
    logic [ENTRIES-1:0]   ahead;
    logic                 insert;
    logic [1:0]           end_delay;

    always_ff @(posedge clk) begin
        if (clear) begin
            new_valid <= 1'b0;
            insert    <= 1'b0;
            end_delay <= 2'd0;
        end else begin
            new_valid <= detect_valid;
            insert    <= new_valid;
            end_delay <= {end_delay[0], search_end};
        end
    end

    // An entry of equal energy stays ahead of the new detection.
    always_ff @(posedge clk) begin
        for (int index = 0; index < ENTRIES; index++)
            ahead[index] <= entry_valid[index] && (entry_energy[index] >= new_energy);
    end

    // ------------------------------------------------------------------------
    // Entry list
    // ------------------------------------------------------------------------

    logic         list_clk;
    logic         take_new [ENTRIES];
    logic         move_down [ENTRIES];

    acq_clock_gate u_list_gate (
        .clk         (clk),
        .enable      (insert || beat_accepted),
        .test_enable (scan_en),
        .gated_clk   (list_clk)
    );

    always_comb begin
        for (int index = 0; index < ENTRIES; index++) begin
            if (index == 0) begin
                take_new[index]  = insert && !ahead[0];
                move_down[index] = 1'b0;
            end else begin
                take_new[index]  = insert && !ahead[index] && ahead[index - 1];
                move_down[index] = insert && !ahead[index - 1];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int index = 0; index < ENTRIES; index++) begin
            if (clear)
                entry_valid[index] <= 1'b0;
            else if (beat_accepted)
                entry_valid[index] <= (index < ENTRIES - 1) ? entry_valid[(index + 1) % ENTRIES] : 1'b0;
            else if (take_new[index])
                entry_valid[index] <= 1'b1;
            else if (move_down[index])
                entry_valid[index] <= entry_valid[(index + ENTRIES - 1) % ENTRIES];
        end
    end

    always_ff @(posedge list_clk) begin
        for (int index = 0; index < ENTRIES; index++) begin
            if (beat_accepted) begin
                entry_energy[index] <= entry_energy[(index + 1) % ENTRIES];
                entry_cell[index]   <= entry_cell[(index + 1) % ENTRIES];
                entry_bin[index]    <= entry_bin[(index + 1) % ENTRIES];
            end else if (take_new[index]) begin
                entry_energy[index] <= new_energy;
                entry_cell[index]   <= new_cell;
                entry_bin[index]    <= new_bin;
            end else if (move_down[index]) begin
                entry_energy[index] <= entry_energy[(index + ENTRIES - 1) % ENTRIES];
                entry_cell[index]   <= entry_cell[(index + ENTRIES - 1) % ENTRIES];
                entry_bin[index]    <= entry_bin[(index + ENTRIES - 1) % ENTRIES];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Result stream
    // ------------------------------------------------------------------------

    // The list shifts up by one entry on every accepted beat, so the beat is
    // always entry 0 and stays put while res_ready is low.
    logic [2:0]   beat;

    always_ff @(posedge clk) begin
        if (clear) begin
            res_valid       <= 1'b0;
            results_waiting <= 1'b0;
            beat            <= 3'd0;
        end else if (end_delay[1]) begin
            res_valid       <= 1'b1;
            results_waiting <= 1'b1;
            beat            <= 3'd0;
        end else if (beat_accepted) begin
            res_valid       <= (beat != 3'd7);
            results_waiting <= (beat != 3'd7);
            beat            <= beat + 3'd1;
        end
    end

    assign res_data = {64{entry_valid[0]}} & {1'b1, 2'd0, entry_bin[0], 9'd0, entry_cell[0], 3'd0, entry_energy[0]};

    // ------------------------------------------------------------------------
    // Back-end idle
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst)
            back_idle <= 1'b1;
        else
            back_idle <= !(combine_busy || cfar_busy || detect_valid || search_end || new_valid || insert || (end_delay != 2'd0));
    end

endmodule
