--- a/tb/fce_tb.sv
+++ b/tb/fce_tb.sv
@@ -4,6 +4,11 @@
 
 `timescale 1ns/1ps
 
+// A release's bench may read its cases from a folder of its own
+`ifndef FCE_CASES
+`define FCE_CASES "tests/cases/"
+`endif
+
 module fce_tb;
 
   localparam int SLOTS      = 131072;
@@ -40,6 +45,9 @@
   localparam int OP_TEST_MODE   = 8'h19;
   localparam int OP_RX_STOP     = 8'h1A;
   localparam int OP_FILL        = 8'h1B;
+  localparam int OP_LOCK        = 8'h1C;
+  localparam int OP_SWEEP       = 8'h1D;
+  localparam int OP_SWEEP_CHECK = 8'h1E;
 
   localparam int MATCH_LATENCY = 0;
   localparam int MATCH_SEARCH  = 1;
@@ -648,6 +656,96 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Access sweeps
+  // ---------------------------------------------------------------------------
+
+  // A sweep places an SPI access on each core cycle around one event. Table
+  // 0 holds register reads, and table 1 the reads that follow clearing
+  // writes placed as those reads were. A read requested on its 16th rise
+  // and a write on its 32nd at the same time reach the core in the same
+  // cycle, where the read takes the value before the write acts. A W1C bit
+  // whose setting wins over its clear must therefore be kept by exactly the
+  // writes whose reads do not see it yet.
+  //
+  // Under the reset rule table 1 holds the reads after RESET.CORE writes, and
+  // the program gives the lead, the core cycles from a write to the first
+  // cycle whose sample its reset loses. The flag of every sample completed
+  // before that cycle stays, so a flag is kept at exactly the steps at which
+  // the read that many steps later sees it. Bits that the reads see at every
+  // step or at none must be kept or lost alike, and at least one bit must be
+  // set within the sweep, late enough that a reset is seen to lose it.
+  localparam int SWEEP_STEPS = 64;
+  localparam int RULE_CLEAR  = 0;
+  localparam int RULE_RESET  = 1;
+
+  logic [15:0] sweep_seen [2][SWEEP_STEPS];
+  bit          sweep_done [2][SWEEP_STEPS];
+
+  task automatic sweep_check(input int steps, input logic [15:0] mask, input int rule,
+                             input int lead);
+    int    first;
+    int    moved;
+    bit    seen;
+    bit    kept;
+    bit    later;
+    string read_word;
+    string write_word;
+    moved = 0;
+    if (rule != RULE_CLEAR && rule != RULE_RESET) begin
+      fail($sformatf("sweep rule %0d is unknown", rule));
+    end
+    for (int flag = 0; flag < 16; flag++) begin
+      if (mask[flag]) begin
+        first = -1;
+        for (int step = 0; step < steps; step++) begin
+          seen = sweep_seen[0][step][flag];
+          kept = sweep_seen[1][step][flag];
+          later = sweep_seen[0][step + lead < steps ? step + lead : steps - 1][flag];
+          if (!sweep_done[0][step] || !sweep_done[1][step]) begin
+            fail($sformatf("sweep step %0d was not run", step));
+          end else if (rule == RULE_CLEAR && seen == kept) begin
+            read_word = seen ? "saw" : "did not see";
+            write_word = kept ? "kept" : "cleared";
+            fail($sformatf("sweep step %0d: the read %s bit %0d and the write %s it", step,
+                           read_word, flag, write_word));
+          end else if (rule == RULE_RESET && kept != later) begin
+            read_word = later ? "saw" : "did not see";
+            write_word = kept ? "kept" : "lost";
+            fail($sformatf("sweep step %0d: the reset %s bit %0d and the read %0d steps later %s it",
+                           step, write_word, flag, lead, read_word));
+          end else if (seen && first < 0) begin
+            first = step;
+          end else if (!seen && first >= 0) begin
+            fail($sformatf("sweep step %0d: bit %0d no longer read, seen from step %0d", step,
+                           flag, first));
+          end
+        end
+        if (rule == RULE_RESET) begin
+          if (first > 0 && first <= lead) begin
+            fail($sformatf("bit %0d is read from sweep step %0d, so no reset is seen to lose it", flag,
+                           first));
+          end else if (first > lead) begin
+            moved++;
+            $display("fce_tb: bit %0d set between sweep steps %0d and %0d, kept by the reset from %0d",
+                     flag, first - 1, first, first - lead);
+          end
+        end else if (first <= 0) begin
+          fail($sformatf("no sweep step reads bit %0d both before and after it is set", flag));
+        end else begin
+          $display("fce_tb: bit %0d set between sweep steps %0d and %0d, kept by the write at %0d",
+                   flag, first - 1, first, first - 1);
+        end
+      end
+    end
+    if (rule == RULE_RESET && moved == 0) begin
+      fail("no sweep step reads a bit both before and after it is set");
+    end
+
+    // a later sweep starts from empty tables
+    foreach (sweep_done[sweep, step]) sweep_done[sweep][step] = 1'b0;
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Program
   // ---------------------------------------------------------------------------
 
@@ -761,12 +859,16 @@
       stimulus[slot] = '0;
       expected[slot] = '0;
     end
+    foreach (sweep_done[sweep, step]) begin
+      sweep_done[sweep][step] = 1'b0;
+      sweep_seen[sweep][step] = '0;
+    end
 
-    path = {"tests/cases/", test_name, ".prog.hex"};
+    path = {`FCE_CASES, test_name, ".prog.hex"};
     $readmemh(path, program_words);
-    path = {"tests/cases/", test_name, ".stim.hex"};
+    path = {`FCE_CASES, test_name, ".stim.hex"};
     $readmemh(path, stimulus);
-    path = {"tests/cases/", test_name, ".exp.hex"};
+    path = {`FCE_CASES, test_name, ".exp.hex"};
     $readmemh(path, expected);
     if (program_words[0] !== 32'hFCE0_0001 || $isunknown(program_words[1])) begin
       $display("BENCH FAIL case program for %s missing or unreadable", test_name);
@@ -845,10 +947,11 @@
         end
         OP_ALIGN: begin
           // wait for the next word boundary of lane a, then b picoseconds
+          // and c core periods
           int slot;
           slot = rx_slot[a];
           wait (rx_slot[a] > slot);
-          #(rx_period[a] / 2.0 + b * 0.001);
+          #(rx_period[a] / 2.0 + b * 0.001 + c * core_period);
         end
         OP_SPI_CLOCK: spi_half = a * 0.001;
         OP_FIGURES:   read_figures(a[0]);
@@ -889,6 +992,24 @@
           // slots a + 1 to b - 1 repeat the stimulus of slot a
           for (int slot = a + 1; slot < b && slot < SLOTS; slot++) stimulus[slot] = stimulus[a];
         end
+        OP_LOCK: begin
+          // six lane periods to 28 core periods, so that every word arrives
+          // in the same core cycle of its slot
+          rx_period[0] = core_period * 28.0 / 6.0;
+          rx_period[1] = rx_period[0];
+        end
+        OP_SWEEP: begin
+          // read register a into step c[7:0] of table c[8], bits b only
+          if (c[7:0] >= SWEEP_STEPS) begin
+            $display("BENCH FAIL sweep step %0d out of range", c[7:0]);
+            $finish;
+          end
+          spi_read(a[7:0], value);
+          sweep_seen[c[8]][c[7:0]] = value & b[15:0];
+          sweep_done[c[8]][c[7:0]] = 1'b1;
+        end
+        // table 1 against table 0 over a steps, bits b, by rule c[7:0] with lead c[15:8]
+        OP_SWEEP_CHECK: sweep_check(a, b[15:0], c[7:0], c[15:8]);
         default: begin
           $display("BENCH FAIL unknown program operation %0h", operation);
           $finish;
