// ---------------------------------------------------------------------------
// vvp_ring_node.sv : register ring node on clk_ring
// ---------------------------------------------------------------------------
module vvp_ring_node (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // ring bytes
    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_valid,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_valid,

    // core reset state from clk_core
    input  logic        core_running,

    // configuration transfer to clk_core
    output logic        config_request,
    input  logic        config_acknowledge,
    output logic        config_law,
    output logic        config_final,
    output logic [5:0]  config_address,
    output logic [63:0] config_data,

    // status transfer from clk_core
    input  logic        status_request,
    output logic        status_acknowledge,
    input  logic [54:0] status_data
);

    // -----------------------------------------------------------------------
    // Constants
    // -----------------------------------------------------------------------
    localparam logic [7:0] NODE_ADDRESS      = 8'h56;

    localparam logic [5:0] ADDRESS_CONTROL   = 6'h00;
    localparam logic [5:0] ADDRESS_WALL      = 6'h01;
    localparam logic [5:0] ADDRESS_ORIGIN    = 6'h02;
    localparam logic [5:0] ADDRESS_COMMAND   = 6'h03;
    localparam logic [5:0] ADDRESS_STATUS    = 6'h04;
    localparam logic [5:0] ADDRESS_NOT_TAKEN = 6'h05;
    localparam logic [5:0] ADDRESS_MEMTEST   = 6'h06;

    localparam logic [6:0] WALL_RESET        = 7'd127;

    // -----------------------------------------------------------------------
    // Synchronizers
    // -----------------------------------------------------------------------
    logic core_alive;
    logic config_acknowledge_seen;
    logic status_request_seen;

    sync_2ff u_core_alive_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_running),
        .q     (core_alive)
    );

    sync_2ff u_config_acknowledge_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (config_acknowledge),
        .q     (config_acknowledge_seen)
    );

    sync_2ff u_status_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (status_request),
        .q     (status_request_seen)
    );

    // -----------------------------------------------------------------------
    // Frame tracking
    // -----------------------------------------------------------------------
    logic       valid_previous;
    logic       frame_live;
    logic [3:0] byte_index;
    logic       byte_live;
    logic       frame_ours;
    logic       frame_write;
    logic       frame_law;
    logic [5:0] frame_address;

    // Sampled without reset, so that the valid level seen at the last edge in
    // reset tells whether the first byte out of reset starts a frame.
    always_ff @(posedge clk) begin
        valid_previous <= ring_in_valid;
    end

    // a frame is handled only if its first byte is seen out of reset
    assign byte_live = ring_in_valid & (frame_live | ~valid_previous);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_live <= 1'b0;
            byte_index <= 4'd0;
        end else begin
            frame_live <= byte_live;
            if (!ring_in_valid) begin
                byte_index <= 4'd0;
            end else if (byte_index != 4'd11) begin
                byte_index <= byte_index + 4'd1;
            end
        end
    end

    // frame header
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_ours    <= 1'b0;
            frame_write   <= 1'b0;
            frame_law     <= 1'b0;
            frame_address <= 6'd0;
        end else if (byte_live) begin
            if (byte_index == 4'd0) begin
                frame_ours <= (ring_in_data == NODE_ADDRESS);
            end
            if (byte_index == 4'd1) begin
                frame_write   <= ring_in_data[7];
                frame_law     <= ring_in_data[6];
                frame_address <= ring_in_data[5:0];
            end
        end
    end

    logic byte_ours;
    logic data_byte;
    logic response_byte;

    assign byte_ours     = byte_live & frame_ours;
    assign data_byte     = (byte_index >= 4'd2) & (byte_index <= 4'd9);
    assign response_byte = (byte_index == 4'd10);

    // -----------------------------------------------------------------------
    // Registers and shadows
    // -----------------------------------------------------------------------
    logic        run_shadow;
    logic [6:0]  wall_shadow;
    logic [15:0] origin_shadow;
    logic [15:0] not_taken_count;
    logic [54:0] status_value;

    // read value by address
    logic [63:0] read_value;

    always_comb begin
        read_value = 64'd0;
        if (!ring_in_data[6]) begin
            case (ring_in_data[5:0])
                ADDRESS_CONTROL:   read_value[0]     = run_shadow;
                ADDRESS_WALL:      read_value[6:0]   = wall_shadow;
                ADDRESS_ORIGIN:    read_value[15:0]  = origin_shadow;
                ADDRESS_STATUS:    read_value[54:0]  = status_value;
                ADDRESS_NOT_TAKEN: read_value[15:0]  = not_taken_count;
                default:           read_value        = 64'd0;
            endcase
        end
    end

    // -----------------------------------------------------------------------
    // Data bytes
    // -----------------------------------------------------------------------
    // One register takes the read snapshot at byte 1 and shifts it out over
    // bytes 2 to 9 while the passing bytes shift in, so at byte 10 it holds
    // the write data with byte 2 in [7:0].
    logic [63:0] frame_data;

    always_ff @(posedge clk) begin
        if (byte_ours && byte_index == 4'd1 && !ring_in_data[7]) begin
            frame_data <= read_value;
        end else if (byte_ours && data_byte) begin
            frame_data <= {ring_in_data, frame_data[63:8]};
        end
    end

    // -----------------------------------------------------------------------
    // Write commit at byte 10
    // -----------------------------------------------------------------------
    logic replay_pending;
    logic transfer_idle;
    logic write_commit;
    logic write_taken;
    logic write_refused;
    logic register_transfer;
    logic memtest_write;
    logic memtest_allowed;
    logic memtest_lock;
    logic status_fresh;

    assign transfer_idle = ~config_request & ~config_acknowledge_seen;
    assign write_commit  = byte_ours & frame_write & response_byte;

    // A memory test start needs run clear and a status copy, renewed since
    // the last transfer, that shows the core ready and idle. The copy's
    // running bit also refuses writes after a ring reset inside a test.
    assign memtest_write   = ~frame_law & (frame_address == ADDRESS_MEMTEST) & frame_data[0];
    assign memtest_allowed = ~run_shadow & status_fresh & status_value[32] & (status_value[38:34] == 5'd0);

    assign write_taken   = write_commit & core_alive & transfer_idle & ~replay_pending &
                           ~memtest_lock & ~status_value[38] & (~memtest_write | memtest_allowed);
    assign write_refused = write_commit & ~write_taken;

    assign register_transfer = frame_law | (frame_address <= ADDRESS_COMMAND) | memtest_write;

    // From a taken start every write is refused until the core reset that
    // ends the test is seen.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memtest_lock <= 1'b0;
        end else if (!core_alive) begin
            memtest_lock <= 1'b0;
        end else if (write_taken && memtest_write) begin
            memtest_lock <= 1'b1;
        end
    end

    // shadows
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_shadow    <= 1'b0;
            wall_shadow   <= WALL_RESET;
            origin_shadow <= 16'd0;
        end else begin
            if (!core_alive) begin
                run_shadow <= 1'b0;
            end else if (write_taken && !frame_law) begin
                case (frame_address)
                    ADDRESS_CONTROL: run_shadow    <= frame_data[0];
                    ADDRESS_WALL:    wall_shadow   <= frame_data[6:0];
                    ADDRESS_ORIGIN:  origin_shadow <= frame_data[15:0];
                    default:         ;
                endcase
            end
        end
    end

    // writes not taken
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            not_taken_count <= 16'd0;
        end else if (write_refused) begin
            not_taken_count <= not_taken_count + 16'd1;
        end
    end

    // -----------------------------------------------------------------------
    // Byte out
    // -----------------------------------------------------------------------
    logic [7:0] out_data_next;

    always_comb begin
        out_data_next = ring_in_data;
        if (byte_ours && !frame_write && data_byte) begin
            out_data_next = frame_data[7:0];
        end else if (byte_ours && response_byte) begin
            out_data_next[0] = ring_in_data[0] | ~frame_write | write_taken;
            out_data_next[1] = ring_in_data[1] | write_refused;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data  <= 8'd0;
        end else begin
            ring_out_valid <= byte_live;
            ring_out_data  <= out_data_next;
        end
    end

    // -----------------------------------------------------------------------
    // Replay after reset
    // -----------------------------------------------------------------------
    logic [1:0] replay_step;
    logic       replay_start;

    assign replay_start = replay_pending & core_alive & transfer_idle;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            replay_pending <= 1'b1;
            replay_step    <= 2'd0;
        end else if (!core_alive) begin
            replay_pending <= 1'b1;
            replay_step    <= 2'd0;
        end else if (replay_start) begin
            replay_step <= replay_step + 2'd1;
            if (replay_step == 2'd2) begin
                replay_pending <= 1'b0;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Configuration transfer
    // -----------------------------------------------------------------------
    logic transfer_load;

    assign transfer_load = replay_start | (write_taken & register_transfer);

    // The request is dropped at most four clk_ring edges after a core reset
    // starts, inside the 160 ns minimum reset, so clk_core never takes a
    // request that was raised before its reset.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_request <= 1'b0;
        end else if (!core_alive) begin
            config_request <= 1'b0;
        end else if (transfer_load) begin
            config_request <= 1'b1;
        end else if (config_acknowledge_seen) begin
            config_request <= 1'b0;
        end
    end

    // replay contents
    logic [5:0]  replay_address;
    logic [63:0] replay_data;

    always_comb begin
        replay_data = 64'd0;
        case (replay_step)
            2'd0: begin
                replay_address   = ADDRESS_WALL;
                replay_data[6:0] = wall_shadow;
            end
            2'd1: begin
                replay_address    = ADDRESS_ORIGIN;
                replay_data[15:0] = origin_shadow;
            end
            default: begin
                replay_address = ADDRESS_CONTROL;
                replay_data[0] = run_shadow;
            end
        endcase
    end

    // The held fields have no reset and load only while the handshake is idle,
    // so a transfer that clk_core accepts is intact even if this domain was
    // reset just before the capture edge.
    always_ff @(posedge clk) begin
        if (replay_start) begin
            config_law     <= 1'b0;
            config_final   <= (replay_step == 2'd2);
            config_address <= replay_address;
            config_data    <= replay_data;
        end else if (transfer_load) begin
            config_law     <= frame_law;
            config_final   <= 1'b0;
            config_address <= frame_address;
            config_data    <= frame_data;
        end
    end

    // -----------------------------------------------------------------------
    // Status transfer
    // -----------------------------------------------------------------------
    logic status_accept;

    assign status_accept = status_request_seen & ~status_acknowledge;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_acknowledge <= 1'b0;
        end else begin
            status_acknowledge <= status_request_seen;
        end
    end

    // Reads as zero while the core is in reset. The clock gate stands in
    // for the load enable.
    logic status_clk;

    clock_gate u_status_gate (
        .clk         (clk),
        .enable      (status_accept | ~core_alive),
        .test_enable (scan_en),
        .gated_clk   (status_clk)
    );

    always_ff @(posedge status_clk or negedge rst_n) begin
        if (!rst_n) begin
            status_value <= 55'd0;
        end else begin
            status_value <= status_data & {55{core_alive}};
        end
    end

    // Status freshness. A status request seen first at edge X was raised
    // after edge X - 3, so a copy taken five edges or more after a transfer
    // was loaded in clk_core well after the transfer took effect.
    logic [2:0] status_wait;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_wait  <= 3'd5;
            status_fresh <= 1'b0;
        end else if (transfer_load) begin
            status_wait  <= 3'd5;
            status_fresh <= 1'b0;
        end else begin
            if (status_wait != 3'd0) begin
                status_wait <= status_wait - 3'd1;
            end
            if (status_accept && status_wait == 3'd0) begin
                status_fresh <= 1'b1;
            end
        end
    end

endmodule
