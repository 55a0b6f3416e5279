// ============================================================================
// acq_capture.sv
// Sample bus capture into the snapshot
// ============================================================================

module acq_capture (
    input  logic           clk,
    input  logic           rst,
    input  logic           scan_en,
    input  logic           open,
    input  logic           restart,
    input  logic           smp_valid,
    input  logic [7:0]     smp_data,
    output logic           done,
    output logic           write_enable,
    output logic [10:0]    write_address,
    output logic [255:0]   write_data_l1,
    output logic [255:0]   write_data_l5
);

    localparam int SAMPLES = 81840;
    localparam int PAD_FIELDS = 16;

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    // A sample counts only if the capture was open in the cycle it was on the
    // bus, so the first sample taken is the one in the cycle after the arm.
    logic         port_valid;
    logic [7:0]   port_data;

    always_ff @(posedge clk) begin
        if (rst)
            port_valid <= 1'b0;
        else
            port_valid <= smp_valid && open;
    end

    always_ff @(posedge clk) begin
        port_data <= smp_data;
    end

    // ------------------------------------------------------------------------
    // Sample count and padding
    // ------------------------------------------------------------------------

    logic [16:0]  taken;
    logic [4:0]   pad;
    logic         accept;
    logic         full;
    logic         count_clear;
    logic         count_clk;

    assign full   = (taken == 17'(SAMPLES));
    assign accept = port_valid && !full && !restart;

    // The count is cleared in every cycle in which the capture is closed,
    // which is nearly all of them, so the gate opens for that clear only
    // while the count is nonzero.
    assign count_clear = rst || restart || (!open && taken != 17'd0);

    acq_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (count_clear || accept),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
        if (rst || !open || restart)
            taken <= '0;
        else if (accept)
            taken <= taken + 17'd1;
    end

    // The last word holds 48 samples. Sixteen zero fields are shifted in
    // behind them before it is written.
    always_ff @(posedge clk) begin
        if (rst || !open || restart)
            pad <= '0;
        else if (accept && taken == 17'(SAMPLES - 1))
            pad <= 5'(PAD_FIELDS);
        else if (pad != 5'd0)
            pad <= pad - 5'd1;
    end

    // ------------------------------------------------------------------------
    // Word packing
    // ------------------------------------------------------------------------

    logic         pack_clk;
    logic [7:0]   pack_in;

    assign pack_in = (pad != 5'd0) ? 8'd0 : port_data;

    acq_clock_gate u_pack_gate (
        .clk         (clk),
        .enable      (accept || pad != 5'd0),
        .test_enable (scan_en),
        .gated_clk   (pack_clk)
    );

    always_ff @(posedge pack_clk) begin
        write_data_l1 <= {pack_in[3:0], write_data_l1[255:4]};
        write_data_l5 <= {pack_in[7:4], write_data_l5[255:4]};
    end

    // ------------------------------------------------------------------------
    // Snapshot write
    // ------------------------------------------------------------------------

    // The macro samples the packed word at the same edge at which the next
    // sample shifts in, so the word needs no copy.
    logic         word_full;
    logic         last_word;

    assign word_full = accept && taken[5:0] == 6'd63;
    assign last_word = pad == 5'd1;

    // The address is zero outside a write, because the snapshot merges it
    // with the read address.
    always_ff @(posedge clk) begin
        if (rst || !open || restart) begin
            write_enable  <= 1'b0;
            write_address <= '0;
            done          <= 1'b0;
        end else begin
            write_enable  <= word_full || last_word;
            write_address <= (word_full || last_word) ? taken[16:6] : 11'd0;
            done          <= last_word;
        end
    end

endmodule
