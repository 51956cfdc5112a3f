--- a/tb/belper_fpe_tb.sv
+++ b/tb/belper_fpe_tb.sv
@@ -16,6 +16,7 @@
   localparam int RUN_LIMIT = 400000;
   localparam int QUIET_CYCLES = 3000;
   localparam int IDLE_CYCLES = 64;
+  localparam string CASE_FOLDER = "build/tone_tag/src/tests/cases/";
 
   // PORTS
   logic        clk;
@@ -63,6 +64,7 @@
 
   // CASE DATA
   string       test_name = "";
+  string       case_name = "";
   logic [71:0] stimulus [MAX_WORDS];        // {tone_header, tone_data}
   logic [63:0] expected [MAX_WORDS];
   logic [31:0] counts [2];
@@ -106,6 +108,13 @@
   bit     seen [TONES];
   int     distinct = 0;
 
+  // TAGGED TONES
+  int     tagged_offered = 0;
+  int     tagged_at_fall = 0;               // taken in a cycle where tone_ready fell
+  int     tagged_held = 0;                  // first offered in the cycle after it fell
+  bit     tagged_taken = 1'b0;
+  bit     ready_before = 1'b0;
+
   // THROUGHPUT
   longint offered_cycles = 0;
   longint offered_accepted = 0;
@@ -143,7 +152,7 @@
   // CASE LOADING
   task automatic load_case(input string name, input string part);
     string folder;
-    folder = {"tests/cases/", name, "/"};
+    folder = {CASE_FOLDER, name, "/"};
     counts[0] = '0;
     counts[1] = '0;
     $readmemh({folder, "count", part, ".hex"}, counts);
@@ -191,6 +200,11 @@
     for (int index = 0; index < TONES; index++) begin
       seen[index] = 1'b0;
     end
+    case_name = name;
+    tagged_offered = 0;
+    tagged_at_fall = 0;
+    tagged_held = 0;
+    tagged_taken = 1'b0;
     for (int index = 0; index < MAX_PROCEDURES; index++) begin
       last_tone_cycle[index] = -1;
       first_valid_cycle[index] = -1;
@@ -199,6 +213,15 @@
              stimulus_total, expected_total, results_total);
   endtask
 
+  // A tone with a nonzero tag in header bits [7:4] is a bad word, neither a tone nor a repeat.
+  function automatic bit tagged_tone(input logic [71:0] word);
+    return word[65:64] == KIND_TONE && word[71:68] != 4'd0;
+  endfunction
+
+  function automatic bit new_tone_word(input logic [71:0] word);
+    return word[65:64] == KIND_TONE && !tagged_tone(word) && word[54:48] < CHANNELS;
+  endfunction
+
   // SLOT MODEL
   // A word counts toward the throughput figure only where ingest is free to take it: a slot
   // is filling, and no last distinct tone of a queued procedure is offered or waiting in the
@@ -212,7 +235,7 @@
       return 1'b0;
     end
     last_tone = distinct == TONES;
-    if (word[65:64] == KIND_TONE && word[54:48] < CHANNELS) begin
+    if (new_tone_word(word)) begin
       tone = int'(word[67:66]) * CHANNELS + int'(word[54:48]);
       last_tone |= !seen[tone] && distinct == TONES - 1;
     end
@@ -221,6 +244,9 @@
 
   function automatic void note_accepted(input logic [71:0] word);
     int tone;
+    if (tagged_tone(word)) begin
+      return;
+    end
     case (word[65:64])
       KIND_TONE: begin
         current_last_tone = cycle + 1;
@@ -373,6 +399,16 @@
       tone_data = {draw(), draw()};
     end
 
+    // Tagged tones against the edges of tone_ready
+    if (rst_n && tagged_taken && !tone_ready) begin
+      tagged_at_fall++;
+    end
+    if (rst_n && offering && tagged_tone(stimulus[sent]) && ready_before && !tone_ready) begin
+      tagged_held++;
+    end
+    tagged_taken = 1'b0;
+    ready_before = rst_n && tone_ready;
+
     counted = offering && rst_n && !in_init && slot_open(stimulus[sent]);
     if (counted) begin
       offered_cycles++;
@@ -393,6 +429,8 @@
     end
 
     if (rst_n && tone_valid && tone_ready) begin
+      tagged_taken = tagged_tone(stimulus[sent]);
+      tagged_offered += int'(tagged_taken);
       note_accepted(stimulus[sent]);
       if (counted) begin
         offered_accepted++;
@@ -450,6 +488,13 @@
     if (!tone_ready) begin
       fail("tone_ready low with every procedure reported");
     end
+    if (tagged_offered > 0) begin
+      $display("%0d tagged tones taken, %0d of them as tone_ready fell, and %0d waited from the cycle it fell",
+               tagged_offered, tagged_at_fall, tagged_held);
+    end
+    if (case_name == "tone_tag" && tagged_at_fall == 0) begin
+      fail("no tagged tone was taken in a cycle where tone_ready fell");
+    end
   endtask
 
   // FIGURES
@@ -590,8 +635,14 @@
     $display("test %s seed %0d period %.4f ns, %0d lanes", test_name, seed, period_ns, LANES);
 
     case (test_name)
-      "workload", "config_mid", "fullscale", "phases", "window", "errors", "saturation": begin
+      "workload", "config_mid", "fullscale", "phases", "window", "saturation", "tone_tag": begin
+        run_plain(test_name);
+      end
+
+      // The sign-off bench allows 12 runs, so the tone_tag case follows errors.
+      "errors": begin
         run_plain(test_name);
+        run_next("tone_tag");
       end
 
       // The sign-off bench allows 12 runs, so the saturation case follows near_anchor.
