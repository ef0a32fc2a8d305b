# ============================================================================
# testbench.patch Revision B's runs and cases of the held flag
# ============================================================================

--- a/tb/hunan_pce_tb.sv
+++ b/tb/hunan_pce_tb.sv
@@ -1,7 +1,12 @@
 // ============================================================================
-// hunan_pce_tb.sv    Self-checking testbench of the post-compensation engine
+// hunan_pce_tb.sv    Self-checking testbench of revision B
 // ============================================================================
 
+// Made by make from the locked testbench and eco/testbench.patch. It checks
+// against revision B's model, whose uncorrectable flag holds to the end of
+// the group symbol, and adds the runs ue_early, ue_late and ue_successive,
+// which +sticky appends to the ecc run, with their case counts.
+
 module hunan_pce_tb;
 
   timeunit 1ns;
@@ -252,6 +257,7 @@
   logic [127:0] held_data [NUM_OUTPUTS];
   logic        held_last [NUM_OUTPUTS];
   logic [7:0]  held_user [NUM_OUTPUTS];
+  logic        beat_waited [NUM_OUTPUTS];
   int          delivered;
   longint      delivered_cycle [$];
   int          started_count [NUM_BEAMS][NUM_GROUPS];
@@ -776,6 +782,7 @@
     if (last !== (beat == WINDOW_BEATS - 1)) begin
       fail($sformatf("output %0d: %s beat %0d has tlast %b", n, tag_text(beam, group, symbol.number), beat, last));
     end
+    note_cases(n, symbol, beat);
 
     open_beat[n]++;
     if (open_beat[n] == WINDOW_BEATS) begin
@@ -807,6 +814,7 @@
   // Work at a clk_d4 edge: transfers and the next ready
   function automatic void output_edge();
     for (int n = 0; n < NUM_OUTPUTS; n++) begin
+      beat_waited[n] = held_valid[n];
       held_valid[n] = 1'b0;
       if (checks_on && pre_tvalid[n] === 1'b1) begin
         if (m_tready[n]) begin
@@ -1693,6 +1701,7 @@
 
   task automatic test_ecc();
     bit missing;
+    int sticky_symbols;
 
     watchdog_cycles = 150000;
     missing = NUM_BEAMS < DEST_VALUES;
@@ -1769,7 +1778,14 @@
       push_start(b, 1'b0);
       push_samples(b, SYMBOL_BEATS - 1 + TAIL_BEATS);
     end
-    finish_test(NUM_BEAMS * 2 * 5);
+
+    // The runs of the held flag follow with +sticky, since sign-off takes twelve runs at most
+    sticky_symbols = 0;
+    if ($test$plusargs("sticky")) begin
+      wait_drained();
+      ue_all_cases(sticky_symbols);
+    end
+    finish_test(NUM_BEAMS * 2 * 5 + sticky_symbols);
   endtask
 
   // --------------------------------------------------------------------------
@@ -2251,6 +2267,399 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Cases of the held uncorrectable flag
+  // --------------------------------------------------------------------------
+
+  localparam int CASE_EARLY         = 0;
+  localparam int CASE_MIDDLE        = 1;
+  localparam int CASE_LAST_ONLY     = 2;
+  localparam int CASE_HELD_BEAT     = 3;
+  localparam int CASE_STALLED       = 4;
+  localparam int CASE_STALLED_LAST  = 5;
+  localparam int CASE_CLEARED       = 6;
+  localparam int CASE_CLEARED_NEXT  = 7;
+  localparam int CASE_CLEAN_FLAGGED = 8;
+  localparam int CASE_FLAGGED_AGAIN = 9;
+  localparam int CASE_CLEARED_CUT   = 10;
+  localparam int CASES              = 11;
+
+  // How the last group symbol of an output ended, 0 before the first
+  localparam int ENDED_CLEAN        = 1;
+  localparam int ENDED_FLAGGED      = 2;
+
+  int     case_count [NUM_OUTPUTS][CASES];
+  int     ended_kind [NUM_OUTPUTS];
+  bit     running [NUM_OUTPUTS];
+  bit     running_flag [NUM_OUTPUTS];
+  longint last_beat_cycle [NUM_OUTPUTS];
+  int     uncorrectable_turn;
+
+  function automatic string case_name(int which);
+    case (which)
+      CASE_EARLY:         return "flag from the first beat";
+      CASE_MIDDLE:        return "flag from a middle beat";
+      CASE_LAST_ONLY:     return "flag on the last beat alone";
+      CASE_HELD_BEAT:     return "beats flagged by an earlier beat";
+      CASE_STALLED:       return "flagged beats that waited";
+      CASE_STALLED_LAST:  return "flagged last beats that waited";
+      CASE_CLEARED:       return "clean first beat after a flag";
+      CASE_CLEARED_NEXT:  return "clean first beat on the next edge";
+      CASE_CLEAN_FLAGGED: return "flagged after a clean symbol";
+      CASE_FLAGGED_AGAIN: return "flagged after a flagged symbol";
+      CASE_CLEARED_CUT:   return "clean first beat after a cut flag";
+      default:            return "unknown";
+    endcase
+  endfunction
+
+  // Counts what a beat that passed its checks exercised. A first beat that finds the previous
+  // group symbol still running follows a reset cut.
+  function automatic void note_cases(int n, group_symbol symbol, int beat);
+    bit flag;
+    bit whole;
+    int first;
+
+    flag = symbol.flags[beat][1];
+    whole = symbol.flags[WINDOW_BEATS - 1][1];
+
+    // Against the group symbol before
+    if (beat == 0) begin
+      if (running[n]) begin
+        if (running_flag[n] && !flag) begin
+          case_count[n][CASE_CLEARED_CUT]++;
+        end
+      end else if (ended_kind[n] == ENDED_FLAGGED) begin
+        if (!flag) begin
+          case_count[n][CASE_CLEARED]++;
+          if (cycle - last_beat_cycle[n] == 4) begin
+            case_count[n][CASE_CLEARED_NEXT]++;
+          end
+        end
+        if (whole) begin
+          case_count[n][CASE_FLAGGED_AGAIN]++;
+        end
+      end else if (ended_kind[n] == ENDED_CLEAN && whole) begin
+        case_count[n][CASE_CLEAN_FLAGGED]++;
+      end
+      running[n] = 1'b1;
+    end
+
+    // Within the group symbol
+    if (beat > 0 && symbol.flags[beat - 1][1]) begin
+      case_count[n][CASE_HELD_BEAT]++;
+    end
+    if (flag && beat_waited[n]) begin
+      case_count[n][CASE_STALLED]++;
+      if (beat == WINDOW_BEATS - 1) begin
+        case_count[n][CASE_STALLED_LAST]++;
+      end
+    end
+    running_flag[n] = flag;
+
+    if (beat == WINDOW_BEATS - 1) begin
+      first = 0;
+      while (first < beat && !symbol.flags[first][1]) begin
+        first++;
+      end
+      if (flag && first == 0) begin
+        case_count[n][CASE_EARLY]++;
+      end else if (flag && first < beat) begin
+        case_count[n][CASE_MIDDLE]++;
+      end else if (flag) begin
+        case_count[n][CASE_LAST_ONLY]++;
+      end
+      running[n] = 1'b0;
+      ended_kind[n] = flag ? ENDED_FLAGGED : ENDED_CLEAN;
+      last_beat_cycle[n] = cycle;
+    end
+  endfunction
+
+  function automatic void clear_cases();
+    for (int n = 0; n < NUM_OUTPUTS; n++) begin
+      for (int c = 0; c < CASES; c++) begin
+        case_count[n][c] = 0;
+      end
+    end
+  endfunction
+
+  function automatic void report_cases(string phase);
+    $display("%s cases on outputs 0 to 3", phase);
+    for (int c = 0; c < CASES; c++) begin
+      $display("case %5d %5d %5d %5d  %s", case_count[0][c], case_count[1][c], case_count[2][c],
+               case_count[3][c], case_name(c));
+    end
+  endfunction
+
+  // A case that the run is built for and did not reach fails the run
+  function automatic void require_case(int which, logic [NUM_OUTPUTS-1:0] outputs);
+    for (int n = 0; n < NUM_OUTPUTS; n++) begin
+      if (outputs[n] && case_count[n][which] == 0) begin
+        fail($sformatf("case '%s' not reached on output %0d", case_name(which), n));
+      end
+    end
+  endfunction
+
+  function automatic void require_total(int which, int minimum);
+    int total;
+    total = 0;
+    for (int n = 0; n < NUM_OUTPUTS; n++) begin
+      total += case_count[n][which];
+    end
+    if (total < minimum) begin
+      fail($sformatf("case '%s' reached %0d times, the run needs %0d", case_name(which), total, minimum));
+    end
+  endfunction
+
+  // --------------------------------------------------------------------------
+  // Uncorrectable errors at chosen beats
+  // --------------------------------------------------------------------------
+
+  // Double errors and triple errors with a syndrome above 38, in turn
+  function automatic logic [38:0] uncorrectable_mask();
+    uncorrectable_turn++;
+    if (uncorrectable_turn % 2 == 0) begin
+      return error_mask(3);
+    end
+    return sweep_error(39 + rng.range(0, 24));
+  endfunction
+
+  // A symbol from its start beat (position 0) through the cyclic prefix after it. Sample 0 of the
+  // beat at each position in marks gets an uncorrectable error, and that at position single a
+  // corrected one.
+  function automatic void push_error_symbol(int beam, bit slot_start, int marks [$], int single);
+    bit marked;
+    for (int p = 0; p < SYMBOL_BEATS + CP_NORMAL / 4; p++) begin
+      marked = 1'b0;
+      foreach (marks[i]) begin
+        if (marks[i] == p) begin
+          marked = 1'b1;
+        end
+      end
+      if (marked) begin
+        push_inject(beam, uncorrectable_mask());
+      end else if (p == single) begin
+        push_inject(beam, error_mask(0));
+      end
+      if (p == 0) begin
+        push_start(beam, slot_start);
+      end else begin
+        push_samples(beam, 1);
+      end
+    end
+  endfunction
+
+  // --------------------------------------------------------------------------
+  // Test: uncorrectable errors in the first beat
+  // --------------------------------------------------------------------------
+
+  task automatic ue_early_cases(output int symbols);
+    int middle_offset;
+    int odd_offset;
+    int marks [$];
+
+    watchdog_cycles = cycle + 120000;
+    all_ready(READY_ALWAYS, 0);
+    ready_mode[1] = READY_RANDOM;
+    ready_percent[1] = 60;
+    ready_mode[3] = READY_BURSTS;
+    ready_run_max[3] = 40;
+    clear_cases();
+
+    // Group 0 starts at the start beat, group 1 on a beat boundary and group 2 one sample past one,
+    // so that its first beat has the error in lane 3. A corrected error sits in beat 2 of group 0.
+    for (int b = 0; b < NUM_BEAMS; b++) begin
+      middle_offset = 4 * rng.range(1, 100);
+      odd_offset = 4 * rng.range(20, 127) + 1;
+      random_plan(b, 0, 1'b1, 0);
+      random_plan(b, 1, 1'b1, middle_offset);
+      random_plan(b, 2, 1'b1, odd_offset);
+      push_plan(b);
+      push_samples(b, CP_LONG / 4);
+      for (int s = 0; s < 3; s++) begin
+        marks = {0, middle_offset / 4, (odd_offset + 3) / 4};
+        push_error_symbol(b, s == 0, marks, 2);
+      end
+      push_samples(b, TAIL_BEATS);
+    end
+
+    wait_drained();
+    report_cases("ue_early");
+    require_case(CASE_EARLY, 4'b1111);
+    require_case(CASE_HELD_BEAT, 4'b1111);
+    require_case(CASE_STALLED, 4'b1010);
+    symbols = NUM_BEAMS * NUM_GROUPS * 3;
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Test: uncorrectable errors in the last beat
+  // --------------------------------------------------------------------------
+
+  task automatic ue_late_cases(output int symbols);
+    int marks [$];
+    int single;
+
+    // The FFT takes fewer beats than a lane offers, so most last beats wait
+    watchdog_cycles = cycle + 150000;
+    for (int n = 0; n < NUM_OUTPUTS; n++) begin
+      ready_mode[n] = READY_RANDOM;
+      ready_percent[n] = 40 + 5 * n;
+    end
+    clear_cases();
+
+    // Group 0 ends with beat 255 of the symbol and group 1, at offset 1, one sample later, so an
+    // error on the beat after the symbol is the last sample of group 1 alone. Group 2, at offset
+    // 512 on even beams, takes each error in a middle beat.
+    for (int b = 0; b < NUM_BEAMS; b++) begin
+      random_plan(b, 0, 1'b1, 0);
+      random_plan(b, 1, 1'b1, 1);
+      random_plan(b, 2, b % 2 == 0, 512);
+      push_plan(b);
+      push_samples(b, CP_LONG / 4);
+      for (int s = 0; s < 4; s++) begin
+        single = -1;
+        case ((s + b) % 3)
+          0: marks = {SYMBOL_BEATS - 1};
+          1: begin
+            marks = {SYMBOL_BEATS};
+            single = SYMBOL_BEATS - 1;
+          end
+          default: marks = {SYMBOL_BEATS - 2};
+        endcase
+        push_error_symbol(b, s == 0, marks, single);
+      end
+      push_samples(b, TAIL_BEATS);
+    end
+
+    wait_drained();
+    report_cases("ue_late");
+    require_case(CASE_LAST_ONLY, 4'b1111);
+    require_case(CASE_MIDDLE, 4'b1111);
+    require_case(CASE_STALLED_LAST, 4'b1111);
+    symbols = NUM_BEAMS * 4 * 2 + NUM_BEAMS / 2 * 4;
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Test: successive group symbols with and without errors, and resets
+  // --------------------------------------------------------------------------
+
+  // None in two of five symbols, else one error at the start, at the end or in between
+  function automatic void random_marks(ref int marks [$]);
+    marks.delete();
+    case (rng.range(0, 4))
+      0, 1: begin
+      end
+      2:       marks.push_back(0);
+      3:       marks.push_back(SYMBOL_BEATS - 1);
+      default: marks.push_back(rng.range(1, SYMBOL_BEATS - 2));
+    endcase
+  endfunction
+
+  // Waits for a group symbol whose flag is set and has many beats to go
+  task automatic wait_flagged_symbol();
+    int waited;
+    waited = 0;
+    while (waited < 20000) begin
+      for (int n = 0; n < NUM_OUTPUTS; n++) begin
+        if (open_symbol[n] != null && open_beat[n] > 40 && open_beat[n] < 200 &&
+            open_symbol[n].flags[open_beat[n] - 1][1]) begin
+          return;
+        end
+      end
+      @(step_done);
+      waited++;
+    end
+    fail("no flagged group symbol in progress to reset");
+  endtask
+
+  task automatic ue_successive_cases(output int symbols);
+    int marks [$];
+
+    watchdog_cycles = cycle + 250000;
+    all_ready(READY_ALWAYS, 0);
+    ready_mode[1] = READY_RANDOM;
+    ready_percent[1] = 75;
+    ready_mode[2] = READY_BURSTS;
+    ready_run_max[2] = 32;
+    clear_cases();
+
+    // Every beam and group back to back, each symbol with or without an error
+    for (int b = 0; b < NUM_BEAMS; b++) begin
+      for (int g = 0; g < NUM_GROUPS; g++) begin
+        random_plan(b, g, 1'b1, 4 * rng.range(0, 128));
+      end
+      push_plan(b);
+      push_samples(b, CP_LONG / 4);
+      for (int s = 0; s < 5; s++) begin
+        random_marks(marks);
+        push_error_symbol(b, s == 0, marks, -1);
+      end
+      push_samples(b, TAIL_BEATS);
+    end
+    wait_drained();
+
+    // A reset of rst_core_n, then of rst_d4_n, while a flagged group symbol runs. The first
+    // symbol after each is clean at its start, and the second flagged from its first beat.
+    for (int which = 0; which < 2; which++) begin
+      for (int b = 0; b < 4; b++) begin
+        random_plan(b, 0, 1'b1, 0);
+        random_plan(b, 1, 1'b1, 256);
+        random_plan(b, 2, 1'b0, 0);
+        push_plan(b);
+        push_samples(b, CP_NORMAL / 4);
+        marks = {0, 64};
+        for (int s = 0; s < 3; s++) begin
+          push_error_symbol(b, s == 0, marks, -1);
+        end
+      end
+      wait_flagged_symbol();
+      reset_pulse(which == 0, 1'b0, which == 1, 60, -1);
+      for (int b = 0; b < 4; b++) begin
+        push_plan(b);
+        push_samples(b, CP_NORMAL / 4);
+        marks.delete();
+        push_error_symbol(b, 1'b1, marks, -1);
+        marks = {0};
+        push_error_symbol(b, 1'b0, marks, -1);
+        push_samples(b, TAIL_BEATS);
+      end
+      wait_episode_end();
+      wait_drained();
+    end
+
+    report_cases("ue_successive");
+    require_case(CASE_CLEARED, 4'b1111);
+    require_case(CASE_CLEARED_NEXT, 4'b1001);
+    require_case(CASE_CLEAN_FLAGGED, 4'b1111);
+    require_case(CASE_FLAGGED_AGAIN, 4'b1111);
+    require_total(CASE_CLEARED_CUT, 2);
+    symbols = NUM_BEAMS * NUM_GROUPS * 5 + 2 * 4 * 2 * 2;
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Runs of the held uncorrectable flag
+  // --------------------------------------------------------------------------
+
+  task automatic test_ue(string which);
+    int symbols;
+    startup(1'b0);
+    case (which)
+      "early": ue_early_cases(symbols);
+      "late":  ue_late_cases(symbols);
+      default: ue_successive_cases(symbols);
+    endcase
+    finish_test(symbols);
+  endtask
+
+  task automatic ue_all_cases(output int symbols);
+    int early_symbols;
+    int late_symbols;
+    int successive_symbols;
+    ue_early_cases(early_symbols);
+    ue_late_cases(late_symbols);
+    ue_successive_cases(successive_symbols);
+    symbols = early_symbols + late_symbols + successive_symbols;
+  endtask
+
+  // --------------------------------------------------------------------------
   // Main
   // --------------------------------------------------------------------------
 
@@ -2388,6 +2797,9 @@
       "resetmin": test_resetmin();
       "random":   test_random();
       "wrap":     test_wrap();
+      "ue_early":      test_ue("early");
+      "ue_late":       test_ue("late");
+      "ue_successive": test_ue("successive");
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
   end
