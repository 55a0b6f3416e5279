// ============================================================================
// amphibole_acq.sv
// Amphibole-ACQ top: resets and unit instances
// ============================================================================

module amphibole_acq #(
    parameter int LANES = 192
) (
    input  logic           clk_core,
    input  logic           rst_core_n,
    input  logic           smp_valid,
    input  logic [7:0]     smp_data,
    output logic           res_valid,
    output logic [63:0]    res_data,
    input  logic           res_ready,
    input  logic           clk_ring,
    input  logic           rst_ring_n,
    input  logic           ring_in_valid,
    input  logic [47:0]    ring_in_frame,
    output logic           ring_out_valid,
    output logic [47:0]    ring_out_frame,
    input  logic           scan_en,
    input  logic [15:0]    scan_in,
    output logic [15:0]    scan_out
);

    localparam int L1_LANES = (LANES + 4) / 10 + 1;

    // The chains are stitched in the layout.
    assign scan_out = '0;

    // ========================================================================
    // Resets
    // ========================================================================

    // Each reset is synchronized in its own domain and then registered once
    // more. The core copy is duplicated by region so that no single net has
    // to reach the whole block.
    logic   rst_core_sync_n;
    logic   rst_ring_sync_n;
    logic   rst_front;
    logic   rst_lanes;
    logic   rst_seq;
    logic   rst_back;
    logic   rst_control;
    logic   rst_ring;

    acq_sync #(
        .WIDTH (1)
    ) u_rst_core_sync (
        .clk (clk_core),
        .d   (rst_core_n),
        .q   (rst_core_sync_n)
    );

    acq_sync #(
        .WIDTH (1)
    ) u_rst_ring_sync (
        .clk (clk_ring),
        .d   (rst_ring_n),
        .q   (rst_ring_sync_n)
    );

    always_ff @(posedge clk_core) begin
        rst_front   <= !rst_core_sync_n;
        rst_lanes   <= !rst_core_sync_n;
        rst_seq     <= !rst_core_sync_n;
        rst_back    <= !rst_core_sync_n;
        rst_control <= !rst_core_sync_n;
    end

    always_ff @(posedge clk_ring) begin
        rst_ring <= !rst_ring_sync_n;
    end

    // ========================================================================
    // Capture and snapshot
    // ========================================================================

    logic           capture_open;
    logic           capture_restart;
    logic           capture_done;
    logic           write_enable;
    logic [10:0]    write_address;
    logic [255:0]   write_data_l1;
    logic [255:0]   write_data_l5;
    logic           read_enable;
    logic [10:0]    read_address;
    logic           read_valid_l1;
    logic           read_valid_l5;
    logic [255:0]   read_data_l1;
    logic [255:0]   read_data_l5;

    acq_capture u_capture (
        .clk           (clk_core),
        .rst           (rst_front),
        .scan_en       (scan_en),
        .open          (capture_open),
        .restart       (capture_restart),
        .smp_valid     (smp_valid),
        .smp_data      (smp_data),
        .done          (capture_done),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data_l1 (write_data_l1),
        .write_data_l5 (write_data_l5)
    );

    acq_snapshot u_snap_l1 (
        .clk           (clk_core),
        .rst           (rst_front),
        .scan_en       (scan_en),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data_l1),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_valid    (read_valid_l1),
        .read_data     (read_data_l1)
    );

    acq_snapshot u_snap_l5 (
        .clk           (clk_core),
        .rst           (rst_front),
        .scan_en       (scan_en),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data_l5),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_valid    (read_valid_l5),
        .read_data     (read_data_l5)
    );

    // ========================================================================
    // Read pipeline
    // ========================================================================

    logic           stall;
    logic           flush;
    logic           window_shift;
    logic           pass_start;
    logic           feed_valid;
    logic [5:0]     feed_field;
    logic [31:0]    frequency_l1;
    logic [31:0]    frequency_l5;
    logic           sample_valid_l1;
    logic           sample_valid_l5;
    logic [3:0]     sample_l1;
    logic [3:0]     sample_l5;

    acq_reader u_reader_l1 (
        .clk          (clk_core),
        .rst          (rst_front),
        .scan_en      (scan_en),
        .stall        (stall),
        .flush        (flush),
        .read_valid   (read_valid_l1),
        .read_data    (read_data_l1),
        .feed_valid   (feed_valid),
        .feed_field   (feed_field),
        .sample_valid (sample_valid_l1),
        .sample       (sample_l1)
    );

    acq_reader u_reader_l5 (
        .clk          (clk_core),
        .rst          (rst_front),
        .scan_en      (scan_en),
        .stall        (stall),
        .flush        (flush),
        .read_valid   (read_valid_l5),
        .read_data    (read_data_l5),
        .feed_valid   (feed_valid),
        .feed_field   (feed_field),
        .sample_valid (sample_valid_l5),
        .sample       (sample_l5)
    );

    logic           wiped_valid_l1;
    logic [4:0]     biased_i_l1;
    logic [4:0]     biased_i_negated_l1;
    logic [4:0]     biased_q_l1;
    logic [4:0]     biased_q_negated_l1;
    logic           wiped_valid_l5;
    logic [4:0]     biased_i_l5;
    logic [4:0]     biased_i_negated_l5;
    logic [4:0]     biased_q_l5;
    logic [4:0]     biased_q_negated_l5;

    acq_wipe u_wipe_l1 (
        .clk              (clk_core),
        .rst              (rst_lanes),
        .stall            (stall),
        .flush            (flush),
        .pass_start       (pass_start),
        .frequency        (frequency_l1),
        .sample_valid     (sample_valid_l1),
        .sample           (sample_l1),
        .wiped_valid      (wiped_valid_l1),
        .biased_i         (biased_i_l1),
        .biased_i_negated (biased_i_negated_l1),
        .biased_q         (biased_q_l1),
        .biased_q_negated (biased_q_negated_l1)
    );

    acq_wipe u_wipe_l5 (
        .clk              (clk_core),
        .rst              (rst_lanes),
        .stall            (stall),
        .flush            (flush),
        .pass_start       (pass_start),
        .frequency        (frequency_l5),
        .sample_valid     (sample_valid_l5),
        .sample           (sample_l5),
        .wiped_valid      (wiped_valid_l5),
        .biased_i         (biased_i_l5),
        .biased_i_negated (biased_i_negated_l5),
        .biased_q         (biased_q_l5),
        .biased_q_negated (biased_q_negated_l5)
    );

    // ========================================================================
    // Code generators
    // ========================================================================

    logic           code_load;
    logic [15:0]    code_start_phase;
    logic [9:0]     code_g2_initial;
    logic [12:0]    code_xb_initial;
    logic           code_ready_l1;
    logic           code_ready_l5;
    logic           code_first_l1;
    logic           code_second_l1;
    logic           code_first_l5;
    logic           code_second_l5;
    logic           head_valid_l1;
    logic           head_valid_l5;
    logic           head_window_shift_l1;
    logic           head_window_shift_l5;

    acq_code_l1 u_code_l1 (
        .clk               (clk_core),
        .rst               (rst_lanes),
        .scan_en           (scan_en),
        .load              (code_load),
        .g2_initial        (code_g2_initial),
        .start_phase       (code_start_phase),
        .stall             (stall),
        .head_valid        (head_valid_l1),
        .head_window_shift (head_window_shift_l1),
        .ready             (code_ready_l1),
        .code_first        (code_first_l1),
        .code_second       (code_second_l1)
    );

    acq_code_l5 u_code_l5 (
        .clk               (clk_core),
        .rst               (rst_lanes),
        .scan_en           (scan_en),
        .load              (code_load),
        .xb_initial        (code_xb_initial),
        .start_phase       (code_start_phase),
        .stall             (stall),
        .head_valid        (head_valid_l5),
        .head_window_shift (head_window_shift_l5),
        .ready             (code_ready_l5),
        .code_first        (code_first_l5),
        .code_second       (code_second_l5)
    );

    // ========================================================================
    // Lanes
    // ========================================================================

    logic           dump_write;
    logic           dump_bank;
    logic           dump_ms;
    logic           l5_dump_valid;
    logic           l5_dump_bank;
    logic           l5_dump_ms;
    logic [7:0]     l5_dump_addr;
    logic [43:0]    l5_dump_data;
    logic           l1_dump_valid;
    logic           l1_dump_bank;
    logic           l1_dump_ms;
    logic [4:0]     l1_dump_addr;
    logic [43:0]    l1_dump_data;

    acq_lanes #(
        .LANE_COUNT   (LANES),
        .SPACING      (2),
        .ADDRESS_BITS (8)
    ) u_lanes_l5 (
        .clk               (clk_core),
        .rst               (rst_lanes),
        .scan_en           (scan_en),
        .stall             (stall),
        .flush             (flush),
        .window_shift      (window_shift),
        .wiped_valid       (wiped_valid_l5),
        .biased_i          (biased_i_l5),
        .biased_i_negated  (biased_i_negated_l5),
        .biased_q          (biased_q_l5),
        .biased_q_negated  (biased_q_negated_l5),
        .code_first        (code_first_l5),
        .code_second       (code_second_l5),
        .head_valid        (head_valid_l5),
        .head_window_shift (head_window_shift_l5),
        .dump_write        (dump_write),
        .dump_bank         (dump_bank),
        .dump_ms           (dump_ms),
        .dump_valid        (l5_dump_valid),
        .dump_bank_out     (l5_dump_bank),
        .dump_ms_out       (l5_dump_ms),
        .dump_address      (l5_dump_addr),
        .dump_data         (l5_dump_data)
    );

    acq_lanes #(
        .LANE_COUNT   (L1_LANES),
        .SPACING      (20),
        .ADDRESS_BITS (5)
    ) u_lanes_l1 (
        .clk               (clk_core),
        .rst               (rst_lanes),
        .scan_en           (scan_en),
        .stall             (stall),
        .flush             (flush),
        .window_shift      (window_shift),
        .wiped_valid       (wiped_valid_l1),
        .biased_i          (biased_i_l1),
        .biased_i_negated  (biased_i_negated_l1),
        .biased_q          (biased_q_l1),
        .biased_q_negated  (biased_q_negated_l1),
        .code_first        (code_first_l1),
        .code_second       (code_second_l1),
        .head_valid        (head_valid_l1),
        .head_window_shift (head_window_shift_l1),
        .dump_write        (dump_write),
        .dump_bank         (dump_bank),
        .dump_ms           (dump_ms),
        .dump_valid        (l1_dump_valid),
        .dump_bank_out     (l1_dump_bank),
        .dump_ms_out       (l1_dump_ms),
        .dump_address      (l1_dump_addr),
        .dump_data         (l1_dump_data)
    );

    // ========================================================================
    // Sequencer
    // ========================================================================

    logic           cmd_valid;
    logic [1:0]     cmd_code;
    logic [22:0]    setup_code;
    logic [23:0]    setup_window;
    logic [12:0]    setup_doppler;
    logic [15:0]    setup_detect;
    logic [3:0]     cmd_outcome;
    logic [2:0]     status_state;
    logic           status_snapshot;
    logic [15:0]    status_passes;
    logic           search_start;
    logic           abort;
    logic           setup_load;
    logic           pass_done;
    logic [4:0]     pass_bin;
    logic [14:0]    pass_cell0;
    logic           pass_bank;
    logic           pass_last;
    logic           back_idle;
    logic           results_waiting;

    acq_seq #(
        .LANES (LANES)
    ) u_seq (
        .clk              (clk_core),
        .rst              (rst_seq),
        .scan_en          (scan_en),
        .cmd_valid        (cmd_valid),
        .cmd_code         (cmd_code),
        .setup_code       (setup_code),
        .setup_window     (setup_window),
        .setup_doppler    (setup_doppler),
        .cmd_outcome      (cmd_outcome),
        .status_state     (status_state),
        .status_snapshot  (status_snapshot),
        .status_passes    (status_passes),
        .capture_open     (capture_open),
        .capture_restart  (capture_restart),
        .capture_done     (capture_done),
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
        .code_ready_l1    (code_ready_l1),
        .code_ready_l5    (code_ready_l5),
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
        .back_idle        (back_idle),
        .results_waiting  (results_waiting)
    );

    // ========================================================================
    // Partial grids
    // ========================================================================

    logic           l5_read_request;
    logic           l5_read_bank;
    logic [7:0]     l5_read_address;
    logic           l5_read_grant;
    logic           l5_read_valid;
    logic [43:0]    l5_read_data_ms0;
    logic [43:0]    l5_read_data_ms1;
    logic           l1_read_request;
    logic           l1_read_bank;
    logic           l1_read_ms;
    logic [4:0]     l1_read_address;
    logic           l1_read_grant;
    logic           l1_read_valid;
    logic [43:0]    l1_read_data;

    acq_grid_l5 #(
        .LANES (LANES)
    ) u_grid_l5 (
        .clk           (clk_core),
        .rst           (rst_back),
        .scan_en       (scan_en),
        .l5_dump_valid (l5_dump_valid),
        .l5_dump_bank  (l5_dump_bank),
        .l5_dump_ms    (l5_dump_ms),
        .l5_dump_addr  (l5_dump_addr),
        .l5_dump_data  (l5_dump_data),
        .read_request  (l5_read_request),
        .read_bank     (l5_read_bank),
        .read_address  (l5_read_address),
        .read_grant    (l5_read_grant),
        .read_valid    (l5_read_valid),
        .read_data_ms0 (l5_read_data_ms0),
        .read_data_ms1 (l5_read_data_ms1)
    );

    acq_grid_l1 #(
        .LANES (LANES)
    ) u_grid_l1 (
        .clk           (clk_core),
        .rst           (rst_back),
        .scan_en       (scan_en),
        .l1_dump_valid (l1_dump_valid),
        .l1_dump_bank  (l1_dump_bank),
        .l1_dump_ms    (l1_dump_ms),
        .l1_dump_addr  (l1_dump_addr),
        .l1_dump_data  (l1_dump_data),
        .read_request  (l1_read_request),
        .read_bank     (l1_read_bank),
        .read_ms       (l1_read_ms),
        .read_address  (l1_read_address),
        .read_grant    (l1_read_grant),
        .read_valid    (l1_read_valid),
        .read_data     (l1_read_data)
    );

    // ========================================================================
    // Combiner, CFAR and peak list
    // ========================================================================

    logic           row_write;
    logic           row_bank;
    logic [7:0]     row_address;
    logic [28:0]    row_energy;
    logic           row_done;
    logic           row_done_bank;
    logic [4:0]     row_done_bin;
    logic [14:0]    row_done_cell0;
    logic           row_done_last;
    logic           row_done_ready;
    logic           combine_busy;
    logic           detect_valid;
    logic [28:0]    detect_energy;
    logic [14:0]    detect_cell;
    logic [4:0]     detect_bin;
    logic           search_end;
    logic           cfar_busy;

    acq_combine #(
        .LANES (LANES)
    ) u_combine (
        .clk              (clk_core),
        .rst              (rst_back),
        .scan_en          (scan_en),
        .abort            (abort),
        .pass_done        (pass_done),
        .pass_bank        (pass_bank),
        .pass_bin         (pass_bin),
        .pass_cell0       (pass_cell0),
        .pass_last        (pass_last),
        .setup_load       (setup_load),
        .detect_shift     (setup_detect[3:0]),
        .l5_read_request  (l5_read_request),
        .l5_read_bank     (l5_read_bank),
        .l5_read_address  (l5_read_address),
        .l5_read_grant    (l5_read_grant),
        .l5_read_valid    (l5_read_valid),
        .l5_read_data_ms0 (l5_read_data_ms0),
        .l5_read_data_ms1 (l5_read_data_ms1),
        .l1_read_request  (l1_read_request),
        .l1_read_bank     (l1_read_bank),
        .l1_read_ms       (l1_read_ms),
        .l1_read_address  (l1_read_address),
        .l1_read_grant    (l1_read_grant),
        .l1_read_valid    (l1_read_valid),
        .l1_read_data     (l1_read_data),
        .row_write        (row_write),
        .row_bank         (row_bank),
        .row_address      (row_address),
        .row_energy       (row_energy),
        .row_done         (row_done),
        .row_done_bank    (row_done_bank),
        .row_done_bin     (row_done_bin),
        .row_done_cell0   (row_done_cell0),
        .row_done_last    (row_done_last),
        .row_done_ready   (row_done_ready),
        .busy             (combine_busy)
    );

    acq_cfar #(
        .LANES (LANES)
    ) u_cfar (
        .clk            (clk_core),
        .rst            (rst_back),
        .scan_en        (scan_en),
        .abort          (abort),
        .setup_load     (setup_load),
        .detect_k       (setup_detect[15:8]),
        .row_write      (row_write),
        .row_bank       (row_bank),
        .row_address    (row_address),
        .row_energy     (row_energy),
        .row_done       (row_done),
        .row_done_bank  (row_done_bank),
        .row_done_bin   (row_done_bin),
        .row_done_cell0 (row_done_cell0),
        .row_done_last  (row_done_last),
        .row_done_ready (row_done_ready),
        .detect_valid   (detect_valid),
        .detect_energy  (detect_energy),
        .detect_cell    (detect_cell),
        .detect_bin     (detect_bin),
        .search_end     (search_end),
        .busy           (cfar_busy)
    );

    acq_peaks #(
        .LANES (LANES)
    ) u_peaks (
        .clk             (clk_core),
        .rst             (rst_back),
        .scan_en         (scan_en),
        .search_start    (search_start),
        .abort           (abort),
        .detect_valid    (detect_valid),
        .detect_energy   (detect_energy),
        .detect_cell     (detect_cell),
        .detect_bin      (detect_bin),
        .search_end      (search_end),
        .combine_busy    (combine_busy),
        .cfar_busy       (cfar_busy),
        .back_idle       (back_idle),
        .results_waiting (results_waiting),
        .res_valid       (res_valid),
        .res_data        (res_data),
        .res_ready       (res_ready)
    );

    // ========================================================================
    // Register ring and crossings
    // ========================================================================

    logic           ring_request;
    logic [1:0]     ring_command;
    logic           ring_reset_flag;
    logic [22:0]    ring_code;
    logic [23:0]    ring_window;
    logic [12:0]    ring_doppler;
    logic [15:0]    ring_detect;
    logic           ring_acknowledge;
    logic           ring_core_reset;
    logic [2:0]     held_state;
    logic           held_snapshot;
    logic [15:0]    held_passes;
    logic [3:0]     held_outcome;

    acq_ring u_ring (
        .clk_ring         (clk_ring),
        .rst_ring         (rst_ring),
        .scan_en          (scan_en),
        .ring_in_valid    (ring_in_valid),
        .ring_in_frame    (ring_in_frame),
        .ring_out_valid   (ring_out_valid),
        .ring_out_frame   (ring_out_frame),
        .ring_request     (ring_request),
        .ring_command     (ring_command),
        .ring_reset_flag  (ring_reset_flag),
        .ring_code        (ring_code),
        .ring_window      (ring_window),
        .ring_doppler     (ring_doppler),
        .ring_detect      (ring_detect),
        .ring_acknowledge (ring_acknowledge),
        .ring_core_reset  (ring_core_reset),
        .held_state       (held_state),
        .held_snapshot    (held_snapshot),
        .held_passes      (held_passes),
        .held_outcome     (held_outcome)
    );

    acq_cdc u_cdc (
        .clk_core         (clk_core),
        .rst_core         (rst_control),
        .clk_ring         (clk_ring),
        .scan_en          (scan_en),
        .ring_request     (ring_request),
        .ring_command     (ring_command),
        .ring_reset_flag  (ring_reset_flag),
        .ring_code        (ring_code),
        .ring_window      (ring_window),
        .ring_doppler     (ring_doppler),
        .ring_detect      (ring_detect),
        .ring_acknowledge (ring_acknowledge),
        .ring_core_reset  (ring_core_reset),
        .held_state       (held_state),
        .held_snapshot    (held_snapshot),
        .held_passes      (held_passes),
        .held_outcome     (held_outcome),
        .cmd_valid        (cmd_valid),
        .cmd_code         (cmd_code),
        .setup_code       (setup_code),
        .setup_window     (setup_window),
        .setup_doppler    (setup_doppler),
        .setup_detect     (setup_detect),
        .cmd_outcome      (cmd_outcome),
        .status_state     (status_state),
        .status_snapshot  (status_snapshot),
        .status_passes    (status_passes)
    );

endmodule
