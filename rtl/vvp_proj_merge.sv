// ---------------------------------------------------------------------------
// vvp_proj_merge.sv : slab maximum, side and top accumulators
// ---------------------------------------------------------------------------
module vvp_proj_merge #(
    parameter int MERGE_PIXELS = 8
) (
    input  logic                          clk,

    // sweep input stage
    input  logic                          capture,
    input  logic                          capture_macro,
    input  logic                          capture_half,
    input  logic [3:0][63:0]              slab_data0,
    input  logic [3:0][63:0]              slab_data1,
    input  logic [63:0]                   end_data0,
    input  logic [63:0]                   end_data1,

    // sweep pipeline steps
    input  logic                          lane_step,
    input  logic                          accumulate,
    input  logic                          first_row,
    input  logic                          side_step,
    input  logic                          row_start,
    input  logic                          row_end,
    output logic [MERGE_PIXELS*8-1:0]     merged_pixels,

    // top-view row update
    input  logic                          top_capture,
    input  logic                          top_half,
    input  logic [63:0]                   top_data,
    input  logic                          top_merge,
    input  logic                          top_keep,
    input  logic                          top_advance,
    output logic [63:0]                   top_word,

    // finished rows
    output logic [511:0]                  top_row,
    output logic [1023:0]                 side_row
);

    localparam int WIDTH   = MERGE_PIXELS * 8;
    localparam int BEATS   = 8 / MERGE_PIXELS;
    localparam int ENTRIES = 8 * BEATS;

    typedef logic [WIDTH-1:0] pixels_t;

    function automatic pixels_t pixel_max(pixels_t a, pixels_t b);
        pixels_t result;
        for (int pixel = 0; pixel < MERGE_PIXELS; pixel++) begin
            result[pixel*8 +: 8] = (a[pixel*8 +: 8] > b[pixel*8 +: 8]) ? a[pixel*8 +: 8] : b[pixel*8 +: 8];
        end
        return result;
    endfunction

    function automatic logic [7:0] byte_max(logic [7:0] a, logic [7:0] b);
        return (a > b) ? a : b;
    endfunction

    function automatic pixels_t word_part(logic [63:0] word, logic half);
        pixels_t result;
        if (BEATS == 1) begin
            result = pixels_t'(word);
        end else begin
            result = half ? pixels_t'(word >> 32) : pixels_t'(word);
        end
        return result;
    endfunction

    // -----------------------------------------------------------------------
    // Input registers
    // -----------------------------------------------------------------------

    pixels_t [3:0] lane_in;
    pixels_t       end_in;

    always_ff @(posedge clk) begin
        if (capture) begin
            for (int lane = 0; lane < 4; lane++) begin
                lane_in[lane] <= word_part(capture_macro ? slab_data1[lane] : slab_data0[lane], capture_half);
            end
            end_in <= word_part(capture_macro ? end_data1 : end_data0, capture_half);
        end
    end

    // -----------------------------------------------------------------------
    // Four-way slab maximum
    // -----------------------------------------------------------------------

    pixels_t lane_max;
    pixels_t end_old;

    always_ff @(posedge clk) begin
        if (lane_step) begin
            lane_max <= pixel_max(pixel_max(lane_in[0], lane_in[1]), pixel_max(lane_in[2], lane_in[3]));
            end_old  <= end_in;
        end
    end

    // Only the end view takes the old end-view word into its maximum. The
    // accumulators below see the slabs alone, so the end view's history never
    // reaches a later side column or top row.
    assign merged_pixels = pixel_max(lane_max, end_old);

    // -----------------------------------------------------------------------
    // Side column
    // -----------------------------------------------------------------------

    logic [1:0][7:0] side_pair;
    logic [7:0]      entry_max;
    logic [7:0]      row_max;
    logic [7:0]      row_total;

    if (MERGE_PIXELS == 8) begin : g_pair_eight
        always_ff @(posedge clk) begin
            if (accumulate) begin
                side_pair[0] <= byte_max(byte_max(lane_max[7:0], lane_max[15:8]), byte_max(lane_max[23:16], lane_max[31:24]));
                side_pair[1] <= byte_max(byte_max(lane_max[39:32], lane_max[47:40]), byte_max(lane_max[55:48], lane_max[63:56]));
            end
        end
    end else begin : g_pair_four
        always_ff @(posedge clk) begin
            if (accumulate) begin
                side_pair[0] <= byte_max(lane_max[7:0], lane_max[15:8]);
                side_pair[1] <= byte_max(lane_max[23:16], lane_max[31:24]);
            end
        end
    end

    assign entry_max = byte_max(side_pair[0], side_pair[1]);
    assign row_total = row_start ? entry_max : byte_max(row_max, entry_max);

    // rows arrive in order, so row 0 ends in the lowest byte after 128 shifts
    always_ff @(posedge clk) begin
        if (side_step) begin
            row_max <= row_total;
            if (row_end) begin
                side_row <= {row_total, side_row[1023:8]};
            end
        end
    end

    // -----------------------------------------------------------------------
    // Top accumulator
    // -----------------------------------------------------------------------

    // The accumulator rotates by one entry per merged beat, so entry 0 is
    // always the one being merged and no word select is needed. A full pass
    // returns every entry to its place.
    pixels_t [ENTRIES-1:0] top_entries;
    pixels_t               top_in;
    pixels_t               top_stored;

    always_ff @(posedge clk) begin
        if (top_capture) begin
            top_in <= word_part(top_data, top_half);
        end
    end

    assign top_stored = top_keep ? top_in : '0;

    always_ff @(posedge clk) begin
        if (accumulate) begin
            top_entries[ENTRIES-1] <= first_row ? lane_max : pixel_max(top_entries[0], lane_max);
            for (int entry = 0; entry < ENTRIES - 1; entry++) begin
                top_entries[entry] <= top_entries[entry+1];
            end
        end else if (top_merge) begin
            top_entries[ENTRIES-1] <= pixel_max(top_entries[0], top_stored);
            for (int entry = 0; entry < ENTRIES - 1; entry++) begin
                top_entries[entry] <= top_entries[entry+1];
            end
        end else if (top_advance) begin
            for (int entry = 0; entry < ENTRIES; entry++) begin
                top_entries[entry] <= top_entries[(entry+BEATS)%ENTRIES];
            end
        end
    end

    assign top_word = 64'(top_entries[BEATS-1:0]);
    assign top_row  = top_entries;

endmodule
