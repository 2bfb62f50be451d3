// ---------------------------------------------------------------------------
// vvp_config.sv : build-time sizes of the block
// ---------------------------------------------------------------------------
package vvp_config;

    // pixels merged per sweep cycle, 8 or 4
    localparam int MERGE_PIXELS = 4;

endpackage
