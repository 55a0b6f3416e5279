// ============================================================================
// fakeram7_256x32.sv
// Simulation model of the 256x32 SRAM macro
// ============================================================================

// Writes replace the addressed word. The read word is valid for one cycle
// after a read and unknown otherwise, as in the macro's timing view.
module fakeram7_256x32 (
    input  logic          clk,
    input  logic          ce_in,
    input  logic          we_in,
    input  logic [7:0]    addr_in,
    input  logic [31:0]   wd_in,
    output logic [31:0]   rd_out
);

    logic [31:0] memory [0:255];

    always_ff @(posedge clk) begin
        if (ce_in && we_in)
            memory[addr_in] <= wd_in;
        if (ce_in && !we_in)
            rd_out <= memory[addr_in];
        else
            rd_out <= 'x;
    end

endmodule
