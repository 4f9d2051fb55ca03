# usage: tclsh scripts/scan_shift.tcl CHAINS BENCH

lassign $argv chains_file bench_file
if { $chains_file eq "" || $bench_file eq "" } {
  puts stderr "usage: tclsh scan_shift.tcl CHAINS BENCH"
  exit 2
}
if { ![file exists $chains_file] } {
  puts stderr "scan shift: no chain description at $chains_file"
  exit 1
}

proc fault { message } {
  puts stderr "scan shift: $message"
  exit 1
}

set channel [open $chains_file r]
set number 0
set chain -1
set lengths {}
while { [gets $channel line] >= 0 } {
  incr number
  set line [string trim $line]
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  if { [regexp {^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+) (\d+) ([01])$} $line -> index input output length lockups inversion] } {
    if { $input != $index || $output != $index } {
      fault "line $number: chain $index runs from scan_in\[$input\] to scan_out\[$output\]"
    }
    if { [dict exists $lengths $index] } {
      fault "line $number: chain $index described twice"
    }
    set chain $index
    dict set lengths $chain $length
    dict set inversions $chain $inversion
    dict set positions $chain 0
    dict set parity $chain 0
    continue
  }
  if { [regexp {^(\d+) (\S+) (\S+) (\S+) ([01])$} $line -> position instance master root inversion] } {
    if { $chain < 0 } {
      fault "line $number: flop before any chain header"
    }
    if { $position != [dict get $positions $chain] } {
      fault "line $number: chain $chain position $position out of order"
    }
    if { ![string match SDF* $master] } {
      fault "line $number: $instance ($master) is no scan flop"
    }

    # each scan flop has an inverting output, so flop k holds scan_in
    # inverted k times
    if { $inversion != $position % 2 } {
      fault "line $number: inversion $inversion at position $position"
    }
    dict incr positions $chain
    continue
  }
  fault "line $number: unread line: $line"
}
close $channel

set count [dict size $lengths]
if { $count == 0 } {
  fault "no chains in $chains_file"
}
for { set index 0 } { $index < $count } { incr index } {
  if { ![dict exists $lengths $index] } {
    fault "chain $index missing"
  }
  set length [dict get $lengths $index]
  if { [dict get $positions $index] != $length } {
    fault "chain $index lists [dict get $positions $index] flops against a length of $length"
  }
  if { [dict get $inversions $index] != $length % 2 } {
    fault "chain $index output inversion [dict get $inversions $index] against a length of $length"
  }
}

set longest [tcl::mathfunc::max {*}[dict values $lengths]]
set length_list [join [lmap index [lsort -integer [dict keys $lengths]] { dict get $lengths $index }] ", "]
set inversion_list [join [lmap index [lsort -integer [dict keys $lengths]] { dict get $inversions $index }] ", "]

set template {`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = @COUNT@;
  localparam int LONGEST = @LONGEST@;
  localparam int PATTERN = 128;
  localparam int SHIFTS = LONGEST + PATTERN;
  localparam int LENGTH [CHAINS] = '{@LENGTHS@};
  localparam bit INVERSION [CHAINS] = '{@INVERSIONS@};

  logic clk_dp = 1'b0;
  logic clk_obs = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_dp_n = 1'b0;
  logic rst_obs_n = 1'b0;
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
    .scan_en(1'b1),
    .test_mode(1'b1),
    .test_capture_sel(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // the fast clocks keep running through the shift
  always #0.444 clk_dp = ~clk_dp;
  always #0.889 clk_obs = ~clk_obs;

  // walking ones, then random bits
  bit [PATTERN-1:0] pattern [CHAINS];
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = '0;
      pattern[chain][4 + chain] = 1'b1;
      pattern[chain][24] = 1'b1;
      pattern[chain][26] = 1'b1;
      pattern[chain][27] = 1'b1;
      for (int bit_index = 40; bit_index < PATTERN - 8; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom_range(1));
      end
    end
  end

  int mismatches = 0;
  int compared = 0;

  initial begin
    void'($urandom(@SEED@));

    // resets, then time for the select registers to take the scan side
    #20;
    rst_dp_n = 1'b1;
    rst_obs_n = 1'b1;
    #20;

    // Data changes on the falling edge of scan_clk and scan_out is sampled
    // just before the next rising edge. After rising edge k, with k at least
    // LENGTH - 1, scan_out holds pattern bit k - LENGTH + 1.
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = shift < PATTERN ? pattern[chain][shift] : 1'b0;
      end
      #5 scan_clk = 1'b1;
      #4.5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        logic expected;
        bit_index = shift - LENGTH[chain] + 1;
        if (bit_index >= 0 && bit_index < PATTERN) begin
          expected = pattern[chain][bit_index] ^ INVERSION[chain];
          compared++;
          if (scan_out[chain] !== expected) begin
            mismatches++;
            if (mismatches <= 20) begin
              $display("chain %0d shift %0d: scan_out %b, expected %b (pattern bit %0d)",
                       chain, shift, scan_out[chain], expected, bit_index);
            end
          end
        end
      end
      #0.5 scan_clk = 1'b0;
    end

    $display("FIGURE scan_chains %0d", CHAINS);
    $display("FIGURE scan_longest_chain %0d", LONGEST);
    $display("FIGURE scan_bits_compared %0d", compared);
    $display("FIGURE scan_mismatches %0d", mismatches);
    if (mismatches == 0 && compared == CHAINS * PATTERN) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $error("scan shift: %0d mismatches", mismatches);
    end
    $finish;
  end

endmodule
}

set bench [string map [list @COUNT@ $count @LONGEST@ $longest @LENGTHS@ $length_list \
  @INVERSIONS@ $inversion_list @SEED@ 1] $template]
file mkdir [file dirname $bench_file]
set channel [open $bench_file w]
puts -nonewline $channel $bench
close $channel
puts "scan shift: $count chains of up to $longest flops in $bench_file"
