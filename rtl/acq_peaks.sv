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
    logic         head_valid;
    logic         skid_valid;
    logic         pop;

    // The list pops its head whenever the skid register is empty, so the pop
    // and the list's clock gate depend on registers alone and never on res_ready.
    assign clear = rst || abort || search_start;
    assign pop   = head_valid && !skid_valid;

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
    logic         valid_clk;
    logic         take_new [ENTRIES];
    logic         move_down [ENTRIES];

    acq_clock_gate u_list_gate (
        .clk         (clk),
        .enable      (insert || pop),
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

    acq_clock_gate u_valid_gate (
        .clk         (clk),
        .enable      (clear || insert || pop),
        .test_enable (scan_en),
        .gated_clk   (valid_clk)
    );

    always_ff @(posedge valid_clk) begin
        for (int index = 0; index < ENTRIES; index++) begin
            if (clear)
                entry_valid[index] <= 1'b0;
            else if (pop)
                entry_valid[index] <= (index < ENTRIES - 1) ? entry_valid[(index + 1) % ENTRIES] : 1'b0;
            else if (take_new[index])
                entry_valid[index] <= 1'b1;
            else if (move_down[index])
                entry_valid[index] <= entry_valid[(index + ENTRIES - 1) % ENTRIES];
        end
    end

    always_ff @(posedge list_clk) begin
        for (int index = 0; index < ENTRIES; index++) begin
            if (pop) begin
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
    // List head
    // ------------------------------------------------------------------------

    // The list shifts up by one entry on every pop, so the head beat is
    // always entry 0.
    logic [2:0]   beat;
    logic [49:0]  head_word;

    always_ff @(posedge clk) begin
        if (clear) begin
            head_valid <= 1'b0;
            beat       <= 3'd0;
        end else if (end_delay[1]) begin
            head_valid <= 1'b1;
            beat       <= 3'd0;
        end else if (pop) begin
            head_valid <= (beat != 3'd7);
            beat       <= beat + 3'd1;
        end
    end

    assign head_word = {50{entry_valid[0]}} & {1'b1, entry_bin[0], entry_cell[0], entry_energy[0]};

    // ------------------------------------------------------------------------
    // Output slice
    // ------------------------------------------------------------------------

    // res_ready reaches only out_valid, skid_valid and the load select of
    // out_word. A beat popped while the output register is held waits in
    // the skid register.
    logic         slice_clk;
    logic         out_valid;
    logic         out_ready;
    logic [49:0]  out_word;
    logic [49:0]  skid_word;

    assign out_ready = !out_valid || res_ready;

    acq_clock_gate u_slice_gate (
        .clk         (clk),
        .enable      (head_valid || skid_valid),
        .test_enable (scan_en),
        .gated_clk   (slice_clk)
    );

    always_ff @(posedge clk) begin
        if (clear) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else if (out_ready) begin
            out_valid  <= head_valid || skid_valid;
            skid_valid <= 1'b0;
        end else begin
            skid_valid <= head_valid || skid_valid;
        end
    end

    always_ff @(posedge slice_clk) begin
        if (!skid_valid)
            skid_word <= head_word;
        if (out_ready)
            out_word <= skid_valid ? skid_word : head_word;
    end

    assign res_valid       = out_valid;
    assign res_data        = {out_word[49], 2'd0, out_word[48:44], 9'd0, out_word[43:29], 3'd0, out_word[28:0]};
    assign results_waiting = head_valid || skid_valid || out_valid;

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
