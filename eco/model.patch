diff -ru a/model/pdp_model.sv b/model/pdp_model.sv
--- a/model/pdp_model.sv	2026-12-21 15:39:43.086114599 +0000
+++ b/model/pdp_model.sv	2026-12-21 15:40:15.199696519 +0000
@@ -39,7 +39,8 @@
   localparam logic [11:0] REG_RAMP0_LO    = 12'h040;
   localparam logic [11:0] REG_MAP         = 12'h800;
 
-  localparam logic [31:0] ID_VALUE        = 32'h5044_0100;
+  localparam logic [3:0]  METAL_REV       = 4'd1;
+  localparam logic [31:0] ID_VALUE        = {28'h5044_010, METAL_REV};
 
   localparam int STATUS_BUSY     = 0;
   localparam int STATUS_DONE     = 1;
@@ -65,10 +66,10 @@
       3:       r = '{REG_DITHER_SEED, 32'h0000_ACE1, 32'h0000_FFFF};
       4:       r = '{REG_WEAK_GAIN,   32'h0000_0040, 32'h0000_00FF};
       5:       r = '{REG_ROTATION,    32'h0000_0001, 32'h0000_003F};
-      6:       r = '{12'h030,         32'h0000_0000, 32'h003F_FF03};
-      7:       r = '{12'h034,         32'h0000_0000, 32'h003F_FF03};
-      8:       r = '{12'h038,         32'h0000_0000, 32'h003F_FF03};
-      9:       r = '{12'h03C,         32'h0000_0000, 32'h003F_FF03};
+      6:       r = '{12'h030,         32'h0000_0000, 32'h013F_FF03};
+      7:       r = '{12'h034,         32'h0000_0000, 32'h013F_FF03};
+      8:       r = '{12'h038,         32'h0000_0000, 32'h013F_FF03};
+      9:       r = '{12'h03C,         32'h0000_0000, 32'h013F_FF03};
       10:      r = '{12'h040,         32'hFFFF_FFFF, 32'hFFFF_FFFF};
       11:      r = '{12'h044,         32'h0000_0000, 32'hFFFF_FFFF};
       12:      r = '{12'h048,         32'hFFFF_FFFF, 32'hFFFF_FFFF};
@@ -110,6 +111,7 @@
     int        stagger    [DIES];
     int        offset     [DIES];
     int        start_addr [DIES];
+    bit        blank      [DIES];
     int        rot_step;
     bit [63:0] ramp       [3];
   } job_config_t;
@@ -132,6 +134,7 @@
       c.stagger[d]    = int'(regs[6 + d][1:0]);
       c.offset[d]     = int'(regs[6 + d][15:8]);
       c.start_addr[d] = int'(regs[6 + d][21:16]);
+      c.blank[d]      = regs[6 + d][24];
     end
     for (int o = 0; o < 3; o++) begin
       c.ramp[o] = {regs[11 + 2 * o], regs[10 + 2 * o]};
@@ -390,8 +393,9 @@
     endfunction
 
     // Fire word of die d for line L at address a, blank outside the job
+    // and on a die under BLANK
     function logic [31:0] fire_word(int line, int die, int addr);
-      if (line < 0 || line >= cfg.lines || !computed) begin
+      if (line < 0 || line >= cfg.lines || !computed || cfg.blank[die]) begin
         return '0;
       end
       return fire[(line * DIES + die) * ADDRESSES + addr];
@@ -423,6 +427,12 @@
       return cfg.lines + max_stagger(cfg);
     endfunction
 
+    // A line not complete at its strobe sets UNDERRUN unless its die is
+    // under BLANK
+    function bit late_line_sets_underrun(int die);
+      return !cfg.blank[die];
+    endfunction
+
   endclass
 
 endpackage
