// ---------------------------------------------------------------------------
// vvp.sv : volumetric view projector, top level
// ---------------------------------------------------------------------------
module vvp (
    // core clock and reset
    input  logic        clk_core,
    input  logic        rst_core_n,

    // beamformer stream
    input  logic [63:0] s_axis_tdata,
    input  logic        s_axis_tvalid,
    input  logic [1:0]  s_axis_tuser,
    input  logic        s_axis_tlast,
    output logic        s_axis_tready,

    // frame DMA stream
    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    output logic [1:0]  m_axis_tuser,
    output logic        m_axis_tlast,
    input  logic        m_axis_tready,

    // ring clock and reset
    input  logic        clk_ring,
    input  logic        rst_ring_n,

    // register ring
    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_valid,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_valid,

    // test
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // -----------------------------------------------------------------------
    // Resets
    // -----------------------------------------------------------------------
    logic core_rst_n;
    logic base_rst_n;
    logic ring_rst_n;
    logic test_reset_request;

    // The memory test ends with a core reset of every unit except the
    // packer and the test result, which keep rst_core_n alone. In test mode
    // the tester owns the resets, so the request is blocked.
    reset_sync u_core_reset_sync (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .request   (test_reset_request & ~test_mode),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    reset_sync u_base_reset_sync (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .request   (1'b0),
        .test_mode (test_mode),
        .rst_out_n (base_rst_n)
    );

    reset_sync u_ring_reset_sync (
        .clk       (clk_ring),
        .rst_in_n  (rst_ring_n),
        .request   (1'b0),
        .test_mode (test_mode),
        .rst_out_n (ring_rst_n)
    );

    // the layout flow stitches the chains and drives scan_out
    assign scan_out = 8'd0;

    // -----------------------------------------------------------------------
    // Configuration and status
    // -----------------------------------------------------------------------
    logic        cfg_run;
    logic [6:0]  cfg_wall;
    logic [15:0] cfg_origin;
    logic        cfg_replayed;
    logic        cmd_clear_views;
    logic        cmd_dump;
    logic        memtest_start;
    logic        memtest_invert;
    logic [3:0]  memtest_macro;
    logic        law_write;
    logic [5:0]  law_index;
    logic [63:0] law_data;
    logic [54:0] core_status;
    logic        core_ready;

    logic        clear_done;
    logic        law_table_valid;
    logic        scan_in_progress;
    logic [15:0] scan_count;
    logic        turnaround_running;
    logic        clear_running;
    logic        dump_running;
    logic [15:0] dropped_count;
    logic        memtest_running;
    logic        memtest_done;
    logic [14:0] memtest_fail;

    assign core_ready = clear_done & cfg_replayed & ~memtest_running;

    assign core_status = {
        memtest_fail,
        memtest_done,
        memtest_running,
        clear_running,
        dump_running,
        turnaround_running,
        scan_in_progress,
        law_table_valid,
        core_ready,
        scan_count,
        dropped_count
    };

    vvp_ring u_ring (
        .clk_ring         (clk_ring),
        .ring_rst_n       (ring_rst_n),
        .scan_en          (scan_en),
        .ring_in_data     (ring_in_data),
        .ring_in_valid    (ring_in_valid),
        .ring_out_data    (ring_out_data),
        .ring_out_valid   (ring_out_valid),
        .clk_core         (clk_core),
        .core_rst_n       (core_rst_n),
        .core_status      (core_status),
        .cfg_run          (cfg_run),
        .cfg_wall         (cfg_wall),
        .cfg_origin       (cfg_origin),
        .cfg_replayed     (cfg_replayed),
        .cmd_clear_views  (cmd_clear_views),
        .cmd_dump         (cmd_dump),
        .memtest_start    (memtest_start),
        .memtest_invert   (memtest_invert),
        .memtest_macro    (memtest_macro),
        .law_write        (law_write),
        .law_index        (law_index),
        .law_data         (law_data)
    );

    // -----------------------------------------------------------------------
    // Memory test
    // -----------------------------------------------------------------------
    // Macros 0 to 7 are the lanes' slab halves, 8 and 9 the end view, 10 to
    // 13 the top view and 14 the law table.
    logic        bist_enable;
    logic        bist_hold;
    logic        bist_memory_enable;
    logic        bist_law_enable;
    logic        bist_write;
    logic        bist_read;
    logic [8:0]  bist_address;
    logic [3:0]  bist_data;
    logic [3:0]  bist_mask;
    logic [3:0]  bist_expected;
    logic        bist_compare;
    logic        bist_law_compare;
    logic [14:0] bist_invert;
    logic [14:0] bist_fail;

    vvp_mbist u_mbist (
        .clk                (clk_core),
        .rst_n              (base_rst_n),
        .scan_en            (scan_en),
        .start              (memtest_start),
        .diag_invert        (memtest_invert),
        .diag_macro         (memtest_macro),
        .bist_enable        (bist_enable),
        .bist_hold          (bist_hold),
        .bist_memory_enable (bist_memory_enable),
        .bist_law_enable    (bist_law_enable),
        .bist_write         (bist_write),
        .bist_read          (bist_read),
        .bist_address       (bist_address),
        .bist_data          (bist_data),
        .bist_mask          (bist_mask),
        .bist_expected      (bist_expected),
        .bist_compare       (bist_compare),
        .bist_law_compare   (bist_law_compare),
        .bist_invert        (bist_invert),
        .bist_fail          (bist_fail),
        .reset_request      (test_reset_request),
        .running            (memtest_running),
        .done               (memtest_done),
        .fail               (memtest_fail)
    );

    // -----------------------------------------------------------------------
    // Sequencer
    // -----------------------------------------------------------------------
    logic             sample_valid;
    logic             law_start;
    logic             law_active;
    logic [3:0][63:0] law_entry;
    logic [3:0][7:0]  amplitude;
    logic             scan_end;
    logic [15:0]      scan_position;
    logic             turnaround_done;

    vvp_seq u_seq (
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .s_axis_tdata       (s_axis_tdata),
        .s_axis_tuser       (s_axis_tuser),
        .s_axis_tlast       (s_axis_tlast),
        .s_axis_tvalid      (s_axis_tvalid),
        .s_axis_tready      (s_axis_tready),
        .core_ready         (core_ready),
        .cfg_run            (cfg_run),
        .law_write          (law_write),
        .law_index          (law_index),
        .law_data           (law_data),
        .sample_valid       (sample_valid),
        .law_start          (law_start),
        .law_active         (law_active),
        .law_entry          (law_entry),
        .amplitude          (amplitude),
        .scan_end           (scan_end),
        .scan_position      (scan_position),
        .turnaround_done    (turnaround_done),
        .law_table_valid    (law_table_valid),
        .scan_in_progress   (scan_in_progress),
        .bist_enable        (bist_enable),
        .bist_hold          (bist_hold),
        .bist_memory_enable (bist_law_enable),
        .bist_write         (bist_write),
        .bist_read          (bist_read),
        .bist_address       (bist_address[5:0]),
        .bist_data          (bist_data),
        .bist_mask          (bist_mask),
        .bist_expected      (bist_expected),
        .bist_compare       (bist_law_compare),
        .bist_invert        (bist_invert[14]),
        .bist_fail          (bist_fail[14])
    );

    // -----------------------------------------------------------------------
    // Lanes
    // -----------------------------------------------------------------------
    logic                 sweep_mode;
    logic [1:0]           sweep_read;
    logic [1:0]           sweep_write;
    logic [1:0][8:0]      sweep_address;
    logic [3:0][63:0]     slab_data0;
    logic [3:0][63:0]     slab_data1;
    logic [3:0]           lane_busy;

    vvp_lane u_lane0 (
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .sample_valid       (sample_valid),
        .law_start          (law_start),
        .law_active         (law_active),
        .law_entry          (law_entry[0]),
        .amplitude          (amplitude[0]),
        .wall               (cfg_wall),
        .sweep_mode         (sweep_mode),
        .sweep_read         (sweep_read),
        .sweep_write        (sweep_write),
        .sweep_address      (sweep_address),
        .slab_data0         (slab_data0[0]),
        .slab_data1         (slab_data1[0]),
        .lane_busy          (lane_busy[0]),
        .bist_enable        (bist_enable),
        .bist_hold          (bist_hold),
        .bist_memory_enable (bist_memory_enable),
        .bist_write         (bist_write),
        .bist_read          (bist_read),
        .bist_address       (bist_address),
        .bist_data          (bist_data),
        .bist_mask          (bist_mask),
        .bist_expected      (bist_expected),
        .bist_compare       (bist_compare),
        .bist_invert        (bist_invert[1:0]),
        .bist_fail          (bist_fail[1:0])
    );

    vvp_lane u_lane1 (
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .sample_valid       (sample_valid),
        .law_start          (law_start),
        .law_active         (law_active),
        .law_entry          (law_entry[1]),
        .amplitude          (amplitude[1]),
        .wall               (cfg_wall),
        .sweep_mode         (sweep_mode),
        .sweep_read         (sweep_read),
        .sweep_write        (sweep_write),
        .sweep_address      (sweep_address),
        .slab_data0         (slab_data0[1]),
        .slab_data1         (slab_data1[1]),
        .lane_busy          (lane_busy[1]),
        .bist_enable        (bist_enable),
        .bist_hold          (bist_hold),
        .bist_memory_enable (bist_memory_enable),
        .bist_write         (bist_write),
        .bist_read          (bist_read),
        .bist_address       (bist_address),
        .bist_data          (bist_data),
        .bist_mask          (bist_mask),
        .bist_expected      (bist_expected),
        .bist_compare       (bist_compare),
        .bist_invert        (bist_invert[3:2]),
        .bist_fail          (bist_fail[3:2])
    );

    vvp_lane u_lane2 (
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .sample_valid       (sample_valid),
        .law_start          (law_start),
        .law_active         (law_active),
        .law_entry          (law_entry[2]),
        .amplitude          (amplitude[2]),
        .wall               (cfg_wall),
        .sweep_mode         (sweep_mode),
        .sweep_read         (sweep_read),
        .sweep_write        (sweep_write),
        .sweep_address      (sweep_address),
        .slab_data0         (slab_data0[2]),
        .slab_data1         (slab_data1[2]),
        .lane_busy          (lane_busy[2]),
        .bist_enable        (bist_enable),
        .bist_hold          (bist_hold),
        .bist_memory_enable (bist_memory_enable),
        .bist_write         (bist_write),
        .bist_read          (bist_read),
        .bist_address       (bist_address),
        .bist_data          (bist_data),
        .bist_mask          (bist_mask),
        .bist_expected      (bist_expected),
        .bist_compare       (bist_compare),
        .bist_invert        (bist_invert[5:4]),
        .bist_fail          (bist_fail[5:4])
    );

    vvp_lane u_lane3 (
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .sample_valid       (sample_valid),
        .law_start          (law_start),
        .law_active         (law_active),
        .law_entry          (law_entry[3]),
        .amplitude          (amplitude[3]),
        .wall               (cfg_wall),
        .sweep_mode         (sweep_mode),
        .sweep_read         (sweep_read),
        .sweep_write        (sweep_write),
        .sweep_address      (sweep_address),
        .slab_data0         (slab_data0[3]),
        .slab_data1         (slab_data1[3]),
        .lane_busy          (lane_busy[3]),
        .bist_enable        (bist_enable),
        .bist_hold          (bist_hold),
        .bist_memory_enable (bist_memory_enable),
        .bist_write         (bist_write),
        .bist_read          (bist_read),
        .bist_address       (bist_address),
        .bist_data          (bist_data),
        .bist_mask          (bist_mask),
        .bist_expected      (bist_expected),
        .bist_compare       (bist_compare),
        .bist_invert        (bist_invert[7:6]),
        .bist_fail          (bist_fail[7:6])
    );

    // -----------------------------------------------------------------------
    // Projection engine
    // -----------------------------------------------------------------------
    logic          rows_valid;
    logic [1023:0] side_row;
    logic [511:0]  top_row;
    logic [15:0]   row_position;
    logic          row_in_window;
    logic [15:0]   row_scan_count;
    logic          dump_row_valid;
    logic          dump_row_ready;
    logic [511:0]  dump_row_data;
    logic [6:0]    dump_row_number;
    logic [15:0]   dump_row_scan_count;

    vvp_proj #(
        .MERGE_PIXELS (vvp_config::MERGE_PIXELS)
    ) u_proj (
        .clk                 (clk_core),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .scan_end            (scan_end),
        .scan_position       (scan_position),
        .turnaround_done     (turnaround_done),
        .clear_done          (clear_done),
        .cfg_origin          (cfg_origin),
        .cmd_clear_views     (cmd_clear_views),
        .cmd_dump            (cmd_dump),
        .scan_count          (scan_count),
        .turnaround_running  (turnaround_running),
        .clear_running       (clear_running),
        .dump_running        (dump_running),
        .lane_busy           (lane_busy),
        .sweep_mode          (sweep_mode),
        .sweep_read          (sweep_read),
        .sweep_write         (sweep_write),
        .sweep_address       (sweep_address),
        .slab_data0          (slab_data0),
        .slab_data1          (slab_data1),
        .rows_valid          (rows_valid),
        .side_row            (side_row),
        .top_row             (top_row),
        .row_position        (row_position),
        .row_in_window       (row_in_window),
        .row_scan_count      (row_scan_count),
        .dump_row_valid      (dump_row_valid),
        .dump_row_ready      (dump_row_ready),
        .dump_row_data       (dump_row_data),
        .dump_row_number     (dump_row_number),
        .dump_row_scan_count (dump_row_scan_count),
        .bist_enable         (bist_enable),
        .bist_hold           (bist_hold),
        .bist_memory_enable  (bist_memory_enable),
        .bist_write          (bist_write),
        .bist_read           (bist_read),
        .bist_address        (bist_address),
        .bist_data           (bist_data),
        .bist_mask           (bist_mask),
        .bist_expected       (bist_expected),
        .bist_compare        (bist_compare),
        .bist_invert         (bist_invert[13:8]),
        .bist_fail           (bist_fail[13:8])
    );

    // -----------------------------------------------------------------------
    // Output packer
    // -----------------------------------------------------------------------
    vvp_pack u_pack (
        .clk                 (clk_core),
        .rst_n               (base_rst_n),
        .count_rst_n         (core_rst_n),
        .scan_en             (scan_en),
        .rows_valid          (rows_valid),
        .side_row            (side_row),
        .top_row             (top_row),
        .row_position        (row_position),
        .row_in_window       (row_in_window),
        .row_scan_count      (row_scan_count),
        .dump_row_valid      (dump_row_valid),
        .dump_row_ready      (dump_row_ready),
        .dump_row_data       (dump_row_data),
        .dump_row_number     (dump_row_number),
        .dump_row_scan_count (dump_row_scan_count),
        .m_axis_tdata        (m_axis_tdata),
        .m_axis_tuser        (m_axis_tuser),
        .m_axis_tlast        (m_axis_tlast),
        .m_axis_tvalid       (m_axis_tvalid),
        .m_axis_tready       (m_axis_tready),
        .dropped_count       (dropped_count)
    );

endmodule
