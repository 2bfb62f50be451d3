// ---------------------------------------------------------------------------
// vvp_seq.sv : beamformer input, law table and sample issue
// ---------------------------------------------------------------------------
module vvp_seq (
    input  logic             clk,
    input  logic             rst_n,

    // beamformer stream
    input  logic [63:0]      s_axis_tdata,
    input  logic [1:0]       s_axis_tuser,
    input  logic             s_axis_tlast,
    input  logic             s_axis_tvalid,
    output logic             s_axis_tready,

    // configuration
    input  logic             core_ready,
    input  logic             cfg_run,
    input  logic             law_write,
    input  logic [5:0]       law_index,
    input  logic [63:0]      law_data,

    // lanes
    output logic             sample_valid,
    output logic             law_start,
    output logic             law_active,
    output logic [3:0][63:0] law_entry,
    output logic [3:0][7:0]  amplitude,

    // projection engine
    output logic             scan_end,
    output logic [15:0]      scan_position,
    input  logic             turnaround_done,

    // status
    output logic             law_table_valid,
    output logic             scan_in_progress,

    // memory test bus
    input  logic             bist_enable,
    input  logic             bist_hold,
    input  logic             bist_memory_enable,
    input  logic             bist_write,
    input  logic             bist_read,
    input  logic [5:0]       bist_address,
    input  logic [3:0]       bist_data,
    input  logic [3:0]       bist_mask,
    input  logic [3:0]       bist_expected,
    input  logic             bist_compare,
    input  logic             bist_invert,
    output logic             bist_fail
);

    // -----------------------------------------------------------------------
    // Slot phase
    // -----------------------------------------------------------------------
    logic slot_phase;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_phase <= 1'b0;
        end else begin
            slot_phase <= ~slot_phase;
        end
    end

    // -----------------------------------------------------------------------
    // Input state
    // -----------------------------------------------------------------------
    typedef enum logic [1:0] {
        INPUT_IDLE,
        INPUT_SCAN,
        INPUT_TURNAROUND
    } input_state_t;

    input_state_t input_state;
    input_state_t input_state_next;

    logic       beat_accept;
    logic       beat_header;
    logic       buffer_push;
    logic       buffer_pop;
    logic [1:0] buffer_count;
    logic [1:0] buffer_count_next;

    assign beat_accept = s_axis_tvalid & s_axis_tready;
    assign beat_header = s_axis_tuser[1];

    // outside a scan only a header enters the buffer
    assign buffer_push = beat_accept & ((input_state == INPUT_SCAN) | beat_header);

    always_comb begin
        input_state_next = input_state;
        case (input_state)
            INPUT_IDLE: begin
                if (beat_accept && beat_header) begin
                    input_state_next = s_axis_tlast ? INPUT_TURNAROUND : INPUT_SCAN;
                end
            end
            INPUT_SCAN: begin
                if (beat_accept && s_axis_tlast) begin
                    input_state_next = INPUT_TURNAROUND;
                end
            end
            default: begin
                if (turnaround_done) begin
                    input_state_next = INPUT_IDLE;
                end
            end
        endcase
    end

    assign buffer_count_next = buffer_count + {1'b0, buffer_push} - {1'b0, buffer_pop};

    // The ready is a register, so it cannot follow the beat offered in the
    // same cycle. Outside a scan it is high only while a header may start one.
    logic ready_next;

    always_comb begin
        case (input_state_next)
            INPUT_IDLE: ready_next = core_ready & cfg_run & law_table_valid;
            INPUT_SCAN: ready_next = (buffer_count_next != 2'd2);
            default:    ready_next = 1'b0;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_state   <= INPUT_IDLE;
            s_axis_tready <= 1'b0;
            buffer_count  <= 2'd0;
        end else begin
            input_state   <= input_state_next;
            s_axis_tready <= ready_next;
            buffer_count  <= buffer_count_next;
        end
    end

    // -----------------------------------------------------------------------
    // Two-beat input buffer
    // -----------------------------------------------------------------------
    logic [1:0][63:0] buffer_data;
    logic [1:0][1:0]  buffer_user;
    logic [1:0]       buffer_last;
    logic             write_pointer;
    logic             read_pointer;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
        end else begin
            if (buffer_push) begin
                write_pointer <= ~write_pointer;
            end
            if (buffer_pop) begin
                read_pointer <= ~read_pointer;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (buffer_push) begin
            buffer_data[write_pointer] <= s_axis_tdata;
            buffer_user[write_pointer] <= s_axis_tuser;
            buffer_last[write_pointer] <= s_axis_tlast;
        end
    end

    // head of the buffer
    logic [63:0] head_data;
    logic [1:0]  head_user;
    logic        head_last;
    logic        head_valid;
    logic        head_header;
    logic        head_law_start;

    assign head_data      = buffer_data[read_pointer];
    assign head_user      = buffer_user[read_pointer];
    assign head_last      = buffer_last[read_pointer];
    assign head_valid     = (buffer_count != 2'd0);
    assign head_header    = head_user[1];
    assign head_law_start = (head_user == 2'b01);

    // -----------------------------------------------------------------------
    // Issue to the lanes
    // -----------------------------------------------------------------------
    // One beat leaves the buffer per slot, on slot_phase = 1. A law start
    // waits until its group's four entries are staged.
    logic staging_ready;
    logic issue_law_start;
    logic issue_header;
    logic issue_last;

    assign buffer_pop      = slot_phase & head_valid & (~head_law_start | staging_ready);
    assign issue_law_start = buffer_pop & head_law_start;
    assign issue_header    = buffer_pop & head_header;
    assign issue_last      = buffer_pop & head_last;

    assign sample_valid = buffer_pop & ~head_header & (head_law_start | law_active);
    assign law_start    = issue_law_start;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            amplitude[lane] = head_data[16 * lane + 8 +: 8];
        end
    end

    // scan state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            law_active       <= 1'b0;
            scan_end         <= 1'b0;
            scan_in_progress <= 1'b0;
        end else begin
            scan_end <= issue_last;
            if (issue_last || issue_header) begin
                law_active <= 1'b0;
            end else if (issue_law_start) begin
                law_active <= 1'b1;
            end
            if (input_state == INPUT_IDLE && beat_accept && beat_header) begin
                scan_in_progress <= 1'b1;
            end else if (scan_end) begin
                scan_in_progress <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_position <= 16'd0;
        end else if (issue_header) begin
            scan_position <= head_data[15:0];
        end
    end

    // -----------------------------------------------------------------------
    // Law group
    // -----------------------------------------------------------------------
    logic [3:0] group;
    logic [3:0] group_next;

    always_comb begin
        group_next = group;
        if (issue_last || issue_header) begin
            group_next = 4'd0;
        end else if (issue_law_start) begin
            group_next = group + 4'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group <= 4'd0;
        end else begin
            group <= group_next;
        end
    end

    // -----------------------------------------------------------------------
    // Law table
    // -----------------------------------------------------------------------
    logic        write_pending;
    logic        write_go;
    logic        fetch_restart;
    logic [2:0]  fetch_count;
    logic        fetch_read;
    logic [5:0]  fetch_address;
    logic        table_read;
    logic [5:0]  table_address;
    logic [63:0] table_read_data;

    // The staged group is refetched from entry 0 whenever the group changes,
    // and after every table write, which may have hit a staged entry.
    assign fetch_restart = (group_next != group);
    assign write_go      = write_pending & ~fetch_restart & (fetch_count == 3'd4);

    always_comb begin
        fetch_read    = 1'b0;
        fetch_address = {group, fetch_count[1:0]};
        if (fetch_restart) begin
            fetch_read    = 1'b1;
            fetch_address = {group_next, 2'd0};
        end else if (!write_go && fetch_count != 3'd4) begin
            fetch_read = 1'b1;
        end
    end

    assign table_read    = fetch_read;
    assign table_address = write_go ? law_index : fetch_address;

    sram_64x64 u_law (
        .clk                (clk),
        .read               (table_read),
        .write              (write_go),
        .address            (table_address),
        .write_data         (law_data),
        .write_mask         ({64{1'b1}}),
        .read_data          (table_read_data),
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
        .bist_invert        (bist_invert),
        .bist_fail          (bist_fail)
    );

    // The ring holds law_index and law_data until its next transfer, which
    // comes long after this write is done.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
        end else if (law_write) begin
            write_pending <= 1'b1;
        end else if (write_go) begin
            write_pending <= 1'b0;
        end
    end

    // entries written since reset
    logic [63:0] written;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written         <= 64'd0;
            law_table_valid <= 1'b0;
        end else begin
            if (write_go) begin
                written[law_index] <= 1'b1;
            end
            law_table_valid <= &written;
        end
    end

    // -----------------------------------------------------------------------
    // Staging of the next group
    // -----------------------------------------------------------------------
    // An entry read in cycle c is in the read register in c + 2 and staged in
    // c + 3. A group takes four reads from the issue of the previous law
    // start, so law starts (and a header that restarts the group count) must
    // be at least three beats apart to keep acquisition free of stalls.
    logic [1:0]       read_valid;
    logic [1:0][1:0]  read_lane;
    logic [3:0]       staged;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_count <= 3'd0;
            read_valid  <= 2'b00;
            read_lane   <= '0;
            staged      <= 4'd0;
        end else begin
            if (fetch_restart) begin
                fetch_count <= 3'd1;
            end else if (write_go) begin
                fetch_count <= 3'd0;
            end else if (fetch_read) begin
                fetch_count <= fetch_count + 3'd1;
            end

            read_valid[0] <= fetch_read;
            read_lane[0]  <= fetch_address[1:0];
            read_valid[1] <= read_valid[0] & ~fetch_restart & ~write_go;
            read_lane[1]  <= read_lane[0];

            if (fetch_restart || write_go) begin
                staged <= 4'd0;
            end else if (read_valid[1]) begin
                staged[read_lane[1]] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (read_valid[1]) begin
            law_entry[read_lane[1]] <= table_read_data;
        end
    end

    assign staging_ready = &staged;

endmodule
