# ----------------------------------------------------------------------------
# rtl.patch   STATUS bit 9 reads the core side's link up flag
# ----------------------------------------------------------------------------
diff -ru a/rtl/config_regs.v b/rtl/config_regs.v
--- a/rtl/config_regs.v
+++ b/rtl/config_regs.v
@@ -18,6 +18,7 @@
   input          unknown_pulse,
   input  [7:0]   free_slots,
   input          fill_done,
+  input          link_up,
   output [255:0] strip_mask,
   output [8:0]   latency,
   output [1:0]   sample_phase,
@@ -204,7 +205,7 @@
         ADDR_HIT_CTRL: read_value = {13'd0, hit_ctrl};
         ADDR_SKIPPED:  read_value = skipped;
         ADDR_UNKNOWN:  read_value = unknown;
-        ADDR_STATUS:   read_value = {7'd0, fill_done, free_slots};
+        ADDR_STATUS:   read_value = {6'd0, link_up, fill_done, free_slots};
         ADDR_CHIP:     read_value = {12'd0, chip_id};
         default:       read_value = 16'd0;
       endcase
diff -ru a/rtl/rdo_core.v b/rtl/rdo_core.v
--- a/rtl/rdo_core.v
+++ b/rtl/rdo_core.v
@@ -109,6 +109,7 @@
   wire        unknown_pulse;
   wire [7:0]  free_slots;
   wire        fill_done;
+  wire        link_up;
   wire [255:0] strip_mask;
   wire [8:0]  latency;
   wire [1:0]  sample_phase;
@@ -146,6 +147,7 @@
     .unknown_pulse (unknown_pulse),
     .free_slots    (free_slots),
     .fill_done     (fill_done),
+    .link_up       (link_up),
     .strip_mask    (strip_mask),
     .latency       (latency),
     .sample_phase  (sample_phase),
@@ -359,7 +361,6 @@
   wire        fifo_wr_en;
   wire [33:0] fifo_wr_word;
   wire        fifo_wr_full;
-  wire        link_up;
   wire        fifo_rd_en;
   wire [33:0] fifo_rd_word;
   wire        fifo_rd_empty;
