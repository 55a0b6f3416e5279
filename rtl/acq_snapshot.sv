// ============================================================================
// acq_snapshot.sv
// One band's snapshot, five 256x256 macros
// ============================================================================

module acq_snapshot (
    input  logic           clk,
    input  logic           rst,
    input  logic           scan_en,
    input  logic           write_enable,
    input  logic [10:0]    write_address,
    input  logic [255:0]   write_data,
    input  logic           read_enable,
    input  logic [10:0]    read_address,
    output logic           read_valid,
    output logic [255:0]   read_data
);

    localparam int BANKS = 5;

    // Capture and search never overlap, and both addresses are zero outside
    // their own access cycles, so the two are simply merged.
    logic [10:0]        address;
    logic [BANKS-1:0]   bank_enable;
    logic [BANKS-1:0]   bank_read;
    logic [255:0]       bank_data [BANKS];

    assign address = write_address | read_address;

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
        assign bank_enable[bank] = (write_enable || read_enable) && address[10:8] == 3'(bank);

        acq_sram_256x256 u_sram (
            .clk        (clk),
            .clock_hold (rst),
            .scan_en    (scan_en),
            .enable     (bank_enable[bank]),
            .write      (write_enable),
            .address    (address[7:0]),
            .write_data (write_data),
            .read_data  (bank_data[bank])
        );
    end

    // ------------------------------------------------------------------------
    // Read select
    // ------------------------------------------------------------------------

    // The macro output is valid for one cycle after a read only, so the
    // select is the registered bank of that read and idle banks give zero.
    always_ff @(posedge clk) begin
        if (rst) begin
            read_valid <= 1'b0;
            bank_read  <= '0;
        end else begin
            read_valid <= read_enable && !write_enable;
            for (int bank = 0; bank < BANKS; bank++)
                bank_read[bank] <= read_enable && !write_enable && address[10:8] == 3'(bank);
        end
    end

    always_comb begin
        read_data = '0;
        for (int bank = 0; bank < BANKS; bank++)
            read_data = read_data | (bank_data[bank] & {256{bank_read[bank]}});
    end

endmodule
