--- a/design.json
+++ b/design.json
@@ -77,14 +77,14 @@
       "+test=workload",
       "+test=update",
       "+test=idle",
-      "+test=config",
+      "+test=config +mute",
       "+test=range",
       "+test=starved",
       "+test=idlecap",
-      "+test=peaks",
+      "+test=peaks +mute",
       "+test=copy",
       "+test=lag",
-      "+test=resets",
+      "+test=resets +mute",
       "+test=scan"
     ]
   },
--- a/model/README.rst
+++ b/model/README.rst
@@ -71,8 +71,10 @@
      - that slot carried a sample, so every ``drv_*_tvalid`` must be high
    * - ``drive_known``
      - every table word used by that slot and its neighbours was written since power-up
+   * - ``mute``
+     - the MUTE bits that held in that slot, bit 0 carrier, bit 1 peak 1, bit 2 peak 2
    * - ``car``, ``pk1``, ``pk2``
-     - expected ``drv_*_tdata``, zero when ``drive_valid`` is low
+     - expected ``drv_*_tdata``, zero when ``drive_valid`` is low or the branch's ``mute`` bit is set
    * - ``segment``, ``product_car``, ``product_pk1``, ``product_pk2``
      - the segment finder's result and the branch products of that slot
    * - ``sts_valid``, ``sts_data``
@@ -80,6 +82,10 @@
    * - ``sts_known``
      - the byte is defined (not UPDATE_CYCLES after a swap, not a table word that is unwritten or half written by an update)
 
+MUTE acts on the expected drives alone. The products and the peaking
+filters' history are those of an unmuted branch, and a muted drive is zero even
+where its table words are unknown.
+
 A drive is returned one step late because a peaking drive needs the product
 of the next slot. The design's drives for slot *n* leave in cycle *n* + 18
 and the read response of slot *n* in cycle *n* + 8, so the testbench delays
--- a/model/dse_stream_model_pkg.sv
+++ b/model/dse_stream_model_pkg.sv
@@ -16,6 +16,7 @@
   localparam logic [15:0] ADDR_TARGET_Q = 16'h0094;
   localparam logic [15:0] ADDR_DEP_SHIFT = 16'h0096;
   localparam logic [15:0] ADDR_UPDATE_CYCLES = 16'h0098;
+  localparam logic [15:0] ADDR_MUTE = 16'h009a;
   localparam logic [15:0] ADDR_TABLE_WRITE = 16'h00c8;
 
   localparam int CTRL_CAPTURE = 0;
@@ -30,6 +31,7 @@
     logic has_drive;
     logic drive_valid;
     logic drive_known;
+    logic [2:0] mute;
     sample_t car;
     sample_t pk1;
     sample_t pk2;
@@ -63,6 +65,7 @@
     coefficients_t pk1_coef;
     coefficients_t pk2_coef;
     logic [63:0] stage;
+    logic [2:0] mute;
 
     // status
     logic bank;
@@ -98,6 +101,7 @@
     bit history_known [3];
     bit previous_sample;
     segment_t previous_segment;
+    logic [2:0] previous_mute;
     bit started;
 
     function new();
@@ -138,6 +142,7 @@
       pk1_coef = {16'h0000, 16'h0000, 16'h4000, 16'h0000};
       pk2_coef = {16'h0000, 16'h0000, 16'h4000, 16'h0000};
       stage = '0;
+      mute = '0;
       bank = 0;
       capturing = 0;
       updating = 0;
@@ -161,6 +166,7 @@
       end
       previous_sample = 0;
       previous_segment = '0;
+      previous_mute = '0;
       started = 0;
     endfunction
 
@@ -316,11 +322,13 @@
       segment_t seg;
       sample_t product [3];
       bit product_known;
+      logic [2:0] slot_mute;
 
       out = '0;
       has_sample = tvalid && !tuser;
       has_config = tvalid && tuser;
       x = tdata[27:0];
+      slot_mute = mute;
       seg = '0;
       product_known = 1;
       for (int b = 0; b < 3; b++)
@@ -349,6 +357,12 @@
           out.pk1 = peak_filter(product[1], history[0][1], history[1][1], history[2][1], pk1_coef);
           out.pk2 = peak_filter(product[2], history[0][2], history[1][2], history[2][2], pk2_coef);
           out.drive_known = product_known && history_known[0] && history_known[1] && history_known[2];
+
+          // a muted branch drives zero, and its filter history runs on
+          out.mute = previous_mute;
+          if (previous_mute[0]) out.car = '0;
+          if (previous_mute[1]) out.pk1 = '0;
+          if (previous_mute[2]) out.pk2 = '0;
         end
       end
 
@@ -386,6 +400,7 @@
       history_known[0] = product_known;
       previous_sample = has_sample;
       previous_segment = seg;
+      previous_mute = slot_mute;
       started = 1;
       return out;
     endfunction
@@ -451,6 +466,7 @@
               word = update_cycles;
               known = update_cycles_known;
             end
+            ADDR_MUTE: word = 16'(mute);
             default: word = '0;
           endcase
         end
@@ -481,6 +497,7 @@
           ADDR_TARGET_I: target_i = data;
           ADDR_TARGET_Q: target_q = data;
           ADDR_DEP_SHIFT: dep_shift = data[3:0];
+          ADDR_MUTE: mute = data[2:0];
           ADDR_TABLE_WRITE: write_table(data[6:5], data[4:0]);
           default: ;
         endcase
--- a/rtl/charleston.sv
+++ b/rtl/charleston.sv
@@ -125,6 +125,7 @@
     logic [63:0]  pk1_coef;
     logic [63:0]  pk2_coef;
     logic [63:0]  stage_word;
+    logic [2:0]   mute;
     logic [63:0]  car_table_word;
     logic [63:0]  pk1_table_word;
     logic [63:0]  pk2_table_word;
@@ -178,6 +179,7 @@
         .pk1_coef                (pk1_coef),
         .pk2_coef                (pk2_coef),
         .stage_word              (stage_word),
+        .mute                    (mute),
         .car_table_word          (car_table_word),
         .pk1_table_word          (pk1_table_word),
         .pk2_table_word          (pk2_table_word),
@@ -252,6 +254,7 @@
     logic [27:0] sample_apply;
     logic        valid_round;
     logic        valid_drive;
+    logic [2:0]  mute_drive;
     logic [1:0]  coef_write_enable;
     logic [1:0]  coef_write_index;
     logic [15:0] coef_write_data;
@@ -272,12 +275,14 @@
         .bank               (bank),
         .breakpoints        (breakpoints),
         .reciprocal_widths  (reciprocal_widths),
+        .mute               (mute),
         .table_read_enable  (table_read_enable),
         .table_address      (table_address),
         .offset             (offset),
         .sample_apply       (sample_apply),
         .valid_round        (valid_round),
         .valid_drive        (valid_drive),
+        .mute_drive         (mute_drive),
         .coef_write_enable  (coef_write_enable),
         .coef_write_index   (coef_write_index),
         .coef_write_data    (coef_write_data),
@@ -315,6 +320,7 @@
         .sample               (sample_apply),
         .valid_round          (valid_round),
         .valid_drive          (valid_drive),
+        .mute                 (mute_drive[0]),
         .coef_write_enable    (1'b0),
         .coef_write_index     (2'd0),
         .coef_write_data      (16'd0),
@@ -342,6 +348,7 @@
         .sample               (sample_apply),
         .valid_round          (valid_round),
         .valid_drive          (valid_drive),
+        .mute                 (mute_drive[1]),
         .coef_write_enable    (coef_write_enable[0]),
         .coef_write_index     (coef_write_index),
         .coef_write_data      (coef_write_data),
@@ -369,6 +376,7 @@
         .sample               (sample_apply),
         .valid_round          (valid_round),
         .valid_drive          (valid_drive),
+        .mute                 (mute_drive[2]),
         .coef_write_enable    (coef_write_enable[1]),
         .coef_write_index     (coef_write_index),
         .coef_write_data      (coef_write_data),
--- a/rtl/dse_branch.sv
+++ b/rtl/dse_branch.sv
@@ -19,6 +19,7 @@
     input  logic [27:0] sample,
     input  logic        valid_round,
     input  logic        valid_drive,
+    input  logic        mute,
     // the carrier has no filter and leaves these open
     /* verilator lint_off UNUSEDSIGNAL */
     input  logic        coef_write_enable,
@@ -180,11 +181,12 @@
         assign shaped_17 = delay[17];
     end
 
-    // stage 18: output register, with the valid forced low while the domain is in reset
+    // stage 18: output register, zero while the branch is muted, with the valid
+    // forced low while the domain is in reset
     logic drive_valid_18;
 
     always_ff @(posedge clock_sample) begin
-        drive_tdata <= valid_drive ? shaped_17 : 28'd0;
+        drive_tdata <= (valid_drive & ~mute) ? shaped_17 : 28'd0;
     end
 
     always_ff @(posedge clock_sample) begin
--- a/rtl/dse_ingress.sv
+++ b/rtl/dse_ingress.sv
@@ -45,6 +45,7 @@
     output logic [63:0]  pk1_coef,
     output logic [63:0]  pk2_coef,
     output logic [63:0]  stage_word,
+    output logic [2:0]   mute,
 
     input  logic [63:0]  car_table_word,
     input  logic [63:0]  pk1_table_word,
@@ -70,6 +71,7 @@
     localparam logic [6:0] INDEX_TARGET_Q      = 7'd74;
     localparam logic [6:0] INDEX_DEP_SHIFT     = 7'd75;
     localparam logic [6:0] INDEX_UPDATE_CYCLES = 7'd76;
+    localparam logic [6:0] INDEX_MUTE          = 7'd77;
     localparam logic [6:0] INDEX_TABLE_WRITE   = 7'd100;
 
     // input register, which accepts nothing while the domain is in reset
@@ -148,6 +150,7 @@
             target_i <= 16'h4000;
             target_q <= 16'h0000;
             dependence_shift <= 4'd6;
+            mute <= 3'd0;
             for (int j = 0; j < 4; j++) begin
                 pk1[j] <= (j == 1) ? 16'h4000 : 16'h0000;
                 pk2[j] <= (j == 1) ? 16'h4000 : 16'h0000;
@@ -190,6 +193,9 @@
             if (index == INDEX_DEP_SHIFT) begin
                 dependence_shift <= data[3:0];
             end
+            if (index == INDEX_MUTE) begin
+                mute <= data[2:0];
+            end
             if (index[6:2] == 5'b10100) begin
                 pk1[index[1:0]] <= data;
             end
@@ -269,6 +275,7 @@
                     INDEX_TARGET_Q: register_value_2 = target_q;
                     INDEX_DEP_SHIFT: register_value_2 = {12'd0, dependence_shift};
                     INDEX_UPDATE_CYCLES: register_value_2 = update_cycles;
+                    INDEX_MUTE: register_value_2 = {13'd0, mute};
                     7'd80, 7'd81, 7'd82, 7'd83: register_value_2 = pk1[read_address_2[2:1]];
                     7'd84, 7'd85, 7'd86, 7'd87: register_value_2 = pk2[read_address_2[2:1]];
                     7'd96, 7'd97, 7'd98, 7'd99: register_value_2 = stage[read_address_2[2:1]];
--- a/rtl/dse_segment.sv
+++ b/rtl/dse_segment.sv
@@ -13,6 +13,7 @@
     input  logic         bank,
     input  logic [447:0] breakpoints,
     input  logic [511:0] reciprocal_widths,
+    input  logic [2:0]   mute,
 
     output logic         table_read_enable,
     output logic [5:0]   table_address,
@@ -20,6 +21,7 @@
     output logic [27:0]  sample_apply,
     output logic         valid_round,
     output logic         valid_drive,
+    output logic [2:0]   mute_drive,
     output logic [1:0]   coef_write_enable,
     output logic [1:0]   coef_write_index,
     output logic [15:0]  coef_write_data,
@@ -249,6 +251,19 @@
     assign valid_round = valid_late[11];
     assign valid_drive = valid_late[17];
 
+    // mute bits of each slot, beside its valid from stage 2 to stage 17
+    logic [17:2] mute_late_car;
+    logic [17:2] mute_late_pk1;
+    logic [17:2] mute_late_pk2;
+
+    always_ff @(posedge clock) begin
+        mute_late_car <= {mute_late_car[16:2], mute[0]};
+        mute_late_pk1 <= {mute_late_pk1[16:2], mute[1]};
+        mute_late_pk2 <= {mute_late_pk2[16:2], mute[2]};
+    end
+
+    assign mute_drive = {mute_late_pk2[17], mute_late_pk1[17], mute_late_car[17]};
+
     function automatic logic [9:0] reference_round(input logic [13:0] value);
         logic [10:0] rounded;
         rounded = 11'(({value[13], value} + 15'd8) >> 4);
--- a/tb/bench_check.svh
+++ b/tb/bench_check.svh
@@ -82,11 +82,11 @@
     live = expect_drive_set[r] && expect_drive_epoch[r] == out_epoch[r] && out_reset_age[r] > 0;
     if (live) out = expect_drive[r];
     judge_zero = out_reset_age[r] > FLUSH_CYCLES;
-    compare_branch(cycle, "carrier", live && out.drive_valid, out.car, out.drive_known,
+    compare_branch(cycle, "carrier", live && out.drive_valid, out.car, out.drive_known || out.mute[0],
                    seen.car_valid, seen.car, judge_zero);
-    compare_branch(cycle, "peak 1", live && out.drive_valid, out.pk1, out.drive_known,
+    compare_branch(cycle, "peak 1", live && out.drive_valid, out.pk1, out.drive_known || out.mute[1],
                    seen.pk1_valid, seen.pk1, judge_zero);
-    compare_branch(cycle, "peak 2", live && out.drive_valid, out.pk2, out.drive_known,
+    compare_branch(cycle, "peak 2", live && out.drive_valid, out.pk2, out.drive_known || out.mute[2],
                    seen.pk2_valid, seen.pk2, judge_zero);
     if (live && out.drive_valid) drives_checked++;
     expect_drive_set[r] = 1'b0;
--- /dev/null
+++ b/tb/bench_mute.svh
@@ -0,0 +1,373 @@
+  // A sample high in the range. Every branch of the bench's images, and
+  // node 31 after rst_dp_n, gives it a drive other than zero.
+  function automatic int queue_loud_sample();
+    queue_sample(14'(setup_bp[28] + 100), 14'(-1500), 14'(3000));
+    return mark_last();
+  endfunction
+
+  function automatic void queue_checked_sample(logic [2:0] bits);
+    mute_sample_mark.push_back(queue_loud_sample());
+    mute_sample_bits.push_back(bits);
+  endfunction
+
+  function automatic void queue_mute_read(logic [15:0] address, logic [7:0] value);
+    mute_read_ticket.push_back(queue_read(address));
+    mute_read_value.push_back(value);
+  endfunction
+
+  // one sample's drives, zero on the muted branches and nonzero on the rest
+  task automatic expect_mute(int slot, logic [2:0] bits, string what);
+    port_word_t seen;
+    logic [2:0] valid;
+    logic [2:0] zero;
+    while (edge_count <= slot + 19) @(slot_tick);
+    seen = out_log[ring(slot + 18)];
+    valid = {seen.pk2_valid, seen.pk1_valid, seen.car_valid};
+    zero = {seen.pk2 == '0, seen.pk1 == '0, seen.car == '0};
+    if (!in_accepted[ring(slot)] || in_log[ring(slot)].user)
+      fail($sformatf("%s: slot %0d holds no accepted sample", what, slot));
+    if (valid !== 3'b111 || zero !== bits)
+      fail($sformatf("%s: sample of slot %0d left with tvalid %b and zero tdata %b, expected 111 and %b",
+                     what, slot, valid, zero, bits));
+  endtask
+
+  // the loud samples and reads queued so far
+  task automatic check_mute_queue(string what);
+    int slot;
+    logic [7:0] data;
+    foreach (mute_sample_mark[n]) begin
+      slot_of(mute_sample_mark[n], slot);
+      expect_mute(slot, mute_sample_bits[n], what);
+    end
+    foreach (mute_read_ticket[n]) begin
+      wait_response(mute_read_ticket[n], data);
+      if (data !== mute_read_value[n])
+        fail($sformatf("%s: read of %h in slot %0d gave %h, expected %h", what,
+                       in_log[ring(request_slot[mute_read_ticket[n]])].data[31:16],
+                       request_slot[mute_read_ticket[n]], data, mute_read_value[n]));
+    end
+    mute_sample_mark = {};
+    mute_sample_bits = {};
+    mute_read_ticket = {};
+    mute_read_value = {};
+  endtask
+
+  // the samples of slots from up to to, with tvalid high and the muted
+  // branches at zero
+  task automatic check_muted_stretch(int from, int to, logic [2:0] bits, string what);
+    port_word_t seen;
+    logic [2:0] valid;
+    logic [2:0] live;
+    logic [2:0] active;
+    int samples;
+    while (edge_count <= to + 19) @(slot_tick);
+    samples = 0;
+    active = '0;
+    for (int p = from; p < to; p++) begin
+      if (!in_accepted[ring(p)] || !in_log[ring(p)].valid || in_log[ring(p)].user) continue;
+      seen = out_log[ring(p + 18)];
+      valid = {seen.pk2_valid, seen.pk1_valid, seen.car_valid};
+      live = {seen.pk2 != '0, seen.pk1 != '0, seen.car != '0};
+      if (valid !== 3'b111 || (live & bits) !== 3'b000)
+        fail($sformatf("%s: sample of slot %0d left with tvalid %b and tdata %s %s %s under MUTE %b", what, p,
+                       valid, drive_text(seen.car), drive_text(seen.pk1), drive_text(seen.pk2), bits));
+      active |= live;
+      samples++;
+    end
+    if (samples == 0) fail($sformatf("%s: no sample in slots %0d to %0d", what, from, to - 1));
+    note($sformatf("%s: MUTE %b over %0d samples of slots %0d to %0d, branches with drive %b",
+                   what, bits, samples, from, to - 1, active));
+  endtask
+
+  // register read back in the next slot
+  task automatic mute_register();
+    queue_write(ADDR_MUTE, 16'h0000);
+    queue_mute_read(ADDR_MUTE, 8'h00);
+    queue_mute_read(ADDR_MUTE + 16'd1, 8'h00);
+    queue_write(ADDR_MUTE, 16'hffff);
+    queue_mute_read(ADDR_MUTE, 8'h07);
+    queue_mute_read(ADDR_MUTE + 16'd1, 8'h00);
+    queue_write(ADDR_MUTE + 16'd1, 16'h0005);
+    queue_mute_read(ADDR_MUTE, 8'h05);
+    queue_write(ADDR_MUTE, 16'hfff8);
+    queue_mute_read(ADDR_MUTE, 8'h00);
+    queue_mute_read(ADDR_MUTE + 16'd1, 8'h00);
+
+    // reads on either side of a write, and after writes in a row
+    queue_write(ADDR_MUTE, 16'h0003);
+    queue_mute_read(ADDR_MUTE, 8'h03);
+    queue_write(ADDR_MUTE, 16'h0006);
+    queue_mute_read(ADDR_MUTE, 8'h06);
+    queue_write(ADDR_MUTE, 16'h0001);
+    queue_write(ADDR_MUTE, 16'h0002);
+    queue_mute_read(ADDR_MUTE, 8'h02);
+    queue_write(ADDR_MUTE, 16'h0000);
+    queue_mute_read(ADDR_MUTE, 8'h00);
+    check_mute_queue("MUTE register");
+  endtask
+
+  // a write between two samples, for each branch alone and all three
+  task automatic mute_boundaries();
+    logic [2:0] patterns [4];
+    patterns = '{3'b001, 3'b010, 3'b100, 3'b111};
+    foreach (patterns[n]) begin
+      repeat (3) queue_checked_sample(3'b000);
+      queue_write(ADDR_MUTE, 16'(patterns[n]));
+      repeat (4) queue_checked_sample(patterns[n]);
+      queue_write(ADDR_MUTE, 16'h0000);
+      repeat (2) queue_checked_sample(3'b000);
+      queue_empty(2);
+    end
+    check_mute_queue("MUTE boundary");
+  endtask
+
+  // writes in consecutive slots, and reads next to them
+  task automatic mute_consecutive();
+    queue_checked_sample(3'b000);
+    queue_write(ADDR_MUTE, 16'h0007);
+    queue_write(ADDR_MUTE, 16'h0000);
+    queue_checked_sample(3'b000);
+
+    queue_write(ADDR_MUTE, 16'h0003);
+    queue_checked_sample(3'b011);
+    queue_write(ADDR_MUTE, 16'h0000);
+    queue_write(ADDR_MUTE, 16'h0006);
+    queue_checked_sample(3'b110);
+
+    queue_write(ADDR_MUTE, 16'h0001);
+    queue_write(ADDR_MUTE, 16'h0002);
+    queue_write(ADDR_MUTE, 16'h0004);
+    queue_checked_sample(3'b100);
+
+    // a write in every other slot
+    for (int n = 1; n < 8; n++) begin
+      queue_write(ADDR_MUTE, 16'(n));
+      queue_checked_sample(3'(n));
+    end
+    queue_write(ADDR_MUTE, 16'h0000);
+    queue_checked_sample(3'b000);
+
+    // write, read, sample
+    queue_write(ADDR_MUTE, 16'h0005);
+    queue_mute_read(ADDR_MUTE, 8'h05);
+    queue_checked_sample(3'b101);
+    queue_write(ADDR_MUTE, 16'h0002);
+    queue_mute_read(ADDR_MUTE, 8'h02);
+    queue_write(ADDR_MUTE, 16'h0000);
+    queue_mute_read(ADDR_MUTE, 8'h00);
+    queue_checked_sample(3'b000);
+    queue_empty(2);
+    check_mute_queue("MUTE in consecutive slots");
+  endtask
+
+  // Each pattern holds from the slot after its write to the next write,
+  // with a sample in every slot or with gaps. Some gaps outlast the
+  // pipeline, so the sample clock stops and restarts under MUTE.
+  task automatic mute_stretches(bit gaps);
+    logic [2:0] patterns [6];
+    int marks [6];
+    int slots [6];
+    string what;
+    patterns = '{3'b001, 3'b010, 3'b100, 3'b111, 3'b101, 3'b000};
+    what = gaps ? "MUTE with gaps" : "MUTE in a full stream";
+    stream_on = 1'b0;
+    drain();
+    foreach (patterns[n]) begin
+      queue_write(ADDR_MUTE, 16'(patterns[n]));
+      marks[n] = mark_last();
+      if (gaps && n % 2 == 1) queue_empty(24);
+      for (int k = 0; k < 120; k++) begin
+        if (gaps && $urandom_range(2) == 0) queue_empty($urandom_range(3, 1));
+        queue_tone_sample();
+      end
+      if (gaps && n % 2 == 0) queue_empty(24);
+    end
+    queue_empty(2);
+    foreach (marks[n]) slot_of(marks[n], slots[n]);
+    drain();
+    for (int n = 0; n < 5; n++) check_muted_stretch(slots[n] + 1, slots[n + 1], patterns[n], what);
+    check_muted_stretch(slots[5] + 1, edge_count, 3'b000, what);
+  endtask
+
+  // latency and rate with every branch muted
+  task automatic mute_figures();
+    int latency;
+    longint rate;
+    write_register(ADDR_MUTE, 16'h0007);
+    measure_latency(latency);
+    stream_on = 1'b1;
+    wait_slots(30);
+    measure_rate(2000, rate);
+    stream_on = 1'b0;
+    drain();
+    write_register(ADDR_MUTE, 16'h0000);
+    note($sformatf("all branches muted: drive latency %0d cycles, %0d drives per 1,000 cycles", latency, rate));
+    if (latency != 18) fail($sformatf("drive latency %0d cycles with MUTE set", latency));
+    if (rate != 1000) fail($sformatf("%0d drives per 1,000 cycles with MUTE set", rate));
+  endtask
+
+  task automatic mute_config();
+    start_tones(2900.0);
+    stream_shape = SHAPE_LEVELS;
+    mute_register();
+    mute_boundaries();
+    mute_consecutive();
+    mute_stretches(1'b0);
+    mute_stretches(1'b1);
+    mute_figures();
+    stream_shape = SHAPE_TONES;
+  endtask
+
+  // rst_dp_n for 20 ns in mid-traffic. The caller then queues its words and
+  // releases the reset. The first word is sampled at the ignored edge, and
+  // the second fills the first accepted slot.
+  task automatic assert_reset_in_traffic(output int slot);
+    @(slot_tick);
+    #(dp_period_ns / 4.0);
+    slot = edge_count;
+    drive_reset_dp(1'b0);
+    #(20.0 - 2.0 * dp_period_ns);
+    stream_on = 1'b0;
+    #(2.0 * dp_period_ns);
+    queued_slots.delete();
+    queued_sequence.delete();
+    queued_mark.delete();
+  endtask
+
+  // the slot of the first word after the release is ignored and the next
+  // one accepted
+  task automatic expect_first_accepted(int mark);
+    int slot;
+    slot_of(mark, slot);
+    if (in_accepted[ring(slot)] || !in_accepted[ring(slot + 1)])
+      fail($sformatf("slots %0d and %0d after rst_dp_n: accepted %0b and %0b, expected 0 and 1", slot,
+                     slot + 1, in_accepted[ring(slot)], in_accepted[ring(slot + 1)]));
+  endtask
+
+  task automatic mute_resets();
+    int mark;
+    int release_mark;
+    int slot;
+    int reset_slot;
+    restore_setup();
+    setup_tables(0, 1);
+    start_tones(2900.0);
+    stream_shape = SHAPE_LEVELS;
+
+    // rst_dp_n in a muted stream, a lost write in the ignored slot and a
+    // sample in the first accepted one
+    stream_on = 1'b1;
+    wait_slots(40);
+    queue_write(ADDR_MUTE, 16'h0007);
+    mark = mark_last();
+    wait_slots(100);
+    slot_of(mark, slot);
+    assert_reset_in_traffic(reset_slot);
+    queue_write(ADDR_MUTE, 16'h0007);
+    release_mark = mark_last();
+    queue_checked_sample(3'b000);
+    queue_checked_sample(3'b000);
+    queue_mute_read(ADDR_MUTE, 8'h00);
+    drive_reset_dp(1'b1);
+
+    // samples within 18 slots of the reset lose their drives
+    check_muted_stretch(slot + 1, reset_slot - 19, 3'b111, "MUTE before rst_dp_n");
+    check_mute_queue("first sample after rst_dp_n");
+    expect_first_accepted(release_mark);
+    stream_on = 1'b1;
+    wait_slots(100);
+    stream_on = 1'b0;
+    drain();
+    slot_of(release_mark, slot);
+    check_muted_stretch(slot + 1, edge_count, 3'b000, "stream after rst_dp_n");
+
+    // a write in the first accepted slot is taken
+    write_register(ADDR_MUTE, 16'h0005);
+    stream_on = 1'b1;
+    wait_slots(60);
+    assert_reset_in_traffic(reset_slot);
+    release_mark = queue_loud_sample();
+    queue_write(ADDR_MUTE, 16'h0003);
+    queue_checked_sample(3'b011);
+    queue_mute_read(ADDR_MUTE, 8'h03);
+    queue_checked_sample(3'b011);
+    queue_write(ADDR_MUTE, 16'h0000);
+    queue_checked_sample(3'b000);
+    drive_reset_dp(1'b1);
+    check_mute_queue("MUTE write in the first slot after rst_dp_n");
+    expect_first_accepted(release_mark);
+    restore_setup();
+    stream_shape = SHAPE_TONES;
+  endtask
+
+  // Peak 1 is muted within a capture that no update uses, as the host must
+  // keep it, and peak 2 during the update of a clean capture, so that the
+  // carrier still places the swap. The model never sees MUTE, so it judges
+  // both capture windows, the update and the new tables.
+  task automatic mute_update();
+    int trigger;
+    int done;
+    int clear;
+    int mark;
+    int muted;
+    int cycles;
+    logic [15:0] status;
+    image_t previous;
+    image_t after;
+    window_t window;
+    window_t reference_words;
+
+    read_status(status);
+    read_table_image(status[ST_BANK], previous);
+    stream_shape = SHAPE_LEVELS;
+    stream_on = 1'b1;
+    wait_slots(200);
+
+    // capture without AUTO, both windows read back
+    capture(16'h0000, 1, trigger, done, 200, 3'b010);
+    load_capture(done, window);
+    read_reference_window(reference_words);
+    release_hold();
+    queue_write(ADDR_MUTE, 16'h0000);
+    clear = mark_last();
+    drain();
+    slot_of(clear, clear);
+    check_muted_stretch(trigger + 201, clear, 3'b010, "MUTE in a capture");
+
+    // a clean capture, and MUTE written while its update runs
+    stream_on = 1'b1;
+    wait_slots(100);
+    capture(AUTO, 1, trigger, done);
+    stream_on = 1'b1;
+    wait_slots(2000);
+    queue_write(ADDR_MUTE, 16'h0004);
+    mark = mark_last();
+    follow_update(done, previous, after, cycles);
+    note($sformatf("update under MUTE: swap %0d cycles after the capture", cycles));
+
+    // still muted after the swap, then the new gains on peak 2
+    stream_on = 1'b1;
+    wait_slots(200);
+    stream_on = 1'b0;
+    queue_write(ADDR_MUTE, 16'h0000);
+    clear = mark_last();
+    queue_checked_sample(3'b000);
+    queue_checked_sample(3'b000);
+    drain();
+    slot_of(mark, muted);
+    slot_of(clear, clear);
+    if (muted >= done + cycles) fail($sformatf("MUTE write of slot %0d came after the swap", muted));
+    check_muted_stretch(muted + 1, clear, 3'b100, "MUTE in an update and after its swap");
+    check_mute_queue("MUTE cleared after an update");
+    stream_shape = SHAPE_TONES;
+  endtask
+
+  task automatic run_mute(string name);
+    extend_watchdog(40000.0);
+    case (name)
+      "config": mute_config();
+      "resets": mute_resets();
+      "peaks": mute_update();
+      default: fail($sformatf("no MUTE sequence in run %s", name));
+    endcase
+  endtask
--- a/tb/bench_runs.svh
+++ b/tb/bench_runs.svh
@@ -60,8 +60,10 @@
   endtask
 
   // fill 0 keeps the capture empty, 1 fills it with samples, 2 fills every
-  // slot but the 128 entries that the lag search reads at lag_nominal
-  task automatic capture(logic [15:0] bits, int fill, output int trigger, output int done);
+  // slot but the 128 entries that the lag search reads at lag_nominal. With
+  // fill 1 a MUTE write can take the place of a sample.
+  task automatic capture(logic [15:0] bits, int fill, output int trigger, output int done,
+                         input int mute_slot = -1, input logic [2:0] mute_bits = 3'b000);
     int mark;
     int entry;
     int k;
@@ -71,7 +73,11 @@
     check_hold = edge_count + 500;
     queue_write(ADDR_CTRL, CAPTURE | bits);
     mark = mark_last();
-    if (fill == 1) queue_tones(512);
+    if (fill == 1 && mute_slot >= 0) begin
+      queue_tones(mute_slot - 1);
+      queue_write(ADDR_MUTE, 16'(mute_bits));
+      queue_tones(512 - mute_slot);
+    end else if (fill == 1) queue_tones(512);
     else if (fill == 2) begin
       k = 0;
       for (int n = 0; n < 512; n++) begin
@@ -413,10 +419,14 @@
   task automatic adapt(image_t previous, output image_t after, output int cycles);
     int trigger;
     int done;
+    capture(AUTO, 1, trigger, done);
+    follow_update(done, previous, after, cycles);
+  endtask
+
+  task automatic follow_update(int done, image_t previous, output image_t after, output int cycles);
     int stream_end;
     int swap;
     logic [15:0] status;
-    capture(AUTO, 1, trigger, done);
     stream_on = 1'b1;
     wait_slots(9000);
     status = 16'h0004;
--- a/tb/bench_state.svh
+++ b/tb/bench_state.svh
@@ -206,6 +206,13 @@
   // Keep the stream full while a run waits: top the queue up every slot.
   bit stream_on = 1'b0;
 
+  // MUTE checks, each loud sample with the bits it must see and each read
+  // with the byte it must return
+  int mute_sample_mark [$];
+  logic [2:0] mute_sample_bits [$];
+  int mute_read_ticket [$];
+  logic [7:0] mute_read_value [$];
+
   // common steps
 
   int lag_nominal = 15;
--- a/tb/charleston_tb.sv
+++ b/tb/charleston_tb.sv
@@ -74,6 +74,7 @@
     `include "bench_host.svh"
     `include "bench_stimulus.svh"
     `include "bench_runs.svh"
+    `include "bench_mute.svh"
     `include "bench_test_modes.svh"
     `include "bench_solver_cases.svh"
   endclass
@@ -113,6 +114,7 @@
       "scan": steps.run_scan();
       default: steps.fail($sformatf("unknown run %s", test_name));
     endcase
+    if ($test$plusargs("mute")) steps.run_mute(test_name);
     steps.finish_run();
   end
 
--- a/tests/model/dse_model_test.sv
+++ b/tests/model/dse_model_test.sv
@@ -224,6 +224,73 @@
     check("no swap after an abandoned update", stream.bank, 1);
   endtask
 
+  // drive mute, with the tables of the stream test
+
+  task automatic test_mute();
+    slot_out_t out;
+    stream = new();
+
+    for (int k = 0; k < NODES; k++) begin
+      out = config_write(16'(2 * k), 16'(512 * k));
+      out = config_write(16'(16'h0040 + 2 * k), (k < 31) ? 16'd128 : 16'd0);
+    end
+    stage_and_write(0, 2, make_word(16384, 0, 256, -512));
+    stage_and_write(1, 2, make_word(8192, 0, 0, 0));
+    stage_and_write(2, 2, make_word(0, 4096, 0, 0));
+    out = config_write(16'h0080, 16'h0008);
+
+    out = config_write(16'h009a, 16'hfffd);
+    out = config_read(16'h009a);
+    check("MUTE keeps bits 2:0", out.sts_data, 8'h05);
+    out = config_read(16'h009b);
+    check("MUTE high byte", out.sts_data, 8'h00);
+    out = sample_slot(1124, 1000, -500);
+    out = empty_slot();
+    check("muted carrier", out.car, 0);
+    check("peak 1 with carrier and peak 2 muted", out.pk1.i, 500);
+    check("muted peak 2", out.pk2, 0);
+    check("muted drive keeps its valid", out.drive_valid, 1);
+    check("muted drive carries its MUTE bits", out.mute, 3'b101);
+    check("muted carrier product", out.product_car.i, 1000);
+
+    // slot before the write and slot after it
+    out = sample_slot(1124, 1000, -500);
+    out = config_write(16'h009b, 16'h0000);
+    check("sample before the clearing write", out.car, 0);
+    out = sample_slot(1124, 1000, -500);
+    out = empty_slot();
+    check("sample after the clearing write I", out.car.i, 1000);
+    check("sample after the clearing write, peak 2 Q", out.pk2.q, 250);
+
+    out = config_write(16'h009a, 16'h0007);
+    out = config_write(16'h009a, 16'h0000);
+    out = sample_slot(1124, 1000, -500);
+    out = empty_slot();
+    check("set and cleared in consecutive slots", out.mute, 3'b000);
+    check("set and cleared in consecutive slots, carrier", out.car.i, 1000);
+
+    // the filter of a muted branch runs on
+    out = config_write(16'h00a0, 16'hfc00);
+    out = config_write(16'h00a2, 16'd9216);
+    out = config_write(16'h00a4, 16'd9216);
+    out = config_write(16'h00a6, 16'hfc00);
+    out = config_write(16'h009a, 16'h0002);
+    out = sample_slot(1124, 1000, -500);
+    out = sample_slot(1124, 1000, -500);
+    check("first muted peak 1", out.pk1, 0);
+    out = config_write(16'h009a, 16'h0000);
+    check("second muted peak 1", out.pk1, 0);
+    out = sample_slot(1124, 1000, -500);
+    out = empty_slot();
+    check("peak 1 after the mute sees the muted product I", out.pk1.i, 250);
+    check("peak 1 after the mute sees the muted product Q", out.pk1.q, -125);
+
+    out = config_write(16'h009a, 16'h0004);
+    stream.reset();
+    out = config_read(16'h009a);
+    check("MUTE after rst_dp_n", out.sts_data, 0);
+  endtask
+
   // amplifier stand-in
 
   // 4000 exp(j 2 pi 0.1333 t) at a time t, real part 0 or imaginary part 1
@@ -914,6 +981,7 @@
   initial begin
     test_live_path();
     test_stream();
+    test_mute();
     test_pa();
     test_solver_steps();
     test_case_4_rising_reference();
