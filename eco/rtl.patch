diff -ru a/rtl/pdp_ahb_regs.sv b/rtl/pdp_ahb_regs.sv
--- a/rtl/pdp_ahb_regs.sv	2026-12-21 15:29:45.710826760 +0000
+++ b/rtl/pdp_ahb_regs.sv	2026-12-21 16:06:25.984629307 +0000
@@ -49,6 +49,7 @@
   output logic [31:0]  reg_offset,
   output logic [23:0]  reg_start_addr,
   output logic [5:0]   reg_rot_step,
+  output logic [3:0]   reg_blank,
   output logic [191:0] reg_ramp
 );
 
@@ -70,7 +71,10 @@
   localparam logic [8:0]  WORD_RAMP0_LO    = 9'h010;
   localparam logic [8:0]  WORD_RAMP2_HI    = 9'h015;
 
-  localparam logic [31:0] ID_VALUE         = 32'h5044_0100;
+  // The metal revision comes from tie cells in the layout, so that a change
+  // of the metal masks alone can set it.
+  localparam logic [1:0]  METAL_REV        = 2'd1;
+  localparam logic [31:0] ID_VALUE         = {24'h5044_01, 6'd0, METAL_REV};
   localparam logic [15:0] WEIGHTS_RESET    = 16'h1537;
   localparam logic [7:0]  THRESHOLD_RESET  = 8'h80;
   localparam logic [7:0]  DITHER_RESET     = 8'h0F;
@@ -219,6 +223,7 @@
   logic [1:0]  die_stagger    [4];
   logic [7:0]  die_offset     [4];
   logic [5:0]  die_start_addr [4];
+  logic        die_blank      [4];
   logic [31:0] ramp_word      [6];
 
   logic        write_ctrl;
@@ -277,16 +282,19 @@
         die_stagger[die]    <= '0;
         die_offset[die]     <= '0;
         die_start_addr[die] <= '0;
+        die_blank[die]      <= 1'b0;
       end else if (write_commit & (data_word == {1'b0, WORD_DIE0} + 10'(die))) begin
         die_stagger[die]    <= hwdata[1:0];
         die_offset[die]     <= hwdata[15:8];
         die_start_addr[die] <= clamp_address(hwdata[21:16]);
+        die_blank[die]      <= hwdata[24];
       end
     end
 
     assign reg_stagger[2*die+1:2*die]    = die_stagger[die];
     assign reg_offset[8*die+7:8*die]     = die_offset[die];
     assign reg_start_addr[6*die+5:6*die] = die_start_addr[die];
+    assign reg_blank[die]                = die_blank[die];
   end
 
   // Ramp masks, low words reset to all ones
@@ -371,6 +379,7 @@
             register_value[1:0]   = die_stagger[die];
             register_value[15:8]  = die_offset[die];
             register_value[21:16] = die_start_addr[die];
+            register_value[24]    = die_blank[die];
           end
         end
         for (int word = 0; word < 6; word++) begin
diff -ru a/rtl/pdp_cfg_cdc.sv b/rtl/pdp_cfg_cdc.sv
--- a/rtl/pdp_cfg_cdc.sv	2026-12-21 15:29:45.710925109 +0000
+++ b/rtl/pdp_cfg_cdc.sv	2026-12-21 16:43:07.885391989 +0000
@@ -37,6 +37,7 @@
   input  logic [31:0]  reg_offset,
   input  logic [23:0]  reg_start_addr,
   input  logic [5:0]   reg_rot_step,
+  input  logic [3:0]   reg_blank,
   input  logic [191:0] reg_ramp,
 
   // Print side job configuration
@@ -52,6 +53,7 @@
   output logic [31:0]  cfg_offset,
   output logic [23:0]  cfg_start_addr,
   output logic [5:0]   cfg_rot_step,
+  output logic [3:0]   cfg_blank,
   output logic [191:0] cfg_ramp,
 
   // Print side status
@@ -315,6 +317,12 @@
     end
   end
 
+  // BLANK is read only during a job, which loads it first, so its shadow
+  // needs no reset.
+  always_ff @(posedge shadow_clk) begin
+    cfg_blank <= reg_blank;
+  end
+
   assign cfg_lines[2:0] = 3'b000;
 
   // Busy and ready levels
diff -ru a/rtl/pdp_fire_seq.sv b/rtl/pdp_fire_seq.sv
--- a/rtl/pdp_fire_seq.sv	2026-12-21 15:29:45.711838836 +0000
+++ b/rtl/pdp_fire_seq.sv	2026-12-21 15:29:45.962544615 +0000
@@ -13,6 +13,7 @@
   input  logic [31:0]   cfg_offset,
   input  logic [23:0]   cfg_start_addr,
   input  logic [5:0]    cfg_rot_step,
+  input  logic [3:0]    cfg_blank,
 
   input  logic          line_start,
 
@@ -324,7 +325,7 @@
         case (sequence_state)
           SEQUENCE_SNAP: begin
             sequence_state <= SEQUENCE_WAIT;
-            ev_underrun    <= |snap_late;
+            ev_underrun    <= |(snap_late & ~cfg_blank);
           end
           SEQUENCE_WAIT: begin
             if (timer >= offset[current_die]) begin
@@ -435,7 +436,9 @@
   // ==========================================================================
 
   // Words of a blank or late line skip the read and come out as zeros, in
-  // the same slot of the read pipeline.
+  // the same slot of the read pipeline. A line of a die under BLANK reads
+  // the ring as usual and its words are cleared after the read, so that the
+  // ring's reads and writes keep their timing.
   logic         stage_valid   [4];
   logic         stage_blank   [4];
   logic [1:0]   stage_die     [4];
@@ -465,7 +468,7 @@
   end
 
   always_ff @(posedge clk) begin
-    stage_blank[0]   <= !line_data[current_die];
+    stage_blank[0]   <= !line_data[current_die] || cfg_blank[current_die];
     stage_die[0]     <= current_die;
     stage_address[0] <= word_address;
     stage_sol[0]     <= (word_count == 6'd0);
diff -ru a/rtl/romansh_pdp.sv b/rtl/romansh_pdp.sv
--- a/rtl/romansh_pdp.sv	2026-12-21 15:29:45.712319530 +0000
+++ b/rtl/romansh_pdp.sv	2026-12-21 15:30:07.538749535 +0000
@@ -87,6 +87,7 @@
   logic [31:0]  cfg_offset;
   logic [23:0]  cfg_start_addr;
   logic [5:0]   cfg_rot_step;
+  logic [3:0]   cfg_blank;
   logic [191:0] cfg_ramp;
 
   logic         job_busy;
@@ -261,6 +262,7 @@
   logic [31:0]  reg_offset;
   logic [23:0]  reg_start_addr;
   logic [5:0]   reg_rot_step;
+  logic [3:0]   reg_blank;
   logic [191:0] reg_ramp;
 
   pdp_ahb_regs u_ahb_regs (
@@ -302,6 +304,7 @@
     .reg_offset          (reg_offset),
     .reg_start_addr      (reg_start_addr),
     .reg_rot_step        (reg_rot_step),
+    .reg_blank           (reg_blank),
     .reg_ramp            (reg_ramp)
   );
 
@@ -338,6 +341,7 @@
     .reg_offset          (reg_offset),
     .reg_start_addr      (reg_start_addr),
     .reg_rot_step        (reg_rot_step),
+    .reg_blank           (reg_blank),
     .reg_ramp            (reg_ramp),
     .job_start           (job_start),
     .cfg_lines           (cfg_lines),
@@ -351,6 +355,7 @@
     .cfg_offset          (cfg_offset),
     .cfg_start_addr      (cfg_start_addr),
     .cfg_rot_step        (cfg_rot_step),
+    .cfg_blank           (cfg_blank),
     .cfg_ramp            (cfg_ramp),
     .job_busy            (job_busy),
     .ev_done             (ev_done),
@@ -644,6 +649,7 @@
     .cfg_offset     (cfg_offset),
     .cfg_start_addr (cfg_start_addr),
     .cfg_rot_step   (cfg_rot_step),
+    .cfg_blank      (cfg_blank),
     .line_start     (line_start),
     .fire_data      (fire_data),
     .fire_die       (fire_die),
