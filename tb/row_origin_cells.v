// ============================================================================
// row_origin_cells.v
// Free models of the clock gate, tie cells and SRAM macros
// ============================================================================

module ICGx2_ASAP7_75t_L (
    output GCLK,
    input  CLK,
    input  ENA,
    input  SE
);

    reg enable_latch;

    always @*
        if (!CLK)
            enable_latch = ENA | SE;

    assign GCLK = CLK & enable_latch;

endmodule

module TIEHIx1_ASAP7_75t_L (
    output H
);

    assign H = 1'b1;

endmodule

module TIELOx1_ASAP7_75t_L (
    output L
);

    assign L = 1'b0;

endmodule

module fakeram7_256x256 (
    input          clk,
    input          ce_in,
    input          we_in,
    input  [7:0]   addr_in,
    input  [255:0] wd_in,
    output [255:0] rd_out
);

    (* anyseq *) reg [255:0] value;

    assign rd_out = value;

endmodule

module fakeram_256x64 (
    input         clk,
    input         ce_in,
    input         we_in,
    input  [7:0]  addr_in,
    input  [63:0] wd_in,
    output [63:0] rd_out
);

    (* anyseq *) reg [63:0] value;

    assign rd_out = value;

endmodule

module fakeram7_128x64 (
    input         clk,
    input         ce_in,
    input         we_in,
    input  [6:0]  addr_in,
    input  [63:0] wd_in,
    output [63:0] rd_out
);

    (* anyseq *) reg [63:0] value;

    assign rd_out = value;

endmodule

module fakeram7_256x32 (
    input         clk,
    input         ce_in,
    input         we_in,
    input  [7:0]  addr_in,
    input  [31:0] wd_in,
    output [31:0] rd_out
);

    (* anyseq *) reg [31:0] value;

    assign rd_out = value;

endmodule
