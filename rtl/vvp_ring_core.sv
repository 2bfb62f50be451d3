// ---------------------------------------------------------------------------
// vvp_ring_core.sv : clk_core side of the register ring crossing
// ---------------------------------------------------------------------------
module vvp_ring_core (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // configuration transfer from clk_ring
    input  logic        config_request,
    output logic        config_acknowledge,
    input  logic        config_law,
    input  logic        config_final,
    input  logic [5:0]  config_address,
    input  logic [63:0] config_data,

    // reset state and status transfer to clk_ring
    output logic        core_running,
    output logic        status_request,
    input  logic        status_acknowledge,
    output logic [54:0] status_data,

    // core side
    input  logic [54:0] core_status,
    output logic        cfg_run,
    output logic [6:0]  cfg_wall,
    output logic [15:0] cfg_origin,
    output logic        cfg_replayed,
    output logic        cmd_clear_views,
    output logic        cmd_dump,
    output logic        memtest_start,
    output logic        memtest_invert,
    output logic [3:0]  memtest_macro,
    output logic        law_write,
    output logic [5:0]  law_index,
    output logic [63:0] law_data
);

    // -----------------------------------------------------------------------
    // Configuration transfer
    // -----------------------------------------------------------------------
    logic config_request_seen;
    logic config_accept;

    sync_2ff u_config_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (config_request),
        .q     (config_request_seen)
    );

    assign config_accept = config_request_seen & ~config_acknowledge;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_acknowledge <= 1'b0;
        end else begin
            config_acknowledge <= config_request_seen;
        end
    end

    // Every field crossing from clk_ring is captured once, on the accept, and
    // decoded from the capture registers in the next cycle.
    logic        transfer_valid;
    logic        transfer_law;
    logic        transfer_final;
    logic [5:0]  transfer_address;
    logic [63:0] transfer_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transfer_valid <= 1'b0;
        end else begin
            transfer_valid <= config_accept;
        end
    end

    always_ff @(posedge clk) begin
        if (config_accept) begin
            transfer_law     <= config_law;
            transfer_final   <= config_final;
            transfer_address <= config_address;
            transfer_data    <= config_data;
        end
    end

    // The entry stays in the capture registers until the next transfer,
    // which the ring starts only after this one is acknowledged.
    assign law_write = transfer_valid & transfer_law;
    assign law_index = transfer_address;
    assign law_data  = transfer_data;

    // the memory test reads its diagnostic fields from the start's capture
    assign memtest_invert = transfer_data[1];
    assign memtest_macro  = transfer_data[7:4];

    // register decode
    logic register_write;

    assign register_write = transfer_valid & ~transfer_law;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_run         <= 1'b0;
            cfg_wall        <= 7'd127;
            cfg_origin      <= 16'd0;
            cfg_replayed    <= 1'b0;
            cmd_clear_views <= 1'b0;
            cmd_dump        <= 1'b0;
            memtest_start   <= 1'b0;
        end else begin
            cmd_clear_views <= 1'b0;
            cmd_dump        <= 1'b0;
            memtest_start   <= 1'b0;
            if (register_write) begin
                case (transfer_address)
                    6'h00: cfg_run    <= transfer_data[0];
                    6'h01: cfg_wall   <= transfer_data[6:0];
                    6'h02: cfg_origin <= transfer_data[15:0];
                    6'h03: begin
                        cmd_clear_views <= transfer_data[0];
                        cmd_dump        <= transfer_data[1];
                    end
                    6'h06: memtest_start <= transfer_data[0];
                    default: ;
                endcase
            end
            if (transfer_valid && transfer_final) begin
                cfg_replayed <= 1'b1;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Status transfer
    // -----------------------------------------------------------------------
    logic status_acknowledge_seen;

    sync_2ff u_status_acknowledge_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (status_acknowledge),
        .q     (status_acknowledge_seen)
    );

    // Low in reset and for the first cycle after it. It holds the status load
    // off and tells the ring node that the core is in reset.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_running <= 1'b0;
        end else begin
            core_running <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_request <= 1'b0;
        end else if (!status_request && !status_acknowledge_seen && core_running) begin
            status_request <= 1'b1;
        end else if (status_request && status_acknowledge_seen) begin
            status_request <= 1'b0;
        end
    end

    // The held status has no reset and loads only while the handshake is
    // idle out of reset, so clk_ring captures it intact even across a core
    // reset that drops the request just before the capture edge. Its clock
    // gate stands in for the load enable.
    logic status_load;
    logic status_clk;

    assign status_load = ~status_request & ~status_acknowledge_seen & core_running;

    clock_gate u_status_gate (
        .clk         (clk),
        .enable      (status_load),
        .test_enable (scan_en),
        .gated_clk   (status_clk)
    );

    always_ff @(posedge status_clk) begin
        status_data <= core_status;
    end

endmodule
