// ---------------------------------------------------------------------------
// sram_512x64.sv : 512x64 single-port SRAM with read register
// ---------------------------------------------------------------------------
module sram_512x64 (
    input  logic        clk,
    input  logic        read,
    input  logic        write,
    input  logic [8:0]  address,
    input  logic [63:0] write_data,
    input  logic [63:0] write_mask,
    output logic [63:0] read_data,

    // memory test bus
    input  logic        bist_enable,
    input  logic        bist_hold,
    input  logic        bist_memory_enable,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [8:0]  bist_address,
    input  logic [3:0]  bist_data,
    input  logic [3:0]  bist_mask,
    input  logic [3:0]  bist_expected,
    input  logic        bist_compare,
    input  logic        bist_invert,
    output logic        bist_fail
);

    logic [63:0] macro_dout;
    logic        read_taken;

    // A_BIST_CLK is the same net as A_CLK, so the BIST pins keep the clock
    // lead and the read stays timed from A_CLK. Bit i takes class i mod 4.
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       ((read | write) & ~bist_hold),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (write_mask),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_enable),
        .A_BIST_MEN  (bist_memory_enable),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (bist_read),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  ({16{bist_data}}),
        .A_BIST_BM   ({16{bist_mask}})
    );

    // read register at the macro pins
    always_ff @(posedge clk) begin
        read_taken <= read | bist_read;
    end

    always_ff @(posedge clk) begin
        if (read_taken) begin
            read_data <= macro_dout;
        end
    end

    // memory test compare
    sram_compare u_compare (
        .read_data (read_data),
        .expected  (bist_expected),
        .compare   (bist_compare),
        .invert    (bist_invert),
        .fail      (bist_fail)
    );

endmodule
