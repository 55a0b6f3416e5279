// ============================================================================
// acq_lanes.sv
// Lane array of one band with broadcast and dump
// ============================================================================

module acq_lanes #(
    parameter int LANE_COUNT   = 192,
    parameter int SPACING      = 2,
    parameter int ADDRESS_BITS = 8
) (
    input  logic                      clk,
    input  logic                      rst,
    input  logic                      scan_en,
    input  logic                      stall,
    input  logic                      flush,
    input  logic                      window_shift,
    input  logic                      wiped_valid,
    input  logic [4:0]                biased_i,
    input  logic [4:0]                biased_i_negated,
    input  logic [4:0]                biased_q,
    input  logic [4:0]                biased_q_negated,
    input  logic                      code_first,
    input  logic                      code_second,
    output logic                      head_valid,
    output logic                      head_window_shift,
    input  logic                      dump_write,
    input  logic                      dump_bank,
    input  logic                      dump_ms,
    output logic                      dump_valid,
    output logic                      dump_bank_out,
    output logic                      dump_ms_out,
    output logic [ADDRESS_BITS-1:0]   dump_address,
    output logic [43:0]               dump_data
);

    localparam int GROUPS      = (LANE_COUNT + 15) / 16;
    localparam int GROUP_LANES = (LANE_COUNT + GROUPS - 1) / GROUPS;
    localparam int LINE_LENGTH = (LANE_COUNT - 1) * SPACING + 1;

    // ------------------------------------------------------------------------
    // Broadcast registers and clock gates
    // ------------------------------------------------------------------------

    // Each group has its own copy of the wiped sample, so the last stage
    // before the accumulators drives about sixteen lanes. The window-shift
    // bit is loaded in every cycle because it is only used under the stall.
    logic                 group_valid        [GROUPS];
    logic                 group_window_shift [GROUPS];
    logic [4:0]           group_i            [GROUPS];
    logic [4:0]           group_i_negated    [GROUPS];
    logic [4:0]           group_q            [GROUPS];
    logic [4:0]           group_q_negated    [GROUPS];
    logic [GROUPS-1:0]    accumulate_clk;
    logic [GROUPS-1:0]    code_clk;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic         valid;
        logic         shift;
        logic [4:0]   value_i;
        logic [4:0]   value_i_negated;
        logic [4:0]   value_q;
        logic [4:0]   value_q_negated;

        always_ff @(posedge clk) begin
            if (rst || flush)
                valid <= 1'b0;
            else if (!stall)
                valid <= wiped_valid;
        end

        always_ff @(posedge clk) begin
            if (rst)
                shift <= 1'b0;
            else
                shift <= window_shift;
        end

        always_ff @(posedge clk) begin
            if (!stall) begin
                value_i         <= biased_i;
                value_i_negated <= biased_i_negated;
                value_q         <= biased_q;
                value_q_negated <= biased_q_negated;
            end
        end

        assign group_valid[group]        = valid;
        assign group_window_shift[group] = shift;
        assign group_i[group]            = value_i;
        assign group_i_negated[group]    = value_i_negated;
        assign group_q[group]            = value_q;
        assign group_q_negated[group]    = value_q_negated;

        acq_clock_gate u_accumulate_gate (
            .clk         (clk),
            .enable      (valid || stall),
            .test_enable (scan_en),
            .gated_clk   (accumulate_clk[group])
        );

        acq_clock_gate u_code_gate (
            .clk         (clk),
            .enable      ((valid && !stall) || (shift && stall)),
            .test_enable (scan_en),
            .gated_clk   (code_clk[group])
        );
    end

    assign head_valid        = group_valid[0];
    assign head_window_shift = group_window_shift[0];

    // ------------------------------------------------------------------------
    // Code line
    // ------------------------------------------------------------------------

    // Position 0 is at the head and lane k taps position k x SPACING. The
    // line shifts by one on a valid sample and by two under the stall with
    // the window-shift bit, taking the generator's first and second samples.
    // Each group clocks its own part of the line.
    wire  [LINE_LENGTH-1:0]   line;
    logic [LINE_LENGTH-1:0]   shifted_one;
    logic [LINE_LENGTH-1:0]   shifted_two;

    assign shifted_one = {line[LINE_LENGTH-2:0], code_first};
    assign shifted_two = {line[LINE_LENGTH-3:0], code_first, code_second};

    for (genvar group = 0; group < GROUPS; group++) begin : g_line
        localparam int FIRST = group * GROUP_LANES * SPACING;
        localparam int LAST  = ((group + 1) * GROUP_LANES * SPACING > LINE_LENGTH) ? LINE_LENGTH - 1 : (group + 1) * GROUP_LANES * SPACING - 1;

        logic [LAST:FIRST]  part;

        always_ff @(posedge code_clk[group]) begin
            if (stall)
                part <= shifted_two[LAST:FIRST];
            else
                part <= shifted_one[LAST:FIRST];
        end

        assign line[LAST:FIRST] = part;
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    // Every lane adds 40,920 terms of 0 to 18 in a millisecond, each 9 above
    // the true product, so the upper bits only count up. The dump fills the
    // lanes with -40,920 x 9 instead of zero, so the sums come out exact.
    localparam logic [21:0] START = 22'h3A6168;

    logic [43:0]    chain [LANE_COUNT+1];

    assign chain[0] = {START, START};

    for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_lane
        localparam int GROUP = lane / GROUP_LANES;

        acq_lane u_lane (
            .accumulate_clk   (accumulate_clk[GROUP]),
            .stall            (stall),
            .tap              (line[lane * SPACING]),
            .biased_i         (group_i[GROUP]),
            .biased_i_negated (group_i_negated[GROUP]),
            .biased_q         (group_q[GROUP]),
            .biased_q_negated (group_q_negated[GROUP]),
            .chain_in         (chain[lane]),
            .chain_out        (chain[lane+1])
        );
    end

    // ------------------------------------------------------------------------
    // Dump tail
    // ------------------------------------------------------------------------

    // The tail lane leaves first, so the address counts down from the last
    // lane. A dump longer than the array shifts out start values, which are
    // not written.
    logic [ADDRESS_BITS-1:0]  dump_lane;
    logic                     dump_active;
    logic                     dump_clk;

    always_ff @(posedge clk) begin
        if (rst || !stall) begin
            dump_lane   <= ADDRESS_BITS'(LANE_COUNT - 1);
            dump_active <= 1'b1;
        end else if (dump_lane == '0) begin
            dump_active <= 1'b0;
        end else begin
            dump_lane   <= dump_lane - 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst)
            dump_valid <= 1'b0;
        else
            dump_valid <= stall && dump_active && dump_write;
    end

    acq_clock_gate u_dump_gate (
        .clk         (clk),
        .enable      (stall),
        .test_enable (scan_en),
        .gated_clk   (dump_clk)
    );

    always_ff @(posedge dump_clk) begin
        dump_address  <= dump_lane;
        dump_bank_out <= dump_bank;
        dump_ms_out   <= dump_ms;
        dump_data     <= chain[LANE_COUNT];
    end

endmodule
