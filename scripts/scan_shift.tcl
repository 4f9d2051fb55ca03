# usage: tclsh scripts/scan_shift.tcl DESCRIPTION BENCH PERIODS

lassign $argv description_file bench_file periods_file
if { $description_file eq "" || $bench_file eq "" || $periods_file eq "" } {
  puts stderr "usage: tclsh scan_shift.tcl DESCRIPTION BENCH PERIODS"
  exit 2
}
if { ![file exists $description_file] } {
  puts stderr "scan shift: no scan description at $description_file"
  exit 1
}

proc fault { message } {
  puts stderr "scan shift: $message"
  exit 1
}

# KEY VALUE pairs after the leading words of a line
proc fields { number words } {
  if { [llength $words] % 2 } {
    fault "line $number: odd number of key and value words"
  }
  return $words
}

proc field { line_fields key what } {
  if { ![dict exists $line_fields $key] } {
    fault "$what has no $key"
  }
  return [dict get $line_fields $key]
}

set channel [open $description_file r]
set number 0
set header {}
set shift {}
set captures {}
set chain -1
set lengths {}
set flops {}
set lockups {}
set segment_clock {}
set roots {}
while { [gets $channel line] >= 0 } {
  incr number
  set line [string trim $line]
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  set words [split $line " "]
  switch -- [lindex $words 0] {
    scan_description - design - chains - flops - lockups - unscanned {
      if { [llength $words] == 2 } {
        dict set header [lindex $words 0] [lindex $words 1]
        continue
      }
    }
    shift {
      set shift [fields $number [lrange $words 1 end]]
      continue
    }
    capture {
      dict set captures [lindex $words 1] [fields $number [lrange $words 2 end]]
      continue
    }
  }
  if { [regexp {^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+) (\d+) ([01])$} $line -> index input output length lockup_count inversion] } {
    if { $input != $index || $output != $index } {
      fault "line $number: chain $index runs from scan_in\[$input\] to scan_out\[$output\]"
    }
    if { [dict exists $lengths $index] } {
      fault "line $number: chain $index described twice"
    }
    set chain $index
    dict set lengths $chain $length
    dict set output_inversions $chain $inversion
    dict set positions $chain 0
    dict set segment_ends $chain -1
    continue
  }
  if { [regexp {^segment (\d+) (\d+) (\d+) (\S+) (\S+)$} $line -> segment first last clock root] } {
    if { $chain < 0 } {
      fault "line $number: segment before any chain header"
    }
    if { $first != [dict get $positions $chain] || $last < $first } {
      fault "line $number: chain $chain segment $segment covers $first to $last at position [dict get $positions $chain]"
    }
    dict set segment_ends $chain $last
    set segment_clock $clock
    dict set roots $root $clock
    continue
  }
  if { [regexp {^flop (\d+) (\S+) (\S+) (\S+) ([01])$} $line -> position instance master leaf inversion] } {
    if { $chain < 0 || $position > [dict get $segment_ends $chain] } {
      fault "line $number: flop $position outside a segment"
    }
    if { $position != [dict get $positions $chain] } {
      fault "line $number: chain $chain position $position out of order"
    }
    if { ![string match SDF* $master] } {
      fault "line $number: $instance ($master) is no scan flop"
    }
    lappend flops [list $chain $position $instance $inversion $segment_clock]
    dict incr positions $chain
    continue
  }
  if { [regexp {^lockup (\d+) (\S+) (\S+) ([01])$} $line -> position instance master inversion] } {
    if { $chain < 0 || $position != [dict get $positions $chain] || $position == 0 } {
      fault "line $number: lockup latch at position $position out of order"
    }
    lappend lockups [list $chain $position $instance $inversion]
    continue
  }
  if { [regexp {^unscanned \S+ \S+ \S+$} $line] } {
    continue
  }
  fault "line $number: unread line: $line"
}
close $channel

set count [dict size $lengths]
if { $count == 0 } {
  fault "no chains in $description_file"
}
foreach {key value} [list chains $count flops [llength $flops] lockups [llength $lockups]] {
  if { ![dict exists $header $key] || [dict get $header $key] != $value } {
    fault "the header gives [expr { [dict exists $header $key] ? [dict get $header $key] : "no" }] $key, the body $value"
  }
}
for { set index 0 } { $index < $count } { incr index } {
  if { ![dict exists $lengths $index] } {
    fault "chain $index missing"
  }
  set length [dict get $lengths $index]
  if { [dict get $positions $index] != $length } {
    fault "chain $index lists [dict get $positions $index] flops against a length of $length"
  }
}
if { [dict size $captures] == 0 || $shift eq "" } {
  fault "no test protocol in $description_file"
}

# protocol
set scan_period [field $shift period_ns "the shift line"]
set scan_en_gap [field $shift first_edge_after_scan_en_rise_ns "the shift line"]
set domains [dict keys $captures]
set select_list {}
set first_edge_list {}
set pulse_list {}
set low_list {}
foreach clock $domains {
  set capture [dict get $captures $clock]
  lappend select_list [field $capture test_capture_sel "capture $clock"]
  lappend first_edge_list [field $capture first_edge "capture $clock"]
  lappend pulse_list [field $capture pulses "capture $clock"]
  lappend low_list [field $capture scan_en_low_cycles "capture $clock"]
}
dict for {root clock} $roots {
  if { $clock ni $domains } {
    fault "root gate $root is on $clock, which no capture line names"
  }
}

# the fast clocks run at the periods of the capture lines, which must be the grade's
source [file join [file dirname [file normalize [info script]]] periods.tcl]
if { [catch { grade_periods $periods_file } expected] } {
  fault "no periods from '$periods_file': $expected"
}
set described {}
foreach clock $domains {
  set period [field [dict get $captures $clock] period_ns "capture $clock"]
  if { ![string is double -strict $period] || $period <= 0.0 } {
    fault "capture $clock: period_ns $period"
  }
  dict set described $clock [expr { 1000.0 * $period }]
}
set differences [period_differences $expected $described]
if { [llength $differences] } {
  fault "$description_file disagrees with $periods_file: [join $differences {, }]"
}
puts "period: [period_text $expected] in $description_file, as in $periods_file"

set longest [tcl::mathfunc::max {*}[dict values $lengths]]
set pattern 128
set snapshots 32
set shifts [expr { $longest + $pattern }]
if { $count * $shifts > 32767 } {
  fault "$count chains of $shifts shifts do not fit the stimulus sequence"
}

# expected inversion of every flop and the flops that each capture must leave
set inversion_bits {}
set held_bits {}
for { set index 0 } { $index < $count } { incr index } {
  dict set inversion_bits $index [lrepeat $longest 0]
  foreach clock $domains {
    dict set held_bits $clock $index [lrepeat $longest 0]
  }
}
set flop_lines {}
foreach item $flops {
  lassign $item index position instance inversion clock
  set bits [dict get $inversion_bits $index]
  lset bits $position $inversion
  dict set inversion_bits $index $bits
  foreach domain $domains {
    if { $domain ne $clock } {
      set bits [dict get $held_bits $domain $index]
      lset bits $position 1
      dict set held_bits $domain $index $bits
    }
  }
  lappend flop_lines "  assign flop_qn\[$index\]\[$position\] = dut.\\$instance .QN;"
}

proc literal { width bits } {
  return "${width}'b[join [lreverse $bits] ""]"
}

set init_lines {}
for { set index 0 } { $index < $count } { incr index } {
  lappend init_lines "    flop_inversion\[$index\] = [literal $longest [dict get $inversion_bits $index]];"
  set domain_index 0
  foreach clock $domains {
    lappend init_lines "    held\[$domain_index\]\[$index\] = [literal $longest [dict get $held_bits $clock $index]];"
    incr domain_index
  }
}

set lockup_lines {}
foreach item $lockups {
  lassign $item index position instance inversion
  lappend lockup_lines "    check_lockup($index, $position, $inversion, dut.\\$instance .Q, \"$instance\", shift);"
}

set root_lines {}
set root_names {}
set root_domains {}
set root_index 0
dict for {root clock} $roots {
  set domain_index [lsearch -exact $domains $clock]
  lappend root_lines "  always @(posedge dut.\\$root .GCLK) count_pulse($root_index, $domain_index);"
  lappend root_names "\"$root\""
  lappend root_domains $domain_index
  incr root_index
}

set template {`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = @COUNT@;
  localparam int LONGEST = @LONGEST@;
  localparam int PATTERN = @PATTERN@;
  localparam int SNAPSHOTS = @SNAPSHOTS@;
  localparam int SHIFTS = LONGEST + PATTERN;
  localparam int LENGTH [CHAINS] = '{@LENGTHS@};
  localparam bit OUTPUT_INVERSION [CHAINS] = '{@INVERSIONS@};
  localparam real SCAN_PERIOD_NS = @SCAN_PERIOD@;
  localparam real DP_PERIOD_NS = @DP_PERIOD@;
  localparam real OBS_PERIOD_NS = @OBS_PERIOD@;
  localparam real SCAN_EN_GAP_NS = @SCAN_EN_GAP@;
  localparam int DOMAINS = @DOMAINS@;
  localparam bit CAPTURE_SELECT [DOMAINS] = '{@SELECTS@};
  localparam int FIRST_EDGE [DOMAINS] = '{@FIRST_EDGES@};
  localparam int PULSES [DOMAINS] = '{@PULSES@};
  localparam int LOW_CYCLES [DOMAINS] = '{@LOW_CYCLES@};
  localparam string DOMAIN_NAME [DOMAINS] = '{@DOMAIN_NAMES@};
  localparam int ROOTS = @ROOTS@;
  localparam int ROOT_DOMAIN [ROOTS] = '{@ROOT_DOMAINS@};
  localparam string ROOT_NAME [ROOTS] = '{@ROOT_NAMES@};

  logic clk_dp = 1'b0;
  logic clk_obs = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_dp_n = 1'b0;
  logic rst_obs_n = 1'b0;
  logic scan_en = 1'b1;
  logic test_capture_sel = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire [7:0] sts_tdata;
  wire sts_tvalid;
  wire [27:0] drv_car_tdata;
  wire drv_car_tvalid;
  wire [27:0] drv_pk1_tdata;
  wire drv_pk1_tvalid;
  wire [27:0] drv_pk2_tdata;
  wire drv_pk2_tvalid;

  charleston dut (
    .clk_dp(clk_dp),
    .clk_obs(clk_obs),
    .rst_dp_n(rst_dp_n),
    .rst_obs_n(rst_obs_n),
    .s_axis_tdata(42'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tuser(1'b0),
    .sts_tdata(sts_tdata),
    .sts_tvalid(sts_tvalid),
    .drv_car_tdata(drv_car_tdata),
    .drv_car_tvalid(drv_car_tvalid),
    .drv_pk1_tdata(drv_pk1_tdata),
    .drv_pk1_tvalid(drv_pk1_tvalid),
    .drv_pk2_tdata(drv_pk2_tdata),
    .drv_pk2_tvalid(drv_pk2_tvalid),
    .obs_tdata(64'd0),
    .obs_tvalid(1'b0),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(1'b1),
    .test_capture_sel(test_capture_sel),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // the fast clocks keep running through the shift
  always #(DP_PERIOD_NS / 2.0) clk_dp = ~clk_dp;
  always #(OBS_PERIOD_NS / 2.0) clk_obs = ~clk_obs;

  wire [DOMAINS-1:0] raw_clock = {@RAW_CLOCKS@};

  // Every chain takes its own stretch of one maximal-length sequence, so the
  // values that a flop holds over 32 consecutive shifts differ from those of
  // every other flop. A flop listed at the wrong place is then always seen.
  bit stimulus_bits [32767];
  function automatic bit stimulus(int chain, int shift);
    return stimulus_bits[chain * SHIFTS + shift];
  endfunction

  wire [LONGEST-1:0] flop_qn [CHAINS];
@FLOPS@

  bit [LONGEST-1:0] flop_inversion [CHAINS];
  bit [LONGEST-1:0] held [DOMAINS][CHAINS];
  initial begin
@INIT@
  end

  int out_compared = 0;
  int out_mismatches = 0;
  int flops_compared = 0;
  int flop_mismatches = 0;
  int lockups_compared = 0;
  int capture_checks = 0;
  int capture_failures = 0;

  task automatic report(input string message, inout int count);
    count++;
    if (out_mismatches + flop_mismatches + capture_failures <= 20) begin
      $display("%s", message);
    end
  endtask

  // state after rising edge SHIFT, read while scan_clk is low
  task automatic check_flops(input int shift);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        logic expected;
        expected = ~(stimulus(chain, shift - position) ^ flop_inversion[chain][position]);
        flops_compared++;
        if (flop_qn[chain][position] !== expected) begin
          report($sformatf("chain %0d flop %0d after shift %0d: QN %b, expected %b", chain, position, shift,
                           flop_qn[chain][position], expected), flop_mismatches);
        end
      end
    end
  endtask

  // a lockup latch is open while scan_clk is low and shows the flop before it
  task automatic check_lockup(input int chain, input int position, input bit inversion, input logic value,
                              input string name, input int shift);
    logic expected;
    expected = stimulus(chain, shift - position + 1) ^ inversion;
    lockups_compared++;
    if (value !== expected) begin
      report($sformatf("chain %0d lockup %s after shift %0d: Q %b, expected %b", chain, name, shift, value, expected),
             flop_mismatches);
    end
  endtask

  task automatic check_lockups(input int shift);
@LOCKUPS@
  endtask

  // pulses at the root gates while a capture window is open
  bit window = 1'b0;
  int pulses [ROOTS];
  realtime first_pulse [ROOTS];
  realtime last_edge [DOMAINS];
  realtime half_period [DOMAINS];
  realtime rise_time [DOMAINS][$];
  realtime fall_time [DOMAINS][$];

  function automatic void count_pulse(int root, int domain);
    if (window) begin
      if (pulses[root] == 0) begin
        first_pulse[root] = $realtime;
      end
      pulses[root]++;
    end
  endfunction
@ROOT_PULSES@

  for (genvar domain = 0; domain < DOMAINS; domain++) begin : g_domain
    always @(raw_clock[domain]) begin
      half_period[domain] = $realtime - last_edge[domain];
      last_edge[domain] = $realtime;
      if (window) begin
        if (raw_clock[domain]) begin
          rise_time[domain].push_back($realtime);
        end else begin
          fall_time[domain].push_back($realtime);
        end
      end
    end
  end

  // One capture as the description gives it. Only the flops outside the
  // captured domain are compared afterwards, since the others load new data.
  task automatic capture(input int domain);
    logic [LONGEST-1:0] loaded [CHAINS];
    realtime fall;
    int edges;
    int kept;

    test_capture_sel = CAPTURE_SELECT[domain];
    #(2 * SCAN_PERIOD_NS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      loaded[chain] = flop_qn[chain];
    end

    // scan_en falls 5 ps or more from every edge of the captured clock
    while ($realtime - last_edge[domain] < 0.005 || last_edge[domain] + half_period[domain] - $realtime < 0.005) begin
      #0.011;
    end
    for (int root = 0; root < ROOTS; root++) begin
      pulses[root] = 0;
    end
    rise_time[domain].delete();
    fall_time[domain].delete();
    window = 1'b1;
    fall = $realtime;
    scan_en = 1'b0;
    #((LOW_CYCLES[domain] + 2) * 2.0 * half_period[domain]);
    scan_en = 1'b1;
    #(SCAN_EN_GAP_NS);
    window = 1'b0;

    for (int root = 0; root < ROOTS; root++) begin
      int expected;
      expected = ROOT_DOMAIN[root] == domain ? PULSES[domain] : 0;
      capture_checks++;
      if (pulses[root] != expected) begin
        report($sformatf("%s capture: %0d pulses at %s, expected %0d", DOMAIN_NAME[domain], pulses[root],
                         ROOT_NAME[root], expected), capture_failures);
      end else if (expected > 0) begin
        edges = 0;
        for (int index = 0; index < rise_time[domain].size(); index++) begin
          if (fall_time[domain].size() > 0 && rise_time[domain][index] > fall_time[domain][0]
              && rise_time[domain][index] <= first_pulse[root]) begin
            edges++;
          end
        end
        capture_checks++;
        if (edges != FIRST_EDGE[domain]) begin
          report($sformatf("%s capture: first pulse at %s on rising edge %0d after the select register loaded, expected %0d",
                           DOMAIN_NAME[domain], ROOT_NAME[root], edges, FIRST_EDGE[domain]), capture_failures);
        end
      end
    end

    kept = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        if (held[domain][chain][position]) begin
          kept++;
          capture_checks++;
          if (flop_qn[chain][position] !== loaded[chain][position]) begin
            report($sformatf("%s capture: chain %0d flop %0d changed from %b to %b", DOMAIN_NAME[domain], chain,
                             position, loaded[chain][position], flop_qn[chain][position]), capture_failures);
          end
        end
      end
    end
    $display("%s capture: scan_en fell at %.3f ns, %0d flops of other domains compared", DOMAIN_NAME[domain], fall, kept);
  endtask

  initial begin
    bit [14:0] register;
    register = 15'h1;
    for (int index = 0; index < 32767; index++) begin
      stimulus_bits[index] = register[0];
      register = {register[0] ^ register[1], register[14:1]};
    end

    $display("period: clk_dp %0.3f ps, clk_obs %0.3f ps", 1000.0 * DP_PERIOD_NS, 1000.0 * OBS_PERIOD_NS);

    // resets, then time for the select registers to take the scan side
    #20;
    rst_dp_n = 1'b1;
    rst_obs_n = 1'b1;
    #20;

    // Data changes while scan_clk is low, and scan_out is sampled 0.5 ns
    // before the falling edge. After rising edge k, with k at least
    // LENGTH - 1, scan_out holds stimulus bit k - LENGTH + 1.
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus(chain, shift);
      end
      #(SCAN_PERIOD_NS * 0.45);
      if (shift > LONGEST - 1 && shift <= LONGEST - 1 + SNAPSHOTS) begin
        check_flops(shift - 1);
        check_lockups(shift - 1);
      end
      #(SCAN_PERIOD_NS * 0.05) scan_clk = 1'b1;
      #(SCAN_PERIOD_NS * 0.45);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        logic expected;
        bit_index = shift - LENGTH[chain] + 1;
        if (bit_index >= 0) begin
          expected = stimulus(chain, bit_index) ^ OUTPUT_INVERSION[chain];
          out_compared++;
          if (scan_out[chain] !== expected) begin
            report($sformatf("chain %0d shift %0d: scan_out %b, expected %b (stimulus bit %0d)", chain, shift,
                             scan_out[chain], expected, bit_index), out_mismatches);
          end
        end
      end
      #(SCAN_PERIOD_NS * 0.05) scan_clk = 1'b0;
    end

    // the tester keeps scan_clk low through every capture
    for (int domain = 0; domain < DOMAINS; domain++) begin
      capture(domain);
    end

    $display("FIGURE scan_chains %0d", CHAINS);
    $display("FIGURE scan_longest_chain %0d", LONGEST);
    $display("FIGURE scan_bits_compared %0d", out_compared);
    $display("FIGURE scan_mismatches %0d", out_mismatches);
    $display("FIGURE scan_cells_compared %0d", flops_compared + lockups_compared);
    $display("FIGURE scan_cell_mismatches %0d", flop_mismatches);
    $display("FIGURE scan_capture_checks %0d", capture_checks);
    $display("FIGURE scan_capture_failures %0d", capture_failures);
    if (out_mismatches == 0 && flop_mismatches == 0 && capture_failures == 0 && out_compared >= CHAINS * PATTERN
        && flops_compared == SNAPSHOTS * @FLOP_COUNT@ && lockups_compared == SNAPSHOTS * @LOCKUP_COUNT@) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $error("scan shift: %0d scan_out, %0d cell and %0d capture mismatches", out_mismatches, flop_mismatches,
             capture_failures);
    end
    $finish;
  end

endmodule
}

set raw_clocks [join [lreverse $domains] ", "]
set bench [string map [list \
  @COUNT@ $count \
  @LONGEST@ $longest \
  @PATTERN@ $pattern \
  @SNAPSHOTS@ $snapshots \
  @LENGTHS@ [join [lmap index [lsort -integer [dict keys $lengths]] { dict get $lengths $index }] ", "] \
  @INVERSIONS@ [join [lmap index [lsort -integer [dict keys $lengths]] { dict get $output_inversions $index }] ", "] \
  @SCAN_PERIOD@ $scan_period \
  @DP_PERIOD@ [dict get $captures clk_dp period_ns] \
  @OBS_PERIOD@ [dict get $captures clk_obs period_ns] \
  @SCAN_EN_GAP@ $scan_en_gap \
  @DOMAINS@ [llength $domains] \
  @SELECTS@ [join $select_list ", "] \
  @FIRST_EDGES@ [join $first_edge_list ", "] \
  @PULSES@ [join $pulse_list ", "] \
  @LOW_CYCLES@ [join $low_list ", "] \
  @DOMAIN_NAMES@ [join [lmap clock $domains { string cat "\"" $clock "\"" }] ", "] \
  @ROOTS@ [llength $root_names] \
  @ROOT_DOMAINS@ [join $root_domains ", "] \
  @ROOT_NAMES@ [join $root_names ", "] \
  @RAW_CLOCKS@ $raw_clocks \
  @FLOPS@ [join $flop_lines "\n"] \
  @INIT@ [join $init_lines "\n"] \
  @LOCKUPS@ [join $lockup_lines "\n"] \
  @ROOT_PULSES@ [join $root_lines "\n"] \
  @FLOP_COUNT@ [llength $flops] \
  @LOCKUP_COUNT@ [llength $lockups]] $template]
file mkdir [file dirname $bench_file]
set channel [open $bench_file w]
puts -nonewline $channel $bench
close $channel
puts "scan shift: $count chains of up to $longest flops, [llength $lockups] lockup latches, captures on [join $domains {, }], in $bench_file"
