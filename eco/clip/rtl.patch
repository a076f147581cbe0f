--- a/rtl/top/fce_combiner.sv
+++ b/rtl/top/fce_combiner.sv
@@ -12,7 +12,8 @@
   input  logic [3:0][191:0]    part_data,
 
   output logic                 word_valid,
-  output logic [95:0]          word
+  output logic [95:0]          word,
+  output logic [3:0]           clip
 );
 
   // --------------------------------------------------------------------------
@@ -117,6 +118,7 @@
 
   logic             word_clk;
   logic [7:0][11:0] rounded;
+  logic [7:0]       saturated;
 
   for (genvar part = 0; part < 8; part++) begin : gen_round
     // One bit above the sum of four partials, because the rounding constant
@@ -136,6 +138,14 @@
         rounded[part] = shifted[11:0];
       end
     end
+
+    assign saturated[part] = (shifted > 23'sd2047) | (shifted < -23'sd2048);
+  end
+
+  // Output channel j clips in the cycle in which its I or Q result, taken
+  // into the word register at the next edge, saturates (Release 1.1)
+  for (genvar channel = 0; channel < 4; channel++) begin : gen_clip
+    assign clip[channel] = pair_valid & (saturated[2*channel+1] | saturated[2*channel]);
   end
 
   fce_clock_gate u_word_gate (
--- a/rtl/top/fce_regfile.sv
+++ b/rtl/top/fce_regfile.sv
@@ -21,6 +21,7 @@
   input  logic [15:0]         index,
   input  logic                tx_empty_event,
   input  logic                tx_full_event,
+  input  logic [3:0]          clip,
 
   output logic [1:0]          entry_tile,
   output logic                entry_page,
@@ -71,6 +72,7 @@
   localparam int APPEND_REFUSED = 5;
   localparam int CLEAR_REFUSED  = 6;
   localparam int SWAP_REFUSED   = 7;
+  localparam int CLIP0          = 8;   // CLIP0 to CLIP3 from Release 1.1
 
   // --------------------------------------------------------------------------
   // Write decode
@@ -83,8 +85,8 @@
   assign core_in_reset = ~core_rst_n;
 
   logic [15:0] swap_target;
-  logic [7:0]  status;
-  logic [7:0]  status_set;
+  logic [11:0] status;
+  logic [11:0] status_set;
   logic [3:0]  overrun_seen;
 
   always_ff @(posedge core_clk or negedge reg_rst_n) begin
@@ -168,6 +170,7 @@
     status_set[APPEND_REFUSED] = append_refused | (append_write & core_in_reset);
     status_set[CLEAR_REFUSED]  = clear_refused | (clear_write & core_in_reset);
     status_set[SWAP_REFUSED]   = swap_refused | (swap_write & core_in_reset);
+    status_set[CLIP0 +: 4]     = clip;
   end
 
   // A bit that hardware sets in the cycle of its W1C write stays set
@@ -178,7 +181,7 @@
     end else begin
       overrun_seen <= mon_overrun;
       if (write & (request_address == ADDRESS_STATUS)) begin
-        status <= (status & ~request_data[7:0]) | status_set;
+        status <= (status & ~request_data[11:0]) | status_set;
       end else begin
         status <= status | status_set;
       end
@@ -195,7 +198,7 @@
       ADDRESS_ID:        read_data = CHIP_ID;
       ADDRESS_CTRL:      read_data = {14'd0, rx_enable};
       ADDRESS_RESET:     read_data = {12'd0, soft_active};
-      ADDRESS_STATUS:    read_data = {8'd0, status};
+      ADDRESS_STATUS:    read_data = {4'd0, status};
       ADDRESS_INDEX:     read_data = index;
       ADDRESS_SWAP:      read_data = swap_target;
       ADDRESS_PAGE:      read_data = {14'd0, cfg_armed != 4'd0, mon_page[0]};
--- a/rtl/top/fce_top.sv
+++ b/rtl/top/fce_top.sv
@@ -355,6 +355,7 @@
 
   logic             tx_empty_event;
   logic             tx_full_event;
+  logic [3:0]       clip;
   logic [1:0]       entry_tile;
   logic             entry_page;
   logic [63:0]      entry;
@@ -403,6 +404,7 @@
     .index                (index),
     .tx_empty_event       (tx_empty_event),
     .tx_full_event        (tx_full_event),
+    .clip                 (clip),
     .entry_tile           (entry_tile),
     .entry_page           (entry_page),
     .entry                (entry),
@@ -596,7 +598,8 @@
     .part_index (part_index),
     .part_data  (part_data),
     .word_valid (combined_valid),
-    .word       (combined_word)
+    .word       (combined_word),
+    .clip       (clip)
   );
 
   fce_async_fifo #(
