// ---------------------------------------------------------------------------
// vvp_mbist.sv : March C- memory test of the fifteen macros
// ---------------------------------------------------------------------------
module vvp_mbist (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // start from the ring
    input  logic        start,
    input  logic        diag_invert,
    input  logic [3:0]  diag_macro,

    // bus to the macro wrappers
    output logic        bist_enable,
    output logic        bist_hold,
    output logic        bist_memory_enable,
    output logic        bist_law_enable,
    output logic        bist_write,
    output logic        bist_read,
    output logic [8:0]  bist_address,
    output logic [3:0]  bist_data,
    output logic [3:0]  bist_mask,
    output logic [3:0]  bist_expected,
    output logic        bist_compare,
    output logic        bist_law_compare,
    output logic [14:0] bist_invert,
    input  logic [14:0] bist_fail,

    // end of the test and result
    output logic        reset_request,
    output logic        running,
    output logic        done,
    output logic [14:0] fail
);

    // -----------------------------------------------------------------------
    // Constants
    // -----------------------------------------------------------------------
    localparam logic [3:0] PATTERN_B1   = 4'hA;
    localparam logic [3:0] PATTERN_B2   = 4'hC;
    localparam logic [3:0] PATTERN_ONES = 4'hF;

    localparam logic [1:0] BACKGROUND_MASK = 2'd3;

    localparam logic [4:0] RESET_CYCLES = 5'd31;

    typedef enum logic [2:0] {
        IDLE,
        ENTER,
        RUN,
        LEAVE,
        RELEASE,
        RESET
    } state_t;

    // -----------------------------------------------------------------------
    // Clock gate
    // -----------------------------------------------------------------------
    state_t state;
    logic   test_clk;

    assign running = (state != IDLE);

    clock_gate u_gate (
        .clk         (clk),
        .enable      (start | running),
        .test_enable (scan_en),
        .gated_clk   (test_clk)
    );

    // -----------------------------------------------------------------------
    // March position
    // -----------------------------------------------------------------------
    // Backgrounds 0 to 2 (B1, B2, B0) run the six March C- elements, and
    // background 3 runs the two mask elements. The bus address register is
    // the address counter.
    logic [1:0] background;
    logic [2:0] element;
    logic       phase;

    logic       mask_background;
    logic       single_operation;
    logic       descending;
    logic       last_element;
    logic       address_end;
    logic       last_operation;

    assign mask_background  = (background == BACKGROUND_MASK);
    assign single_operation = ~mask_background & ((element == 3'd0) | (element == 3'd5));
    assign descending       = ~mask_background & ((element == 3'd3) | (element == 3'd4));
    assign last_element     = mask_background ? (element == 3'd1) : (element == 3'd5);
    assign address_end      = descending ? (bist_address == 9'd0) : (bist_address == 9'd511);
    assign last_operation   = mask_background & last_element & phase & address_end;

    logic [1:0] background_next;
    logic [2:0] element_next;
    logic       phase_next;
    logic [8:0] address_next;
    logic       descending_next;

    always_comb begin
        background_next = background;
        element_next    = element;
        phase_next      = ~phase;
        address_next    = bist_address;
        if (single_operation || phase) begin
            phase_next = 1'b0;
            if (!address_end) begin
                address_next = descending ? bist_address - 9'd1 : bist_address + 9'd1;
            end else if (last_element) begin
                background_next = background + 2'd1;
                element_next    = 3'd0;
            end else begin
                element_next = element + 3'd1;
            end
        end
        descending_next = (background_next != BACKGROUND_MASK) &
                          ((element_next == 3'd3) | (element_next == 3'd4));
        if ((single_operation || phase) && address_end) begin
            address_next = {9{descending_next}};
        end
    end

    // -----------------------------------------------------------------------
    // Operation decode
    // -----------------------------------------------------------------------
    // Elements 1 to 4 read then write the inverse of what they read, so the
    // data inverts on the write of odd elements and on the read of even
    // ones. On a read the data bus carries the expected word.
    logic [1:0] decode_background;
    logic [2:0] decode_element;
    logic       decode_phase;
    logic       decode_write;
    logic [3:0] decode_pattern;
    logic       decode_inverse;
    logic [3:0] decode_data;
    logic       decode_mask_even;
    logic       decode_mask_odd;

    always_comb begin
        decode_pattern   = 4'h0;
        decode_inverse   = 1'b0;
        decode_mask_even = 1'b1;
        decode_mask_odd  = 1'b1;
        if (decode_background == BACKGROUND_MASK) begin
            decode_write = ~decode_phase;
            decode_data  = PATTERN_ONES;
            if (decode_phase && decode_element == 3'd0) begin
                decode_data = PATTERN_B1;
            end
            // The second mask element writes ~B1, so the odd classes that it
            // masks, which hold ones, see a write of zeros that they must block.
            if (!decode_phase && decode_element != 3'd0) begin
                decode_data = ~PATTERN_B1;
            end
            if (!decode_phase) begin
                decode_mask_even = (decode_element != 3'd0);
                decode_mask_odd  = (decode_element == 3'd0);
            end
        end else begin
            case (decode_background)
                2'd0:    decode_pattern = PATTERN_B1;
                2'd1:    decode_pattern = PATTERN_B2;
                default: decode_pattern = 4'h0;
            endcase
            case (decode_element)
                3'd0:    decode_write = 1'b1;
                3'd5:    decode_write = 1'b0;
                default: decode_write = decode_phase;
            endcase
            if ((decode_element != 3'd0) && (decode_element != 3'd5)) begin
                decode_inverse = decode_element[0] ? decode_phase : ~decode_phase;
            end
            decode_data = decode_pattern ^ {4{decode_inverse}};
        end
    end

    // -----------------------------------------------------------------------
    // Sequence
    // -----------------------------------------------------------------------
    // The hold register keeps every functional A_MEN low from a cycle before
    // A_BIST_EN rises to a cycle after it falls, and no BIST operation runs
    // in the cycle on either side of an A_BIST_EN change.
    logic issue;
    logic advance;
    logic mask_even;
    logic mask_odd;

    assign issue   = (state == RUN) & ~last_operation;
    assign advance = issue & bist_memory_enable;

    assign decode_background = advance ? background_next : background;
    assign decode_element    = advance ? element_next : element;
    assign decode_phase      = advance ? phase_next : phase;

    always_ff @(posedge test_clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= IDLE;
            bist_enable   <= 1'b0;
            bist_hold     <= 1'b0;
            reset_request <= 1'b0;
            background    <= 2'd0;
            element       <= 3'd0;
            phase         <= 1'b0;
            bist_address  <= 9'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state        <= ENTER;
                        bist_hold    <= 1'b1;
                        background   <= 2'd0;
                        element      <= 3'd0;
                        phase        <= 1'b0;
                        bist_address <= 9'd0;
                    end
                end
                ENTER: begin
                    state       <= RUN;
                    bist_enable <= 1'b1;
                end
                RUN: begin
                    if (advance) begin
                        background   <= background_next;
                        element      <= element_next;
                        phase        <= phase_next;
                        bist_address <= address_next;
                    end
                    if (last_operation) begin
                        state <= LEAVE;
                    end
                end
                LEAVE: begin
                    state       <= RELEASE;
                    bist_enable <= 1'b0;
                end
                RELEASE: begin
                    state         <= RESET;
                    bist_hold     <= 1'b0;
                    reset_request <= 1'b1;
                    bist_address  <= 9'd0;
                end
                RESET: begin
                    bist_address <= bist_address + 9'd1;
                    if (bist_address[4:0] == RESET_CYCLES) begin
                        state         <= IDLE;
                        reset_request <= 1'b0;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // operation registers
    always_ff @(posedge test_clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_memory_enable <= 1'b0;
            bist_law_enable    <= 1'b0;
            bist_write         <= 1'b0;
            bist_read          <= 1'b0;
            bist_data          <= 4'h0;
            mask_even          <= 1'b1;
            mask_odd           <= 1'b1;
        end else begin
            bist_memory_enable <= issue;
            bist_law_enable    <= issue & ((advance ? address_next[8:6] : bist_address[8:6]) == 3'd0);
            bist_write         <= issue & decode_write;
            bist_read          <= issue & ~decode_write;
            bist_data          <= decode_data;
            mask_even          <= decode_mask_even;
            mask_odd           <= decode_mask_odd;
        end
    end

    assign bist_mask = {mask_odd, mask_even, mask_odd, mask_even};

    // -----------------------------------------------------------------------
    // Compare alignment
    // -----------------------------------------------------------------------
    // A read on the bus in cycle t has its word in the wrapper's read
    // register and its compare in cycle t + 2, so the expected word and the
    // compare enables follow it through two stages.
    logic [1:0]      compare_stage;
    logic [1:0]      law_compare_stage;
    logic [1:0][3:0] expected_stage;

    always_ff @(posedge test_clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_stage     <= '0;
            law_compare_stage <= '0;
            expected_stage    <= '0;
        end else begin
            compare_stage     <= {compare_stage[0], bist_read};
            law_compare_stage <= {law_compare_stage[0], bist_read & (bist_address[8:6] == 3'd0)};
            expected_stage    <= {expected_stage[0], bist_data};
        end
    end

    assign bist_compare     = compare_stage[1];
    assign bist_expected    = expected_stage[1];
    assign bist_law_compare = law_compare_stage[1];

    // -----------------------------------------------------------------------
    // Diagnostic invert
    // -----------------------------------------------------------------------
    logic       invert_enable;
    logic [3:0] invert_macro;

    always_ff @(posedge test_clk or negedge rst_n) begin
        if (!rst_n) begin
            invert_enable <= 1'b0;
            invert_macro  <= 4'd0;
        end else if ((state == IDLE) && start) begin
            invert_enable <= diag_invert;
            invert_macro  <= diag_macro;
        end
    end

    always_comb begin
        for (int macro = 0; macro < 15; macro++) begin
            bist_invert[macro] = invert_enable & (invert_macro == 4'(macro));
        end
    end

    // -----------------------------------------------------------------------
    // Result
    // -----------------------------------------------------------------------
    always_ff @(posedge test_clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
            fail <= 15'd0;
        end else if ((state == IDLE) && start) begin
            done <= 1'b0;
            fail <= 15'd0;
        end else begin
            fail <= fail | bist_fail;
            if ((state == RESET) && (bist_address[4:0] == RESET_CYCLES)) begin
                done <= 1'b1;
            end
        end
    end

endmodule
