// ============================================================================
// acq_grid_l5.sv
// L5 partial grid, four double-buffered macros
// ============================================================================

module acq_grid_l5 #(
    parameter int LANES = 192
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         l5_dump_valid,
    input  logic         l5_dump_bank,
    input  logic         l5_dump_ms,
    input  logic [7:0]   l5_dump_addr,
    input  logic [43:0]  l5_dump_data,

    input  logic         read_request,
    input  logic         read_bank,
    input  logic [7:0]   read_address,
    output logic         read_grant,
    output logic         read_valid,
    output logic [43:0]  read_data_ms0,
    output logic [43:0]  read_data_ms1
);

    // ------------------------------------------------------------------------
    // Dump write register
    // ------------------------------------------------------------------------

    logic         write_valid;
    logic         write_bank;
    logic         write_ms;
    logic [7:0]   write_address;
    logic [63:0]  write_word;
    logic         write_clk;

    acq_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (l5_dump_valid),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge clk) begin
        if (rst)
            write_valid <= 1'b0;
        else
            write_valid <= l5_dump_valid;
    end

    always_ff @(posedge write_clk) begin
        write_bank    <= l5_dump_bank;
        write_ms      <= l5_dump_ms;
        write_address <= l5_dump_addr;
        write_word    <= {10'd0, l5_dump_data[43:22], 10'd0, l5_dump_data[21:0]};
    end

    // ------------------------------------------------------------------------
    // Read arbitration
    // ------------------------------------------------------------------------

    // A dump write into the bank being read takes both of its macros' cycle.
    logic         read_fire;
    logic         read_pending;
    logic         read_pending_bank;

    assign read_grant = !(write_valid && (write_bank == read_bank));
    assign read_fire  = read_request && read_grant;

    always_ff @(posedge clk) begin
        if (rst)
            read_pending <= 1'b0;
        else
            read_pending <= read_fire;
    end

    always_ff @(posedge clk) begin
        if (read_fire)
            read_pending_bank <= read_bank;
    end

    // ------------------------------------------------------------------------
    // Macros, index {bank, ms}
    // ------------------------------------------------------------------------

    logic [63:0]  macro_data [4];

    for (genvar index = 0; index < 4; index++) begin : g_macro
        logic        hit_write;
        logic        hit_read;
        logic        enable;
        logic [7:0]  address;

        assign hit_write = write_valid && ({write_bank, write_ms} == 2'(index));
        assign hit_read  = read_fire && (read_bank == index[1]);
        assign enable    = hit_write || hit_read;
        assign address   = hit_write ? write_address : read_address;

        acq_sram_256x64 u_sram (
            .clk        (clk),
            .clock_hold (rst),
            .scan_en    (scan_en),
            .enable     (enable),
            .write      (hit_write),
            .address    (address),
            .write_data (write_word),
            .read_data  (macro_data[index])
        );
    end

    // ------------------------------------------------------------------------
    // Read capture
    // ------------------------------------------------------------------------

    // The macro output is only valid in the cycle after the read.
    logic         capture_clk;
    logic [63:0]  word_ms0;
    logic [63:0]  word_ms1;

    acq_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    assign word_ms0 = read_pending_bank ? macro_data[2] : macro_data[0];
    assign word_ms1 = read_pending_bank ? macro_data[3] : macro_data[1];

    always_ff @(posedge clk) begin
        if (rst)
            read_valid <= 1'b0;
        else
            read_valid <= read_pending;
    end

    always_ff @(posedge capture_clk) begin
        read_data_ms0 <= {word_ms0[53:32], word_ms0[21:0]};
        read_data_ms1 <= {word_ms1[53:32], word_ms1[21:0]};
    end

endmodule
