// ---------------------------------------------------------------------------
// sram_compare.sv : memory test compare of a registered read word
// ---------------------------------------------------------------------------
module sram_compare (
    input  logic [63:0] read_data,
    input  logic [3:0]  expected,
    input  logic        compare,
    input  logic        invert,
    output logic        fail
);

    // Every test word holds one value in each class of bits i mod 4, so a
    // class matches when its sixteen bits are all ones or all zeros as
    // expected.
    logic [3:0] class_ones;
    logic [3:0] class_any;
    logic [3:0] class_expected;
    logic [3:0] class_mismatch;

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            class_ones[c] = 1'b1;
            class_any[c]  = 1'b0;
            for (int i = c; i < 64; i += 4) begin
                class_ones[c] = class_ones[c] & read_data[i];
                class_any[c]  = class_any[c] | read_data[i];
            end
        end
    end

    assign class_expected = expected ^ {4{invert}};

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            class_mismatch[c] = class_expected[c] ? ~class_ones[c] : class_any[c];
        end
    end

    // The controller registers the fail, so the compare and the wire to the
    // spine share one cycle.
    assign fail = compare & (|class_mismatch);

endmodule
