// ============================================================================
// acq_square.sv
// Pipelined square of a 13-bit magnitude
// ============================================================================

module acq_square (
    input  logic         clk,
    input  logic [12:0]  magnitude,
    output logic [25:0]  square
);

    // ------------------------------------------------------------------------
    // Digit products
    // ------------------------------------------------------------------------

    // The magnitude is split into digits of 5, 4 and 4 bits. The three squares
    // and the two outer cross products do not overlap, so they are packed.
    logic [4:0]   high;
    logic [3:0]   middle;
    logic [3:0]   low;
    logic [25:0]  squares;
    logic [16:0]  outer;
    logic [8:0]   inner;

    assign high   = magnitude[12:8];
    assign middle = magnitude[7:4];
    assign low    = magnitude[3:0];

    always_ff @(posedge clk) begin
        squares <= {10'(high * high), 8'(middle * middle), 8'(low * low)};
        outer   <= {9'(high * middle), 8'(middle * low)};
        inner   <= 9'(high * low);
    end

    // ------------------------------------------------------------------------
    // Sum
    // ------------------------------------------------------------------------

    logic [25:0]  partial;
    logic [8:0]   inner_held;

    always_ff @(posedge clk) begin
        partial    <= squares + {4'd0, outer, 5'd0};
        inner_held <= inner;
    end

    always_ff @(posedge clk) begin
        square <= partial + {8'd0, inner_held, 9'd0};
    end

endmodule
