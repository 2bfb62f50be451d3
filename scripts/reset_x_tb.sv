// ---------------------------------------------------------------------------
// reset_x_tb.sv : no unknown control output after reset
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module reset_x_tb;

    localparam real CORE_PERIOD = 8.333;
    localparam real RING_PERIOD = 40.0;
    localparam real RESET_NS    = 160.0;
    localparam real WATCH_NS    = 6000.0;

    logic        clk_core = 1'b0;
    logic        clk_ring = 1'b0;
    logic        rst_core_n;
    logic        rst_ring_n;
    logic [63:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic [1:0]  m_axis_tuser;
    logic        m_axis_tlast;
    logic        s_axis_tready;
    logic [7:0]  ring_out_data;
    logic        ring_out_valid;
    logic [7:0]  scan_out;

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
        .m_axis_tready  (1'b1),
        .clk_ring       (clk_ring),
        .rst_ring_n     (rst_ring_n),
        .ring_in_data   (8'd0),
        .ring_in_valid  (1'b0),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    always #(CORE_PERIOD / 2) clk_core = ~clk_core;
    always #(RING_PERIOD / 2) clk_ring = ~clk_ring;

    // control outputs in functional mode
    wire [13:0] control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, ring_out_valid, scan_out};

    function automatic string control_names(logic [13:0] value);
        string names;
        string labels [14] = '{"scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]",
                               "scan_out[5]", "scan_out[6]", "scan_out[7]", "ring_out_valid", "m_axis_tuser[0]",
                               "m_axis_tuser[1]", "m_axis_tlast", "m_axis_tvalid", "s_axis_tready"};
        names = "";
        for (int i = 0; i < 14; i++) begin
            if ($isunknown(value[i])) names = {names, " ", labels[i]};
        end
        return names;
    endfunction

    int   samples;
    int   unknown_samples;
    real  first_unknown;
    logic watching;

    initial begin
        // every register and memory starts unknown; both resets together at their minimum length
        rst_core_n = 1'b0;
        rst_ring_n = 1'b0;
        watching   = 1'b0;
        #(RESET_NS);
        rst_core_n = 1'b1;
        rst_ring_n = 1'b1;
        $display("reset_x: both resets held %.0f ns with both clocks running, released at %.0f ns", RESET_NS, $realtime);
        watching = 1'b1;
        #(WATCH_NS);
        watching = 1'b0;
        if (unknown_samples == 0) begin
            $display("reset_x: %0d samples of 14 control outputs over %.0f ns after release, none unknown", samples, WATCH_NS);
            $display("reset_x: PASS");
        end else begin
            $error("reset_x: %0d of %0d samples had an unknown control output, the first at %.3f ns",
                   unknown_samples, samples, first_unknown);
            $display("reset_x: FAIL");
        end
        $finish;
    end

    // sampled on both clocks, and at release itself
    always @(negedge clk_core or negedge clk_ring or posedge watching) begin
        if (watching) begin
            samples++;
            if ($isunknown(control)) begin
                if (unknown_samples == 0) begin
                    first_unknown = $realtime;
                    $display("reset_x: unknown at %.3f ns:%s", $realtime, control_names(control));
                end
                unknown_samples++;
            end
        end
    end

endmodule
