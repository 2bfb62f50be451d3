// ---------------------------------------------------------------------------
// vvp_model.sv : reference model of the view projector
// ---------------------------------------------------------------------------
package vvp_model_pkg;

    // -----------------------------------------------------------------------
    // Sizes and codes
    // -----------------------------------------------------------------------
    localparam int LANES       = 4;
    localparam int ROWS        = 128;
    localparam int COLUMNS     = 64;
    localparam int SLOTS       = 256;
    localparam int LAWS        = 64;
    localparam int GROUPS      = 16;
    localparam int MACROS      = 15;

    // memory test: 3 backgrounds of 5,120 operations, then 2 mask elements
    localparam int MARCH_CYCLES = 3 * 5120 + 2 * 1024;

    localparam logic [7:0] NODE_ADDRESS   = 8'h56;

    localparam logic [5:0] REG_CONTROL    = 6'h00;
    localparam logic [5:0] REG_WALL       = 6'h01;
    localparam logic [5:0] REG_ORIGIN     = 6'h02;
    localparam logic [5:0] REG_COMMAND    = 6'h03;
    localparam logic [5:0] REG_STATUS     = 6'h04;
    localparam logic [5:0] REG_NOT_TAKEN  = 6'h05;
    localparam logic [5:0] REG_MEMTEST    = 6'h06;

    localparam logic [1:0] BEAT_SAMPLE    = 2'b00;
    localparam logic [1:0] BEAT_LAW_START = 2'b01;
    localparam logic [1:0] BEAT_HEADER    = 2'b10;

    localparam logic [1:0] PACKET_SIDE    = 2'b00;
    localparam logic [1:0] PACKET_TOP     = 2'b01;
    localparam logic [1:0] PACKET_END     = 2'b10;

    localparam logic [6:0]  WALL_RESET    = 7'd127;
    localparam logic [15:0] ORIGIN_RESET  = 16'd0;

    // -----------------------------------------------------------------------
    // Scan result
    // -----------------------------------------------------------------------
    class vvp_scan_result;
        logic [15:0] scan_count;
        logic [15:0] position;
        bit          in_window;
        logic [7:0]  side[ROWS];
        logic [7:0]  top[COLUMNS];

        // bench timing, in clk_core cycles
        longint      tlast_cycle;
        longint      next_header_cycle = -1;

        function logic [63:0] header_word();
            return {31'd0, in_window, scan_count, position};
        endfunction

        function logic [63:0] side_word(int beat);
            logic [63:0] word;
            for (int b = 0; b < 8; b++) begin
                word[8*b +: 8] = side[8*beat + b];
            end
            return word;
        endfunction

        function logic [63:0] top_word(int beat);
            logic [63:0] word;
            for (int b = 0; b < 8; b++) begin
                word[8*b +: 8] = top[8*beat + b];
            end
            return word;
        endfunction
    endclass

    // -----------------------------------------------------------------------
    // End view as it stood under one scan count
    // -----------------------------------------------------------------------
    class vvp_view_version;
        logic [15:0] scan_count;
        logic [63:0] words[ROWS][8];
    endclass

    // -----------------------------------------------------------------------
    // Block model
    // -----------------------------------------------------------------------
    class vvp_model;

        // law table
        logic [63:0] law_table[LAWS];
        bit          law_written[LAWS];

        // ring node shadows
        bit          shadow_run;
        logic [6:0]  shadow_wall;
        logic [15:0] shadow_origin;
        logic [15:0] not_taken;

        // core configuration
        logic [6:0]  wall;
        logic [15:0] origin;

        // memory test result, and the one that a running test will give
        bit          memtest_running;
        bit          memtest_done;
        logic [14:0] memtest_fail;
        logic [14:0] memtest_fail_due;

        // memories
        logic [7:0]  slab[LANES][ROWS][COLUMNS];
        logic [7:0]  end_view[ROWS][COLUMNS];
        logic [7:0]  top_view[SLOTS][COLUMNS];
        logic [15:0] scan_count;

        // scan state
        bit          in_scan;
        logic [15:0] position;
        int          law_starts;
        bit          lanes_active;
        logic [63:0] lane_entry[LANES];
        longint      lane_sample[LANES];
        int          depth_limit;

        // outputs still to be seen on m_axis
        vvp_scan_result  results[$];
        vvp_view_version versions[$];
        int              version_base;

        function new();
            for (int e = 0; e < LAWS; e++) begin
                law_table[e] = '0;
            end
            shadow_wall   = WALL_RESET;
            shadow_origin = ORIGIN_RESET;
            shadow_run    = 1'b0;
            not_taken     = '0;
            version_base  = 0;
            core_reset();
        endfunction

        function vvp_model copy();
            copy = new this;
        endfunction

        // -------------------------------------------------------------------
        // Resets
        // -------------------------------------------------------------------
        function void core_reset();
            results.delete();
            memtest_running = 1'b0;
            memtest_done    = 1'b0;
            memtest_fail    = '0;
            core_clear();
        endfunction

        // Everything a core reset clears except the packer and the test result.
        function void core_clear();
            foreach (slab[l, r, c]) slab[l][r][c] = '0;
            foreach (end_view[r, c]) end_view[r][c] = '0;
            foreach (top_view[s, c]) top_view[s][c] = '0;
            foreach (law_written[e]) law_written[e] = 1'b0;
            scan_count   = '0;
            in_scan      = 1'b0;
            lanes_active = 1'b0;
            law_starts   = 0;
            version_base += versions.size();
            versions.delete();
            save_version();

            // the ring clears run and replays its shadows
            shadow_run = 1'b0;
            wall       = shadow_wall;
            origin     = shadow_origin;
        endfunction

        function void ring_reset();
            shadow_run    = 1'b0;
            shadow_wall   = WALL_RESET;
            shadow_origin = ORIGIN_RESET;
            not_taken     = '0;
            wall          = WALL_RESET;
            set_origin(ORIGIN_RESET);
        endfunction

        // -------------------------------------------------------------------
        // Ring writes taken by the node
        // -------------------------------------------------------------------
        function void write_register(logic [5:0] address, logic [63:0] data);
            case (address)
                REG_CONTROL: shadow_run = data[0];
                REG_WALL: begin
                    shadow_wall = data[6:0];
                    wall        = data[6:0];
                end
                REG_ORIGIN: begin
                    shadow_origin = data[15:0];
                    set_origin(data[15:0]);
                end
                REG_COMMAND: begin
                    if (data[0]) begin
                        clear_views();
                    end
                end
                REG_MEMTEST: begin
                    if (data[0]) begin
                        memtest_start(data[1], int'(data[7:4]));
                    end
                end
                default: ;
            endcase
        endfunction

        function void write_law(int index, logic [63:0] data);
            law_table[index]   = data;
            law_written[index] = 1'b1;
        endfunction

        function bit law_valid();
            foreach (law_written[e]) begin
                if (!law_written[e]) return 1'b0;
            end
            return 1'b1;
        endfunction

        function logic [63:0] read_register(logic [5:0] address);
            case (address)
                REG_CONTROL:   return {63'd0, shadow_run};
                REG_WALL:      return {57'd0, shadow_wall};
                REG_ORIGIN:    return {48'd0, shadow_origin};
                REG_NOT_TAKEN: return {48'd0, not_taken};
                default:       return '0;
            endcase
        endfunction

        // -------------------------------------------------------------------
        // Memory test on good macros
        // -------------------------------------------------------------------
        // A macro whose expected data is inverted fails, and every other
        // macro passes.
        function void memtest_start(bit invert, int macro);
            memtest_running  = 1'b1;
            memtest_done     = 1'b0;
            memtest_fail     = '0;
            memtest_fail_due = '0;
            if (invert && macro < MACROS) memtest_fail_due[macro] = 1'b1;
        endfunction

        function void memtest_end();
            memtest_running = 1'b0;
            memtest_done    = 1'b1;
            memtest_fail    = memtest_fail_due;
            core_clear();
        endfunction

        // STATUS of a ready core with no operation running
        function logic [63:0] quiet_status(logic [15:0] dropped);
            return {9'd0, memtest_fail, memtest_done, 1'b0, 4'b0000, law_valid(), 1'b1, scan_count, dropped};
        endfunction

        // -------------------------------------------------------------------
        // View operations
        // -------------------------------------------------------------------
        function void clear_views();
            foreach (end_view[r, c]) end_view[r][c] = '0;
            foreach (top_view[s, c]) top_view[s][c] = '0;
            save_version();
        endfunction

        function bit window_holds(logic [15:0] point, logic [15:0] base);
            logic [15:0] offset;
            offset = point - base;
            return offset < 16'd256;
        endfunction

        // Slots that the move brings into the window read zero afterwards.
        function void set_origin(logic [15:0] value);
            logic [15:0] point;
            for (int o = 0; o < SLOTS; o++) begin
                point = value + 16'(o);
                if (!window_holds(point, origin)) begin
                    for (int c = 0; c < COLUMNS; c++) begin
                        top_view[point[7:0]][c] = '0;
                    end
                end
            end
            origin = value;
        endfunction

        function void save_version();
            vvp_view_version version;
            version = new;
            version.scan_count = scan_count;
            for (int r = 0; r < ROWS; r++) begin
                for (int w = 0; w < 8; w++) begin
                    for (int b = 0; b < 8; b++) begin
                        version.words[r][w][8*b +: 8] = end_view[r][8*w + b];
                    end
                end
            end
            versions.push_back(version);
        endfunction

        // -------------------------------------------------------------------
        // Rasterization
        // -------------------------------------------------------------------
        function void rasterize(int lane, logic [7:0] amplitude);
            logic [63:0] entry;
            logic [23:0] index;
            logic [23:0] depth;
            longint      n;
            int          column;
            int          unfolded;
            int          row;

            entry = lane_entry[lane];
            n     = lane_sample[lane];
            index = 24'(longint'(entry[15:0]) + n * longint'($signed(entry[47:32])));
            depth = 24'(longint'(entry[31:16]) + n * longint'($signed(entry[63:48])));
            column   = int'($signed(index)) >>> 10;
            unfolded = int'($signed(depth)) >>> 7;

            if (unfolded < 0) return;
            if (unfolded < depth_limit) begin
                row = unfolded;
            end else if (unfolded < 2 * depth_limit) begin
                row = 2 * depth_limit - 1 - unfolded;
            end else if (unfolded < 3 * depth_limit) begin
                row = unfolded - 2 * depth_limit;
            end else begin
                return;
            end
            if (column < 0 || column >= COLUMNS) return;

            if (amplitude > slab[lane][row][column]) begin
                slab[lane][row][column] = amplitude;
            end
        endfunction

        // Returns 1 when the beat ends a scan.
        function bit accept_beat(logic [63:0] data, logic [1:0] kind, bit last);
            if (!in_scan) begin
                if (!kind[1]) return 1'b0;
                in_scan      = 1'b1;
                lanes_active = 1'b0;
            end

            // a header ends the running laws; samples up to the next law start are dropped
            if (kind[1]) begin
                position     = data[15:0];
                law_starts   = 0;
                lanes_active = 1'b0;
            end else if (kind == BEAT_LAW_START) begin
                int group;
                group        = law_starts % GROUPS;
                law_starts   = law_starts + 1;
                lanes_active = 1'b1;
                depth_limit  = int'(wall) + 1;
                for (int l = 0; l < LANES; l++) begin
                    lane_entry[l]  = law_table[4*group + l];
                    lane_sample[l] = 0;
                    rasterize(l, data[16*l + 8 +: 8]);
                end
            end else if (lanes_active) begin
                for (int l = 0; l < LANES; l++) begin
                    lane_sample[l] = lane_sample[l] + 1;
                    rasterize(l, data[16*l + 8 +: 8]);
                end
            end

            if (last) begin
                turnaround();
                return 1'b1;
            end
            return 1'b0;
        endfunction

        // -------------------------------------------------------------------
        // Turnaround
        // -------------------------------------------------------------------
        function void turnaround();
            vvp_scan_result result;
            logic [7:0]     merged;

            result = new;
            foreach (result.side[r]) result.side[r] = '0;
            foreach (result.top[c]) result.top[c] = '0;

            for (int r = 0; r < ROWS; r++) begin
                for (int c = 0; c < COLUMNS; c++) begin
                    merged = '0;
                    for (int l = 0; l < LANES; l++) begin
                        if (slab[l][r][c] > merged) merged = slab[l][r][c];
                        slab[l][r][c] = '0;
                    end
                    if (merged > end_view[r][c]) end_view[r][c] = merged;
                    if (merged > result.top[c]) result.top[c] = merged;
                    if (merged > result.side[r]) result.side[r] = merged;
                end
            end

            result.position  = position;
            result.in_window = window_holds(position, origin);
            if (result.in_window) begin
                for (int c = 0; c < COLUMNS; c++) begin
                    if (result.top[c] > top_view[position[7:0]][c]) begin
                        top_view[position[7:0]][c] = result.top[c];
                    end
                    result.top[c] = top_view[position[7:0]][c];
                end
            end

            scan_count        = scan_count + 16'd1;
            result.scan_count = scan_count;
            results.push_back(result);
            save_version();

            in_scan      = 1'b0;
            lanes_active = 1'b0;
        endfunction

        // -------------------------------------------------------------------
        // End-view dump rows
        // -------------------------------------------------------------------
        // Returns the number of the version that holds this row under this
        // count, searching from version 'first', or -1.
        function int find_version(int first, logic [15:0] count, int row,
                                  logic [63:0] words[8]);
            bit same;
            for (int v = first - version_base; v < versions.size(); v++) begin
                if (v < 0) continue;
                if (versions[v].scan_count != count) continue;
                same = 1'b1;
                for (int w = 0; w < 8; w++) begin
                    if (versions[v].words[row][w] !== words[w]) same = 1'b0;
                end
                if (same) return v + version_base;
            end
            return -1;
        endfunction

    endclass

endpackage
