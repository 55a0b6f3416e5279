// ============================================================================
// fakeram7_256x256.sv
// Simulation model of the 256x256 SRAM macro
// ============================================================================

// Writes replace the addressed word. The read word is valid for one cycle
// after a read and unknown otherwise, as in the macro's timing view.
module fakeram7_256x256 (
    input  logic          clk,
    input  logic          ce_in,
    input  logic          we_in,
    input  logic [7:0]    addr_in,
    input  logic [255:0]   wd_in,
    output logic [255:0]   rd_out
);

    logic [255:0] memory [0:255];

    // Snapshot preload
    // A testbench cannot reach into the design, so each snapshot macro loads
    // its own file. The band and bank are found in the instance path, which
    // holds u_snap_l1 or u_snap_l5 and g_bank[N] in RTL and netlist alike.
    // The file is loaded after PRELOAD_EDGES clock edges, once the reset
    // synchronizers have acted, because registers that start at random
    // before reset can write one word of the snapshot.
    localparam int PRELOAD_EDGES = 16;

    initial begin
        string folder;
        string path;
        string band;
        int    bank;
        path = $sformatf("%m");
        band = "";
        bank = -1;
        for (int i = 0; i + 7 <= path.len(); i++) begin
            if (path.substr(i, i + 6) == "snap_l1") band = "l1";
            if (path.substr(i, i + 6) == "snap_l5") band = "l5";
            if (path.substr(i, i + 6) == "g_bank[") bank = path.getc(i + 7) - "0";
        end
        if ($value$plusargs("snapshot=%s", folder) && band != "" && bank >= 0) begin
            repeat (PRELOAD_EDGES) @(posedge clk);
            $readmemh($sformatf("%s/snap_%s_%0d.hex", folder, band, bank), memory);
        end
    end

    always_ff @(posedge clk) begin
        if (ce_in && we_in)
            memory[addr_in] <= wd_in;
        if (ce_in && !we_in)
            rd_out <= memory[addr_in];
        else
            rd_out <= 'x;
    end

endmodule
