// ============================================================================
// acq_combine.sv
// Coherent L1/L5 combiner
// ============================================================================

module acq_combine #(
    parameter int LANES = 192
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         abort,

    input  logic         pass_done,
    input  logic         pass_bank,
    input  logic [4:0]   pass_bin,
    input  logic [14:0]  pass_cell0,
    input  logic         pass_last,
    input  logic         setup_load,
    input  logic [3:0]   detect_shift,

    output logic         l5_read_request,
    output logic         l5_read_bank,
    output logic [7:0]   l5_read_address,
    input  logic         l5_read_grant,
    input  logic         l5_read_valid,
    input  logic [43:0]  l5_read_data_ms0,
    input  logic [43:0]  l5_read_data_ms1,

    output logic         l1_read_request,
    output logic         l1_read_bank,
    output logic         l1_read_ms,
    output logic [4:0]   l1_read_address,
    input  logic         l1_read_grant,
    input  logic         l1_read_valid,
    input  logic [43:0]  l1_read_data,

    output logic         row_write,
    output logic         row_bank,
    output logic [7:0]   row_address,
    output logic [28:0]  row_energy,

    output logic         row_done,
    output logic         row_done_bank,
    output logic [4:0]   row_done_bin,
    output logic [14:0]  row_done_cell0,
    output logic         row_done_last,
    input  logic         row_done_ready,

    output logic         busy
);

    localparam logic [7:0] LAST_CELL = 8'(LANES - 1);
    localparam logic [7:0] CELLS     = 8'(LANES);

    typedef enum logic [2:0] {
        IDLE,
        READ_L1_MS0,
        READ_L1_MS1,
        READ_L5,
        WAIT_OPERANDS,
        ROTATE,
        DRAIN,
        HAND_OVER
    } state_t;

    state_t       state;
    logic         clear;
    logic         working;
    logic         work_clk;

    assign clear   = rst || abort;
    assign working = (state != IDLE) && (state != HAND_OVER);

    acq_clock_gate u_work_gate (
        .clk         (clk),
        .enable      (working),
        .test_enable (scan_en),
        .gated_clk   (work_clk)
    );

    // ------------------------------------------------------------------------
    // Waiting pass
    // ------------------------------------------------------------------------

    logic         pending;
    logic         pending_bank;
    logic [4:0]   pending_bin;
    logic [14:0]  pending_cell0;
    logic         pending_last;
    logic         start;

    assign start = (state == IDLE) && pending;

    always_ff @(posedge clk) begin
        if (clear)
            pending <= 1'b0;
        else if (pass_done)
            pending <= 1'b1;
        else if (start)
            pending <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (pass_done) begin
            pending_bank  <= pass_bank;
            pending_bin   <= pass_bin;
            pending_cell0 <= pass_cell0;
            pending_last  <= pass_last;
        end
    end

    // The bank is reset because it steers the L5 grid's arbitration.
    always_ff @(posedge clk) begin
        if (rst)
            row_done_bank <= 1'b0;
        else if (start)
            row_done_bank <= pending_bank;
    end

    always_ff @(posedge clk) begin
        if (start) begin
            row_done_bin   <= pending_bin;
            row_done_cell0 <= pending_cell0;
            row_done_last  <= pending_last;
        end
    end

    assign busy = pending || pass_done || (state != IDLE);

    // ------------------------------------------------------------------------
    // Cell sequence
    // ------------------------------------------------------------------------

    // The L1 partner floor((k + 5) / 10) is counted, not divided. It moves on
    // when phase, which is (k + 5) mod 10, wraps to zero.
    logic [7:0]   cell_index;
    logic [3:0]   phase;
    logic [4:0]   partner;
    logic [3:0]   tuple;
    logic         operands_ready;
    logic         last_tuple;
    logic         partner_moves;
    logic [7:0]   written;
    logic         sequence_clk;
    logic         written_clk;

    assign last_tuple    = (tuple == 4'd15);
    assign partner_moves = (phase == 4'd9);

    always_ff @(posedge clk) begin
        if (clear) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE:
                    if (pending)
                        state <= READ_L1_MS0;
                READ_L1_MS0:
                    if (l1_read_grant)
                        state <= READ_L1_MS1;
                READ_L1_MS1:
                    if (l1_read_grant)
                        state <= READ_L5;
                READ_L5:
                    if (l5_read_grant)
                        state <= WAIT_OPERANDS;
                WAIT_OPERANDS:
                    if (operands_ready)
                        state <= ROTATE;
                ROTATE:
                    if (last_tuple && (cell_index == LAST_CELL))
                        state <= DRAIN;
                    else if (last_tuple && partner_moves)
                        state <= READ_L1_MS0;
                    else if (last_tuple)
                        state <= READ_L5;
                DRAIN:
                    if (written == CELLS)
                        state <= HAND_OVER;
                HAND_OVER:
                    if (row_done_ready)
                        state <= IDLE;
                default:
                    state <= IDLE;
            endcase
        end
    end

    acq_clock_gate u_sequence_gate (
        .clk         (clk),
        .enable      (start || ((state == ROTATE) && last_tuple)),
        .test_enable (scan_en),
        .gated_clk   (sequence_clk)
    );

    always_ff @(posedge sequence_clk) begin
        if (start) begin
            cell_index    <= 8'd0;
            phase   <= 4'd5;
            partner <= 5'd0;
        end else if ((state == ROTATE) && last_tuple) begin
            cell_index    <= cell_index + 8'd1;
            phase   <= partner_moves ? 4'd0 : phase + 4'd1;
            partner <= partner_moves ? partner + 5'd1 : partner;
        end
    end

    always_ff @(posedge clk) begin
        if (state == ROTATE)
            tuple <= tuple + 4'd1;
        else
            tuple <= 4'd0;
    end

    assign row_done = (state == HAND_OVER);

    // ------------------------------------------------------------------------
    // Grid reads
    // ------------------------------------------------------------------------

    assign l1_read_request = (state == READ_L1_MS0) || (state == READ_L1_MS1);
    assign l1_read_bank    = row_done_bank;
    assign l1_read_ms      = (state == READ_L1_MS1);
    assign l1_read_address = partner;

    assign l5_read_request = (state == READ_L5);
    assign l5_read_bank    = row_done_bank;
    assign l5_read_address = cell_index;

    // ------------------------------------------------------------------------
    // Detection shift
    // ------------------------------------------------------------------------

    // The shift is loaded here with the search registers at the start, so
    // that the rounding adders see a register beside them.
    logic [3:0]         setup_shift;

    always_ff @(posedge clk) begin
        if (setup_load)
            setup_shift <= detect_shift;
    end

    // ------------------------------------------------------------------------
    // Rounding
    // ------------------------------------------------------------------------

    // Both L1 words of a partner are read in order, so the returning
    // millisecond is tracked by a toggle.
    logic               take_l1;
    logic               take_l5;
    logic               l1_return_ms;
    logic signed [21:0] round_in  [4];
    logic signed [11:0] round_out [4];
    logic [1:0]         round_valid;
    logic [1:0]         round_l1;
    logic [1:0]         round_ms;

    assign take_l1 = l1_read_valid && working;
    assign take_l5 = l5_read_valid && working;

    always_ff @(posedge clk) begin
        if (clear || start)
            l1_return_ms <= 1'b0;
        else if (take_l1)
            l1_return_ms <= !l1_return_ms;
    end

    assign round_in[0] = take_l1 ? l1_read_data[21:0]  : l5_read_data_ms0[21:0];
    assign round_in[1] = take_l1 ? l1_read_data[43:22] : l5_read_data_ms0[43:22];
    assign round_in[2] = l5_read_data_ms1[21:0];
    assign round_in[3] = l5_read_data_ms1[43:22];

    for (genvar part = 0; part < 4; part++) begin : g_round
        acq_round u_round (
            .clk     (work_clk),
            .shift   (setup_shift),
            .value   (round_in[part]),
            .rounded (round_out[part])
        );
    end

    always_ff @(posedge clk) begin
        if (clear)
            round_valid <= 2'b00;
        else
            round_valid <= {round_valid[0], take_l1 || take_l5};
    end

    always_ff @(posedge clk) begin
        round_l1 <= {round_l1[0], take_l1};
        round_ms <= {round_ms[0], l1_return_ms};
    end

    // ------------------------------------------------------------------------
    // Operand registers
    // ------------------------------------------------------------------------

    logic signed [11:0] u_i [2];
    logic signed [11:0] u_q [2];
    logic signed [11:0] v_i [2];
    logic signed [11:0] v_q [2];
    logic signed [12:0] a_i [2];
    logic signed [12:0] a_q [2];
    logic               store_l1;
    logic               store_l5;
    logic               store_ms;
    logic               u_loaded;
    logic [1:0]         l1_in_flight;
    logic               l1_issue;
    logic               a_store;

    assign store_l1 = round_valid[1] && round_l1[1];
    assign store_l5 = round_valid[1] && !round_l1[1];
    assign store_ms = round_ms[1];

    always_ff @(posedge work_clk) begin
        if (store_l1) begin
            v_i[store_ms] <= round_out[0];
            v_q[store_ms] <= round_out[1];
        end
        if (store_l5) begin
            u_i[0] <= round_out[0];
            u_q[0] <= round_out[1];
            u_i[1] <= round_out[2];
            u_q[1] <= round_out[3];
        end
    end

    // Operands are complete once the L5 word is in and no L1 word or its
    // 45 degree product is still on its way.
    assign l1_issue       = l1_read_request && l1_read_grant;
    assign operands_ready = u_loaded && (l1_in_flight == 2'd0) && !store_l5;

    always_ff @(posedge clk) begin
        if (clear || start)
            u_loaded <= 1'b0;
        else if (store_l5)
            u_loaded <= 1'b1;
        else if ((state == WAIT_OPERANDS) && operands_ready)
            u_loaded <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (clear || start)
            l1_in_flight <= 2'd0;
        else if (l1_issue && !a_store)
            l1_in_flight <= l1_in_flight + 2'd1;
        else if (a_store && !l1_issue)
            l1_in_flight <= l1_in_flight - 2'd1;
    end

    // ------------------------------------------------------------------------
    // 45 degree product of the L1 value
    // ------------------------------------------------------------------------

    // (181 x + 128) / 256 is built from shifted terms of x over three stages.
    logic [3:0]         product_valid;
    logic [3:0]         product_ms;
    logic signed [12:0] difference;
    logic signed [12:0] total;
    logic signed [20:0] term_a_i;
    logic signed [20:0] term_b_i;
    logic signed [20:0] term_c_i;
    logic signed [20:0] term_a_q;
    logic signed [20:0] term_b_q;
    logic signed [20:0] term_c_q;
    logic signed [20:0] sum_ab_i;
    logic signed [20:0] sum_ab_q;
    logic signed [20:0] held_c_i;
    logic signed [20:0] held_c_q;
    logic signed [20:0] product_i;
    logic signed [20:0] product_q;

    always_ff @(posedge clk) begin
        if (clear)
            product_valid <= 4'd0;
        else
            product_valid <= {product_valid[2:0], store_l1};
    end

    always_ff @(posedge clk) begin
        product_ms <= {product_ms[2:0], store_ms};
    end

    always_ff @(posedge work_clk) begin
        difference <= 13'(v_i[product_ms[0]]) - 13'(v_q[product_ms[0]]);
        total      <= 13'(v_i[product_ms[0]]) + 13'(v_q[product_ms[0]]);
    end

    always_ff @(posedge work_clk) begin
        term_a_i <= (21'(difference) <<< 7) + (21'(difference) <<< 5);
        term_b_i <= (21'(difference) <<< 4) + (21'(difference) <<< 2);
        term_c_i <= 21'(difference) + 21'sd128;
        term_a_q <= (21'(total) <<< 7) + (21'(total) <<< 5);
        term_b_q <= (21'(total) <<< 4) + (21'(total) <<< 2);
        term_c_q <= 21'(total) + 21'sd128;
    end

    always_ff @(posedge work_clk) begin
        sum_ab_i <= term_a_i + term_b_i;
        sum_ab_q <= term_a_q + term_b_q;
        held_c_i <= term_c_i;
        held_c_q <= term_c_q;
    end

    assign product_i = sum_ab_i + held_c_i;
    assign product_q = sum_ab_q + held_c_q;
    assign a_store   = product_valid[3];

    always_ff @(posedge work_clk) begin
        if (a_store) begin
            a_i[product_ms[3]] <= 13'(product_i >>> 8);
            a_q[product_ms[3]] <= 13'(product_q >>> 8);
        end
    end

    // ------------------------------------------------------------------------
    // Rotation select
    // ------------------------------------------------------------------------

    // Tuple {ms, r}: odd r uses the 45 degree product, r[2:1] picks the
    // quarter turn as a swap and two negations.
    logic               tuple_ms;
    logic [2:0]         rotation;
    logic signed [12:0] base_i;
    logic signed [12:0] base_q;
    logic signed [11:0] select_u_i;
    logic signed [11:0] select_u_q;
    logic signed [12:0] select_x_i;
    logic signed [12:0] select_x_q;
    logic               select_negate_i;
    logic               select_negate_q;

    assign tuple_ms = tuple[3];
    assign rotation = tuple[2:0];
    assign base_i   = rotation[0] ? a_i[tuple_ms] : 13'(v_i[tuple_ms]);
    assign base_q   = rotation[0] ? a_q[tuple_ms] : 13'(v_q[tuple_ms]);

    always_ff @(posedge work_clk) begin
        select_u_i      <= u_i[tuple_ms];
        select_u_q      <= u_q[tuple_ms];
        select_x_i      <= rotation[1] ? base_q : base_i;
        select_x_q      <= rotation[1] ? base_i : base_q;
        select_negate_i <= (rotation[2:1] == 2'd1) || (rotation[2:1] == 2'd2);
        select_negate_q <= rotation[2];
    end

    // ------------------------------------------------------------------------
    // Tuple flags
    // ------------------------------------------------------------------------

    // Index n holds the flags of the tuple whose data is in stage n.
    logic [8:1]   tuple_valid;
    logic [7:1]   tuple_first;
    logic [8:1]   tuple_last;
    logic [8:1]   tuple_ms_flag;

    always_ff @(posedge clk) begin
        if (clear)
            tuple_valid <= '0;
        else
            tuple_valid <= {tuple_valid[7:1], state == ROTATE};
    end

    always_ff @(posedge clk) begin
        tuple_first   <= {tuple_first[6:1], rotation == 3'd0};
        tuple_last    <= {tuple_last[7:1], rotation == 3'd7};
        tuple_ms_flag <= {tuple_ms_flag[7:1], tuple_ms};
    end

    // ------------------------------------------------------------------------
    // Sum, magnitude and square
    // ------------------------------------------------------------------------

    logic signed [13:0] y_i;
    logic signed [13:0] y_q;
    logic [12:0]        magnitude_i;
    logic [12:0]        magnitude_q;
    logic [25:0]        square_i;
    logic [25:0]        square_q;

    always_ff @(posedge work_clk) begin
        if (select_negate_i)
            y_i <= 14'(select_u_i) - 14'(select_x_i);
        else
            y_i <= 14'(select_u_i) + 14'(select_x_i);
        if (select_negate_q)
            y_q <= 14'(select_u_q) - 14'(select_x_q);
        else
            y_q <= 14'(select_u_q) + 14'(select_x_q);
    end

    always_ff @(posedge work_clk) begin
        magnitude_i <= y_i[13] ? 13'(-y_i) : 13'(y_i);
        magnitude_q <= y_q[13] ? 13'(-y_q) : 13'(y_q);
    end

    acq_square u_square_i (
        .clk       (work_clk),
        .magnitude (magnitude_i),
        .square    (square_i)
    );

    acq_square u_square_q (
        .clk       (work_clk),
        .magnitude (magnitude_q),
        .square    (square_q)
    );

    // ------------------------------------------------------------------------
    // Energy, largest rotation, cell sum
    // ------------------------------------------------------------------------

    logic [26:0]  energy;
    logic [26:0]  largest;
    logic [26:0]  first_ms;

    always_ff @(posedge work_clk) begin
        energy <= 27'(square_i) + 27'(square_q);
    end

    always_ff @(posedge work_clk) begin
        if (tuple_valid[7] && (tuple_first[7] || (energy > largest)))
            largest <= energy;
    end

    always_ff @(posedge work_clk) begin
        if (tuple_valid[8] && tuple_last[8] && !tuple_ms_flag[8])
            first_ms <= largest;
        if (tuple_valid[8] && tuple_last[8] && tuple_ms_flag[8])
            row_energy <= 29'(first_ms) + 29'(largest);
    end

    always_ff @(posedge clk) begin
        if (clear)
            row_write <= 1'b0;
        else
            row_write <= tuple_valid[8] && tuple_last[8] && tuple_ms_flag[8];
    end

    acq_clock_gate u_written_gate (
        .clk         (clk),
        .enable      (clear || start || row_write),
        .test_enable (scan_en),
        .gated_clk   (written_clk)
    );

    always_ff @(posedge written_clk) begin
        if (clear || start)
            written <= 8'd0;
        else if (row_write)
            written <= written + 8'd1;
    end

    assign row_address = written;
    assign row_bank    = row_done_bank;

endmodule
