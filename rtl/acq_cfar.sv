// ============================================================================
// acq_cfar.sv
// Cell-averaging CFAR over the combined row
// ============================================================================

module acq_cfar #(
    parameter int LANES = 192
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         abort,
    input  logic         setup_load,
    input  logic [7:0]   detect_k,

    input  logic         row_write,
    input  logic         row_bank,
    input  logic [7:0]   row_address,
    input  logic [28:0]  row_energy,

    input  logic         row_done,
    input  logic         row_done_bank,
    input  logic [4:0]   row_done_bin,
    input  logic [14:0]  row_done_cell0,
    input  logic         row_done_last,
    output logic         row_done_ready,

    output logic         detect_valid,
    output logic [28:0]  detect_energy,
    output logic [14:0]  detect_cell,
    output logic [4:0]   detect_bin,
    output logic         search_end,

    output logic         busy
);

    localparam logic signed [9:0]  FIRST_STEP = -10'sd10;
    localparam logic signed [9:0]  LAST_STEP  = 10'(LANES - 1);
    localparam logic signed [9:0]  CELLS      = 10'(LANES);
    localparam logic [15:0]        DELAYS     = 16'd20460;

    typedef enum logic [1:0] {
        IDLE,
        SCAN,
        DRAIN
    } state_t;

    state_t       state;
    logic [4:0]   test_valid;
    logic [4:0]   test_end;
    logic         clear;
    logic         accept;
    logic         work_clk;

    assign clear          = rst || abort;
    assign row_done_ready = (state == IDLE);
    assign accept         = row_done && row_done_ready;
    assign busy           = (state != IDLE);

    acq_clock_gate u_work_gate (
        .clk         (clk),
        .enable      (busy || accept),
        .test_enable (scan_en),
        .gated_clk   (work_clk)
    );

    // ------------------------------------------------------------------------
    // Threshold multiplier
    // ------------------------------------------------------------------------

    // The multiplier is loaded here with the search registers at the start,
    // so that the threshold products see a register beside them.
    logic [7:0]   setup_k;

    always_ff @(posedge clk) begin
        if (setup_load)
            setup_k <= detect_k;
    end

    // ------------------------------------------------------------------------
    // Row setup
    // ------------------------------------------------------------------------

    logic         bank;
    logic [4:0]   bin;
    logic [14:0]  cell0;
    logic         last;

    always_ff @(posedge clk) begin
        if (accept) begin
            bank  <= row_done_bank;
            bin   <= row_done_bin;
            cell0 <= row_done_cell0;
            last  <= row_done_last;
        end
    end

    // ------------------------------------------------------------------------
    // Step and slot sequence
    // ------------------------------------------------------------------------

    // Each step i reads up to five cells, in this slot order: i-11 leaves the
    // left sum, i-3 enters it, i+2 leaves the right sum, i+10 enters it, and
    // cell i itself is tested. Both sums start at zero at i = -10.
    logic signed [9:0]  step;
    logic [2:0]         slot;
    logic signed [9:0]  offset;
    logic signed [9:0]  read_cell;
    logic               in_range;
    logic               read_issue;
    logic               step_done;
    logic               test_step;
    logic               end_step;
    logic               step_clk;

    always_comb begin
        case (slot)
            3'd0:    offset = -10'sd11;
            3'd1:    offset = -10'sd3;
            3'd2:    offset = 10'sd2;
            3'd3:    offset = 10'sd10;
            default: offset = 10'sd0;
        endcase
    end

    assign read_cell  = step + offset;
    assign in_range   = (read_cell >= 10'sd0) && (read_cell < CELLS);
    assign read_issue = (state == SCAN) && in_range;
    assign step_done  = (slot == 3'd4);
    assign test_step  = step_done && (step >= 10'sd0);
    assign end_step   = step_done && (step == LAST_STEP);

    always_ff @(posedge clk) begin
        if (clear)
            state <= IDLE;
        else if (accept)
            state <= SCAN;
        else if ((state == SCAN) && end_step)
            state <= DRAIN;
        else if ((state == DRAIN) && test_end[4])
            state <= IDLE;
    end

    acq_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (accept || (state == SCAN)),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    always_ff @(posedge step_clk) begin
        if (accept) begin
            step <= FIRST_STEP;
            slot <= 3'd0;
        end else if ((state == SCAN) && step_done) begin
            step <= step + 10'sd1;
            slot <= 3'd0;
        end else if (state == SCAN) begin
            slot <= slot + 3'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Row buffers, one per pass parity
    // ------------------------------------------------------------------------

    logic [31:0]  macro_data [2];

    for (genvar index = 0; index < 2; index++) begin : g_row
        logic        hit_write;
        logic        hit_read;
        logic [7:0]  address;

        assign hit_write = row_write && (row_bank == index[0]);
        assign hit_read  = read_issue && (bank == index[0]);
        assign address   = hit_write ? row_address : read_cell[7:0];

        acq_sram_256x32 u_sram (
            .clk        (clk),
            .clock_hold (rst),
            .scan_en    (scan_en),
            .enable     (hit_write || hit_read),
            .write      (hit_write),
            .address    (address),
            .write_data ({3'd0, row_energy}),
            .read_data  (macro_data[index])
        );
    end

    // ------------------------------------------------------------------------
    // Read tags
    // ------------------------------------------------------------------------

    // Index 1 is the macro cycle, index 2 the captured operand.
    logic [2:1]   tag_valid;
    logic         tag_read;
    logic [2:0]   tag_slot [1:2];
    logic [2:1]   tag_test;
    logic [2:1]   tag_end;
    logic [7:0]   tag_index [1:2];
    logic [31:0]  operand;

    always_ff @(posedge clk) begin
        if (clear)
            tag_valid <= '0;
        else
            tag_valid <= {tag_valid[1], state == SCAN};
    end

    always_ff @(posedge clk) begin
        tag_read     <= read_issue;
        tag_test     <= {tag_test[1], test_step};
        tag_end      <= {tag_end[1], end_step};
        tag_slot[1]  <= slot;
        tag_slot[2]  <= tag_slot[1];
        tag_index[1] <= step[7:0];
        tag_index[2] <= tag_index[1];
    end

    // The macro output is only valid in the cycle after a read, so cells
    // outside the row are taken as zero here.
    always_ff @(posedge work_clk) begin
        operand <= tag_read ? macro_data[bank] : 32'd0;
    end

    // ------------------------------------------------------------------------
    // Reference sums
    // ------------------------------------------------------------------------

    logic [31:0]  left_sum;
    logic [31:0]  right_sum;

    always_ff @(posedge work_clk) begin
        if (accept) begin
            left_sum  <= 32'd0;
            right_sum <= 32'd0;
        end else if (tag_valid[2]) begin
            case (tag_slot[2])
                3'd0:    left_sum  <= left_sum - operand;
                3'd1:    left_sum  <= left_sum + operand;
                3'd2:    right_sum <= right_sum - operand;
                3'd3:    right_sum <= right_sum + operand;
                default: ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Threshold test
    // ------------------------------------------------------------------------

    // Stage 0 takes the cell and both final sums, stage 1 forms S, stages 2
    // to 4 form K x S, and the compare is registered at the output.
    logic [28:0]  test_energy [5];
    logic [7:0]   test_index;
    logic [31:0]  test_left;
    logic [31:0]  test_right;
    logic         test_left_short;
    logic         test_right_short;
    logic [32:0]  reference;
    logic [15:0]  cell_sum;
    logic [32:0]  single;
    logic [34:0]  triple;
    logic [14:0]  cell_wrapped [5];
    logic [36:0]  part_low;
    logic [36:0]  part_high;
    logic [40:0]  product;
    logic [34:0]  multiple [4];

    always_ff @(posedge clk) begin
        if (clear) begin
            test_valid <= '0;
            test_end   <= '0;
        end else begin
            test_valid <= {test_valid[3:0], tag_valid[2] && tag_test[2]};
            test_end   <= {test_end[3:0], tag_valid[2] && tag_end[2]};
        end
    end

    always_ff @(posedge work_clk) begin
        test_energy[0]   <= operand[28:0];
        test_index       <= tag_index[2];
        test_left        <= left_sum;
        test_right       <= right_sum;
        test_left_short  <= ({2'd0, tag_index[2]} < 10'd10);
        test_right_short <= (10'(tag_index[2]) + 10'd10 >= CELLS);
    end

    always_ff @(posedge work_clk) begin
        if (test_left_short)
            reference <= {test_right, 1'b0};
        else if (test_right_short)
            reference <= {test_left, 1'b0};
        else
            reference <= 33'(test_left) + 33'(test_right);
        cell_sum       <= 16'(cell0) + 16'(test_index);
        test_energy[1] <= test_energy[0];
    end

    always_ff @(posedge work_clk) begin
        single          <= reference;
        triple          <= 35'(reference) + {1'b0, reference, 1'b0};
        cell_wrapped[2] <= (cell_sum >= DELAYS) ? 15'(cell_sum - DELAYS) : cell_sum[14:0];
        test_energy[2]  <= test_energy[1];
    end

    assign multiple[0] = 35'd0;
    assign multiple[1] = 35'(single);
    assign multiple[2] = {1'b0, single, 1'b0};
    assign multiple[3] = triple;

    always_ff @(posedge work_clk) begin
        part_low        <= 37'(multiple[setup_k[1:0]]) + {multiple[setup_k[3:2]], 2'd0};
        part_high       <= 37'(multiple[setup_k[5:4]]) + {multiple[setup_k[7:6]], 2'd0};
        cell_wrapped[3] <= cell_wrapped[2];
        test_energy[3]  <= test_energy[2];
    end

    always_ff @(posedge work_clk) begin
        product         <= 41'(part_low) + {part_high, 4'd0};
        cell_wrapped[4] <= cell_wrapped[3];
        test_energy[4]  <= test_energy[3];
    end

    // ------------------------------------------------------------------------
    // Detections
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (clear) begin
            detect_valid <= 1'b0;
            search_end   <= 1'b0;
        end else begin
            detect_valid <= test_valid[4] && ({4'd0, test_energy[4], 8'd0} > product);
            search_end   <= test_end[4] && last;
        end
    end

    always_ff @(posedge work_clk) begin
        if (test_valid[4]) begin
            detect_energy <= test_energy[4];
            detect_cell   <= cell_wrapped[4];
            detect_bin    <= bin;
        end
    end

endmodule
