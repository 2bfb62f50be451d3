// ---------------------------------------------------------------------------
// vvp_ring.sv : register ring node and its clock crossing
// ---------------------------------------------------------------------------
module vvp_ring (
    // ring clock domain
    input  logic        clk_ring,
    input  logic        ring_rst_n,
    input  logic        scan_en,
    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_valid,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_valid,

    // core clock domain
    input  logic        clk_core,
    input  logic        core_rst_n,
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

    // crossing signals
    logic        config_request;
    logic        config_acknowledge;
    logic        config_law;
    logic        config_final;
    logic [5:0]  config_address;
    logic [63:0] config_data;
    logic        core_running;
    logic        status_request;
    logic        status_acknowledge;
    logic [54:0] status_data;

    vvp_ring_node u_node (
        .clk                (clk_ring),
        .rst_n              (ring_rst_n),
        .scan_en            (scan_en),
        .ring_in_data       (ring_in_data),
        .ring_in_valid      (ring_in_valid),
        .ring_out_data      (ring_out_data),
        .ring_out_valid     (ring_out_valid),
        .core_running       (core_running),
        .config_request     (config_request),
        .config_acknowledge (config_acknowledge),
        .config_law         (config_law),
        .config_final       (config_final),
        .config_address     (config_address),
        .config_data        (config_data),
        .status_request     (status_request),
        .status_acknowledge (status_acknowledge),
        .status_data        (status_data)
    );

    vvp_ring_core u_core (
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .config_request     (config_request),
        .config_acknowledge (config_acknowledge),
        .config_law         (config_law),
        .config_final       (config_final),
        .config_address     (config_address),
        .config_data        (config_data),
        .core_running       (core_running),
        .status_request     (status_request),
        .status_acknowledge (status_acknowledge),
        .status_data        (status_data),
        .core_status        (core_status),
        .cfg_run            (cfg_run),
        .cfg_wall           (cfg_wall),
        .cfg_origin         (cfg_origin),
        .cfg_replayed       (cfg_replayed),
        .cmd_clear_views    (cmd_clear_views),
        .cmd_dump           (cmd_dump),
        .memtest_start      (memtest_start),
        .memtest_invert     (memtest_invert),
        .memtest_macro      (memtest_macro),
        .law_write          (law_write),
        .law_index          (law_index),
        .law_data           (law_data)
    );

endmodule
