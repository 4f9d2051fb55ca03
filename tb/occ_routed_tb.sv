`timescale 1ns/1fs

module occ_routed_tb;

    // probe table of the netlist cut, written with it
    `include "occ_probes.svh"

    localparam real SCAN_PERIOD = 10.0;
    localparam real SHIFT_WAIT = 4.0;
    localparam real WIDTH_LIMIT = 0.45;
    localparam real SPACING_LIMIT = 0.01;
    localparam real MIN_LATENCY = 0.02;
    localparam int SESSIONS = 3;
    localparam int CAPTURES_PER_SESSION = 40;
    localparam real FUNC_TIME = 200.0;
    localparam real CHANGE_TIME = 20.0;
    localparam real TIME_LIMIT = 100000.0;
    localparam int BRANCHES = 6;
    localparam int PHASE_BINS = 8;
    localparam int FAST = 0;
    localparam int SCAN = 1;
    localparam int NONE = 2;
    localparam int FUNC = 0;
    localparam int SHIFT = 1;
    localparam int CAPTURE = 2;
    localparam int CHANGE = 3;

    // pins of the cut
    logic                clk_dp = 1'b0;
    logic                clk_obs = 1'b0;
    logic                scan_clk = 1'b0;
    logic                scan_en = 1'b0;
    logic                test_mode = 1'b0;
    logic                test_capture_sel = 1'b0;
    logic                rst_dp_n = 1'b0;
    logic                rst_obs_n = 1'b0;
    logic [CUT_NETS-1:0] cut_nets = '1;
    wire  [PROBES-1:0]   probe;
    wire  [CHECKED-1:0]  notifier;

    charleston dut (
        .clk_dp           (clk_dp),
        .clk_obs          (clk_obs),
        .scan_clk         (scan_clk),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .test_capture_sel (test_capture_sel),
        .rst_dp_n         (rst_dp_n),
        .rst_obs_n        (rst_obs_n),
        .cut_nets         (cut_nets)
    );

    `OCC_PROBES(probe)
    `OCC_NOTIFIERS(notifier)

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

    // the grade's periods, from +dp_period_ns and +obs_period_ns
    real dp_period = 0.888889;
    real obs_period = 1.777778;

    function automatic real fast_period(input int domain);
        return domain == 0 ? dp_period : obs_period;
    endfunction

    function automatic real round_ps(input real value);
        return $floor(value * 1000.0 + 0.5) / 1000.0;
    endfunction

    // fast clocks, free running at random phases
    real fast_phase [2];
    real fast_rise [2] = '{-1.0, -1.0};
    real scan_rise = -1.0;
    bit  clocks_go = 1'b0;
    int  window_fast_rises [2];

    // edge 2k is the k-th rising edge, edge 2k+1 the falling edge after it
    function automatic real edge_time(input int domain, input longint index);
        return round_ps(fast_phase[domain] + index * fast_period(domain) / 2.0);
    endfunction

    initial begin : dp_generator
        longint index;
        wait (clocks_go);
        index = 0;
        forever begin
            #(edge_time(0, index) - $realtime);
            if (index % 2 == 0) begin
                fast_rise[0] = $realtime;
                window_fast_rises[0]++;
            end
            clk_dp = index % 2 == 0;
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
                window_fast_rises[1]++;
            end
            clk_obs = index % 2 == 0;
            index++;
        end
    end

    // windows, each one mode between two changes of the test pins
    int  phase = CHANGE;
    int  capture_domain = 0;
    int  window_shift_edges = 0;
    int  window_rises [PROBES];
    real window_first_rise [PROBES];
    int  captures [2] = '{0, 0};
    int  shift_edges = 0;
    bit  started = 1'b0;
    int  change_unknown = 0;
    int  change_short = 0;

    function automatic bit judged();
        return phase != CHANGE;
    endfunction

    // in functional mode a branch pulses on every cycle or, with its enable
    // low, not at all, and the free branches are always enabled
    task automatic close_window();
        int domain;
        int expected;
        bit running [BRANCHES];
        bit stopped [BRANCHES];
        for (int branch = 0; branch < BRANCHES; branch++) begin
            running[branch] = 1'b1;
            stopped[branch] = 1'b1;
        end
        for (int index = 0; index < PROBES; index++) begin
            domain = domain_of(PROBE_BRANCH[index]);
            case (phase)
                FUNC: begin
                    expected = window_fast_rises[domain];
                    if (window_rises[index] < expected - 1 || window_rises[index] > expected + 1) begin
                        running[PROBE_BRANCH[index]] = 1'b0;
                    end
                    if (window_rises[index] != 0) begin
                        stopped[PROBE_BRANCH[index]] = 1'b0;
                    end
                end
                SHIFT: begin
                    check(window_rises[index] == window_shift_edges,
                          $sformatf("%s: %0d pulses in shift, %0d scan edges sent", PROBE_NAME[index], window_rises[index], window_shift_edges));
                end
                CAPTURE: begin
                    expected = domain == capture_domain ? 2 : 0;
                    check(window_rises[index] == expected,
                          $sformatf("%s: %0d pulses in a capture of the %s domain", PROBE_NAME[index], window_rises[index], capture_domain == 0 ? "dp" : "obs"));
                end
                default: begin
                end
            endcase
        end
        if (phase == FUNC) begin
            for (int branch = 0; branch < BRANCHES; branch++) begin
                check(running[branch] || (stopped[branch] && branch != 0 && branch != 4),
                      $sformatf("%s: pulse counts in functional mode differ from %0d clock cycles and from none", branch_name(branch), window_fast_rises[domain_of(branch)]));
            end
        end
    endtask

    task automatic open_window(input int next);
        close_window();
        phase = next;
        window_shift_edges = 0;
        window_fast_rises[0] = 0;
        window_fast_rises[1] = 0;
        for (int index = 0; index < PROBES; index++) begin
            window_rises[index] = 0;
            window_first_rise[index] = -1.0;
        end
        if (next == CAPTURE) begin
            captures[capture_domain]++;
        end
    endtask

    // probe monitors
    logic probe_value [PROBES];
    real  rise_time [PROBES];
    real  fall_time [PROBES];
    int   rise_source [PROBES];
    int   fall_source [PROBES];
    bit   rise_judged [PROBES];
    bit   fall_judged [PROBES];
    real  min_high [PROBES][2];
    real  min_low [PROBES][2];
    real  min_latency [PROBES][2];
    real  max_latency [PROBES][2];
    int   capture_pulses [PROBES];
    int   scan_pulses [PROBES];

    function automatic real limit_of(input int source, input int domain);
        return WIDTH_LIMIT * (source == SCAN ? SCAN_PERIOD : fast_period(domain));
    endfunction

    task automatic probe_rose(input int index);
        int  domain;
        int  source;
        int  limit_source;
        real now;
        real low;
        real latency;
        now = $realtime;
        domain = domain_of(PROBE_BRANCH[index]);
        source = phase == SHIFT ? SCAN : FAST;

        // a low phase next to a fast pulse is held to the fast clock's limit
        if (probe_value[index] === 1'b0 && fall_judged[index] && judged()) begin
            low = now - fall_time[index];
            limit_source = source == FAST || fall_source[index] == FAST ? FAST : SCAN;
            check(low >= limit_of(limit_source, domain),
                  $sformatf("%s low for %0.1f ps only", PROBE_NAME[index], low * 1000.0));
            if (low < min_low[index][limit_source]) begin
                min_low[index][limit_source] = low;
            end
        end else if (started && probe_value[index] === 1'b0 && fall_time[index] >= 0.0) begin
            if (now - fall_time[index] < limit_of(FAST, domain)) begin
                change_short++;
            end
        end

        probe_value[index] = 1'b1;
        rise_time[index] = now;
        rise_source[index] = source;
        rise_judged[index] = judged();
        if (!judged()) begin
            return;
        end

        window_rises[index]++;
        latency = now - (source == SCAN ? scan_rise : fast_rise[domain]);
        if (latency < min_latency[index][source]) begin
            min_latency[index][source] = latency;
        end
        if (latency > max_latency[index][source]) begin
            max_latency[index][source] = latency;
        end
        if (phase == SHIFT) begin
            scan_pulses[index]++;
        end
        if (phase == CAPTURE) begin
            capture_pulses[index]++;
            if (window_first_rise[index] < 0.0) begin
                window_first_rise[index] = now;
            end else begin
                check(now - window_first_rise[index] >= (1.0 - SPACING_LIMIT) * fast_period(domain)
                      && now - window_first_rise[index] <= (1.0 + SPACING_LIMIT) * fast_period(domain),
                      $sformatf("%s: capture pulses %0.1f ps apart", PROBE_NAME[index], (now - window_first_rise[index]) * 1000.0));
            end
        end
    endtask

    task automatic probe_fell(input int index);
        int  domain;
        real now;
        real high;
        now = $realtime;
        domain = domain_of(PROBE_BRANCH[index]);
        if (probe_value[index] === 1'b1 && rise_judged[index] && judged()) begin
            high = now - rise_time[index];
            check(high >= limit_of(rise_source[index], domain),
                  $sformatf("%s high for %0.1f ps only", PROBE_NAME[index], high * 1000.0));
            if (high < min_high[index][rise_source[index]]) begin
                min_high[index][rise_source[index]] = high;
            end
        end else if (started && probe_value[index] === 1'b1) begin
            if (now - rise_time[index] < limit_of(FAST, domain)) begin
                change_short++;
            end
        end
        probe_value[index] = 1'b0;
        fall_time[index] = now;
        fall_source[index] = phase == SHIFT ? SCAN : FAST;
        fall_judged[index] = judged();
    endtask

    task automatic probe_unknown(input int index);
        if (judged()) begin
            check(1'b0, $sformatf("%s is %b", PROBE_NAME[index], probe[index]));
        end else if (started) begin
            change_unknown++;
        end
        probe_value[index] = 1'bx;
        fall_time[index] = -1.0;
    endtask

    for (genvar index = 0; index < PROBES; index++) begin : g_monitor
        always @(probe[index]) begin
            case (probe[index])
                1'b1: probe_rose(index);
                1'b0: probe_fell(index);
                default: probe_unknown(index);
            endcase
        end
    end

    // timing checks of the controllers' gates and registers, whose notifiers
    // may stay hidden behind a low clock
    int change_violations = 0;

    for (genvar index = 0; index < CHECKED; index++) begin : g_notifier
        always @(notifier[index]) begin
            if (judged()) begin
                check(1'b0, $sformatf("timing check failed in %s", CHECKED_NAME[index]));
            end else if (started) begin
                change_violations++;
            end
        end
    end

    // stimulus
    int scan_en_changes = 0;
    int scan_en_phase [2][PHASE_BINS];

    function automatic real random_between(input real low, input real high);
        return round_ps(low + (high - low) * ($urandom_range(0, 1000000) / 1000000.0));
    endfunction

    function automatic real pick_time(input real earliest, input real spread);
        return random_between(earliest, earliest + spread);
    endfunction

    task automatic count_scan_en_change();
        real offset;
        scan_en_changes++;
        for (int domain = 0; domain < 2; domain++) begin
            offset = $realtime - fast_phase[domain];
            offset = offset - $floor(offset / fast_period(domain)) * fast_period(domain);
            scan_en_phase[domain][int'($floor(offset / fast_period(domain) * PHASE_BINS)) % PHASE_BINS]++;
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
        scan_clk = 1'b0;
    endtask

    // scan_en reaches the select registers through its own buffer tree, so the
    // first scan edge keeps the tester's fixed wait rather than counting edges.
    // test_capture_sel changes with that edge, as the tester sets it with the
    // scan data.
    task automatic shift_burst(input real scan_en_rose, input bit first, input bit next_select);
        int edges;
        wait_until(scan_en_rose + SHIFT_WAIT + random_between(0.001, 3.0));
        if (first) begin
            open_window(SHIFT);
        end
        test_capture_sel = next_select;
        edges = $urandom_range(1, 5);
        for (int edge_index = 0; edge_index < edges; edge_index++) begin
            scan_pulse();
            if (edge_index < edges - 1) begin
                #(SCAN_PERIOD / 2.0);
            end
        end
    endtask

    // functional enables are ignored in test mode, so they change at random
    // there, and in functional mode they change only with test_mode
    initial begin : enable_noise
        forever begin
            #(random_between(1.0, 30.0));
            if (test_mode && phase != CHANGE) begin
                cut_nets = CUT_NETS'($urandom);
            end
        end
    end

    // test_mode reaches the gate enables without a register, so a change of
    // mode is not judged until the controllers have settled
    task automatic test_session();
        real rose;
        real fell;

        rose = pick_time($realtime, 20.0);
        wait_until(rose);
        test_mode = 1'b1;
        scan_en = 1'b1;
        open_window(CHANGE);
        shift_burst(rose, 1'b1, 1'b0);

        for (int capture = 0; capture < CAPTURES_PER_SESSION; capture++) begin
            fell = pick_time($realtime + 0.001, 8.0);
            wait_until(fell);
            capture_domain = test_capture_sel ? 1 : 0;
            scan_en = 1'b0;
            count_scan_en_change();
            open_window(CAPTURE);

            rose = pick_time(fell + 8.0 * fast_period(capture_domain), 15.0);
            wait_until(rose);
            scan_en = 1'b1;
            count_scan_en_change();
            open_window(SHIFT);
            shift_burst(rose, 1'b0, capture % 2 == 0);
        end

        wait_until(pick_time($realtime + 0.001, 5.0));
        cut_nets = CUT_NETS'($urandom);
        test_mode = 1'b0;
        scan_en = 1'b0;
        open_window(CHANGE);
        wait_until($realtime + CHANGE_TIME);
        open_window(FUNC);
        wait_until($realtime + FUNC_TIME);
    endtask

    // summary
    task automatic print_summary();
        real shortest [2];
        real shortest_time [2];
        real branch_high [2];
        real branch_low [2];
        real gate_latency [2];
        real register_latency [2];
        string shortest_name [2];
        string line;
        int  probes;
        int  pulses;
        int  domain;
        real period;
        real value;

        $display("shortest high and low phase in ps and in %% of the period, latency from the pin in ps (rise, functional and capture)");
        $display("%s probes capture  %s  %s  %s  %s  %s  %s", padded("branch", 12), padded("fast high", 13), padded("fast low", 13),
                 padded("scan high", 15), padded("scan low", 15), padded("gate", 11), "registers");
        shortest = '{1.0e9, 1.0e9};
        for (int branch = 0; branch < BRANCHES; branch++) begin
            domain = domain_of(branch);
            probes = 0;
            pulses = 0;
            branch_high = '{1.0e9, 1.0e9};
            branch_low = '{1.0e9, 1.0e9};
            gate_latency = '{1.0e9, 0.0};
            register_latency = '{1.0e9, 0.0};
            for (int index = 0; index < PROBES; index++) begin
                if (PROBE_BRANCH[index] != branch) begin
                    continue;
                end
                probes++;
                pulses += capture_pulses[index];
                for (int source = 0; source < 2; source++) begin
                    period = source == SCAN ? SCAN_PERIOD : fast_period(domain);
                    branch_high[source] = min_high[index][source] < branch_high[source] ? min_high[index][source] : branch_high[source];
                    branch_low[source] = min_low[index][source] < branch_low[source] ? min_low[index][source] : branch_low[source];
                    value = min_high[index][source] < min_low[index][source] ? min_high[index][source] : min_low[index][source];
                    if (value / period < shortest[source]) begin
                        shortest[source] = value / period;
                        shortest_time[source] = value;
                        shortest_name[source] = PROBE_NAME[index];
                    end
                end
                if (PROBE_GATE[index]) begin
                    gate_latency[0] = min_latency[index][FAST];
                    gate_latency[1] = max_latency[index][FAST];
                end else begin
                    register_latency[0] = min_latency[index][FAST] < register_latency[0] ? min_latency[index][FAST] : register_latency[0];
                    register_latency[1] = max_latency[index][FAST] > register_latency[1] ? max_latency[index][FAST] : register_latency[1];
                end
            end
            $display("%s %6d %7d  %5.0f (%4.1f%%)  %5.0f (%4.1f%%)  %6.0f (%4.1f%%)  %6.0f (%4.1f%%)  %4.0f-%4.0f  %4.0f-%4.0f",
                     padded(branch_name(branch), 12), probes, pulses,
                     branch_high[FAST] * 1000.0, 100.0 * branch_high[FAST] / fast_period(domain),
                     branch_low[FAST] * 1000.0, 100.0 * branch_low[FAST] / fast_period(domain),
                     branch_high[SCAN] * 1000.0, 100.0 * branch_high[SCAN] / SCAN_PERIOD,
                     branch_low[SCAN] * 1000.0, 100.0 * branch_low[SCAN] / SCAN_PERIOD,
                     gate_latency[0] * 1000.0, gate_latency[1] * 1000.0,
                     register_latency[0] * 1000.0, register_latency[1] * 1000.0);
        end
        $display("shortest phase of a fast clock: %0.1f ps, %0.1f%% of the period, at %s",
                 1000.0 * shortest_time[FAST], 100.0 * shortest[FAST], shortest_name[FAST]);
        $display("shortest phase of scan_clk: %0.1f ps, %0.1f%% of the period, at %s",
                 1000.0 * shortest_time[SCAN], 100.0 * shortest[SCAN], shortest_name[SCAN]);
        $display("captures: %0d of dp, %0d of obs; %0d scan edges sent", captures[0], captures[1], shift_edges);
        for (int domain = 0; domain < 2; domain++) begin
            line = "";
            for (int bin = 0; bin < PHASE_BINS; bin++) begin
                line = {line, $sformatf(" %0d", scan_en_phase[domain][bin])};
            end
            $display("%0d scan_en changes by eighth of the %s period after its rising edge:%s",
                     scan_en_changes, domain == 0 ? "clk_dp" : "clk_obs", line);
        end
        $display("at changes of test_mode, not judged: %0d unknown values, %0d short phases, %0d failed timing checks",
                 change_unknown, change_short, change_violations);
        $display("%0d passed, %0d failed", passed, failed);
    endtask

    initial begin : watchdog
        #(TIME_LIMIT);
        check(1'b0, "time limit reached");
        print_summary();
        $fatal(1, "time limit reached");
    end

    initial begin : stimulus
        int    seed;
        string sdf;
        string corner;
        seed = 1;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        void'($value$plusargs("dp_period_ns=%f", dp_period));
        void'($value$plusargs("obs_period_ns=%f", obs_period));
        if (dp_period <= 0.0 || obs_period <= 0.0) begin
            $fatal(1, "clock periods %0.6f and %0.6f ns", dp_period, obs_period);
        end
        $display("period: clk_dp %0.3f ps, clk_obs %0.3f ps", 1000.0 * dp_period, 1000.0 * obs_period);
        corner = "MAXIMUM";
        void'($value$plusargs("sdf_mtm=%s", corner));
        if (!$value$plusargs("sdf=%s", sdf)) begin
            $fatal(1, "no delay file: give +sdf=FILE");
        end
        $sdf_annotate(sdf, dut, , , corner);

        for (int index = 0; index < PROBES; index++) begin
            probe_value[index] = 1'bx;
            rise_time[index] = -1.0;
            fall_time[index] = -1.0;
            rise_source[index] = NONE;
            fall_source[index] = NONE;
            capture_pulses[index] = 0;
            scan_pulses[index] = 0;
            for (int source = 0; source < 2; source++) begin
                min_high[index][source] = 1.0e9;
                min_low[index][source] = 1.0e9;
                min_latency[index][source] = 1.0e9;
                max_latency[index][source] = 0.0;
            end
        end
        for (int branch = 0; branch < BRANCHES; branch++) begin
            int gates;
            int registers;
            gates = 0;
            registers = 0;
            for (int index = 0; index < PROBES; index++) begin
                if (PROBE_BRANCH[index] == branch) begin
                    gates += PROBE_GATE[index];
                    registers += !PROBE_GATE[index];
                end
            end
            check(gates == 1 && registers > 0, $sformatf("%s has %0d gate and %0d register probes", branch_name(branch), gates, registers));
        end

        fast_phase[0] = random_between(0.1, 0.8);
        fast_phase[1] = random_between(0.1, 1.7);
        $display("seed %0d, delays %s of %s, clk_dp phase %0.3f ns, clk_obs phase %0.3f ns, %0d probes",
                 seed, corner, sdf, fast_phase[0], fast_phase[1], PROBES);
        clocks_go = 1'b1;

        // power-up in functional mode
        wait_until(20.0);
        rst_dp_n = 1'b1;
        rst_obs_n = 1'b1;
        wait_until(30.0);
        started = 1'b1;
        open_window(FUNC);
        wait_until($realtime + FUNC_TIME);

        for (int session = 0; session < SESSIONS; session++) begin
            test_session();
        end
        open_window(CHANGE);

        // every probe must lag its pin, or the delays were not annotated
        for (int index = 0; index < PROBES; index++) begin
            check(min_latency[index][FAST] >= MIN_LATENCY && min_latency[index][FAST] < 1.0e8,
                  $sformatf("%s: latency %0.1f ps from the pin", PROBE_NAME[index], min_latency[index][FAST] * 1000.0));
            check(capture_pulses[index] > 0 && scan_pulses[index] > 0,
                  $sformatf("%s: %0d capture and %0d scan pulses", PROBE_NAME[index], capture_pulses[index], scan_pulses[index]));
        end
        check(captures[0] > 0 && captures[1] > 0, "captures of both domains");

        print_summary();
        if (failed > 0) begin
            $fatal(1, "%0d checks failed", failed);
        end
        $finish;
    end

endmodule
