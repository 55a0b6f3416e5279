// ============================================================================
// acq_grid_l1.sv
// L1 partial grid, one shared macro
// ============================================================================

module acq_grid_l1 #(
    parameter int LANES = 192
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         l1_dump_valid,
    input  logic         l1_dump_bank,
    input  logic         l1_dump_ms,
    input  logic [4:0]   l1_dump_addr,
    input  logic [43:0]  l1_dump_data,

    input  logic         read_request,
    input  logic         read_bank,
    input  logic         read_ms,
    input  logic [4:0]   read_address,
    output logic         read_grant,
    output logic         read_valid,
    output logic [43:0]  read_data
);

    // ------------------------------------------------------------------------
    // Dump write register
    // ------------------------------------------------------------------------

    logic         write_valid;
    logic [6:0]   write_address;
    logic [63:0]  write_word;
    logic         write_clk;

    acq_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (l1_dump_valid),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge clk) begin
        if (rst)
            write_valid <= 1'b0;
        else
            write_valid <= l1_dump_valid;
    end

    always_ff @(posedge write_clk) begin
        write_address <= {l1_dump_bank, l1_dump_ms, l1_dump_addr};
        write_word    <= {10'd0, l1_dump_data[43:22], 10'd0, l1_dump_data[21:0]};
    end

    // ------------------------------------------------------------------------
    // Shared port, dump write first
    // ------------------------------------------------------------------------

    logic         read_fire;
    logic         read_pending;
    logic         enable;
    logic [6:0]   address;
    logic [63:0]  macro_data;

    assign read_grant = !write_valid;
    assign read_fire  = read_request && read_grant;
    assign enable     = write_valid || read_fire;
    assign address    = write_valid ? write_address : {read_bank, read_ms, read_address};

    acq_sram_128x64 u_sram (
        .clk        (clk),
        .clock_hold (rst),
        .scan_en    (scan_en),
        .enable     (enable),
        .write      (write_valid),
        .address    (address),
        .write_data (write_word),
        .read_data  (macro_data)
    );

    always_ff @(posedge clk) begin
        if (rst)
            read_pending <= 1'b0;
        else
            read_pending <= read_fire;
    end

    // ------------------------------------------------------------------------
    // Read capture
    // ------------------------------------------------------------------------

    // The macro output is only valid in the cycle after the read.
    logic         capture_clk;

    acq_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge clk) begin
        if (rst)
            read_valid <= 1'b0;
        else
            read_valid <= read_pending;
    end

    always_ff @(posedge capture_clk) begin
        read_data <= {macro_data[53:32], macro_data[21:0]};
    end

endmodule
