// ---------------------------------------------------------------------------
// vvp_proj.sv : projection engine, slab sweep and view merge
// ---------------------------------------------------------------------------
module vvp_proj #(
    parameter int MERGE_PIXELS = 8,
    parameter int DRAIN_CYCLES = 4
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

    // sequencer
    input  logic                 scan_end,
    input  logic [15:0]          scan_position,
    output logic                 turnaround_done,
    output logic                 clear_done,

    // configuration and commands
    input  logic [15:0]          cfg_origin,
    input  logic                 cmd_clear_views,
    input  logic                 cmd_dump,

    // status
    output logic [15:0]          scan_count,
    output logic                 turnaround_running,
    output logic                 clear_running,
    output logic                 dump_running,

    // lane slab access
    input  logic [3:0]           lane_busy,
    output logic                 sweep_mode,
    output logic [1:0]           sweep_read,
    output logic [1:0]           sweep_write,
    output logic [1:0][8:0]      sweep_address,
    input  logic [3:0][63:0]     slab_data0,
    input  logic [3:0][63:0]     slab_data1,

    // scan rows to the packer
    output logic                 rows_valid,
    output logic [1023:0]        side_row,
    output logic [511:0]         top_row,
    output logic [15:0]          row_position,
    output logic                 row_in_window,
    output logic [15:0]          row_scan_count,

    // end-view rows to the packer
    output logic                 dump_row_valid,
    input  logic                 dump_row_ready,
    output logic [511:0]         dump_row_data,
    output logic [6:0]           dump_row_number,
    output logic [15:0]          dump_row_scan_count,

    // memory test bus
    input  logic                 bist_enable,
    input  logic                 bist_hold,
    input  logic                 bist_memory_enable,
    input  logic                 bist_write,
    input  logic                 bist_read,
    input  logic [8:0]           bist_address,
    input  logic [3:0]           bist_data,
    input  logic [3:0]           bist_mask,
    input  logic [3:0]           bist_expected,
    input  logic                 bist_compare,
    input  logic [5:0]           bist_invert,
    output logic [5:0]           bist_fail
);

    // -----------------------------------------------------------------------
    // Sizes
    // -----------------------------------------------------------------------

    if ((MERGE_PIXELS != 8) && (MERGE_PIXELS != 4)) begin : g_merge_pixels_illegal
        $fatal(1, "vvp_proj: MERGE_PIXELS must be 8 or 4");
    end

    localparam int BEATS      = (MERGE_PIXELS == 4) ? 2 : 1;
    localparam int ENTRIES    = 8 * BEATS;
    localparam int STEPS      = 1024 * BEATS;
    localparam int BEAT_SHIFT = BEATS - 1;

    // -----------------------------------------------------------------------
    // Engine states
    // -----------------------------------------------------------------------

    typedef enum logic [3:0] {
        POWER_CLEAR,
        IDLE,
        SWEEP,
        ROW_CHECK,
        ROW_READ,
        ROW_WRITE,
        FINISH,
        VIEW_CLEAR,
        DUMP_FILL
    } state_t;

    state_t      state;
    logic [11:0] step;
    logic        scan_pending;
    logic        clear_pending;
    logic        clear_deferred;
    logic        clear_covered;
    logic [4:0]  drain_left;
    logic        merge_enable;
    logic        row_keep;
    logic        window_idle;
    logic        in_window;
    logic        slot_valid;
    logic        fill_abort;
    logic        sweep_start;
    logic        sweep_enter;
    logic        clear_tail;

    logic        finish_next;

    assign fill_abort  = scan_end || scan_pending || cmd_clear_views || clear_pending;
    assign sweep_start = scan_pending && (drain_left == 5'd0) && (lane_busy == 4'd0);
    assign sweep_enter = (state == IDLE) && !clear_pending && sweep_start;
    assign finish_next = ((state == ROW_CHECK) && window_idle && !in_window) ||
                         ((state == ROW_WRITE) && (step == 12'd7));

    // the power-up clear and a starting or running view clear
    assign clear_covered = (state == POWER_CLEAR) || (state == VIEW_CLEAR) ||
                           ((state == IDLE) && clear_pending);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= POWER_CLEAR;
            step  <= 12'd0;
        end else begin
            step <= step + 12'd1;
            unique case (state)
                POWER_CLEAR: begin
                    if (step == 12'd511) begin
                        state <= IDLE;
                    end
                end
                IDLE: begin
                    step <= 12'd0;
                    if (clear_pending) begin
                        state <= VIEW_CLEAR;
                    end else if (scan_pending) begin
                        if (sweep_start) begin
                            state <= SWEEP;
                        end
                    end else if (dump_running && !dump_row_valid) begin
                        state <= DUMP_FILL;
                    end
                end
                SWEEP: begin
                    if (step == 12'(STEPS + 4)) begin
                        state <= ROW_CHECK;
                    end
                end
                ROW_CHECK: begin
                    step <= 12'd0;
                    if (window_idle) begin
                        state <= in_window ? ROW_READ : FINISH;
                    end
                end
                ROW_READ: begin
                    if (step == 12'(ENTRIES + 3)) begin
                        state <= ROW_WRITE;
                        step  <= 12'd0;
                    end
                end
                ROW_WRITE: begin
                    if (step == 12'd7) begin
                        state <= FINISH;
                    end
                end
                FINISH: begin
                    state <= IDLE;
                end
                VIEW_CLEAR: begin
                    if (step == 12'd511) begin
                        state <= IDLE;
                    end
                end
                DUMP_FILL: begin
                    if (fill_abort || (step == 12'd6)) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // -----------------------------------------------------------------------
    // Requests
    // -----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_pending   <= 1'b0;
            clear_pending  <= 1'b0;
            clear_deferred <= 1'b0;
            drain_left     <= 5'd0;
            clear_tail     <= 1'b0;
        end else begin
            // the last clear write reaches the macros one cycle after the state ends
            clear_tail <= (state == VIEW_CLEAR);

            if (scan_end) begin
                scan_pending <= 1'b1;
            end else if (finish_next) begin
                scan_pending <= 1'b0;
            end

            if (scan_end) begin
                drain_left <= 5'(DRAIN_CYCLES);
            end else if (drain_left != 5'd0) begin
                drain_left <= drain_left - 5'd1;
            end

            // A clear requested before a scan ends runs ahead of its sweep,
            // and one requested after it waits for the sweep. A request that
            // meets a running clear with no scan ended since is covered by
            // that clear, because nothing else writes the views meanwhile.
            if (finish_next) begin
                clear_deferred <= 1'b0;
            end else if (cmd_clear_views && scan_pending) begin
                clear_deferred <= 1'b1;
            end

            if (cmd_clear_views && !clear_covered && (!scan_pending || finish_next)) begin
                clear_pending <= 1'b1;
            end else if (finish_next && clear_deferred) begin
                clear_pending <= 1'b1;
            end else if (state == IDLE) begin
                clear_pending <= 1'b0;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Turnaround outputs and status
    // -----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rows_valid      <= 1'b0;
            turnaround_done <= 1'b0;
            scan_count      <= 16'd0;
            clear_done      <= 1'b0;
            sweep_mode      <= 1'b1;
            merge_enable    <= 1'b0;
            row_in_window   <= 1'b0;
            row_keep        <= 1'b0;
        end else begin
            rows_valid      <= finish_next;
            turnaround_done <= finish_next;
            if (finish_next) begin
                scan_count <= scan_count + 16'd1;
            end

            // the last clear write reaches the macros in the first idle cycle
            if ((state == IDLE) && !clear_done) begin
                clear_done <= 1'b1;
            end

            if (sweep_enter) begin
                sweep_mode <= 1'b1;
            end else if (((state == IDLE) && !clear_done) || finish_next) begin
                sweep_mode <= 1'b0;
            end

            if (sweep_enter) begin
                merge_enable <= 1'b1;
            end else if (finish_next) begin
                merge_enable <= 1'b0;
            end

            if ((state == ROW_CHECK) && window_idle) begin
                row_in_window <= in_window;
                row_keep      <= slot_valid;
            end
        end
    end

    assign row_position       = scan_position;
    assign row_scan_count     = scan_count;
    assign turnaround_running = scan_pending;
    assign clear_running      = clear_pending || clear_deferred || (state == VIEW_CLEAR) || clear_tail ||
                                !window_idle;

    // -----------------------------------------------------------------------
    // Issue decode
    // -----------------------------------------------------------------------

    logic       clearing_all;
    logic       clearing_views;
    logic       sweep_issue;
    logic [9:0] sweep_word;
    logic       row_issue;
    logic [2:0] row_word;
    logic       row_beat;
    logic       write_issue;
    logic       fill_issue;
    logic [1:0] top_macro;

    assign clearing_all   = (state == POWER_CLEAR);
    assign clearing_views = (state == VIEW_CLEAR) || clearing_all;
    assign sweep_word     = step[BEAT_SHIFT +: 10];
    assign sweep_issue    = (state == SWEEP) && (step < 12'(STEPS)) && ((BEATS == 1) || !step[0]);
    assign row_beat       = (state == ROW_READ) && (step < 12'(ENTRIES));
    assign row_word       = step[BEAT_SHIFT +: 3];
    assign row_issue      = row_beat && ((BEATS == 1) || !step[0]);
    assign write_issue    = (state == ROW_WRITE);
    assign fill_issue     = (state == DUMP_FILL) && (step < 12'd4) && !fill_abort;
    assign top_macro      = scan_position[7:6];

    // -----------------------------------------------------------------------
    // Beat pipelines
    // -----------------------------------------------------------------------

    // Stage 0 is loaded together with the macro controls, so stage n holds
    // a beat from n - 1 edges after its macro access.
    logic [5:0]       beat_valid;
    logic [5:0][10:0] beat_index;
    logic [3:0]       row_valid;
    logic [2:0]       row_index;
    logic [2:0]       fill_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= '0;
            row_valid  <= '0;
            fill_valid <= '0;
        end else begin
            beat_valid <= {beat_valid[4:0], (state == SWEEP) && (step < 12'(STEPS))};
            row_valid  <= {row_valid[2:0], row_beat};
            fill_valid <= {fill_valid[1:0], fill_issue};
        end
    end

    always_ff @(posedge clk) begin
        beat_index <= {beat_index[4:0], step[10:0]};
        row_index  <= {row_index[1:0], step[0]};
    end

    logic [9:0] write_word;
    logic [3:0] side_entry;

    assign write_word = beat_index[4][BEAT_SHIFT +: 10];
    assign side_entry = beat_index[5][3:0] & 4'(ENTRIES - 1);

    // -----------------------------------------------------------------------
    // Slab macro sweep controls
    // -----------------------------------------------------------------------

    // Each slab macro clears the word it read one cycle earlier. At eight
    // pixels macro 0 reads word 2a while macro 1 clears word 2a-1, so the two
    // macros need their own address.
    logic [1:0] sweep_read_next;

    always_comb begin
        for (int macro = 0; macro < 2; macro++) begin
            sweep_read_next[macro] = sweep_issue && (sweep_word[0] == macro[0]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_read  <= 2'b00;
            sweep_write <= 2'b00;
        end else begin
            sweep_read  <= sweep_read_next;
            sweep_write <= clearing_all ? 2'b11 : sweep_read;
        end
    end

    always_ff @(posedge clk) begin
        for (int macro = 0; macro < 2; macro++) begin
            if (clearing_all) begin
                sweep_address[macro] <= step[8:0];
            end else if (sweep_read_next[macro]) begin
                sweep_address[macro] <= sweep_word[9:1];
            end
        end
    end

    // -----------------------------------------------------------------------
    // End-view macros
    // -----------------------------------------------------------------------

    logic [1:0]      end_read;
    logic [1:0]      end_write;
    logic [1:0]      end_read_next;
    logic [1:0]      end_write_next;
    logic [1:0][8:0] end_address;
    logic [63:0]     end_write_data;
    logic [63:0]     end_write_mask;
    logic [63:0]     end_data0;
    logic [63:0]     end_data1;
    logic [MERGE_PIXELS*8-1:0] merged_pixels;

    always_comb begin
        for (int macro = 0; macro < 2; macro++) begin
            end_read_next[macro]  = sweep_read_next[macro] || fill_issue;
            end_write_next[macro] = clearing_views ||
                                    (beat_valid[4] && (write_word[0] == macro[0]));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            end_read  <= 2'b00;
            end_write <= 2'b00;
        end else begin
            end_read  <= end_read_next;
            end_write <= end_write_next;
        end
    end

    always_ff @(posedge clk) begin
        for (int macro = 0; macro < 2; macro++) begin
            if (clearing_views) begin
                end_address[macro] <= step[8:0];
            end else if (sweep_read_next[macro]) begin
                end_address[macro] <= sweep_word[9:1];
            end else if (fill_issue) begin
                end_address[macro] <= {dump_row_number, step[1:0]};
            end else if (end_write_next[macro]) begin
                end_address[macro] <= write_word[9:1];
            end
        end

        if (clearing_views) begin
            end_write_data <= 64'd0;
        end else if (beat_valid[4]) begin
            end_write_data <= {BEATS{merged_pixels}};
        end
    end

    if (BEATS == 1) begin : g_end_mask_full
        assign end_write_mask = {64{1'b1}};
    end else begin : g_end_mask_half
        logic write_half;

        assign write_half = beat_index[4][0];

        always_ff @(posedge clk) begin
            if (clearing_views) begin
                end_write_mask <= {64{1'b1}};
            end else if (beat_valid[4]) begin
                end_write_mask <= write_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
            end
        end
    end

    sram_512x64 u_end0 (
        .clk                (clk),
        .read               (end_read[0]),
        .write              (end_write[0]),
        .address            (end_address[0]),
        .write_data         (end_write_data),
        .write_mask         (end_write_mask),
        .read_data          (end_data0),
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
        .bist_invert        (bist_invert[0]),
        .bist_fail          (bist_fail[0])
    );

    sram_512x64 u_end1 (
        .clk                (clk),
        .read               (end_read[1]),
        .write              (end_write[1]),
        .address            (end_address[1]),
        .write_data         (end_write_data),
        .write_mask         (end_write_mask),
        .read_data          (end_data1),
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
        .bist_invert        (bist_invert[1]),
        .bist_fail          (bist_fail[1])
    );

    // -----------------------------------------------------------------------
    // Top-view macros
    // -----------------------------------------------------------------------

    logic [3:0]       top_read;
    logic [3:0]       top_write;
    logic [8:0]       top_address;
    logic [63:0]      top_write_data;
    logic [3:0][63:0] top_data;
    logic [63:0]      top_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            top_read  <= 4'd0;
            top_write <= 4'd0;
        end else begin
            for (int macro = 0; macro < 4; macro++) begin
                top_read[macro]  <= row_issue && (top_macro == macro[1:0]);
                top_write[macro] <= clearing_views || (write_issue && (top_macro == macro[1:0]));
            end
        end
    end

    always_ff @(posedge clk) begin
        if (clearing_views) begin
            top_address <= step[8:0];
        end else if (row_issue) begin
            top_address <= {scan_position[5:0], row_word};
        end else if (write_issue) begin
            top_address <= {scan_position[5:0], step[2:0]};
        end

        if (clearing_views) begin
            top_write_data <= 64'd0;
        end else if (write_issue) begin
            top_write_data <= top_word;
        end
    end

    sram_512x64 u_top0 (
        .clk                (clk),
        .read               (top_read[0]),
        .write              (top_write[0]),
        .address            (top_address),
        .write_data         (top_write_data),
        .write_mask         ({64{1'b1}}),
        .read_data          (top_data[0]),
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
        .bist_invert        (bist_invert[2]),
        .bist_fail          (bist_fail[2])
    );

    sram_512x64 u_top1 (
        .clk                (clk),
        .read               (top_read[1]),
        .write              (top_write[1]),
        .address            (top_address),
        .write_data         (top_write_data),
        .write_mask         ({64{1'b1}}),
        .read_data          (top_data[1]),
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
        .bist_invert        (bist_invert[3]),
        .bist_fail          (bist_fail[3])
    );

    sram_512x64 u_top2 (
        .clk                (clk),
        .read               (top_read[2]),
        .write              (top_write[2]),
        .address            (top_address),
        .write_data         (top_write_data),
        .write_mask         ({64{1'b1}}),
        .read_data          (top_data[2]),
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
        .bist_invert        (bist_invert[4]),
        .bist_fail          (bist_fail[4])
    );

    sram_512x64 u_top3 (
        .clk                (clk),
        .read               (top_read[3]),
        .write              (top_write[3]),
        .address            (top_address),
        .write_data         (top_write_data),
        .write_mask         ({64{1'b1}}),
        .read_data          (top_data[3]),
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
        .bist_invert        (bist_invert[5]),
        .bist_fail          (bist_fail[5])
    );

    // -----------------------------------------------------------------------
    // Merge datapath
    // -----------------------------------------------------------------------

    logic merge_clk;

    clock_gate u_merge_gate (
        .clk         (clk),
        .enable      (merge_enable),
        .test_enable (scan_en),
        .gated_clk   (merge_clk)
    );

    vvp_proj_merge #(
        .MERGE_PIXELS (MERGE_PIXELS)
    ) u_merge (
        .clk           (merge_clk),
        .capture       (beat_valid[2]),
        .capture_macro (beat_index[2][BEAT_SHIFT]),
        .capture_half  ((BEATS == 2) && beat_index[2][0]),
        .slab_data0    (slab_data0),
        .slab_data1    (slab_data1),
        .end_data0     (end_data0),
        .end_data1     (end_data1),
        .lane_step     (beat_valid[3]),
        .accumulate    (beat_valid[4]),
        .first_row     (beat_index[4][10:0] < 11'(ENTRIES)),
        .side_step     (beat_valid[5]),
        .row_start     (side_entry == 4'd0),
        .row_end       (side_entry == 4'(ENTRIES - 1)),
        .merged_pixels (merged_pixels),
        .top_capture   (row_valid[2]),
        .top_half      ((BEATS == 2) && row_index[2]),
        .top_data      (top_data[top_macro]),
        .top_merge     (row_valid[3]),
        .top_keep      (row_keep),
        .top_advance   (write_issue),
        .top_word      (top_word),
        .top_row       (top_row),
        .side_row      (side_row)
    );

    // -----------------------------------------------------------------------
    // Top-view window
    // -----------------------------------------------------------------------

    vvp_proj_window u_window (
        .clk           (clk),
        .rst_n         (rst_n),
        .cfg_origin    (cfg_origin),
        .scan_position (scan_position),
        .walk_hold     ((state == ROW_READ) || (state == ROW_WRITE)),
        .slot_fill     ((state == ROW_WRITE) && (step == 12'd7)),
        .window_idle   (window_idle),
        .in_window     (in_window),
        .slot_valid    (slot_valid)
    );

    // -----------------------------------------------------------------------
    // End-view dump
    // -----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dump_running    <= 1'b0;
            dump_row_valid  <= 1'b0;
            dump_row_number <= 7'd0;
        end else begin
            if (cmd_dump && !dump_running) begin
                dump_running    <= 1'b1;
                dump_row_number <= 7'd0;
            end else if (dump_row_valid && dump_row_ready) begin
                dump_row_valid  <= 1'b0;
                dump_row_number <= dump_row_number + 7'd1;
                if (dump_row_number == 7'd127) begin
                    dump_running <= 1'b0;
                end
            end else if ((state == DUMP_FILL) && !fill_abort && (step == 12'd6)) begin
                dump_row_valid <= 1'b1;
            end
        end
    end

    // two words a cycle, lowest pair first, so word 0 ends in the lowest bits
    always_ff @(posedge clk) begin
        if (fill_valid[2]) begin
            dump_row_data <= {end_data1, end_data0, dump_row_data[511:128]};
        end
        if ((state == DUMP_FILL) && (step == 12'd0)) begin
            dump_row_scan_count <= scan_count;
        end
    end

endmodule
