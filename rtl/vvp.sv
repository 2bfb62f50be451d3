// ---------------------------------------------------------------------------
// vvp.sv : volumetric view projector, top level
// ---------------------------------------------------------------------------
module vvp #(
    parameter int MERGE_PIXELS = 8
) (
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

endmodule
