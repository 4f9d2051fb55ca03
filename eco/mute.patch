diff --git a/rtl/charleston.sv b/rtl/charleston.sv
index bfa013d..515d47a 100644
--- a/rtl/charleston.sv
+++ b/rtl/charleston.sv
@@ -125,6 +125,7 @@ module charleston (
     logic [63:0]  pk1_coef;
     logic [63:0]  pk2_coef;
     logic [63:0]  stage_word;
+    logic [2:0]   mute;
     logic [63:0]  car_table_word;
     logic [63:0]  pk1_table_word;
     logic [63:0]  pk2_table_word;
@@ -178,6 +179,7 @@ module charleston (
         .pk1_coef                (pk1_coef),
         .pk2_coef                (pk2_coef),
         .stage_word              (stage_word),
+        .mute                    (mute),
         .car_table_word          (car_table_word),
         .pk1_table_word          (pk1_table_word),
         .pk2_table_word          (pk2_table_word),
@@ -252,6 +254,7 @@ module charleston (
     logic [27:0] sample_apply;
     logic        valid_round;
     logic        valid_drive;
+    logic [2:0]  mute_drive;
     logic [1:0]  coef_write_enable;
     logic [1:0]  coef_write_index;
     logic [15:0] coef_write_data;
@@ -272,12 +275,14 @@ module charleston (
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
@@ -315,6 +320,7 @@ module charleston (
         .sample               (sample_apply),
         .valid_round          (valid_round),
         .valid_drive          (valid_drive),
+        .mute                 (mute_drive[0]),
         .coef_write_enable    (1'b0),
         .coef_write_index     (2'd0),
         .coef_write_data      (16'd0),
@@ -342,6 +348,7 @@ module charleston (
         .sample               (sample_apply),
         .valid_round          (valid_round),
         .valid_drive          (valid_drive),
+        .mute                 (mute_drive[1]),
         .coef_write_enable    (coef_write_enable[0]),
         .coef_write_index     (coef_write_index),
         .coef_write_data      (coef_write_data),
@@ -369,6 +376,7 @@ module charleston (
         .sample               (sample_apply),
         .valid_round          (valid_round),
         .valid_drive          (valid_drive),
+        .mute                 (mute_drive[2]),
         .coef_write_enable    (coef_write_enable[1]),
         .coef_write_index     (coef_write_index),
         .coef_write_data      (coef_write_data),
diff --git a/rtl/dse_branch.sv b/rtl/dse_branch.sv
index d18df0d..c5eb886 100644
--- a/rtl/dse_branch.sv
+++ b/rtl/dse_branch.sv
@@ -19,6 +19,7 @@ module dse_branch #(
     input  logic [27:0] sample,
     input  logic        valid_round,
     input  logic        valid_drive,
+    input  logic        mute,
     // the carrier has no filter and leaves these open
     /* verilator lint_off UNUSEDSIGNAL */
     input  logic        coef_write_enable,
@@ -180,11 +181,12 @@ module dse_branch #(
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
diff --git a/rtl/dse_ingress.sv b/rtl/dse_ingress.sv
index e23f718..c104177 100644
--- a/rtl/dse_ingress.sv
+++ b/rtl/dse_ingress.sv
@@ -45,6 +45,7 @@ module dse_ingress (
     output logic [63:0]  pk1_coef,
     output logic [63:0]  pk2_coef,
     output logic [63:0]  stage_word,
+    output logic [2:0]   mute,
 
     input  logic [63:0]  car_table_word,
     input  logic [63:0]  pk1_table_word,
@@ -70,6 +71,7 @@ module dse_ingress (
     localparam logic [6:0] INDEX_TARGET_Q      = 7'd74;
     localparam logic [6:0] INDEX_DEP_SHIFT     = 7'd75;
     localparam logic [6:0] INDEX_UPDATE_CYCLES = 7'd76;
+    localparam logic [6:0] INDEX_MUTE          = 7'd77;
     localparam logic [6:0] INDEX_TABLE_WRITE   = 7'd100;
 
     // input register, which accepts nothing while the domain is in reset
@@ -148,6 +150,7 @@ module dse_ingress (
             target_i <= 16'h4000;
             target_q <= 16'h0000;
             dependence_shift <= 4'd6;
+            mute <= 3'd0;
             for (int j = 0; j < 4; j++) begin
                 pk1[j] <= (j == 1) ? 16'h4000 : 16'h0000;
                 pk2[j] <= (j == 1) ? 16'h4000 : 16'h0000;
@@ -190,6 +193,9 @@ module dse_ingress (
             if (index == INDEX_DEP_SHIFT) begin
                 dependence_shift <= data[3:0];
             end
+            if (index == INDEX_MUTE) begin
+                mute <= data[2:0];
+            end
             if (index[6:2] == 5'b10100) begin
                 pk1[index[1:0]] <= data;
             end
@@ -269,6 +275,7 @@ module dse_ingress (
                     INDEX_TARGET_Q: register_value_2 = target_q;
                     INDEX_DEP_SHIFT: register_value_2 = {12'd0, dependence_shift};
                     INDEX_UPDATE_CYCLES: register_value_2 = update_cycles;
+                    INDEX_MUTE: register_value_2 = {13'd0, mute};
                     7'd80, 7'd81, 7'd82, 7'd83: register_value_2 = pk1[read_address_2[2:1]];
                     7'd84, 7'd85, 7'd86, 7'd87: register_value_2 = pk2[read_address_2[2:1]];
                     7'd96, 7'd97, 7'd98, 7'd99: register_value_2 = stage[read_address_2[2:1]];
diff --git a/rtl/dse_segment.sv b/rtl/dse_segment.sv
index b5607b4..ca5c346 100644
--- a/rtl/dse_segment.sv
+++ b/rtl/dse_segment.sv
@@ -13,6 +13,7 @@ module dse_segment (
     input  logic         bank,
     input  logic [447:0] breakpoints,
     input  logic [511:0] reciprocal_widths,
+    input  logic [2:0]   mute,
 
     output logic         table_read_enable,
     output logic [5:0]   table_address,
@@ -20,6 +21,7 @@ module dse_segment (
     output logic [27:0]  sample_apply,
     output logic         valid_round,
     output logic         valid_drive,
+    output logic [2:0]   mute_drive,
     output logic [1:0]   coef_write_enable,
     output logic [1:0]   coef_write_index,
     output logic [15:0]  coef_write_data,
@@ -249,6 +251,19 @@ module dse_segment (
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
