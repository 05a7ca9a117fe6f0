diff --git a/tb/flambeau_attn_tb.sv b/tb/flambeau_attn_tb.sv
index 93f40c6..753f38c 100644
--- a/tb/flambeau_attn_tb.sv
+++ b/tb/flambeau_attn_tb.sv
@@ -5,7 +5,7 @@ module flambeau_attn_tb;
   localparam int IN_DEPTH = 8192;
   localparam int OUT_DEPTH = 4096;
   localparam int LAYERS = 256;
-  localparam int POINTS = 16;
+  localparam int POINTS = 32;
   localparam int PAUSES = 64;
 
   localparam int READY_ALWAYS = 0;
@@ -44,6 +44,8 @@ module flambeau_attn_tb;
     int kind;
     int taken;
     int deadline;
+    int earliest;
+    int layer;
   } error_event_t;
 
   // ports
@@ -131,7 +133,9 @@ module flambeau_attn_tb;
   int layer_last [LAYERS];
   bit layer_mandatory [LAYERS];
   int mandatory_end [LAYERS + 1];
-  int done_before [LAYERS + 1];
+  int abort_beat [LAYERS];
+  int ends_before [IN_DEPTH + 1];
+  int layer_count;
 
   // shared between processes, written with nonblocking assignments
   bit reset_cut [LAYERS];
@@ -140,6 +144,7 @@ module flambeau_attn_tb;
   int published_cut_beats = 0;
   int published_valid_wait = 0;
   int watched_layer = -1;
+  int reset_layer = -1;
   int taken_beat = -1;
   bit driver_finished = 1'b0;
 
@@ -311,6 +316,19 @@ module flambeau_attn_tb;
         add_plan(TRIGGER_OUTPUT, 2, 1, 1'b1, 1'b1, 7, 1'b1);
         add_plan(TRIGGER_INPUT, 103, 20, 1'b0, 1'b1);
       end
+      "aborts": begin
+        ready_low_pct = 50;
+        pause_gap[0] = 4000;
+        pause_gap[2] = 2000;
+        policy_kind[12] = READY_TAKE_STALL;
+        policy_count[12] = 3;
+        policy_cycles[12] = 3000;
+        policy_kind[14] = READY_TAKE_STALL;
+        policy_count[14] = 4;
+        policy_cycles[14] = 3000;
+        policy_kind[16] = READY_RANDOM;
+        for (int delay = 0; delay < 16; delay++) add_plan(TRIGGER_INPUT, 0, delay, delay % 2 == 1, 1'b0);
+      end
       "random": begin
         case_name = $sformatf("random_%0d", seed);
         in_gap_pct = 20;
@@ -323,10 +341,24 @@ module flambeau_attn_tb;
     endcase
   endtask
 
+  // Cases are read from the tree that holds this file, so that a patched copy of the testbench reads
+  // its own cases.
+  function automatic string case_folder();
+    string source;
+    int slashes;
+    source = `__FILE__;
+    slashes = 0;
+    for (int i = source.len() - 1; i >= 0; i--) begin
+      if (source[i] == "/") slashes++;
+      if (slashes == 2) return {source.substr(0, i), "tests/cases/"};
+    end
+    return "tests/cases/";
+  endfunction
+
   task automatic load_case();
     string base;
     int handle;
-    base = {"tests/cases/", case_name};
+    base = {case_folder(), case_name};
     foreach (in_beats[i]) in_beats[i] = '1;
     foreach (out_beats[i]) out_beats[i] = '1;
     expected_events[0] = '1;
@@ -349,6 +381,9 @@ module flambeau_attn_tb;
   task automatic derive_tables();
     int legal;
     int last_kind0;
+    int counted;
+    int complete;
+    int aborts;
     legal = 0;
     last_kind0 = -1;
     point_count = 0;
@@ -394,18 +429,38 @@ module flambeau_attn_tb;
       if (i > 0 && out_layer(i) < out_layer(i - 1)) fail("output beats out of layer order");
     end
     mandatory_end[0] = 0;
-    done_before[0] = 0;
     for (int l = 0; l < LAYERS; l++) begin
       mandatory_end[l + 1] = layer_mandatory[l] ? layer_last[l] + 1 : mandatory_end[l];
-      done_before[l + 1] = done_before[l] + (layer_mandatory[l] ? 1 : 0);
+      abort_beat[l] = -1;
+    end
+
+    // a layer ends with done when it completes or when the packet that aborts it has been taken
+    layer_count = legal_before[in_count];
+    counted = 0;
+    complete = 0;
+    aborts = 0;
+    for (int i = 0; i <= in_count; i++) begin
+      while (counted < legal_before[i]) begin
+        if (layer_mandatory[counted]) complete++;
+        counted++;
+      end
+      ends_before[i] = complete + aborts;
+      if (i < in_count && !has_reset(i + 1) && (event_kind(i, 0) == EVENT_ABORT || event_kind(i, 1) == EVENT_ABORT)) begin
+        int l;
+        l = legal_before[i] - 1;
+        if (l < 0 || layer_mandatory[l] || abort_beat[l] >= 0)
+          fail($sformatf("abort at input beat %0d has no active layer to end", i));
+        abort_beat[l] = i;
+        aborts++;
+      end
     end
     for (int l = 0; l < LAYERS; l++) begin
       if (policy_kind[l] >= 0 && layer_first[l] < 0)
         fail($sformatf("run sets an output policy for layer %0d, which has no output in case %s", l, case_name));
     end
-    if (done_before[LAYERS] != int'(expected_events[1]))
-      fail($sformatf("case %s: %0d complete layers but %0d done pulses expected", case_name,
-                     done_before[LAYERS], expected_events[1]));
+    if (complete + aborts != int'(expected_events[1]))
+      fail($sformatf("case %s: %0d complete and %0d aborted layers but %0d done pulses expected", case_name,
+                     complete, aborts, expected_events[1]));
   endtask
 
   // setup and clock
@@ -420,8 +475,8 @@ module flambeau_attn_tb;
     configure_run();
     load_case();
     derive_tables();
-    $display("run %s: case %s, %0d input beats, %0d output beats, %0d errors and %0d done expected, period %.3f ns",
-             test_name, case_name, in_count, out_count, expected_events[0], expected_events[1], period_ns);
+    $display("run %s: case %s%s, %0d input beats, %0d output beats, %0d errors and %0d done expected, period %.3f ns",
+             test_name, case_folder(), case_name, in_count, out_count, expected_events[0], expected_events[1], period_ns);
     setup_done = 1'b1;
     forever begin
       #(low_ns) core_clk = 1'b1;
@@ -502,6 +557,7 @@ module flambeau_attn_tb;
     int k;
     k = segment;
     reset_cut[cut_layer_of[k]] <= 1'b1;
+    reset_layer <= cut_layer_of[k];
     reset_target = reset_point[k];
     reset_valid = plan_valid_in_reset[k];
     reset_length = plan_length[k];
@@ -582,7 +638,7 @@ module flambeau_attn_tb;
         end
         DRIVE_PAUSE: begin
           if (published_ptr >= mandatory_end[legal_before[drive_index]]
-              && published_dones >= done_before[legal_before[drive_index]]) begin
+              && published_dones >= ends_before[drive_index]) begin
             // with every started layer finished, the engine is idle or closing its gate
             wake_watch = legal_before[drive_index] == 0 || layer_mandatory[legal_before[drive_index] - 1];
             drive_timer = next_pause_gap();
@@ -624,11 +680,25 @@ module flambeau_attn_tb;
   int errors_seen = 0;
   int beats_checked = 0;
   int dones_seen = 0;
+  int dones_lost = 0;
+  int errors_lost = 0;
   int errors_since_beat = 0;
   int previous_layer = -1;
   bit abort_pending = 1'b0;
   bit done_pending = 1'b0;
   int done_due = 0;
+  int done_layer = -1;
+  int end_next = 0;
+  bit layer_ended [LAYERS] = '{default: 1'b0};
+  bit reset_hit [LAYERS] = '{default: 1'b0};
+  int abort_taken [LAYERS] = '{default: -1};
+  int done_cycle [LAYERS] = '{default: -1};
+  int last_beat_cycle [LAYERS] = '{default: -1};
+  int aborts_ended = 0;
+  int abort_gap_min = -1;
+  int abort_gap_max = -1;
+  int abort_pulse_max = 0;
+  int abort_queue_max = 0;
   bit previous_valid = 1'b0;
   bit previous_ready = 1'b0;
   logic [255:0] previous_data;
@@ -681,36 +751,137 @@ module flambeau_attn_tb;
   task automatic close_region();
     int l;
     l = out_layer(pointer);
-    if (!reset_cut[l] && beats_taken[l] % 2 != 0)
+    if (!reset_cut[l] && !reset_hit[l] && beats_taken[l] % 2 != 0)
       fail($sformatf("aborted layer %0d stopped after %0d beats, inside a token", l, beats_taken[l]));
-    if (!reset_cut[l]) abort_pending = 1'b1;
+    if (!reset_cut[l] && !reset_hit[l]) abort_pending = 1'b1;
     pointer = layer_last[l] + 1;
   endtask
 
-  // Pulses cannot be told apart, so each goes to the pending event with the earliest deadline.
+  // layer of the beat on offer, which may be the first of a later layer
+  function automatic int offered_layer(logic [255:0] data, logic last);
+    int entry;
+    entry = pointer;
+    while (entry < out_count) begin
+      if (data === out_beats[entry][255:0] && last === out_last(entry)) return out_layer(entry);
+      if (!out_optional(entry)) return out_layer(entry);
+      entry = layer_last[out_layer(entry)] + 1;
+    end
+    return LAYERS;
+  endfunction
+
+  // lowest layer whose done is still to come
+  function automatic int next_end();
+    while (end_next < layer_count
+           && (layer_ended[end_next] || reset_cut[end_next]
+               || (!layer_mandatory[end_next] && abort_beat[end_next] < 0)))
+      end_next++;
+    return end_next;
+  endfunction
+
+  function automatic bit event_may_pulse();
+    foreach (error_events[i]) if (cycle >= error_events[i].earliest) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic bit abort_open(int index);
+    return error_events[index].kind == EVENT_ABORT && done_cycle[error_events[index].layer] < 0;
+  endfunction
+
+  task automatic take_done();
+    int l;
+    l = next_end();
+    if (l >= layer_count) begin
+      fail("done with no layer left to end");
+      return;
+    end
+    if (layer_mandatory[l]) begin
+      if (!done_pending || done_layer != l) begin
+        fail($sformatf("done before the last output beat of layer %0d", l));
+        return;
+      end
+      if (cycle - done_due < 1 || cycle - done_due > 4)
+        fail($sformatf("done %0d cycles after the layer's last beat", cycle - done_due));
+      done_pending = 1'b0;
+    end else begin
+      int queued;
+      int found;
+      if (abort_taken[l] < 0) begin
+        fail($sformatf("done while layer %0d is incomplete and no configuration packet has aborted it", l));
+        return;
+      end
+      if (last_beat_cycle[l] >= 0 && cycle - last_beat_cycle[l] < 2)
+        fail($sformatf("done of aborted layer %0d %0d edges after its last output beat, 2 at least", l,
+                       cycle - last_beat_cycle[l]));
+      if (last_beat_cycle[l] >= 0) begin
+        if (abort_gap_min < 0 || cycle - last_beat_cycle[l] < abort_gap_min) abort_gap_min = cycle - last_beat_cycle[l];
+        if (cycle - last_beat_cycle[l] > abort_gap_max) abort_gap_max = cycle - last_beat_cycle[l];
+      end
+
+      // The abort's pulse comes 2 edges after done at the earliest, and later by one edge for each
+      // pulse still due from an event taken before done.
+      queued = 0;
+      found = -1;
+      foreach (error_events[i]) begin
+        if (error_events[i].kind == EVENT_ABORT && error_events[i].layer == l) found = i;
+        else if (!abort_open(i)) queued++;
+      end
+      if (found < 0) begin
+        fail($sformatf("aborted layer %0d gave done with no abort event pending", l));
+        return;
+      end
+      error_events[found].earliest = cycle + 2;
+      error_events[found].deadline = cycle + 2 + queued;
+      if (queued > abort_queue_max) abort_queue_max = queued;
+      aborts_ended++;
+    end
+    layer_ended[l] = 1'b1;
+    done_cycle[l] = cycle;
+    dones_seen++;
+    done_time_seen.push_back($realtime);
+  endtask
+
+  // Pulses cannot be told apart, so each goes to the pending event with the earliest deadline among
+  // those that may pulse now.
   task automatic match_error_pulse();
     int best;
     best = -1;
     foreach (error_events[i]) begin
+      if (cycle < error_events[i].earliest) continue;
       if (best < 0) best = i;
       else if (error_events[i].deadline >= 0
                && (error_events[best].deadline < 0 || error_events[i].deadline < error_events[best].deadline))
         best = i;
     end
     if (best < 0) begin
-      fail("error pulse with no error event pending");
+      if (error_events.size() == 0)
+        fail("error pulse with no error event pending");
+      else if (done_cycle[error_events[0].layer] < 0)
+        fail($sformatf("error pulse while only aborts are pending, before aborted layer %0d has given done",
+                       error_events[0].layer));
+      else
+        fail($sformatf("error pulse while only aborts are pending, %0d edges after aborted layer %0d gave done",
+                       cycle - done_cycle[error_events[0].layer], error_events[0].layer));
       return;
     end
-    if (error_events[best].deadline >= 0 && cycle - error_events[best].taken > error_latency_max)
+    if (error_events[best].kind == EVENT_ABORT) begin
+      if (cycle - done_cycle[error_events[best].layer] > abort_pulse_max)
+        abort_pulse_max = cycle - done_cycle[error_events[best].layer];
+    end else if (error_events[best].deadline >= 0 && cycle - error_events[best].taken > error_latency_max) begin
       error_latency_max = cycle - error_events[best].taken;
+    end
     error_events.delete(best);
   endtask
 
   task automatic check_error_deadlines();
     foreach (error_events[i]) begin
       if (error_events[i].deadline >= 0 && cycle >= error_events[i].deadline) begin
-        fail($sformatf("no error pulse within %0d edges of input beat %0d (%s), transferred at cycle %0d",
-                       ERROR_EDGES, error_events[i].beat, event_name(error_events[i].kind), error_events[i].taken));
+        if (error_events[i].kind == EVENT_ABORT)
+          fail($sformatf("no error pulse for the abort of layer %0d by edge %0d, with done at edge %0d and %0d pulses due",
+                         error_events[i].layer, error_events[i].deadline, done_cycle[error_events[i].layer],
+                         error_events[i].deadline - done_cycle[error_events[i].layer] - 2));
+        else
+          fail($sformatf("no error pulse within %0d edges of input beat %0d (%s), transferred at cycle %0d",
+                         ERROR_EDGES, error_events[i].beat, event_name(error_events[i].kind), error_events[i].taken));
         return;
       end
     end
@@ -737,8 +908,10 @@ module flambeau_attn_tb;
       if (data !== out_beats[pointer][255:0] || last !== out_last(pointer))
         fail($sformatf("layer %0d beat %0d (entry %0d): tlast got %b expected %b;%s", l, pointer - layer_first[l],
                        pointer, last, out_last(pointer), beat_diff(data, out_beats[pointer][255:0])));
+      if (done_cycle[l] >= 0) fail($sformatf("output beat of layer %0d after its done", l));
       beat_cycle[pointer] = cycle;
       beat_time[pointer] = $realtime;
+      last_beat_cycle[l] = cycle;
       if (trace) $display("trace cycle %0d: output entry %0d, layer %0d beat %0d, reset edge %0d", cycle, pointer, l,
                           pointer - layer_first[l], reset_edges);
       beats_taken[l]++;
@@ -748,6 +921,7 @@ module flambeau_attn_tb;
       if (!out_optional(pointer) && pointer == layer_last[l]) begin
         done_pending = 1'b1;
         done_due = cycle;
+        done_layer = l;
       end
       pointer++;
       break;
@@ -794,6 +968,9 @@ module flambeau_attn_tb;
   endfunction
 
   task automatic final_checks();
+    if (next_end() < layer_count)
+      fail($sformatf("layer %0d gave no done (%s)", end_next,
+                     layer_mandatory[end_next] ? "complete" : $sformatf("aborted by input beat %0d", abort_beat[end_next])));
     if (error_events.size() > 0)
       fail($sformatf("%0d error events gave no pulse, the first at input beat %0d (%s), transferred at cycle %0d",
                      error_events.size(), error_events[0].beat, event_name(error_events[0].kind),
@@ -805,10 +982,12 @@ module flambeau_attn_tb;
       end
       close_region();
     end
-    if (errors_seen != int'(expected_events[0]))
-      fail($sformatf("%0d error pulses, %0d expected", errors_seen, expected_events[0]));
-    if (dones_seen != int'(expected_events[1]))
-      fail($sformatf("%0d done pulses, %0d expected", dones_seen, expected_events[1]));
+    if (errors_seen + errors_lost != int'(expected_events[0]))
+      fail($sformatf("%0d error pulses and %0d events lost to reset, %0d expected", errors_seen, errors_lost,
+                     expected_events[0]));
+    if (dones_seen + dones_lost != int'(expected_events[1]))
+      fail($sformatf("%0d done pulses and %0d aborts lost to reset, %0d expected", dones_seen, dones_lost,
+                     expected_events[1]));
   endtask
 
   always @(posedge core_clk) begin : monitor
@@ -853,8 +1032,10 @@ module flambeau_attn_tb;
       // nothing is judged before the power-on reset has acted
     end else begin
       if (handshake_low) begin
-        // a cut layer gives no more beats
-        while (pointer < out_count && out_optional(pointer) && reset_cut[out_layer(pointer)]) close_region();
+        // The cut layer and an aborted layer before it that has not given done yet give no more beats.
+        for (int l = end_next; l < reset_layer; l++)
+          if (!layer_mandatory[l] && done_cycle[l] < 0) reset_hit[l] = 1'b1;
+        while (pointer < out_count && out_optional(pointer) && out_layer(pointer) <= reset_layer) close_region();
         previous_valid = 1'b0;
       end else begin
         // stream protocol
@@ -862,6 +1043,18 @@ module flambeau_attn_tb;
             && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== previous_data || m_axis_tlast !== previous_last))
           fail("m_axis_tvalid fell or the beat changed before m_axis_tready");
 
+        // no beat of a later layer on offer before an aborted layer's done
+        if (m_axis_tvalid === 1'b1) begin
+          int offered;
+          offered = offered_layer(m_axis_tdata, m_axis_tlast);
+          for (int l = next_end(); l < offered && l < layer_count; l++) begin
+            if (!layer_mandatory[l] && abort_beat[l] >= 0 && !layer_ended[l] && !reset_cut[l]) begin
+              fail($sformatf("layer %0d offers an output beat before aborted layer %0d has given done", offered, l));
+              break;
+            end
+          end
+        end
+
         // output beats
         if (m_axis_tvalid && m_axis_tready) begin
           handshake = 1'b1;
@@ -879,6 +1072,14 @@ module flambeau_attn_tb;
           item.taken = cycle - 1;
           // an abort follows the rule of its own section, and a beat behind a held token is judged late
           item.deadline = item.kind == EVENT_ABORT || event_may_wait(taken_beat) ? -1 : item.taken + ERROR_EDGES;
+          item.earliest = 0;
+          item.layer = -1;
+          if (item.kind == EVENT_ABORT) begin
+            // its pulse may come only once the layer has given done
+            item.layer = legal_before[taken_beat] - 1;
+            item.earliest = 32'h7fffffff;
+            abort_taken[item.layer] = item.taken;
+          end
           if (item.deadline >= 0) events_bounded++;
           else events_waiting++;
           error_events.push_back(item);
@@ -889,25 +1090,28 @@ module flambeau_attn_tb;
       if (status_low) begin
         previous_done = 1'b0;
         done_pending = 1'b0;
+
+        // an abort that reset cuts before its done gives none, and pending pulses are lost
+        for (int l = end_next; l < reset_layer; l++) begin
+          if (!layer_ended[l] && abort_taken[l] >= 0) begin
+            layer_ended[l] = 1'b1;
+            dones_lost++;
+            $display("%s: abort of layer %0d lost before its done", reset_name(), l);
+          end
+        end
+        foreach (error_events[i])
+          $display("%s: error pulse lost for input beat %0d (%s)", reset_name(), error_events[i].beat,
+                   event_name(error_events[i].kind));
+        errors_lost += error_events.size();
         error_events.delete();
+        abort_pending = 1'b0;
       end else begin
-        if (done) begin
-          if (previous_done) fail("done high for more than one cycle");
-          if (!done_pending) fail("done without a finished layer");
-          if (cycle - done_due < 1 || cycle - done_due > 4)
-            fail($sformatf("done %0d cycles after the layer's last beat", cycle - done_due));
-          done_pending = 1'b0;
-          dones_seen++;
-          done_time_seen.push_back($realtime);
-        end else if (done_pending && cycle - done_due > 4) begin
-          fail($sformatf("no done within 4 cycles of layer %0d's last beat", previous_layer));
-        end
         if (trace && (done || error)) $display("trace cycle %0d: done %b error %b", cycle, done, error);
 
         // An input beat taken at edges 1 to 4 of a reset can complete up to two events (a partial token
         // and the kind-0 beat that discards it). Their pulses may show before the main reset clears
-        // them, so they are not counted.
-        if (error && reset_edges > 0 && window_allowance > 0) begin
+        // them, so they are not counted. A pending event that may pulse takes the pulse first.
+        if (error && reset_edges > 0 && window_allowance > 0 && !event_may_pulse()) begin
           window_allowance--;
           window_errors++;
         end else if (error) begin
@@ -915,6 +1119,14 @@ module flambeau_attn_tb;
           errors_since_beat++;
           match_error_pulse();
         end
+
+        // a pulse in the cycle of an abort's done is not one of those still due
+        if (done) begin
+          if (previous_done) fail("done high for more than one cycle");
+          take_done();
+        end else if (done_pending && cycle - done_due > 4) begin
+          fail($sformatf("no done within 4 cycles of layer %0d's last beat", done_layer));
+        end
         if (reset_edges == 0) check_error_deadlines();
         previous_done = done;
       end
@@ -940,7 +1152,7 @@ module flambeau_attn_tb;
     m_axis_tready <= next_ready();
 
     published_ptr <= pointer;
-    published_dones <= dones_seen;
+    published_dones <= dones_seen + dones_lost;
     published_cut_beats <= watched_layer >= 0 ? beats_taken[watched_layer] : 0;
     published_valid_wait <= valid_wait;
 
@@ -969,7 +1181,7 @@ module flambeau_attn_tb;
 
     // end of run
     if (!finishing && driver_finished && pointer >= mandatory_end[LAYERS] && !done_pending
-        && dones_seen >= int'(expected_events[1])) begin
+        && dones_seen + dones_lost >= int'(expected_events[1])) begin
       finishing = 1'b1;
       finish_timer = 0;
     end
@@ -983,6 +1195,13 @@ module flambeau_attn_tb;
         if (resets_seen > 0)
           $display("run %s: %0d resets after power-on, %0d error pulses from beats taken as they began", test_name,
                    resets_seen, window_errors);
+        if (aborts_ended + dones_lost > 0) begin
+          $display("run %s: %0d aborts gave done, %0d to %0d edges after the aborted layer's last beat", test_name,
+                   aborts_ended, abort_gap_min, abort_gap_max);
+          $display("run %s: abort error pulses at most %0d edges after done, with up to %0d other pulses due", test_name,
+                   abort_pulse_max, abort_queue_max);
+          $display("run %s: %0d done and %0d error pulses lost to reset", test_name, dones_lost, errors_lost);
+        end
         $display("run %s: first input transfer after %0d releases of reset at edge %0d at the latest (bound %0d)",
                  test_name, first_takes, first_take_latest, FIRST_TAKE_EDGE);
         if (events_bounded + events_waiting > 0)
