`timescale 1ns/1ps

// ============================================================================
// amphibole_acq_tb.sv
// Self-checking top-level testbench
// ============================================================================

module amphibole_acq_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam logic [7:0] REG_ID      = 8'h00;
    localparam logic [7:0] REG_CODE    = 8'h01;
    localparam logic [7:0] REG_WINDOW  = 8'h02;
    localparam logic [7:0] REG_DOPPLER = 8'h03;
    localparam logic [7:0] REG_DETECT  = 8'h04;
    localparam logic [7:0] REG_COMMAND = 8'h05;
    localparam logic [7:0] REG_STATUS  = 8'h06;
    localparam logic [7:0] REG_REV     = 8'h07;

    localparam logic [31:0] CODE_RESET    = 32'h007F_FFFF;
    localparam logic [31:0] WINDOW_RESET  = 32'h0001_0000;
    localparam logic [31:0] DOPPLER_RESET = 32'h0000_0A16;
    localparam logic [31:0] DETECT_RESET  = 32'h0000_400A;

    localparam logic [31:0] CODE_MASK    = 32'h007F_FFFF;
    localparam logic [31:0] WINDOW_MASK  = 32'h00FF_7FFF;
    localparam logic [31:0] DOPPLER_MASK = 32'h0000_1F1F;
    localparam logic [31:0] DETECT_MASK  = 32'h0000_FF0F;

    localparam logic [5:0] STATION = 6'd1;

    localparam logic [1:0] KIND_WRITE          = 2'd0;
    localparam logic [1:0] KIND_READ           = 2'd1;
    localparam logic [1:0] KIND_WRITE_RESPONSE = 2'd2;
    localparam logic [1:0] KIND_READ_RESPONSE  = 2'd3;

    localparam logic [1:0] WRITE_DONE    = 2'd0;
    localparam logic [1:0] WRITE_LOCKED  = 2'd1;
    localparam logic [1:0] WRITE_REFUSED = 2'd2;
    localparam logic [1:0] WRITE_NO_SUCH = 2'd3;

    localparam logic [1:0] COMMAND_ARM   = 2'd1;
    localparam logic [1:0] COMMAND_START = 2'd2;
    localparam logic [1:0] COMMAND_ABORT = 2'd3;

    localparam int STATE_IDLE       = 0;
    localparam int STATE_CAPTURING  = 1;
    localparam int STATE_SEARCHING  = 2;
    localparam int STATE_WAITING    = 3;
    localparam int STATE_CORE_RESET = 4;
    localparam int STATE_BUSY       = 7;

    localparam int OUTCOME_NONE             = 0;
    localparam int OUTCOME_ACCEPTED         = 1;
    localparam int OUTCOME_ARM_IN_SEARCH    = 2;
    localparam int OUTCOME_START_IN_CAPTURE = 3;
    localparam int OUTCOME_START_IN_SEARCH  = 4;
    localparam int OUTCOME_START_WAITING    = 5;
    localparam int OUTCOME_CORE_RESET       = 6;
    localparam int OUTCOME_IN_FLIGHT        = 7;
    localparam int OUTCOME_ENDED_BY_RESET   = 8;
    localparam int OUTCOME_BAD_DOPPLER      = 9;

    localparam int SAMPLES        = 81840;
    localparam int SAMPLES_PER_MS = 40920;
    localparam int CELLS          = 20460;
    localparam int PASS_LIMIT     = 82500;
    localparam int BEATS          = 8;

    // The bench keeps to the default size, because it never overrides the
    // parameter. Only the dump timing of the abort test and the start timing
    // of the tuning test depend on it. At 192 lanes the clearing dump lasts
    // LANES cycles.
    localparam int LANES        = 192;
    localparam int CLEAR_CYCLES = LANES;

    localparam real RING_PERIOD_NS = 4.0;

    // Reset bounds seen at the ports. res_valid is low from the fourth
    // clk_core edge with rst_core_n low. The core's reset flag rises on that
    // same edge, and a frame taken on the third clk_ring edge after it finds
    // the station refusing commands and reading state 4.
    localparam int RESULT_RESET_EDGES = 4;
    localparam int FLAG_RING_EDGES    = 3;

    // ========================================================================
    // Clocks, resets and ports
    // ========================================================================

    real  core_period_ns;
    logic clk_core;
    logic clk_ring;
    logic rst_core_n;
    logic rst_ring_n;

    logic        smp_valid;
    logic [7:0]  smp_data;
    logic        res_valid;
    logic [63:0] res_data;
    logic        res_ready;
    logic        ring_in_valid;
    logic [47:0] ring_in_frame;
    logic        ring_out_valid;
    logic [47:0] ring_out_frame;
    logic        scan_en;
    logic [15:0] scan_in;
    logic [15:0] scan_out;

    initial begin
        core_period_ns = 0.67883;
        void'($value$plusargs("period_ns=%f", core_period_ns));
        clk_core = 1'b0;
        forever #(core_period_ns / 2.0) clk_core = ~clk_core;
    end

    // The ring clock starts a quarter period late so that its edges never
    // meet the core clock's at time zero. The tuning run divides the core
    // clock by six instead, with ring edges on falling core edges, so that
    // the clock crossings of its two searches fall alike to the cycle.
    initial begin
        clk_ring = 1'b0;
        if ($test$plusargs("test=tuning")) begin
            forever begin
                repeat (3) @(negedge clk_core);
                clk_ring = ~clk_ring;
            end
        end else begin
            #(RING_PERIOD_NS / 4.0);
            forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
        end
    end

    amphibole_acq dut (
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .smp_valid      (smp_valid),
        .smp_data       (smp_data),
        .res_valid      (res_valid),
        .res_data       (res_data),
        .res_ready      (res_ready),
        .clk_ring       (clk_ring),
        .rst_ring_n     (rst_ring_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_frame  (ring_in_frame),
        .ring_out_valid (ring_out_valid),
        .ring_out_frame (ring_out_frame),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ========================================================================
    // Run state and reporting
    // ========================================================================

    string  test_name;
    string  case_folder;
    int     failures;
    longint core_cycle;
    longint ring_cycle;

    function automatic void fail(input string message);
        failures++;
        if (failures <= 40)
            $display("BENCH FAIL %s: %s (core cycle %0d, ring cycle %0d, %0t)",
                     test_name, message, core_cycle, ring_cycle, $time);
    endfunction

    function automatic void check(input bit condition, input string message);
        if (!condition)
            fail(message);
    endfunction

    always @(posedge clk_core)
        core_cycle <= core_cycle + 1;

    always @(posedge clk_ring)
        ring_cycle <= ring_cycle + 1;

    // ========================================================================
    // Identity registers
    // ========================================================================

    // ID and REV change from release to release, so each run gives the values
    // it expects (+id=HEX +rev=HEX). A test that reads them fails when they
    // are missing, and never falls back to a value of its own.
    logic [31:0] id_value;
    logic [31:0] rev_value;
    bit          id_given;
    bit          rev_given;

    task automatic need_identity(input string what);
        if (!id_given)
            fail({what, ": no +id=HEX plusarg, so the expected ID is unknown"});
        if (!rev_given)
            fail({what, ": no +rev=HEX plusarg, so the expected REV is unknown"});
    endtask

    // ========================================================================
    // Pseudo-random source
    // ========================================================================

    // An own generator keeps the stimulus the same in every simulator and
    // under the random starts of gate simulation, which reseed $urandom.
    logic [31:0] noise_state;

    function automatic logic [31:0] noise();
        noise_state = {noise_state[30:0], 1'b0} ^ (noise_state[31] ? 32'h04C1_1DB7 : 32'h0);
        return noise_state;
    endfunction

    // ========================================================================
    // Case files
    // ========================================================================

    logic [31:0] setup_words [0:3];
    logic [63:0] expected_beats [0:BEATS-1];
    logic [7:0]  sample_bytes [0:SAMPLES-1];

    function automatic bit file_exists(input string path);
        int descriptor;
        descriptor = $fopen(path, "r");
        if (descriptor == 0)
            return 1'b0;
        $fclose(descriptor);
        return 1'b1;
    endfunction

    // A suffix selects another search of the same case, such as
    // setup_reference.hex with expected_reference.hex.
    task automatic load_case(input bit with_samples, input string suffix = "");
        string path;
        if (case_folder == "") begin
            fail("no case folder given (+snapshot=DIR or +case=DIR)");
            return;
        end

        path = {case_folder, "/setup", suffix, ".hex"};
        if (!file_exists(path)) begin
            fail({"missing ", path});
            return;
        end
        $readmemh(path, setup_words);

        path = {case_folder, "/expected", suffix, ".hex"};
        if (!file_exists(path)) begin
            fail({"missing ", path});
            return;
        end
        $readmemh(path, expected_beats);

        if (with_samples) begin
            path = {case_folder, "/samples.hex"};
            if (!file_exists(path)) begin
                fail({"missing ", path});
                return;
            end
            $readmemh(path, sample_bytes);
        end

        for (int i = 0; i < 4; i++)
            check(!$isunknown(setup_words[i]), $sformatf("setup word %0d not read", i));
        for (int i = 0; i < BEATS; i++)
            check(!$isunknown(expected_beats[i]), $sformatf("expected beat %0d not read", i));
        if (with_samples)
            check(!$isunknown(sample_bytes[SAMPLES-1]), "samples.hex is short");
    endtask

    function automatic int windows_of(input logic [31:0] window);
        return (window[23:16] == 8'd0) ? 256 : int'(window[23:16]);
    endfunction

    function automatic int bins_of(input logic [31:0] doppler);
        return int'($signed(doppler[12:8])) - int'($signed(doppler[4:0])) + 1;
    endfunction

    function automatic int case_passes();
        return windows_of(setup_words[1]) * bins_of(setup_words[2]);
    endfunction

    // ========================================================================
    // Result stream
    // ========================================================================

    localparam int READY_LOW    = 0;
    localparam int READY_HIGH   = 1;
    localparam int READY_RANDOM = 2;

    int          ready_mode;
    int          ready_limit;
    int          beat_count;
    logic [63:0] beats [$];

    // res_ready also falls once ready_limit beats have been taken, so that a
    // test can stop the stream after an exact number of beats.
    always @(negedge clk_core) begin
        if (beat_count >= ready_limit)
            res_ready = 1'b0;
        else case (ready_mode)
            READY_HIGH:   res_ready = 1'b1;
            READY_RANDOM: res_ready = noise() > 32'h9000_0000;
            default:      res_ready = 1'b0;
        endcase
    end

    always @(posedge clk_core) begin
        if (res_valid === 1'b1 && res_ready === 1'b1) begin
            beats.push_back(res_data);
            beat_count <= beat_count + 1;
        end
    end

    // First cycle with res_valid high since a test cleared the mark
    longint first_valid_cycle;

    always @(posedge clk_core)
        if (res_valid === 1'b1 && first_valid_cycle < 0)
            first_valid_cycle = core_cycle;

    task automatic wait_beats(input int count, input longint limit_cycles, input string what);
        longint limit;
        limit = core_cycle + limit_cycles;
        while (beats.size() < count && core_cycle < limit)
            @(posedge clk_core);
        check(beats.size() >= count,
              $sformatf("%s: %0d of %0d result beats arrived", what, beats.size(), count));
        @(negedge clk_ring);
    endtask

    task automatic check_beats(input int first, input int count, input string what);
        logic [63:0] beat;
        for (int i = first; i < first + count; i++) begin
            if (beats.size() == 0) begin
                fail($sformatf("%s: beat %0d missing", what, i));
                return;
            end
            beat = beats.pop_front();
            check(beat === expected_beats[i],
                  $sformatf("%s: beat %0d is %016h, expected %016h", what, i, beat, expected_beats[i]));
        end
    endtask

    task automatic check_no_beats(input string what);
        check(beats.size() == 0, $sformatf("%s: %0d unrequested result beats", what, beats.size()));
        beats.delete();
    endtask

    // ========================================================================
    // Sample bus
    // ========================================================================

    localparam int PATTERN_EVERY_CYCLE = 0;
    localparam int PATTERN_IRREGULAR   = 1;

    bit samples_running;

    function automatic int gap_before(input int pattern, input int index);
        logic [31:0] draw;
        if (pattern == PATTERN_EVERY_CYCLE)
            return 0;
        if (index < 4096 || index >= SAMPLES - 2048)
            return 0;
        if (index < 4096 + 256)
            return 35;
        draw = noise();
        return (draw[3:0] == 4'd0) ? 1 + int'(draw[5:4]) : 0;
    endfunction

    // Drive one sample at each chosen negedge, with junk on the bus in the
    // gaps, so that a sample taken without smp_valid corrupts the result.
    task automatic drive_samples(input int first, input int count, input int pattern);
        int gap;
        samples_running = 1'b1;
        for (int n = first; n < first + count; n++) begin
            gap = gap_before(pattern, n);
            repeat (gap) begin
                @(negedge clk_core);
                smp_valid = 1'b0;
                smp_data  = noise() >> 24;
            end
            @(negedge clk_core);
            smp_valid = 1'b1;
            smp_data  = sample_bytes[n];
        end
        @(negedge clk_core);
        smp_valid = 1'b0;
        samples_running = 1'b0;
    endtask

    task automatic drive_junk_samples(input int cycles);
        repeat (cycles) begin
            @(negedge clk_core);
            smp_valid = 1'b1;
            smp_data  = noise() >> 24;
        end
        @(negedge clk_core);
        smp_valid = 1'b0;
    endtask

    // ========================================================================
    // Ring access
    // ========================================================================

    // Frames are driven at the negedge of clk_ring and the frame leaving the
    // station is read at the next negedge, so calls follow back to back.
    task automatic ring_transfer(input  logic        valid,
                                 input  logic [47:0] frame,
                                 output logic        out_valid,
                                 output logic [47:0] out_frame);
        if (clk_ring !== 1'b0)
            @(negedge clk_ring);
        ring_in_valid = valid;
        ring_in_frame = frame;
        @(negedge clk_ring);
        out_valid = ring_out_valid;
        out_frame = ring_out_frame;
        ring_in_valid = 1'b0;
    endtask

    function automatic logic [47:0] make_frame(input logic [1:0] kind, input logic [5:0] station,
                                               input logic [7:0] address, input logic [31:0] data);
        return {kind, station, address, data};
    endfunction

    task automatic ring_write(input logic [7:0] address, input logic [31:0] data, output logic [1:0] status);
        logic        out_valid;
        logic [47:0] out_frame;
        ring_transfer(1'b1, make_frame(KIND_WRITE, STATION, address, data), out_valid, out_frame);
        status = out_frame[1:0];
        if (out_valid !== 1'b1 || out_frame[47:32] !== {KIND_WRITE_RESPONSE, STATION, address}) begin
            fail($sformatf("write of %08h to 0x%02h: no write response (valid %b, frame %012h)",
                           data, address, out_valid, out_frame));
            status = 2'bxx;
        end else begin
            check(out_frame[31:2] === 30'd0,
                  $sformatf("write response to 0x%02h has data %08h", address, out_frame[31:0]));
        end
    endtask

    task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
        logic        out_valid;
        logic [47:0] out_frame;
        ring_transfer(1'b1, make_frame(KIND_READ, STATION, address, 32'h0BAD_F00D), out_valid, out_frame);
        data = out_frame[31:0];
        if (out_valid !== 1'b1 || out_frame[47:32] !== {KIND_READ_RESPONSE, STATION, address}) begin
            fail($sformatf("read of 0x%02h: no read response (valid %b, frame %012h)",
                           address, out_valid, out_frame));
            data = 'x;
        end
    endtask

    task automatic expect_write(input logic [7:0] address, input logic [31:0] data,
                                input logic [1:0] expected, input string what);
        logic [1:0] status;
        ring_write(address, data, status);
        check(status === expected,
              $sformatf("%s: write of %08h to 0x%02h has status %0d, expected %0d",
                        what, data, address, status, expected));
    endtask

    task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        ring_read(address, data);
        check(data === expected,
              $sformatf("%s: read of 0x%02h gives %08h, expected %08h", what, address, data, expected));
    endtask

    task automatic wait_ring(input int cycles);
        repeat (cycles) @(negedge clk_ring);
    endtask

    task automatic wait_core(input longint cycles);
        repeat (cycles) @(posedge clk_core);
        @(negedge clk_ring);
    endtask

    // ========================================================================
    // Status and commands
    // ========================================================================

    function automatic int state_of(input logic [31:0] status);
        return int'(status[2:0]);
    endfunction

    function automatic int outcome_of(input logic [31:0] status);
        return int'(status[7:4]);
    endfunction

    function automatic int passes_of(input logic [31:0] status);
        return int'(status[31:16]);
    endfunction

    task automatic read_status(output logic [31:0] status);
        ring_read(REG_STATUS, status);
        check(status[15:9] === 7'd0 && status[3] === 1'b0,
              $sformatf("STATUS %08h has unused bits set", status));
    endtask

    task automatic wait_not_busy(output logic [31:0] status, input string what);
        int reads;
        reads = 0;
        do begin
            read_status(status);
            reads++;
        end while (state_of(status) == STATE_BUSY && reads < 400);
        check(state_of(status) != STATE_BUSY, $sformatf("%s: STATUS stays busy", what));
    endtask

    task automatic wait_state(input int state, input int max_reads, output logic [31:0] status,
                              input string what);
        int reads;
        reads = 0;
        do begin
            read_status(status);
            reads++;
        end while (state_of(status) != state && reads < max_reads);
        check(state_of(status) == state,
              $sformatf("%s: state %0d after %0d reads, expected %0d", what, state_of(status), reads, state));
    endtask

    // A command that the station takes must read busy in the very next
    // frame, because its snapshot cannot cross back within one ring cycle.
    task automatic issue_command(input logic [1:0] command, output logic [31:0] status, input string what);
        logic [31:0] first;
        expect_write(REG_COMMAND, {30'd0, command}, WRITE_DONE, what);
        read_status(first);
        check(state_of(first) == STATE_BUSY,
              $sformatf("%s: STATUS %08h right after the command is not busy", what, first));
        wait_not_busy(status, what);
    endtask

    task automatic expect_command(input logic [1:0] command, input int outcome, input int state,
                                  input string what);
        logic [31:0] status;
        issue_command(command, status, what);
        check(outcome_of(status) == outcome,
              $sformatf("%s: outcome %0d, expected %0d (STATUS %08h)", what, outcome_of(status), outcome, status));
        if (state >= 0)
            check(state_of(status) == state,
                  $sformatf("%s: state %0d, expected %0d (STATUS %08h)", what, state_of(status), state, status));
    endtask

    task automatic write_setup(input string what);
        expect_write(REG_CODE,    setup_words[0], WRITE_DONE, what);
        expect_write(REG_WINDOW,  setup_words[1], WRITE_DONE, what);
        expect_write(REG_DOPPLER, setup_words[2], WRITE_DONE, what);
        expect_write(REG_DETECT,  setup_words[3], WRITE_DONE, what);
    endtask

    task automatic start_search(input string what);
        logic [31:0] status;
        issue_command(COMMAND_START, status, what);
        check(outcome_of(status) == OUTCOME_ACCEPTED && state_of(status) == STATE_SEARCHING,
              $sformatf("%s: start not accepted (STATUS %08h)", what, status));
        check(passes_of(status) == 0, $sformatf("%s: passes %0d at the start", what, passes_of(status)));
    endtask

    // An abort of a capture or a search reads searching until its clearing
    // dump is over, and idle after it.
    task automatic abort_run(input string what);
        logic [31:0] status;
        int          reads;
        issue_command(COMMAND_ABORT, status, what);
        check(outcome_of(status) == OUTCOME_ACCEPTED,
              $sformatf("%s: abort not accepted (STATUS %08h)", what, status));
        reads = 0;
        while (state_of(status) == STATE_SEARCHING && reads < 150) begin
            read_status(status);
            reads++;
        end
        check(state_of(status) == STATE_IDLE,
              $sformatf("%s: STATUS %08h after the abort", what, status));
    endtask

    // ========================================================================
    // Search progress
    // ========================================================================

    // STATUS is polled in every ring cycle, but the station's snapshot only
    // changes when a refresh handshake completes. An increment of passes is
    // therefore seen between one ring cycle and one refresh round trip late,
    // and each interval below is good to about one round trip (eight ring
    // cycles, about 50 core cycles).
    longint pass_seen [$];

    task automatic wait_search_done(input int passes, output logic [31:0] status, input string what);
        longint limit;
        int     last;
        limit = core_cycle + longint'(passes) * 90000 + 40000;
        last  = 0;
        pass_seen.delete();
        forever begin
            read_status(status);
            if (passes_of(status) != last) begin
                check(passes_of(status) == last + 1,
                      $sformatf("%s: passes went from %0d to %0d", what, last, passes_of(status)));
                pass_seen.push_back(core_cycle);
                last = passes_of(status);
            end
            if (state_of(status) != STATE_SEARCHING)
                break;
            if (core_cycle > limit) begin
                fail($sformatf("%s: search still running after %0d core cycles", what, limit));
                break;
            end
        end
        check(state_of(status) == STATE_WAITING || state_of(status) == STATE_IDLE,
              $sformatf("%s: search ended in state %0d", what, state_of(status)));
        check(passes_of(status) == passes,
              $sformatf("%s: %0d passes, expected %0d", what, passes_of(status), passes));
    endtask

    task automatic run_search(input string what);
        logic [31:0] status;
        write_setup(what);
        start_search(what);
        wait_search_done(case_passes(), status, what);
        wait_beats(BEATS, 20000, what);
        check_beats(0, BEATS, what);
        wait_state(STATE_IDLE, 40, status, {what, ", after the beats"});
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    task automatic pulse_core_reset(input int cycles);
        rst_core_n = 1'b0;
        repeat (cycles) @(posedge clk_core);
        #(core_period_ns / 3.0);
        rst_core_n = 1'b1;
    endtask

    task automatic pulse_ring_reset(input int cycles);
        rst_ring_n = 1'b0;
        repeat (cycles) @(posedge clk_ring);
        #(RING_PERIOD_NS / 3.0);
        rst_ring_n = 1'b1;
    endtask

    // ========================================================================
    // Interface assertions
    // ========================================================================

    int core_reset_edges;
    int core_run_edges;
    int ring_reset_edges;
    int ring_run_edges;

    always @(posedge clk_core) begin
        core_reset_edges <= rst_core_n ? 0 : core_reset_edges + 1;
        core_run_edges   <= rst_core_n ? core_run_edges + 1 : 0;
    end

    always @(posedge clk_ring) begin
        ring_reset_edges <= rst_ring_n ? 0 : ring_reset_edges + 1;
        ring_run_edges   <= rst_ring_n ? ring_run_edges + 1 : 0;
    end

    logic core_ready_once;
    logic ring_ready_once;

    always @(posedge clk_core)
        if (core_run_edges > 6)
            core_ready_once <= 1'b1;

    always @(posedge clk_ring)
        if (ring_run_edges > 6)
            ring_ready_once <= 1'b1;

    // An output falls on the fourth edge with the port low: two synchronizer
    // flops, the registered reset and the output register. A property at
    // edge n samples the count of edge n - 1, so a count of 4 or more judges
    // the output from the fourth edge on, which is the exact bound.
    a_no_result_in_core_reset: assert property (
        @(posedge clk_core) core_reset_edges >= 4 |-> res_valid === 1'b0)
        else $error("res_valid high during a core reset");

    a_result_held: assert property (
        @(posedge clk_core) disable iff (!core_ready_once)
        res_valid && !res_ready |=> !res_valid || $stable(res_data))
        else $error("res_data changed while res_valid was high and res_ready low");

    a_result_known: assert property (
        @(posedge clk_core) disable iff (!core_ready_once)
        !$isunknown(res_valid) && (!res_valid || !$isunknown(res_data)))
        else $error("result stream unknown");

    a_ring_quiet_in_reset: assert property (
        @(posedge clk_ring) ring_reset_edges >= 4 |-> ring_out_valid === 1'b0)
        else $error("ring_out_valid high during a ring reset");

    a_ring_known: assert property (
        @(posedge clk_ring) disable iff (!ring_ready_once || ring_run_edges < 6)
        !$isunknown(ring_out_valid) && !$isunknown(ring_out_frame))
        else $error("ring output unknown");

    a_ring_latency: assert property (
        @(posedge clk_ring) disable iff (ring_run_edges < 6)
        ring_out_valid == $past(ring_in_valid))
        else $error("ring_out_valid is not ring_in_valid of the cycle before");

    a_ring_forward: assert property (
        @(posedge clk_ring) disable iff (ring_run_edges < 6)
        !($past(ring_in_valid) && $past(ring_in_frame[47:46]) <= KIND_READ && $past(ring_in_frame[45:40]) == STATION)
        |-> ring_out_frame == $past(ring_in_frame))
        else $error("frame not for this station was not forwarded unchanged");

    a_ring_response: assert property (
        @(posedge clk_ring) disable iff (ring_run_edges < 6)
        $past(ring_in_valid) && $past(ring_in_frame[47:46]) <= KIND_READ && $past(ring_in_frame[45:40]) == STATION
        |-> ring_out_frame[47:46] == $past(ring_in_frame[47:46]) + 2'd2
            && ring_out_frame[45:32] == $past(ring_in_frame[45:32]))
        else $error("response does not keep station and register");

    // ========================================================================
    // Core reset edges
    // ========================================================================

    // The core raises its reset flag toward the ring on the fourth clk_core
    // edge with rst_core_n low, and the station's effects are counted in
    // clk_ring edges from there. A ring edge at the same instant as that core
    // edge does not count, because the flag is not yet there.
    bit      core_flag_raised;
    realtime core_flag_time;
    realtime core_next_time;
    realtime flag_first_ring_time;
    realtime ring_rise_time;
    int      flag_ring_edges;

    always @(posedge clk_core) begin
        if (rst_core_n) begin
            core_flag_raised = 1'b0;
        end else if (core_reset_edges == 3) begin
            core_flag_raised = 1'b1;
            core_flag_time   = $realtime;
        end else if (core_reset_edges == 4) begin
            core_next_time = $realtime;
        end
    end

    always @(posedge clk_ring) begin
        ring_rise_time = $realtime;
        if (!core_flag_raised) begin
            flag_ring_edges = 0;
        end else if ($realtime > core_flag_time) begin
            flag_ring_edges++;
            if (flag_ring_edges == 1)
                flag_first_ring_time = $realtime;
        end
    end

    // A flag one core cycle late shows at the ports only where a ring edge
    // falls between the fourth and fifth core edges. This returns on the
    // clk_core falling edge after which that holds, clear of either edge.
    task automatic wait_tight_core_phase();
        realtime fourth;
        realtime ring_rise;
        forever begin
            @(negedge clk_core);
            fourth    = $realtime + 3.5 * core_period_ns;
            ring_rise = ring_rise_time;
            while (ring_rise <= fourth)
                ring_rise += RING_PERIOD_NS;
            if (ring_rise - fourth > 0.2 * core_period_ns && ring_rise - fourth < 0.8 * core_period_ns)
                break;
        end
    endtask

    // ========================================================================
    // Test: workload
    // ========================================================================

    task automatic test_workload();
        logic [31:0] status;
        longint      longest;
        string       what;
        what = "workload";

        load_case(1'b0);
        ready_mode = READY_HIGH;
        write_setup(what);
        start_search(what);
        wait_search_done(case_passes(), status, what);

        longest = 0;
        for (int i = 1; i < pass_seen.size(); i++) begin
            $display("pass %0d to %0d: %0d core cycles", i, i + 1, pass_seen[i] - pass_seen[i-1]);
            if (pass_seen[i] - pass_seen[i-1] > longest)
                longest = pass_seen[i] - pass_seen[i-1];
        end
        check(pass_seen.size() >= 2, "fewer than two pass increments seen, no interval measured");
        $display("FIGURE pass_cycles %0d", longest);
        check(longest <= PASS_LIMIT,
              $sformatf("pass interval %0d exceeds %0d cycles", longest, PASS_LIMIT));

        wait_beats(BEATS, 20000, what);
        check_beats(0, BEATS, what);
        wait_state(STATE_IDLE, 40, status, what);
        check(outcome_of(status) == OUTCOME_ACCEPTED && passes_of(status) == case_passes(),
              $sformatf("%s: STATUS %08h after the search", what, status));
    endtask

    // ========================================================================
    // Test: ring
    // ========================================================================

    // Station registers as the bench expects them
    logic [31:0] model_code;
    logic [31:0] model_window;
    logic [31:0] model_doppler;
    logic [31:0] model_detect;

    function automatic void model_reset();
        model_code    = CODE_RESET;
        model_window  = WINDOW_RESET;
        model_doppler = DOPPLER_RESET;
        model_detect  = DETECT_RESET;
    endfunction

    // Expected frame out of the station for a frame in, with no command in
    // flight. Writes to COMMAND are never modelled here.
    function automatic logic [47:0] model_frame(input logic valid, input logic [47:0] frame);
        logic [1:0]  kind;
        logic [7:0]  address;
        logic [31:0] data;
        logic [31:0] value;
        logic [1:0]  status;
        kind    = frame[47:46];
        address = frame[39:32];
        data    = frame[31:0];
        if (!valid || kind > KIND_READ || frame[45:40] != STATION)
            return frame;
        if (kind == KIND_READ) begin
            case (address)
                REG_ID:      value = id_value;
                REG_CODE:    value = model_code;
                REG_WINDOW:  value = model_window;
                REG_DOPPLER: value = model_doppler;
                REG_DETECT:  value = model_detect;
                REG_STATUS:  value = 32'h0;
                REG_REV:     value = rev_value;
                default:     value = 32'h0;
            endcase
            return {KIND_READ_RESPONSE, frame[45:32], value};
        end
        status = WRITE_DONE;
        case (address)
            REG_CODE:    model_code    = data & CODE_MASK;
            REG_WINDOW:  model_window  = data & WINDOW_MASK;
            REG_DOPPLER: model_doppler = data & DOPPLER_MASK;
            REG_DETECT:  model_detect  = data & DETECT_MASK;
            default:     status = WRITE_NO_SUCH;
        endcase
        return {KIND_WRITE_RESPONSE, frame[45:32], 30'd0, status};
    endfunction

    task automatic random_frames(input int count, input string what);
        logic        valid;
        logic [47:0] frame;
        logic [47:0] expected;
        logic        out_valid;
        logic [47:0] out_frame;
        logic [31:0] draw;
        int          mismatches;
        mismatches = 0;
        for (int i = 0; i < count; i++) begin
            draw  = noise();
            valid = draw[0] | draw[1];
            frame = {noise(), noise()};
            if (draw[4:2] != 3'd0)
                frame[45:40] = STATION;
            if (draw[7:5] != 3'd0)
                frame[39:32] = {5'd0, draw[10:8]};
            if (frame[45:40] == STATION && frame[47:46] == KIND_WRITE && frame[39:32] == REG_COMMAND)
                frame[39:32] = REG_STATUS;
            expected = model_frame(valid, frame);
            ring_transfer(valid, frame, out_valid, out_frame);
            if (out_valid !== valid || out_frame !== expected) begin
                mismatches++;
                if (mismatches <= 5)
                    fail($sformatf("%s: frame %0d in %b %012h, out %b %012h, expected %b %012h",
                                   what, i, valid, frame, out_valid, out_frame, valid, expected));
            end
        end
        check(mismatches == 0, $sformatf("%s: %0d of %0d frames wrong", what, mismatches, count));
    endtask

    task automatic test_ring();
        logic [31:0] status;
        logic        out_valid;
        logic [47:0] out_frame;
        logic [47:0] frame;
        string       what;

        // Reset values
        what = "reset values";
        need_identity(what);
        wait_ring(16);
        expect_read(REG_ID,      id_value,      what);
        expect_read(REG_CODE,    CODE_RESET,    what);
        expect_read(REG_WINDOW,  WINDOW_RESET,  what);
        expect_read(REG_DOPPLER, DOPPLER_RESET, what);
        expect_read(REG_DETECT,  DETECT_RESET,  what);
        expect_read(REG_COMMAND, 32'h0,         what);
        expect_read(REG_STATUS,  32'h0,         what);
        expect_read(REG_REV,     rev_value,     what);

        // Setup registers and their unused bits
        what = "setup registers";
        for (int i = 0; i < 4; i++) begin
            logic [7:0]  address;
            logic [31:0] mask;
            address = REG_CODE + 8'(i);
            mask = (i == 0) ? CODE_MASK : (i == 1) ? WINDOW_MASK : (i == 2) ? DOPPLER_MASK : DETECT_MASK;
            expect_write(address, 32'hFFFF_FFFF, WRITE_DONE, what);
            expect_read(address, mask, what);
            expect_write(address, 32'h0, WRITE_DONE, what);
            expect_read(address, 32'h0, what);
            expect_write(address, 32'hA5A5_A5A5, WRITE_DONE, what);
            expect_read(address, 32'hA5A5_A5A5 & mask, what);
            expect_write(address, 32'h5A5A_5A5A, WRITE_DONE, what);
            expect_read(address, 32'h5A5A_5A5A & mask, what);
        end

        // Read-only and unknown addresses
        what = "read-only registers";
        expect_write(REG_ID, 32'h1234_5678, WRITE_NO_SUCH, what);
        expect_read(REG_ID, id_value, what);
        expect_write(REG_STATUS, 32'hFFFF_FFFF, WRITE_NO_SUCH, what);
        expect_read(REG_STATUS, 32'h0, what);
        expect_write(REG_REV, 32'hFFFF_FEFE, WRITE_NO_SUCH, what);
        expect_read(REG_REV, rev_value, what);
        what = "unknown addresses";
        for (int address = 8; address < 256; address += (address < 16) ? 1 : 37) begin
            expect_write(8'(address), 32'hFFFF_FFFF, WRITE_NO_SUCH, what);
            expect_read(8'(address), 32'h0, what);
        end
        expect_write(8'hFF, 32'h1, WRITE_NO_SUCH, what);
        expect_read(8'hFF, 32'h0, what);

        // Back-to-back writes and reads
        what = "back-to-back";
        model_reset();
        model_code    = 32'h0055_AA55;
        model_window  = 32'h00C3_1234;
        model_doppler = 32'h0000_0D1B;
        model_detect  = 32'h0000_7705;
        expect_write(REG_CODE,    model_code,    WRITE_DONE, what);
        expect_read(REG_CODE,     model_code,    what);
        expect_write(REG_WINDOW,  model_window,  WRITE_DONE, what);
        expect_write(REG_DOPPLER, model_doppler, WRITE_DONE, what);
        expect_read(REG_WINDOW,   model_window,  what);
        expect_read(REG_DOPPLER,  model_doppler, what);
        expect_write(REG_DETECT,  model_detect,  WRITE_DONE, what);
        expect_read(REG_DETECT,   model_detect,  what);
        expect_read(REG_CODE,     model_code,    what);

        // Frames for other stations, responses and invalid frames
        what = "forwarding";
        for (int kind = 0; kind < 4; kind++) begin
            for (int station = 0; station < 4; station++) begin
                logic [5:0] number;
                number = (station == 0) ? 6'd0 : (station == 1) ? 6'd2 : (station == 2) ? 6'd37 : 6'd63;
                frame = make_frame(2'(kind), number, REG_CODE, 32'hC0DE_0000 + 32'(kind));
                ring_transfer(1'b1, frame, out_valid, out_frame);
                check(out_valid === 1'b1 && out_frame === frame,
                      $sformatf("%s: frame %012h for station %0d came out as %b %012h",
                                what, frame, number, out_valid, out_frame));
            end
        end
        for (int kind = 2; kind < 4; kind++) begin
            frame = make_frame(2'(kind), STATION, REG_CODE, 32'h0000_1111);
            ring_transfer(1'b1, frame, out_valid, out_frame);
            check(out_valid === 1'b1 && out_frame === frame,
                  $sformatf("%s: response %012h to station 1 came out as %b %012h",
                            what, frame, out_valid, out_frame));
        end
        for (int kind = 0; kind < 2; kind++) begin
            frame = make_frame(2'(kind), STATION, REG_CODE, 32'h0000_2222);
            ring_transfer(1'b0, frame, out_valid, out_frame);
            check(out_valid === 1'b0 && out_frame === frame,
                  $sformatf("%s: invalid frame %012h came out as %b %012h", what, frame, out_valid, out_frame));
        end
        expect_read(REG_CODE, model_code, "responses and invalid frames are not executed");

        // Random stream
        random_frames(3000, "random frames");
        expect_read(REG_STATUS, 32'h0, "STATUS after the random frames");

        // A command of zero is done and does nothing
        what = "command 0";
        expect_write(REG_COMMAND, 32'h0, WRITE_DONE, what);
        expect_read(REG_STATUS, 32'h0, what);
        expect_write(REG_COMMAND, 32'hFFFF_FFFC, WRITE_DONE, what);
        expect_read(REG_STATUS, 32'h0, what);
        wait_ring(20);
        expect_read(REG_STATUS, 32'h0, what);

        // An abort on an idle engine is accepted and changes nothing
        what = "abort when idle";
        expect_command(COMMAND_ABORT, OUTCOME_ACCEPTED, STATE_IDLE, what);
        wait_ring(20);
        read_status(status);
        check(status === 32'h0000_0010, $sformatf("%s: STATUS %08h", what, status));
        expect_read(REG_CODE, model_code, what);
        expect_read(REG_COMMAND, 32'h0, what);

        check_no_beats("ring");
    endtask

    // ========================================================================
    // Test: capture
    // ========================================================================

    task automatic capture_snapshot(input int pattern, input string what);
        logic [31:0] status;

        // Samples before the arm are not captured
        drive_junk_samples(300);
        issue_command(COMMAND_ARM, status, what);
        check(outcome_of(status) == OUTCOME_ACCEPTED && state_of(status) == STATE_CAPTURING,
              $sformatf("%s: arm not accepted (STATUS %08h)", what, status));
        check(status[8] === 1'b0, $sformatf("%s: snapshot flag set while capturing", what));

        // A second arm starts the capture again, so the junk is overwritten
        drive_junk_samples(3000);
        @(negedge clk_ring);
        issue_command(COMMAND_ARM, status, {what, ", second arm"});
        check(outcome_of(status) == OUTCOME_ACCEPTED && state_of(status) == STATE_CAPTURING,
              $sformatf("%s: second arm not accepted (STATUS %08h)", what, status));

        // All but the last sample
        fork
            drive_samples(0, SAMPLES - 1, pattern);
        join_none
        @(negedge clk_ring);
        while (samples_running) begin
            read_status(status);
            check(state_of(status) == STATE_CAPTURING && status[8] === 1'b0,
                  $sformatf("%s: STATUS %08h during the capture", what, status));
        end

        // The capture must still wait for its last sample
        wait_ring(30);
        read_status(status);
        check(state_of(status) == STATE_CAPTURING,
              $sformatf("%s: capture ended before its last sample (STATUS %08h)", what, status));
        drive_samples(SAMPLES - 1, 1, PATTERN_EVERY_CYCLE);
        drive_junk_samples(400);
        @(negedge clk_ring);
        wait_state(STATE_IDLE, 40, status, {what, ", end of capture"});
        check(status[8] === 1'b1, $sformatf("%s: snapshot flag clear after the capture", what));
    endtask

    task automatic test_capture();
        string what;
        what = "capture";
        load_case(1'b1);
        ready_mode = READY_HIGH;
        capture_snapshot(PATTERN_IRREGULAR, what);
        run_search({what, " search"});
    endtask

    // ========================================================================
    // Test: core_reset
    // ========================================================================

    // Each step starts from the same handshake phase: a start refused for
    // its Doppler range ends one handshake on the idle engine, and the
    // refresh that follows it runs at a fixed distance. A dry run finds how
    // many reads the command stays busy, and the core reset is then swept
    // from the cycle the command is taken to just after the station has its
    // answer, which covers a reset before the request, between the core's
    // acknowledge and the station seeing it, and after the handshake.
    //
    // The refusal also leaves outcome 9 behind, so a command that the reset
    // ended without setting outcome 8 shows as a stale outcome.
    task automatic lock_phase();
        abort_run("phase lock");
        expect_write(REG_DOPPLER, 32'h0000_0102, WRITE_DONE, "phase lock");
        expect_command(COMMAND_START, OUTCOME_BAD_DOPPLER, STATE_IDLE, "phase lock");
        expect_write(REG_DOPPLER, setup_words[2], WRITE_DONE, "phase lock");
        wait_ring(3);
    endtask

    task automatic handshake_sweep(input logic [1:0] command, input string name);
        logic [31:0] status;
        logic [1:0]  write_status;
        int          busy_reads;
        int          ended;
        int          accepted;
        real         offset_ns;
        string       what;

        lock_phase();
        expect_write(REG_COMMAND, {30'd0, command}, WRITE_DONE, {"dry run of ", name});
        busy_reads = 0;
        do begin
            read_status(status);
            busy_reads++;
        end while (state_of(status) == STATE_BUSY && busy_reads < 100);
        check(outcome_of(status) == OUTCOME_ACCEPTED, $sformatf("dry run of %s: STATUS %08h", name, status));

        ended    = 0;
        accepted = 0;
        for (int step = 0; step < 48; step++) begin
            int length;
            offset_ns = 1.0 * real'(step);
            if (offset_ns > RING_PERIOD_NS * real'(busy_reads) + 3.0)
                break;
            length = step[0] ? 40 : 4;
            what = $sformatf("core reset %0.1f ns after %s is taken, %0d cycles long", offset_ns, name, length);
            lock_phase();

            // The write is taken at the ring posedge 2 ns after it is driven
            fork
                begin
                    #(offset_ns + RING_PERIOD_NS / 2.0);
                    pulse_core_reset(length);
                end
            join_none
            ring_write(REG_COMMAND, {30'd0, command}, write_status);
            check(write_status == WRITE_DONE, $sformatf("%s: command not taken", what));
            wait_core(length + 40);
            wait_ring(6);
            wait_not_busy(status, what);
            while (state_of(status) == STATE_CORE_RESET)
                read_status(status);

            // The station's outcome must agree with what the core did
            wait_core(600);
            read_status(status);
            if (outcome_of(status) == OUTCOME_ENDED_BY_RESET) begin
                ended++;
                check(state_of(status) == STATE_IDLE,
                      $sformatf("%s: outcome 8 but the command runs (STATUS %08h)", what, status));
            end else begin
                accepted++;
                check(outcome_of(status) == OUTCOME_ACCEPTED,
                      $sformatf("%s: outcome %0d, expected 1 or 8 (STATUS %08h)", what, outcome_of(status), status));
            end
            check_no_beats(what);
            if (state_of(status) != STATE_IDLE)
                lock_phase();
        end
        $display("%s: %0d steps ended by the reset, %0d accepted", name, ended, accepted);
        check(ended > 0 && accepted > 0,
              $sformatf("sweep of %s: %0d ended and %0d accepted, the window was not crossed", name, ended, accepted));
    endtask

    // STATUS reads, or one command write, follow in every ring cycle from the
    // fall of rst_core_n. Each frame is judged by the number of the clk_ring
    // edge that took it, counted from the core's flag edge, and frames before
    // the bound are not judged.
    task automatic flag_bound(input bit with_command, input string what);
        logic [31:0] status;
        logic [1:0]  write_status;
        int          edge_number;
        int          frames;
        bit          judged;

        wait_not_busy(status, {what, ", before"});
        check(state_of(status) == STATE_IDLE && outcome_of(status) != OUTCOME_CORE_RESET,
              $sformatf("%s: STATUS %08h before the reset", what, status));

        wait_tight_core_phase();
        rst_core_n = 1'b0;
        judged = 1'b0;
        frames = 0;
        while (!judged && frames < 20) begin
            frames++;
            if (with_command && flag_ring_edges == FLAG_RING_EDGES - 1) begin
                ring_write(REG_COMMAND, {30'd0, COMMAND_ABORT}, write_status);
                check(flag_ring_edges == FLAG_RING_EDGES,
                      $sformatf("%s: command taken on ring edge %0d", what, flag_ring_edges));
                check(write_status == WRITE_REFUSED,
                      $sformatf("%s: command on ring edge %0d after the flag has write status %0d, expected 2",
                                what, FLAG_RING_EDGES, write_status));
                read_status(status);
                check(state_of(status) == STATE_CORE_RESET && outcome_of(status) == OUTCOME_CORE_RESET,
                      $sformatf("%s: STATUS %08h after the refused command", what, status));
                judged = 1'b1;
            end else begin
                read_status(status);
                edge_number = flag_ring_edges;
                if (edge_number >= FLAG_RING_EDGES) begin
                    check(state_of(status) == STATE_CORE_RESET,
                          $sformatf("%s: STATUS %08h read on ring edge %0d after the flag, expected state 4",
                                    what, status, edge_number));
                    judged = edge_number >= FLAG_RING_EDGES + 2;
                end
            end
        end
        check(judged, $sformatf("%s: %0d frames and the flag's ring edges not counted", what, frames));
        check(flag_first_ring_time > core_flag_time && flag_first_ring_time < core_next_time,
              $sformatf("%s: no ring edge between the fourth and fifth core edges of the reset", what));

        repeat (20) @(posedge clk_core);
        #(core_period_ns / 3.0);
        rst_core_n = 1'b1;
        wait_state(STATE_IDLE, 60, status, {what, ", after"});
    endtask

    // STATUS is read in every ring cycle from the fall of rst_core_n. Until
    // the flag has cleared, snapshot and passes keep the values read before
    // the reset, and the first snapshot after it shows the cleared core.
    task automatic status_across_core_reset(input logic [31:0] held, input string what);
        logic [31:0] status;
        int          reset_reads;
        int          busy_reads;
        int          frames;
        bit          renewed;

        reset_reads = 0;
        busy_reads  = 0;
        renewed     = 1'b0;
        for (frames = 0; frames < 200 && !renewed; frames++) begin
            read_status(status);
            case (state_of(status))
                STATE_CORE_RESET: begin
                    check(busy_reads == 0,
                          $sformatf("%s: STATUS %08h reads state 4 again after the flag had cleared", what, status));
                    reset_reads++;
                end
                STATE_BUSY: begin
                    check(reset_reads > 0,
                          $sformatf("%s: STATUS %08h reads state 7 before state 4", what, status));
                    busy_reads++;
                end
                default: begin
                    renewed = reset_reads > 0;
                end
            endcase
            check(outcome_of(status) == outcome_of(held),
                  $sformatf("%s: STATUS %08h in state %0d gives outcome %0d, expected %0d from before the reset",
                            what, status, state_of(status), outcome_of(status), outcome_of(held)));

            // Held values up to the flag
            if (busy_reads == 0 && !renewed)
                check(status[8] === held[8] && passes_of(status) == passes_of(held),
                      $sformatf({"%s: STATUS %08h in state %0d gives snapshot %0d and passes %0d,",
                                 " expected snapshot %0d and passes %0d from before the reset"},
                                what, status, state_of(status), status[8], passes_of(status),
                                held[8], passes_of(held)));

            // First snapshot after the flag
            if (renewed)
                check(state_of(status) == STATE_IDLE && status[8] === 1'b0 && passes_of(status) == 0,
                      $sformatf("%s: STATUS %08h after the flag, expected state 0, snapshot 0 and passes 0",
                                what, status));
        end
        $display("%s: %0d STATUS reads in state 4 and %0d in state 7", what, reset_reads, busy_reads);
        check(reset_reads > 0, $sformatf("%s: state 4 never read", what));
        check(busy_reads > 0, $sformatf("%s: state 7 never read after the flag cleared", what));
        check(renewed, $sformatf("%s: no snapshot after the flag in %0d frames", what, frames));
    endtask

    task automatic test_core_reset();
        logic [31:0] status;
        logic [31:0] held;
        logic [1:0]  write_status;
        bit          seen_reset;
        int          refusals;
        int          low_edge;
        string       what;

        load_case(1'b0);
        ready_mode = READY_HIGH;
        write_setup("setup");

        // Exact bound of the core-reset flag at the station
        flag_bound(1'b0, "core reset flag, STATUS reads");
        expect_command(COMMAND_ABORT, OUTCOME_ACCEPTED, STATE_IDLE, "core reset flag");
        flag_bound(1'b1, "core reset flag, command write");

        // Reset in the middle of a pass
        what = "core reset mid-pass";
        start_search(what);
        wait_core(25000);
        read_status(status);
        check(state_of(status) == STATE_SEARCHING, $sformatf("%s: STATUS %08h before", what, status));
        fork
            pulse_core_reset(60);
        join_none
        seen_reset = 1'b0;
        refusals   = 0;
        repeat (40) begin
            read_status(status);
            if (state_of(status) == STATE_CORE_RESET) begin
                seen_reset = 1'b1;
                if (refusals < 2) begin
                    expect_write(REG_COMMAND, {30'd0, COMMAND_START}, WRITE_REFUSED, what);
                    read_status(status);
                    check(outcome_of(status) == OUTCOME_CORE_RESET && state_of(status) == STATE_CORE_RESET,
                          $sformatf("%s: STATUS %08h after a refused command", what, status));
                    refusals++;
                end
            end
        end
        check(seen_reset, $sformatf("%s: state 4 never read", what));
        wait_state(STATE_IDLE, 60, status, what);
        check(outcome_of(status) == OUTCOME_CORE_RESET && status[8] === 1'b0 && passes_of(status) == 0,
              $sformatf("%s: STATUS %08h after the reset", what, status));
        expect_read(REG_CODE, setup_words[0], what);
        wait_core(3000);
        read_status(status);
        check(state_of(status) == STATE_IDLE, $sformatf("%s: STATUS %08h later", what, status));
        check_no_beats(what);

        // Resets swept across the handshake of a command
        handshake_sweep(COMMAND_START, "a start");
        handshake_sweep(COMMAND_ARM, "an arm");

        // A command in the first ring cycle that takes one, then a full search
        what = "command right after a core reset";
        ready_mode = READY_LOW;
        fork
            pulse_core_reset(60);
        join_none
        wait_state(STATE_CORE_RESET, 20, status, what);
        refusals = 0;
        do begin
            ring_write(REG_COMMAND, {30'd0, COMMAND_START}, write_status);
            if (write_status == WRITE_REFUSED)
                refusals++;
        end while (write_status == WRITE_REFUSED && refusals < 200);
        check(write_status == WRITE_DONE, $sformatf("%s: write status %0d", what, write_status));
        check(refusals > 0, $sformatf("%s: no command refused during the reset", what));
        read_status(status);
        check(state_of(status) == STATE_BUSY, $sformatf("%s: STATUS %08h not busy", what, status));
        wait_not_busy(status, what);
        check(outcome_of(status) == OUTCOME_ACCEPTED && state_of(status) == STATE_SEARCHING,
              $sformatf("%s: STATUS %08h", what, status));
        wait_search_done(case_passes(), status, what);

        // Reset while the list is being sent
        wait_state(STATE_WAITING, 100, status, what);
        ready_limit = beat_count + 5;
        ready_mode  = READY_RANDOM;
        wait_beats(5, 20000, what);
        wait_core(40);
        check_beats(0, 5, what);
        check(res_valid === 1'b1, $sformatf("%s: res_valid low with three beats left", what));
        what = "core reset while results are sent";
        read_status(held);
        check(state_of(held) == STATE_WAITING && passes_of(held) == case_passes() && passes_of(held) != 0,
              $sformatf("%s: STATUS %08h before the reset, expected state 3 and passes %0d",
                        what, held, case_passes()));
        @(negedge clk_core);
        check(res_valid === 1'b1, $sformatf("%s: res_valid low before the reset", what));
        rst_core_n = 1'b0;
        fork
            begin
                low_edge = 0;
                for (int edge_number = 1; edge_number <= RESULT_RESET_EDGES + 2 && low_edge == 0; edge_number++) begin
                    @(negedge clk_core);
                    if (res_valid !== 1'b1)
                        low_edge = edge_number;
                end
                check(low_edge != 0 && low_edge <= RESULT_RESET_EDGES,
                      $sformatf("%s: res_valid still high after clk_core edge %0d of the reset (low from edge %0d)",
                                what, RESULT_RESET_EDGES, low_edge));
                repeat (16) @(posedge clk_core);
                #(core_period_ns / 3.0);
                rst_core_n = 1'b1;
                ready_limit = 1 << 30;
                ready_mode  = READY_HIGH;
            end
            status_across_core_reset(held, what);
        join
        wait_core(200);
        wait_state(STATE_IDLE, 60, status, what);
        check_no_beats(what);
    endtask

    // ========================================================================
    // Test: ring_reset
    // ========================================================================

    // Frames run in every ring cycle across the reset. Frames before the
    // reset takes effect are not judged, those during it must leave invalid,
    // and from the first one executed after it every frame must be executed
    // as on freshly reset registers.
    task automatic frames_across_ring_reset(input int length, input string what);
        logic        out_valid;
        logic [47:0] out_frame;
        logic [47:0] frame;
        logic [47:0] expected;
        int          phase;
        int          dropped;
        int          dropped_after_port;
        fork
            begin
                wait_ring(2);
                pulse_ring_reset(length);
            end
        join_none
        phase              = 0;
        dropped            = 0;
        dropped_after_port = 0;
        for (int i = 0; i < length + 40; i++) begin
            frame = make_frame(i[0] ? KIND_READ : KIND_WRITE, STATION,
                               (i % 5 == 4) ? REG_DETECT : REG_CODE, 32'h0012_3400 + 32'(i));
            ring_transfer(1'b1, frame, out_valid, out_frame);
            if (out_valid !== 1'b1) begin
                check(phase < 2, $sformatf("%s: frame %0d dropped after the reset had ended", what, i));
                phase = 1;
                dropped++;
                if (rst_ring_n === 1'b1)
                    dropped_after_port++;
                continue;
            end
            if (phase == 0)
                continue;
            if (phase == 1) begin
                phase = 2;
                model_reset();
            end
            expected = model_frame(1'b1, frame);
            check(out_frame === expected,
                  $sformatf("%s: frame %0d %012h gave %012h, expected %012h", what, i, frame, out_frame, expected));
        end
        check(phase == 2, $sformatf("%s: reset not seen on the ring (phase %0d)", what, phase));
        check(dropped_after_port <= 4,
              $sformatf("%s: %0d frames dropped after the port rose", what, dropped_after_port));
        expect_read(REG_WINDOW,  WINDOW_RESET,  what);
        expect_read(REG_DOPPLER, DOPPLER_RESET, what);
        expect_read(REG_CODE,    model_code,    what);
        expect_read(REG_DETECT,  model_detect,  what);
    endtask

    // The station launches its next handshake on the third ring edge after
    // an answer arrives, because the acknowledge falls and comes back within
    // that time. A start written right after the first STATUS read that is no
    // longer busy waits for that launch and raises its request on the fourth
    // edge. The ring reset port falls as the start is driven, so the
    // registered reset rises on that same edge and holds the request for one
    // ring cycle, the shortest that still starts a command. The frame on the
    // fifth edge is the first one dropped.
    task automatic start_against_ring_reset(input string what);
        logic [31:0] status;
        logic [31:0] other_bin;
        logic [47:0] frame;
        logic        out_valid;
        logic [47:0] out_frame;
        int          reads;

        // The previous start searches the next bin and is aborted
        other_bin = setup_words[2];
        if ($signed(other_bin[12:8]) < 5'sd10)
            other_bin = {19'd0, other_bin[12:8] + 5'd1, 3'd0, other_bin[12:8] + 5'd1};
        else
            other_bin = {19'd0, other_bin[4:0] - 5'd1, 3'd0, other_bin[4:0] - 5'd1};
        write_setup(what);
        expect_write(REG_DOPPLER, other_bin, WRITE_DONE, what);
        start_search({what, ", previous start"});
        abort_run({what, ", previous start"});

        // New setup, then an abort on the idle engine, polled to its answer
        write_setup(what);
        expect_write(REG_COMMAND, {30'd0, COMMAND_ABORT}, WRITE_DONE, what);
        reads = 0;
        do begin
            read_status(status);
            reads++;
        end while (state_of(status) == STATE_BUSY && reads < 100);
        check(state_of(status) == STATE_IDLE, $sformatf("%s: STATUS %08h after the abort", what, status));

        // Start and ring reset
        rst_ring_n = 1'b0;
        ring_transfer(1'b1, make_frame(KIND_WRITE, STATION, REG_COMMAND, {30'd0, COMMAND_START}),
                      out_valid, out_frame);
        check(out_valid === 1'b1 && out_frame === {KIND_WRITE_RESPONSE, STATION, REG_COMMAND, 32'd0},
              $sformatf("%s: start not taken (valid %b, frame %012h)", what, out_valid, out_frame));
        frame = make_frame(KIND_READ, STATION, REG_STATUS, 32'h0);
        for (int i = 0; i < 3; i++) begin
            ring_transfer(1'b1, frame, out_valid, out_frame);
            check(out_valid === (i < 2),
                  $sformatf("%s: frame %0d after the start has valid %b", what, i + 1, out_valid));
        end
        repeat (2) @(posedge clk_ring);
        #(RING_PERIOD_NS / 3.0);
        rst_ring_n = 1'b1;
        model_reset();

        // The start runs on its own setup, one pass with the case's results
        wait_ring(4);
        wait_not_busy(status, what);
        check(state_of(status) == STATE_SEARCHING && outcome_of(status) == OUTCOME_NONE,
              $sformatf("%s: STATUS %08h, the start does not run", what, status));
        wait_search_done(case_passes(), status, what);
        wait_beats(BEATS, 20000, what);
        if (beats.size() > 0 && beats[0][63] && beats[0][60:56] == other_bin[4:0])
            fail($sformatf("%s: first beat %016h is in bin %0d, so the start ran on the previous setup",
                           what, beats[0], $signed(other_bin[4:0])));
        check_beats(0, BEATS, what);
        wait_state(STATE_IDLE, 40, status, what);
    endtask

    task automatic test_ring_reset();
        logic [31:0] status;
        string       what;

        load_case(1'b1);
        ready_mode = READY_HIGH;
        model_reset();

        // Reset in the middle of a capture
        what = "ring reset mid-capture";
        write_setup(what);
        drive_junk_samples(100);
        issue_command(COMMAND_ARM, status, what);
        check(outcome_of(status) == OUTCOME_ACCEPTED && state_of(status) == STATE_CAPTURING,
              $sformatf("%s: arm not accepted (STATUS %08h)", what, status));
        fork
            drive_samples(0, SAMPLES, PATTERN_EVERY_CYCLE);
        join_none
        wait_core(30000);
        frames_across_ring_reset(10, what);
        read_status(status);
        check(outcome_of(status) == OUTCOME_NONE, $sformatf("%s: outcome %0d after the reset", what,
                                                            outcome_of(status)));
        wait_state(STATE_CAPTURING, 40, status, what);
        while (samples_running)
            wait_ring(100);
        drive_junk_samples(200);
        @(negedge clk_ring);
        wait_state(STATE_IDLE, 40, status, what);
        check(status[8] === 1'b1, $sformatf("%s: snapshot flag clear after the capture", what));

        // Reset as early as it can come after a start's request
        start_against_ring_reset("ring reset against a start");

        // Reset in the middle of a search
        what = "ring reset mid-search";
        write_setup(what);
        start_search(what);
        wait_core(30000);
        frames_across_ring_reset(6, what);
        wait_state(STATE_SEARCHING, 40, status, what);
        check(outcome_of(status) == OUTCOME_NONE, $sformatf("%s: outcome %0d after the reset", what,
                                                            outcome_of(status)));
        wait_search_done(case_passes(), status, what);
        wait_beats(BEATS, 20000, what);
        check_beats(0, BEATS, what);
        wait_state(STATE_IDLE, 40, status, what);

        // Reset while idle creates no command
        what = "ring reset while idle";
        frames_across_ring_reset(3, what);
        wait_core(2000);
        read_status(status);
        check(state_of(status) == STATE_IDLE && outcome_of(status) == OUTCOME_NONE,
              $sformatf("%s: STATUS %08h", what, status));
        check_no_beats(what);
    endtask

    // ========================================================================
    // Test: abort
    // ========================================================================

    task automatic test_abort();
        logic [31:0] status;
        logic [31:0] two_bins;
        string       what;

        load_case(1'b0);
        ready_mode = READY_HIGH;
        write_setup("setup");

        // Abort as soon as the start is answered, during the code stepping
        what = "abort at the search start";
        start_search(what);
        abort_run(what);

        // A window count of 0 means 256 windows
        what = "abort of a search of 256 windows";
        expect_write(REG_WINDOW, setup_words[1] & 32'h0000_7FFF, WRITE_DONE, what);
        start_search(what);
        wait_core(3000);
        read_status(status);
        check(state_of(status) == STATE_SEARCHING, $sformatf("%s: STATUS %08h", what, status));
        abort_run(what);
        expect_write(REG_WINDOW, setup_words[1], WRITE_DONE, what);

        // Abort in the middle of a pass
        what = "abort mid-pass";
        start_search(what);
        wait_core(20000);
        abort_run(what);
        check_no_beats(what);

        // Abort in the 1 ms dump of the second pass. The first pass is seen
        // to end on STATUS, and the dump follows one millisecond of samples
        // and the fill later.
        what = "abort mid-dump";
        two_bins = setup_words[2];
        if ($signed(two_bins[4:0]) < 5'sd10)
            two_bins[12:8] = two_bins[4:0] + 5'd1;
        else
            two_bins[4:0] = two_bins[4:0] - 5'd1;
        expect_write(REG_DOPPLER, two_bins, WRITE_DONE, what);
        start_search(what);
        do
            read_status(status);
        while (passes_of(status) == 0 && state_of(status) == STATE_SEARCHING);
        check(passes_of(status) == 1, $sformatf("%s: STATUS %08h", what, status));
        wait_core(SAMPLES_PER_MS + LANES / 4);
        abort_run(what);
        check_no_beats(what);

        // A clean search must match the model exactly
        run_search("search after the aborts");
    endtask

    // ========================================================================
    // Test: backpressure
    // ========================================================================

    task automatic test_backpressure();
        logic [31:0] status;
        logic [63:0] held;
        string       what;

        load_case(1'b0);

        // Beats held while res_ready is low
        what = "held results";
        ready_mode = READY_LOW;
        write_setup(what);
        start_search(what);
        wait_search_done(case_passes(), status, what);
        wait_state(STATE_WAITING, 40, status, what);
        @(negedge clk_core);
        check(res_valid === 1'b1, $sformatf("%s: res_valid low with results waiting", what));
        held = res_data;
        wait_core(3000);
        check(res_valid === 1'b1 && res_data === held, $sformatf("%s: beat not held", what));
        expect_command(COMMAND_START, OUTCOME_START_WAITING, STATE_WAITING, what);
        check(res_valid === 1'b1 && res_data === held, $sformatf("%s: refused start moved the beat", what));

        // Toggling res_ready
        what = "toggling res_ready";
        ready_mode = READY_RANDOM;
        wait_beats(BEATS, 20000, what);
        check_beats(0, BEATS, what);
        wait_state(STATE_IDLE, 40, status, what);
        ready_mode = READY_HIGH;
        wait_core(200);
        check_no_beats(what);

        // Abort while the list is being sent
        what = "abort while sending";
        ready_mode = READY_LOW;
        start_search(what);
        wait_search_done(case_passes(), status, what);
        ready_limit = beat_count + 3;
        ready_mode  = READY_RANDOM;
        wait_beats(3, 20000, what);
        wait_core(40);
        check_beats(0, 3, what);
        check(res_valid === 1'b1, $sformatf("%s: res_valid low before the abort", what));
        expect_command(COMMAND_ABORT, OUTCOME_ACCEPTED, -1, what);
        wait_core(8);
        check(res_valid === 1'b0, $sformatf("%s: res_valid still high after the abort", what));
        ready_limit = 1 << 30;
        ready_mode  = READY_HIGH;
        wait_core(500);
        check_no_beats(what);
        wait_state(STATE_IDLE, 40, status, what);
    endtask

    // ========================================================================
    // Test: one search on a preloaded case
    // ========================================================================

    task automatic test_search();
        load_case(1'b0);
        ready_mode = READY_HIGH;
        run_search(test_name);
    endtask

    // ========================================================================
    // Test: spread
    // ========================================================================

    // The second search of the case fills the list in its first pass and
    // then writes one detection of its second pass straight into the last
    // place, so the last beat shows whether that write takes every field.
    task automatic test_spread();
        ready_mode = READY_HIGH;
        load_case(1'b0);
        run_search("spread");
        load_case(1'b0, "_second");
        run_search("spread, second search");
    endtask

    // ========================================================================
    // Test: commands
    // ========================================================================

    // The setup lock lasts exactly while the start reads busy. Writes and
    // STATUS reads alternate, so each write lies between two reads and its
    // status must agree with both.
    task automatic lock_follows_busy(inout logic [31:0] status, input string what);
        logic [31:0] value;
        logic [1:0]  write_status;
        bit          busy_before;
        int          locked;
        busy_before = state_of(status) == STATE_BUSY;
        locked      = 0;
        for (int i = 0; i < 200 && busy_before; i++) begin
            value = 32'h0000_0155 + 32'(i);
            ring_write(REG_CODE, value, write_status);
            read_status(status);
            if (state_of(status) == STATE_BUSY)
                check(write_status == WRITE_LOCKED,
                      $sformatf("%s: setup write %0d has status %0d while busy", what, i, write_status));
            if (write_status == WRITE_LOCKED)
                locked++;
            busy_before = state_of(status) == STATE_BUSY;
        end
        ring_write(REG_CODE, 32'h0000_0155, write_status);
        check(write_status == WRITE_DONE,
              $sformatf("%s: setup write after busy has status %0d", what, write_status));
        check(locked > 0, $sformatf("%s: no setup write was locked", what));
        expect_read(REG_CODE, 32'h0000_0155, what);
    endtask

    task automatic test_commands();
        logic [31:0] status;
        string       what;

        load_case(1'b0);
        ready_mode = READY_LOW;
        write_setup("setup");

        // Invalid Doppler ranges
        what = "invalid Doppler range";
        for (int i = 0; i < 4; i++) begin
            logic [31:0] range;
            range = (i == 0) ? 32'h0000_0102 : (i == 1) ? 32'h0000_0015 : (i == 2) ? 32'h0000_0B00 : 32'h0000_0F0F;
            expect_write(REG_DOPPLER, range, WRITE_DONE, what);
            expect_command(COMMAND_START, OUTCOME_BAD_DOPPLER, STATE_IDLE, $sformatf("%s %08h", what, range));
        end
        expect_write(REG_DOPPLER, setup_words[2], WRITE_DONE, what);

        // A start locks the setup until its handshake ends, and a second
        // command in flight is refused
        what = "start in flight";
        expect_write(REG_COMMAND, {30'd0, COMMAND_START}, WRITE_DONE, what);
        expect_write(REG_COMMAND, {30'd0, COMMAND_ABORT}, WRITE_REFUSED, what);
        read_status(status);
        check(state_of(status) == STATE_BUSY && outcome_of(status) == OUTCOME_IN_FLIGHT,
              $sformatf("%s: STATUS %08h after the second command", what, status));
        lock_follows_busy(status, what);
        check(state_of(status) == STATE_SEARCHING && outcome_of(status) == OUTCOME_ACCEPTED,
              $sformatf("%s: STATUS %08h when the start is answered", what, status));

        // Setup writes after the handshake do not touch the running search.
        // The Doppler range left behind is invalid, which the refusals below
        // must rank after their own causes.
        what = "setup write during a search";
        expect_write(REG_WINDOW,  32'h0005_0100, WRITE_DONE, what);
        expect_write(REG_DOPPLER, 32'h0000_0102, WRITE_DONE, what);
        expect_write(REG_DETECT,  32'h0000_FF00, WRITE_DONE, what);

        // Commands refused during a search. A start locks the setup even
        // when the core refuses it.
        wait_core(5000);
        expect_command(COMMAND_ARM, OUTCOME_ARM_IN_SEARCH, STATE_SEARCHING, "arm during a search");
        what = "start during a search";
        expect_write(REG_COMMAND, {30'd0, COMMAND_START}, WRITE_DONE, what);
        expect_write(REG_DETECT, 32'h0000_0101, WRITE_LOCKED, what);
        expect_read(REG_DETECT, 32'h0000_FF00, what);
        wait_not_busy(status, what);
        check(state_of(status) == STATE_SEARCHING && outcome_of(status) == OUTCOME_START_IN_SEARCH,
              $sformatf("%s: STATUS %08h", what, status));

        // Commands against waiting results
        what = "results waiting";
        wait_search_done(case_passes(), status, what);
        wait_state(STATE_WAITING, 40, status, what);
        expect_command(COMMAND_START, OUTCOME_START_WAITING, STATE_WAITING, "start while results wait");
        expect_command(COMMAND_ARM, OUTCOME_ACCEPTED, STATE_CAPTURING, "arm while results wait");
        ready_mode = READY_HIGH;
        wait_beats(BEATS, 20000, what);
        check_beats(0, BEATS, what);

        // Commands during a capture
        what = "start during a capture";
        read_status(status);
        check(state_of(status) == STATE_CAPTURING, $sformatf("%s: STATUS %08h", what, status));
        drive_junk_samples(100);
        expect_command(COMMAND_START, OUTCOME_START_IN_CAPTURE, STATE_CAPTURING, what);
        drive_junk_samples(100);
        @(negedge clk_ring);
        read_status(status);
        check(state_of(status) == STATE_CAPTURING, $sformatf("%s: capture stopped (STATUS %08h)", what, status));
        expect_command(COMMAND_ARM, OUTCOME_ACCEPTED, STATE_CAPTURING, "arm during a capture");
        abort_run("abort a capture");
        read_status(status);
        check(status[8] === 1'b0, "abort a capture: snapshot flag set");
        expect_command(COMMAND_START, OUTCOME_BAD_DOPPLER, STATE_IDLE, "start with the range left behind");

        // Commands during a core reset
        what = "command during a core reset";
        fork
            pulse_core_reset(100);
        join_none
        wait_state(STATE_CORE_RESET, 20, status, what);
        expect_write(REG_COMMAND, {30'd0, COMMAND_ABORT}, WRITE_REFUSED, what);
        read_status(status);
        check(state_of(status) == STATE_CORE_RESET && outcome_of(status) == OUTCOME_CORE_RESET,
              $sformatf("%s: STATUS %08h", what, status));
        wait_state(STATE_IDLE, 100, status, what);
        expect_command(COMMAND_ABORT, OUTCOME_ACCEPTED, STATE_IDLE, "abort after a core reset");
        check_no_beats("commands");
    endtask

    // ========================================================================
    // Test: tuning
    // ========================================================================

    // Cycles from the start to the clearing dump
    function automatic int start_cycles(input logic [31:0] window, input logic [31:0] doppler);
        int first_cell;
        int phase;
        int cycles;
        first_cell = int'(window[14:0]) % CELLS;
        phase      = (SAMPLES - 2 * first_cell - 2 * CLEAR_CYCLES + 1) % SAMPLES_PER_MS;
        cycles     = 10;
        if (9 + phase / 4 > cycles)
            cycles = 9 + phase / 4;
        if (int'($signed(doppler[4:0])) + 15 > cycles)
            cycles = int'($signed(doppler[4:0])) + 15;
        return cycles;
    endfunction

    // Both searches start from the same handshake phase, and the ring clock
    // of this run is locked to the core clock, so the cycles from the start
    // write to the first beat differ only by the start of each search.
    task automatic timed_search(input string suffix, input string what, output longint cycles,
                                output int start);
        logic [31:0] status;
        longint      written;
        load_case(1'b0, suffix);
        write_setup(what);
        lock_phase();
        first_valid_cycle = -1;
        written = core_cycle;
        start_search(what);
        wait_search_done(case_passes(), status, what);
        wait_beats(BEATS, 20000, what);
        check_beats(0, BEATS, what);
        wait_state(STATE_IDLE, 40, status, {what, ", after the beats"});
        check(first_valid_cycle > written, $sformatf("%s: no valid beat seen", what));
        cycles = first_valid_cycle - written;
        start  = start_cycles(setup_words[1], setup_words[2]);
        $display("%s: first beat %0d core cycles after the start, %0d of them to the clearing dump",
                 what, cycles, start);
    endtask

    task automatic test_tuning();
        longint tuned_cycles;
        longint reference_cycles;
        int     tuned_start;
        int     reference_start;

        ready_mode = READY_HIGH;
        timed_search("", "tuned search", tuned_cycles, tuned_start);
        timed_search("_reference", "reference search", reference_cycles, reference_start);
        check(tuned_cycles - reference_cycles == longint'(tuned_start - reference_start),
              $sformatf("tuned search: first beat %0d cycles after the reference search's, expected %0d",
                        tuned_cycles - reference_cycles, tuned_start - reference_start));
    endtask

    // ========================================================================
    // Run
    // ========================================================================

    initial begin
        longint watchdog_ns;
        longint fixed_us;
        longint searches;
        int     passes;

        failures      = 0;
        core_cycle    = 0;
        ring_cycle    = 0;
        noise_state   = 32'h1D87_2B41;
        ready_mode    = READY_LOW;
        ready_limit   = 1 << 30;
        beat_count    = 0;
        res_ready     = 1'b0;
        smp_valid     = 1'b0;
        smp_data      = 8'h00;
        ring_in_valid = 1'b0;
        ring_in_frame = 48'h0;
        scan_en       = 1'b0;
        scan_in       = 16'h0;
        rst_core_n    = 1'b0;
        rst_ring_n    = 1'b0;
        core_reset_edges = 0;
        core_run_edges   = 0;
        ring_reset_edges = 0;
        ring_run_edges   = 0;
        core_ready_once  = 1'b0;
        ring_ready_once  = 1'b0;
        samples_running  = 1'b0;
        first_valid_cycle = -1;
        model_reset();
        foreach (setup_words[i])
            setup_words[i] = 'x;
        id_value  = 'x;
        rev_value = 'x;
        id_given  = $value$plusargs("id=%h", id_value);
        rev_given = $value$plusargs("rev=%h", rev_value);

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        // Runs that capture through the sample bus overwrite any preloaded
        // snapshot, so they take the capture case unless +case names another.
        if (!$value$plusargs("case=%s", case_folder)) begin
            if (test_name == "capture" || test_name == "ring_reset")
                case_folder = "tests/cases/capture";
            else if (!$value$plusargs("snapshot=%s", case_folder))
                case_folder = "";
        end

        // Watchdog from the searches of the run and the passes of its case.
        // A pass takes about 56 us.
        passes = 1;
        if (case_folder != "" && file_exists({case_folder, "/setup.hex"})) begin
            $readmemh({case_folder, "/setup.hex"}, setup_words);
            if (!$isunknown(setup_words[2]) && bins_of(setup_words[2]) > 0)
                passes = case_passes();
        end
        case (test_name)
            "ring":         {fixed_us, searches} = {64'd100, 64'd0};
            "capture":      {fixed_us, searches} = {64'd120, 64'd1};
            "ring_reset":   {fixed_us, searches} = {64'd100, 64'd2};
            "core_reset":   {fixed_us, searches} = {64'd160, 64'd1};
            "abort":        {fixed_us, searches} = {64'd60,  64'd3};
            "backpressure": {fixed_us, searches} = {64'd40,  64'd2};
            "commands":     {fixed_us, searches} = {64'd80,  64'd1};
            "spread":       {fixed_us, searches} = {64'd120, 64'd2};
            "tuning":       {fixed_us, searches} = {64'd40,  64'd2};
            default:        {fixed_us, searches} = {64'd40,  64'd1};
        endcase
        watchdog_ns = 1000 * (fixed_us + searches * (longint'(passes) * 60 + 20));
        fork
            begin
                #(watchdog_ns * 1.0);
                $display("BENCH FAIL %s: watchdog after %0d ns", test_name, watchdog_ns);
                $fatal(1);
            end
        join_none

        // Both resets from time zero
        repeat (12) @(posedge clk_ring);
        #0.7;
        rst_core_n = 1'b1;
        rst_ring_n = 1'b1;
        wait_ring(8);

        case (test_name)
            "workload":     test_workload();
            "ring":         test_ring();
            "capture":      test_capture();
            "core_reset":   test_core_reset();
            "ring_reset":   test_ring_reset();
            "abort":        test_abort();
            "backpressure": test_backpressure();
            "edges":        test_search();
            "saturate":     test_search();
            "spread":       test_spread();
            "commands":     test_commands();
            "tuning":       test_tuning();
            default:        fail({"unknown test ", test_name});
        endcase

        wait_core(100);
        check_no_beats("end of run");
        $display("%s: %0d core cycles", test_name, core_cycle);
        if (failures != 0) begin
            $display("BENCH FAIL %s: %0d checks failed", test_name, failures);
            $fatal(1);
        end
        $display("BENCH PASS");
        $finish;
    end

endmodule
