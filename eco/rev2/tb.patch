--- a/tb/ddc_pool_tb.sv
+++ b/tb/ddc_pool_tb.sv
@@ -99,6 +99,10 @@
 
   initial records = $test$plusargs("records");
 
+  // With +then=NAME the scenario NAME of the same folder follows in the same run,
+  // from both resets and a cleared testbench, as if it ran alone. Only the RAM
+  // contents carry over, and no scenario relies on them before it writes them.
+
   // clocks
 
   real dsp_half_ns = 3.617;
@@ -519,7 +523,7 @@
   // state shared by the two sides
 
   bit       checking = 0;
-  bit       loaded = 0;
+  int       loaded = 0;
   longint   edge_count = 0;
   int       segment_now = 0;
   int       presented = 0;
@@ -613,7 +617,9 @@
   // dsp_clk side
 
   logic [31:0] source;
-  logic [31:0] noise = 32'h2545f491;
+  localparam logic [31:0] NOISE_SEED = 32'h2545f491;
+
+  logic [31:0] noise = NOISE_SEED;
   logic [15:0] hold_i = '0;
   logic [15:0] hold_q = '0;
 
@@ -728,18 +734,25 @@
     note("dsp_rst_n released");
   endtask
 
-  initial begin : dsp_side
+  realtime deadline = 0.0;
+
+  task automatic run_scenario();
     int tail = 0;
-    if (!$value$plusargs("scenario=%s", scenario)) abort("no +scenario=PATH given");
+    longint clocks = INITIAL_RESET_CLOCKS + END_CLOCKS + APB_LIMIT;
     read_scenario();
     read_expected();
     source = seed;
-    loaded = 1;
+    foreach (segment_length[segment]) clocks += SETTLE_CLOCKS + 3 * segment_length[segment] + segment_reset[segment];
+    deadline = $realtime + clocks * 2.0 * dsp_half_ns;
+    loaded++;
     $display("scenario %s: %0d segments, %0d command groups, %0d outputs to check", scenario, segment_length.size(), groups.size(),
              expected.size());
 
-    // initial reset, with a falling edge so that asynchronous resets act at once
-    #1;
+    // both resets, with a falling edge so that asynchronous resets act at once;
+    // a chained scenario's resets start at a dsp_clk falling edge, as a
+    // scenario's own resets do
+    if (loaded > 1) @(negedge dsp_clk);
+    else #1;
     dsp_rst_n = 1'b0;
     apb_rst_n = 1'b0;
     @(negedge dsp_clk);
@@ -763,10 +776,29 @@
       if (tail > APB_LIMIT) abort("watchdog: the register transfers did not finish");
     end
     flush_segment("by the end of the run");
+    report_scenario();
+  endtask
+
+  function automatic string folder(string path);
+    for (int n = path.len() - 1; n >= 0; n--) begin
+      if (path.getc(n) == "/") return path.substr(0, n);
+    end
+    return "";
+  endfunction
+
+  initial begin : dsp_side
+    string next;
+    if (!$value$plusargs("scenario=%s", scenario)) abort("no +scenario=PATH given");
+    run_scenario();
+    if ($value$plusargs("then=%s", next)) begin
+      clear_scenario();
+      scenario = {folder(scenario), next};
+      run_scenario();
+    end
     finish_run();
   end
 
-  task automatic finish_run();
+  task automatic report_scenario();
     if (measure_segment >= 0) begin
       if (!measure_done) fail("the run ended before its measurement window");
       $display("measured %0d outputs in %0d periods of %0d clocks", measured, measure_periods, PERIOD_CLOCKS);
@@ -777,13 +809,13 @@
     $display("checked %0d outputs and %0d transfers", checked, transfers);
     if (dsp_cycles_met != 0) $display("dsp_rst_n fell in transfer cycles %b (cycle 0 rightmost, the setup phase)", dsp_cycles_met);
     if (apb_cycles_met != 0) $display("apb_rst_n fell in transfer cycles %b (cycle 0 rightmost, the setup phase)", apb_cycles_met);
+    if (checked == 0 && expected.size() > 0) fail($sformatf("no output of %s was checked", scenario));
+  endtask
+
+  task automatic finish_run();
     $display("FIGURE latency_clocks %0d", latency_max);
-    if (failures == 0 && (checked > 0 || expected.size() == 0)) begin
-      $display("BENCH PASS");
-    end else begin
-      if (failures == 0) fail("no output was checked");
-      $display("BENCH FAIL (%0d errors)", failures);
-    end
+    if (failures == 0) $display("BENCH PASS");
+    else $display("BENCH FAIL (%0d errors)", failures);
     $finish;
   endtask
 
@@ -1030,20 +1062,56 @@
     present_next(group.first + group.count);
   endtask
 
+  // each scenario moves the deadline on from its own start
   initial begin : watchdog
-    longint clocks = INITIAL_RESET_CLOCKS + END_CLOCKS + APB_LIMIT;
     wait (loaded);
-    foreach (segment_length[segment]) clocks += SETTLE_CLOCKS + 3 * segment_length[segment] + segment_reset[segment];
-    #(clocks * 2.0 * dsp_half_ns);
+    while ($realtime < deadline) #(deadline - $realtime + 0.001);
     abort("watchdog: the run did not end in time");
   end
 
   initial begin : apb_side
-    wait (loaded);
-    foreach (groups[g]) run_group(groups[g]);
-    apb_done = 1;
+    int started = 0;
+    forever begin
+      wait (loaded > started);
+      started = loaded;
+      foreach (groups[g]) run_group(groups[g]);
+      apb_done = 1;
+    end
   end
 
+  // everything that a scenario reads or counts, back to its start values
+  task automatic clear_scenario();
+    segment_length.delete();
+    segment_reset.delete();
+    apb_resets.delete();
+    groups.delete();
+    commands.delete();
+    frames.delete();
+    gaps.delete();
+    doubles.delete();
+    expected.delete();
+    release_time.delete();
+    level = 0;
+    idle_noise = 0;
+    measure_segment = -1;
+    resets_total = 0;
+    segment_now = 0;
+    presented = 0;
+    releases = 0;
+    apb_done = 0;
+    next_expected = 0;
+    checked = 0;
+    measured = 0;
+    measure_done = 0;
+    transfers = 0;
+    dsp_cycles_met = '0;
+    apb_cycles_met = '0;
+    command_now = -1;
+    noise = NOISE_SEED;
+    hold_i = '0;
+    hold_q = '0;
+  endtask
+
   // port rules
 
   function automatic void port_error(string text);
--- a/tb/reset_x_tb.sv
+++ b/tb/reset_x_tb.sv
@@ -15,7 +15,7 @@
   localparam int SAMPLE_START_CLOCKS = 16;
   localparam int TRANSFER_LIMIT = 32;
   localparam int READY_ATTEMPTS = 40;
-  localparam logic [31:0] ID_VALUE = 32'h0DDC_0104;
+  localparam logic [31:0] ID_VALUE = 32'h0DDC_0204;
 
   logic        dsp_clk = 1'b0;
   logic        dsp_rst_n = 1'bx;
