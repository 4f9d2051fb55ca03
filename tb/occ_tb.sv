`timescale 1ns/1ps

module occ_tb;

    localparam real SCAN_PERIOD = 10.0;
    localparam real WIDTH_LIMIT = 0.45;
    localparam int TEST_SESSIONS = 4;
    localparam int CAPTURES_PER_SESSION = 100;
    localparam real FUNC_TIME = 400.0;
    localparam real TIME_LIMIT = 200000.0;
    localparam int BRANCHES = 6;
    localparam int FAST = 0;
    localparam int SCAN = 1;
    localparam int NONE = 2;
    localparam int FUNC = 0;
    localparam int SHIFT = 1;
    localparam int CAPTURE = 2;

    // clocks and test controls
    logic       clk_dp = 1'b0;
    logic       clk_obs = 1'b0;
    logic       scan_clk = 1'b0;
    logic       test_mode = 1'b0;
    logic       scan_en = 1'b0;
    logic       test_capture_sel = 1'b0;
    logic       rst_dp_n = 1'b0;
    logic       rst_obs_n = 1'b0;
    logic [3:0] dp_enable = 4'b0001;
    logic [1:0] obs_enable = 2'b01;

    logic       dp_reset;
    logic       obs_reset;
    logic       dp_reset_async_n;
    logic       obs_reset_async_n;
    logic [3:0] dp_clock;
    logic [1:0] obs_clock;
    logic [5:0] branch_clock;

    // design under test, connected as in the top level
    dse_reset_sync u_rst_dp (
        .clk           (dp_clock[0]),
        .reset_in_n    (rst_dp_n),
        .reset         (dp_reset),
        .reset_async_n (dp_reset_async_n)
    );

    dse_reset_sync u_rst_obs (
        .clk           (obs_clock[0]),
        .reset_in_n    (rst_obs_n),
        .reset         (obs_reset),
        .reset_async_n (obs_reset_async_n)
    );

    dse_occ #(
        .BRANCHES (4)
    ) u_occ_dp (
        .clock          (clk_dp),
        .scan_clock     (scan_clk),
        .test_mode      (test_mode),
        .scan_enable    (scan_en),
        .capture_select (~test_capture_sel),
        .branch_enable  (dp_enable),
        .domain_reset   (dp_reset),
        .branch_clock   (dp_clock)
    );

    dse_occ #(
        .BRANCHES (2)
    ) u_occ_obs (
        .clock          (clk_obs),
        .scan_clock     (scan_clk),
        .test_mode      (test_mode),
        .scan_enable    (scan_en),
        .capture_select (test_capture_sel),
        .branch_enable  (obs_enable),
        .domain_reset   (obs_reset),
        .branch_clock   (obs_clock)
    );

    assign branch_clock = {obs_clock, dp_clock};

    // check bookkeeping
    int passed = 0;
    int failed = 0;

    task automatic check(input bit ok, input string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 25) begin
                $display("FAIL at %0.3f ns: %s", $realtime, what);
            end
        end
    endtask

    function automatic string branch_name(input int branch);
        case (branch)
            0: return "dp free";
            1: return "dp config";
            2: return "dp sample";
            3: return "dp solver";
            4: return "obs free";
            default: return "obs capture";
        endcase
    endfunction

    function automatic string padded(input string text, input int width);
        string result;
        result = text;
        while (result.len() < width) begin
            result = {result, " "};
        end
        return result;
    endfunction

    function automatic int domain_of(input int branch);
        return branch < 4 ? 0 : 1;
    endfunction

    function automatic real round_ps(input real value);
        return $floor(value * 1000.0 + 0.5) / 1000.0;
    endfunction

    // fast clocks, free running at random phases, with the grade's periods
    // from +dp_period_ns and +obs_period_ns
    real     dp_period = 0.888889;
    real     obs_period = 1.777778;
    real     fast_phase [2];
    real     fast_rise [2] = '{-1.0, -1.0};
    real     fast_fall [2] = '{-1.0, -1.0};
    real     scan_rise = -1.0;
    real     scan_fall = -1.0;
    bit      clocks_go = 1'b0;

    function automatic real fast_period(input int domain);
        return domain == 0 ? dp_period : obs_period;
    endfunction

    function automatic real period_of(input int source, input int domain);
        return source == SCAN ? SCAN_PERIOD : fast_period(domain);
    endfunction

    // edge 2k is the k-th rising edge, edge 2k+1 the falling edge after it
    function automatic real edge_time(input int domain, input longint index);
        return round_ps(fast_phase[domain] + index * fast_period(domain) / 2.0);
    endfunction

    function automatic longint first_edge_after(input int domain, input real after);
        longint index;
        index = longint'($floor((after - fast_phase[domain]) / (fast_period(domain) / 2.0)));
        if (index < 0) begin
            index = 0;
        end
        while (edge_time(domain, index) <= after) begin
            index++;
        end
        return index;
    endfunction

    function automatic real next_fall_after(input int domain, input real after);
        longint index;
        index = first_edge_after(domain, after);
        if (index % 2 == 0) begin
            index++;
        end
        return edge_time(domain, index);
    endfunction

    initial begin : dp_generator
        longint index;
        wait (clocks_go);
        index = 0;
        forever begin
            #(edge_time(0, index) - $realtime);
            if (index % 2 == 0) begin
                fast_rise[0] = $realtime;
                clk_dp = 1'b1;
            end else begin
                fast_fall[0] = $realtime;
                clk_dp = 1'b0;
            end
            index++;
        end
    end

    initial begin : obs_generator
        longint index;
        wait (clocks_go);
        index = 0;
        forever begin
            #(edge_time(1, index) - $realtime);
            if (index % 2 == 0) begin
                fast_rise[1] = $realtime;
                clk_obs = 1'b1;
            end else begin
                fast_fall[1] = $realtime;
                clk_obs = 1'b0;
            end
            index++;
        end
    end

    // branch enables, registered in each domain, with the free branches always enabled
    logic [15:0] dp_lfsr = 16'hace1;
    logic [15:0] obs_lfsr = 16'h5a3c;

    always @(posedge clk_dp) begin
        dp_lfsr <= {dp_lfsr[14:0], dp_lfsr[15] ^ dp_lfsr[13] ^ dp_lfsr[12] ^ dp_lfsr[10]};
        dp_enable <= {dp_lfsr[3:1], 1'b1};
    end

    always @(posedge clk_obs) begin
        obs_lfsr <= {obs_lfsr[14:0], obs_lfsr[15] ^ obs_lfsr[13] ^ obs_lfsr[12] ^ obs_lfsr[10]};
        obs_enable <= {obs_lfsr[1], 1'b1};
    end

    // reset synchronizer reference
    logic [1:0] dp_reset_model = 2'b11;
    logic [1:0] obs_reset_model = 2'b11;

    always @(posedge clk_dp or negedge rst_dp_n) begin
        if (!rst_dp_n) begin
            dp_reset_model <= 2'b11;
        end else begin
            dp_reset_model <= {dp_reset_model[0], 1'b0};
        end
    end

    always @(posedge clk_obs or negedge rst_obs_n) begin
        if (!rst_obs_n) begin
            obs_reset_model <= 2'b11;
        end else begin
            obs_reset_model <= {obs_reset_model[0], 1'b0};
        end
    end

    // windows, each one mode between two changes of the test controls
    bit  monitoring = 1'b0;
    int  phase = FUNC;
    int  capture_domain = 0;
    int  window_fast [BRANCHES];
    int  window_scan [BRANCHES];
    int  window_expected [BRANCHES];
    real window_first_rise [BRANCHES];
    int  window_shift_edges = 0;
    bit  func_counting [2];

    int  total_fast [BRANCHES];
    int  total_scan [BRANCHES];
    int  total_glitch [BRANCHES];
    int  capture_pulses [BRANCHES];
    real min_high [BRANCHES][2];
    real min_low [BRANCHES][2];
    real min_low_mixed [BRANCHES];
    int  captures [2] = '{0, 0};
    int  shift_edges = 0;
    int  scan_en_changes = 0;
    int  scan_en_near [2] = '{0, 0};
    int  func_windows = 0;

    task automatic close_window();
        for (int branch = 0; branch < BRANCHES; branch++) begin
            case (phase)
                FUNC: begin
                    check(window_fast[branch] == window_expected[branch],
                          $sformatf("%s: %0d pulses in functional mode, %0d enabled", branch_name(branch), window_fast[branch], window_expected[branch]));
                end
                SHIFT: begin
                    check(window_fast[branch] == 0 && window_scan[branch] == window_shift_edges,
                          $sformatf("%s: %0d scan and %0d fast pulses in shift, %0d scan edges sent", branch_name(branch), window_scan[branch], window_fast[branch], window_shift_edges));
                end
                default: begin
                    check(window_fast[branch] == (domain_of(branch) == capture_domain ? 2 : 0),
                          $sformatf("%s: %0d pulses in a capture of the %s domain", branch_name(branch), window_fast[branch], capture_domain == 0 ? "dp" : "obs"));
                end
            endcase
            check(phase == SHIFT || window_scan[branch] == 0,
                  $sformatf("%s: %0d scan pulses outside shift", branch_name(branch), window_scan[branch]));
        end
    endtask

    task automatic open_window(input int next);
        if (monitoring) begin
            close_window();
        end
        phase = next;
        window_shift_edges = 0;
        func_counting[0] = 1'b0;
        func_counting[1] = 1'b0;
        for (int branch = 0; branch < BRANCHES; branch++) begin
            window_fast[branch] = 0;
            window_scan[branch] = 0;
            window_expected[branch] = 0;
            window_first_rise[branch] = -1.0;
        end
        if (next == CAPTURE) begin
            captures[capture_domain]++;
        end
        if (next == FUNC) begin
            func_windows++;
        end
    endtask

    // functional expectation, an edge for every low phase with enable or reset high
    always @(negedge clk_dp) begin
        if (phase == FUNC) begin
            func_counting[0] = 1'b1;
        end
    end

    always @(negedge clk_obs) begin
        if (phase == FUNC) begin
            func_counting[1] = 1'b1;
        end
    end

    always @(posedge clk_dp) begin
        if (monitoring && phase == FUNC && func_counting[0]) begin
            for (int branch = 0; branch < 4; branch++) begin
                window_expected[branch] += (dp_enable[branch] | dp_reset_model[1]) ? 1 : 0;
            end
        end
    end

    always @(posedge clk_obs) begin
        if (monitoring && phase == FUNC && func_counting[1]) begin
            for (int branch = 0; branch < 2; branch++) begin
                window_expected[4 + branch] += (obs_enable[branch] | obs_reset_model[1]) ? 1 : 0;
            end
        end
    end

    // reset synchronizers against the reference
    always @(negedge clk_dp) begin
        if (monitoring) begin
            check(dp_reset === dp_reset_model[1] && dp_reset_async_n === !dp_reset_model[1],
                  "dp reset synchronizer differs from its reference");
        end
    end

    always @(negedge clk_obs) begin
        if (monitoring) begin
            check(obs_reset === obs_reset_model[1] && obs_reset_async_n === !obs_reset_model[1],
                  "obs reset synchronizer differs from its reference");
        end
    end

    always @(negedge rst_dp_n) begin
        #0.001;
        if (monitoring) begin
            check(dp_reset === 1'b1 && dp_reset_async_n === 1'b0, "dp reset not asserted at once");
        end
    end

    always @(negedge rst_obs_n) begin
        #0.001;
        if (monitoring) begin
            check(obs_reset === 1'b1 && obs_reset_async_n === 1'b0, "obs reset not asserted at once");
        end
    end

    // branch clock monitors
    real rise_time [BRANCHES];
    real fall_time [BRANCHES];
    int  rise_source [BRANCHES];
    int  last_fall_source [BRANCHES];

    task automatic branch_rose(input int branch);
        int  domain;
        int  source;
        real now;
        real low;
        now = $realtime;
        domain = domain_of(branch);
        if (scan_rise == now && (phase == SHIFT || fast_rise[domain] != now)) begin
            source = SCAN;
        end else if (fast_rise[domain] == now) begin
            source = FAST;
        end else begin
            source = NONE;
        end
        rise_source[branch] = source;
        rise_time[branch] = now;
        if (!monitoring) begin
            return;
        end
        check(source != NONE && branch_clock[branch] === 1'b1,
              $sformatf("%s rises with no clock edge behind it", branch_name(branch)));
        if (source == NONE) begin
            total_glitch[branch]++;
            return;
        end
        // a low phase between edges of two clocks is held to the fast clock's limit
        if (fall_time[branch] >= 0.0) begin
            low = now - fall_time[branch];
            if (last_fall_source[branch] == source) begin
                check(low >= WIDTH_LIMIT * period_of(source, domain) - 0.0005,
                      $sformatf("%s low for %0.3f ns only", branch_name(branch), low));
                if (low < min_low[branch][source]) begin
                    min_low[branch][source] = low;
                end
            end else begin
                check(low >= WIDTH_LIMIT * fast_period(domain) - 0.0005,
                      $sformatf("%s low for %0.3f ns only between two clocks", branch_name(branch), low));
                if (low < min_low_mixed[branch]) begin
                    min_low_mixed[branch] = low;
                end
            end
        end
        if (source == SCAN) begin
            window_scan[branch]++;
            total_scan[branch]++;
        end else begin
            window_fast[branch]++;
            total_fast[branch]++;
            if (phase == CAPTURE) begin
                capture_pulses[branch]++;
                if (window_first_rise[branch] < 0.0) begin
                    window_first_rise[branch] = now;
                end else begin
                    check(now - window_first_rise[branch] - fast_period(domain) < 0.0015 && window_first_rise[branch] + fast_period(domain) - now < 0.0015,
                          $sformatf("%s capture pulses %0.3f ns apart", branch_name(branch), now - window_first_rise[branch]));
                end
            end
        end
    endtask

    task automatic branch_fell(input int branch);
        int  domain;
        int  source;
        int  fall_source;
        real now;
        real high;
        now = $realtime;
        domain = domain_of(branch);
        source = rise_source[branch];
        fall_time[branch] = now;
        if (!monitoring) begin
            return;
        end
        if (scan_fall == now && (source == SCAN || fast_fall[domain] != now)) begin
            fall_source = SCAN;
        end else if (fast_fall[domain] == now) begin
            fall_source = FAST;
        end else begin
            fall_source = NONE;
        end
        check(branch_clock[branch] === 1'b0 && fall_source != NONE,
              $sformatf("%s falls with no clock edge behind it", branch_name(branch)));
        check(source == NONE || source == fall_source,
              $sformatf("%s pulse ends on another clock's edge", branch_name(branch)));

        // a pulse with no rising clock edge is judged against the clock that ended it
        if (source == NONE) begin
            source = fall_source == NONE ? FAST : fall_source;
        end
        last_fall_source[branch] = fall_source;
        high = now - rise_time[branch];
        check(high >= WIDTH_LIMIT * period_of(source, domain) - 0.0005,
              $sformatf("%s high for %0.3f ns only", branch_name(branch), high));
        if (high < min_high[branch][source]) begin
            min_high[branch][source] = high;
        end
    endtask

    for (genvar branch = 0; branch < BRANCHES; branch++) begin : g_monitor
        always @(posedge branch_clock[branch]) begin
            branch_rose(branch);
        end

        always @(negedge branch_clock[branch]) begin
            branch_fell(branch);
        end
    end

    // stimulus
    function automatic real random_between(input real low, input real high);
        return round_ps(low + (high - low) * ($urandom_range(0, 1000000) / 1000000.0));
    endfunction

    // uniform in a window, or within 5 ps of an edge of either fast clock
    function automatic real pick_time(input real earliest, input real spread, input bit exact_edges);
        int  domain;
        int  offset;
        real base;
        real edge_at;
        base = random_between(earliest, earliest + spread);
        case ($urandom_range(0, 2))
            0: return base;
            default: begin
                domain = $urandom_range(0, 1);
                edge_at = edge_time(domain, first_edge_after(domain, base));
                offset = $urandom_range(0, 10) - 5;
                if (offset == 0 && !exact_edges) begin
                    offset = 1;
                end
                return edge_at + offset / 1000.0;
            end
        endcase
    endfunction

    function automatic real clear_of_edges(input real when);
        real moved;
        moved = when;
        for (int round = 0; round < 4; round++) begin
            for (int domain = 0; domain < 2; domain++) begin
                if (edge_time(domain, first_edge_after(domain, moved - 0.0005)) == moved) begin
                    moved = moved + 0.001;
                end
            end
        end
        return moved;
    endfunction

    // scan_en changes within 5 ps of an edge of each fast clock
    task automatic count_scan_en_change();
        real when;
        real after;
        when = $realtime;
        scan_en_changes++;
        for (int domain = 0; domain < 2; domain++) begin
            after = edge_time(domain, first_edge_after(domain, when - 0.0055));
            if (after <= when + 0.0055) begin
                scan_en_near[domain]++;
            end
        end
    endtask

    task automatic wait_until(input real when);
        if (when > $realtime) begin
            #(when - $realtime);
        end
    endtask

    task automatic scan_pulse();
        scan_rise = $realtime;
        scan_clk = 1'b1;
        window_shift_edges++;
        shift_edges++;
        #(SCAN_PERIOD / 2.0);
        scan_fall = $realtime;
        scan_clk = 1'b0;
    endtask

    // the first scan edge waits for a falling edge of each fast clock, which
    // loads the select registers, and then for 45% of that clock's period, so
    // that a functional pulse ending on that falling edge keeps its low time
    task automatic shift_burst(input real scan_en_rose);
        real start;
        real ready;
        int  edges;
        start = 0.0;
        for (int domain = 0; domain < 2; domain++) begin
            ready = next_fall_after(domain, scan_en_rose) + WIDTH_LIMIT * fast_period(domain);
            if (ready > start) begin
                start = ready;
            end
        end
        wait_until(start + random_between(0.001, 3.0));
        edges = $urandom_range(1, 5);
        for (int edge_index = 0; edge_index < edges; edge_index++) begin
            scan_pulse();
            if (edge_index < edges - 1) begin
                #(SCAN_PERIOD / 2.0);
            end
        end
    endtask

    task automatic functional_window();
        real finish;
        real when;
        finish = $realtime + FUNC_TIME;
        if ($urandom_range(0, 1) == 1) begin
            wait_until(clear_of_edges(random_between($realtime + 20.0, $realtime + 200.0)));
            case ($urandom_range(0, 2))
                0: rst_dp_n = 1'b0;
                1: rst_obs_n = 1'b0;
                default: begin
                    rst_dp_n = 1'b0;
                    rst_obs_n = 1'b0;
                end
            endcase
            when = clear_of_edges(random_between($realtime + 20.0, $realtime + 40.0));
            wait_until(when);
            rst_dp_n = 1'b1;
            wait_until(clear_of_edges(when + random_between(0.0, 5.0)));
            rst_obs_n = 1'b1;
        end
        wait_until(finish);
    endtask

    task automatic test_session(input int session);
        real rose;
        real fell;

        // functional to shift
        rose = clear_of_edges(pick_time($realtime, 5.0, 1'b0));
        wait_until(rose);
        test_mode = 1'b1;
        scan_en = 1'b1;
        open_window(SHIFT);

        for (int capture = 0; capture < CAPTURES_PER_SESSION; capture++) begin
            test_capture_sel = capture % 2 == 1;
            shift_burst(rose);

            // shift to capture
            fell = pick_time($realtime + 0.001, 8.0, 1'b1);
            wait_until(fell);
            capture_domain = test_capture_sel ? 1 : 0;
            scan_en = 1'b0;
            count_scan_en_change();
            open_window(CAPTURE);

            // capture to shift, after eight cycles of the selected clock
            rose = pick_time(fell + 8.0 * fast_period(capture_domain), 15.0, 1'b1);
            wait_until(rose);
            scan_en = 1'b1;
            count_scan_en_change();
            open_window(SHIFT);
        end
        shift_burst(rose);

        // shift to functional
        wait_until(clear_of_edges(pick_time($realtime + 0.001, 5.0, 1'b0)));
        test_mode = 1'b0;
        scan_en = 1'b0;
        open_window(FUNC);
    endtask

    // summary
    task automatic print_summary();
        $display("pulse counts, then the shortest high and low times in ns and in %% of the period");
        $display("%s  fast  scan capture  %s  %s  %s  %s  %s", padded("branch", 12), padded("fast high", 12),
                 padded("fast low", 12), padded("scan high", 12), padded("scan low", 12), "low between clocks");
        for (int branch = 0; branch < BRANCHES; branch++) begin
            $display("%s %5d %5d %7d  %6.3f (%2.0f%%)  %6.3f (%2.0f%%)  %6.3f (%2.0f%%)  %6.3f (%2.0f%%)  %6.3f (%2.0f%%)",
                     padded(branch_name(branch), 12), total_fast[branch], total_scan[branch], capture_pulses[branch],
                     min_high[branch][FAST], 100.0 * min_high[branch][FAST] / fast_period(domain_of(branch)),
                     min_low[branch][FAST], 100.0 * min_low[branch][FAST] / fast_period(domain_of(branch)),
                     min_high[branch][SCAN], 100.0 * min_high[branch][SCAN] / SCAN_PERIOD,
                     min_low[branch][SCAN], 100.0 * min_low[branch][SCAN] / SCAN_PERIOD,
                     min_low_mixed[branch], 100.0 * min_low_mixed[branch] / fast_period(domain_of(branch)));
        end
        $display("captures: %0d of dp, %0d of obs; %0d scan edges sent; %0d functional windows; %0d pulses with no clock edge",
                 captures[0], captures[1], shift_edges, func_windows, total_glitch.sum());
        $display("scan_en changes between shift and capture: %0d, within 5 ps of a clk_dp edge %0d, of a clk_obs edge %0d",
                 scan_en_changes, scan_en_near[0], scan_en_near[1]);
        $display("%0d passed, %0d failed", passed, failed);
    endtask

    initial begin : watchdog
        #(TIME_LIMIT);
        check(1'b0, "time limit reached");
        print_summary();
        $stop;
    end

    initial begin : stimulus
        int seed;
        seed = 1;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        void'($value$plusargs("dp_period_ns=%f", dp_period));
        void'($value$plusargs("obs_period_ns=%f", obs_period));
        if (dp_period <= 0.0 || obs_period <= 0.0) begin
            $fatal(1, "clock periods %0.6f and %0.6f ns", dp_period, obs_period);
        end
        for (int branch = 0; branch < BRANCHES; branch++) begin
            fall_time[branch] = -1.0;
            last_fall_source[branch] = NONE;
            min_low_mixed[branch] = 1.0e9;
            rise_source[branch] = NONE;
            total_fast[branch] = 0;
            total_scan[branch] = 0;
            total_glitch[branch] = 0;
            capture_pulses[branch] = 0;
            for (int source = 0; source < 2; source++) begin
                min_high[branch][source] = 1.0e9;
                min_low[branch][source] = 1.0e9;
            end
        end
        fast_phase[0] = random_between(0.1, 0.8);
        fast_phase[1] = random_between(0.1, 1.7);
        $display("period: clk_dp %0.3f ps, clk_obs %0.3f ps", 1000.0 * dp_period, 1000.0 * obs_period);
        $display("seed %0d, clk_dp phase %0.3f ns, clk_obs phase %0.3f ns", seed, fast_phase[0], fast_phase[1]);
        clocks_go = 1'b1;

        // power-up in functional mode, both resets held for 20 ns
        wait_until(clear_of_edges(10.0));
        monitoring = 1'b1;
        open_window(FUNC);
        func_counting[0] = 1'b1;
        func_counting[1] = 1'b1;
        wait_until(clear_of_edges(20.0 + random_between(0.0, 2.0)));
        rst_dp_n = 1'b1;
        wait_until(clear_of_edges($realtime + random_between(0.0, 2.0)));
        rst_obs_n = 1'b1;
        functional_window();

        for (int session = 0; session < TEST_SESSIONS; session++) begin
            test_session(session);
            functional_window();
        end

        close_window();
        monitoring = 1'b0;
        print_summary();
        if (failed > 0) begin
            $stop;
        end
        $finish;
    end

endmodule
