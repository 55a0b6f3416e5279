// ============================================================================
// reset_check_tb.sv
// Four-state check of the outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_check_tb;

    localparam real CORE_HALF      = 0.67883 / 2.0;
    localparam real RING_HALF      = 2.0;
    localparam int  RESET_CYCLES   = 12;
    localparam int  SETTLE_CYCLES  = 8;
    localparam int  RUN_CYCLES     = 400;
    localparam int  REPORT_LIMIT   = 10;

    logic           clk_core = 1'b0;
    logic           rst_core_n = 1'b0;
    logic           smp_valid = 1'b0;
    logic [7:0]     smp_data = '0;
    logic           res_valid;
    logic [63:0]    res_data;
    logic           res_ready = 1'b0;
    logic           clk_ring = 1'b0;
    logic           rst_ring_n = 1'b0;
    logic           ring_in_valid = 1'b0;
    logic [47:0]    ring_in_frame = '0;
    logic           ring_out_valid;
    logic [47:0]    ring_out_frame;
    logic           scan_en = 1'b0;
    logic [15:0]    scan_in = '0;
    logic [15:0]    scan_out;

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

    always #(CORE_HALF) clk_core = ~clk_core;
    always #(RING_HALF) clk_ring = ~clk_ring;

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    // Every input carries a known value from time zero. Ring frames are reads
    // of this station's registers or frames for other stations, so that no
    // command is started and every register value passes the output.
    always @(posedge clk_core) begin
        smp_valid <= #0.05 1'($urandom);
        smp_data  <= #0.05 8'($urandom);
        res_ready <= #0.05 1'($urandom);
        scan_in   <= #0.05 16'($urandom);
    end

    always @(posedge clk_ring) begin
        logic [5:0] station;
        station = ($urandom % 2 == 0) ? 6'd1 : 6'd2 + 6'($urandom % 60);
        ring_in_valid <= #0.05 1'($urandom);
        ring_in_frame <= #0.05 {2'd1, station, 8'($urandom % 16), 32'($urandom)};
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    bit  start_unknown = 1'b0;
    bit  core_checked = 1'b0;
    bit  ring_checked = 1'b0;
    int  core_cycles = 0;
    int  ring_cycles = 0;
    int  core_reset_cycles = 0;
    int  ring_reset_cycles = 0;
    int  failures = 0;
    int  samples = 0;

    task automatic miss(input string what);
        failures++;
        if (failures <= REPORT_LIMIT)
            $display("RESET_CHECK MISS %t: %s", $realtime, what);
    endtask

    // Outputs are sampled on the falling edge, when the rising edge's results
    // have settled in a simulation without delays.
    always @(negedge clk_core) begin
        if (core_cycles == 0)
            start_unknown = $isunknown(res_valid);
        core_cycles++;
        if (!rst_core_n)
            core_reset_cycles++;
        core_checked = core_reset_cycles >= SETTLE_CYCLES;
        if (core_checked) begin
            samples++;
            if ($isunknown(res_valid))
                miss($sformatf("res_valid is %b", res_valid));
            else if (res_valid && $isunknown(res_data))
                miss($sformatf("res_data is %h while res_valid is high", res_data));
            if ($isunknown(scan_out))
                miss($sformatf("scan_out is %b while scan_en is low", scan_out));
        end
    end

    always @(negedge clk_ring) begin
        ring_cycles++;
        if (!rst_ring_n)
            ring_reset_cycles++;
        ring_checked = ring_reset_cycles >= SETTLE_CYCLES;
        if (ring_checked) begin
            samples++;
            if ($isunknown(ring_out_valid))
                miss($sformatf("ring_out_valid is %b", ring_out_valid));
            else if (ring_out_valid && $isunknown(ring_out_frame))
                miss($sformatf("ring_out_frame is %h while ring_out_valid is high", ring_out_frame));
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    // Both resets are held together, then released one after the other so
    // that each domain also runs while the other is still in reset.
    initial begin
        $timeformat(-9, 3, " ns", 12);
        repeat (RESET_CYCLES) @(posedge clk_ring);
        @(posedge clk_core);
        rst_core_n <= #0.05 1'b1;
        repeat (3) @(posedge clk_ring);
        rst_ring_n <= #0.05 1'b1;
        repeat (RUN_CYCLES) @(posedge clk_core);

        // A run in two states would pass without testing anything, so the
        // first sample of res_valid, taken before reset acts, must be unknown.
        if (!start_unknown)
            miss("res_valid was known before reset acted, the run is not in four states");
        if (samples == 0)
            miss("no output was sampled");
        if (failures > 0) begin
            $display("RESET_CHECK FAIL %0d misses in %0d samples over %0d core and %0d ring cycles", failures, samples, core_cycles, ring_cycles);
            $fatal(1, "outputs unknown after reset");
        end
        $display("RESET_CHECK PASS 0 misses in %0d samples over %0d core and %0d ring cycles", samples, core_cycles, ring_cycles);
        $finish;
    end

    initial begin
        #5000;
        $fatal(1, "RESET_CHECK FAIL watchdog");
    end

endmodule
