--- a/tb/cfr_tb.sv
+++ b/tb/cfr_tb.sv
@@ -23,6 +23,8 @@
   localparam logic [31:0] ENABLE      = 32'h1;
   localparam logic [31:0] CANCEL_EN   = 32'h2;
   localparam logic [31:0] CAPTURE_RUN = 32'h4;
+  localparam logic [31:0] CAPTURE_ON_DROP = 32'h8;
+  localparam logic [31:0] ARMED       = ENABLE | CANCEL_EN | CAPTURE_RUN | CAPTURE_ON_DROP;
 
   localparam int CPG_IDLE          = 0;
   localparam int PULSE_WRITE_ERROR = 1;
@@ -31,6 +33,7 @@
   localparam int FIFO_RUNNING      = 4;
   localparam int CAPTURE_WRAPPED   = 5;
   localparam int DELAY_FILLED      = 6;
+  localparam int CAPTURE_TRIGGERED = 7;
 
   // Meta words written by the vector generator
   localparam int META_SLOTS    = 0;
@@ -67,6 +70,13 @@
   localparam int STOP_WRITES     = 2;        // clk_core edges that still write after the reader stops
   localparam int HISTORY         = 4096;     // clock edges kept for the FIFO checks
   localparam real EDGE_TOLERANCE = 0.0005;   // ns, edges closer than this race
+  localparam int CAPTURE_ENTRIES = 2048;
+  localparam int COUNT_WRITES    = 1024;     // counted capture writes, the stop's own included
+  localparam int STROBE_LEAD     = 38;       // cycles from a drop strobe to the write of its peak's sample
+  localparam int MAX_DROPS       = 64;
+
+  // The vectors are read from the copy that the ECO patches were applied to.
+  localparam string CASES = "build/eco/src/tests/cases/";
 
   // PORTS
   logic        clk_core;
@@ -148,6 +158,11 @@
   int          var_length;
   int          var_count;
   int          var_matched;
+  logic [31:0] drop_mem [0:MAX_DROPS-1];
+  logic [31:0] snapshot [0:CAPTURE_ENTRIES-1];
+  int          drop_total;
+  longint      enable_first_edge;  // bounds on the edge of the first write after start_stream's CTRL write
+  longint      enable_last_edge;
   bit          judging;            // the first reset has acted
   bit          core_reset_held;    // rst_core_n was low at the previous clk_core edge too
   bit          dac_reset_held;
@@ -898,6 +913,10 @@
   // RESETS
   task automatic reset_core(input int length_ns = RESET_NS);
     real asserted;
+    // The simulator can miss an asynchronous reset edge made in a time step in which other
+    // processes resume from delays, and takes it only at the next clock edge. The edge is
+    // therefore moved into a time step of its own.
+    #0.001;
     rst_core_n = 0;
     slot_reference = -1;
     asserted = $realtime;
@@ -927,6 +946,7 @@
       stop_write = first_edge + STOP_WRITES - 1;
       stop_armed = clear;
     end
+    #0.001;                                // own time step, see reset_core
     rst_dac_n = 0;
     #1;
     if (pd_valid !== 1'b0) begin
@@ -938,6 +958,7 @@
 
   // The host's register master is reset with the port, so the request drops too.
   task automatic reset_reg(input int length_ns = RESET_NS);
+    #0.001;                                // own time step, see reset_core
     rst_reg_n = 0;
     reg_req = 0;
     holding = 0;
@@ -955,6 +976,7 @@
     expect_valid = 0;
     slot_reference = -1;
     underruns_seen = 0;
+    #0.001;                                // own time step, see reset_core
     rst_core_n = 0;
     rst_dac_n = 0;
     rst_reg_n = 0;
@@ -973,10 +995,10 @@
   // CASES
   task automatic load_case(input string name);
     case_name = name;
-    $readmemh({"tests/cases/", name, "_sym.hex"}, sym_mem);
-    $readmemh({"tests/cases/", name, "_exp.hex"}, exp_mem);
-    $readmemh({"tests/cases/", name, "_meta.hex"}, meta);
-    $readmemh({"tests/cases/", name, "_cfg.hex"}, cfg);
+    $readmemh({CASES, name, "_sym.hex"}, sym_mem);
+    $readmemh({CASES, name, "_exp.hex"}, exp_mem);
+    $readmemh({CASES, name, "_meta.hex"}, meta);
+    $readmemh({CASES, name, "_cfg.hex"}, cfg);
     case_slots = meta[META_SLOTS];
     case_head = meta[META_HEAD];
     case_samples = meta[META_SAMPLES];
@@ -986,7 +1008,7 @@
     var_count = meta[META_VARIANTS];
     var_matched = -1;
     if (var_count > 0) begin
-      $readmemh({"tests/cases/", name, "_var.hex"}, var_mem);
+      $readmemh({CASES, name, "_var.hex"}, var_mem);
     end
     if (case_slots == 0 || case_slots > MAX_SLOTS || case_samples > MAX_SAMPLES) begin
       fail($sformatf("case %s did not load", name));
@@ -1003,7 +1025,7 @@
   endtask
 
   task automatic load_pulse(input string name);
-    $readmemh({"tests/cases/pulse_", name, ".hex"}, pulse_mem);
+    $readmemh({CASES, "pulse_", name, ".hex"}, pulse_mem);
     for (int k = 0; k < 512; k++) begin
       reg_write(PULSE_TABLE + 12'(k), pulse_mem[k], k < 511, TABLE_CYCLES);
     end
@@ -1023,7 +1045,9 @@
     gap_allowed = 0;
     ready_forbidden = 0;
     offering = 1;
+    enable_first_edge = core_cycle + 2;
     reg_write(CTRL, control | ENABLE);
+    enable_last_edge = core_cycle + 1;
     expect_valid = 1;
     wait_core(8);
     steady = 1;
@@ -1117,22 +1141,24 @@
   endtask
 
   // Unlisted bits read 0 in every register, whatever was written to them. CTRL is written with
-  // every combination of its three bits, so the block runs briefly on zero symbols.
+  // every combination of its four bits, so the block runs briefly on zero symbols.
   task automatic register_map_check();
     logic [31:0] data;
     logic [31:0] noise;
     logic [11:0] unused [8];
     ready_forbidden = 0;
-    for (int value = 0; value < 8; value++) begin
-      noise = $urandom & 32'hFFFF_FFF8;
+    for (int value = 0; value < 16; value++) begin
+      noise = $urandom & 32'hFFFF_FFF0;
       reg_write(CTRL, noise | value);
       reg_expect(CTRL, value);
       reg_read(STATUS, data);
-      if (data[31:7] !== 0) fail($sformatf("STATUS reads %h with CTRL at %0d", data, value));
+      if (data[31:8] !== 0 || data[CAPTURE_TRIGGERED] !== 1'b0) begin
+        fail($sformatf("STATUS reads %h with CTRL at %0d", data, value));
+      end
       reg_read(CAPTURE_POINTER, data);
       if (data[31:11] !== 0) fail($sformatf("CAPTURE_POINTER reads %h", data));
     end
-    reg_write(CTRL, 32'hFFFF_FFF8);
+    reg_write(CTRL, 32'hFFFF_FFF0);
     wait_core(12);
     ready_forbidden = 1;
     wait_core(depth + 160);
@@ -1189,8 +1215,11 @@
     reg_expect(ID, ID_VALUE);
     reg_expect(12'h00A, 0);
     reg_expect(12'h7FF, 0);
-    reg_write(CTRL, 32'hFFFF_FFF8);
+    reg_write(CTRL, 32'hFFFF_FFF0);
     reg_expect(CTRL, 0);
+    reg_write(CTRL, 32'hFFFF_FFF8);
+    reg_expect(CTRL, CAPTURE_ON_DROP);
+    reg_write(CTRL, 0);
     register_map_check();
     reg_expect(DISCARD_COUNT, 0);
 
@@ -1221,7 +1250,7 @@
     expect_peak_counts();
     reg_expect(UNDERRUN_COUNT, 0);
     reg_read(STATUS, data);
-    if (data[6:0] !== 7'b1010001) begin
+    if (data[7:0] !== 8'b01010001) begin
       fail($sformatf("STATUS after the workload reads %h, expected 51", data));
     end
     discard_check("workload");
@@ -1644,7 +1673,7 @@
     real took [0:31];
     power_up();
     load_case("pulse");
-    $readmemh("tests/cases/pulse_wr.hex", write_mem);
+    $readmemh({CASES, "pulse_wr.hex"}, write_mem);
     writes = meta[META_PARAM_C];
     configure();
     load_pulse("b020");
@@ -1930,6 +1959,513 @@
     wait_index(pd_index + 100);
   endtask
 
+  // CAPTURE STOP BY A DROPPED PEAK
+  task automatic load_drops(input string name);
+    drop_total = meta[META_DROPPED];
+    if (drop_total < 1 || drop_total > MAX_DROPS) begin
+      fail($sformatf("case %s lists %0d dropped peaks", name, drop_total));
+      drop_total = 0;
+      return;
+    end
+    $readmemh({CASES, name, "_dropped.hex"}, drop_mem, 0, drop_total - 1);
+  endtask
+
+  // Sample offered in the cycle that ends at a clk_core edge, placed through the slot edges.
+  function automatic int sample_at_edge(input longint number);
+    return int'(number - write_edge(0));
+  endfunction
+
+  function automatic logic [31:0] expected_sample(input int index);
+    return (index < 0 || index >= case_samples) ? 32'h0 : exp_mem[index];
+  endfunction
+
+  // The first dropped peak whose strobe comes no earlier than the cycle that offers sample first,
+  // -1 for none.
+  function automatic int arming_peak(input int first);
+    for (int k = 0; k < drop_total; k++) begin
+      if (int'(drop_mem[k]) >= first + STROBE_LEAD) return int'(drop_mem[k]);
+    end
+    return -1;
+  endfunction
+
+  // Dropped peaks whose strobe comes after the cycle that offers sample first.
+  function automatic int strobes_after(input int first);
+    int count;
+    count = 0;
+    for (int k = 0; k < drop_total; k++) begin
+      if (int'(drop_mem[k]) - STROBE_LEAD > first) count++;
+    end
+    return count;
+  endfunction
+
+  function automatic int stop_sample(input int peak);
+    return peak + COUNT_WRITES - STROBE_LEAD;
+  endfunction
+
+  // A register write with the clk_core edges around its decode cycle: the edge after reg_req
+  // rises and the edge before the task returns.
+  task automatic timed_write(input logic [11:0] address, input logic [31:0] data, output longint first_edge,
+                             output longint last_edge);
+    fork
+      reg_write(address, data);
+      begin
+        wait (access_pending);
+        first_edge = core_cycle + 1;
+      end
+    join
+    last_edge = core_cycle;
+  endtask
+
+  task automatic wait_edge(input longint number);
+    while (core_cycle < number) begin
+      @(posedge clk_core);
+      #0.1;
+    end
+  endtask
+
+  task automatic drop_start(input string name, input logic [31:0] control);
+    load_case(name);
+    load_drops(name);
+    configure();
+    reg_write(STATUS, 32'h0000_0080);
+    clear_counters();
+    start_stream(control);
+    wait_index(case_first + 100);
+  endtask
+
+  // Samples that the first write of the run started by start_stream can hold, and the peak that
+  // arms its count, which the case places so that the hidden write cycle cannot change it.
+  task automatic run_window(output int low, output int high, output int peak);
+    if (slot_reference < 0) begin
+      fail($sformatf("%s: no slot edge to place the capture run", case_name));
+    end
+    low = sample_at_edge(enable_first_edge);
+    high = sample_at_edge(enable_last_edge);
+    peak = arming_peak(low);
+    if (peak < 0 || peak != arming_peak(high) || peak != int'(meta[META_TRIGGER])) begin
+      fail($sformatf("%s: a run from sample %0d to %0d is armed by peak %0d or %0d, the model's is %0d",
+                     case_name, low, high, peak, arming_peak(high), meta[META_TRIGGER]));
+    end
+  endtask
+
+  task automatic snapshot_read();
+    for (int k = 0; k < CAPTURE_ENTRIES; k++) begin
+      reg_read(CAPTURE + 12'(k), snapshot[k], k < CAPTURE_ENTRIES - 1);
+    end
+  endtask
+
+  // Entries of a candidate run that differ from the model. The run writes samples first onwards
+  // to entries 0 onwards and is stopped by the peak at sample peak.
+  function automatic int snapshot_errors(input int first, input int peak, output int pointer,
+                                         output bit wrapped, output int bad_entry);
+    int last;
+    int written;
+    int entry;
+    int count;
+    last = stop_sample(peak);
+    written = last - first + 1;
+    pointer = written % CAPTURE_ENTRIES;
+    wrapped = (written >= CAPTURE_ENTRIES);
+    count = 0;
+    bad_entry = -1;
+    for (int k = 0; k < written && k < CAPTURE_ENTRIES; k++) begin
+      entry = (pointer - 1 - k + CAPTURE_ENTRIES) % CAPTURE_ENTRIES;
+      if (snapshot[entry] !== expected_sample(last - k)) begin
+        count++;
+        if (bad_entry < 0) bad_entry = entry;
+      end
+    end
+    return count;
+  endfunction
+
+  // Judges the snapshot against every run that the hidden decode cycles allow. The run's first
+  // write holds a sample from run_low to run_high. With arm_low at -1 its own write set
+  // CAPTURE_ON_DROP, otherwise a later write did, and the first sample offered with all three bits
+  // set lies from arm_low to arm_high. Exactly one candidate may give the pointer, the wrap flag
+  // and every written entry. A pointer or wrap flag of -1 was lost to a core reset.
+  task automatic snapshot_check(input string label, input int run_low, input int run_high,
+                                input int arm_low, input int arm_high, input int pointer_read,
+                                input int wrapped_read, output int found);
+    int hits;
+    int best;
+    int best_first;
+    int best_peak;
+    int best_entry;
+    int best_pointer;
+    int candidates;
+    int peak;
+    int previous;
+    int pointer;
+    bit wrapped;
+    int bad;
+    int count;
+    hits = 0;
+    candidates = 0;
+    found = -1;
+    best = CAPTURE_ENTRIES + 1;
+    best_first = 0;
+    best_peak = 0;
+    best_entry = 0;
+    best_pointer = 0;
+    for (int first = run_low; first <= run_high; first++) begin
+      previous = -1;
+      for (int arm = (arm_low < 0 ? first : arm_low); arm <= (arm_low < 0 ? first : arm_high); arm++) begin
+        peak = arming_peak(arm < first ? first : arm);
+        if (peak < 0 || peak == previous) continue;
+        previous = peak;
+        candidates++;
+        count = snapshot_errors(first, peak, pointer, wrapped, bad);
+        if (pointer_read >= 0 && pointer != pointer_read) continue;
+        if (wrapped_read >= 0 && wrapped != wrapped_read[0]) continue;
+        if (count == 0 && snapshot[(pointer - (COUNT_WRITES - STROBE_LEAD + 1) + CAPTURE_ENTRIES) % CAPTURE_ENTRIES]
+                          !== expected_sample(peak)) begin
+          fail($sformatf("%s: entry CAPTURE_POINTER - %0d does not hold the dropped peak's sample",
+                         label, COUNT_WRITES - STROBE_LEAD + 1));
+        end
+        if (count == 0) begin
+          hits++;
+          if (found >= 0 && found != peak) begin
+            fail($sformatf("%s: the snapshot hits runs stopped by peaks %0d and %0d", label, found, peak));
+          end
+          found = peak;
+          $display("NOTE %s: CAPTURE_POINTER %0d, run from sample %0d, peak at sample %0d in entry %0d, last sample %0d, wrapped %0d",
+                   label, pointer, first, peak, (pointer - (COUNT_WRITES - STROBE_LEAD + 1) + CAPTURE_ENTRIES) % CAPTURE_ENTRIES,
+                   stop_sample(peak), wrapped);
+        end else if (count < best) begin
+          best = count;
+          best_first = first;
+          best_peak = peak;
+          best_entry = bad;
+          best_pointer = pointer;
+        end
+      end
+    end
+    if (hits == 0) begin
+      if (best > CAPTURE_ENTRIES) begin
+        fail($sformatf("%s: CAPTURE_POINTER %0d or the wrap flag fits none of %0d candidate runs",
+                       label, pointer_read, candidates));
+      end else begin
+        fail($sformatf("%s: no candidate run hits; nearest (run from %0d, peak %0d, pointer %0d) has %0d entries wrong, first entry %0d reads %s",
+                       label, best_first, best_peak, best_pointer, best, best_entry, sample_text(snapshot[best_entry])));
+      end
+    end
+  endtask
+
+  // CTRL and STATUS before and after the stop of a run armed by the peak at sample peak. control
+  // is CTRL as written.
+  task automatic stop_expect(input int peak, input logic [31:0] control);
+    int last;
+    last = stop_sample(peak);
+    wait_index(last - 300);
+    reg_expect(CTRL, control);
+    status_expect(CAPTURE_TRIGGERED, 0);
+    wait_index(last + 60);
+    reg_expect(CTRL, control & ~CAPTURE_RUN);
+    status_expect(CAPTURE_TRIGGERED, 1);
+  endtask
+
+  // The run is stopped. Its pointer, wrap flag and entries must be the model's.
+  task automatic snapshot_expect(input string label, input int run_low, input int run_high,
+                                 input int arm_low = -1, input int arm_high = -1);
+    logic [31:0] pointer;
+    logic [31:0] data;
+    int found;
+    reg_read(CAPTURE_POINTER, pointer);
+    reg_read(STATUS, data);
+    snapshot_read();
+    snapshot_check(label, run_low, run_high, arm_low, arm_high, int'(pointer), int'(data[CAPTURE_WRAPPED]), found);
+  endtask
+
+  // A run started with the stream wraps before burst A, whose first dropped peak arms the stop.
+  // The later drops and a shadow copy of CTRL written during the count change nothing, and burst
+  // B comes after the stop. A stale shadow write after the trigger, with CANCEL_EN cleared for a
+  // table reload, must keep the snapshot until STATUS is cleared and a new run is started.
+  task automatic drop_wrapped_run();
+    logic [31:0] pointer;
+    logic [31:0] data;
+    int run_low;
+    int run_high;
+    int peak;
+    drop_start("drop_wrap", ARMED);
+    run_window(run_low, run_high, peak);
+    wait_index(peak + 300);
+    reg_write(CTRL, ARMED);
+    stop_expect(peak, ARMED);
+    wait_done();
+    wait_core(100);
+    expect_peak_counts();
+    snapshot_expect("drop_wrap", run_low, run_high);
+
+    reg_read(CAPTURE_POINTER, pointer);
+    reg_write(CTRL, ENABLE | CAPTURE_RUN | CAPTURE_ON_DROP);
+    reg_expect(CTRL, ENABLE | CAPTURE_ON_DROP);
+    status_expect(CAPTURE_TRIGGERED, 1);
+    status_expect(CAPTURE_WRAPPED, 1);
+    reg_expect(CAPTURE_POINTER, pointer);
+    snapshot_expect("drop_wrap after a stale CTRL write", run_low, run_high);
+    reg_write(STATUS, 32'h0000_0080);
+    status_expect(CAPTURE_TRIGGERED, 0);
+    reg_expect(CTRL, ENABLE | CAPTURE_ON_DROP);
+    reg_expect(CAPTURE + 12'(pointer - 1), snapshot[(pointer + CAPTURE_ENTRIES - 1) % CAPTURE_ENTRIES]);
+    reg_write(CTRL, ENABLE | CAPTURE_RUN | CAPTURE_ON_DROP);
+    reg_expect(CTRL, ENABLE | CAPTURE_RUN | CAPTURE_ON_DROP);
+    status_expect(CAPTURE_WRAPPED, 0);
+    reg_read(CAPTURE_POINTER, data);
+    if (data > 200) fail($sformatf("CAPTURE_POINTER %0d just after a new run", data));
+    reg_expect(CAPTURE + 12'(pointer - 1), 0);
+    stop_stream(0);
+
+    // with CAPTURE_ON_DROP at 0 the drops do not stop the run
+    drop_start("drop_wrap", ENABLE | CANCEL_EN | CAPTURE_RUN);
+    wait_done();
+    wait_core(100);
+    expect_peak_counts();
+    reg_expect(CTRL, ENABLE | CANCEL_EN | CAPTURE_RUN);
+    status_expect(CAPTURE_TRIGGERED, 0);
+    reg_expect(CAPTURE + 12'd17, 0);
+    stop_stream(0);
+  endtask
+
+  // A run that has written fewer than 1,024 samples at the strobe, with underrun slots in the
+  // count, and a disable and enable with the count armed. A DROP_COUNT clear raised at the
+  // arming strobe does not change the peak that arms, and DROP_COUNT holds the strobes that came
+  // after the clear's decode cycle.
+  task automatic drop_unwrapped_run();
+    logic [31:0] data;
+    int run_low;
+    int run_high;
+    int peak;
+    longint first_edge;
+    longint last_edge;
+    drop_start("drop_gaps", ARMED);
+    run_window(run_low, run_high, peak);
+    wait_edge(write_edge(peak - STROBE_LEAD) - 8);
+    timed_write(DROP_COUNT, 0, first_edge, last_edge);
+    stop_expect(peak, ARMED);
+    wait_done();
+    wait_core(100);
+    reg_expect(PEAK_COUNT, meta[META_STARTED], 32'h0000_FFFF);
+    reg_read(DROP_COUNT, data);
+    $display("NOTE DROP_COUNT %0d after a clear at the arming strobe, %0d to %0d allowed", data,
+             strobes_after(sample_at_edge(last_edge)), strobes_after(sample_at_edge(first_edge)));
+    if (data < strobes_after(sample_at_edge(last_edge)) || data > strobes_after(sample_at_edge(first_edge))) begin
+      fail($sformatf("DROP_COUNT %0d after a clear at the arming strobe", data));
+    end
+    reg_expect(UNDERRUN_COUNT, meta[META_GAPS], 32'h0000_FFFF);
+    snapshot_expect("drop_gaps", run_low, run_high);
+    stop_stream(0);
+
+    // The disable is raised just before burst A's first strobe, so its strobes meet a count that
+    // is armed and then dropped, or come with ENABLE at 0. Either way no stop may follow, also
+    // not once the block runs again on a stream without drops.
+    drop_start("drop_wrap", ARMED);
+    run_window(run_low, run_high, peak);
+    wait_edge(write_edge(peak - STROBE_LEAD) - 8);
+    stop_stream(CANCEL_EN | CAPTURE_RUN | CAPTURE_ON_DROP);
+    reg_expect(CTRL, CANCEL_EN | CAPTURE_RUN | CAPTURE_ON_DROP);
+    status_expect(CAPTURE_TRIGGERED, 0);
+    load_case("raw");
+    configure();
+    start_stream(CAPTURE_RUN | CAPTURE_ON_DROP);
+    wait_index(case_first + COUNT_WRITES + 300);
+    reg_expect(CTRL, ENABLE | CAPTURE_RUN | CAPTURE_ON_DROP);
+    status_expect(CAPTURE_TRIGGERED, 0);
+    reg_expect(CAPTURE + 12'd5, 0);
+    stop_stream(0);
+  endtask
+
+  // Writes that meet the stop or the strobes at hidden core cycles. The bench accepts exactly the
+  // outcomes that the write's window from reg_req to reg_ack allows.
+  task automatic drop_meetings();
+    logic [31:0] data;
+    logic [31:0] status;
+    int run_low;
+    int run_high;
+    int peak;
+    int last;
+    int arm_low;
+    int arm_high;
+    longint stop_edge;
+    longint first_edge;
+    longint last_edge;
+    bit can_precede;
+    bit can_follow;
+
+    // CAPTURE_ON_DROP set while burst A drops peaks: one of the peaks whose strobe falls in the
+    // write's window, or the first after it, arms the count.
+    drop_start("drop_wrap", ENABLE | CANCEL_EN | CAPTURE_RUN);
+    run_window(run_low, run_high, peak);
+    wait_edge(write_edge(int'(drop_mem[1]) - STROBE_LEAD) - 12);
+    timed_write(CTRL, ARMED, first_edge, last_edge);
+    arm_low = sample_at_edge(first_edge + 1);
+    arm_high = sample_at_edge(last_edge + 1);
+    $display("NOTE CAPTURE_ON_DROP set with the first armed sample between %0d and %0d, peaks %0d to %0d can arm",
+             arm_low, arm_high, arming_peak(arm_low), arming_peak(arm_high));
+    wait_index(stop_sample(arming_peak(arm_high)) + 60);
+    reg_expect(CTRL, ENABLE | CANCEL_EN | CAPTURE_ON_DROP);
+    status_expect(CAPTURE_TRIGGERED, 1);
+    wait_done();
+    snapshot_expect("drop_wrap armed in burst A", run_low, run_high, arm_low, arm_high);
+    stop_stream(0);
+
+    // CAPTURE_ON_DROP cleared near the stop: no stop if decoded before it, else the stop.
+    drop_start("drop_wrap", ARMED);
+    run_window(run_low, run_high, peak);
+    last = stop_sample(peak);
+    stop_edge = write_edge(last);
+    wait_edge(stop_edge - 8);
+    timed_write(CTRL, ENABLE | CANCEL_EN | CAPTURE_RUN, first_edge, last_edge);
+    can_precede = (first_edge < stop_edge);
+    can_follow = (last_edge >= stop_edge);
+    wait_index(last + 60);
+    reg_read(CTRL, data);
+    reg_read(STATUS, status);
+    if (data === (ENABLE | CANCEL_EN | CAPTURE_RUN) && status[CAPTURE_TRIGGERED] === 1'b0) begin
+      $display("NOTE CAPTURE_ON_DROP cleared before the stop, edges %0d to %0d against %0d",
+               first_edge, last_edge, stop_edge);
+      if (!can_precede) fail("CAPTURE_ON_DROP cleared after the stop dropped the count");
+      reg_expect(CAPTURE + 12'd9, 0);
+    end else if (data === (ENABLE | CANCEL_EN) && status[CAPTURE_TRIGGERED] === 1'b1) begin
+      $display("NOTE CAPTURE_ON_DROP cleared in or after the stop cycle, edges %0d to %0d against %0d",
+               first_edge, last_edge, stop_edge);
+      if (!can_follow) fail("CAPTURE_ON_DROP cleared before the stop did not drop the count");
+      wait_done();
+      snapshot_expect("drop_wrap with CAPTURE_ON_DROP cleared at the stop", run_low, run_high);
+    end else begin
+      fail($sformatf("CTRL %h and STATUS %h after CAPTURE_ON_DROP was cleared near the stop", data, status));
+    end
+    stop_stream(0);
+
+    // CAPTURE_TRIGGERED cleared near the stop: set if decoded before or in the stop cycle.
+    drop_start("drop_wrap", ARMED);
+    run_window(run_low, run_high, peak);
+    last = stop_sample(peak);
+    stop_edge = write_edge(last);
+    wait_edge(stop_edge - 8);
+    timed_write(STATUS, 32'h0000_0080, first_edge, last_edge);
+    can_precede = (first_edge <= stop_edge);
+    can_follow = (last_edge > stop_edge);
+    wait_index(last + 60);
+    reg_expect(CTRL, ENABLE | CANCEL_EN | CAPTURE_ON_DROP);
+    reg_read(STATUS, status);
+    $display("NOTE CAPTURE_TRIGGERED reads %b after a clear near the stop, edges %0d to %0d against %0d",
+             status[CAPTURE_TRIGGERED], first_edge, last_edge, stop_edge);
+    if (status[CAPTURE_TRIGGERED] ? !can_precede : !can_follow) begin
+      fail($sformatf("CAPTURE_TRIGGERED reads %b after a clear whose window cannot give it",
+                     status[CAPTURE_TRIGGERED]));
+    end
+    wait_done();
+    snapshot_expect("drop_wrap with STATUS cleared at the stop", run_low, run_high);
+    stop_stream(0);
+  endtask
+
+  // One reset of the domain that the run is named after, at its minimum length, with a register
+  // access in the first cycle after it ends. A core reset clears CTRL, and the access waits for
+  // the core. In the count the access reads CTRL, at the stop a reg reset is followed by a
+  // capture read, which must return the entry.
+  task automatic drop_reset(input bit at_stop, output logic [31:0] first_read);
+    case (test_name)
+      "reset_core": begin
+        gap_allowed = 1;
+        steady = 0;
+        slot_locked = 0;
+        offering = 0;
+        fork
+          reset_core();
+          begin
+            @(posedge rst_core_n);
+            reg_read(CTRL, first_read, 0, HELD_CYCLES);
+          end
+        join
+        ready_forbidden = 1;
+        pd_mode = PD_IDLE;
+        wait_core(depth + 160);
+      end
+      "reset_dac": begin
+        gap_allowed = 1;
+        reset_dac();
+        reg_read(CTRL, first_read);
+      end
+      default: begin
+        reset_reg();
+        reg_read(at_stop ? CAPTURE : CTRL, first_read, 0, ACK_CYCLES + PORT_RETURN + 2);
+      end
+    endcase
+  endtask
+
+  // A reset in the count and one while the stop crosses to clk_reg. A dac or reg reset changes
+  // nothing in the core, so the stop and the snapshot are as without it. A core reset drops the
+  // count, and no stop may follow on a stream without drops. At the stop it leaves the snapshot
+  // in the buffers without its pointer.
+  task automatic drop_resets();
+    logic [31:0] first_read;
+    int run_low;
+    int run_high;
+    int peak;
+    int found;
+    bit core;
+    core = (test_name == "reset_core");
+
+    drop_start("drop_gaps", ARMED);
+    run_window(run_low, run_high, peak);
+    wait_index(peak + 200);
+    #(1 + $urandom_range(0, 12));
+    drop_reset(0, first_read);
+    if (first_read !== (core ? 0 : ARMED)) begin
+      fail($sformatf("CTRL reads %h first after the %s in the count", first_read, test_name));
+    end
+    if (core) begin
+      reg_expect(CAPTURE_POINTER, 0);
+      status_expect(CAPTURE_TRIGGERED, 0);
+      load_case("raw");
+      configure();
+      start_stream(CAPTURE_RUN | CAPTURE_ON_DROP);
+      wait_index(case_first + COUNT_WRITES + 300);
+      reg_expect(CTRL, ENABLE | CAPTURE_RUN | CAPTURE_ON_DROP);
+      status_expect(CAPTURE_TRIGGERED, 0);
+    end else begin
+      stop_expect(peak, ARMED);
+      wait_done();
+      snapshot_expect({"drop_gaps after ", test_name, " in the count"}, run_low, run_high);
+    end
+    stop_stream(0);
+
+    drop_start("drop_wrap", ARMED);
+    run_window(run_low, run_high, peak);
+    wait_edge(write_edge(stop_sample(peak)));
+    #(5 + $urandom_range(0, 110));
+    drop_reset(1, first_read);
+    if (core) begin
+      if (first_read !== 0) fail($sformatf("CTRL reads %h first after the core reset at the stop", first_read));
+      status_expect(CAPTURE_TRIGGERED, 0);
+      reg_expect(CAPTURE_POINTER, 0);
+      snapshot_read();
+      snapshot_check("drop_wrap after reset_core at the stop", run_low, run_high, -1, -1, -1, -1, found);
+    end else begin
+      reg_expect(CTRL, ARMED & ~CAPTURE_RUN);
+      status_expect(CAPTURE_TRIGGERED, 1);
+      wait_done();
+      snapshot_expect({"drop_wrap after ", test_name, " at the stop"}, run_low, run_high);
+      if (test_name == "reset_reg" && first_read !== snapshot[0]) begin
+        fail($sformatf("capture entry 0 read first after the reg reset gave %s, later %s", sample_text(first_read),
+                       sample_text(snapshot[0])));
+      end
+    end
+    stop_stream(0);
+  endtask
+
+  // The runs that test the capture stop continue with it once their release 1.0 part is done.
+  task automatic test_capture_stop();
+    stop_stream(0);
+    load_pulse("b020");
+    case (test_name)
+      "capture":       drop_wrapped_run();
+      "capture_start": drop_unwrapped_run();
+      "peaks":         drop_meetings();
+      default:         drop_resets();
+    endcase
+  endtask
+
   // MAIN
   initial begin : main
     real limit_us;
@@ -2060,7 +2596,7 @@
       run_reg_clock();
     join_none
 
-    limit_us = 3000.0;
+    limit_us = 8000.0;
     fork
       begin
         #(limit_us * 1000.0);
@@ -2085,6 +2621,10 @@
       "capture_start": test_capture_start();
       default:      fail({"unknown test ", test_name});
     endcase
+    case (test_name)
+      "capture", "capture_start", "peaks", "reset_core", "reset_dac", "reset_reg": test_capture_stop();
+      default: ;
+    endcase
 
     $display("NOTE %s: %0d samples compared, %0d symbols accepted, %0d underruns, %0d bridge accesses, %0t ns",
              test_name, compared, transfers, underruns_seen, core_accesses, $time);
