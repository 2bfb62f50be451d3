// ---------------------------------------------------------------------------
// vvp_proj_window.sv : top-view window test and slot validity
// ---------------------------------------------------------------------------
module vvp_proj_window (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [15:0] cfg_origin,
    input  logic [15:0] scan_position,
    input  logic        walk_hold,
    input  logic        slot_fill,

    output logic        window_idle,
    output logic        in_window,
    output logic        slot_valid
);

    // -----------------------------------------------------------------------
    // Origin tracking
    // -----------------------------------------------------------------------

    // The kept arc holds the positions that every window since the last
    // completed walk has contained. A slot keeps its contents only while its
    // position lies in that arc, so a second origin move during a walk only
    // narrows the arc and restarts the walk.
    logic [15:0] origin_seen;
    logic [15:0] kept_start;
    logic [8:0]  kept_length;
    logic        origin_moved;
    logic        distance_pending;
    logic        update_pending;
    logic [15:0] ahead_distance;
    logic [15:0] behind_distance;

    assign origin_moved = (cfg_origin != origin_seen) && !distance_pending && !update_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            origin_seen      <= 16'd0;
            distance_pending <= 1'b0;
            update_pending   <= 1'b0;
        end else begin
            distance_pending <= origin_moved;
            update_pending   <= distance_pending;
            if (origin_moved) begin
                origin_seen <= cfg_origin;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (distance_pending) begin
            ahead_distance  <= origin_seen - kept_start;
            behind_distance <= kept_start - origin_seen;
        end
    end

    // -----------------------------------------------------------------------
    // Kept arc after the move
    // -----------------------------------------------------------------------

    logic [15:0] next_start;
    logic [8:0]  next_length;
    logic [8:0]  window_room;

    assign window_room = 9'd256 - behind_distance[8:0];

    always_comb begin
        if (ahead_distance < {7'd0, kept_length}) begin
            next_start  = origin_seen;
            next_length = kept_length - ahead_distance[8:0];
        end else if (behind_distance < 16'd256) begin
            next_start  = kept_start;
            next_length = (kept_length < window_room) ? kept_length : window_room;
        end else begin
            next_start  = origin_seen;
            next_length = 9'd0;
        end
    end

    // -----------------------------------------------------------------------
    // Walk over the slots outside the kept arc
    // -----------------------------------------------------------------------

    logic [7:0] walk_slot;
    logic [8:0] walk_left;
    logic       walk_step;
    logic       walk_running;

    assign walk_step = walk_running && !walk_hold && !distance_pending && !update_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kept_start   <= 16'd0;
            kept_length  <= 9'd256;
            walk_running <= 1'b0;
            walk_slot    <= 8'd0;
            walk_left    <= 9'd0;
        end else if (update_pending) begin
            kept_start   <= next_start;
            kept_length  <= next_length;
            walk_running <= (next_length != 9'd256);
            walk_slot    <= next_start[7:0] + next_length[7:0];
            walk_left    <= 9'd256 - next_length;
        end else if (walk_step) begin
            walk_slot <= walk_slot + 8'd1;
            walk_left <= walk_left - 9'd1;
            if (walk_left == 9'd1) begin
                walk_running <= 1'b0;
                kept_start   <= origin_seen;
                kept_length  <= 9'd256;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Slot valid bits
    // -----------------------------------------------------------------------

    // A cleared bit makes the slot read as zero until its next row update.
    // The walk wins over a fill of the same slot because its origin move is
    // the later event.
    logic [255:0] slot_valid_bits;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid_bits <= '0;
        end else begin
            for (int slot = 0; slot < 256; slot++) begin
                if (walk_step && (walk_slot == 8'(slot))) begin
                    slot_valid_bits[slot] <= 1'b0;
                end else if (slot_fill && (scan_position[7:0] == 8'(slot))) begin
                    slot_valid_bits[slot] <= 1'b1;
                end
            end
        end
    end

    assign slot_valid = slot_valid_bits[scan_position[7:0]];

    // -----------------------------------------------------------------------
    // Window test
    // -----------------------------------------------------------------------

    logic [15:0] position_offset;

    assign position_offset = scan_position - origin_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_window <= 1'b0;
        end else begin
            in_window <= (position_offset < 16'd256);
        end
    end

    assign window_idle = !walk_running && !distance_pending && !update_pending && !origin_moved;

endmodule
