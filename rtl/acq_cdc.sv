// ============================================================================
// acq_cdc.sv
// Command and status handshake between ring and core
// ============================================================================

module acq_cdc (
    input  logic        clk_core,
    input  logic        rst_core,
    input  logic        clk_ring,
    input  logic        scan_en,

    // Ring side
    input  logic        ring_request,
    input  logic [1:0]  ring_command,
    input  logic        ring_reset_flag,
    input  logic [22:0] ring_code,
    input  logic [23:0] ring_window,
    input  logic [12:0] ring_doppler,
    input  logic [15:0] ring_detect,
    output logic        ring_acknowledge,
    output logic        ring_core_reset,
    output logic [2:0]  held_state,
    output logic        held_snapshot,
    output logic [15:0] held_passes,
    output logic [3:0]  held_outcome,

    // Sequencer side
    output logic        cmd_valid,
    output logic [1:0]  cmd_code,
    output logic [22:0] setup_code,
    output logic [23:0] setup_window,
    output logic [12:0] setup_doppler,
    output logic [15:0] setup_detect,
    input  logic [3:0]  cmd_outcome,
    input  logic [2:0]  status_state,
    input  logic        status_snapshot,
    input  logic [15:0] status_passes
);

    localparam logic [1:0] CMD_START = 2'd2;

    typedef enum logic [2:0] {
        STEP_IDLE,
        STEP_TAKE,
        STEP_ISSUE,
        STEP_SETTLE,
        STEP_SAMPLE,
        STEP_ACKNOWLEDGE
    } step_t;

    // ------------------------------------------------------------------------
    // Synchronizers into the core
    // ------------------------------------------------------------------------

    logic request_sync;
    logic ring_reset_sync;

    acq_sync #(.WIDTH(1)) u_sync_request (
        .clk (clk_core),
        .d   (ring_request),
        .q   (request_sync)
    );

    acq_sync #(.WIDTH(1)) u_sync_ring_reset (
        .clk (clk_core),
        .d   (ring_reset_flag),
        .q   (ring_reset_sync)
    );

    // ------------------------------------------------------------------------
    // Synchronizers into the ring
    // ------------------------------------------------------------------------

    logic acknowledge;
    logic core_reset_flag;

    acq_sync #(.WIDTH(1)) u_sync_acknowledge (
        .clk (clk_ring),
        .d   (acknowledge),
        .q   (ring_acknowledge)
    );

    acq_sync #(.WIDTH(1)) u_sync_core_reset (
        .clk (clk_ring),
        .d   (core_reset_flag),
        .q   (ring_core_reset)
    );

    // ------------------------------------------------------------------------
    // Core reset flag
    // ------------------------------------------------------------------------

    // The flag outlives the reset until the station's copy of it has come
    // back and the request is seen low. A short reset could otherwise end
    // before the station sees it, and a command that the station launched
    // meanwhile would run and still be reported as ended by reset. The hold
    // count covers one round trip through both synchronizers, so an echo of
    // an earlier flag is not taken for this one.
    logic       flag_echo;
    logic [4:0] flag_hold;

    acq_sync #(.WIDTH(1)) u_sync_flag_echo (
        .clk (clk_core),
        .d   (ring_core_reset),
        .q   (flag_echo)
    );

    always_ff @(posedge clk_core) begin
        if (rst_core) begin
            flag_hold <= 5'd31;
        end else if (flag_hold != 5'd0) begin
            flag_hold <= flag_hold - 5'd1;
        end
    end

    always_ff @(posedge clk_core) begin
        if (rst_core) begin
            core_reset_flag <= 1'b1;
        end else if (flag_hold == 5'd0 && flag_echo && !request_sync) begin
            core_reset_flag <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Core handshake
    // ------------------------------------------------------------------------

    step_t step;
    logic  request_taken;
    logic  setup_taken;

    assign request_taken = step == STEP_IDLE && request_sync && !ring_reset_sync && !core_reset_flag;
    assign setup_taken   = step == STEP_TAKE && request_sync && cmd_code == CMD_START;

    always_ff @(posedge clk_core) begin
        if (rst_core) begin
            step        <= STEP_IDLE;
            cmd_valid   <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            cmd_valid <= 1'b0;
            case (step)
                STEP_IDLE: begin
                    if (request_taken) begin
                        step <= STEP_TAKE;
                    end
                end
                STEP_TAKE: begin
                    // A request that the core has taken always runs, and
                    // this step does not look at the request again. That is
                    // safe because the station holds a raised request for
                    // at least one ring cycle (4.0 ns, about six core
                    // cycles), even when a ring reset cuts it short, and the
                    // synchronizer delays its fall as much as its rise. So
                    // the synchronized request is still high here, and the
                    // setup copy of a start (setup_taken) is made in this
                    // cycle. It loads at the fourth or fifth core edge after
                    // the request rose, at most 3.4 ns, so before a ring
                    // reset can return the station's setup registers to
                    // their reset values.
                    step      <= STEP_ISSUE;
                    cmd_valid <= cmd_code != 2'd0;
                end
                STEP_ISSUE: begin
                    step <= STEP_SETTLE;
                end
                STEP_SETTLE: begin
                    step <= STEP_SAMPLE;
                end
                STEP_SAMPLE: begin
                    step        <= STEP_ACKNOWLEDGE;
                    acknowledge <= 1'b1;
                end
                default: begin
                    if (!request_sync) begin
                        step        <= STEP_IDLE;
                        acknowledge <= 1'b0;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Held command and setup
    // ------------------------------------------------------------------------

    // Qualified captures: the ring holds these stable while the request is
    // high, and the enables follow from the request synchronizer.
    always_ff @(posedge clk_core) begin
        if (request_taken) begin
            cmd_code <= ring_command;
        end
    end

    logic [14:0] window_cell;
    logic [7:0]  window_count;
    logic [4:0]  doppler_first;
    logic [4:0]  doppler_last;
    logic [3:0]  detect_shift;
    logic [7:0]  detect_multiplier;
    logic        setup_clk;

    acq_clock_gate u_setup_gate (
        .clk         (clk_core),
        .enable      (setup_taken),
        .test_enable (scan_en),
        .gated_clk   (setup_clk)
    );

    always_ff @(posedge setup_clk) begin
        setup_code        <= ring_code;
        window_cell       <= ring_window[14:0];
        window_count      <= ring_window[23:16];
        doppler_first     <= ring_doppler[4:0];
        doppler_last      <= ring_doppler[12:8];
        detect_shift      <= ring_detect[3:0];
        detect_multiplier <= ring_detect[15:8];
    end

    assign setup_window  = {window_count, 1'b0, window_cell};
    assign setup_doppler = {doppler_last, 3'd0, doppler_first};
    assign setup_detect  = {detect_multiplier, 4'd0, detect_shift};

    // ------------------------------------------------------------------------
    // Held status
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_core) begin
        if (cmd_valid) begin
            held_outcome <= cmd_outcome;
        end
    end

    logic status_clk;

    acq_clock_gate u_status_gate (
        .clk         (clk_core),
        .enable      (step == STEP_SAMPLE),
        .test_enable (scan_en),
        .gated_clk   (status_clk)
    );

    always_ff @(posedge status_clk) begin
        held_state    <= status_state;
        held_snapshot <= status_snapshot;
        held_passes   <= status_passes;
    end

endmodule
