// ============================================================================
// acq_seq.sv
// Sequencer: commands, passes, stall and dumps
// ============================================================================

module acq_seq #(
    parameter int LANES = 192
) (
    input  logic           clk,
    input  logic           rst,
    input  logic           scan_en,

    // Commands and status
    input  logic           cmd_valid,
    input  logic [1:0]     cmd_code,
    input  logic [22:0]    setup_code,
    input  logic [23:0]    setup_window,
    input  logic [12:0]    setup_doppler,
    output logic [3:0]     cmd_outcome,
    output logic [2:0]     status_state,
    output logic           status_snapshot,
    output logic [15:0]    status_passes,

    // Capture
    output logic           capture_open,
    output logic           capture_restart,
    input  logic           capture_done,

    // Snapshot read and sample feed
    output logic           read_enable,
    output logic [10:0]    read_address,
    output logic           feed_valid,
    output logic [5:0]     feed_field,

    // Pipeline
    output logic           stall,
    output logic           flush,
    output logic           window_shift,
    output logic           pass_start,
    output logic [31:0]    frequency_l1,
    output logic [31:0]    frequency_l5,

    // Code generators
    output logic           code_load,
    output logic [15:0]    code_start_phase,
    output logic [9:0]     code_g2_initial,
    output logic [12:0]    code_xb_initial,
    input  logic           code_ready_l1,
    input  logic           code_ready_l5,

    // Dump
    output logic           dump_write,
    output logic           dump_bank,
    output logic           dump_ms,

    // Back end
    output logic           search_start,
    output logic           abort,
    output logic           setup_load,
    output logic           pass_done,
    output logic [4:0]     pass_bin,
    output logic [14:0]    pass_cell0,
    output logic           pass_bank,
    output logic           pass_last,
    input  logic           back_idle,
    input  logic           results_waiting
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam int SAMPLES      = 81840;
    localparam int CELLS        = 20460;
    localparam int PERIOD       = 40920;
    localparam int LAST_READ    = 81792;
    localparam int FIELD_READ   = 61;
    localparam int L1_LANES     = (LANES + 4) / 10 + 1;
    localparam int L1_LINE      = 20 * (L1_LANES - 1) + 1;

    // The sample register takes sample n while the broadcast registers take
    // n - 3, so the dumps start three feeds after the last sample of each
    // millisecond.
    localparam int MS_DUMP_AT   = PERIOD + 3;
    localparam int END_DUMP_AT  = SAMPLES + 3;

    // The L1 line is longer than 2 x LANES for some sizes (LANES = 190 or
    // 196, say), so the clearing dump that fills both lines runs for
    // whichever line needs more double shifts. Every clearing dump, an
    // abort's included, has this one length, as the specification gives it.
    localparam int CLEAR_CYCLES = (LANES > (L1_LINE + 1) / 2) ? LANES : (L1_LINE + 1) / 2;

    // The grid writes the last dump word two edges after the stall falls,
    // and pass_done must follow that write by four cycles or more. The other
    // waits let registered ready and idle flags answer a load or a pass_done.
    localparam int HANDOFF_WAIT = 7;
    localparam int DRAIN_WAIT   = 3;
    localparam int LOAD_WAIT    = 3;

    // Frequency words at bin -10. The L5 word is kept as the quotient and
    // remainder of (b x 6,035,200 + 77) / 154, which is the nearest integer
    // of b x 52,480 x 115 / 154 and has no ties in the bin range.
    localparam logic [31:0] L1_WORD_START  = 32'hFFF7FE00;
    localparam logic [31:0] L1_WORD_STEP   = 32'd52480;
    localparam logic [31:0] L5_WORD_START  = 32'hFFFA0528;
    localparam logic [31:0] L5_WORD_STEP   = 32'd39189;
    localparam logic [7:0]  L5_REST_START  = 8'd61;
    localparam logic [7:0]  L5_REST_STEP   = 8'd94;
    localparam logic [7:0]  L5_DIVISOR     = 8'd154;

    typedef enum logic [3:0] {
        MODE_IDLE,
        MODE_CAPTURE,
        MODE_SETUP,
        MODE_POSITION,
        MODE_LEAD,
        MODE_CLEAR,
        MODE_PRIME,
        MODE_STREAM,
        MODE_FINAL,
        MODE_HANDOFF,
        MODE_DRAIN,
        MODE_ABORT
    } mode_t;

    mode_t          mode;
    mode_t          mode_next;
    logic [16:0]    feed_count;

    // ------------------------------------------------------------------------
    // Search setup and position
    // ------------------------------------------------------------------------

    logic [14:0]    first_cell;
    logic [4:0]     first_bin;
    logic [4:0]     last_bin;
    logic [4:0]     bin;
    logic [14:0]    cell0;
    logic [8:0]     windows_left;
    logic           parity;
    logic [15:0]    passes;
    logic [4:0]     next_bin;
    logic           change_window;
    logic           search_last;

    assign next_bin      = (bin == last_bin) ? first_bin : bin + 5'd1;
    assign change_window = (bin == last_bin) && (windows_left != 9'd1);
    assign search_last   = (bin == last_bin) && (windows_left == 9'd1);

    // ------------------------------------------------------------------------
    // Command decision
    // ------------------------------------------------------------------------

    logic           searching;
    logic           capturing;
    logic           waiting;
    logic           doppler_valid;
    logic           arm_accept;
    logic           start_accept;
    logic           abort_accept;
    logic           abort_dump;

    assign capturing     = (mode == MODE_CAPTURE);
    assign searching     = (mode != MODE_IDLE) && (mode != MODE_CAPTURE);
    assign waiting       = results_waiting && !abort;
    assign doppler_valid = (signed'(setup_doppler[4:0]) >= -5'sd10)
                        && (signed'(setup_doppler[4:0]) <= signed'(setup_doppler[12:8]))
                        && (signed'(setup_doppler[12:8]) <= 5'sd10);

    always_comb begin
        cmd_outcome = 4'd0;
        if (cmd_valid) begin
            case (cmd_code)
                2'd1:    cmd_outcome = searching ? 4'd2 : 4'd1;
                2'd2:    cmd_outcome = capturing ? 4'd3 : searching ? 4'd4 : waiting ? 4'd5 : !doppler_valid ? 4'd9 : 4'd1;
                2'd3:    cmd_outcome = 4'd1;
                default: cmd_outcome = 4'd0;
            endcase
        end
    end

    assign arm_accept   = cmd_valid && cmd_code == 2'd1 && !searching;
    assign start_accept = cmd_valid && cmd_code == 2'd2 && cmd_outcome == 4'd1;
    assign abort_accept = cmd_valid && cmd_code == 2'd3;
    assign abort_dump   = abort_accept && (capturing || searching);

    // ------------------------------------------------------------------------
    // Mode
    // ------------------------------------------------------------------------

    logic [1:0]     setup_step;
    logic [3:0]     wait_count;
    logic [8:0]     dump_count;
    logic           dump_end;
    logic           tune_busy;

    assign dump_end = stall && dump_count == 9'd0;

    always_comb begin
        mode_next = mode;
        case (mode)
            MODE_CAPTURE:  if (capture_done) mode_next = MODE_IDLE;
            MODE_SETUP:    if (setup_step == 2'd3) mode_next = MODE_POSITION;
            MODE_POSITION: if (wait_count == 4'd0 && code_ready_l1 && code_ready_l5 && !tune_busy) mode_next = MODE_LEAD;
            MODE_LEAD:     mode_next = MODE_CLEAR;
            MODE_CLEAR:    if (dump_end) mode_next = MODE_PRIME;
            MODE_PRIME:    if (wait_count == 4'd0) mode_next = MODE_STREAM;
            MODE_STREAM:   if (!stall && feed_count == 17'(END_DUMP_AT)) mode_next = MODE_FINAL;
            MODE_FINAL:    if (dump_end) mode_next = MODE_HANDOFF;
            MODE_HANDOFF:  if (wait_count == 4'd0 && back_idle && !tune_busy) mode_next = search_last ? MODE_DRAIN : MODE_PRIME;
            MODE_DRAIN:    if (wait_count == 4'd0 && back_idle) mode_next = MODE_IDLE;
            MODE_ABORT:    if (dump_end) mode_next = MODE_IDLE;
            default:       mode_next = mode;
        endcase
        if (arm_accept)
            mode_next = MODE_CAPTURE;
        if (start_accept)
            mode_next = MODE_SETUP;
        if (abort_accept)
            mode_next = abort_dump ? MODE_ABORT : MODE_IDLE;
    end

    always_ff @(posedge clk) begin
        if (rst)
            mode <= MODE_IDLE;
        else
            mode <= mode_next;
    end

    // Transition events
    logic           pass_begin;
    logic           handoff;
    logic           ms_dump_begin;
    logic           final_begin;
    logic           clear_begin;

    assign pass_begin    = (mode_next == MODE_PRIME) && (mode != MODE_PRIME);
    assign handoff       = (mode == MODE_HANDOFF) && (mode_next != MODE_HANDOFF) && !abort_accept;
    assign ms_dump_begin = (mode == MODE_STREAM) && !stall && feed_count == 17'(MS_DUMP_AT) && !abort_accept;
    assign final_begin   = (mode == MODE_STREAM) && (mode_next == MODE_FINAL);
    assign clear_begin   = (mode == MODE_LEAD) && (mode_next == MODE_CLEAR);

    always_ff @(posedge clk) begin
        if (rst || start_accept)
            setup_step <= 2'd0;
        else if (mode == MODE_SETUP)
            setup_step <= setup_step + 2'd1;
    end

    always_ff @(posedge clk) begin
        if (rst)
            wait_count <= 4'd0;
        else if (mode == MODE_SETUP && mode_next == MODE_POSITION)
            wait_count <= 4'(LOAD_WAIT);
        else if (pass_begin)
            wait_count <= 4'd1;
        else if (mode == MODE_FINAL && mode_next == MODE_HANDOFF)
            wait_count <= 4'(HANDOFF_WAIT);
        else if (mode_next == MODE_DRAIN && mode != MODE_DRAIN)
            wait_count <= 4'(DRAIN_WAIT);
        else if (wait_count != 4'd0)
            wait_count <= wait_count - 4'd1;
    end

    // ------------------------------------------------------------------------
    // Stall and dump
    // ------------------------------------------------------------------------

    // The stall register is the single source of the pipeline hold and of
    // the lanes' shift. Only an abort can restart a dump in progress.
    always_ff @(posedge clk) begin
        if (rst) begin
            stall      <= 1'b0;
            dump_count <= 9'd0;
        end else if (abort_dump) begin
            stall      <= 1'b1;
            dump_count <= 9'(CLEAR_CYCLES - 1);
        end else if (clear_begin) begin
            stall      <= 1'b1;
            dump_count <= 9'(CLEAR_CYCLES - 1);
        end else if (ms_dump_begin || final_begin) begin
            stall      <= 1'b1;
            dump_count <= 9'(LANES - 1);
        end else if (dump_end) begin
            stall      <= 1'b0;
        end else if (stall) begin
            dump_count <= dump_count - 9'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || abort_accept || clear_begin) begin
            dump_write <= 1'b0;
            dump_ms    <= 1'b0;
        end else if (ms_dump_begin) begin
            dump_write <= 1'b1;
            dump_ms    <= 1'b0;
        end else if (final_begin) begin
            dump_write <= 1'b1;
            dump_ms    <= 1'b1;
        end
    end

    assign dump_bank = parity;

    // The window-shift bit is only read under the stall. It is raised before
    // the clearing dump and after the first dump of the last pass of a
    // window, and dropped when those dumps end.
    always_ff @(posedge clk) begin
        if (rst || abort_accept)
            window_shift <= 1'b0;
        else if (mode == MODE_POSITION && mode_next == MODE_LEAD)
            window_shift <= 1'b1;
        else if (mode == MODE_STREAM && dump_end)
            window_shift <= change_window;
        else if (dump_end)
            window_shift <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (rst)
            flush <= 1'b1;
        else
            flush <= !(mode_next == MODE_PRIME || mode_next == MODE_STREAM || mode_next == MODE_FINAL || mode_next == MODE_HANDOFF);
    end

    // ------------------------------------------------------------------------
    // Snapshot read and sample feed
    // ------------------------------------------------------------------------

    // Word a + 1 is read while field 61 of word a is fed, so it reaches the
    // word register as field 63 goes to the sample register. No dump starts
    // within three feeds of a read, so the read needs no stall. The address
    // is zero outside a read, because the snapshot merges it with the
    // capture's write address.
    logic           read_next;

    assign feed_field = feed_count[5:0];
    assign read_next  = mode == MODE_STREAM && !stall && feed_count[5:0] == 6'(FIELD_READ) && feed_count < 17'(LAST_READ);

    always_ff @(posedge clk) begin
        if (rst || abort_accept) begin
            feed_valid  <= 1'b0;
            read_enable <= 1'b0;
            feed_count  <= '0;
        end else if (pass_begin) begin
            feed_valid  <= 1'b0;
            read_enable <= 1'b1;
            feed_count  <= '0;
        end else if (mode == MODE_PRIME) begin
            feed_valid  <= (wait_count == 4'd0);
            read_enable <= 1'b0;
        end else if (mode == MODE_STREAM && !stall) begin
            feed_valid  <= feed_count < 17'(SAMPLES - 1);
            read_enable <= read_next;
            feed_count  <= feed_count + 17'd1;
        end else begin
            read_enable <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || abort_accept || !read_next)
            read_address <= '0;
        else
            read_address <= feed_count[16:6] + 11'd1;
    end

    always_ff @(posedge clk) begin
        if (rst)
            pass_start <= 1'b0;
        else
            pass_start <= pass_begin;
    end

    // ------------------------------------------------------------------------
    // Search registers
    // ------------------------------------------------------------------------

    logic [22:0]    code_setup;
    logic           setup_clk;

    acq_clock_gate u_setup_gate (
        .clk         (clk),
        .enable      (start_accept),
        .test_enable (scan_en),
        .gated_clk   (setup_clk)
    );

    always_ff @(posedge setup_clk) begin
        code_setup  <= setup_code;
        first_cell  <= setup_window[14:0];
        first_bin   <= setup_doppler[4:0];
        last_bin    <= setup_doppler[12:8];
    end

    // The detection setup is held in its consumers, which load it with the
    // other search registers.
    assign setup_load = start_accept;

    assign code_g2_initial = code_setup[9:0];
    assign code_xb_initial = code_setup[22:10];

    logic           position_clk;

    acq_clock_gate u_position_gate (
        .clk         (clk),
        .enable      (rst || start_accept || (handoff && !search_last)),
        .test_enable (scan_en),
        .gated_clk   (position_clk)
    );

    always_ff @(posedge position_clk) begin
        if (rst) begin
            bin          <= '0;
            windows_left <= '0;
            parity       <= 1'b0;
        end else if (start_accept) begin
            bin          <= setup_doppler[4:0];
            windows_left <= (setup_window[23:16] == 8'd0) ? 9'd256 : {1'b0, setup_window[23:16]};
            parity       <= 1'b0;
        end else if (handoff && !search_last) begin
            bin          <= next_bin;
            windows_left <= change_window ? windows_left - 9'd1 : windows_left;
            parity       <= !parity;
        end
    end

    // Delay cell of lane 0, moving down by LANES at each window change
    logic           origin_clk;

    acq_clock_gate u_origin_gate (
        .clk         (clk),
        .enable      ((mode == MODE_SETUP && setup_step == 2'd0) || (handoff && change_window)),
        .test_enable (scan_en),
        .gated_clk   (origin_clk)
    );

    always_ff @(posedge origin_clk) begin
        if (mode == MODE_SETUP && setup_step == 2'd0)
            cell0 <= (first_cell >= 15'(CELLS)) ? first_cell - 15'(CELLS) : first_cell;
        else if (handoff && change_window)
            cell0 <= (cell0 >= 15'(LANES)) ? cell0 - 15'(LANES) : cell0 + 15'(CELLS - LANES);
    end

    // ------------------------------------------------------------------------
    // Code generator start phase
    // ------------------------------------------------------------------------

    // The generators start CLEAR_CYCLES double shifts ahead of sample 0 of
    // the first window: phase (-2 x cell0 - 2 x CLEAR_CYCLES + 1) mod 40,920.
    logic [16:0]    phase_span;
    logic           span_clk;
    logic           start_phase_clk;

    acq_clock_gate u_span_gate (
        .clk         (clk),
        .enable      (mode == MODE_SETUP && setup_step == 2'd1),
        .test_enable (scan_en),
        .gated_clk   (span_clk)
    );

    always_ff @(posedge span_clk) begin
        phase_span <= {1'b0, cell0, 1'b0} + 17'(2 * CLEAR_CYCLES - 1);
    end

    acq_clock_gate u_start_phase_gate (
        .clk         (clk),
        .enable      (mode == MODE_SETUP && setup_step == 2'd2),
        .test_enable (scan_en),
        .gated_clk   (start_phase_clk)
    );

    always_ff @(posedge start_phase_clk) begin
        code_start_phase <= (phase_span <= 17'(PERIOD)) ? 16'(17'(PERIOD) - phase_span) : 16'(17'(2 * PERIOD) - phase_span);
    end

    always_ff @(posedge clk) begin
        if (rst)
            code_load <= 1'b0;
        else
            code_load <= (mode == MODE_SETUP) && (setup_step == 2'd3) && !abort_accept;
    end

    // ------------------------------------------------------------------------
    // Frequency words
    // ------------------------------------------------------------------------

    // Both words are stepped up from bin -10 to the target, at most twenty
    // steps. This runs at the search start and during the last dump of every
    // pass, when the wipe-off holds no valid sample.
    logic           tune_begin;
    logic [4:0]     tune_target;
    logic [4:0]     tune_bin;
    logic [7:0]     tune_rest;
    logic [8:0]     rest_sum;
    logic           tune_step;
    logic           tune_clk;

    assign tune_begin = (mode == MODE_SETUP && setup_step == 2'd0) || final_begin;
    assign tune_step  = tune_busy && tune_bin != tune_target;
    assign rest_sum   = {1'b0, tune_rest} + {1'b0, L5_REST_STEP};

    always_ff @(posedge clk) begin
        if (rst) begin
            tune_busy   <= 1'b0;
            tune_target <= '0;
        end else if (tune_begin) begin
            tune_busy   <= 1'b1;
            tune_target <= (mode == MODE_SETUP) ? first_bin : next_bin;
        end else if (tune_bin == tune_target) begin
            tune_busy   <= 1'b0;
        end
    end

    acq_clock_gate u_tune_gate (
        .clk         (clk),
        .enable      (rst || tune_begin || tune_step),
        .test_enable (scan_en),
        .gated_clk   (tune_clk)
    );

    always_ff @(posedge tune_clk) begin
        if (rst || tune_begin) begin
            tune_bin     <= -5'sd10;
            tune_rest    <= L5_REST_START;
            frequency_l1 <= L1_WORD_START;
            frequency_l5 <= L5_WORD_START;
        end else if (tune_step) begin
            tune_bin     <= tune_bin + 5'd1;
            tune_rest    <= (rest_sum >= 9'(L5_DIVISOR)) ? 8'(rest_sum - 9'(L5_DIVISOR)) : rest_sum[7:0];
            frequency_l1 <= frequency_l1 + L1_WORD_STEP;
            frequency_l5 <= frequency_l5 + L5_WORD_STEP + ((rest_sum >= 9'(L5_DIVISOR)) ? 32'd1 : 32'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Back end
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            search_start <= 1'b0;
            abort        <= 1'b0;
            pass_done    <= 1'b0;
        end else begin
            search_start <= start_accept;
            abort        <= abort_accept;
            pass_done    <= handoff;
        end
    end

    logic           record_clk;

    acq_clock_gate u_record_gate (
        .clk         (clk),
        .enable      (handoff),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
        pass_bin   <= bin;
        pass_cell0 <= cell0;
        pass_bank  <= parity;
        pass_last  <= search_last;
    end

    // ------------------------------------------------------------------------
    // Capture
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            capture_open    <= 1'b0;
            capture_restart <= 1'b0;
        end else begin
            capture_open    <= (mode_next == MODE_CAPTURE);
            capture_restart <= arm_accept && capturing;
        end
    end

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    // Taken from the next mode, so the status already shows a command in
    // the cycle after it.
    always_ff @(posedge clk) begin
        if (rst)
            status_state <= 3'd0;
        else if (mode_next == MODE_CAPTURE)
            status_state <= 3'd1;
        else if (mode_next != MODE_IDLE)
            status_state <= 3'd2;
        else if (results_waiting && !abort && !abort_accept)
            status_state <= 3'd3;
        else
            status_state <= 3'd0;
    end

    always_ff @(posedge clk) begin
        if (rst || arm_accept)
            status_snapshot <= 1'b0;
        else if (capturing && capture_done && !abort_accept)
            status_snapshot <= 1'b1;
    end

    logic           passes_clk;

    acq_clock_gate u_passes_gate (
        .clk         (clk),
        .enable      (rst || start_accept || handoff),
        .test_enable (scan_en),
        .gated_clk   (passes_clk)
    );

    always_ff @(posedge passes_clk) begin
        if (rst || start_accept)
            passes <= '0;
        else if (handoff)
            passes <= passes + 16'd1;
    end

    assign status_passes = passes;

endmodule
