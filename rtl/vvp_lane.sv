// ---------------------------------------------------------------------------
// vvp_lane.sv : rasterizer lane with slab read-max-write
// ---------------------------------------------------------------------------
module vvp_lane (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,

    // samples from the sequencer
    input  logic            sample_valid,
    input  logic            law_start,
    input  logic            law_active,
    input  logic [63:0]     law_entry,
    input  logic [7:0]      amplitude,
    input  logic [6:0]      wall,

    // slab access by the projection engine
    input  logic            sweep_mode,
    input  logic [1:0]      sweep_read,
    input  logic [1:0]      sweep_write,
    input  logic [1:0][8:0] sweep_address,
    output logic [63:0]     slab_data0,
    output logic [63:0]     slab_data1,

    output logic            lane_busy,

    // memory test bus
    input  logic            bist_enable,
    input  logic            bist_hold,
    input  logic            bist_memory_enable,
    input  logic            bist_write,
    input  logic            bist_read,
    input  logic [8:0]      bist_address,
    input  logic [3:0]      bist_data,
    input  logic [3:0]      bist_mask,
    input  logic [3:0]      bist_expected,
    input  logic            bist_compare,
    input  logic [1:0]      bist_invert,
    output logic [1:0]      bist_fail
);

    // A sample_valid in cycle S (slot_phase = 1) reads its macro in S+3
    // (slot_phase = 0) and writes it in S+6 (slot_phase = 1). Samples on the
    // other phase would put a read and a write on the single port together.

    // -----------------------------------------------------------------------
    // Clock gate
    // -----------------------------------------------------------------------
    logic lane_clk;
    logic gate_enable;
    logic sample_taken;
    logic step_valid;
    logic fold_valid;
    logic read_strobe;
    logic read_pending;
    logic merge_valid;
    logic forward;
    logic write_valid;

    // samples ahead of the first law start would use stale steps
    assign sample_taken = sample_valid & (law_start | law_active);

    assign gate_enable = sample_valid | step_valid | fold_valid | read_strobe | read_pending | merge_valid;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    assign lane_busy = step_valid | fold_valid | read_strobe | read_pending | merge_valid | write_valid;

    // -----------------------------------------------------------------------
    // Position stepping
    // -----------------------------------------------------------------------
    logic [23:0] index_position;
    logic [23:0] depth_position;
    logic [15:0] index_step;
    logic [15:0] depth_step;
    logic [7:0]  wall_rows;
    logic [8:0]  wall_rows_triple;
    logic [7:0]  step_amplitude;
    logic [7:0]  wall_rows_next;

    assign wall_rows_next = {1'b0, wall} + 8'd1;

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            step_valid <= 1'b0;
        end else begin
            step_valid <= sample_taken;
        end
    end

    always_ff @(posedge lane_clk) begin
        if (sample_taken) begin
            step_amplitude <= amplitude;
            if (law_start) begin
                index_position   <= {8'd0, law_entry[15:0]};
                depth_position   <= {8'd0, law_entry[31:16]};
                index_step       <= law_entry[47:32];
                depth_step       <= law_entry[63:48];
                wall_rows        <= wall_rows_next;
                wall_rows_triple <= {wall_rows_next, 1'b0} + {1'b0, wall_rows_next};
            end else begin
                index_position <= index_position + {{8{index_step[15]}}, index_step};
                depth_position <= depth_position + {{8{depth_step[15]}}, depth_step};
            end
        end
    end

    // -----------------------------------------------------------------------
    // Back-wall fold
    // -----------------------------------------------------------------------
    logic       column_inside;
    logic       depth_inside;
    logic [8:0] depth_row;
    logic       before_wall;
    logic       before_double;
    logic       before_triple;
    logic [6:0] folded_row;

    assign column_inside = (index_position[23:16] == 8'd0);
    assign depth_inside  = (depth_position[23:16] == 8'd0);
    assign depth_row     = depth_position[15:7];

    assign before_wall   = depth_row < {1'b0, wall_rows};
    assign before_double = depth_row < {wall_rows, 1'b0};
    assign before_triple = depth_row < wall_rows_triple;

    // 2T - 1 - d and d - 2T are taken modulo 128, since the row fits 7 bits
    always_comb begin
        if (before_wall) begin
            folded_row = depth_row[6:0];
        end else if (before_double) begin
            folded_row = {wall_rows[5:0], 1'b0} + ~depth_row[6:0];
        end else begin
            folded_row = depth_row[6:0] - {wall_rows[5:0], 1'b0};
        end
    end

    logic [6:0] fold_row;
    logic [5:0] fold_column;
    logic [7:0] fold_amplitude;

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            fold_valid <= 1'b0;
        end else begin
            fold_valid <= step_valid & column_inside & depth_inside & before_triple;
        end
    end

    always_ff @(posedge lane_clk) begin
        if (step_valid) begin
            fold_row       <= folded_row;
            fold_column    <= index_position[15:10];
            fold_amplitude <= step_amplitude;
        end
    end

    // -----------------------------------------------------------------------
    // Word map
    // -----------------------------------------------------------------------
    // word {row, column[5:3]}: macro word[0], address word[9:1], byte column[2:0]
    logic       read_macro;
    logic [8:0] read_address;
    logic [2:0] read_byte;

    assign read_macro   = fold_column[3];
    assign read_address = {fold_row, fold_column[5:4]};
    assign read_byte    = fold_column[2:0];

    // the fold registers still hold the sample in its read cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_strobe <= 1'b0;
        end else begin
            read_strobe <= fold_valid;
        end
    end

    // -----------------------------------------------------------------------
    // Merge stage
    // -----------------------------------------------------------------------
    logic       merge_macro;
    logic [8:0] merge_address;
    logic [2:0] merge_byte;
    logic [7:0] merge_amplitude;
    logic       write_macro;
    logic [8:0] write_address;
    logic [2:0] write_byte;
    logic [7:0] write_value;
    logic       same_byte;

    always_ff @(posedge lane_clk) begin
        if (read_strobe) begin
            merge_macro     <= read_macro;
            merge_address   <= read_address;
            merge_byte      <= read_byte;
            merge_amplitude <= fold_amplitude;
        end
    end

    assign same_byte = (merge_macro == write_macro) & (merge_address == write_address) & (merge_byte == write_byte);

    // Forward only from the sample written in the slot just before, and
    // never in sweep mode, so a byte from before a slab clear cannot return.
    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            merge_valid  <= 1'b0;
            forward      <= 1'b0;
        end else begin
            read_pending <= read_strobe;
            merge_valid  <= read_pending;
            forward      <= read_pending & write_valid & same_byte & ~sweep_mode;
        end
    end

    // -----------------------------------------------------------------------
    // Read-max-write loop
    // -----------------------------------------------------------------------
    logic [63:0] read_word;
    logic [7:0]  stored_value;
    logic [7:0]  previous_value;
    logic [7:0]  merged_value;

    assign read_word      = merge_macro ? slab_data1 : slab_data0;
    assign stored_value   = read_word[8*merge_byte +: 8];
    assign previous_value = forward ? write_value : stored_value;
    assign merged_value   = (merge_amplitude > previous_value) ? merge_amplitude : previous_value;

    // write register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= merge_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (merge_valid) begin
            write_macro   <= merge_macro;
            write_address <= merge_address;
            write_byte    <= merge_byte;
            write_value   <= merged_value;
        end
    end

    // -----------------------------------------------------------------------
    // Slab macros
    // -----------------------------------------------------------------------
    logic [63:0]     lane_mask;
    logic [1:0][8:0] slab_address;
    logic [63:0]     slab_write_data;
    logic [63:0]     slab_write_mask;
    logic [1:0]      slab_read;
    logic [1:0]      slab_write;

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            lane_mask[8*b +: 8] = {8{write_byte == 3'(b)}};
        end
    end

    // The engine drives one address per macro, because one macro reads while
    // the other clears the previous word. It writes zero with a full mask.
    always_comb begin
        if (sweep_mode) begin
            slab_read       = sweep_read;
            slab_write      = sweep_write;
            slab_address    = sweep_address;
            slab_write_data = 64'd0;
            slab_write_mask = {64{1'b1}};
        end else begin
            slab_read[0]    = read_strobe & ~read_macro;
            slab_read[1]    = read_strobe & read_macro;
            slab_write[0]   = write_valid & ~write_macro;
            slab_write[1]   = write_valid & write_macro;
            slab_address[0] = write_valid ? write_address : read_address;
            slab_address[1] = write_valid ? write_address : read_address;
            slab_write_data = {8{write_value}};
            slab_write_mask = lane_mask;
        end
    end

    sram_512x64 u_slab0 (
        .clk                (clk),
        .read               (slab_read[0]),
        .write              (slab_write[0]),
        .address            (slab_address[0]),
        .write_data         (slab_write_data),
        .write_mask         (slab_write_mask),
        .read_data          (slab_data0),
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

    sram_512x64 u_slab1 (
        .clk                (clk),
        .read               (slab_read[1]),
        .write              (slab_write[1]),
        .address            (slab_address[1]),
        .write_data         (slab_write_data),
        .write_mask         (slab_write_mask),
        .read_data          (slab_data1),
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

endmodule
