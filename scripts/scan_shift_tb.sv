// ---------------------------------------------------------------------------
// scan_shift_tb.sv : shift test of every scan chain
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int  CHAINS       = 8;
    localparam real SHIFT_PERIOD = 50.0;
    localparam int  MAX_LENGTH   = 1 << 16;

    logic        clk_core = 1'b0;
    logic        clk_ring = 1'b0;
    logic        rst_core_n;
    logic        rst_ring_n;
    logic        test_mode;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;
    logic [63:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic [1:0]  m_axis_tuser;
    logic        m_axis_tlast;
    logic        s_axis_tready;
    logic [7:0]  ring_out_data;
    logic        ring_out_valid;

    vvp dut (
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .s_axis_tdata   (64'd0),
        .s_axis_tvalid  (1'b0),
        .s_axis_tuser   (2'd0),
        .s_axis_tlast   (1'b0),
        .s_axis_tready  (s_axis_tready),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tuser   (m_axis_tuser),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tready  (1'b0),
        .clk_ring       (clk_ring),
        .rst_ring_n     (rst_ring_n),
        .ring_in_data   (8'd0),
        .ring_in_valid  (1'b0),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // the tester drives both clocks in phase in shift mode
    always #(SHIFT_PERIOD / 2) clk_core = ~clk_core;
    always #(SHIFT_PERIOD / 2) clk_ring = ~clk_ring;

    // ========================================================================
    // Chain list
    // ========================================================================

    int    lengths [CHAINS];
    int    longest;
    string chain_file;

    task automatic read_chains();
        int    handle;
        int    chain;
        int    position;
        int    lines;
        string line;
        string flop;

        if (!$value$plusargs("chains=%s", chain_file)) begin
            $fatal(1, "scan_shift: no +chains=FILE");
        end
        handle = $fopen(chain_file, "r");
        if (handle == 0) begin
            $fatal(1, "scan_shift: cannot open %s", chain_file);
        end
        foreach (lengths[i]) lengths[i] = 0;
        lines = 0;
        while ($fgets(line, handle)) begin
            if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
            if ($sscanf(line, "%d %d %s", chain, position, flop) != 3 || chain < 0 || chain >= CHAINS) begin
                $fatal(1, "scan_shift: unparsed line in %s: %s", chain_file, line);
            end
            // positions come in order, each chain from its scan input
            if (position != lengths[chain]) begin
                $fatal(1, "scan_shift: chain %0d lists position %0d after %0d flops", chain, position, lengths[chain]);
            end
            lengths[chain]++;
            lines++;
        end
        $fclose(handle);
        longest = 0;
        foreach (lengths[i]) begin
            if (lengths[i] == 0) $fatal(1, "scan_shift: chain %0d is empty in %s", i, chain_file);
            if (lengths[i] > longest) longest = lengths[i];
        end
        if (longest >= MAX_LENGTH) $fatal(1, "scan_shift: a chain of %0d flops is too long", longest);
        $display("scan_shift: %0d flops in %0d chains from %s", lines, CHAINS, chain_file);
    endtask

    // ========================================================================
    // Shift
    // ========================================================================
    // All chains are first flushed with zeros. A single one then marks the
    // start of a random pattern: the cycle in which it reaches scan_out gives
    // the chain's length, and the bits behind it check its data.

    bit   pattern  [CHAINS][];
    int   arrival  [CHAINS];
    int   mismatch [CHAINS];
    int   unknown  [CHAINS];
    int   flush;
    int   cycles;
    int   failures;

    initial begin
        read_chains();
        flush  = longest + 8;
        cycles = 2 * longest + 16;
        foreach (pattern[i]) begin
            pattern[i] = new[cycles];
            pattern[i][0] = 1'b1;
            for (int t = 1; t < cycles; t++) pattern[i][t] = 1'($urandom_range(1, 0));
            arrival[i]  = -1;
            mismatch[i] = 0;
            unknown[i]  = 0;
        end

        test_mode  = 1'b1;
        scan_en    = 1'b1;
        scan_in    = '0;
        rst_core_n = 1'b0;
        rst_ring_n = 1'b0;
        repeat (2) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        rst_ring_n = 1'b1;

        // flush
        repeat (flush) @(negedge clk_core);
        for (int i = 0; i < CHAINS; i++) begin
            if (scan_out[i] !== 1'b0) begin
                $error("scan_shift: chain %0d shows %b after %0d zeros", i, scan_out[i], flush);
            end
        end

        // marker and pattern; inputs change and outputs are read at the falling edge
        for (int t = 0; t < cycles; t++) begin
            for (int i = 0; i < CHAINS; i++) scan_in[i] = pattern[i][t];
            @(negedge clk_core);
            for (int i = 0; i < CHAINS; i++) begin
                int back;
                if (scan_out[i] === 1'bx || scan_out[i] === 1'bz) unknown[i]++;
                if (arrival[i] < 0 && scan_out[i] === 1'b1) arrival[i] = t;
                back = t - lengths[i] + 1;
                if (back >= 0 && scan_out[i] !== pattern[i][back]) mismatch[i]++;
            end
        end

        failures = 0;
        for (int i = 0; i < CHAINS; i++) begin
            int measured;
            measured = arrival[i] < 0 ? -1 : arrival[i] + 1;
            if (measured == lengths[i] && mismatch[i] == 0 && unknown[i] == 0) begin
                $display("ok   chain %0d: %0d flops measured, %0d listed, %0d bits compared",
                         i, measured, lengths[i], cycles - lengths[i] + 1);
            end else begin
                failures++;
                $error("scan_shift: chain %0d: length %0d measured, %0d listed, %0d wrong and %0d unknown bits",
                       i, measured, lengths[i], mismatch[i], unknown[i]);
            end
        end
        if (failures == 0) $display("scan_shift: PASS");
        else $display("scan_shift: FAIL, %0d chains", failures);
        $finish;
    end

endmodule
