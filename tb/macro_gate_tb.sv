`timescale 1ns/1ps

// ============================================================================
// macro_gate_tb.sv
// Clock gates of the four SRAM wrappers
// ============================================================================

// Each wrapper's macro must see a rising clock edge at a rising edge of clk
// exactly when its enable, its clock_hold or scan_en was high before that
// edge, and at no other time. The bench drives the four wrappers with random
// inputs that change a quarter period after each rising edge, as registers
// do, and checks every edge of the four macro clocks. It also checks that a
// read returns the word last written at that address, through the gate.

module macro_gate_tb;

    localparam real PERIOD = 0.679;
    localparam int  CYCLES = 4000;

    logic clk = 1'b0;
    always #(PERIOD / 2) clk = ~clk;

    // ========================================================================
    // Inputs
    // ========================================================================

    logic [3:0]   enable     = '0;
    logic [3:0]   write      = '0;
    logic [3:0]   clock_hold = '0;
    logic         scan_en    = 1'b0;
    logic [7:0]   address [4];
    logic [255:0] data;

    // ========================================================================
    // Wrappers
    // ========================================================================

    logic [255:0] read_0;
    logic [63:0]  read_1;
    logic [63:0]  read_2;
    logic [31:0]  read_3;

    acq_sram_256x256 u_wrapper_0 (
        .clk (clk), .clock_hold (clock_hold[0]), .scan_en (scan_en), .enable (enable[0]),
        .write (write[0]), .address (address[0]), .write_data (data), .read_data (read_0)
    );
    acq_sram_256x64 u_wrapper_1 (
        .clk (clk), .clock_hold (clock_hold[1]), .scan_en (scan_en), .enable (enable[1]),
        .write (write[1]), .address (address[1]), .write_data (data[63:0]), .read_data (read_1)
    );
    acq_sram_128x64 u_wrapper_2 (
        .clk (clk), .clock_hold (clock_hold[2]), .scan_en (scan_en), .enable (enable[2]),
        .write (write[2]), .address (address[2][6:0]), .write_data (data[63:0]), .read_data (read_2)
    );
    acq_sram_256x32 u_wrapper_3 (
        .clk (clk), .clock_hold (clock_hold[3]), .scan_en (scan_en), .enable (enable[3]),
        .write (write[3]), .address (address[3]), .write_data (data[31:0]), .read_data (read_3)
    );

    logic [3:0] macro_clk;
    assign macro_clk = {u_wrapper_3.macro_clk, u_wrapper_2.macro_clk,
                        u_wrapper_1.macro_clk, u_wrapper_0.macro_clk};

    // ========================================================================
    // Edge checks
    // ========================================================================

    realtime last_clk_rise = -1.0;
    int      edges [4]     = '{0, 0, 0, 0};
    int      misses        = 0;
    logic [3:0] seen;

    always @(posedge clk) begin
        last_clk_rise = $realtime;
    end

    // A macro edge that comes at any other time than a rising edge of clk
    for (genvar w = 0; w < 4; w++) begin : g_watch
        always @(posedge macro_clk[w]) begin
            if ($realtime > 0.0 && $realtime != last_clk_rise) begin
                $display("MACRO_GATE MISS wrapper %0d: macro clock rose at %0.3f ns, not at a rising edge of clk", w, $realtime);
                misses++;
            end
            seen[w] = 1'b1;
            edges[w]++;
        end
    end

    // ========================================================================
    // Stimulus and the expected edges
    // ========================================================================

    logic [255:0] shadow_0 [256];
    logic [63:0]  shadow_1 [256];
    logic [63:0]  shadow_2 [128];
    logic [31:0]  shadow_3 [256];
    logic [3:0]   read_pending = '0;
    logic [7:0]   read_address [4];
    bit           known_0 [256];
    bit           known_1 [256];
    bit           known_2 [128];
    bit           known_3 [256];
    int           reads = 0;

    initial begin
        logic [3:0] open;
        for (int w = 0; w < 4; w++) address[w] = '0;
        data = '0;
        // The first rising edge of clk comes at PERIOD / 2.
        seen = '0;
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(posedge clk);
            // The inputs still hold what was set before this edge.
            open = enable | clock_hold | {4{scan_en}};
            for (int w = 0; w < 4; w++) begin
                read_pending[w] = enable[w] && !write[w];
                read_address[w] = address[w];
            end
            #(PERIOD / 8);
            for (int w = 0; w < 4; w++) begin
                if (seen[w] != open[w]) begin
                    $display("MACRO_GATE MISS wrapper %0d, cycle %0d: macro edge %0b, expected %0b (enable %0b, clock_hold %0b, scan_en %0b)",
                             w, cycle, seen[w], open[w], enable[w], clock_hold[w], scan_en);
                    misses++;
                end
            end
            seen = '0;
            // Reads made at this edge against the words last written
            reads += int'(read_pending[0] && known_0[read_address[0]]) + int'(read_pending[1] && known_1[read_address[1]])
                   + int'(read_pending[2] && known_2[read_address[2][6:0]]) + int'(read_pending[3] && known_3[read_address[3]]);
            if (read_pending[0] && known_0[read_address[0]] && read_0 !== shadow_0[read_address[0]]) begin
                $display("MACRO_GATE MISS wrapper 0, cycle %0d: read of %0d gives a word that was not written there", cycle, read_address[0]);
                misses++;
            end
            if (read_pending[1] && known_1[read_address[1]] && read_1 !== shadow_1[read_address[1]]) begin
                $display("MACRO_GATE MISS wrapper 1, cycle %0d: read of %0d gives a word that was not written there", cycle, read_address[1]);
                misses++;
            end
            if (read_pending[2] && known_2[read_address[2][6:0]] && read_2 !== shadow_2[read_address[2][6:0]]) begin
                $display("MACRO_GATE MISS wrapper 2, cycle %0d: read of %0d gives a word that was not written there", cycle, read_address[2]);
                misses++;
            end
            if (read_pending[3] && known_3[read_address[3]] && read_3 !== shadow_3[read_address[3]]) begin
                $display("MACRO_GATE MISS wrapper 3, cycle %0d: read of %0d gives a word that was not written there", cycle, read_address[3]);
                misses++;
            end
            // New inputs a quarter period after the edge
            #(PERIOD / 8);
            for (int w = 0; w < 4; w++) begin
                enable[w]     = ($urandom_range(0, 99) < 20);
                write[w]      = $urandom_range(0, 1);
                clock_hold[w] = ($urandom_range(0, 99) < 5);
                address[w]    = $urandom_range(0, 15);
            end
            scan_en = ($urandom_range(0, 99) < 5);
            data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
            if (enable[0] && write[0]) begin shadow_0[address[0]] = data;        known_0[address[0]] = 1; end
            if (enable[1] && write[1]) begin shadow_1[address[1]] = data[63:0];  known_1[address[1]] = 1; end
            if (enable[2] && write[2]) begin shadow_2[address[2][6:0]] = data[63:0]; known_2[address[2][6:0]] = 1; end
            if (enable[3] && write[3]) begin shadow_3[address[3]] = data[31:0];  known_3[address[3]] = 1; end
        end
        if (misses > 0) begin
            $display("MACRO_GATE FAIL %0d misses", misses);
            $error("macro clock gate check failed");
            $finish;
        end
        $display("MACRO_GATE PASS %0d cycles, macro edges %0d %0d %0d %0d, %0d reads checked, 0 misses",
                 CYCLES, edges[0], edges[1], edges[2], edges[3], reads);
        $finish;
    end

endmodule
