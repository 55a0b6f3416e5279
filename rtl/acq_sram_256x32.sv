// ============================================================================
// acq_sram_256x32.sv
// Single-port 256x32 SRAM wrapper with its own clock gate
// ============================================================================

module acq_sram_256x32 (
    input  logic          clk,
    input  logic          clock_hold,
    input  logic          scan_en,
    input  logic          enable,
    input  logic          write,
    input  logic [7:0]    address,
    input  logic [31:0]   write_data,
    output logic [31:0]   read_data
);

    // The macro's clock runs only in the cycles of an access, while
    // clock_hold is high (the reset, in which the snapshot models count their
    // preload edges) and through scan shift. The gate samples the same enable
    // as the macro's ce_in, at the same edge, so each access sees the edge it
    // had without the gate.
    logic macro_clk;

    acq_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable || clock_hold),
        .test_enable (scan_en),
        .gated_clk   (macro_clk)
    );

    fakeram7_256x32 u_macro (
        .clk     (macro_clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
