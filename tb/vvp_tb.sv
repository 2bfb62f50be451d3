// ---------------------------------------------------------------------------
// vvp_tb.sv : self-checking top-level testbench
// ---------------------------------------------------------------------------
module vvp_tb;
    import vvp_model_pkg::*;

    timeunit 1ns;
    timeprecision 1ps;

    // =======================================================================
    // Clocks and ports
    // =======================================================================
    localparam real RING_PERIOD_NS = 40.0;

    real         core_period_ns = 8.333;
    logic        clk_core       = 1'b0;
    logic        clk_ring       = 1'b0;
    logic        rst_core_n     = 1'b1;
    logic        rst_ring_n     = 1'b1;

    logic [63:0] s_axis_tdata   = '0;
    logic        s_axis_tvalid  = 1'b0;
    logic [1:0]  s_axis_tuser   = '0;
    logic        s_axis_tlast   = 1'b0;
    logic        s_axis_tready;

    logic [63:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic [1:0]  m_axis_tuser;
    logic        m_axis_tlast;
    logic        m_axis_tready  = 1'b1;

    logic [7:0]  ring_in_data   = '0;
    logic        ring_in_valid  = 1'b0;
    logic [7:0]  ring_out_data;
    logic        ring_out_valid;

    logic        test_mode      = 1'b0;
    logic [7:0]  scan_out;

    vvp dut (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (m_axis_tready),
        .clk_ring      (clk_ring),
        .rst_ring_n    (rst_ring_n),
        .ring_in_data  (ring_in_data),
        .ring_in_valid (ring_in_valid),
        .ring_out_data (ring_out_data),
        .ring_out_valid(ring_out_valid),
        .test_mode     (test_mode),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    longint core_cycle = 0;
    longint ring_cycle = 0;

    always @(posedge clk_core) core_cycle <= core_cycle + 1;
    always @(posedge clk_ring) ring_cycle <= ring_cycle + 1;

    // =======================================================================
    // Verdict
    // =======================================================================
    string  test_name   = "workload";
    bit     verbose     = 1'b0;
    longint trace_from  = -1;
    int     errors      = 0;
    bit     finishing   = 1'b0;
    real    watchdog_ns = 6.0e6;

    function automatic void fail(string message);
        errors++;
        $display("%12.1f ns  ERROR  %s", $realtime, message);
    endfunction

    function automatic void note(string message);
        $display("%12.1f ns  %s", $realtime, message);
    endfunction

    task automatic finish_run();
        if (finishing) return;
        finishing = 1'b1;
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    always @(posedge clk_core) begin
        if (errors >= 20) finish_run();
    end

    // The run picks its limit at time zero, before this wakes.
    initial begin
        #(1.0);
        #(watchdog_ns - 1.0);
        fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
        finish_run();
    end

    // =======================================================================
    // Stimulus random numbers
    // =======================================================================
    // A local generator keeps each run reproducible from +seed, while a
    // reseeded simulator still changes the draw.
    longint unsigned random_state = 64'h9E3779B97F4A7C15;

    function automatic int unsigned random_word();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return random_state[47:16];
    endfunction

    function automatic int random_range(int low, int high);
        if (high <= low) return low;
        return low + int'(random_word() % (high - low + 1));
    endfunction

    function automatic bit random_chance(int percent);
        return random_range(0, 99) < percent;
    endfunction

    // =======================================================================
    // Model
    // =======================================================================
    // The alternative model follows a write whose outcome the bench cannot
    // know, until a packet tells the two apart.
    vvp_model model     = new;
    vvp_model model_alt = null;

    // =======================================================================
    // Beamformer stream driver
    // =======================================================================
    typedef struct packed {
        logic [63:0] data;
        logic [1:0]  kind;
        logic        last;
        logic [7:0]  gap;
    } beat_t;

    bit     fast_source  = 1'b0;
    bit     abort_stream = 1'b0;
    longint offer_cycle  = 0;

    function automatic logic [63:0] sample_word(logic [7:0] a0, logic [7:0] a1,
                                                logic [7:0] a2, logic [7:0] a3);
        return {a3, 8'(random_word()), a2, 8'(random_word()),
                a1, 8'(random_word()), a0, 8'(random_word())};
    endfunction

    function automatic logic [7:0] noise_amplitude();
        int pick;
        pick = random_range(0, 99);
        if (pick < 75) return 8'(random_range(0, 40));
        if (pick < 96) return 8'(random_range(41, 150));
        return 8'(random_range(151, 255));
    endfunction

    function automatic logic [63:0] noise_word();
        return sample_word(noise_amplitude(), noise_amplitude(),
                           noise_amplitude(), noise_amplitude());
    endfunction

    function automatic beat_t make_beat(logic [63:0] data, logic [1:0] kind,
                                        bit last = 1'b0, int gap = 0);
        beat_t beat;
        beat.data = data;
        beat.kind = kind;
        beat.last = last;
        beat.gap  = 8'(gap);
        return beat;
    endfunction

    function automatic beat_t header_beat(logic [15:0] position, bit last = 1'b0);
        return make_beat({48'(random_word()), position}, 2'b10 | 2'(random_range(0, 1)), last);
    endfunction

    // a law start held six cycles, seen behind the two-beat buffer
    localparam int LAW_WRITE_WAIT = 6;

    // Inputs change one nanosecond after the edge, since Verilator lets a
    // process woken by an edge update what the design samples at that edge.
    localparam real DRIVE_DELAY_NS = 1.0;

    task automatic drive_beat(beat_t beat);
        s_axis_tdata  = beat.data;
        s_axis_tuser  = beat.kind;
        s_axis_tlast  = beat.last;
        s_axis_tvalid = 1'b1;
        offer_cycle   = core_cycle;
    endtask

    // Returns just after the accepting edge for a last beat, else one
    // cycle later, so a compliant source offers one beat in two cycles.
    task automatic send_beat(beat_t beat, output bit accepted);
        int waited;
        accepted = 1'b0;
        if (abort_stream) return;
        repeat (beat.gap) @(posedge clk_core);
        #(DRIVE_DELAY_NS);
        drive_beat(beat);
        waited = 0;
        forever begin
            @(posedge clk_core);
            if (s_axis_tready && rst_core_n) break;
            waited++;
            if (abort_stream) begin
                #(DRIVE_DELAY_NS);
                s_axis_tvalid = 1'b0;
                return;
            end
            if (waited > 40000) begin
                fail("beat not accepted within 40000 cycles");
                finish_run();
            end
        end
        accepted = 1'b1;
        if (fast_source || beat.last) begin
            #(DRIVE_DELAY_NS / 2.0);
            s_axis_tvalid = 1'b0;
        end else begin
            #(DRIVE_DELAY_NS);
            s_axis_tvalid = 1'b0;
            @(posedge clk_core);
        end
    endtask

    task automatic send_beats(beat_t beats[$]);
        bit accepted;
        foreach (beats[i]) begin
            send_beat(beats[i], accepted);
            if (!accepted) return;
        end
    endtask

    // Offers a beat that must not be taken for the given number of cycles.
    // When keep is set it stays offered, and is withdrawn at the edge that
    // takes it, whatever the test is doing meanwhile.
    bit offer_taken = 1'b0;

    task automatic offer_refused(beat_t beat, int cycles, bit keep);
        #(DRIVE_DELAY_NS);
        drive_beat(beat);
        repeat (cycles) begin
            @(posedge clk_core);
            if (s_axis_tready) begin
                fail("beat taken while acquisition must be off");
                break;
            end
        end
        if (!keep) begin
            #(DRIVE_DELAY_NS);
            s_axis_tvalid = 1'b0;
            return;
        end
        offer_taken = 1'b0;
        fork
            begin
                forever begin
                    @(posedge clk_core);
                    if (s_axis_tready && s_axis_tvalid && rst_core_n) break;
                end
                offer_taken = 1'b1;
                #(DRIVE_DELAY_NS);
                s_axis_tvalid = 1'b0;
            end
        join_none
    endtask

    task automatic wait_offer_taken(int limit);
        int waited;
        waited = 0;
        while (!offer_taken) begin
            @(posedge clk_core);
            waited++;
            if (waited > limit) begin
                fail($sformatf("offered header not taken within %0d cycles", limit));
                finish_run();
            end
        end
        @(posedge clk_core);
    endtask

    // =======================================================================
    // Scan builders
    // =======================================================================
    function automatic void add_law(ref beat_t beats[$], input int samples, input bit noise_gaps);
        beats.push_back(make_beat(noise_word(), BEAT_LAW_START));
        for (int n = 1; n < samples; n++) begin
            beats.push_back(make_beat(noise_word(), BEAT_SAMPLE, 1'b0,
                                      (noise_gaps && random_chance(2)) ? random_range(1, 4) : 0));
        end
    endfunction

    function automatic void close_scan(ref beat_t beats[$]);
        beats[beats.size() - 1].last = 1'b1;
    endfunction

    task automatic send_scan(logic [15:0] position, int laws, int samples);
        beat_t beats[$];
        beats.push_back(header_beat(position));
        for (int g = 0; g < laws; g++) begin
            add_law(beats, samples, 1'b1);
        end
        close_scan(beats);
        send_beats(beats);
    endtask

    // =======================================================================
    // Turnaround bounds
    // =======================================================================
    localparam int TURNAROUND_LIMIT    = (vvp_config::MERGE_PIXELS == 8) ? 1100 : 2200;
    localparam int VIEW_CLEAR_CYCLES   = 512;
    localparam int WINDOW_CLEAR_CYCLES = 256;

    // ORIGIN moves aimed at the end of a sweep come this much sooner at 8
    // pixels a cycle, where the sweep takes 1,024 cycles against 2,048 at 4.
    localparam int SWEEP_SAVING = (vvp_config::MERGE_PIXELS == 8) ? 1024 : 0;

    typedef struct {
        bit     window;
        longint request;
    } clear_request_t;

    typedef struct {
        longint close;
        longint done;
    } scan_end_t;

    // Every taken view clear and ORIGIN write is kept with the cycle of its
    // byte 10, and every scan with the cycle of its tlast and the first
    // cycle in which s_axis_tready was high again, by which its sweep and
    // row update have ended.
    clear_request_t clear_requests[$];
    scan_end_t      scan_ends[$];
    longint         view_clear_cycle = -100000;

    // three clk_ring cycles in clk_core cycles, and one for the sampling of byte 10
    function automatic longint start_cycles();
        return longint'($ceil(3.0 * RING_PERIOD_NS / core_period_ns)) + 1;
    endfunction

    function automatic longint larger(longint a, longint b);
        return (a > b) ? a : b;
    endfunction

    // Older entries can no longer hold a turnaround.
    function automatic void note_clear(bit window, longint request);
        clear_request_t entry;
        entry.window  = window;
        entry.request = request;
        clear_requests.push_back(entry);
        if (!window) view_clear_cycle = request;
        while (clear_requests[0].request < request - 20000) void'(clear_requests.pop_front());
    endfunction

    function automatic void note_scan_end(longint close);
        scan_end_t entry;
        entry.close = close;
        entry.done  = -1;
        scan_ends.push_back(entry);
        while (scan_ends[0].done >= 0 && scan_ends[0].done < close - 20000) void'(scan_ends.pop_front());
    endfunction

    function automatic void forget_clears();
        clear_requests.delete();
        scan_ends.delete();
    endfunction

    // A clear starts within three clk_ring cycles of its byte 10, or once a
    // turnaround that was running then has ended. A view clear that waits
    // behind the sweep of the scan in hand holds only the next turnaround,
    // so that scan's own end is left out.
    function automatic longint latest_start(clear_request_t entry, longint close);
        longint start;
        start = entry.request + start_cycles();
        foreach (scan_ends[i]) begin
            if (scan_ends[i].close == close) continue;
            if (scan_ends[i].close > entry.request + start_cycles()) continue;
            if (scan_ends[i].done >= 0 && scan_ends[i].done < entry.request) continue;
            start = larger(start, (scan_ends[i].done >= 0) ? scan_ends[i].done : core_cycle);
        end
        return start;
    endfunction

    function automatic bit scan_end_near(longint from, longint to);
        foreach (scan_ends[i]) begin
            if (scan_ends[i].close >= from - start_cycles() && scan_ends[i].close <= to + start_cycles()) return 1'b1;
        end
        return 1'b0;
    endfunction

    // Cycles that clears may add to the turnaround of the scan whose tlast
    // was accepted at close. A view clear written up to three clk_ring
    // cycles after that may run ahead of the sweep and adds its latest end.
    // One written while an earlier one surely still runs or waits, with no
    // scan end near either write, is merged into it and adds nothing. A
    // window clear adds what may remain of it at the row update, which comes
    // no sooner than its own write or the tlast.
    function automatic longint clear_allowance(longint close);
        longint view_first;
        longint view_wait;
        longint window_wait;
        longint finish;
        view_first  = -1;
        view_wait   = 0;
        window_wait = 0;
        foreach (clear_requests[i]) begin
            if (clear_requests[i].window) begin
                finish      = latest_start(clear_requests[i], close) + WINDOW_CLEAR_CYCLES;
                window_wait = larger(window_wait, finish - larger(close, clear_requests[i].request));
            end else if (clear_requests[i].request <= close + start_cycles()) begin
                if (view_first >= 0 && clear_requests[i].request < view_first + VIEW_CLEAR_CYCLES
                    && !scan_end_near(view_first, clear_requests[i].request)) continue;
                view_first = clear_requests[i].request;
                finish     = latest_start(clear_requests[i], close) + VIEW_CLEAR_CYCLES;
                view_wait  = larger(view_wait, finish - close);
            end
        end
        return view_wait + window_wait;
    endfunction

    // =======================================================================
    // Beamformer stream monitor
    // =======================================================================
    bit             header_forbidden  = 1'b1;
    bit             stall_allowed     = 1'b0;
    bit             scan_open         = 1'b0;
    bit             tready_low_seen   = 1'b0;
    longint         scan_open_cycle   = -1;
    longint         scan_close_cycle  = -1;
    bit             turnaround_wait   = 1'b0;
    vvp_scan_result last_result       = null;
    vvp_scan_result last_result_alt   = null;
    longint         release_cycles    = 0;
    longint         stall_cycles      = 0;
    int             wait_run          = 0;
    int             longest_wait      = 0;
    longint         turnaround_worst  = 0;
    longint         turnaround_last   = 0;
    longint         turnaround_bound  = 0;
    int             turnarounds_timed = 0;
    int             scans_accepted    = 0;
    real            open_times[$];
    real            close_times[$];
    bit             memtest_window    = 1'b0;
    bit             memtest_tready    = 1'b0;

    function automatic bit model_accept(logic [63:0] data, logic [1:0] kind, bit last);
        bit ended;
        ended = model.accept_beat(data, kind, last);
        if (model_alt != null) void'(model_alt.accept_beat(data, kind, last));
        return ended;
    endfunction

    // The power-on reset is judged from the second clk_core edge of the run.
    // From random register values a reset synchronizer may start at 0, which
    // gives the simulator no falling edge, so the core flops clear only at
    // the first edge. The rest of m_axis is judged only in later resets,
    // since the packer's gated clock may not run at all in the power-on one,
    // and only where the reset was already low at the falling edge before.
    bit reset_pulsed       = 1'b0;
    bit core_reset_settled = 1'b0;

    always @(negedge clk_core) core_reset_settled = reset_pulsed && !rst_core_n;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            if (core_cycle > 0 && s_axis_tready) fail("s_axis_tready high in core reset");
            if (core_cycle > 0 && m_axis_tvalid) fail("m_axis_tvalid high in core reset");
            if (core_reset_settled && {m_axis_tdata, m_axis_tuser, m_axis_tlast} !== '0) begin
                fail($sformatf("m_axis tdata %h tuser %b tlast %b in core reset, expected 0",
                               m_axis_tdata, m_axis_tuser, m_axis_tlast));
            end
            release_cycles  = 0;
            scan_open       = 1'b0;
            turnaround_wait = 1'b0;
            last_result     = null;
            scan_close_cycle = -1;
            forget_clears();
        end else begin
            release_cycles++;
            if (release_cycles <= 512) begin
                if (s_axis_tready) fail($sformatf("s_axis_tready high %0d cycles after core reset", release_cycles));
                if (m_axis_tvalid) fail($sformatf("m_axis_tvalid high %0d cycles after core reset", release_cycles));
            end
            if (memtest_window && s_axis_tready && !memtest_tready) begin
                memtest_tready = 1'b1;
                fail("s_axis_tready high during the memory test");
            end

            if (trace_from >= 0 && core_cycle >= trace_from && core_cycle < trace_from + 40) begin
                note($sformatf("cycle %0d tvalid %b tready %b tuser %b tlast %b", core_cycle,
                               s_axis_tvalid, s_axis_tready, s_axis_tuser, s_axis_tlast));
            end

            // a stall inside a scan, reported once a scan so one fault leaves
            // room for others; tready may be low in cycles without a beat
            if (scan_open && s_axis_tvalid && !s_axis_tready && !stall_allowed && !tready_low_seen) begin
                tready_low_seen = 1'b1;
                fail($sformatf("s_axis_tready low for a beat inside a scan, %0d cycles after its header at cycle %0d",
                               core_cycle - scan_open_cycle, scan_open_cycle));
            end
            if (scan_open && s_axis_tvalid && !s_axis_tready && !stall_allowed) begin
                stall_cycles++;
            end
            wait_run = (scan_open && s_axis_tvalid && !s_axis_tready) ? wait_run + 1 : 0;
            if (wait_run > longest_wait) longest_wait = wait_run;

            if (turnaround_wait && s_axis_tready) begin
                turnaround_wait = 1'b0;
                if (scan_ends.size() != 0) scan_ends[$].done = core_cycle;
                if (last_result != null) last_result.next_header_cycle = core_cycle;
                if (last_result_alt != null) last_result_alt.next_header_cycle = core_cycle;
            end

            if (s_axis_tvalid && s_axis_tready) begin
                if (!scan_open && s_axis_tuser[1]) begin
                    if (header_forbidden) fail("scan header taken while acquisition is off");
                    if (scan_close_cycle >= 0 && offer_cycle <= scan_close_cycle + 1) begin
                        check_turnaround(core_cycle - scan_close_cycle);
                    end
                    scan_open       = 1'b1;
                    scan_open_cycle = core_cycle;
                    tready_low_seen = 1'b0;
                    open_times.push_back($realtime);
                    scans_accepted++;
                    if (verbose) note($sformatf("scan at position %0d opens", s_axis_tdata[15:0]));
                end
                if (model_accept(s_axis_tdata, s_axis_tuser, s_axis_tlast)) begin
                    scan_open        = 1'b0;
                    scan_close_cycle = core_cycle;
                    note_scan_end(core_cycle);
                    close_times.push_back($realtime);
                    last_result      = model.results[$];
                    last_result.tlast_cycle = core_cycle;
                    last_result_alt  = null;
                    if (model_alt != null) begin
                        last_result_alt = model_alt.results[$];
                        last_result_alt.tlast_cycle = core_cycle;
                    end
                    turnaround_wait  = 1'b1;
                    if (verbose) note($sformatf("scan %0d closes", last_result.scan_count));
                end
            end
        end
    end

    // The bound of a turnaround that no clear can hold follows from the
    // merge width, and clears may add their remaining time to it.
    function automatic void check_turnaround(longint cycles);
        longint allowance;
        allowance        = clear_allowance(scan_close_cycle);
        turnaround_last  = cycles;
        turnaround_bound = TURNAROUND_LIMIT + allowance;
        turnarounds_timed++;
        if (allowance == 0 && cycles > turnaround_worst) turnaround_worst = cycles;
        if (cycles <= turnaround_bound) return;
        if (allowance == 0) begin
            fail($sformatf("turnaround of %0d cycles, limit %0d", cycles, TURNAROUND_LIMIT));
        end else begin
            fail($sformatf("turnaround of %0d cycles, limit %0d with %0d cycles of clears ahead of it",
                           cycles, turnaround_bound, allowance));
        end
    endfunction

    // =======================================================================
    // Frame DMA sink
    // =======================================================================
    localparam int READY_ALWAYS = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_LOW    = 2;
    localparam int READY_HOLD   = 3;

    int             ready_mode        = READY_ALWAYS;
    int             ready_percent     = 50;

    logic [63:0]    packet_words[$];
    logic [1:0]     packet_kind       = '0;
    bit             packet_open       = 1'b0;
    longint         packet_start      = 0;
    bit             beat_pending      = 1'b0;
    longint         beat_start        = 0;
    bit             held_beat         = 1'b0;
    logic [63:0]    held_data         = '0;
    logic [1:0]     held_user         = '0;
    logic           held_last         = 1'b0;

    vvp_scan_result top_due           = null;
    longint         buffer_free_cycle = -1;
    int             dropped_count     = 0;
    int             scans_received    = 0;
    longint         last_dump_start   = -1;
    int             dumps_due         = 0;
    int             dump_next_row     = 128;
    int             dump_floor        = 0;
    int             dumps_done        = 0;
    int             dump_rows_seen    = 0;
    longint         sink_idle_cycles  = 0;

    // Ready pattern. The hold mode stops a dump packet after its third beat.
    always @(posedge clk_core) begin
        case (ready_mode)
            READY_ALWAYS: m_axis_tready <= 1'b1;
            READY_RANDOM: m_axis_tready <= random_chance(ready_percent);
            READY_HOLD: begin
                if (packet_open && packet_kind == PACKET_END && packet_words.size() >= 3
                    && dump_next_row >= 4) begin
                    ready_mode     = READY_LOW;
                    m_axis_tready <= 1'b0;
                end
            end
            default:      m_axis_tready <= 1'b0;
        endcase
    end

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            packet_open  = 1'b0;
            beat_pending = 1'b0;
            held_beat    = 1'b0;
            packet_words.delete();
        end else begin
            if (held_beat) begin
                if (!m_axis_tvalid) begin
                    fail("m_axis_tvalid fell before the beat was taken");
                end else if (m_axis_tdata !== held_data || m_axis_tuser !== held_user
                             || m_axis_tlast !== held_last) begin
                    fail("m_axis beat changed while waiting for m_axis_tready");
                end
            end
            if (m_axis_tvalid && !beat_pending) begin
                beat_pending = 1'b1;
                beat_start   = core_cycle;
            end
            if (m_axis_tvalid && m_axis_tready) begin
                beat_pending = 1'b0;
                sink_beat(m_axis_tdata, m_axis_tuser, m_axis_tlast);
            end
            held_beat = m_axis_tvalid && !m_axis_tready;
            held_data = m_axis_tdata;
            held_user = m_axis_tuser;
            held_last = m_axis_tlast;
            sink_idle_cycles = m_axis_tvalid ? 0 : sink_idle_cycles + 1;
        end
        if (!test_mode && scan_out !== 8'd0) fail("scan_out not 0 in functional mode");
    end

    function automatic void sink_beat(logic [63:0] data, logic [1:0] user, logic last);
        int length;
        if (!packet_open) begin
            packet_open  = 1'b1;
            packet_kind  = user;
            packet_start = beat_start;
            packet_words.delete();
            packet_words.push_back(data);
            if (user == 2'b11) fail("packet of type 2'b11");
            if (user == PACKET_END) last_dump_start = beat_start;
            if (last) begin
                fail("packet with a header beat only");
                packet_open = 1'b0;
            end
            return;
        end

        if (user !== packet_kind) fail("m_axis_tuser changed inside a packet");
        packet_words.push_back(data);
        length = (packet_kind == PACKET_SIDE) ? 17 : 9;
        if (last && packet_words.size() != length) begin
            fail($sformatf("tlast on beat %0d of a %0d-beat packet", packet_words.size(), length));
            packet_open = 1'b0;
        end else if (!last && packet_words.size() == length) begin
            fail($sformatf("no tlast on beat %0d of a packet of type %0d", length, packet_kind));
        end else if (last) begin
            packet_open = 1'b0;
            if (verbose) begin
                string text;
                text = "";
                foreach (packet_words[j]) text = {text, $sformatf(" %h", packet_words[j])};
                note($sformatf("packet type %0d%s", packet_kind, text));
            end
            case (packet_kind)
                PACKET_SIDE: check_side();
                PACKET_TOP:  check_top();
                PACKET_END:  check_end_row();
                default: ;
            endcase
        end
    endfunction

    // A dropped scan must have met an occupied output buffer.
    function automatic void scan_dropped(vvp_scan_result result);
        dropped_count++;
        if (buffer_free_cycle < result.tlast_cycle) begin
            fail($sformatf("rows of scan %0d dropped although the output buffer was free at cycle %0d (tlast %0d)",
                           result.scan_count, buffer_free_cycle, result.tlast_cycle));
        end
    endfunction

    function automatic bit scan_words_match(vvp_scan_result result, bit side);
        logic [63:0] word;
        if (packet_words[0] !== result.header_word()) return 1'b0;
        for (int j = 1; j < packet_words.size(); j++) begin
            word = side ? result.side_word(j - 1) : result.top_word(j - 1);
            if (packet_words[j] !== word) return 1'b0;
        end
        return 1'b1;
    endfunction

    function automatic void report_scan_mismatch(vvp_scan_result result, bit side);
        logic [63:0] word;
        string       what;
        what = side ? "side column" : "top row";
        if (packet_words[0] !== result.header_word()) begin
            fail($sformatf("%s header %h, expected %h", what, packet_words[0], result.header_word()));
        end
        for (int j = 1; j < packet_words.size(); j++) begin
            word = side ? result.side_word(j - 1) : result.top_word(j - 1);
            if (packet_words[j] !== word) begin
                fail($sformatf("%s of scan %0d beat %0d is %h, expected %h",
                               what, result.scan_count, j, packet_words[j], word));
            end
        end
    endfunction

    function automatic void check_side();
        logic [15:0]    count;
        int             found;
        vvp_scan_result result;
        bit             main_ok;
        bit             alt_ok;

        count = packet_words[0][31:16];
        if (top_due != null) fail("side column packet where a top row packet was due");
        found = -1;
        foreach (model.results[i]) begin
            if (found < 0 && model.results[i].scan_count == count) found = i;
        end
        if (found < 0) begin
            fail($sformatf("side column packet with unexpected scan count %0d", count));
            return;
        end
        for (int i = 0; i < found; i++) begin
            scan_dropped(model.results.pop_front());
            if (model_alt != null) void'(model_alt.results.pop_front());
        end
        result = model.results[0];

        if (result.next_header_cycle >= 0 && buffer_free_cycle > result.next_header_cycle + 2) begin
            fail($sformatf("rows of scan %0d sent although the output buffer was busy until cycle %0d",
                           count, buffer_free_cycle));
        end
        if (result.next_header_cycle >= 0 && last_dump_start > result.next_header_cycle + 16
            && last_dump_start < packet_start) begin
            fail($sformatf("end-view row started at cycle %0d ahead of the rows of scan %0d",
                           last_dump_start, count));
        end

        main_ok = scan_words_match(result, 1'b1);
        alt_ok  = (model_alt != null) && scan_words_match(model_alt.results[0], 1'b1);
        if (!main_ok && alt_ok) begin
            note("side column follows the alternative outcome");
            model     = model_alt;
            model_alt = null;
            result    = model.results[0];
        end else if (main_ok && model_alt != null && !alt_ok) begin
            model_alt = null;
        end else if (!main_ok) begin
            report_scan_mismatch(result, 1'b1);
        end
        top_due = result;
    endfunction

    function automatic void check_top();
        bit main_ok;
        bit alt_ok;
        if (top_due == null) begin
            fail("top row packet without its side column packet");
            return;
        end
        main_ok = scan_words_match(model.results[0], 1'b0);
        alt_ok  = (model_alt != null) && scan_words_match(model_alt.results[0], 1'b0);
        if (!main_ok && alt_ok) begin
            note("top row follows the alternative outcome");
            model     = model_alt;
            model_alt = null;
        end else if (main_ok && model_alt != null && !alt_ok) begin
            model_alt = null;
        end else if (!main_ok) begin
            report_scan_mismatch(model.results[0], 1'b0);
        end
        void'(model.results.pop_front());
        if (model_alt != null) void'(model_alt.results.pop_front());
        top_due           = null;
        buffer_free_cycle = core_cycle;
        scans_received++;
    endfunction

    function automatic void check_end_row();
        logic [63:0] header;
        logic [63:0] words[8];
        int          row;
        int          version;

        header = packet_words[0];
        row    = int'(header[15:0]);
        if (top_due != null) fail("end-view row packet where a top row packet was due");
        if (header[63:32] != 0 || header[15:0] > 127) begin
            fail($sformatf("end-view header %h has reserved bits set", header));
        end
        dump_rows_seen++;
        if (dump_next_row == 128) begin
            if (dumps_due == 0) begin
                fail($sformatf("end-view row %0d without a dump request", row));
                return;
            end
            dump_next_row = 0;
        end
        if (row != dump_next_row) begin
            fail($sformatf("end-view row %0d where row %0d was due", row, dump_next_row));
        end
        for (int w = 0; w < 8; w++) words[w] = packet_words[w + 1];
        version = model.find_version(dump_floor, header[31:16], row & 127, words);
        if (version < 0) begin
            fail($sformatf("end-view row %0d does not match the end view at scan count %0d",
                           row, header[31:16]));
        end else begin
            dump_floor = version;
        end
        dump_next_row = row + 1;
        if (dump_next_row >= 128) begin
            dump_next_row = 128;
            dumps_due--;
            dumps_done++;
        end
    endfunction

    // =======================================================================
    // Register ring
    // =======================================================================
    localparam int EXPECT_TAKEN     = 0;
    localparam int EXPECT_NOT_TAKEN = 1;
    localparam int EXPECT_EITHER    = 2;

    bit     ring_busy        = 1'b0;
    bit     enables_headers  = 1'b0;
    int     ring_gap         = 1;
    bit     core_ready_known = 1'b0;

    // times of bytes 1 and 10 of the last frame, and byte 10 of the last
    // taken write
    longint byte1_core       = 0;
    longint byte10_core      = 0;
    longint byte10_ring      = 0;
    real    byte10_ns        = 0.0;
    longint last_taken_ring  = -100;

    // Bytes are driven on the falling edge, so each is sampled by the next
    // rising edge, and the node output for byte i is read at the edge that
    // samples byte i + 1.
    task automatic ring_send(logic [7:0] frame[$], output logic [7:0] returned[$],
                             output bit returned_valid[$]);
        while (ring_busy) @(negedge clk_ring);
        ring_busy = 1'b1;
        returned.delete();
        returned_valid.delete();
        @(negedge clk_ring);
        foreach (frame[i]) begin
            ring_in_valid = 1'b1;
            ring_in_data  = frame[i];
            @(posedge clk_ring);
            if (i == 1) byte1_core = core_cycle;
            if (i == 10) begin
                byte10_core = core_cycle;
                byte10_ring = ring_cycle;
                byte10_ns   = $realtime;
            end
            if (i == 10 && enables_headers) header_forbidden = 1'b0;
            if (i > 0) begin
                returned.push_back(ring_out_data);
                returned_valid.push_back(ring_out_valid);
            end
            @(negedge clk_ring);
        end
        ring_in_valid = 1'b0;
        ring_in_data  = 8'(random_word());
        @(posedge clk_ring);
        returned.push_back(ring_out_data);
        returned_valid.push_back(ring_out_valid);
        repeat (ring_gap - 1) @(posedge clk_ring);
        ring_busy = 1'b0;
    endtask

    function automatic void frame_for(ref logic [7:0] frame[$], input logic [7:0] address,
                                      logic [7:0] control, logic [63:0] data);
        frame.delete();
        frame.push_back(address);
        frame.push_back(control);
        for (int b = 0; b < 8; b++) frame.push_back(data[8*b +: 8]);
        frame.push_back(8'h00);
    endfunction

    // The outcome is 1 when taken, 0 when not taken and -1 when a ring reset
    // cut the response.
    task automatic ring_write(bit law, logic [5:0] address, logic [63:0] data,
                              int expectation, output int outcome);
        logic [7:0] frame[$];
        logic [7:0] returned[$];
        bit         returned_valid[$];

        frame_for(frame, NODE_ADDRESS, {1'b1, law, address}, data);
        ring_send(frame, returned, returned_valid);
        if (!returned_valid[10]) begin
            outcome = -1;
        end else if (returned[10] == 8'h01) begin
            outcome = 1;
        end else if (returned[10] == 8'h02) begin
            outcome = 0;
        end else begin
            fail($sformatf("write response byte %h", returned[10]));
            outcome = 0;
        end
        if (expectation == EXPECT_TAKEN && outcome != 1) begin
            fail($sformatf("write to %s %0d not taken (response %h)", law ? "law" : "register",
                           address, returned[10]));
        end
        if (expectation == EXPECT_NOT_TAKEN && outcome != 0) begin
            fail($sformatf("write to %s %0d taken while it must not be (response %h)",
                           law ? "law" : "register", address, returned[10]));
        end

        if (enables_headers && outcome != 1) header_forbidden = 1'b1;
        enables_headers = 1'b0;
        if (outcome == 1) begin
            last_taken_ring = byte10_ring;
            apply_write(law, address, data);
        end else if (outcome == 0) begin
            model.not_taken++;
            if (model_alt != null) model_alt.not_taken++;
        end
    endtask

    function automatic void apply_write(bit law, logic [5:0] address, logic [63:0] data);
        if (law) begin
            model.write_law(address, data);
            if (model_alt != null) model_alt.write_law(address, data);
            return;
        end
        model.write_register(address, data);
        if (model_alt != null) model_alt.write_register(address, data);
        if (address == REG_COMMAND && data[0]) note_clear(1'b0, byte10_core);
        if (address == REG_ORIGIN) note_clear(1'b1, byte10_core);
        // Rows of a new dump can be no older than the end view at its
        // request, unless a turnaround may still be ahead of the sweep.
        if (address == REG_COMMAND && data[1] && dumps_due == 0) begin
            dumps_due = 1;
            if (!turnaround_wait) dump_floor = model.version_base + model.versions.size() - 1;
        end
    endfunction

    // Valid falls when a ring reset cut the frame.
    task automatic ring_read(bit law, logic [5:0] address, output logic [63:0] data,
                             output bit valid);
        logic [7:0] frame[$];
        logic [7:0] returned[$];
        bit         returned_valid[$];

        frame_for(frame, NODE_ADDRESS, {1'b0, law, address}, {random_word(), random_word()});
        ring_send(frame, returned, returned_valid);
        valid = 1'b1;
        foreach (returned_valid[i]) valid &= returned_valid[i];
        for (int b = 0; b < 8; b++) data[8*b +: 8] = returned[b + 2];
        if (valid && returned[10] != 8'h01) fail($sformatf("read response byte %h", returned[10]));
    endtask

    task automatic write_taken(logic [5:0] address, logic [63:0] data);
        int outcome;
        ring_write(1'b0, address, data, EXPECT_TAKEN, outcome);
    endtask

    task automatic check_register(logic [5:0] address, logic [63:0] expected);
        logic [63:0] data;
        bit          valid;
        ring_read(1'b0, address, data, valid);
        if (!valid) fail($sformatf("read of register %0d cut", address));
        else if (data !== expected) begin
            fail($sformatf("register %0d reads %h, expected %h", address, data, expected));
        end
    endtask

    task automatic read_status(output logic [63:0] status);
        bit valid;
        ring_read(1'b0, REG_STATUS, status, valid);
        if (!valid) fail("STATUS read cut");
        if (status[63:55] != 0) fail($sformatf("STATUS %h has reserved bits set", status));
        if (status[38] && status[32]) fail($sformatf("STATUS %h shows the memory test running in a ready core", status));
    endtask

    task automatic wait_ring(int cycles);
        repeat (cycles) @(posedge clk_ring);
    endtask

    task automatic wait_core(int cycles);
        repeat (cycles) @(posedge clk_core);
    endtask

    // =======================================================================
    // Ring monitor
    // =======================================================================
    int          ring_edges_out   = 0;
    bit          frame_handled    = 1'b0;
    bit          frame_ours       = 1'b0;
    bit          frame_read       = 1'b0;
    int          frame_position   = 0;
    bit          in_valid_before  = 1'b0;
    bit          expect_out_valid = 1'b0;
    bit          expect_pass      = 1'b0;
    logic [7:0]  expect_out_data  = '0;
    int          frames_handled   = 0;
    int          frames_dropped   = 0;

    // A ring reset that falls on a clk_ring edge clears ring_out_valid in
    // that same instant, so the output is judged in reset only where the
    // reset was already low at the falling edge before.
    bit ring_reset_settled = 1'b0;
    always @(negedge clk_ring) ring_reset_settled = !rst_ring_n;

    always @(posedge clk_ring) begin
        if (!rst_ring_n) begin
            if (ring_reset_settled && ring_out_valid) fail("ring_out_valid high in ring reset");
            ring_edges_out = 0;
            frame_handled  = 1'b0;
            expect_out_valid = 1'b0;
        end else begin
            if (ring_edges_out < 1000) ring_edges_out++;
            if (ring_out_valid !== expect_out_valid) begin
                fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, expect_out_valid));
            end else if (expect_out_valid && expect_pass && ring_out_data !== expect_out_data) begin
                fail($sformatf("ring byte %0d passed as %h, expected %h", frame_position,
                               ring_out_data, expect_out_data));
            end
        end

        if (ring_in_valid) begin
            if (!in_valid_before) begin
                frame_position = 0;
                frame_handled  = rst_ring_n && ring_edges_out >= 3;
                frame_ours     = ring_in_data == NODE_ADDRESS;
                frame_read     = 1'b0;
                if (frame_handled) frames_handled++;
                else frames_dropped++;
            end else begin
                frame_position++;
            end
            if (frame_position == 1) frame_read = !ring_in_data[7];
        end
        if (!rst_ring_n) frame_handled = 1'b0;

        expect_out_valid = ring_in_valid && frame_handled;
        expect_out_data  = ring_in_data;
        expect_pass      = !(frame_ours && (frame_position == 10
                                            || (frame_read && frame_position >= 2 && frame_position <= 9)));
        in_valid_before  = ring_in_valid;
    end

    // =======================================================================
    // Bring-up and bookkeeping
    // =======================================================================
    logic [63:0] law_set[LAWS];

    function automatic void sink_core_reset();
        top_due           = null;
        buffer_free_cycle = -1;
        dropped_count     = 0;
        last_dump_start   = -1;
        dumps_due         = 0;
        dump_next_row     = 128;
        dump_floor        = model.version_base;
        scan_close_cycle  = -1;
        last_result       = null;
        last_result_alt   = null;
    endfunction

    // Asserts rst_core_n now and releases it after length_ns.
    task automatic pulse_core_reset(real length_ns);
        rst_core_n   = 1'b0;
        reset_pulsed = 1'b1;
        model.core_reset();
        model_alt        = null;
        header_forbidden = 1'b1;
        core_ready_known = 1'b0;
        sink_core_reset();
        #(length_ns);
        rst_core_n = 1'b1;
    endtask

    task automatic pulse_ring_reset(real length_ns);
        rst_ring_n = 1'b0;
        #(length_ns);
        rst_ring_n = 1'b1;
        model.ring_reset();
        if (model_alt != null) model_alt.ring_reset();
        wait_ring(3);
    endtask

    // Both resets are held for their minimum length, so that a run from
    // random register values tests that length as well.
    task automatic power_on();
        #1;
        rst_core_n = 1'b0;
        rst_ring_n = 1'b0;
        model.core_reset();
        model.ring_reset();
        #(160.0);
        rst_core_n = 1'b1;
        rst_ring_n = 1'b1;
        wait_ring(3);
    endtask

    // Polls STATUS until the core reports ready, then checks its fields.
    task automatic wait_core_ready();
        logic [63:0] status;
        longint      start;
        start = ring_cycle;
        forever begin
            read_status(status);
            if (status[32]) break;
            if (ring_cycle - start > 2000) begin
                fail("core not ready 2000 ring cycles after reset");
                finish_run();
            end
        end
        if (release_cycles < 512) fail($sformatf("core ready %0d cycles after reset", release_cycles));
        core_ready_known = 1'b1;
        wait_ring(4);
        check_status_quiet();
    endtask

    function automatic logic [63:0] quiet_status();
        return model.quiet_status(16'(dropped_count));
    endfunction

    task automatic check_status_quiet();
        logic [63:0] status;
        read_status(status);
        if (status !== quiet_status()) begin
            fail($sformatf("STATUS %h, expected %h", status, quiet_status()));
        end
    endtask

    // The header check opens at byte 10 of the write that completes the
    // conditions for acquisition, before the core can act on it.
    task automatic load_laws();
        int outcome;
        for (int e = 0; e < LAWS; e++) begin
            do begin
                enables_headers = model.shadow_run && e == LAWS - 1;
                ring_write(1'b1, 6'(e), law_set[e],
                           core_ready_known ? EXPECT_TAKEN : EXPECT_EITHER, outcome);
            end while (outcome != 1);
        end
    endtask

    task automatic set_run(bit run);
        int outcome;
        enables_headers = run && model.law_valid();
        ring_write(1'b0, REG_CONTROL, {63'd0, run}, EXPECT_TAKEN, outcome);
        if (!run) begin
            wait_ring(16);
            header_forbidden = 1'b1;
        end
    endtask

    task automatic set_register(logic [5:0] address, logic [63:0] data);
        write_taken(address, data);
        wait_ring(16);
    endtask

    task automatic bring_up();
        wait_core_ready();
        load_laws();
        set_run(1'b1);
        wait_ring(4);
    endtask

    // Waits until every scan has left, then takes the rest as dropped.
    task automatic settle_outputs();
        longint start;
        start      = core_cycle;
        ready_mode = READY_ALWAYS;
        while (scan_open || core_cycle - scan_close_cycle < 3000 || sink_idle_cycles < 64
               || dumps_due != 0 || packet_open) begin
            @(posedge clk_core);
            if (core_cycle - start > 200000) begin
                fail("outputs did not settle");
                finish_run();
            end
        end
        while (model.results.size() != 0) begin
            scan_dropped(model.results.pop_front());
            if (model_alt != null) void'(model_alt.results.pop_front());
        end
        if (top_due != null) fail("top row packet never sent");
    endtask

    // =======================================================================
    // Law tables
    // =======================================================================
    function automatic logic [63:0] law_word(int index_start, int depth_start,
                                             int index_step, int depth_step);
        return {16'(depth_step), 16'(index_step), 16'(depth_start), 16'(index_start)};
    endfunction

    // Sectorial scan from one probe position, laws steered across the sector.
    function automatic void sector_laws();
        int steer;
        for (int e = 0; e < LAWS; e++) begin
            steer = e - 32;
            law_set[e] = law_word(((16 + e / 2) << 10) + random_range(0, 1023),
                                  random_range(0, 300),
                                  steer * 8 + random_range(-16, 16),
                                  300 - (steer < 0 ? -steer : steer) * 2 + random_range(-20, 20));
        end
    endfunction

    function automatic void random_laws();
        for (int e = 0; e < LAWS; e++) begin
            law_set[e] = law_word(random_range(0, 65535), random_range(0, 40000),
                                  random_range(-2048, 2048), random_range(-200, 600));
        end
    endfunction

    // =======================================================================
    // Status reads during activity
    // =======================================================================
    // Only the flag byte is judged, since the counters may change while
    // the frame passes. The read waits out the lag of the STATUS copy and
    // of a transfer that started the operation.
    task automatic check_status_flags(logic [5:0] mask, logic [5:0] expected, string when);
        wait_ring(16);
        check_status_flags_now(mask, expected, when);
    endtask

    task automatic check_status_flags_now(logic [5:0] mask, logic [5:0] expected, string when);
        logic [63:0] status;
        read_status(status);
        if ((status[37:32] & mask) !== (expected & mask)) begin
            fail($sformatf("STATUS flags %b %s, expected %b under mask %b",
                           status[37:32], when, expected, mask));
        end
    endtask

    // =======================================================================
    // Memory test
    // =======================================================================
    localparam logic [7:0] MEMTEST_START = 8'h01;

    // ready again at most this long after the March elements, which covers
    // the ending reset, the clear, the replay and the lag of STATUS
    localparam int MEMTEST_END_CYCLES = 512 + 2500;

    function automatic string macro_name(int macro);
        string parity;
        parity = (macro % 2 == 1) ? "odd" : "even";
        if (macro < 8) return $sformatf("lane %0d slab, %s words", macro / 2, parity);
        if (macro < 10) return $sformatf("end view, %s words", parity);
        if (macro < 14) return $sformatf("top view macro %0d", macro - 10);
        return "law table";
    endfunction

    function automatic logic [7:0] memtest_setting(bit invert, int macro);
        return {4'(macro), 2'b00, invert, 1'b1};
    endfunction

    // Waits until a frame started now has its byte 10 at least 16 clk_ring
    // cycles after byte 10 of the last taken write.
    task automatic wait_start_gap();
        while (ring_cycle + 11 < last_taken_ring + 17) @(posedge clk_ring);
    endtask

    task automatic refused_start(string when);
        int outcome;
        wait_start_gap();
        ring_write(1'b0, REG_MEMTEST, 64'(memtest_setting(random_chance(50), random_range(0, 15))),
                   EXPECT_NOT_TAKEN, outcome);
        if (outcome == 1) fail($sformatf("memory test start taken %s", when));
    endtask

    // Writes of every kind while the test runs, all refused.
    task automatic refused_during_test(int kind);
        int outcome;
        case (kind % 8)
            0: ring_write(1'b0, REG_WALL, 64'(random_range(0, 126)), EXPECT_NOT_TAKEN, outcome);
            1: ring_write(1'b1, 6'(random_range(0, 63)), {random_word(), random_word()}, EXPECT_NOT_TAKEN, outcome);
            2: ring_write(1'b0, REG_CONTROL, 64'd1, EXPECT_NOT_TAKEN, outcome);
            3: ring_write(1'b0, REG_COMMAND, 64'd2, EXPECT_NOT_TAKEN, outcome);
            4: ring_write(1'b0, REG_ORIGIN, 64'(random_range(1, 65535)), EXPECT_NOT_TAKEN, outcome);
            5: ring_write(1'b0, REG_MEMTEST, 64'(memtest_setting(1'b1, 5)), EXPECT_NOT_TAKEN, outcome);
            6: ring_write(1'b0, REG_COMMAND, 64'd1, EXPECT_NOT_TAKEN, outcome);
            default: ring_write(1'b0, REG_MEMTEST, 64'd0, EXPECT_NOT_TAKEN, outcome);
        endcase
    endtask

    function automatic void check_memtest_result(logic [63:0] status);
        logic [14:0] fails;
        fails = status[54:40];
        if (!status[39]) fail($sformatf("STATUS %h does not show the memory test done", status));
        for (int m = 0; m < MACROS; m++) begin
            if (fails[m] && !model.memtest_fail[m]) begin
                fail($sformatf("memory test: macro %0d (%s) failed", m, macro_name(m)));
            end else if (!fails[m] && model.memtest_fail[m]) begin
                fail($sformatf("memory test: macro %0d (%s) passed with its expected data inverted",
                               m, macro_name(m)));
            end
        end
    endfunction

    // Starts a test that must be taken, with run clear and the core idle,
    // and polls STATUS until the core is ready again. The copy may show the
    // state before the start, then shows the test running, with fail bits
    // that are not yet valid, then reads 0 or not ready while the ending
    // reset, clear and replay run. With
    // with_writes set, a refused write of every kind goes between the polls
    // while the test surely runs.
    task automatic run_memtest(logic [7:0] setting, bit with_writes, output real from_ns);
        int          outcome;
        int          phase;
        int          writes;
        longint      start_core;
        longint      ready_cycles;
        logic [63:0] previous;
        logic [63:0] status;

        from_ns = 0.0;
        read_status(previous);
        if (previous !== quiet_status()) fail($sformatf("STATUS %h before the memory test start, expected %h",
                                                      previous, quiet_status()));
        wait_start_gap();
        ring_write(1'b0, REG_MEMTEST, 64'(setting), EXPECT_TAKEN, outcome);
        if (outcome != 1) return;
        start_core     = byte10_core;
        from_ns        = byte10_ns;
        memtest_window = 1'b1;

        phase  = 0;
        writes = 0;
        forever begin
            if (with_writes && core_cycle + 120 < start_core + MARCH_CYCLES) begin
                refused_during_test(writes);
                writes++;
            end
            read_status(status);
            if (byte1_core - start_core > MARCH_CYCLES + MEMTEST_END_CYCLES) begin
                fail($sformatf("core not ready %0d cycles after the memory test start", byte1_core - start_core));
                finish_run();
            end
            if (phase == 0 && status === previous) continue;
            if (status[32]) break;
            if (status[38] && status[37:34] == 0 && !status[39] && status[31:0] == previous[31:0]) begin
                if (phase == 2) fail($sformatf("STATUS %h shows the memory test running again", status));
                phase = 1;
            end else if (!status[38] && phase >= 1) begin
                phase = 2;
            end else begin
                fail($sformatf("STATUS %h %0d cycles into the memory test", status, byte1_core - start_core));
            end
        end

        ready_cycles = byte1_core - start_core;
        if (phase == 0) begin
            fail($sformatf("STATUS %h %0d cycles after the memory test start, which never showed it running",
                           status, ready_cycles));
        end
        if (ready_cycles < MARCH_CYCLES + 20 + 512) begin
            fail($sformatf("core ready %0d cycles after the memory test start, before its elements and clear",
                           ready_cycles));
        end
        memtest_window = 1'b0;
        if (verbose) note($sformatf("memory test %h ready after %0d cycles, %0d refused writes", setting,
                                    ready_cycles, writes));

        // the ending reset, without the packer
        model.memtest_end();
        if (model_alt != null) model_alt.memtest_end();
        dropped_count    = 0;
        dump_floor       = model.version_base;
        scan_close_cycle = -1;
        last_result      = null;
        last_result_alt  = null;
        turnaround_wait  = 1'b0;
        forget_clears();

        check_memtest_result(status);
        wait_ring(4);
        check_status_quiet();
        check_register(REG_CONTROL, 64'd0);
        check_register(REG_WALL, model.read_register(REG_WALL));
        check_register(REG_ORIGIN, model.read_register(REG_ORIGIN));
        check_register(REG_NOT_TAKEN, {48'd0, model.not_taken});
    endtask

    // The diagnostic bit on good macros, so that the macro fails from the
    // first read of the test.
    //
    // A compare whose any-bit path for expected zeros is stuck cannot be seen
    // on good macros. The inverted expectation fails the macro through the
    // all-bit path for expected ones in the same reads, and the fail bit is
    // the only result.
    task automatic memtest_diagnostic(int macro);
        real from_ns;
        run_memtest(memtest_setting(1'b1, macro), 1'b0, from_ns);
    endtask

    // =======================================================================
    // Memory test cases
    // =======================================================================
    // Scan after a test. The rows of a scan wait in the packer behind a
    // stalled DMA through the whole test and its ending reset, and must still
    // be sent. The test leaves the law table invalid
    // and run clear, so a header offered from the start on waits through the
    // law reload until run is set. The next scan lands in a top-view slot of
    // the window, and its packets and the end view must show no March data.
    task automatic memtest_scan_after();
        beat_t beats[$];
        real   from_ns;
        int    received;
        int    dumps;

        ready_mode = READY_LOW;
        @(posedge clk_core);
        send_scan(16'd300, 8, 40);
        wait_core(2600);
        received = scans_received;
        set_run(1'b0);
        fork
            run_memtest(MEMTEST_START, 1'b1, from_ns);
            begin
                wait (memtest_window);
                offer_refused(header_beat(16'd130), 2000, 1'b1);
            end
        join
        ready_mode = READY_ALWAYS;
        wait_core(200);
        if (scans_received != received + 1) fail("rows held in the packer across the memory test not sent");
        $display("FIGURE memtest_from_ns %0d", longint'(from_ns));
        $display("FIGURE memtest_to_ns %0d", longint'(from_ns + MARCH_CYCLES * core_period_ns));

        load_laws();
        wait_ring(16);
        check_status_quiet();
        set_run(1'b1);
        wait_offer_taken(2000);
        for (int g = 0; g < GROUPS; g++) add_law(beats, 40, 1'b0);
        close_scan(beats);
        send_beats(beats);
        settle_outputs();
        dumps = dumps_done;
        request_dump();
        wait_dumps_done(dumps + 1);
        settle_outputs();
        check_status_quiet();
    endtask

    // Starts that must be refused, each 16 or more clk_ring cycles after
    // the write before it: with run set, and with run clear inside a scan,
    // in its turnaround, in a dump held by the DMA and in a view clear. A
    // start with bit 0 clear is taken and starts nothing.
    task automatic memtest_refusals();
        int outcome;
        int dumps;

        refused_start("with run set");
        fork
            begin
                @(posedge clk_core);
                send_scan(16'd8, 16, 100);
            end
            begin
                wait (scan_open);
                wait_core(100);
                set_run(1'b0);
                refused_start("during a scan");
                if (!scan_open) fail("scan ended before the start inside it, so its refusal went unchecked");
                wait (!scan_open);
                wait_ring(40);
                refused_start("in a turnaround");
                if (byte10_core - scan_close_cycle > 1500) begin
                    fail("start came late in the turnaround, so its refusal went unchecked");
                end
            end
        join
        settle_outputs();

        dumps      = dumps_done;
        ready_mode = READY_LOW;
        request_dump();
        wait_ring(40);
        refused_start("during a dump");
        ready_mode = READY_ALWAYS;
        wait_dumps_done(dumps + 1);
        settle_outputs();

        write_taken(REG_COMMAND, 64'd1);
        refused_start("during a view clear");
        if (byte10_core - view_clear_cycle > 400) begin
            fail("start came late in the view clear, so its refusal went unchecked");
        end
        wait_core(600);

        wait_start_gap();
        ring_write(1'b0, REG_MEMTEST, 64'hF2, EXPECT_TAKEN, outcome);
        wait_ring(16);
        check_status_quiet();
        check_register(REG_NOT_TAKEN, {48'd0, model.not_taken});
    endtask

    // A core reset ends a running test, with no result, and the power-up
    // clear leaves no March data for the next scan.
    //
    // A first stage of the packer and memory test reset synchronizer that is
    // stuck at 1 cannot be seen. It releases both one clk_core edge early,
    // while the packer holds no rows and no start can arrive before the
    // core is ready. Nor can a bus hold that drops early, since the hold only
    // keeps functional macro enables low, which an idle core already does.
    task automatic memtest_reset_during();
        int          outcome;
        logic [63:0] status;

        set_run(1'b0);
        wait_start_gap();
        ring_write(1'b0, REG_MEMTEST, 64'(memtest_setting(1'b1, random_range(0, 14))), EXPECT_TAKEN, outcome);
        memtest_window = 1'b1;
        wait_core(random_range(200, MARCH_CYCLES - 1000));
        read_status(status);
        if (!status[38]) fail($sformatf("STATUS %h does not show the memory test running", status));
        @(posedge clk_core);
        #(1.0);
        memtest_window = 1'b0;
        pulse_core_reset(160.0);
        wait_core_ready();
        wait_core(MARCH_CYCLES);
        check_status_quiet();
        bring_up();
        probe_scan(16'd903);
        settle_outputs();
        check_status_quiet();
    endtask

    // =======================================================================
    // Test: workload
    // =======================================================================
    // A sweep address of slab macro 1 that loads in every cycle without a
    // read of that macro, instead of with one, cannot be seen. It holds the
    // same word through the macro's read and clear, and in other cycles the
    // macro is idle.
    //
    // A sweep that starts without waiting for idle lanes cannot be seen
    // either. The drain count already holds it until each lane has only its
    // last slab write left, and sweep mode takes the slabs in the cycle
    // after that write, so the turnaround is one cycle shorter and nothing
    // else changes.
    task automatic test_workload();
        int  scans;
        real         acquire_from;
        real         acquire_to;
        real         turnaround_from;
        real         turnaround_to;
        logic [15:0] positions[8] = '{16'd1200, 16'd1201, 16'd1202, 16'd1203,
                                      16'd1202, 16'd1201, 16'd1202, 16'd1203};

        sector_laws();
        bring_up();
        set_register(REG_ORIGIN, 64'd1100);
        scans = 8;

        @(posedge clk_core);
        repeat (random_range(0, 3)) @(posedge clk_core);
        for (int s = 0; s < scans; s++) begin
            send_scan(positions[s], 16, 128);
        end
        settle_outputs();
        check_status_quiet();

        // the fourth scan and its turnaround stand for the power windows
        acquire_from    = open_times[3];
        acquire_to      = close_times[3];
        turnaround_from = close_times[3];
        turnaround_to   = open_times[4];

        if (scans_received != scans) fail($sformatf("%0d scans received of %0d", scans_received, scans));
        if (stall_cycles != 0) fail($sformatf("%0d acquisition stall cycles", stall_cycles));
        $display("FIGURE turnaround_cycles %0d", turnaround_worst);
        $display("FIGURE merge_pixels %0d", vvp_config::MERGE_PIXELS);
        $display("FIGURE acquire_stall_cycles %0d", stall_cycles);
        $display("FIGURE acquire_from_ns %0d", longint'(acquire_from));
        $display("FIGURE acquire_to_ns %0d", longint'(acquire_to));
        $display("FIGURE turnaround_from_ns %0d", longint'(turnaround_from));
        $display("FIGURE turnaround_to_ns %0d", longint'(turnaround_to));
    endtask

    // =======================================================================
    // Test: rasterization
    // =======================================================================
    // One law per lane with the given amplitudes. A lane whose list runs
    // out carries amplitude 0.
    task automatic directed_scan(logic [15:0] position, int samples,
                                 ref logic [7:0] amplitudes[LANES][$]);
        beat_t beats[$];
        logic [7:0] a[LANES];
        beats.push_back(header_beat(position));
        for (int n = 0; n < samples; n++) begin
            for (int l = 0; l < LANES; l++) begin
                a[l] = (n < amplitudes[l].size()) ? amplitudes[l][n] : 8'd0;
            end
            beats.push_back(make_beat(sample_word(a[0], a[1], a[2], a[3]),
                                      n == 0 ? BEAT_LAW_START : BEAT_SAMPLE));
        end
        close_scan(beats);
        send_beats(beats);
    endtask

    task automatic write_law_now(int index, logic [63:0] data);
        int outcome;
        ring_write(1'b1, 6'(index), data, EXPECT_TAKEN, outcome);
    endtask

    function automatic void fill_amplitudes(ref logic [7:0] amplitudes[LANES][$], input int samples);
        for (int l = 0; l < LANES; l++) begin
            amplitudes[l].delete();
            for (int n = 0; n < samples; n++) amplitudes[l].push_back(8'(random_range(1, 255)));
        end
    endfunction

    // Laws of exactly three beats at full rate, while entries are written
    // again with their own values. Each write restages the current group, so
    // a law start may wait, but no lane may start on the previous group.
    // Lane l of group g lights column 16l + g, and amplitudes rise with g, so
    // a lane left on group g - 1 raises that group's pixels.
    //
    // A law write that lands a few cycles late in the core cannot be seen
    // here, because every write repeats the entry's value. The window test
    // races new entries against the law start that takes them.
    task automatic law_write_scan(logic [15:0] position, int rounds);
        beat_t      beats[$];
        logic [7:0] a[LANES];
        bit         sent;
        int         writes;
        int         entry;

        for (int g = 0; g < GROUPS; g++) begin
            for (int l = 0; l < LANES; l++) begin
                law_set[4*g + l] = law_word(((16*l + g) << 10) + 512, (8 + 6*g) * 128 + 64, 0, 128);
                write_law_now(4*g + l, law_set[4*g + l]);
            end
        end
        wait_ring(8);

        beats.push_back(header_beat(position));
        for (int law = 0; law < GROUPS * rounds; law++) begin
            for (int n = 0; n < 3; n++) begin
                for (int l = 0; l < LANES; l++) a[l] = 8'(40 + 12 * (law % GROUPS) + 3*n + l);
                beats.push_back(make_beat(sample_word(a[0], a[1], a[2], a[3]),
                                          n == 0 ? BEAT_LAW_START : BEAT_SAMPLE));
            end
        end
        close_scan(beats);

        stall_allowed = 1'b1;
        longest_wait  = 0;
        sent          = 1'b0;
        writes        = 0;
        @(posedge clk_core);
        fork
            begin
                send_beats(beats);
                sent = 1'b1;
            end
            begin
                wait (scan_open);
                while (!sent) begin
                    entry = random_range(0, LAWS - 1);
                    write_law_now(entry, law_set[entry]);
                    writes++;
                end
            end
        join
        stall_allowed = 1'b0;

        // a six-cycle hold of the law start, behind the two-beat buffer
        if (longest_wait > LAW_WRITE_WAIT) begin
            fail($sformatf("beat waited %0d cycles behind a law write, limit %0d", longest_wait, LAW_WRITE_WAIT));
        end
        note($sformatf("%0d law writes inside scan %0d, longest wait %0d cycles", writes, position, longest_wait));
    endtask

    // Several lane faults leave every output unchanged, so no test aims at
    // them. A merge amplitude flop whose output is inverted also inverts its
    // hold path, and the one lane clock edge between load and use turns the
    // bit back. A read of the other slab macro as well is never used, because
    // the next read of that macro replaces its read register first. A slab
    // read register that loads in every cycle holds the same word, since the
    // macro output changes only on a read. A busy flag that leaves out any
    // stage but the write changes nothing, because the sweep can start six
    // cycles after the last beat leaves the input buffer at the earliest,
    // when the sample of that beat is already in the write stage.
    //
    // Reads of slab macro 0 in every cycle outside the sweep are never used
    // either. Each merge takes the word two cycles after its own read, an
    // extra read lands before that read or after that use, and a read beside a
    // write only passes the written word through. Samples reach a lane at most
    // every second cycle and the step registers change only when one is taken,
    // so a fold row, column or amplitude that loads in the cycle after the
    // step, or in every cycle but the step, and a write macro flag that loads
    // in every cycle but the merge, still hold the right value wherever they
    // are read.
    // A forward that ignores sweep mode changes nothing, since the sweep
    // starts only when every lane is idle and no sample arrives until it ends.
    // Nor does a merge clock that never stops, because every merge register
    // loads only under an enable that is high while the clock gate is open. A
    // side row maximum that loads in every cycle changes nothing, since the
    // sweep steps it in one unbroken run whose first step starts a row, so a
    // value taken between sweeps is never read.
    //
    // A law active flag whose output is inverted, its own hold path
    // included, toggles in every cycle in which it holds. It leaves reset in
    // step with the slot phase and is set or cleared only on the issue phase,
    // so it still reads right in every cycle in which a sample is issued.
    task automatic test_raster();
        logic [7:0] amplitudes[LANES][$];
        beat_t      beats[$];
        int         walls[4] = '{127, 0, 63, 100};

        random_laws();
        bring_up();
        @(posedge clk_core);

        // fold through both skips and beyond, at several wall depths
        foreach (walls[w]) begin
            set_register(REG_WALL, 64'(walls[w]));
            write_law_now(0, law_word(5 << 10, 0, 0, 128));
            write_law_now(1, law_word((20 << 10) + 512, 64, 1024 / 8, 200));
            write_law_now(2, law_word(63 << 10, 127 * 128, 0, 64));
            write_law_now(3, law_word(40 << 10, 3 * 128 * 128 - 300, -30, 7));
            wait_ring(8);
            fill_amplitudes(amplitudes, 420);
            @(posedge clk_core);
            directed_scan(16'd10 + 16'(w), 420, amplitudes);
        end
        set_register(REG_WALL, 64'd127);

        // columns 0 and 63, out of range, and 24-bit wrap of both sums
        write_law_now(0, law_word(0, 1000, -1, 3));
        write_law_now(1, law_word(65535, 2000, 1, 5));
        write_law_now(2, law_word(0, 0, 32767, 12000));
        write_law_now(3, law_word(30000, 65535, -32768, -32768));
        wait_ring(8);
        fill_amplitudes(amplitudes, 700);
        @(posedge clk_core);
        directed_scan(16'd20, 700, amplitudes);

        // same pixel back to back in one lane and across lanes
        for (int l = 0; l < LANES; l++) write_law_now(l, law_word((33 << 10) + 100 * l, 50 * 128 + l, 0, 0));
        wait_ring(8);
        fill_amplitudes(amplitudes, 64);
        @(posedge clk_core);
        directed_scan(16'd21, 64, amplitudes);

        // neighbouring bytes of one word, and rising then falling amplitudes
        for (int l = 0; l < LANES; l++) write_law_now(l, law_word(l * 1024 * 8, 90 * 128, 1024, l == 3 ? 64 : 0));
        wait_ring(8);
        for (int l = 0; l < LANES; l++) begin
            amplitudes[l].delete();
            for (int n = 0; n < 48; n++) amplitudes[l].push_back(8'(l == 1 ? 255 - 5 * n : 5 * n + l));
        end
        @(posedge clk_core);
        directed_scan(16'd22, 48, amplitudes);

        // D1: flaw of 200 at word 402 byte 4 (row 50, column 20), then a clean scan
        for (int l = 0; l < LANES; l++) write_law_now(l, law_word((20 << 10) + 5, 50 * 128 + 3, 0, 0));
        wait_ring(8);
        @(posedge clk_core);
        beats.delete();
        beats.push_back(header_beat(16'd30));
        beats.push_back(make_beat(sample_word(8'd200, 8'd3, 8'd0, 8'd0), BEAT_LAW_START));
        beats.push_back(make_beat(sample_word(8'd7, 8'd0, 8'd0, 8'd0), BEAT_SAMPLE, 1'b1));
        send_beats(beats);
        beats.delete();
        beats.push_back(header_beat(16'd31));
        beats.push_back(make_beat(sample_word(8'd9, 8'd4, 8'd2, 8'd1), BEAT_LAW_START));
        beats.push_back(make_beat(sample_word(8'd3, 8'd0, 8'd0, 8'd0), BEAT_SAMPLE, 1'b1));
        send_beats(beats);

        // D11: last sample of a scan and first of the next on one byte, lower amplitude
        beats.delete();
        beats.push_back(header_beat(16'd32));
        beats.push_back(make_beat(sample_word(8'd5, 8'd5, 8'd5, 8'd5), BEAT_LAW_START));
        beats.push_back(make_beat(sample_word(8'd180, 8'd181, 8'd182, 8'd183), BEAT_SAMPLE, 1'b1));
        send_beats(beats);
        beats.delete();
        beats.push_back(header_beat(16'd33));
        beats.push_back(make_beat(sample_word(8'd60, 8'd61, 8'd62, 8'd63), BEAT_LAW_START, 1'b1));
        send_beats(beats);

        // group count modulo 16, samples before the first law start, a
        // header inside the scan, an empty scan, a law start as last beat
        random_laws();
        for (int e = 0; e < LAWS; e++) begin
            law_set[e][31:16] = 16'(random_range(0, 12000));
            write_law_now(e, law_set[e]);
        end
        wait_ring(8);
        @(posedge clk_core);
        beats.delete();
        beats.push_back(header_beat(16'd40));
        for (int n = 0; n < 6; n++) beats.push_back(make_beat(sample_word(8'd250, 8'd250, 8'd250, 8'd250), BEAT_SAMPLE));
        for (int g = 0; g < 19; g++) add_law(beats, random_range(3, 40), 1'b1);
        beats.push_back(header_beat(16'd41));
        for (int n = 0; n < 3; n++) beats.push_back(make_beat(sample_word(8'd240, 8'd240, 8'd240, 8'd240), BEAT_SAMPLE));
        for (int g = 0; g < 3; g++) add_law(beats, random_range(3, 40), 1'b1);
        beats.push_back(make_beat(noise_word(), BEAT_LAW_START, 1'b1));
        send_beats(beats);
        beats.delete();
        beats.push_back(header_beat(16'd41, 1'b1));
        send_beats(beats);
        beats.delete();
        beats.push_back(header_beat(16'd42, 1'b1));
        send_beats(beats);

        // stray beats between scans are taken and dropped
        wait_core(3000);
        beats.delete();
        beats.push_back(make_beat(sample_word(8'd255, 8'd255, 8'd255, 8'd255), BEAT_SAMPLE));
        beats.push_back(make_beat(sample_word(8'd254, 8'd254, 8'd254, 8'd254), BEAT_LAW_START));
        send_beats(beats);
        send_scan(16'd43, 4, 30);

        // WALL changes take effect at the next law start only
        write_law_now(0, law_word(8 << 10, 0, 0, 128));
        write_law_now(4, law_word(9 << 10, 0, 0, 128));
        wait_ring(8);
        @(posedge clk_core);
        beats.delete();
        beats.push_back(header_beat(16'd44));
        beats.push_back(make_beat(sample_word(8'd1, 8'd0, 8'd0, 8'd0), BEAT_LAW_START));
        for (int n = 1; n < 100; n++) beats.push_back(make_beat(sample_word(8'(n + 1), 8'd0, 8'd0, 8'd0), BEAT_SAMPLE));
        send_beats(beats);
        write_taken(REG_WALL, 64'd30);
        wait_ring(20);
        @(posedge clk_core);
        beats.delete();
        for (int n = 100; n < 200; n++) beats.push_back(make_beat(sample_word(8'(n + 1), 8'd0, 8'd0, 8'd0), BEAT_SAMPLE));
        beats.push_back(make_beat(sample_word(8'd3, 8'd0, 8'd0, 8'd0), BEAT_LAW_START));
        for (int n = 1; n < 150; n++) beats.push_back(make_beat(sample_word(8'(n + 50), 8'd0, 8'd0, 8'd0), BEAT_SAMPLE));
        close_scan(beats);
        send_beats(beats);
        set_register(REG_WALL, 64'd127);

        // a source at one beat a cycle is throttled
        stall_allowed = 1'b1;
        fast_source   = 1'b1;
        @(posedge clk_core);
        send_scan(16'd45, 6, 50);
        wait_core(2);

        // full-rate tlast beat behind a waiting beat, in either buffer entry
        // Two scans of the same odd length put the last beat into both
        // entries. Only the last beat is loud, so it must reach the side
        // column and the top row.
        for (int pass = 0; pass < 2; pass++) begin
            @(posedge clk_core);
            beats.delete();
            beats.push_back(header_beat(16'(60 + pass)));
            beats.push_back(make_beat(sample_word(8'd1, 8'd0, 8'd0, 8'd0), BEAT_LAW_START));
            for (int n = 1; n < 21; n++) beats.push_back(make_beat(sample_word(8'd1, 8'd0, 8'd0, 8'd0), BEAT_SAMPLE));
            beats.push_back(make_beat(sample_word(8'd200, 8'd0, 8'd0, 8'd0), BEAT_SAMPLE, 1'b1));
            send_beats(beats);
            wait_core(2);
        end
        fast_source   = 1'b0;
        @(posedge clk_core);
        send_scan(16'd46, 2, 10);
        stall_allowed = 1'b0;

        // law writes inside a full-rate scan, then the whole end view
        settle_outputs();
        law_write_scan(16'd47, 12);
        request_dump();
        wait_dumps_done(1);
        settle_outputs();

        wall_sweep_scan(16'd48, 126);
        wall_sweep_scan(16'd49, 40);

        settle_outputs();
        check_status_quiet();
    endtask

    // Every lane walks one row a sample from the surface to just past the
    // third wall crossing. The direct leg is loud and rises with depth, and
    // the skips are quiet, so a sample folded onto the wrong leg raises a row
    // of the side column in any lane. WALL 126 sets every bit of the wall
    // depth, and WALL 40 leaves four of them clear.
    task automatic wall_sweep_scan(logic [15:0] position, int wall);
        logic [7:0] amplitudes[LANES][$];
        int         rows;
        int         samples;
        logic [7:0] level;

        rows    = wall + 1;
        samples = 3 * rows + 9;
        set_register(REG_WALL, 64'(wall));
        for (int l = 0; l < LANES; l++) begin
            write_law_now(l, law_word(((2 + 17 * l) << 10) + 300, 37 * l, 0, 128));
        end
        wait_ring(8);

        for (int l = 0; l < LANES; l++) begin
            amplitudes[l].delete();
            for (int d = 0; d < samples; d++) begin
                if (d < rows) level = 8'(128 + d);
                else if (d < 2 * rows) level = 8'(1 + (d - rows) / 4);
                else level = 8'(40 + (d - 2 * rows) / 4);
                amplitudes[l].push_back(level);
            end
        end
        @(posedge clk_core);
        directed_scan(position, samples, amplitudes);
        settle_outputs();
        set_register(REG_WALL, 64'd127);
    endtask

    // =======================================================================
    // Test: top-view window
    // =======================================================================
    task automatic window_scan(logic [15:0] position);
        @(posedge clk_core);
        send_scan(position, 2, 30);
    endtask

    // Lanes 0 to 3 of group 0 hit one pixel each, so every scan leaves a
    // known top row. High and low amplitudes make a stale slot visible.
    function automatic void pixel_laws();
        for (int l = 0; l < LANES; l++) begin
            law_set[l] = law_word((random_range(0, 15) + 16 * l) << 10, random_range(0, 127) * 128, 0, 0);
        end
    endfunction

    task automatic slot_scan(logic [15:0] position, bit high);
        if (high) level_scan(position, 200, 255);
        else level_scan(position, 1, 100);
    endtask

    task automatic level_scan(logic [15:0] position, int low, int high);
        beat_t      beats[$];
        logic [7:0] a[LANES];
        for (int l = 0; l < LANES; l++) a[l] = 8'(random_range(low, high));
        beats.push_back(header_beat(position));
        beats.push_back(make_beat(sample_word(a[0], a[1], a[2], a[3]), BEAT_LAW_START, 1'b1));
        @(posedge clk_core);
        send_beats(beats);
    endtask

    // Fills the slots at both ends of the arc that a move keeps and of the
    // arc that it brings in, then moves the origin and scans the same ends
    // in the new window.
    task automatic window_move_check(logic [15:0] from, logic [15:0] to);
        logic [15:0] filled[$];
        logic [15:0] checked[$];
        logic [15:0] ahead;
        ahead = to - from;
        if (ahead < 16'd256) begin
            filled  = '{from, from + ahead - 16'd1, to, from + 16'd255};
            checked = '{from + 16'd256, to + 16'd255, to, from + 16'd255};
        end else begin
            filled  = '{to + 16'd256, from + 16'd255, from, to + 16'd255};
            checked = '{to, from - 16'd1, from, to + 16'd255};
        end
        if (model.shadow_origin != from) set_register(REG_ORIGIN, 64'(from));
        foreach (filled[i]) slot_scan(filled[i], 1'b1);
        settle_outputs();
        set_register(REG_ORIGIN, 64'(to));
        foreach (checked[i]) slot_scan(checked[i], 1'b0);
        settle_outputs();
    endtask

    // An ORIGIN move that lands late in a sweep holds the row update until
    // the walk has cleared the entering slots. The scan at 1300 enters the
    // window with the move from 1000 to 1250, and its slot 20 still holds a
    // high row from position 1044, so an update ahead of the walk would merge
    // with it. The move lands before the row update or after it, and the two
    // outcomes differ only in the window flag and in the stored slot.
    //
    // A window idle flag that ignores the first cycle after a move reaches
    // the core cannot be seen. A row check in that cycle takes the old
    // window, as it would for a move landing two cycles later, and the
    // latency from byte 10 to the core is not specified. The one-cycle gap
    // in the clear flag of STATUS looks like a copy taken before the move.
    task automatic late_origin_move(int delay);
        vvp_scan_result result;

        set_register(REG_ORIGIN, 64'd1000);
        slot_scan(16'd1044, 1'b1);
        settle_outputs();
        slot_scan(16'd1300, 1'b0);
        while (core_cycle < scan_close_cycle + delay) @(posedge clk_core);

        model_alt = model.copy();
        result    = new model.results[0];
        result.in_window = 1'b1;
        model_alt.results[0] = result;
        model_alt.set_origin(16'd1250);
        for (int c = 0; c < COLUMNS; c++) model_alt.top_view[20][c] = result.top[c];
        write_taken(REG_ORIGIN, 64'd1250);
        settle_outputs();
        model_alt = null;

        slot_scan(16'd1300, 1'b0);
        settle_outputs();
    endtask

    // Two ORIGIN writes at ring rate, so the second lands while the slots
    // that the first brought in are still being cleared. Positions 1406 and
    // 1445 entered with the first move and stay inside after the second, so
    // they must read zero although their slots held 1150 and 1189.
    //
    // A kept length that gains bit 1 during a clear cannot be seen. It only
    // keeps the first two slots of that clear, which are cleared long before
    // a second move can land, because two writes reach the core at least 53
    // clk_core cycles apart and a row update holds a clear for 28 at most.
    // An origin register that loads in every cycle cannot be seen either. It
    // differs only when ORIGIN changes again within two cycles of a move.
    // Nor can a clear step in the cycle in which the second move loads its
    // kept arc. It only clears the slot that the running clear was about to
    // clear, which the narrower arc leaves to the new clear as well, and no
    // row update runs in between.
    task automatic move_during_clear();
        logic [15:0] checked[4] = '{16'd1406, 16'd1445, 16'd1195, 16'd1210};

        set_register(REG_ORIGIN, 64'd1000);
        slot_scan(16'd1150, 1'b1);
        slot_scan(16'd1189, 1'b1);
        settle_outputs();
        write_taken(REG_ORIGIN, 64'd1200);
        write_taken(REG_ORIGIN, 64'd1190);
        wait_ring(16);
        foreach (checked[i]) slot_scan(checked[i], 1'b0);
        settle_outputs();
    endtask

    // A move by one position that lands around the row update of the
    // window's first position. The scan may take the old window or the new
    // one, which the alternative model holds, but the slot that the move
    // hands to the entering position must read zero for it either way.
    task automatic move_at_row_update(logic [15:0] origin, int delay);
        model_alt = model.copy();
        model_alt.set_origin(origin + 16'd1);
        slot_scan(origin, 1'b1);
        while (core_cycle < scan_close_cycle + delay) @(posedge clk_core);
        write_taken(REG_ORIGIN, 64'(origin + 16'd1));
        settle_outputs();
        model_alt = null;
        slot_scan(origin + 16'd256, 1'b0);
        settle_outputs();
    endtask

    // The clear lands in the core a few clk_core cycles after byte 10 of its
    // frame, before the sweep of the scan that ends beside it or after. The
    // main model takes it after the sweep and the alternative before it. A
    // clear that is lost leaves the high fill in the slot, which the next
    // scan of the slot then shows, and that matches neither.
    task automatic clear_at_scan_end(logic [15:0] position, real offset_ns);
        logic [7:0] frame[$];
        logic [7:0] returned[$];
        bit         returned_valid[$];
        beat_t      beats[$];
        logic [7:0] a[LANES];

        slot_scan(position, 1'b1);
        model_alt = model.copy();
        model_alt.clear_views();

        beats.push_back(header_beat(position));
        @(posedge clk_core);
        send_beats(beats);
        for (int l = 0; l < LANES; l++) a[l] = 8'(random_range(1, 100));
        frame_for(frame, NODE_ADDRESS, {2'b10, REG_COMMAND}, 64'd1);

        // byte 10 is sampled 460 ns after this edge
        @(negedge clk_ring);
        fork
            begin
                ring_send(frame, returned, returned_valid);
                note_clear(1'b0, byte10_core);
                if (!returned_valid[10] || returned[10] !== 8'h01) begin
                    fail($sformatf("clear at the end of a scan answered %h", returned[10]));
                end
            end
            begin
                bit accepted;
                #(offset_ns);
                send_beat(make_beat(sample_word(a[0], a[1], a[2], a[3]), BEAT_LAW_START, 1'b1), accepted);
            end
        join
        model.clear_views();

        slot_scan(position, 1'b0);
        settle_outputs();
        model_alt = null;
    endtask

    // New entries for the staged group, each written inside a scan and
    // followed at once by the law start that must take it. The quiet law
    // before each write starts 0 to 7 cycles after a clk_ring edge, so the
    // writes land at several points of the fetch that its law start begins.
    // An entry taken late puts the loud lane's pixel in another column and row.
    localparam int RACE_PROBES = 8;

    function automatic logic [63:0] race_law(int probe, bit changed);
        int lane;
        lane = probe % LANES;
        return law_word(((16 * lane + 8 * changed + probe / LANES) << 10) + 512,
                        (10 + 4 * probe + 2 * changed) * 128 + 64, 0, 0);
    endfunction

    function automatic void add_race_law(ref beat_t beats[$], input int lane, logic [7:0] level,
                                         bit last);
        logic [7:0] a[LANES];
        for (int l = 0; l < LANES; l++) a[l] = (l == lane) ? level : 8'd0;
        for (int n = 0; n < 3; n++) begin
            beats.push_back(make_beat(sample_word(a[0], a[1], a[2], a[3]),
                                      n == 0 ? BEAT_LAW_START : BEAT_SAMPLE, last && n == 2));
        end
    endfunction

    task automatic law_write_before_start(logic [15:0] position);
        beat_t beats[$];
        int    entry;

        for (int p = 0; p < RACE_PROBES; p++) begin
            entry = 4 * (2 * p + 1) + p % LANES;
            law_set[entry] = race_law(p, 1'b0);
            write_law_now(entry, law_set[entry]);
        end
        wait_ring(8);

        stall_allowed = 1'b1;
        longest_wait  = 0;
        @(posedge clk_core);
        beats.push_back(header_beat(position));
        send_beats(beats);

        // quiet law of group 2p, loud law of group 2p + 1
        for (int p = 0; p < RACE_PROBES; p++) begin
            entry = 4 * (2 * p + 1) + p % LANES;
            law_set[entry] = race_law(p, 1'b1);
            @(negedge clk_ring);
            fork
                write_law_now(entry, law_set[entry]);
                begin
                    beat_t quiet[$];
                    add_race_law(quiet, 0, 8'd0, 1'b0);
                    wait_core(p);
                    send_beats(quiet);
                end
            join
            beats.delete();
            add_race_law(beats, p % LANES, 8'd200, p == RACE_PROBES - 1);
            send_beats(beats);
        end
        stall_allowed = 1'b0;
        settle_outputs();

        if (longest_wait > LAW_WRITE_WAIT) begin
            fail($sformatf("beat waited %0d cycles behind a law write, limit %0d", longest_wait, LAW_WRITE_WAIT));
        end
    endtask

    task automatic test_window();
        logic [15:0] first[$]  = '{16'd0, 16'd1, 16'd255, 16'd256, 16'd65535, 16'd1, 16'd10, 16'd100,
                                   16'd100, 16'd99, 16'd100};
        logic [15:0] second[$] = '{16'd266, 16'd10, 16'd300, 16'd301, 16'd45, 16'd44, 16'd266, 16'd10, 16'd100};
        logic [15:0] third[$]  = '{16'd65535, 16'd0, 16'd219, 16'd220, 16'd65499, 16'd65500, 16'd100};
        logic [15:0] fourth[$] = '{16'd220, 16'd255, 16'd0, 16'd219, 16'd65500, 16'd300};

        random_laws();
        bring_up();

        // window at 0, scanning back over stored positions
        foreach (first[i]) window_scan(first[i]);
        settle_outputs();

        // move to 45: 256 to 300 enter, 0 to 44 leave
        set_register(REG_ORIGIN, 64'd45);
        foreach (second[i]) window_scan(second[i]);

        // window across the wrap of the encoder count
        set_register(REG_ORIGIN, 64'd65500);
        foreach (third[i]) window_scan(third[i]);

        // back to 0, and the same origin written again
        set_register(REG_ORIGIN, 64'd0);
        set_register(REG_ORIGIN, 64'd0);
        foreach (fourth[i]) window_scan(fourth[i]);
        settle_outputs();

        // ends of the kept and entering arcs for moves of several lengths
        pixel_laws();
        for (int l = 0; l < LANES; l++) write_law_now(l, law_set[l]);
        window_move_check(16'd1000, 16'd919);
        window_move_check(16'd919, 16'd1000);
        window_move_check(16'd1000, 16'd999);
        window_move_check(16'd999, 16'd1199);
        window_move_check(16'd1199, 16'd944);
        for (int delay = 1780; delay <= 1980; delay += 50) late_origin_move(delay - SWEEP_SAVING);
        move_during_clear();

        // moves that land across the end of a turnaround, five cycles apart
        set_register(REG_ORIGIN, 64'd2000);
        for (int step = 0; step < 12; step++) begin
            move_at_row_update(16'(2000 + step), 1996 - SWEEP_SAVING + 5 * step);
        end

        // moves late in a sweep that take the scan's position out of the window
        repeat (2) move_out_before_row_check();
        random_laws();
        for (int l = 0; l < LANES; l++) write_law_now(l, law_set[l]);
        set_register(REG_ORIGIN, 64'd0);

        // origin moved while a scan is acquired applies to that scan
        fork
            begin
                @(posedge clk_core);
                send_scan(16'd350, 16, 60);
            end
            begin
                wait_core(400);
                write_taken(REG_ORIGIN, 64'd200);
            end
        join
        window_scan(16'd100);
        window_scan(16'd455);

        // clear views, idle and during a scan, with the flag in STATUS
        settle_outputs();
        write_taken(REG_COMMAND, 64'd1);
        check_status_flags(6'b100000, 6'b100000, "during a view clear");
        wait_core(600);
        window_scan(16'd350);
        fork
            begin
                @(posedge clk_core);
                send_scan(16'd351, 16, 60);
            end
            begin
                wait_core(300);
                write_taken(REG_COMMAND, 64'd1);
            end
        join
        window_scan(16'd350);
        window_scan(16'd351);

        // a clear written in a turnaround waits for the sweep, running all along
        @(posedge clk_core);
        send_scan(16'd352, 4, 30);
        write_taken(REG_COMMAND, 64'd1);
        check_status_flags(6'b101000, 6'b101000, "with a view clear behind a sweep");
        window_scan(16'd352);

        // law writes just ahead of the law start that takes them
        settle_outputs();
        law_write_before_start(16'd360);

        // clears landing at each cycle around the end of a scan
        // A drain count that wraps below zero cannot be seen. It only delays
        // a sweep that could not start when the count first reached zero, by
        // 31 cycles at most, which stays inside the turnaround bound, and no
        // clear or dump fill can start while the sweep is due.
        settle_outputs();
        pixel_laws();
        for (int l = 0; l < LANES; l++) write_law_now(l, law_set[l]);
        for (int step = 0; step < 22; step++) clear_at_scan_end(16'd300, 380.0 + step * core_period_ns);
        settle_outputs();
        check_status_quiet();
    endtask

    // =======================================================================
    // Test: frame DMA backpressure
    // =======================================================================
    task automatic test_dma();
        longint      stalls_before;
        logic [63:0] status;
        int          drops_before;
        beat_t       beats[$];

        random_laws();
        bring_up();

        // random ready
        ready_mode    = READY_RANDOM;
        ready_percent = 30;
        for (int s = 0; s < 6; s++) begin
            @(posedge clk_core);
            send_scan(16'(500 + s), random_range(1, 4), random_range(5, 40));
        end
        ready_percent = 3;
        for (int s = 0; s < 6; s++) begin
            @(posedge clk_core);
            send_scan(16'(510 + s), random_range(0, 2) == 0 ? 0 : 1, random_range(1, 20));
        end
        ready_mode = READY_ALWAYS;
        settle_outputs();
        check_status_quiet();

        // D6: ready held low across two whole scans
        drops_before  = dropped_count;
        stalls_before = stall_cycles;
        @(posedge clk_core);
        ready_mode = READY_LOW;
        send_scan(16'd600, 4, 60);
        send_scan(16'd601, 4, 60);
        send_scan(16'd602, 4, 60);
        wait_core(2500);
        if (!m_axis_tvalid) fail("m_axis_tvalid waits for m_axis_tready with rows due");
        read_status(status);
        if (status[15:0] !== 16'(drops_before + 2)) begin
            fail($sformatf("dropped-rows count %0d after two scans behind a stalled DMA, expected %0d",
                           status[15:0], drops_before + 2));
        end
        ready_mode = READY_ALWAYS;
        wait_core(200);
        @(posedge clk_core);
        send_scan(16'd603, 4, 60);
        settle_outputs();
        if (dropped_count != drops_before + 2) begin
            fail($sformatf("%0d scans dropped behind a stalled DMA, expected 2", dropped_count - drops_before));
        end
        if (stall_cycles != stalls_before) fail("acquisition stalled behind the DMA");
        check_status_quiet();

        // long random holds that drop some scans
        ready_mode = READY_RANDOM;
        for (int s = 0; s < 8; s++) begin
            ready_percent = random_chance(50) ? 0 : 60;
            @(posedge clk_core);
            send_scan(16'(700 + s), 1, random_range(1, 30));
        end
        ready_mode = READY_ALWAYS;
        settle_outputs();
        check_status_quiet();

        // DMA stopped inside a top row packet while the next scan ends
        drops_before = dropped_count;
        fork
            begin
                @(posedge clk_core);
                send_scan(16'd740, 2, 30);
                send_scan(16'd741, 2, 30);
            end
            begin
                while (!(packet_open && packet_kind == PACKET_TOP && packet_words.size() >= 3)) begin
                    @(posedge clk_core);
                end
                ready_mode = READY_LOW;
            end
        join
        wait_core(2500);
        read_status(status);
        if (status[15:0] !== 16'(drops_before + 1)) begin
            fail($sformatf("dropped-rows count %0d with a top row packet held across a turnaround, expected %0d",
                           status[15:0], drops_before + 1));
        end
        ready_mode = READY_ALWAYS;
        settle_outputs();
        if (dropped_count != drops_before + 1) begin
            fail($sformatf("%0d scans dropped behind a held top row packet, expected 1", dropped_count - drops_before));
        end
        check_status_quiet();

        // dropped-rows count through bit 5, over empty scans behind a stalled DMA
        // The bits from 6 up need 64 to 32,768 dropped scans, beyond the runs.
        drops_before = dropped_count;
        ready_mode   = READY_LOW;
        for (int s = 0; s < 34; s++) begin
            beats.delete();
            beats.push_back(header_beat(16'(720 + s), 1'b1));
            @(posedge clk_core);
            send_beats(beats);
        end
        wait_core(2500);
        read_status(status);
        if (status[15:0] !== 16'(drops_before + 33)) begin
            fail($sformatf("dropped-rows count %0d after 33 scans behind a stalled DMA, expected %0d",
                           status[15:0], drops_before + 33));
        end
        ready_mode = READY_ALWAYS;
        settle_outputs();
        check_status_quiet();
    endtask

    // =======================================================================
    // Test: end-view dump
    // =======================================================================
    task automatic request_dump();
        write_taken(REG_COMMAND, 64'd2);
    endtask

    task automatic wait_dumps_done(int count);
        longint start;
        start = core_cycle;
        while (dumps_done < count) begin
            @(posedge clk_core);
            if (core_cycle - start > 100000) begin
                fail("dump did not complete");
                finish_run();
            end
        end
    endtask

    // Laws of the given length with amplitudes 200 to 255 in every lane.
    function automatic void add_loud_law(ref beat_t beats[$], input int samples);
        logic [7:0] a[LANES];
        for (int n = 0; n < samples; n++) begin
            for (int l = 0; l < LANES; l++) a[l] = 8'(random_range(200, 255));
            beats.push_back(make_beat(sample_word(a[0], a[1], a[2], a[3]),
                                      n == 0 ? BEAT_LAW_START : BEAT_SAMPLE));
        end
    endfunction

    // A loud scan fills both views. Two view clears follow in consecutive
    // frames, and a short scan ends while the first still runs, its tlast
    // offset clk_ring cycles after byte 10 of the second. Both clears must
    // run ahead of its sweep, the second merged into the first, so that the
    // end view and the slot hold the short scan alone. An empty scan in the
    // same slot, offered at once, times the turnaround and shows the slot in
    // its top row.
    task automatic clear_pair_scan(logic [15:0] position, logic [15:0] short_position, int offset);
        beat_t  beats[$];
        longint first_core;
        longint first_ring;
        longint second_core;
        longint second_ring;
        longint short_close;
        longint clear_end_ring;
        real    lead;
        int     timed;
        int     dumps;

        beats.push_back(header_beat(position));
        for (int g = 0; g < 3; g++) add_loud_law(beats, 40);
        close_scan(beats);
        @(posedge clk_core);
        send_beats(beats);
        settle_outputs();

        // two clears, one idle clk_ring cycle apart
        ring_gap = 1;
        write_taken(REG_COMMAND, 64'd1);
        first_core = byte10_core;
        first_ring = byte10_ring;
        write_taken(REG_COMMAND, 64'd1);
        second_core = byte10_core;
        second_ring = byte10_ring;
        if (second_ring - first_ring != 12) begin
            fail($sformatf("view clears %0d clk_ring cycles apart, so their merge went unchecked",
                           second_ring - first_ring));
        end

        // The clear flag must fall once the first clear has ended, at its
        // latest start plus 512 cycles, for a read whose byte 1 arrives ten
        // clk_ring edges later. The sweep runs then.
        clear_end_ring = 3 + longint'($ceil(VIEW_CLEAR_CYCLES * core_period_ns / RING_PERIOD_NS));
        timed = turnarounds_timed;
        fork
            begin
                check_status_flags(6'b100000, 6'b100000, "with two view clears written");
                while (ring_cycle < first_ring + clear_end_ring + 10 - 2) @(posedge clk_ring);
                check_status_flags_now(6'b101000, 6'b001000, "in the sweep after two merged view clears");
            end
            begin
                while (ring_cycle < second_ring + offset - 5) @(posedge clk_ring);
                beats.delete();
                beats.push_back(header_beat(short_position));
                for (int g = 0; g < 2; g++) add_loud_law(beats, 6);
                close_scan(beats);
                send_beats(beats);
                short_close = scan_close_cycle;
                beats.delete();
                beats.push_back(header_beat(short_position, 1'b1));
                send_beats(beats);
            end
        join

        lead = (short_close - second_core) * core_period_ns / RING_PERIOD_NS;
        if (lead < 40.0 || lead > 90.0 || short_close >= first_core + VIEW_CLEAR_CYCLES) begin
            fail($sformatf("short scan ended %0.1f clk_ring cycles after the second view clear, so %s",
                           lead, "the clear order went unchecked"));
        end
        if (turnarounds_timed != timed + 1) fail("turnaround after two view clears not timed");
        note($sformatf("view clears %0d cycles apart, tlast %0.1f clk_ring cycles after the second",
                       second_core - first_core, lead));
        note($sformatf("turnaround %0d cycles after two view clears, limit %0d", turnaround_last, turnaround_bound));

        // the end view after both scans, then the cleared slot of the loud scan
        while (turnaround_wait) @(posedge clk_core);
        dumps = dumps_done;
        request_dump();
        wait_dumps_done(dumps + 1);
        settle_outputs();
        beats.delete();
        beats.push_back(header_beat(position, 1'b1));
        @(posedge clk_core);
        send_beats(beats);
        settle_outputs();
    endtask

    // A clear written in the turnaround of a short scan waits for its sweep
    // and then clears what the scan left. An empty scan offered at once ends
    // while that clear runs, so its sweep waits for the clear, and a second
    // empty scan offered at once times that turnaround and shows the slot.
    task automatic clear_behind_sweep(logic [15:0] position);
        beat_t  beats[$];
        longint close;
        int     timed;
        int     dumps;

        timed = turnarounds_timed;
        close = scan_close_cycle;
        fork
            begin
                beats.push_back(header_beat(position));
                for (int g = 0; g < 2; g++) add_loud_law(beats, 6);
                close_scan(beats);
                @(posedge clk_core);
                send_beats(beats);
                for (int s = 0; s < 2; s++) begin
                    beats.delete();
                    beats.push_back(header_beat(position, 1'b1));
                    send_beats(beats);
                end
            end
            begin
                while (scan_close_cycle == close) @(posedge clk_core);
                close = scan_close_cycle;
                write_taken(REG_COMMAND, 64'd1);
                if (byte10_core <= close + start_cycles() || !turnaround_wait || scan_close_cycle != close) begin
                    fail("view clear not written inside a turnaround, so its wait went unchecked");
                end
            end
        join

        if (turnarounds_timed != timed + 2 || turnaround_bound <= TURNAROUND_LIMIT) begin
            fail("turnaround behind a waiting view clear not timed with the clear's time");
        end
        note($sformatf("turnaround %0d cycles behind a view clear that waited for the sweep before, limit %0d",
                       turnaround_last, turnaround_bound));

        while (turnaround_wait) @(posedge clk_core);
        dumps = dumps_done;
        request_dump();
        wait_dumps_done(dumps + 1);
        settle_outputs();
    endtask

    // An end-view read register that loads in every cycle cannot be seen,
    // since the macro output changes only on a read and the engine takes
    // the word exactly two cycles after its read.
    //
    // Nor can a row fill that the end of a scan does not cut short. It reads
    // its row before the sweep, which then starts two cycles later at most,
    // and the packet carries the scan count of the view it read, as for a
    // fill that started a few cycles sooner. The latency from the last beat
    // to the sweep is not specified.
    task automatic test_dump();
        beat_t      beats[$];
        int         accepted_before;
        int         rows_before;
        logic [7:0] amplitudes[LANES][$];

        random_laws();
        bring_up();
        for (int s = 0; s < 3; s++) begin
            @(posedge clk_core);
            send_scan(16'(800 + s), 4, 40);
        end
        settle_outputs();

        // idle dump with the flag in STATUS, and a second request ignored
        rows_before = dump_rows_seen;
        request_dump();
        check_status_flags(6'b010000, 6'b010000, "during a dump");
        while (dump_rows_seen < rows_before + 3) @(posedge clk_core);
        request_dump();
        wait_dumps_done(1);
        settle_outputs();
        check_status_quiet();

        // dump after a view clear shows an empty end view
        write_taken(REG_COMMAND, 64'd1);
        wait_core(600);
        request_dump();
        wait_dumps_done(2);
        settle_outputs();

        // D5: dump requested 300 beats before the end of a scan
        beats.delete();
        beats.push_back(header_beat(16'd810));
        for (int g = 0; g < 8; g++) add_law(beats, 100, 1'b0);
        close_scan(beats);
        accepted_before = scans_accepted;
        @(posedge clk_core);
        fork
            send_beats(beats);
            begin
                while (scans_accepted == accepted_before) @(posedge clk_core);
                wait_core((beats.size() - 300) * 2);
                request_dump();
            end
        join
        @(posedge clk_core);
        send_scan(16'd811, 4, 40);
        wait_dumps_done(3);
        settle_outputs();

        // dump packet held after three beats while the next scan ends
        request_dump();
        ready_mode = READY_HOLD;
        while (ready_mode != READY_LOW) @(posedge clk_core);
        @(posedge clk_core);
        send_scan(16'd812, 4, 40);
        wait_core(2600);
        ready_mode = READY_ALWAYS;
        @(posedge clk_core);
        send_scan(16'd813, 2, 20);
        wait_dumps_done(4);

        // Row 0 is read while the DMA holds the side column of scan 830, and
        // waits there while scan 831 raises row 0 and ends. Its packet must
        // still carry the scan count under which it was read.
        settle_outputs();
        write_taken(REG_COMMAND, 64'd1);
        wait_core(600);
        ready_mode = READY_LOW;
        @(posedge clk_core);
        send_scan(16'd830, 2, 20);
        wait_core(2600);
        request_dump();
        write_law_now(0, law_word(0, 0, 1024, 0));
        wait_ring(8);
        for (int l = 0; l < LANES; l++) amplitudes[l].delete();
        for (int n = 0; n < COLUMNS; n++) amplitudes[0].push_back(8'd255);
        @(posedge clk_core);
        directed_scan(16'd831, COLUMNS, amplitudes);
        wait_core(2600);
        ready_mode = READY_ALWAYS;
        wait_dumps_done(5);
        settle_outputs();

        // dump under random ready, over several scans
        ready_mode    = READY_RANDOM;
        ready_percent = 40;
        request_dump();
        for (int s = 0; s < 4; s++) begin
            @(posedge clk_core);
            send_scan(16'(820 + s), 2, random_range(20, 200));
        end
        ready_mode = READY_ALWAYS;
        wait_dumps_done(6);
        settle_outputs();
        check_status_quiet();

        // two view clears ahead of a short scan, at three points of the first
        clear_pair_scan(16'd60, 16'd160, 45);
        clear_pair_scan(16'd61, 16'd161, 65);
        clear_pair_scan(16'd62, 16'd162, 85);

        // a view clear written in a turnaround holds the next one
        clear_behind_sweep(16'd170);
        check_status_quiet();
    endtask

    // =======================================================================
    // Test: registers
    // =======================================================================
    task automatic send_foreign(int length, logic [7:0] address, logic [7:0] control = 8'h80 | 8'(REG_WALL));
        logic [7:0] frame[$];
        logic [7:0] returned[$];
        bit         returned_valid[$];
        frame.push_back(address);
        frame.push_back(control);
        for (int b = 2; b < length; b++) frame.push_back(8'(random_word()));
        ring_send(frame, returned, returned_valid);
    endtask

    task automatic test_registers();
        logic [63:0] data;
        logic [63:0] status;
        logic [7:0]  frame[$];
        logic [7:0]  inner[$];
        logic [7:0]  returned[$];
        bit          returned_valid[$];
        bit          valid;
        int          outcome;

        wait_core_ready();

        // reset values of every register
        check_register(REG_CONTROL, 64'd0);
        check_register(REG_WALL, 64'd127);
        check_register(REG_ORIGIN, 64'd0);
        check_register(REG_COMMAND, 64'd0);
        check_register(REG_NOT_TAKEN, 64'd0);
        check_register(REG_MEMTEST, 64'd0);
        for (int a = 6; a < 64; a += random_range(1, 9)) check_register(6'(a), 64'd0);
        check_register(6'h3F, 64'd0);

        // law table load, valid only with all 64 entries
        random_laws();
        for (int e = 0; e < LAWS - 1; e++) write_law_now(e, law_set[e]);
        wait_ring(12);
        check_status_quiet();
        write_law_now(LAWS - 1, law_set[LAWS - 1]);
        wait_ring(12);
        check_status_quiet();
        for (int i = 0; i < 4; i++) begin
            ring_read(1'b1, 6'(random_range(0, 63)), data, valid);
            if (data !== 64'd0) fail($sformatf("law entry read returned %h", data));
        end

        // register fields, with bits outside them written as ones
        for (int i = 0; i < 4; i++) begin
            write_taken(REG_WALL, {random_word(), random_word()});
            check_register(REG_WALL, model.read_register(REG_WALL));
            write_taken(REG_ORIGIN, {random_word(), random_word()});
            check_register(REG_ORIGIN, model.read_register(REG_ORIGIN));
            write_taken(REG_CONTROL, {random_word(), random_word()} & ~64'd1);
            check_register(REG_CONTROL, 64'd0);
        end
        write_taken(REG_WALL, 64'd127);
        write_taken(REG_ORIGIN, 64'd0);
        set_run(1'b1);
        check_register(REG_CONTROL, 64'd1);

        // read-only and unused addresses take writes without effect
        write_taken(REG_STATUS, ~64'd0);
        write_taken(REG_NOT_TAKEN, ~64'd0);
        write_taken(6'h07, ~64'd0);
        write_taken(6'h3F, ~64'd0);
        write_taken(REG_COMMAND, 64'd0);
        check_register(REG_NOT_TAKEN, 64'd0);
        check_register(6'h07, 64'd0);
        check_register(REG_COMMAND, 64'd0);
        wait_ring(12);
        check_status_quiet();

        // frames for other nodes, long frames and short frames
        send_foreign(11, 8'h57);
        send_foreign(11, 8'hD6);
        send_foreign(3, 8'h55);
        send_foreign(20, 8'h00);
        send_foreign(11, 8'h57, 8'(REG_WALL));
        send_foreign(11, 8'h16, 8'h40 | 8'd9);
        frame_for(frame, NODE_ADDRESS, 8'h80 | 8'(REG_WALL), 64'd9);
        frame.pop_back();
        ring_send(frame, returned, returned_valid);
        frame_for(frame, NODE_ADDRESS, 8'h80 | 8'(REG_ORIGIN), 64'd77);
        repeat (6) void'(frame.pop_back());
        ring_send(frame, returned, returned_valid);
        frame_for(frame, NODE_ADDRESS, 8'h80 | 8'(REG_WALL), 64'd44);
        for (int i = 0; i < 5; i++) frame.push_back(8'(random_word()));
        ring_send(frame, returned, returned_valid);
        if (returned[10] !== 8'h01) fail($sformatf("long frame response %h", returned[10]));
        else model.write_register(REG_WALL, 64'd44);
        frame_for(frame, NODE_ADDRESS, 8'(REG_ORIGIN), 64'd0);
        for (int i = 0; i < 3; i++) frame.push_back(8'(random_word()));
        ring_send(frame, returned, returned_valid);
        check_register(REG_WALL, 64'd44);
        check_register(REG_ORIGIN, 64'd0);
        for (int b = 0; b < 8; b++) data[8*b +: 8] = returned[b + 2];
        if (data !== 64'd0) fail($sformatf("ORIGIN read in a long frame returned %h", data));

        // a WALL write image from byte 13 of a long frame is only data
        frame_for(frame, NODE_ADDRESS, 8'(REG_WALL), 64'd0);
        for (int i = 0; i < 2; i++) frame.push_back(8'(random_word()));
        frame_for(inner, NODE_ADDRESS, 8'h80 | 8'(REG_WALL), 64'd5);
        foreach (inner[i]) frame.push_back(inner[i]);
        for (int i = 0; i < 2; i++) frame.push_back(8'(random_word()));
        ring_send(frame, returned, returned_valid);
        check_register(REG_WALL, 64'd44);

        // back-to-back writes at ring rate, each taken
        // A held address that follows the frame in every cycle but the
        // transfer load cannot be seen. The frame address changes only at
        // byte 1 of the next frame, three clk_ring edges after byte 10 at the
        // soonest, and the core takes the fields within three clk_core cycles
        // of the request.
        ring_gap = 1;
        for (int i = 0; i < 12; i++) begin
            write_taken(REG_WALL, 64'(random_range(0, 127)));
            write_taken(REG_ORIGIN, 64'(random_range(0, 65535)));
        end
        for (int e = 0; e < 8; e++) write_law_now(e, law_set[e]);
        check_register(REG_WALL, model.read_register(REG_WALL));
        check_register(REG_ORIGIN, model.read_register(REG_ORIGIN));

        // writes while the core is in reset are not taken and counted
        @(posedge clk_core);
        #(3.0);
        fork
            pulse_core_reset(3000.0);
            begin
                wait_ring(6);
                ring_write(1'b0, REG_WALL, 64'd5, EXPECT_NOT_TAKEN, outcome);
                ring_write(1'b1, 6'd9, 64'd5, EXPECT_NOT_TAKEN, outcome);
                ring_write(1'b0, REG_ORIGIN, 64'd999, EXPECT_NOT_TAKEN, outcome);
                ring_write(1'b0, REG_COMMAND, 64'd2, EXPECT_NOT_TAKEN, outcome);
                read_status(status);
                if (status[32] !== 1'b0) fail("STATUS reports the core ready in core reset");
                check_register(REG_CONTROL, 64'd0);
            end
        join
        check_register(REG_NOT_TAKEN, {48'd0, model.not_taken});
        check_register(REG_WALL, model.read_register(REG_WALL));
        check_register(REG_ORIGIN, model.read_register(REG_ORIGIN));
        wait_core_ready();
        check_register(REG_CONTROL, 64'd0);
        check_register(REG_NOT_TAKEN, {48'd0, model.not_taken});
        set_register(REG_WALL, 64'd127);
        set_register(REG_ORIGIN, 64'd0);

        // status flags while scanning and in the turnaround
        // A STATUS copy taken one clk_ring cycle later in its handshake cannot
        // be seen. The core holds its status until it sees the acknowledge,
        // so the copy is the same, and a lag with only a lower bound grows by
        // one cycle.
        load_laws();
        set_run(1'b1);
        fork
            begin
                @(posedge clk_core);
                send_scan(16'd3, 16, 40);
            end
            begin
                wait (scan_open);
                wait_core(100);
                check_status_flags(6'b001111, 6'b000111, "during a scan");
                wait (!scan_open);
                check_status_flags(6'b001111, 6'b001011, "in a turnaround");
            end
        join
        settle_outputs();
        check_status_quiet();
        check_register(REG_NOT_TAKEN, {48'd0, model.not_taken});
        status_lag_scans();

        // NOT_TAKEN past bit 14, from writes refused in one long core reset
        refused_burst(16384);

        // NOT_TAKEN returns to 0 with the ring reset, and STATUS is back
        // for a read whose byte 1 arrives at the eighth edge after it
        @(posedge clk_ring);
        #(7.0);
        pulse_ring_reset(160.0);
        wait_ring(3);
        read_status(status);
        if (status !== quiet_status()) begin
            fail($sformatf("STATUS %h at the eighth clk_ring edge after a ring reset, expected %h",
                           status, quiet_status()));
        end
        check_register(REG_NOT_TAKEN, 64'd0);
        check_register(REG_CONTROL, 64'd0);
        wait_ring(40);
        check_status_quiet();

        // writes at ring rate straight after a ring reset are each taken or
        // marked, and the core ends with the last WALL taken
        write_law_now(0, law_word(12 << 10, 0, 0, 128));
        @(posedge clk_ring);
        #(9.0);
        pulse_ring_reset(160.0);
        for (int i = 0; i < 6; i++) begin
            ring_write(1'b0, REG_WALL, 64'(random_range(0, 127)), EXPECT_EITHER, outcome);
        end
        check_register(REG_WALL, model.read_register(REG_WALL));
        check_register(REG_NOT_TAKEN, {48'd0, model.not_taken});
        wait_ring(20);
        set_run(1'b1);
        probe_scan(16'd7);
        settle_outputs();
        check_status_quiet();

        // memory test starts refused, then one taken on the idle core
        memtest_refusals();
        memtest_diagnostic(10);
    endtask

    // A STATUS read whose byte 1 arrives less than three clk_ring cycles
    // after a header is accepted must not show that scan yet. Empty scans
    // open at each phase of the status handshake in turn, and the read
    // starts at the clk_ring edge after the header is offered.
    task automatic status_lag_scans();
        beat_t       beats[$];
        logic [63:0] status;
        real         snapshot_ns;
        real         lag_ns;
        bit          valid;

        for (int trial = 0; trial < 14; trial++) begin
            while (scan_open || turnaround_wait) @(posedge clk_core);
            wait_ring(16 + trial % 7);
            beats.delete();
            beats.push_back(header_beat(16'(200 + trial), 1'b1));
            @(posedge clk_ring);
            #(RING_PERIOD_NS / 2.0 + 1.0);
            fork
                send_beats(beats);
                begin
                    @(posedge clk_ring);
                    snapshot_ns = $realtime + 2.0 * RING_PERIOD_NS;
                    ring_read(1'b0, REG_STATUS, status, valid);
                end
            join
            lag_ns = snapshot_ns - open_times[$];
            if (!valid || lag_ns < 0.0 || lag_ns > 3.0 * RING_PERIOD_NS - 1.0) begin
                fail($sformatf("STATUS read %0.1f ns after the header, so its lag went unchecked", lag_ns));
            end else if (status[35:34] != 2'b00) begin
                fail($sformatf("STATUS flags %b only %0.1f ns after the header was accepted",
                               status[37:32], lag_ns));
            end
        end
        settle_outputs();
    endtask

    // The core is held in reset while the given number of writes pass at
    // ring rate, each refused.
    task automatic refused_burst(int writes);
        int outcome;
        ring_gap = 1;
        @(posedge clk_core);
        #(3.0);
        fork
            pulse_core_reset(writes * 12.0 * RING_PERIOD_NS + 1000.0);
            begin
                wait_ring(6);
                for (int i = 0; i < writes; i++) begin
                    ring_write(1'b0, REG_WALL, 64'(i % 128), EXPECT_NOT_TAKEN, outcome);
                end
            end
        join
        check_register(REG_NOT_TAKEN, {48'd0, model.not_taken});
        wait_core_ready();
        check_register(REG_NOT_TAKEN, {48'd0, model.not_taken});
        load_laws();
        set_run(1'b1);
    endtask

    // =======================================================================
    // Test: core reset
    // =======================================================================
    // Scan whose packets show WALL by the fold of lane 0 and ORIGIN by the
    // window flag.
    task automatic probe_scan(logic [15:0] position);
        logic [7:0] amplitudes[LANES][$];
        fill_amplitudes(amplitudes, 400);
        @(posedge clk_core);
        directed_scan(position, 400, amplitudes);
    endtask

    function automatic void probe_laws();
        random_laws();
        law_set[0] = law_word(12 << 10, 0, 0, 128);
        law_set[1] = law_word(13 << 10, 64, 0, 129);
    endfunction

    task automatic test_core_reset();
        beat_t       beats[$];
        int          outcome;
        logic [63:0] status;
        int          rows_before;

        probe_laws();
        bring_up();

        // A scan position register without reset cannot be seen. It is read
        // only in a turnaround and its packets, and every scan after a core
        // reset opens with a header that loads it first.

        // mid-acquisition, with a header offered as the reset ends
        @(posedge clk_core);
        fork
            send_scan(16'd5, 16, 80);
            begin
                wait_core(1500);
                #(2.0);
                abort_stream = 1'b1;
                pulse_core_reset(160.0);
            end
        join
        abort_stream = 1'b0;
        @(posedge clk_core);
        offer_refused(header_beat(16'd6), 600, 1'b1);
        bring_up();
        wait_offer_taken(2000);
        beats.delete();
        add_law(beats, 30, 1'b0);
        close_scan(beats);
        send_beats(beats);
        settle_outputs();
        check_status_quiet();

        // D2: mid-sweep, then a scan with no stale data
        // A sweep beat pipeline without reset is empty six clk_core edges into
        // the reset, and a lane read strobe, step flag or write flag without
        // reset is 0 after one, all far inside the 160 ns minimum. A step flag
        // that is still set holds its own lane clock open for that edge, and
        // the write flag follows the merge flag on the free clock. Until then
        // the power-up clear drives every end-view macro input, the merge
        // clock is stopped, sweep mode keeps the strobe and the write flag off
        // the slab macros and the fold stage is held in reset, so none of them
        // can be seen.
        for (int i = 0; i < 3; i++) begin
            @(posedge clk_core);
            send_scan(16'(7 + i), 16, 60);
            wait_core(random_range(1, 1000));
            #(1.0);
            pulse_core_reset(160.0 + random_range(0, 200));
            bring_up();
            @(posedge clk_core);
            send_scan(16'(7 + i), 4, 30);
            settle_outputs();
        end

        // mid-packet and mid-dump
        @(posedge clk_core);
        send_scan(16'd12, 4, 30);
        wait (packet_open);
        wait_core(random_range(1, 8));
        #(3.0);
        pulse_core_reset(160.0);
        bring_up();
        rows_before = dump_rows_seen;
        request_dump();
        while (dump_rows_seen < rows_before + 40) @(posedge clk_core);
        #(1.0);
        pulse_core_reset(160.0);
        bring_up();
        request_dump();
        wait_dumps_done(1);
        settle_outputs();

        // each cycle of a ring-to-core transfer of WALL or ORIGIN
        // Core capture registers that load in every cycle but the accept
        // cannot be seen. The held fields are stable from the request on, so
        // they already hold them at the accept, and the node loads new fields
        // only once the handshake is idle again, four clk_ring edges later,
        // long after the law table write that reads them last.
        // A window origin register without reset cannot be seen either. In
        // core reset the ORIGIN input is 0 and the move flags are held clear,
        // so the move path loads 0 at the first clk_core edge of the reset.
        // Byte 10 is sampled 80 ns after the reset branch starts its delay,
        // so a reset that comes later cannot stop the write being taken.
        for (int step = 0; step < 28; step++) begin
            logic [63:0] wall_value;
            logic [63:0] origin_value;
            real         delay;
            int          expectation;
            wall_value   = 64'(random_range(10, 100));
            origin_value = 64'(random_range(300, 60000));
            delay        = step * 12.0 + random_range(0, 9);
            expectation  = (delay > 81.0) ? EXPECT_TAKEN : EXPECT_EITHER;
            @(posedge clk_ring);
            fork
                begin
                    if (step % 2 == 0) ring_write(1'b0, REG_WALL, wall_value, expectation, outcome);
                    else ring_write(1'b0, REG_ORIGIN, origin_value, expectation, outcome);
                end
                begin
                    wait_ring(9);
                    #(delay);
                    pulse_core_reset(160.0);
                end
            join
            check_register(REG_WALL, model.read_register(REG_WALL));
            check_register(REG_ORIGIN, model.read_register(REG_ORIGIN));
            check_register(REG_NOT_TAKEN, {48'd0, model.not_taken});
            bring_up();
            probe_scan(model.shadow_origin + 16'(random_range(0, 1) * 200));
            settle_outputs();
        end
        set_register(REG_WALL, 64'd127);
        set_register(REG_ORIGIN, 64'd0);

        // access in the first cycle after the reset, with byte 10 of a WALL
        // write and a scan header at the first edges after the release
        @(posedge clk_ring);
        fork
            ring_write(1'b0, REG_WALL, 64'd33, EXPECT_EITHER, outcome);
            begin
                #(RING_PERIOD_NS + 1.0);
                pulse_core_reset(RING_PERIOD_NS * 10 - 3.0);
                offer_refused(header_beat(16'd40), 600, 1'b1);
            end
        join
        check_register(REG_WALL, model.read_register(REG_WALL));
        bring_up();
        wait_offer_taken(2000);
        beats.delete();
        add_law(beats, 30, 1'b0);
        close_scan(beats);
        send_beats(beats);
        settle_outputs();

        // law write across a core reset leaves the table invalid
        for (int step = 0; step < 4; step++) begin
            @(posedge clk_ring);
            fork
                ring_write(1'b1, 6'd5, law_set[5], EXPECT_EITHER, outcome);
                begin
                    wait_ring(10);
                    #(step * 40.0 + random_range(0, 30));
                    pulse_core_reset(160.0);
                end
            join
            wait_core_ready();
            check_register(REG_CONTROL, 64'd0);
            read_status(status);
            if (status[33] !== 1'b0) fail("law table valid after a core reset");
        end
        @(posedge clk_core);
        offer_refused(header_beat(16'd50), 200, 1'b1);
        for (int e = 0; e < LAWS; e++) begin
            if (e != 17) write_law_now(e, law_set[e]);
        end
        set_run(1'b1);
        header_forbidden = 1'b1;
        @(posedge clk_core);
        offer_refused(header_beat(16'd50), 1500, 1'b1);
        read_status(status);
        if (status[33] !== 1'b0) fail("law table valid with one entry missing");
        enables_headers = 1'b1;
        write_law_now(17, law_set[17]);
        wait_offer_taken(2000);
        beats.delete();
        add_law(beats, 30, 1'b0);
        close_scan(beats);
        send_beats(beats);
        settle_outputs();
        check_status_quiet();

        // The replay after a core reset must carry WALL and ORIGIN as
        // registers, although the last frame that the node saw was a law
        // write. No frame passes until the replay has ended.
        //
        // A final flag of the replayed CONTROL that is cleared at the next
        // clk_ring edge cannot be seen, since the core takes the held fields
        // within three clk_core cycles of the request.
        //
        // A core WALL register without reset cannot be seen either. The
        // replay after every reset writes WALL before the CONTROL that makes
        // the core ready, and the lanes read WALL only at a law start.
        set_register(REG_WALL, 64'd40);
        set_register(REG_ORIGIN, 64'd700);
        write_law_now(0, law_set[0]);
        wait_ring(2);
        pulse_core_reset(160.0);
        wait_ring(40);
        bring_up();
        probe_scan(16'd900);
        settle_outputs();
        check_status_quiet();

        // In test mode the tester drives the resets straight through, the
        // core alone and then both together.
        //
        // In functional mode a reset synchronizer that is bypassed as well
        // cannot be seen. The release then comes two clk_core edges early,
        // but every output holds its reset value through the 512-cycle clear,
        // and STATUS shows readiness through a copy whose lag has only a
        // lower bound. A first stage stuck at 1 or without reset releases one
        // edge early and cannot be seen for the same reason. An inverted
        // bypass select also sends the test-mode release through the
        // synchronizer, two edges late, and the clear hides that in the same
        // way.
        test_mode = 1'b1;
        wait_core(4);
        #(1.0);
        pulse_core_reset(160.0);
        wait_core(4);
        test_mode = 1'b0;
        bring_up();
        probe_scan(16'd901);
        settle_outputs();
        check_status_quiet();

        test_mode = 1'b1;
        wait_core(4);
        #(1.0);
        fork
            pulse_core_reset(160.0);
            pulse_ring_reset(160.0);
        join
        test_mode = 1'b0;
        wait_core_ready();
        check_register(REG_WALL, 64'd127);
        check_register(REG_ORIGIN, 64'd0);
        check_register(REG_NOT_TAKEN, 64'd0);
        load_laws();
        set_run(1'b1);
        probe_scan(16'd902);
        settle_outputs();
        check_status_quiet();

        memtest_reset_during();
    endtask

    // =======================================================================
    // Test: ring reset and both resets
    // =======================================================================
    task automatic test_ring_reset();
        int          outcome;
        logic [7:0]  frame[$];
        logic [7:0]  returned[$];
        bit          returned_valid[$];
        logic [63:0] data;
        logic [63:0] old_entry;
        logic [63:0] new_entry;
        bit          valid;

        probe_laws();
        bring_up();

        // mid-scan and mid-frame, after which the scan completes and run is clear
        fork
            begin
                @(posedge clk_core);
                send_scan(16'd60, 16, 80);
            end
            begin
                wait_core(1200);
                fork
                    ring_read(1'b0, REG_WALL, data, valid);
                    begin
                        wait_ring(5);
                        #(3.0);
                        pulse_ring_reset(160.0);
                    end
                join
                if (valid) fail("frame not cut by the ring reset");
            end
        join
        wait_ring(80);
        header_forbidden = 1'b1;
        settle_outputs();
        check_register(REG_CONTROL, 64'd0);
        check_register(REG_NOT_TAKEN, 64'd0);
        check_status_quiet();
        @(posedge clk_core);
        offer_refused(header_beat(16'd61), 800, 1'b0);
        set_run(1'b1);

        // frames starting at the first three edges after the release, of
        // which the first two are dropped whole and the third is handled
        for (int i = 0; i < 5; i++) begin
            int start;
            bit write;
            start = (i < 4) ? i % 2 + 1 : 3;
            write = i < 2;
            @(posedge clk_ring);
            #(5.0);
            rst_ring_n = 1'b0;
            #(160.0);
            @(posedge clk_ring);
            #(10.0);
            rst_ring_n = 1'b1;
            model.ring_reset();
            frame_for(frame, NODE_ADDRESS, {write, 1'b0, REG_WALL}, 64'd21);
            repeat (start - 1) @(posedge clk_ring);
            ring_send(frame, returned, returned_valid);
            if (start == 3) begin
                for (int b = 0; b < 8; b++) data[8*b +: 8] = returned[b + 2];
                if (returned[10] !== 8'h01 || !returned_valid[10]) fail("frame at the third edge not handled");
                else if (data !== 64'd127) fail($sformatf("WALL read at the third edge returned %h", data));
            end else if (returned_valid[10]) begin
                fail($sformatf("frame at edge %0d after ring reset handled", start));
            end
            wait_ring(40);
            check_register(REG_WALL, 64'd127);
        end
        set_register(REG_WALL, 64'd127);

        // shadows away from their reset values are replayed as reset values
        set_register(REG_WALL, 64'd20);
        set_register(REG_ORIGIN, 64'd300);
        set_run(1'b1);
        probe_scan(16'd310);
        probe_scan(16'd100);
        settle_outputs();
        @(posedge clk_ring);
        #(13.0);
        pulse_ring_reset(160.0);
        wait_ring(80);
        header_forbidden = 1'b1;
        check_register(REG_WALL, 64'd127);
        check_register(REG_ORIGIN, 64'd0);
        set_run(1'b1);
        probe_scan(16'd100);
        probe_scan(16'd310);
        settle_outputs();

        // ring reset around a law transfer leaves the old or the new entry
        // A replay start that also fires while the node sees the core in
        // reset, or is itself in reset, only reloads the held fields while no
        // request is up, which nothing can see at these clock rates. The core
        // takes a transfer within three clk_core cycles of its request, ahead
        // of the next clk_ring edge, and every request loads the fields anew.
        write_taken(REG_COMMAND, 64'd1);
        wait_core(700);
        // A reset before byte 10 leaves no trace. After it, the entry is
        // either the old one or the new one.
        for (int step = 0; step < 24; step++) begin
            real delay;
            old_entry = model.law_table[0];
            new_entry = law_word(random_range(40, 60) << 10, random_range(0, 4000), 0,
                                 random_range(60, 200));
            delay     = step * 12.0 + random_range(1, 11);
            model_alt = model.copy();
            @(posedge clk_ring);
            fork
                ring_write(1'b1, 6'd0, new_entry, EXPECT_EITHER, outcome);
                begin
                    wait_ring(9);
                    #(delay);
                    pulse_ring_reset(160.0);
                end
            join
            if (delay < 79.0 && outcome != -1) begin
                fail($sformatf("law write answered although the ring reset came %0.1f ns before byte 10",
                               80.0 - delay));
            end
            if (outcome == 0 || delay < 79.0) begin
                model_alt = null;
                model.law_table[0] = old_entry;
            end else begin
                model_alt.write_law(0, new_entry);
                model.law_table[0] = old_entry;
            end
            wait_ring(80);
            header_forbidden = 1'b1;
            set_run(1'b1);
            probe_scan(16'(1000 + step));
            settle_outputs();
            model_alt = null;
        end

        // WALL and ORIGIN transfers cut by a ring reset end at reset values
        for (int step = 0; step < 6; step++) begin
            @(posedge clk_ring);
            fork
                begin
                    if (step % 2 == 0) ring_write(1'b0, REG_WALL, 64'd9, EXPECT_EITHER, outcome);
                    else ring_write(1'b0, REG_ORIGIN, 64'd2000, EXPECT_EITHER, outcome);
                end
                begin
                    wait_ring(9);
                    #(step * 40.0 + random_range(1, 30));
                    pulse_ring_reset(160.0);
                end
            join
            model.ring_reset();
            wait_ring(80);
            header_forbidden = 1'b1;
            set_run(1'b1);
            probe_scan(16'(1100 + step));
            settle_outputs();
        end

        // both resets at their minimum length, in either order
        // The status request synchronizer's output flop needs no reset. It
        // follows a first stage that is reset, so it is 0 from the first
        // clk_ring edge in reset, and all it feeds is held in reset until then.
        for (int order = 0; order < 3; order++) begin
            @(posedge clk_core);
            send_scan(16'(1200 + order), 4, 40);
            wait_core(random_range(10, 800));
            #(1.5);
            fork
                begin
                    if (order == 2) #(60.0);
                    pulse_core_reset(160.0);
                end
                begin
                    if (order == 1) #(60.0);
                    pulse_ring_reset(160.0);
                end
            join
            wait_core_ready();
            check_register(REG_WALL, 64'd127);
            check_register(REG_ORIGIN, 64'd0);
            check_register(REG_CONTROL, 64'd0);
            check_register(REG_NOT_TAKEN, 64'd0);
            load_laws();
            set_run(1'b1);
            probe_scan(16'd5);
            settle_outputs();
            check_status_quiet();
        end

        // both resets at their minimum length after random traffic
        for (int round = 0; round < 6; round++) resets_after_traffic(round % 3);

        // core cleared while the ring is held in reset
        replay_after_ring_release();
    endtask

    // Random traffic leaves the core scanning, in a turnaround, behind a
    // slow or stalled DMA, dumping or clearing, with WALL and ORIGIN away
    // from their reset values and a frame passing the ring node. Both
    // resets then fall together (order 0), or the core reset up to 60 ns
    // ahead of the ring reset (order 1) or behind it (order 2).
    task automatic resets_after_traffic(int order);
        logic [63:0] data;
        bit          valid;

        set_register(REG_WALL, 64'(random_range(0, 126)));
        set_register(REG_ORIGIN, 64'(random_range(1, 65535)));
        if (random_chance(50)) request_dump();
        if (random_chance(30)) write_taken(REG_COMMAND, 64'd1);
        ready_mode    = random_range(READY_ALWAYS, READY_LOW);
        ready_percent = random_range(5, 90);

        fork
            begin
                while (!abort_stream) begin
                    @(posedge clk_core);
                    send_scan(16'(random_range(0, 65535)), random_range(0, 8), random_range(3, 60));
                end
            end
            begin
                wait_core(random_range(20, 6000));
                abort_stream = 1'b1;
                fork
                    ring_read(1'b0, REG_STATUS, data, valid);
                    begin
                        wait_ring(random_range(1, 8));
                        #(random_range(1, 79) * 0.5);
                        fork
                            begin
                                if (order == 2) #(random_range(1, 60));
                                pulse_core_reset(160.0);
                            end
                            begin
                                if (order == 1) #(random_range(1, 60));
                                pulse_ring_reset(160.0);
                            end
                        join
                    end
                join
            end
        join
        abort_stream = 1'b0;
        ready_mode   = READY_ALWAYS;

        wait_core_ready();
        check_register(REG_WALL, 64'd127);
        check_register(REG_ORIGIN, 64'd0);
        check_register(REG_CONTROL, 64'd0);
        check_register(REG_NOT_TAKEN, 64'd0);
        load_laws();
        set_run(1'b1);
        probe_scan(16'(random_range(0, 300)));
        settle_outputs();
        check_status_quiet();
    endtask

    // The node replays only after its own release, so here the core is out
    // of reset and cleared long before the replay starts. A write at the
    // first handled edge lands inside the replay and is refused, and the
    // STATUS read straight after it must not show the core ready, because
    // the copy only lags the core.
    task automatic replay_after_ring_release();
        int          outcome;
        logic [63:0] status;

        @(posedge clk_core);
        #(1.5);
        rst_ring_n = 1'b0;
        pulse_core_reset(160.0);
        wait_core(720);
        @(posedge clk_ring);
        #(10.0);
        rst_ring_n = 1'b1;
        model.ring_reset();
        repeat (2) @(posedge clk_ring);

        ring_write(1'b0, REG_WALL, 64'd127, EXPECT_EITHER, outcome);
        read_status(status);
        if (outcome != 0) begin
            fail("write at the first handled edge after the ring release taken, so the replay went unchecked");
        end else if (status[32]) begin
            fail($sformatf("STATUS %h reports the core ready while its replay runs", status));
        end

        wait_core_ready();
        check_register(REG_WALL, 64'd127);
        check_register(REG_CONTROL, 64'd0);
        check_register(REG_NOT_TAKEN, {48'd0, model.not_taken});
        load_laws();
        set_run(1'b1);
        probe_scan(16'd6);
        settle_outputs();
        check_status_quiet();
    endtask

    // =======================================================================
    // Test: every top-view slot
    // =======================================================================
    // Every slot is filled and scanned again at once with lower amplitudes,
    // which must merge with the fill. The window then moves by its full
    // length twice, and every slot is scanned again, first in ascending and
    // then in descending order. Each must read zero before its own fill,
    // whatever the fills of the slots before it did. STATUS is read at scan
    // counts 768 and 1,024, and the closing dump carries bit 10 of the count.
    //
    // The window then follows the probe one position at a time, and the
    // scan at each new origin must merge with the row that the descending
    // pass left in its slot.
    //
    // Each pass scans lower than the pass before it, so a stale row always
    // shows in the merge and a lost row always shows in its absence.
    //
    // Last, the origin jumps 256 times by 257 positions, so each slot in turn
    // is the last that a full clear reaches.
    task automatic test_slots();
        vvp_model aimed;
        random_laws();
        pixel_laws();
        bring_up();
        for (int p = 0; p < SLOTS; p++) begin
            slot_scan(16'(p), 1'b1);
            slot_scan(16'(p), 1'b0);
        end
        settle_outputs();
        set_register(REG_ORIGIN, 64'd256);
        for (int p = SLOTS; p < 2 * SLOTS; p++) level_scan(16'(p), 151, 199);
        settle_outputs();
        check_status_quiet();
        set_register(REG_ORIGIN, 64'd512);
        for (int p = 3 * SLOTS - 1; p >= 2 * SLOTS; p--) level_scan(16'(p), 101, 150);
        settle_outputs();
        request_dump();
        wait_dumps_done(1);
        settle_outputs();
        check_status_quiet();

        // each move lands after the row update of the scan before it
        for (int p = 2 * SLOTS + 1; p <= 3 * SLOTS; p++) begin
            while (scan_open || turnaround_wait) @(posedge clk_core);
            write_taken(REG_ORIGIN, 64'(p));
            level_scan(16'(p), 51, 100);
        end
        settle_outputs();
        check_status_quiet();

        // full clears that end on the slot of a waiting row update
        aimed = model;
        for (int k = 1; k <= SLOTS; k++) move_before_row_check(16'(3 * SLOTS + 257 * k));
        settle_outputs();
        if (model != aimed) fail("an ORIGIN move landed after the row check of its scan, so its wait went unchecked");
        check_status_quiet();
    endtask

    // The scan at the last position that the move brings in ends first, and
    // the move reaches the core late in its sweep, so that the row check
    // waits for the clear and then reads the slot that the clear left last.
    // The scan lies outside the old window, so a move that lands after the
    // row check gives the same row and only the window flag differs.
    localparam int MOVE_DELAY = 1870 - SWEEP_SAVING;

    task automatic move_before_row_check(logic [15:0] origin);
        logic [15:0]    position;
        vvp_scan_result result;

        position = origin + 16'd255;
        level_scan(position, 1, 50);
        while (core_cycle < scan_close_cycle + MOVE_DELAY) @(posedge clk_core);

        model_alt       = model.copy();
        last_result_alt = model.results[$];
        result          = new model.results[$];
        result.in_window = 1'b1;
        model.results[$] = result;
        last_result      = result;
        write_taken(REG_ORIGIN, 64'(origin));
        for (int c = 0; c < COLUMNS; c++) model.top_view[position[7:0]][c] = result.top[c];
    endtask

    // The same late move, by 257 positions, takes the scan's position out of
    // the window instead, while its slot holds a higher row. The row check
    // waits for the clear and then finds the position outside, so the top row
    // must carry this scan alone and the window flag must be clear.
    task automatic move_out_before_row_check();
        logic [15:0] origin;
        logic [15:0] position;
        vvp_model    aimed;

        origin   = model.shadow_origin + 16'd257;
        position = origin - 16'd2;
        slot_scan(position, 1'b1);
        settle_outputs();

        model_alt = model.copy();
        model.set_origin(origin);
        aimed = model;
        level_scan(position, 1, 50);
        while (core_cycle < scan_close_cycle + MOVE_DELAY) @(posedge clk_core);
        write_taken(REG_ORIGIN, 64'(origin));
        settle_outputs();
        if (model != aimed) fail("an ORIGIN move landed after the row check of its scan, so its wait went unchecked");
        model_alt = null;
    endtask

    // =======================================================================
    // Test: law table validity
    // =======================================================================
    // Each entry in turn is left out after a core reset, and the table
    // must stay invalid until that entry arrives.
    //
    // Sweep mode that ends one cycle late after the power-up clear cannot be
    // seen, since no sample reaches a lane before the table is loaded again,
    // 64 frames after the reset at the soonest. Nor can sweep mode that is
    // cleared in every idle cycle, because it is set only as the engine
    // leaves idle for a sweep and is cleared as every turnaround ends.
    //
    // The memory test runs here at full length, then with the diagnostic bit
    // on a lane slab macro and on the law table. The first core reset of
    // the loop must clear the last result.
    task automatic test_law_valid();
        logic [63:0] status;
        int          missing;
        random_laws();
        bring_up();
        memtest_scan_after();
        set_run(1'b0);
        memtest_diagnostic(5);
        memtest_diagnostic(14);
        for (int i = 0; i < LAWS; i++) begin
            missing = (i * 37) % LAWS;
            @(posedge clk_core);
            #(2.0);
            pulse_core_reset(160.0);
            wait_core_ready();
            for (int e = 0; e < LAWS; e++) begin
                if (e != missing) write_law_now(e, law_set[e]);
            end
            wait_ring(12);
            read_status(status);
            if (status[33] !== 1'b0) fail($sformatf("law table valid without entry %0d", missing));
            write_law_now(missing, law_set[missing]);
            wait_ring(12);
            read_status(status);
            if (status[33] !== 1'b1) fail($sformatf("law table invalid after entry %0d arrived last", missing));
        end
        set_run(1'b1);
        @(posedge clk_core);
        send_scan(16'd77, 16, 20);
        settle_outputs();
        check_status_quiet();
    endtask

    // =======================================================================
    // Test: random traffic
    // =======================================================================
    task automatic test_random();
        int          action;
        int          laws;
        int          samples;
        logic [15:0] position;
        beat_t       beats[$];

        random_laws();
        bring_up();
        position = 16'(random_range(0, 65535));
        set_register(REG_ORIGIN, 64'(position - 16'(random_range(0, 255))));

        for (int round = 0; round < 40; round++) begin
            action = random_range(0, 99);
            if (action < 55) begin
                position = position + 16'(random_range(-2, 3));
                @(posedge clk_core);
                laws    = random_range(0, 20);
                samples = random_range(1, 120);

                // laws shorter than three beats wait for the six-cycle fetch
                stall_allowed = samples < 3;
                longest_wait  = 0;
                send_scan(position, laws, samples);
                stall_allowed = 1'b0;
                if (samples < 3 && longest_wait > LAW_WRITE_WAIT) begin
                    fail($sformatf("beat of a %0d-beat law waited %0d cycles, limit %0d",
                                   samples, longest_wait, LAW_WRITE_WAIT));
                end
            end else if (action < 62) begin
                settle_outputs();
                set_register(REG_WALL, 64'(random_range(0, 127)));
            end else if (action < 68) begin
                settle_outputs();
                set_register(REG_ORIGIN, 64'(position - 16'(random_range(-20, 300))));
            end else if (action < 74) begin
                if (dumps_due == 0) request_dump();
            end else if (action < 78) begin
                settle_outputs();
                write_taken(REG_COMMAND, 64'd1);
                wait_core(600);
            end else if (action < 86) begin
                ready_mode    = random_range(0, 1);
                ready_percent = random_range(1, 90);
            end else if (action < 90) begin
                settle_outputs();
                write_law_now(random_range(0, 63), law_word(random_range(0, 65535), random_range(0, 40000),
                                                            random_range(-2048, 2048), random_range(-200, 600)));
                wait_ring(8);
            end else if (action < 94) begin
                beats.delete();
                beats.push_back(header_beat(position));
                add_law(beats, random_range(3, 50), 1'b1);
                position = position + 16'd1;
                beats.push_back(header_beat(position));
                // three beats after a header inside a scan before the next law start
                for (int n = 0; n < 3; n++) beats.push_back(make_beat(noise_word(), BEAT_SAMPLE));
                add_law(beats, random_range(3, 50), 1'b1);
                close_scan(beats);
                @(posedge clk_core);
                send_beats(beats);
            end else begin
                @(posedge clk_core);
                beats.delete();
                beats.push_back(header_beat(position, 1'b1));
                send_beats(beats);
            end
        end
        ready_mode = READY_ALWAYS;
        settle_outputs();

        // an ORIGIN move in the last round may still be clearing slots
        wait_core(256);
        check_status_quiet();
    endtask

    // =======================================================================
    // Run
    // =======================================================================
    initial begin
        int seed;
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        verbose = $test$plusargs("verbose");
        if (!$value$plusargs("trace=%d", trace_from)) trace_from = -1;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 8.333;
        if (test_name == "slots") watchdog_ns = 30.0e6;
        if (test_name == "registers") watchdog_ns = 16.0e6;
        random_state ^= {32'(seed), $urandom};
        if (random_state == 0) random_state = 64'd1;

        fork
            forever #(core_period_ns / 2.0) clk_core = ~clk_core;
            begin
                #(random_range(1, 39) * 0.5);
                forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
            end
        join_none

        note($sformatf("test %s, clk_core period %0.3f ns, %0d pixels merged per cycle", test_name,
                       core_period_ns, vvp_config::MERGE_PIXELS));
        if (vvp_config::MERGE_PIXELS != 8 && vvp_config::MERGE_PIXELS != 4) begin
            fail($sformatf("MERGE_PIXELS %0d, for which no turnaround bound is given", vvp_config::MERGE_PIXELS));
        end
        power_on();

        case (test_name)
            "workload":   test_workload();
            "raster":     test_raster();
            "window":     test_window();
            "dma":        test_dma();
            "dump":       test_dump();
            "registers":  test_registers();
            "core_reset": test_core_reset();
            "ring_reset": test_ring_reset();
            "random":     test_random();
            "slots":      test_slots();
            "law_valid":  test_law_valid();
            default:      fail($sformatf("unknown test %s", test_name));
        endcase

        if (model.results.size() != 0) fail("scans left without packets");
        if (dumps_due != 0) fail("dump left unfinished");
        if (stall_cycles != 0) fail($sformatf("%0d acquisition stall cycles", stall_cycles));
        note($sformatf("%0d scans accepted, %0d received, %0d dropped, %0d dump rows, %0d ring frames, %0d cut",
                       scans_accepted, scans_received, dropped_count, dump_rows_seen, frames_handled,
                       frames_dropped));
        finish_run();
    end

endmodule
