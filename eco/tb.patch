--- a/tb/voxelizer_tb.sv
+++ b/tb/voxelizer_tb.sv
@@ -12,6 +12,11 @@
   localparam real REG_PERIOD_NS = 5.0;
   localparam real RESET_NS = 40.0;
   localparam real WATCHDOG_NS = 3.0e6;
+  localparam int RESERVED_SLOTS = 13;   // each reserved bit alone, all of them, none
+  localparam int SWEEP_RECORD = 13;
+  localparam int TRAFFIC_RECORD = 14;
+  localparam int FLAGGED_RECORD = 15;
+  localparam int SWEEP_OFFSETS = 9;
 
   // CLOCKS
   real clk_period_ns;
@@ -90,6 +95,8 @@
   logic [63:0]  probe_table [PROBES];
   int           probe_state [PROBES];   // 0 unused, 1 must be set, 2 either
   int           probes_used;
+  string        case_folder;
+  logic [3:0]   slot_flags [MAX_SLOTS];   // ERROR[2] after the record of each slot
 
   // BENCH STATE
   int     errors;
@@ -137,6 +144,14 @@
   int     handshake_cycles;
   int     host_hold;                    // reg_clk cycles the host keeps reg_req up after reg_ack
 
+  longint clk_edges;
+  real    last_clk_ns;
+  real    clk_measured_ns;
+  longint flagged_records;              // records taken with a reserved bit set
+  int     pinned_record;                // record offered at pinned_edge alone, -1 for none
+  longint pinned_edge;
+  longint pinned_taken;
+
   // REPORTING
   task automatic fail(input string message);
     if (finished)
@@ -169,6 +184,13 @@
     cycle <= cycle + 1;
   end
 
+  // The host reads these between clk edges, so they are counted at once and not through cycle
+  always @(posedge clk) begin
+    clk_measured_ns = $realtime - last_clk_ns;
+    last_clk_ns = $realtime;
+    clk_edges++;
+  end
+
   // CORE SIDE PORTS
   // A reset takes hold at edge R, the second edge after the port falls, and the output flops are
   // driven low at R+1. Outputs are therefore judged from R+2 on, and a record taken at R+1 must
@@ -214,6 +236,12 @@
       if (send_fifo.size() > 0)
         void'(send_fifo.pop_front());
       edges_accepted++;
+      if (edge_data[255:245] !== '0) begin
+        error_expected[2] = 1'b1;
+        flagged_records++;
+      end
+      if (pinned_record >= 0 && pinned_taken < 0 && edge_data === records[pinned_record])
+        pinned_taken = cycle + 1;
     end
     if (!(edge_valid && edge_ready !== 1'b1)) begin
       next_edge_valid = send_fifo.size() > 0 && $urandom_range(99) >= edge_gap_percent;
@@ -252,8 +280,13 @@
   end
 
   always @(negedge clk) begin
-    edge_valid <= next_edge_valid;
-    edge_data <= next_edge_data;
+    if (pinned_record >= 0 && cycle + 1 == pinned_edge) begin
+      edge_valid <= 1'b1;
+      edge_data <= records[pinned_record];
+    end else begin
+      edge_valid <= next_edge_valid;
+      edge_data <= next_edge_data;
+    end
     result_ready <= next_result_ready;
   end
 
@@ -348,7 +381,8 @@
   // REGISTER HOST
   // The host shares reg_rst_n, so it drops the request at once and gives up the transfer.
   task automatic reg_access(input logic write, input logic [15:0] address, input logic [31:0] data,
-                            output logic [31:0] read_data, output logic acked);
+                            output logic [31:0] read_data, output logic acked,
+                            input int record = -1, input int offset = 0);
     int waited;
     acked = 1'b0;
     read_data = '0;
@@ -361,7 +395,7 @@
       end
     end
 
-    @(negedge reg_clk);
+    request_edge(record, offset);
     reg_write = write;
     reg_addr = address;
     reg_wdata = data;
@@ -400,6 +434,31 @@
     end
   endtask
 
+  // With a record given, the request is raised at a falling reg_clk edge whose next rising edge,
+  // where the port samples it, lies at least 0.2 ns from every clk edge. The core then performs it
+  // a fixed number of clk edges after that rising edge. The record is offered alone at edge
+  // S + offset, S being the last clk edge before the rising one.
+  task automatic request_edge(input int record, input int offset);
+    real ahead;
+    longint edges_before;
+    forever begin
+      @(negedge reg_clk);
+      if (record < 0)
+        return;
+      ahead = $realtime + REG_PERIOD_NS / 2.0 - last_clk_ns;
+      edges_before = longint'($floor(ahead / clk_measured_ns));
+      ahead -= real'(edges_before) * clk_measured_ns;
+      if (ahead > 0.2 && ahead < clk_measured_ns - 0.2) begin
+        pinned_edge = clk_edges + edges_before + offset;
+        pinned_taken = -1;
+        pinned_record = record;
+        if (pinned_edge < clk_edges + 2)
+          fail($sformatf("record pinned to clk edge %0d, which is too close", pinned_edge));
+        return;
+      end
+    end
+  endtask
+
   function automatic logic configuration_address(input logic [15:0] address);
     return (address >= REG_SINE_BASE && address < REG_SINE_BASE + 256) ||
            (address >= REG_LINK_BASE && address < REG_LINK_BASE + 64) ||
@@ -419,11 +478,14 @@
     longint done_after;
     logic ready_before;
     logic [31:0] error_before;
+    logic [31:0] error_open;
     int queued;
     int offered;
     longint accepted_before;
+    longint flagged_before;
 
     outstanding_before = tag_fifo.size();
+    flagged_before = flagged_records;
     offered = edge_valid ? 1 : 0;
     accepted_before = edges_accepted;
     done_before = edges_done;
@@ -432,6 +494,11 @@
     reg_access(1'b0, address, '0, value, acked);
     outstanding_after = tag_fifo.size();
     done_after = edges_done;
+
+    // A flagged record taken during the read may be seen or not
+    error_open = error_unknown;
+    if (flagged_records != flagged_before)
+      error_open[2] = 1'b1;
     if (!acked) begin
       fail($sformatf("read of %h not acknowledged", address));
       return;
@@ -466,7 +533,7 @@
                          outstanding_before, outstanding_after));
       end
       REG_ERROR:
-        if (((value ^ error_before) & ~error_unknown) !== '0)
+        if (((value ^ error_before) & ~error_open) !== '0)
           fail($sformatf("ERROR read %h, expected %h", value, error_before));
       REG_EDGE_COUNT:
         if (longint'(value) < (done_before & 32'hFFFF_FFFF) || longint'(value) > (done_after & 32'hFFFF_FFFF))
@@ -490,20 +557,27 @@
   task automatic write_register(input logic [15:0] address, input logic [31:0] data);
     logic [31:0] unused;
     logic acked;
+    longint flagged_before;
+    flagged_before = flagged_records;
     reg_access(1'b1, address, data, unused, acked);
     if (!acked)
       fail($sformatf("write of %h not acknowledged", address));
     if (!mapped_address(address))
       error_expected[1] = 1'b1;
-    if (address == REG_ERROR)
+    if (address == REG_ERROR) begin
       error_expected &= ~data;
+
+      // The set of a flagged record taken during the write may land before or after the clear
+      if (data[2])
+        error_unknown[2] = flagged_records != flagged_before;
+    end
   endtask
 
   // CONFIGURATION
   task automatic load_configuration(input string name);
-    $readmemh("tests/cases/sine.hex", sine_words);
-    $readmemh($sformatf("tests/cases/links_%s.hex", name), link_words);
-    $readmemh($sformatf("tests/cases/templates_%s.hex", name), template_words);
+    $readmemh({case_folder, "/sine.hex"}, sine_words);
+    $readmemh($sformatf("%s/links_%s.hex", case_folder, name), link_words);
+    $readmemh($sformatf("%s/templates_%s.hex", case_folder, name), template_words);
     for (int i = 0; i < 256; i++)
       write_register(REG_SINE_BASE + 16'(i), sine_words[i]);
     for (int i = 0; i < 64; i++)
@@ -516,7 +590,7 @@
   task automatic update_templates(input string name);
     logic [31:0] words [4096];
     int written;
-    $readmemh($sformatf("tests/cases/templates_%s.hex", name), words);
+    $readmemh($sformatf("%s/templates_%s.hex", case_folder, name), words);
     written = 0;
     for (int i = 0; i < 4096; i++)
       if (words[i] !== template_words[i]) begin
@@ -536,13 +610,25 @@
       records[i] = '0;
     for (int i = 0; i < MAX_SLOTS; i++)
       slot_sets[i] = '0;
-    $readmemh($sformatf("tests/cases/%s_edges.hex", run), records);
-    $readmemh($sformatf("tests/cases/%s_expect.hex", run), expected_beats);
-    $readmemh($sformatf("tests/cases/%s_sets.hex", run), slot_sets);
-    $readmemh("tests/cases/probes.hex", probe_table);
+    $readmemh($sformatf("%s/%s_edges.hex", case_folder, run), records);
+    $readmemh($sformatf("%s/%s_expect.hex", case_folder, run), expected_beats);
+    $readmemh($sformatf("%s/%s_sets.hex", case_folder, run), slot_sets);
+    $readmemh({case_folder, "/probes.hex"}, probe_table);
     for (int i = 0; i < PROBES; i++)
       probe_state[i] = 0;
     probes_used = 0;
+
+    // $readmemh leaves a memory as it was when its file is missing, and every first record has a tag
+    if (records[0] === '0)
+      fail($sformatf("no edge records for %s in %s", run, case_folder));
+    for (int i = 0; i < MAX_SLOTS; i++)
+      slot_flags[i] = 4'hF;
+    if (run == "reserved") begin
+      $readmemh({case_folder, "/reserved_flags.hex"}, slot_flags);
+      for (int i = 0; i <= FLAGGED_RECORD; i++)
+        if (slot_flags[i] > 4'd1)
+          fail($sformatf("no ERROR[2] flag for slot %0d in %s", i, case_folder));
+    end
   endtask
 
   // EDGES
@@ -934,7 +1020,7 @@
     // templates on the grid. Tours are compared only within a partition, because the partitions
     // take the transforms of a pose in turn and start it a few cycles apart.
     load_cases("mirror");
-    $readmemh("tests/cases/links_mirror.hex", edge_links);
+    $readmemh({case_folder, "/links_mirror.hex"}, edge_links);
     update_templates("mirror");
     for (int p = 0; p < 4; p++)
       mirror_group(4 * p, 4);
@@ -1209,6 +1295,238 @@
     read_expect(REG_EDGE_COUNT, 32'h1);
   endtask
 
+  // RUN: RESERVED BITS
+  function automatic logic [31:0] flag_value(input int slot);
+    return {29'b0, slot_flags[slot][0], 2'b00};
+  endfunction
+
+  task automatic run_reserved();
+    logic [31:0] value;
+    logic [255:0] plain;
+    load_configuration("storm");
+    read_expect(REG_ERROR, 32'h0);
+
+    // Each record with no register traffic from 50 cycles before it is taken until 50 after its
+    // last beat, then the same record with the reserved bits zero, which must give the same result
+    for (int i = 0; i < RESERVED_SLOTS; i++) begin
+      write_register(REG_ERROR, 32'h7);
+      read_expect(REG_ERROR, 32'h0);
+      wait_cycles(50);
+      send(i);
+      wait_idle();
+      wait_cycles(50);
+      read_expect(REG_ERROR, flag_value(i));
+      write_register(REG_ERROR, 32'h4);
+      read_expect(REG_ERROR, 32'h0);
+      plain = records[i];
+      plain[255:245] = '0;
+      send_fifo.push_back(plain);
+      wait_idle();
+      read_expect(REG_ERROR, 32'h0);
+    end
+
+    // Sticky through clean records and through clears of the other bits
+    send(11);
+    send(12, 2);
+    wait_idle();
+    read_expect(REG_ERROR, 32'h4);
+    write_register(REG_ERROR, 32'h3);
+    read_expect(REG_ERROR, 32'h4);
+    read_check(16'h0005, value);
+    read_expect(REG_ERROR, 32'h6);
+    write_register(REG_ERROR, 32'h2);
+    read_expect(REG_ERROR, 32'h4);
+    write_register(REG_ERROR, 32'h4);
+    read_expect(REG_ERROR, 32'h0);
+
+    // One flagged record among clean ones back to back, with reads throughout
+    send(12);
+    send(6);
+    send(12);
+    wait_outstanding();
+    while (tag_fifo.size() > 0 || send_fifo.size() > 0)
+      read_check(REG_ERROR, value);
+    wait_idle();
+    read_expect(REG_ERROR, 32'h4);
+    write_register(REG_ERROR, 32'h4);
+    read_expect(REG_ERROR, 32'h0);
+  endtask
+
+  // RUN: CLEAR AND READ SWEEPS
+  // An access performed at edge M returns ERROR[2] as it stood before M, and a record taken at
+  // edge N sets the bit at N+1. Against one request, the first offset whose write returns the bit
+  // clear therefore puts the record at N = M-1, where the set must win over the clear, and the
+  // offset before it at N = M-2, where the write clears the bit set one edge earlier.
+  task automatic raw_access(input logic write, input logic [31:0] data, output logic [31:0] value,
+                            input int offset = -1);
+    logic acked;
+    reg_access(write, REG_ERROR, data, value, acked, offset < 0 ? -1 : SWEEP_RECORD, offset);
+    if (!acked)
+      fail("ERROR access not acknowledged");
+    if (offset < 0)
+      return;
+    if (pinned_taken != pinned_edge)
+      fail($sformatf("sweep record taken at clk edge %0d, pinned to %0d", pinned_taken, pinned_edge));
+    pinned_record = -1;
+  endtask
+
+  task automatic clear_flag();
+    logic [31:0] value;
+    raw_access(1'b1, 32'h4, value);
+    raw_access(1'b0, '0, value);
+    if (value !== 32'h0)
+      fail($sformatf("ERROR read %h after a clear", value));
+  endtask
+
+  function automatic string bits_text(input logic pattern [SWEEP_OFFSETS]);
+    string text = "";
+    foreach (pattern[k])
+      text = {text, pattern[k] ? "1" : "0"};
+    return text;
+  endfunction
+
+  task automatic run_flagsweep();
+    logic [31:0] value;
+    logic written [SWEEP_OFFSETS];
+    logic after_write [SWEEP_OFFSETS];
+    logic seen [SWEEP_OFFSETS];
+    logic after_read [SWEEP_OFFSETS];
+    int first;
+    int wrong;
+    load_configuration("storm");
+    read_expect(REG_ERROR, 32'h0);
+
+    // The sets land inside the accesses, so bit 2 is judged here alone until the last clear
+    error_unknown[2] = 1'b1;
+    for (int k = 0; k < SWEEP_OFFSETS; k++) begin
+      clear_flag();
+      raw_access(1'b1, 32'h4, value, k);
+      written[k] = value[2];
+      raw_access(1'b0, '0, value);
+      after_write[k] = value[2];
+      wait_idle();
+    end
+    for (int k = 0; k < SWEEP_OFFSETS; k++) begin
+      clear_flag();
+      raw_access(1'b0, '0, value, k);
+      seen[k] = value[2];
+      raw_access(1'b0, '0, value);
+      after_read[k] = value[2];
+      wait_idle();
+    end
+    $display("sweep, record at S + 0 to %0d: write returned %s, then read %s; read returned %s, then read %s",
+             SWEEP_OFFSETS - 1, bits_text(written), bits_text(after_write), bits_text(seen), bits_text(after_read));
+
+    first = -1;
+    for (int k = SWEEP_OFFSETS - 1; k >= 0; k--)
+      if (!written[k])
+        first = k;
+    wrong = 0;
+    for (int k = 0; k < SWEEP_OFFSETS; k++)
+      if (written[k] !== (k < first) || after_write[k] !== (k >= first) || seen[k] !== (k < first) ||
+          after_read[k] !== 1'b1)
+        wrong++;
+    if (first < 1 || first > SWEEP_OFFSETS - 2)
+      fail($sformatf("the write that meets the set is at offset %0d, outside the sweep", first));
+    else if (wrong > 0)
+      fail($sformatf("%0d sweep points differ from a set at N+1 that wins over a clear at N+1", wrong));
+    else
+      $display("set lands at offset %0d: a clear there leaves the bit set, a clear one edge later clears it", first);
+
+    write_register(REG_ERROR, 32'h4);
+    read_expect(REG_ERROR, 32'h0);
+  endtask
+
+  // RUN: RESETS WITH A FLAGGED RECORD
+  task automatic run_flagreset();
+    logic [31:0] value;
+    logic acked;
+    longint flagged_before;
+    load_configuration("storm");
+    host_hold = 6;
+
+    // Core reset while the flagged record waits behind traffic, and an access at once after it
+    send(TRAFFIC_RECORD, 2);
+    send(FLAGGED_RECORD);
+    wait (flagged_records > 0);
+    wait_cycles(20);
+    read_expect(REG_ERROR, 32'h4);
+    wait_beat(300);
+    core_reset();
+    send_fifo.delete();
+    read_expect(REG_ERROR, 32'h0);
+    wait_ready();
+    send(FLAGGED_RECORD);
+    wait_idle();
+    read_expect(REG_ERROR, 32'h4);
+
+    // A flagged record offered for one cycle alone at one edge from R-2 to R+2, rst_n falling
+    // 0.3 ns before edge R-2. The first access after release is in turn a clear or a read, and
+    // during each clear the record is offered again 20 cycles after release, with edge_ready
+    // still low. No record is offered when the reset ends, so each finds the bit clear.
+    for (int k = 0; k < 5; k++) begin
+      @(negedge clk);
+      pinned_record = FLAGGED_RECORD;
+      pinned_edge = clk_edges + 2 + k;
+      pinned_taken = -1;
+      #(clk_period_ns * 1.5 - 0.3);
+      core_reset();
+      pinned_record = -1;
+      if (k % 2) begin
+        read_expect(REG_ERROR, 32'h0);
+      end else begin
+        fork
+          begin
+            reg_access(1'b1, REG_ERROR, 32'h4, value, acked);
+            if (!acked || value !== 32'h0)
+              fail($sformatf("first clear after the reset returned %h", value));
+          end
+          begin
+            wait_cycles(20);
+            pinned_record = FLAGGED_RECORD;
+            pinned_edge = clk_edges + 2;
+            pinned_taken = -1;
+            wait_cycles(3);
+            if (pinned_taken >= 0)
+              fail("record taken during the grid clear");
+            pinned_record = -1;
+          end
+        join
+      end
+      wait_ready();
+      wait_idle();
+      send(FLAGGED_RECORD);
+      wait_idle();
+      read_expect(REG_ERROR, 32'h4);
+    end
+
+    // A read raised during the reset is answered after it
+    fork
+      core_reset();
+      begin
+        #(RESET_NS / 2.0);
+        read_expect(REG_ERROR, 32'h0);
+      end
+    join
+    wait_ready();
+
+    // reg_rst_n leaves the bit as it is, also in the cycles where the set lands
+    send(FLAGGED_RECORD);
+    wait_idle();
+    register_reset();
+    read_expect(REG_ERROR, 32'h4);
+    write_register(REG_ERROR, 32'h4);
+    read_expect(REG_ERROR, 32'h0);
+    flagged_before = flagged_records;
+    send(FLAGGED_RECORD);
+    wait (flagged_records != flagged_before);
+    register_reset();
+    read_expect(REG_ERROR, 32'h4);
+    wait_idle();
+    write_register(REG_ERROR, 32'h4);
+    read_expect(REG_ERROR, 32'h0);
+  endtask
+
   // MAIN
   initial begin
     int seed;
@@ -1247,6 +1565,13 @@
     error_unknown = '0;
     handshake_cycles = 80;
     host_hold = 0;
+    clk_edges = 0;
+    last_clk_ns = 0.0;
+    clk_measured_ns = 0.0;
+    flagged_records = 0;
+    pinned_record = -1;
+    pinned_edge = -1;
+    pinned_taken = -1;
 
     rst_n = 1'b0;
     reg_rst_n = 1'b0;
@@ -1266,7 +1591,12 @@
     seed = 1;
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
-    load_cases(test_name);
+    case_folder = "tests/cases";
+    void'($value$plusargs("cases=%s", case_folder));
+    if (test_name == "reserved" || test_name == "flagsweep" || test_name == "flagreset")
+      load_cases("reserved");
+    else
+      load_cases(test_name);
 
     // Both resets at their minimum length from whatever state the design starts in
     #(RESET_NS);
@@ -1282,6 +1612,9 @@
       "edgereset":  run_edgereset();
       "regreset":   run_regreset();
       "resets":     run_resets();
+      "reserved":   run_reserved();
+      "flagsweep":  run_flagsweep();
+      "flagreset":  run_flagreset();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
 
