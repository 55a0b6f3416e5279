`timescale 1ns/1ps

// ============================================================================
// clear_dump_tb.sv
// Clearing dump length of the sequencer
// ============================================================================

module clear_dump_tb #(
    parameter int LANES = 192
);

    // ========================================================================
    // Expected length
    // ========================================================================

    // The stall lasts LANES cycles, or half the L1 code line rounded up
    // where that is longer. The L1 line spans 20-sample steps over
    // (LANES + 4) / 10 L1 lanes after the first.
    localparam int L1_LINE   = 20 * ((LANES + 4) / 10) + 1;
    localparam int HALF_LINE = (L1_LINE + 1) / 2;
    localparam int EXPECTED  = (HALF_LINE > LANES) ? HALF_LINE : LANES;

    localparam logic [1:0] COMMAND_ARM   = 2'd1;
    localparam logic [1:0] COMMAND_START = 2'd2;
    localparam logic [1:0] COMMAND_ABORT = 2'd3;

    localparam int LIMIT_CYCLES = 20000;

    // ========================================================================
    // Sequencer
    // ========================================================================

    logic        clk = 1'b0;
    logic        rst = 1'b1;
    logic        cmd_valid = 1'b0;
    logic [1:0]  cmd_code = 2'd0;
    logic [3:0]  cmd_outcome;
    logic [2:0]  status_state;
    logic        status_snapshot;
    logic [15:0] status_passes;
    logic        capture_open;
    logic        capture_restart;
    logic        read_enable;
    logic [10:0] read_address;
    logic        feed_valid;
    logic [5:0]  feed_field;
    logic        stall;
    logic        flush;
    logic        window_shift;
    logic        pass_start;
    logic [31:0] frequency_l1;
    logic [31:0] frequency_l5;
    logic        code_load;
    logic [15:0] code_start_phase;
    logic [9:0]  code_g2_initial;
    logic [12:0] code_xb_initial;
    logic        dump_write;
    logic        dump_bank;
    logic        dump_ms;
    logic        search_start;
    logic        abort;
    logic        setup_load;
    logic        pass_done;
    logic [4:0]  pass_bin;
    logic [14:0] pass_cell0;
    logic        pass_bank;
    logic        pass_last;

    always #0.5 clk = ~clk;

    // One window of one bin, with the code generators and the back end
    // always ready
    acq_seq #(
        .LANES (LANES)
    ) dut (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (1'b0),
        .cmd_valid        (cmd_valid),
        .cmd_code         (cmd_code),
        .setup_code       (23'h2D_5EC9),
        .setup_window     (24'h01_1234),
        .setup_doppler    (13'h0303),
        .cmd_outcome      (cmd_outcome),
        .status_state     (status_state),
        .status_snapshot  (status_snapshot),
        .status_passes    (status_passes),
        .capture_open     (capture_open),
        .capture_restart  (capture_restart),
        .capture_done     (1'b0),
        .read_enable      (read_enable),
        .read_address     (read_address),
        .feed_valid       (feed_valid),
        .feed_field       (feed_field),
        .stall            (stall),
        .flush            (flush),
        .window_shift     (window_shift),
        .pass_start       (pass_start),
        .frequency_l1     (frequency_l1),
        .frequency_l5     (frequency_l5),
        .code_load        (code_load),
        .code_start_phase (code_start_phase),
        .code_g2_initial  (code_g2_initial),
        .code_xb_initial  (code_xb_initial),
        .code_ready_l1    (1'b1),
        .code_ready_l5    (1'b1),
        .dump_write       (dump_write),
        .dump_bank        (dump_bank),
        .dump_ms          (dump_ms),
        .search_start     (search_start),
        .abort            (abort),
        .setup_load       (setup_load),
        .pass_done        (pass_done),
        .pass_bin         (pass_bin),
        .pass_cell0       (pass_cell0),
        .pass_bank        (pass_bank),
        .pass_last        (pass_last),
        .back_idle        (1'b1),
        .results_waiting  (1'b0)
    );

    // ========================================================================
    // Stall runs
    // ========================================================================

    int run_cycles;
    int run_count;
    int runs [$];

    always @(posedge clk) begin
        if (stall === 1'b1) begin
            run_cycles++;
        end else if (run_cycles != 0) begin
            runs.push_back(run_cycles);
            run_cycles = 0;
        end
    end

    task automatic command(input logic [1:0] code);
        @(negedge clk);
        cmd_valid = 1'b1;
        cmd_code  = code;
        @(negedge clk);
        cmd_valid = 1'b0;
        cmd_code  = 2'd0;
    endtask

    // Waits for the next stall run to end and returns its length
    task automatic next_run(output int cycles);
        int waited;
        waited = 0;
        while (runs.size() <= run_count && waited < LIMIT_CYCLES) begin
            @(negedge clk);
            waited++;
        end
        if (runs.size() > run_count) begin
            cycles = runs[run_count];
            run_count++;
        end else begin
            cycles = -1;
        end
    endtask

    // ========================================================================
    // Run
    // ========================================================================

    initial begin
        int start_cycles;
        int search_abort_cycles;
        int capture_abort_cycles;
        bit stall_low_before;

        run_cycles = 0;
        run_count  = 0;
        repeat (4) @(negedge clk);
        rst = 1'b0;

        // Start, then an abort while the pass streams
        command(COMMAND_START);
        next_run(start_cycles);
        repeat (1000) @(negedge clk);
        stall_low_before = stall === 1'b0;
        command(COMMAND_ABORT);
        next_run(search_abort_cycles);

        // Capture, then an abort
        repeat (20) @(negedge clk);
        command(COMMAND_ARM);
        repeat (500) @(negedge clk);
        stall_low_before &= stall === 1'b0 && capture_open === 1'b1;
        command(COMMAND_ABORT);
        next_run(capture_abort_cycles);
        repeat (20) @(negedge clk);

        if (start_cycles == EXPECTED && search_abort_cycles == EXPECTED && capture_abort_cycles == EXPECTED
                && stall_low_before && runs.size() == 3)
            $write("CLEAR_DUMP_LANES PASS");
        else
            $write("CLEAR_DUMP_LANES FAIL");
        $display(" %0d lanes: start %0d, abort in a search %0d, abort in a capture %0d cycles, expected %0d (%0d stall runs)",
                 LANES, start_cycles, search_abort_cycles, capture_abort_cycles, EXPECTED, runs.size());
        $finish;
    end

endmodule
