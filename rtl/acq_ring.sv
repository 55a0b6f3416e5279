// ============================================================================
// acq_ring.sv
// Register ring station and setup registers
// ============================================================================

module acq_ring (
    input  logic        clk_ring,
    input  logic        rst_ring,
    input  logic        scan_en,

    // Ring ports
    input  logic        ring_in_valid,
    input  logic [47:0] ring_in_frame,
    output logic        ring_out_valid,
    output logic [47:0] ring_out_frame,

    // Request toward the core, held while ring_request is high
    output logic        ring_request,
    output logic [1:0]  ring_command,
    output logic        ring_reset_flag,
    output logic [22:0] ring_code,
    output logic [23:0] ring_window,
    output logic [12:0] ring_doppler,
    output logic [15:0] ring_detect,

    // Answer from the core, synchronized or held under the acknowledge
    input  logic        ring_acknowledge,
    input  logic        ring_core_reset,
    input  logic [2:0]  held_state,
    input  logic        held_snapshot,
    input  logic [15:0] held_passes,
    input  logic [3:0]  held_outcome
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam logic [5:0]  STATION        = 6'd1;
    localparam logic [31:0] ID_VALUE       = 32'h4143_5131;

    // Revision 1.3. Every bit comes from a metal-programmable tie cell pair
    // (acq_rev_bit), so a metal-only fix can change the number.
    localparam logic [7:0]  REV_MAJOR      = 8'd1;
    localparam logic [7:0]  REV_MINOR      = 8'd3;

    localparam logic [1:0]  KIND_WRITE     = 2'd0;
    localparam logic [1:0]  KIND_READ      = 2'd1;
    localparam logic [1:0]  KIND_WRITE_RSP = 2'd2;
    localparam logic [1:0]  KIND_READ_RSP  = 2'd3;

    localparam logic [7:0]  ADDR_ID        = 8'h00;
    localparam logic [7:0]  ADDR_CODE      = 8'h01;
    localparam logic [7:0]  ADDR_WINDOW    = 8'h02;
    localparam logic [7:0]  ADDR_DOPPLER   = 8'h03;
    localparam logic [7:0]  ADDR_DETECT    = 8'h04;
    localparam logic [7:0]  ADDR_COMMAND   = 8'h05;
    localparam logic [7:0]  ADDR_STATUS    = 8'h06;
    localparam logic [7:0]  ADDR_REV       = 8'h07;

    localparam logic [1:0]  WS_DONE        = 2'd0;
    localparam logic [1:0]  WS_LOCKED      = 2'd1;
    localparam logic [1:0]  WS_REFUSED     = 2'd2;
    localparam logic [1:0]  WS_NO_REGISTER = 2'd3;

    localparam logic [1:0]  CMD_START      = 2'd2;

    localparam logic [3:0]  OUT_CORE_RESET = 4'd6;
    localparam logic [3:0]  OUT_IN_FLIGHT  = 4'd7;
    localparam logic [3:0]  OUT_ENDED      = 4'd8;

    localparam logic [2:0]  STATE_RESET    = 3'd4;
    localparam logic [2:0]  STATE_BUSY     = 3'd7;

    typedef enum logic [1:0] {
        PHASE_IDLE,
        PHASE_LAUNCH,
        PHASE_REQUEST
    } phase_t;

    // ------------------------------------------------------------------------
    // Frame decode
    // ------------------------------------------------------------------------

    logic [1:0]  frame_kind;
    logic [5:0]  frame_station;
    logic [7:0]  frame_register;
    logic [31:0] frame_data;
    logic        frame_execute;
    logic        frame_write;

    assign frame_kind     = ring_in_frame[47:46];
    assign frame_station  = ring_in_frame[45:40];
    assign frame_register = ring_in_frame[39:32];
    assign frame_data     = ring_in_frame[31:0];

    assign frame_execute = ring_in_valid && frame_station == STATION && (frame_kind == KIND_WRITE || frame_kind == KIND_READ);
    assign frame_write   = frame_execute && frame_kind == KIND_WRITE;

    // ------------------------------------------------------------------------
    // Handshake state
    // ------------------------------------------------------------------------

    phase_t      phase;
    logic        command_active;
    logic        pending;
    logic [1:0]  pending_command;
    logic [3:0]  outcome;
    logic        status_stale;
    logic [2:0]  status_state;
    logic        status_snapshot;
    logic [15:0] status_passes;

    logic        busy;
    logic        start_lock;
    logic        can_launch;

    // The core copies the setup before it raises the acknowledge, so the
    // lock ends with the answer, together with the busy state.
    assign busy       = pending || command_active;
    assign start_lock = (pending && pending_command == CMD_START) || (command_active && ring_command == CMD_START);
    assign can_launch = phase == PHASE_IDLE && !ring_acknowledge && !ring_core_reset;

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------

    logic        setup_address;
    logic        command_write;
    logic        command_refused_reset;
    logic        command_refused_busy;
    logic        command_taken;
    logic        setup_write;
    logic [1:0]  write_status;
    logic [2:0]  shown_state;
    logic [31:0] read_value;

    assign setup_address = frame_register >= ADDR_CODE && frame_register <= ADDR_DETECT;

    assign command_write         = frame_write && frame_register == ADDR_COMMAND && frame_data[1:0] != 2'd0;
    assign command_refused_reset = command_write && ring_core_reset;
    assign command_refused_busy  = command_write && !ring_core_reset && busy;
    assign command_taken         = command_write && !ring_core_reset && !busy;

    assign setup_write = frame_write && setup_address && !start_lock;

    always_comb begin
        if (setup_address) begin
            write_status = start_lock ? WS_LOCKED : WS_DONE;
        end else if (frame_register == ADDR_COMMAND) begin
            write_status = (command_refused_reset || command_refused_busy) ? WS_REFUSED : WS_DONE;
        end else begin
            write_status = WS_NO_REGISTER;
        end
    end

    // Status reads 4 only while the flag is seen, and busy while the
    // snapshot is older than the last command or reset.
    always_comb begin
        if (ring_core_reset) begin
            shown_state = STATE_RESET;
        end else if (busy || status_stale) begin
            shown_state = STATE_BUSY;
        end else begin
            shown_state = status_state;
        end
    end

    // ------------------------------------------------------------------------
    // Revision register
    // ------------------------------------------------------------------------

    localparam logic [15:0] REV_VALUE = {REV_MAJOR, REV_MINOR};

    logic [15:0] rev_value;

    for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_rev
        acq_rev_bit #(
            .VALUE (REV_VALUE[bit_index])
        ) u_bit (
            .value (rev_value[bit_index])
        );
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    always_comb begin
        case (frame_register)
            ADDR_ID:      read_value = ID_VALUE;
            ADDR_CODE:    read_value = {9'd0, ring_code};
            ADDR_WINDOW:  read_value = {8'd0, ring_window};
            ADDR_DOPPLER: read_value = {19'd0, ring_doppler};
            ADDR_DETECT:  read_value = {16'd0, ring_detect};
            ADDR_STATUS:  read_value = {status_passes, 7'd0, status_snapshot, outcome, 1'b0, shown_state};
            ADDR_REV:     read_value = {16'd0, rev_value};
            default:      read_value = 32'd0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Frame output
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_ring) begin
        if (rst_ring) begin
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_valid <= ring_in_valid;
        end
    end

    always_ff @(posedge clk_ring) begin
        if (!frame_execute) begin
            ring_out_frame <= ring_in_frame;
        end else if (frame_write) begin
            ring_out_frame <= {KIND_WRITE_RSP, frame_station, frame_register, 30'd0, write_status};
        end else begin
            ring_out_frame <= {KIND_READ_RSP, frame_station, frame_register, read_value};
        end
    end

    // ------------------------------------------------------------------------
    // Setup registers
    // ------------------------------------------------------------------------

    logic [14:0] window_cell;
    logic [7:0]  window_count;
    logic [4:0]  doppler_first;
    logic [4:0]  doppler_last;
    logic [3:0]  detect_shift;
    logic [7:0]  detect_multiplier;
    logic        setup_clk;

    acq_clock_gate u_setup_gate (
        .clk         (clk_ring),
        .enable      (rst_ring || setup_write),
        .test_enable (scan_en),
        .gated_clk   (setup_clk)
    );

    always_ff @(posedge setup_clk) begin
        if (rst_ring) begin
            ring_code         <= 23'h7F_FFFF;
            window_cell       <= 15'd0;
            window_count      <= 8'd1;
            doppler_first     <= 5'h16;
            doppler_last      <= 5'h0A;
            detect_shift      <= 4'hA;
            detect_multiplier <= 8'h40;
        end else if (setup_write) begin
            case (frame_register)
                ADDR_CODE: begin
                    ring_code <= frame_data[22:0];
                end
                ADDR_WINDOW: begin
                    window_cell  <= frame_data[14:0];
                    window_count <= frame_data[23:16];
                end
                ADDR_DOPPLER: begin
                    doppler_first <= frame_data[4:0];
                    doppler_last  <= frame_data[12:8];
                end
                default: begin
                    detect_shift      <= frame_data[3:0];
                    detect_multiplier <= frame_data[15:8];
                end
            endcase
        end
    end

    assign ring_window  = {window_count, 1'b0, window_cell};
    assign ring_doppler = {doppler_last, 3'd0, doppler_first};
    assign ring_detect  = {detect_multiplier, 4'd0, detect_shift};

    // ------------------------------------------------------------------------
    // Reset flag toward the core
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_ring) begin
        ring_reset_flag <= rst_ring;
    end

    // ------------------------------------------------------------------------
    // Command handshake
    // ------------------------------------------------------------------------

    // The command code is loaded one cycle ahead of the request so that it
    // has settled a full ring cycle before the core can sample it.
    always_ff @(posedge clk_ring) begin
        if (rst_ring) begin
            phase           <= PHASE_IDLE;
            ring_request    <= 1'b0;
            ring_command    <= 2'd0;
            command_active  <= 1'b0;
            pending         <= 1'b0;
            pending_command <= 2'd0;
        end else begin
            case (phase)
                PHASE_IDLE: begin
                    if (can_launch) begin
                        phase <= PHASE_LAUNCH;
                        if (command_taken) begin
                            ring_command   <= frame_data[1:0];
                            command_active <= 1'b1;
                        end else if (pending) begin
                            ring_command   <= pending_command;
                            command_active <= 1'b1;
                        end else begin
                            ring_command   <= 2'd0;
                        end
                    end
                end
                PHASE_LAUNCH: begin
                    phase        <= PHASE_REQUEST;
                    ring_request <= 1'b1;
                end
                default: begin
                    if (ring_acknowledge || ring_core_reset) begin
                        phase          <= PHASE_IDLE;
                        ring_request   <= 1'b0;
                        command_active <= 1'b0;
                    end
                end
            endcase

            if (can_launch) begin
                pending <= 1'b0;
            end else if (ring_core_reset) begin
                pending <= 1'b0;
            end else if (command_taken) begin
                pending         <= 1'b1;
                pending_command <= frame_data[1:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Outcome record
    // ------------------------------------------------------------------------

    logic answer_arrives;
    logic command_ends;

    assign answer_arrives = phase == PHASE_REQUEST && ring_acknowledge;
    assign command_ends   = ring_core_reset && (pending || (command_active && !ring_acknowledge));

    // A refusal names the command just written, so it wins over an answer
    // or a reset ending for an earlier command in the same cycle.
    always_ff @(posedge clk_ring) begin
        if (rst_ring) begin
            outcome <= 4'd0;
        end else if (command_refused_reset) begin
            outcome <= OUT_CORE_RESET;
        end else if (command_refused_busy) begin
            outcome <= OUT_IN_FLIGHT;
        end else if (answer_arrives && command_active) begin
            outcome <= held_outcome;
        end else if (command_ends) begin
            outcome <= OUT_ENDED;
        end
    end

    // ------------------------------------------------------------------------
    // Status snapshot
    // ------------------------------------------------------------------------

    logic status_clk;

    acq_clock_gate u_status_gate (
        .clk         (clk_ring),
        .enable      (rst_ring || answer_arrives),
        .test_enable (scan_en),
        .gated_clk   (status_clk)
    );

    always_ff @(posedge status_clk) begin
        if (rst_ring) begin
            status_state    <= 3'd0;
            status_snapshot <= 1'b0;
            status_passes   <= 16'd0;
        end else if (answer_arrives) begin
            status_state    <= held_state;
            status_snapshot <= held_snapshot;
            status_passes   <= held_passes;
        end
    end

    always_ff @(posedge clk_ring) begin
        if (rst_ring) begin
            status_stale <= 1'b1;
        end else if (ring_core_reset) begin
            status_stale <= 1'b1;
        end else if (answer_arrives) begin
            status_stale <= 1'b0;
        end
    end

endmodule
