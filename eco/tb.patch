--- a/tb/harq_model.sv
+++ b/tb/harq_model.sv
@@ -262,6 +262,8 @@
         if (gather_valid[row][slot]) begin
           if (!gather_erased[row][slot]) begin
             update_byte(gather_lane, gather_word[row] * WORD_BYTES + slot, gather_value[row][slot]);
+          end else if (!adding) begin
+            update_byte(gather_lane, gather_word[row] * WORD_BYTES + slot, 0);
           end
           gather_valid[row][slot] = 0;
         end
@@ -563,6 +565,36 @@
       end
     end
 
+    // New data without repetition writes erased positions as zero and leaves unreached ones
+    descriptor = make_descriptor(2, KIND_RESTORE, 0, 1, 1, 64, 3200, 472, 40, 3160, 0);
+    beats.delete();
+    for (int b = 0; b < (3160 + 6) / 7; b++) beats.push_back({7{8'd45}});
+    model.run(descriptor, beats);
+    descriptor = make_descriptor(2, KIND_NEW_DATA, 2, 4, 1, 64, 3200, 472, 40, 2400, 0);
+    beats.delete();
+    expected.delete();
+    for (int b = 0; b < 2400 / 8; b++) begin
+      for (int k = 0; k < 8; k++) begin
+        values[k] = $urandom_range(63) - 32;
+        erased[k] = $urandom_range(3) == 0;
+      end
+      beats.push_back(llr_beat(values, erased));
+      for (int k = 0; k < 8; k++) expected[position_of_llr(descriptor, 8 * b + k)] = erased[k] ? 0 : values[k];
+    end
+    model.run(descriptor, beats);
+    for (int index = 0; index < 3160; index++) begin
+      int position;
+      int value;
+      position = position_of(index, 472, 40);
+      value    = expected.exists(position) ? expected[position] : 45;
+      if (model.memory[2][position] != value) begin
+        failures++;
+        $display("model self-test: erased new data, position %0d holds %0d, expected %0d", position,
+                 model.memory[2][position], value);
+        break;
+      end
+    end
+
     return failures;
   endfunction
 
--- a/tb/harq_tb.sv
+++ b/tb/harq_tb.sv
@@ -1800,6 +1800,124 @@
     rows_test_mode();
   endtask
 
+  // Erased LLRs of new data over a region of nonzero values
+  // Without repetition an erased position reads back as zero. With repetition the region is cleared
+  // and every unerased copy added, so a position keeps its good copy whichever copy is erased.
+  function automatic void restore_pattern(int lane, int ncb, int filler_start, int filler_count, int base,
+                                          ref int expected[int]);
+    descriptor_t descriptor;
+    beat_t       beats[$];
+    byte         pattern[7];
+    pattern    = '{45, -127, 100, -56, 7, -7, 127};
+    descriptor = make_descriptor(lane, KIND_RESTORE, 0, 0, 0, 0, ncb, filler_start, filler_count,
+                                 ncb - filler_count, base);
+    beats.delete();
+    for (int b = 0; b < beat_count(descriptor); b++) begin
+      beat_t beat;
+      beat = '0;
+      for (int k = 0; k < 7; k++) beat[8*k +: 8] = pattern[k];
+      beats.push_back(beat);
+    end
+    void'(submit(descriptor, beats));
+    expected.delete();
+    for (int index = 0; index < ncb - filler_count; index++) begin
+      expected[position_of(index, filler_start, filler_count)] = pattern[index % 7];
+    end
+  endfunction
+
+  function automatic void expect_model(int lane, int base, string what, ref int expected[int]);
+    foreach (expected[position]) begin
+      if (model.value_at(lane, base, position) != expected[position]) begin
+        fail($sformatf("model: %s, position %0d holds %0d, expected %0d", what, position,
+                       model.value_at(lane, base, position), expected[position]));
+        return;
+      end
+    end
+  endfunction
+
+  task automatic run_erased_new_data();
+    descriptor_t descriptor;
+    beat_t       beats[$];
+    int          values[8];
+    bit          erased[8];
+    int          expected[int];
+    int          copies[int];
+    int          erased_copies[int];
+    int          zeroed;
+    int          kept;
+
+    // Without repetition: fixed and burst erasures, then a combine at once on the same words
+    restore_pattern(0, 3200, 472, 40, 0, expected);
+    descriptor = make_descriptor(0, KIND_NEW_DATA, 2, 4, 1, 64, 3200, 472, 40, 2400, 0);
+    beats.delete();
+    zeroed = 0;
+    for (int b = 0; b < 2400 / 8; b++) begin
+      for (int k = 0; k < 8; k++) begin
+        values[k] = random_llr(10);
+        erased[k] = k == 1 || k == 6 || (b >= 100 && b < 120);
+      end
+      beats.push_back(llr_beat(values, erased));
+      for (int k = 0; k < 8; k++) begin
+        int position;
+        position = position_of_llr(descriptor, 8 * b + k);
+        expected[position] = erased[k] ? 0 : values[k];
+        if (erased[k]) zeroed++;
+      end
+    end
+    void'(submit(descriptor, beats));
+    expect_model(0, 0, "new data without repetition", expected);
+    void'(submit_llr(make_descriptor(0, KIND_COMBINE, 3, 6, 1, 64, 3200, 472, 40, 1200, 0), 1, 30));
+
+    // E equal to N', the largest new data without repetition, and the smallest with it
+    restore_pattern(2, 3200, 472, 40, 0, expected);
+    void'(submit_llr(make_descriptor(2, KIND_NEW_DATA, 1, 8, 1, 64, 3200, 472, 40, 3160, 0), 2, 10));
+    restore_pattern(3, 3200, 472, 40, 0, expected);
+    void'(submit_llr(make_descriptor(3, KIND_NEW_DATA, 0, 2, 1, 64, 3200, 472, 40, 3162, 0), 1, 10));
+
+    // With repetition: Qm = 2 and E = 2N' give two copies of each position, rows 0 and 1 of one beat.
+    // The erased copy is row 1's, row 0's or neither, and every tenth such beat loses both.
+    restore_pattern(1, 3200, 0, 0, 256, expected);
+    descriptor = make_descriptor(1, KIND_NEW_DATA, 0, 2, 1, 64, 3200, 0, 0, 6400, 256);
+    beats.delete();
+    expected.delete();
+    for (int b = 0; b < 6400 / 8; b++) begin
+      for (int k = 0; k < 8; k++) begin
+        values[k] = (b % 2 == 0 ? 1 : -1) * (1 + (8 * b + k) % 31);
+        case (b % 4)
+          0:       erased[k] = k % 2 == 1;
+          1:       erased[k] = k % 2 == 0;
+          3:       erased[k] = b % 40 == 3;
+          default: erased[k] = 0;
+        endcase
+      end
+      beats.push_back(llr_beat(values, erased));
+      for (int k = 0; k < 8; k++) begin
+        int position;
+        position = position_of_llr(descriptor, 8 * b + k);
+        if (!expected.exists(position)) begin
+          expected[position]      = 0;
+          copies[position]        = 0;
+          erased_copies[position] = 0;
+        end
+        copies[position]++;
+        if (erased[k]) erased_copies[position]++;
+        if (!erased[k]) expected[position] += values[k];
+      end
+    end
+    kept = 0;
+    foreach (copies[position]) begin
+      if (copies[position] != 2) fail($sformatf("bench: position %0d has %0d copies", position, copies[position]));
+      if (erased_copies[position] == 1) kept++;
+    end
+    void'(submit(descriptor, beats));
+    expect_model(1, 256, "new data with repetition", expected);
+    drain();
+
+    $display("erased_new_data: %0d erased positions written as zero, %0d repeated positions kept their good copy",
+             zeroed, kept);
+    check_counters();
+  endtask
+
   // Core reset swept over an APB access, with traffic on lanes 0 to 2
   task automatic core_reset_during_access(int offset, real lead_ns, bit write);
     apb_result_t result;
@@ -2004,6 +2122,18 @@
 
   //--------------------------------------------------------------------------
 
+  // A run may name several tests with commas between them, which then run one after another
+  function automatic void split_tests(string names, ref string tests[$]);
+    int first;
+    first = 0;
+    for (int i = 0; i <= names.len(); i++) begin
+      if (i == names.len() || names[i] == ",") begin
+        tests.push_back(names.substr(first, i - 1));
+        first = i + 1;
+      end
+    end
+  endfunction
+
   initial begin : clocks
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("seed=%d", seed));
@@ -2023,8 +2153,10 @@
   end
 
   initial begin : main
-    int failures;
+    int    failures;
+    string tests[$];
     void'($value$plusargs("test=%s", test_name));
+    split_tests(test_name, tests);
     void'($value$plusargs("cycle_limit=%d", cycle_limit));
     model = new();
     for (int i = 0; i < 5; i++) counter_model[i] = 0;
@@ -2045,21 +2177,24 @@
     #0.01;
     $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
     start_run();
-    case (test_name)
-      "workload":      run_workload();
-      "directed":      run_directed();
-      "errors":        run_errors();
-      "apb":           run_apb();
-      "reset_core":    run_reset_core();
-      "reset_apb":     run_reset_apb();
-      "reset_both":    run_reset_both();
-      "stalls":        run_stalls();
-      "readout_bank":  run_readout_bank();
-      "clear_overlap": run_clear_overlap();
-      "restore":       run_restore();
-      "rows":          run_rows();
-      default:         fail($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (tests[i]) begin
+      case (tests[i])
+        "workload":        run_workload();
+        "directed":        run_directed();
+        "errors":          run_errors();
+        "apb":             run_apb();
+        "reset_core":      run_reset_core();
+        "reset_apb":       run_reset_apb();
+        "reset_both":      run_reset_both();
+        "stalls":          run_stalls();
+        "readout_bank":    run_readout_bank();
+        "clear_overlap":   run_clear_overlap();
+        "restore":         run_restore();
+        "rows":            run_rows();
+        "erased_new_data": run_erased_new_data();
+        default:           fail($sformatf("unknown test %s", tests[i]));
+      endcase
+    end
     finish_run();
   end
 
