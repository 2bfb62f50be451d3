// ---------------------------------------------------------------------------
// vvp_pack.sv : output packer for the frame DMA stream
// ---------------------------------------------------------------------------
module vvp_pack (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          count_rst_n,
    input  logic          scan_en,

    // scan rows from the engine
    input  logic          rows_valid,
    input  logic [1023:0] side_row,
    input  logic [511:0]  top_row,
    input  logic [15:0]   row_position,
    input  logic          row_in_window,
    input  logic [15:0]   row_scan_count,

    // end-view rows from the engine
    input  logic          dump_row_valid,
    output logic          dump_row_ready,
    input  logic [511:0]  dump_row_data,
    input  logic [6:0]    dump_row_number,
    input  logic [15:0]   dump_row_scan_count,

    // frame DMA stream
    output logic [63:0]   m_axis_tdata,
    output logic [1:0]    m_axis_tuser,
    output logic          m_axis_tlast,
    output logic          m_axis_tvalid,
    input  logic          m_axis_tready,

    output logic [15:0]   dropped_count
);

    // -----------------------------------------------------------------------
    // Packet types and buffer states
    // -----------------------------------------------------------------------
    localparam logic [1:0] PACKET_SIDE = 2'b00;
    localparam logic [1:0] PACKET_TOP  = 2'b01;
    localparam logic [1:0] PACKET_DUMP = 2'b10;

    localparam logic [3:0] SIDE_LAST_WORD = 4'd15;
    localparam logic [3:0] ROW_LAST_WORD  = 4'd7;

    typedef enum logic [1:0] {
        BUFFER_EMPTY,
        SIDE_WAIT,
        TOP_WAIT,
        TOP_BUSY
    } buffer_state_t;

    buffer_state_t buffer_state;

    // -----------------------------------------------------------------------
    // Clock gates
    // -----------------------------------------------------------------------
    logic pack_clk;
    logic buffer_clk;
    logic pack_enable;
    logic buffer_load;

    assign pack_enable = m_axis_tvalid | rows_valid | (buffer_state != BUFFER_EMPTY) | dump_row_valid;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (pack_enable),
        .test_enable (scan_en),
        .gated_clk   (pack_clk)
    );

    // buffer clock, running only for a copy of a scan's rows
    clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (buffer_load),
        .test_enable (scan_en),
        .gated_clk   (buffer_clk)
    );

    // -----------------------------------------------------------------------
    // One-scan output buffer
    // -----------------------------------------------------------------------
    logic [15:0][63:0] side_words;
    logic [7:0][63:0]  top_words;
    logic [15:0]       buffer_position;
    logic              buffer_in_window;
    logic [15:0]       buffer_scan_count;
    logic              top_accepted;
    logic              buffer_free;

    assign top_accepted = m_axis_tvalid & m_axis_tready & m_axis_tlast & (m_axis_tuser == PACKET_TOP);

    // rows that arrive as the last top beat is accepted still find the buffer free
    assign buffer_free = (buffer_state == BUFFER_EMPTY) | top_accepted;
    assign buffer_load = rows_valid & buffer_free;

    // The gate stands in for the load enable, so these flops need no hold
    // multiplexer. Every functional edge of buffer_clk is a load.
    always_ff @(posedge buffer_clk) begin
        side_words        <= side_row;
        top_words         <= top_row;
        buffer_position   <= row_position;
        buffer_in_window  <= row_in_window;
        buffer_scan_count <= row_scan_count;
    end

    // The drop count restarts with the core reset that ends a memory test,
    // which the rest of the packer does not see.
    always_ff @(posedge pack_clk or negedge count_rst_n) begin
        if (!count_rst_n) begin
            dropped_count <= 16'd0;
        end else if (rows_valid && !buffer_free) begin
            dropped_count <= dropped_count + 16'd1;
        end
    end

    // -----------------------------------------------------------------------
    // Next beat
    // -----------------------------------------------------------------------
    logic        in_packet;
    logic [1:0]  packet;
    logic [3:0]  word;
    logic        beat_load;
    logic        next_valid;
    logic [1:0]  next_user;
    logic        next_last;
    logic [63:0] next_data;
    logic [63:0] scan_header;
    logic [63:0] dump_header;
    logic [63:0] dump_word;

    assign scan_header = {31'd0, buffer_in_window, buffer_scan_count, buffer_position};
    assign dump_header = {31'd0, 1'b0, dump_row_scan_count, 9'd0, dump_row_number};
    assign dump_word   = dump_row_data[64*word[2:0] +: 64];

    // Scan rows go ahead of end-view rows between packets. The row just
    // released is still offered for one cycle while dump_row_ready is high.
    always_comb begin
        next_valid = 1'b1;
        next_user  = PACKET_SIDE;
        next_last  = 1'b0;
        next_data  = scan_header;
        if (in_packet) begin
            next_user = packet;
            case (packet)
                PACKET_SIDE: begin
                    next_last = (word == SIDE_LAST_WORD);
                    next_data = side_words[word];
                end
                PACKET_TOP: begin
                    next_last = (word == ROW_LAST_WORD);
                    next_data = top_words[word[2:0]];
                end
                default: begin
                    next_last = (word == ROW_LAST_WORD);
                    next_data = dump_word;
                end
            endcase
        end else if (buffer_state == SIDE_WAIT) begin
            next_user = PACKET_SIDE;
        end else if (buffer_state == TOP_WAIT) begin
            next_user = PACKET_TOP;
        end else if (dump_row_valid && !dump_row_ready) begin
            next_user = PACKET_DUMP;
            next_data = dump_header;
        end else begin
            next_valid = 1'b0;
        end
    end

    assign beat_load = ~m_axis_tvalid | m_axis_tready;

    // -----------------------------------------------------------------------
    // Stream registers
    // -----------------------------------------------------------------------
    always_ff @(posedge pack_clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tuser  <= 2'b00;
            m_axis_tlast  <= 1'b0;
            m_axis_tdata  <= 64'd0;
        end else if (beat_load) begin
            m_axis_tvalid <= next_valid;
            if (next_valid) begin
                m_axis_tuser <= next_user;
                m_axis_tlast <= next_last;
                m_axis_tdata <= next_data;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Packet state
    // -----------------------------------------------------------------------
    logic header_load;
    logic last_load;

    assign header_load = beat_load & next_valid & ~in_packet;
    assign last_load   = beat_load & in_packet & next_last;

    always_ff @(posedge pack_clk or negedge rst_n) begin
        if (!rst_n) begin
            in_packet <= 1'b0;
            packet    <= PACKET_SIDE;
            word      <= 4'd0;
        end else if (header_load) begin
            in_packet <= 1'b1;
            packet    <= next_user;
            word      <= 4'd0;
        end else if (beat_load && in_packet) begin
            in_packet <= ~next_last;
            word      <= word + 4'd1;
        end
    end

    // The side packet moves the buffer on to the top row as it starts. The
    // buffer is freed only when the last top beat has been accepted.
    always_ff @(posedge pack_clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_state <= BUFFER_EMPTY;
        end else if (buffer_load) begin
            buffer_state <= SIDE_WAIT;
        end else if (top_accepted) begin
            buffer_state <= BUFFER_EMPTY;
        end else if (header_load && next_user == PACKET_SIDE) begin
            buffer_state <= TOP_WAIT;
        end else if (header_load && next_user == PACKET_TOP) begin
            buffer_state <= TOP_BUSY;
        end
    end

    // the end-view row is released once its last word is in the stream register
    always_ff @(posedge pack_clk or negedge rst_n) begin
        if (!rst_n) begin
            dump_row_ready <= 1'b0;
        end else begin
            dump_row_ready <= last_load & (packet == PACKET_DUMP);
        end
    end

endmodule
