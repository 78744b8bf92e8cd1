`timescale 1ns/1ps

module voxelizer_tb;

  import voxelizer_pkg::*;

  localparam int MAX_SLOTS = 64;
  localparam int BEATS = 1024;
  localparam int MAX_RECORDS = 64;
  localparam int PROBES = 256;
  localparam logic [15:0] PROBE_ADDRESS = 16'h1F00;   // TEMPLATE[3][768], probe region of body 7
  localparam real REG_PERIOD_NS = 5.0;
  localparam real RESET_NS = 40.0;
  localparam real WATCHDOG_NS = 3.0e6;
  localparam int RESERVED_SLOTS = 13;   // each reserved bit alone, all of them, none
  localparam int SWEEP_RECORD = 13;
  localparam int TRAFFIC_RECORD = 14;
  localparam int FLAGGED_RECORD = 15;
  localparam int SWEEP_OFFSETS = 9;
  localparam int BUSY_RECORD = 0;
  localparam int CHECK_RECORD = 1;
  localparam real OVERLAP_NS = 25.0;    // the clk domain sees reg_rst_n within this, both ways

  // CLOCKS
  real clk_period_ns;
  logic clk;
  logic reg_clk;

  initial begin
    clk_period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk = 1'b0;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // DESIGN
  logic         rst_n;
  logic         reg_rst_n;
  logic         edge_valid;
  logic         edge_ready;
  logic [255:0] edge_data;
  logic         result_valid;
  logic         result_ready;
  logic [255:0] result_data;
  logic         result_last;
  logic [15:0]  result_tag;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  voxelizer dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .edge_valid   (edge_valid),
    .edge_ready   (edge_ready),
    .edge_data    (edge_data),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .result_last  (result_last),
    .result_tag   (result_tag),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CASES
  string test_name;
  logic [255:0] expected_beats [MAX_SLOTS * BEATS];
  logic [255:0] dont_care [BEATS];
  logic [255:0] records [MAX_RECORDS];
  logic [31:0]  slot_sets [MAX_SLOTS];
  logic [31:0]  sine_words [256];
  logic [31:0]  link_words [64];
  logic [31:0]  template_words [4096];
  logic [31:0]  edge_links [MAX_RECORDS * 64];   // LINK words of each mirror edge
  logic [63:0]  probe_table [PROBES];
  int           probe_state [PROBES];   // 0 unused, 1 must be set, 2 either
  int           probes_used;
  string        case_folder;
  logic [3:0]   slot_flags [MAX_SLOTS];   // ERROR[2] after the record of each slot
  logic [31:0]  rejected_point [1];       // TEMPLATE[0][0] written while busy

  // BENCH STATE
  int     errors;
  logic   finished;
  logic   dump_beats;
  longint cycle;
  int     core_low_edges;
  int     reg_low_edges;
  logic   core_judged;
  logic   reg_judged;
  longint core_release_cycle;
  logic   ready_seen;

  logic [255:0] send_fifo [$];
  logic [15:0]  tag_fifo [$];
  int     edge_gap_percent;
  logic   next_edge_valid;
  logic [255:0] next_edge_data;
  longint edges_accepted;
  int     discarded_records [3];
  longint edges_done;
  longint first_accept_cycle;
  longint last_beat_cycle;
  longint first_beat_cycle;
  longint drain_cycles;
  longint sets_done;

  int     beat_index;
  int     ready_percent;
  int     stall_beat;
  int     stall_remaining;
  logic   stall_counting;
  logic   next_result_ready;
  logic   offered_last;
  logic [255:0] offered_data;
  logic [15:0]  offered_tag;
  logic   offered_result_last;

  logic   ack_last;
  logic [31:0] rdata_last;
  int     req_high_edges;

  logic [31:0] error_expected;
  logic [31:0] error_unknown;
  int     handshake_cycles;
  int     host_hold;                    // reg_clk cycles the host keeps reg_req up after reg_ack

  longint clk_edges;
  real    last_clk_ns;
  real    clk_measured_ns;
  longint flagged_records;              // records taken with a reserved bit set
  int     pinned_record;                // record offered at pinned_edge alone, -1 for none
  longint pinned_edge;
  longint pinned_taken;

  // REPORTING
  task automatic fail(input string message);
    if (finished)
      return;
    errors++;
    $display("ERROR run=%s cycle=%0d time=%0t: %s", test_name, cycle, $time, message);
    if (errors >= 20)
      finish_run();
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    finish_run();
  end

  // CYCLE COUNT
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // The host reads these between clk edges, so they are counted at once and not through cycle
  always @(posedge clk) begin
    clk_measured_ns = $realtime - last_clk_ns;
    last_clk_ns = $realtime;
    clk_edges++;
  end

  // CORE SIDE PORTS
  // Edges are counted from the port's fall, edge 1 being the first rising edge after it. A reset
  // takes hold at edge R, the third, where the output flops are cleared, so outputs are judged from
  // R+1 on and a record taken at R is discarded like those before it. In test mode the port is the
  // reset itself and R is edge 1.
  function automatic int reset_judged_edge();
    return test_mode ? 2 : 4;
  endfunction

  always @(posedge clk) begin : core_ports
    if (!rst_n)
      core_low_edges = core_low_edges + 1;
    else
      core_low_edges = 0;

    // Nothing is judged before the first reset has acted
    if (core_low_edges >= 4)
      core_judged = 1'b1;
    if (!core_judged) begin
      drive_result_ready();
      disable core_ports;
    end

    if (core_low_edges >= reset_judged_edge() && (edge_ready !== 1'b0 || result_valid !== 1'b0))
      fail($sformatf("edge_ready=%b result_valid=%b while the core is in reset", edge_ready, result_valid));

    if (rst_n && !ready_seen && edge_ready === 1'b1) begin
      ready_seen = 1'b1;
      if (cycle - core_release_cycle < 256)
        fail($sformatf("edge_ready rose %0d cycles after release, before a grid clear could finish",
                       cycle - core_release_cycle));
    end

    // Edge stream
    if (edge_valid && edge_ready === 1'b1) begin
      if (core_low_edges >= reset_judged_edge())
        fail("edge record accepted after the core reset took hold");
      if (core_low_edges > 0 && core_low_edges < 4)
        discarded_records[core_low_edges - 1]++;
      if (first_accept_cycle < 0)
        first_accept_cycle = cycle;
      tag_fifo.push_back(edge_data[244:229]);
      if (send_fifo.size() > 0)
        void'(send_fifo.pop_front());
      edges_accepted++;
      if (edge_data[255:245] !== '0) begin
        error_expected[2] = 1'b1;
        flagged_records++;
      end
      if (pinned_record >= 0 && pinned_taken < 0 && edge_data === records[pinned_record])
        pinned_taken = cycle + 1;
    end
    if (!(edge_valid && edge_ready !== 1'b1)) begin
      next_edge_valid = send_fifo.size() > 0 && $urandom_range(99) >= edge_gap_percent;
      if (next_edge_valid)
        next_edge_data = send_fifo[0];
    end

    // Result stream
    if (offered_last && core_low_edges == 0 && rst_n) begin
      if (result_valid !== 1'b1)
        fail("result_valid fell before the beat was taken");
      else if (result_data !== offered_data || result_tag !== offered_tag || result_last !== offered_result_last)
        fail("result beat changed while waiting for result_ready");
    end
    offered_last = result_valid === 1'b1 && !result_ready;
    offered_data = result_data;
    offered_tag = result_tag;
    offered_result_last = result_last;

    if (result_valid === 1'b1 && result_ready) begin
      if (core_low_edges >= reset_judged_edge())
        fail("result beat taken after the core reset took hold");
      check_beat();
    end

    // Everything accepted up to here is discarded by the reset, which keeps ERROR[0]
    if (core_low_edges == 3) begin
      tag_fifo.delete();
      beat_index = 0;
      edges_done = 0;
      error_expected &= 32'h1;
      error_unknown &= 32'h1;
    end

    drive_result_ready();
  end

  always @(negedge clk) begin
    if (pinned_record >= 0 && cycle + 1 == pinned_edge) begin
      edge_valid <= 1'b1;
      edge_data <= records[pinned_record];
    end else begin
      edge_valid <= next_edge_valid;
      edge_data <= next_edge_data;
    end
    result_ready <= next_result_ready;
  end

  task automatic check_beat();
    int slot;
    logic [255:0] expected;
    logic [255:0] difference;
    if (tag_fifo.size() == 0) begin
      fail("result beat with no edge outstanding");
      return;
    end
    slot = int'(tag_fifo[0][7:0]);
    expected = expected_beats[slot * BEATS + beat_index];
    difference = (result_data ^ expected) & ~((slot == 0) ? dont_care[beat_index] : '0);
    if (result_tag !== tag_fifo[0])
      fail($sformatf("beat %0d: result_tag %h, expected %h", beat_index, result_tag, tag_fifo[0]));
    if (result_last !== (beat_index == BEATS - 1))
      fail($sformatf("beat %0d: result_last %b", beat_index, result_last));
    if (difference !== '0) begin
      for (int p = 0; p < 4; p++)
        if (difference[64*p +: 64] !== '0)
          fail($sformatf("slot %0d beat %0d partition %0d: row %h, expected %h", slot, beat_index, p,
                         result_data[64*p +: 64], expected[64*p +: 64]));
    end
    if (dump_beats)
      $display("BEAT %0d %0d %h", slot, beat_index, result_data);
    if (beat_index == 0)
      first_beat_cycle = cycle;
    if (beat_index == BEATS - 1) begin
      void'(tag_fifo.pop_front());
      beat_index = 0;
      edges_done++;
      last_beat_cycle = cycle;
      drain_cycles += cycle - first_beat_cycle + 1;
      sets_done += slot_sets[slot];
    end else begin
      beat_index++;
    end
  endtask

  task automatic drive_result_ready();
    if (stall_remaining > 0) begin
      if (result_valid === 1'b1)
        stall_counting = 1'b1;
      if (stall_counting)
        stall_remaining--;
      next_result_ready = 1'b0;
    end else if (stall_beat >= 0 && beat_index == stall_beat) begin
      stall_beat = -1;
      stall_remaining = 1000;
      stall_counting = 1'b0;
      next_result_ready = 1'b0;
    end else begin
      next_result_ready = $urandom_range(99) < ready_percent;
    end
  endtask

  // REGISTER PORT MONITOR
  always @(posedge reg_clk) begin : register_monitor
    if (!reg_rst_n)
      reg_low_edges = reg_low_edges + 1;
    else
      reg_low_edges = 0;

    if (reg_low_edges >= 4)
      reg_judged = 1'b1;

    if (reg_req)
      req_high_edges++;
    else
      req_high_edges = 0;

    if (reg_low_edges >= reset_judged_edge()) begin
      if (reg_ack !== 1'b0 || reg_rdata !== '0)
        fail($sformatf("reg_ack=%b reg_rdata=%h while the register port is in reset", reg_ack, reg_rdata));
    end else if (reg_low_edges == 0 && reg_judged) begin
      if (reg_ack === 1'b1 && !ack_last) begin
        if (!reg_req)
          fail("reg_ack rose with no request");
        else if (req_high_edges < 3)
          fail($sformatf("reg_ack rose %0d reg_clk edges after the request", req_high_edges));
      end
      if (ack_last && reg_ack === 1'b1 && reg_rdata !== rdata_last)
        fail("reg_rdata changed while reg_ack was high");
      if (ack_last && reg_ack !== 1'b1 && reg_req)
        fail("reg_ack fell while the request was still high");
    end
    ack_last = reg_ack === 1'b1;
    rdata_last = reg_rdata;
  end

  // REGISTER HOST
  // The host shares reg_rst_n, so it drops the request at once and gives up the transfer.
  task automatic reg_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic acked,
                            input int record = -1, input int offset = 0);
    int waited;
    acked = 1'b0;
    read_data = '0;
    waited = 0;
    while (reg_ack !== 1'b0 || !reg_rst_n) begin
      @(posedge reg_clk);
      if (++waited > 4000) begin
        fail("reg_ack stayed high before a request");
        return;
      end
    end

    request_edge(record, offset);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;

    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n)
        break;
      if (reg_ack === 1'b1) begin
        acked = 1'b1;
        read_data = reg_rdata;
        for (int i = 0; i < host_hold && reg_rst_n; i++)
          @(posedge reg_clk);
        break;
      end
      if (++waited > 4000) begin
        fail($sformatf("no acknowledge for address %h", address));
        break;
      end
    end

    @(negedge reg_clk);
    reg_req = 1'b0;
    if (!acked)
      return;

    waited = 0;
    while (reg_ack === 1'b1 && reg_rst_n) begin
      @(posedge reg_clk);
      if (++waited > 4000) begin
        fail("reg_ack did not fall");
        return;
      end
    end
  endtask

  // With a record given, the request is raised at a falling reg_clk edge whose next rising edge,
  // where the port samples it, lies at least 0.2 ns from every clk edge. The core then performs it
  // a fixed number of clk edges after that rising edge. The record is offered alone at edge
  // S + offset, S being the last clk edge before the rising one.
  task automatic request_edge(input int record, input int offset);
    real ahead;
    longint edges_before;
    forever begin
      @(negedge reg_clk);
      if (record < 0)
        return;
      ahead = $realtime + REG_PERIOD_NS / 2.0 - last_clk_ns;
      edges_before = longint'($floor(ahead / clk_measured_ns));
      ahead -= real'(edges_before) * clk_measured_ns;
      if (ahead > 0.2 && ahead < clk_measured_ns - 0.2) begin
        pinned_edge = clk_edges + edges_before + offset;
        pinned_taken = -1;
        pinned_record = record;
        if (pinned_edge < clk_edges + 2)
          fail($sformatf("record pinned to clk edge %0d, which is too close", pinned_edge));
        return;
      end
    end
  endtask

  function automatic logic configuration_address(input logic [15:0] address);
    return (address >= REG_SINE_BASE && address < REG_SINE_BASE + 256) ||
           (address >= REG_LINK_BASE && address < REG_LINK_BASE + 64) ||
           (address >= REG_TEMPLATE_BASE && address < REG_TEMPLATE_BASE + 4096);
  endfunction

  function automatic logic mapped_address(input logic [15:0] address);
    return address <= REG_PARAMETERS || configuration_address(address);
  endfunction

  // Reads are judged against the state seen at the request and at the acknowledge.
  task automatic read_check(input logic [15:0] address, output logic [31:0] value);
    logic acked;
    int outstanding_before;
    int outstanding_after;
    longint done_before;
    longint done_after;
    logic ready_before;
    logic [31:0] error_before;
    logic [31:0] error_open;
    int queued;
    int offered;
    longint accepted_before;
    longint flagged_before;

    outstanding_before = tag_fifo.size();
    flagged_before = flagged_records;
    offered = edge_valid ? 1 : 0;
    accepted_before = edges_accepted;
    done_before = edges_done;
    ready_before = ready_seen;
    error_before = error_expected;
    reg_access(1'b0, address, '0, value, acked);
    outstanding_after = tag_fifo.size();
    done_after = edges_done;

    // A flagged record taken during the read may be seen or not
    error_open = error_unknown;
    if (flagged_records != flagged_before)
      error_open[2] = 1'b1;
    if (!acked) begin
      fail($sformatf("read of %h not acknowledged", address));
      return;
    end

    if (!mapped_address(address)) begin
      error_expected[1] = 1'b1;
      if (value !== '0)
        fail($sformatf("unmapped address %h read %h", address, value));
      return;
    end

    case (address)
      REG_ID:
        if (value !== BLOCK_ID)
          fail($sformatf("ID read %h", value));
      REG_STATUS: begin
        queued = int'(value[24:16]);
        if (value[15:2] !== '0 || value[31:25] !== '0)
          fail($sformatf("STATUS reserved bits set: %h", value));
        if (outstanding_before > 0 && outstanding_after > 0 && done_before == done_after && value[0] !== 1'b1)
          fail($sformatf("STATUS busy low with %0d edges outstanding", outstanding_after));
        if (outstanding_before == 0 && outstanding_after == 0 && accepted_before == edges_accepted &&
            value[0] !== 1'b0)
          fail("STATUS busy high with no edge outstanding");
        if (ready_before && value[1] !== 1'b1)
          fail("STATUS ready low after the grid clear");
        if (queued > (outstanding_before > outstanding_after ? outstanding_before : outstanding_after) + offered ||
            queued < (outstanding_before < outstanding_after ? outstanding_before : outstanding_after) - 12 ||
            queued > 256)
          fail($sformatf("STATUS queued %0d with %0d to %0d edges outstanding", queued,
                         outstanding_before, outstanding_after));
      end
      REG_ERROR:
        if (((value ^ error_before) & ~error_open) !== '0)
          fail($sformatf("ERROR read %h, expected %h", value, error_before));
      REG_EDGE_COUNT:
        if (longint'(value) < (done_before & 32'hFFFF_FFFF) || longint'(value) > (done_after & 32'hFFFF_FFFF))
          fail($sformatf("EDGE_COUNT read %0d, expected %0d to %0d", value, done_before, done_after));
      REG_PARAMETERS:
        if (value !== 32'(BANK_QUEUE_DEPTH))
          fail($sformatf("PARAMETERS read %h", value));
      default:
        if (value !== '0)
          fail($sformatf("write-only address %h read %h", address, value));
    endcase
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_check(address, value);
    if (value !== expected)
      fail($sformatf("read of %h gave %h, expected %h", address, value, expected));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic acked;
    longint flagged_before;
    flagged_before = flagged_records;
    reg_access(1'b1, address, data, unused, acked);
    if (!acked)
      fail($sformatf("write of %h not acknowledged", address));
    if (!mapped_address(address))
      error_expected[1] = 1'b1;
    if (address == REG_ERROR) begin
      error_expected &= ~data;

      // The set of a flagged record taken during the write may land before or after the clear
      if (data[2])
        error_unknown[2] = flagged_records != flagged_before;
    end
  endtask

  // CONFIGURATION
  task automatic load_configuration(input string name);
    $readmemh({case_folder, "/sine.hex"}, sine_words);
    $readmemh($sformatf("%s/links_%s.hex", case_folder, name), link_words);
    $readmemh($sformatf("%s/templates_%s.hex", case_folder, name), template_words);
    for (int i = 0; i < 256; i++)
      write_register(REG_SINE_BASE + 16'(i), sine_words[i]);
    for (int i = 0; i < 64; i++)
      write_register(REG_LINK_BASE + 16'(i), link_words[i]);
    for (int i = 0; i < 4096; i++)
      write_register(REG_TEMPLATE_BASE + 16'(i), template_words[i]);
  endtask

  // Only the words that differ from the loaded configuration are written
  task automatic update_templates(input string name);
    logic [31:0] words [4096];
    int written;
    $readmemh($sformatf("%s/templates_%s.hex", case_folder, name), words);
    written = 0;
    for (int i = 0; i < 4096; i++)
      if (words[i] !== template_words[i]) begin
        write_register(REG_TEMPLATE_BASE + 16'(i), words[i]);
        template_words[i] = words[i];
        written++;
      end
    $display("templates %s: %0d words written", name, written);
  endtask

  task automatic load_cases(input string run);
    for (int i = 0; i < MAX_SLOTS * BEATS; i++)
      expected_beats[i] = '0;
    for (int i = 0; i < BEATS; i++)
      dont_care[i] = '0;
    for (int i = 0; i < MAX_RECORDS; i++)
      records[i] = '0;
    for (int i = 0; i < MAX_SLOTS; i++)
      slot_sets[i] = '0;
    $readmemh($sformatf("%s/%s_edges.hex", case_folder, run), records);
    $readmemh($sformatf("%s/%s_expect.hex", case_folder, run), expected_beats);
    $readmemh($sformatf("%s/%s_sets.hex", case_folder, run), slot_sets);
    $readmemh({case_folder, "/probes.hex"}, probe_table);
    for (int i = 0; i < PROBES; i++)
      probe_state[i] = 0;
    probes_used = 0;

    // $readmemh leaves a memory as it was when its file is missing, and every first record has a tag
    if (records[0] === '0)
      fail($sformatf("no edge records for %s in %s", run, case_folder));
    for (int i = 0; i < MAX_SLOTS; i++)
      slot_flags[i] = 4'hF;
    rejected_point[0] = '0;
    if (run == "rejected") begin
      $readmemh({case_folder, "/rejected_point.hex"}, rejected_point);
      if (rejected_point[0] === '0)
        fail($sformatf("no rejected point in %s", case_folder));
    end
    if (run == "reserved") begin
      $readmemh({case_folder, "/reserved_flags.hex"}, slot_flags);
      for (int i = 0; i <= FLAGGED_RECORD; i++)
        if (slot_flags[i] > 4'd1)
          fail($sformatf("no ERROR[2] flag for slot %0d in %s", i, case_folder));
    end
  endtask

  // EDGES
  task automatic send(input int index, input int copies = 1);
    for (int i = 0; i < copies; i++)
      send_fifo.push_back(records[index]);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(input longint limit = 400000);
    longint start;
    start = cycle;
    while (send_fifo.size() > 0 || tag_fifo.size() > 0 || edge_valid) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("edges not finished after %0d cycles: %0d to send, %0d outstanding, beat %0d",
                       limit, send_fifo.size(), tag_fifo.size(), beat_index));
        finish_run();
      end
    end
  endtask

  task automatic wait_outstanding();
    while (tag_fifo.size() == 0)
      @(posedge clk);
  endtask

  task automatic wait_beat(input int beat);
    while (beat_index <= beat)
      @(posedge clk);
  endtask

  task automatic wait_ready();
    longint start;
    start = cycle;
    while (!ready_seen || !rst_n) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail("edge_ready did not rise after reset");
        finish_run();
      end
    end
  endtask

  // RESETS
  task automatic core_reset(input real length_ns = RESET_NS);
    rst_n = 1'b0;
    ready_seen = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    core_release_cycle = cycle;
  endtask

  task automatic register_reset(input real length_ns = RESET_NS);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    #(length_ns);
    reg_rst_n = 1'b1;
  endtask

  task automatic both_resets(input real length_ns = RESET_NS);
    fork
      core_reset(length_ns);
      register_reset(length_ns);
    join
  endtask

  // Only both resets held low together for OVERLAP_NS clear ERROR[0]. A shorter overlap, or a
  // core reset that begins less than OVERLAP_NS after reg_rst_n rises, has an open outcome. No run
  // does either, so neither is modelled.
  always begin : overlap
    real start;
    wait (rst_n === 1'b0 && reg_rst_n === 1'b0);
    start = $realtime;
    wait (rst_n !== 1'b0 || reg_rst_n !== 1'b0);
    if ($realtime - start > OVERLAP_NS - 0.001) begin   // 1 ps for rounding
      error_expected[0] = 1'b0;
      error_unknown[0] = 1'b0;
    end
  end

  // Put the port fall 0.3 ns ahead of a clk edge, k edges after the request rose.
  task automatic after_request(input int k);
    wait (reg_req === 1'b1);
    repeat (k) @(posedge clk);
    #(clk_period_ns - 0.3);
  endtask

  // PROBES
  task automatic probe_write(output logic acked, output int index);
    logic [31:0] unused;
    index = probes_used++;
    reg_access(1'b1, PROBE_ADDRESS + 16'(index), probe_table[index][63:32], unused, acked);
  endtask

  task automatic check_probes();
    int beat;
    int bit_index;
    for (int i = 0; i < probes_used; i++) begin
      beat = int'(probe_table[i][31:16]);
      bit_index = int'(probe_table[i][15:0]);
      if (probe_state[i] == 1)
        expected_beats[beat][bit_index] = 1'b1;
      else if (probe_state[i] == 2)
        dont_care[beat][bit_index] = 1'b1;
    end
    send(0);
    wait_idle();
  endtask

  // Measure one read in clk cycles from request rise to acknowledge fall
  task automatic measure_handshake();
    longint start;
    logic [31:0] value;
    fork
      read_check(REG_ID, value);
      begin
        wait (reg_req === 1'b1);
        start = cycle;
        wait (reg_req === 1'b0);
        wait (reg_ack !== 1'b1);
        handshake_cycles = int'(cycle - start) + 2;
      end
    join
    $display("register handshake takes %0d clk cycles", handshake_cycles);
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    longint cycles;
    real figure;
    load_configuration("arm");
    wait_idle();
    read_expect(REG_ERROR, 32'h0);

    first_accept_cycle = -1;
    drain_cycles = 0;
    sets_done = 0;
    for (int i = 0; i < 6; i++)
      send(i);
    wait_idle();
    cycles = last_beat_cycle - first_accept_cycle + 1;
    figure = real'(sets_done) / real'(cycles);
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE flow_sets_per_cycle %0.4f", real'(sets_done) / real'(cycles - drain_cycles));
    $display("workload: %0d sets in %0d cycles, %0d of them draining", sets_done, cycles, drain_cycles);

    wait_cycles(100);
    first_accept_cycle = -1;
    drain_cycles = 0;
    sets_done = 0;
    for (int i = 6; i < 12; i++)
      send(i);
    wait_idle();
    $display("FIGURE sets_per_cycle_8pose %0.4f",
             real'(sets_done) / real'(last_beat_cycle - first_accept_cycle + 1));
    read_expect(REG_EDGE_COUNT, 32'd12);
    $display("FIGURE sets_per_cycle %0.4f", figure);
  endtask

  // RUN: CONFIG
  task automatic check_register_map();
    logic [31:0] value;
    logic [15:0] write_only [6] = '{16'h0100, 16'h01FF, 16'h0200, 16'h023F, 16'h1000, 16'h1FFF};
    logic [15:0] unmapped [6] = '{16'h0005, 16'h00FF, 16'h0240, 16'h0FFF, 16'h2000, 16'hFFFF};
    read_check(REG_ID, value);
    read_check(REG_PARAMETERS, value);
    read_expect(REG_STATUS, 32'h0000_0002);
    read_expect(REG_ERROR, 32'h0);
    read_expect(REG_EDGE_COUNT, 32'h0);
    foreach (write_only[i])
      read_expect(write_only[i], 32'h0);
    read_expect(REG_ERROR, 32'h0);

    // Unmapped reads and writes set ERROR[1], a 1 written clears it
    foreach (unmapped[i]) begin
      read_check(unmapped[i], value);
      read_expect(REG_ERROR, 32'h2);
      write_register(REG_ERROR, 32'h1);
      read_expect(REG_ERROR, 32'h2);
      write_register(REG_ERROR, 32'h2);
      read_expect(REG_ERROR, 32'h0);
    end
    write_register(16'h0300, 32'hFFFF_FFFF);
    read_expect(REG_ERROR, 32'h2);
    write_register(REG_ERROR, 32'hFFFF_FFFF);
    read_expect(REG_ERROR, 32'h0);

    // Read-only registers ignore writes
    write_register(REG_ID, 32'h0);
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    write_register(REG_EDGE_COUNT, 32'h1234);
    write_register(REG_PARAMETERS, 32'h1F);
    read_check(REG_ID, value);
    read_expect(REG_EDGE_COUNT, 32'h0);
    read_check(REG_PARAMETERS, value);
    read_expect(REG_ERROR, 32'h0);
  endtask

  task automatic run_config();
    logic [31:0] value;
    load_configuration("arm");
    check_register_map();

    send(0);
    wait_idle();
    read_expect(REG_EDGE_COUNT, 32'd1);
    send(1);
    wait_idle();
    read_expect(REG_STATUS, 32'h0000_0002);

    // Configuration writes while busy are dropped and flagged
    send(2);
    send(3);
    wait_outstanding();
    read_check(REG_STATUS, value);
    write_register(REG_TEMPLATE_BASE, 32'h4000_0000);
    write_register(REG_SINE_BASE + 16'd10, 32'h0);
    write_register(REG_LINK_BASE + 16'd9, 32'hFFFF_FFFF);
    error_expected[0] = 1'b1;
    read_expect(REG_ERROR, 32'h1);
    write_register(REG_ERROR, 32'h1);
    read_expect(REG_ERROR, 32'h0);
    while (tag_fifo.size() > 0)
      read_check(REG_STATUS, value);
    wait_idle();
    send(4);
    wait_idle();
    read_expect(REG_EDGE_COUNT, 32'd5);

    // Back-pressure on both streams
    edge_gap_percent = 50;
    ready_percent = 70;
    for (int i = 5; i < 11; i++)
      send(i);
    wait_outstanding();
    while (tag_fifo.size() > 0 || send_fifo.size() > 0) begin
      read_check(REG_STATUS, value);
      read_check(REG_EDGE_COUNT, value);
    end
    wait_idle();
    read_expect(REG_EDGE_COUNT, 32'd11);
    read_expect(REG_STATUS, 32'h0000_0002);
    read_expect(REG_ERROR, 32'h0);

    // Interpolation floor
    edge_gap_percent = 0;
    ready_percent = 100;
    send(11);
    wait_idle();
    read_expect(REG_EDGE_COUNT, 32'd12);

    // Every pose count not used above, in two batches for the progress limit
    for (int i = 12; i < 34; i++) begin
      send(i);
      if (i == 22 || i == 33)
        wait_idle();
    end
    read_expect(REG_EDGE_COUNT, 32'd34);
  endtask

  // RUN: ROW STORM
  // At full lane rate an edge needs 1,024 cycles a pose plus the drain, and a lane at half rate
  // doubles that, so the limit allows 15% a pose and 2,024 cycles of fill and drain.
  task automatic timed_edge(input int index, input int poses);
    longint start;
    longint limit;
    first_accept_cycle = -1;
    send(index);
    wait_idle();
    limit = longint'(poses) * 1178 + 2024;
    if (last_beat_cycle - first_accept_cycle + 1 > limit)
      fail($sformatf("edge %0d of %0d poses took %0d cycles, more than %0d", index, poses,
                     last_beat_cycle - first_accept_cycle + 1, limit));
    else
      $display("edge %0d of %0d poses took %0d cycles", index, poses, last_beat_cycle - first_accept_cycle + 1);
  endtask

  // Sends one edge of the named templates alone and gives its cycles from acceptance to last beat
  task automatic timed_send(input int index, output longint cycles);
    first_accept_cycle = -1;
    send(index);
    wait_idle();
    cycles = last_beat_cycle - first_accept_cycle + 1;
  endtask

  task automatic paced_edge(input int index, input string name, output longint cycles);
    update_templates(name);
    wait_cycles(100);
    timed_send(index, cycles);
    $display("edge %0d (%s) took %0d cycles", index, name, cycles);
  endtask

  task automatic check_limit(input string name, input longint cycles, input longint limit);
    if (cycles > limit)
      fail($sformatf("edge %s took %0d cycles, more than %0d", name, cycles, limit));
  endtask

  // The partitions, lanes and banks are identical, so mirrored traffic must take the same cycles
  task automatic check_mirror(input string name, input longint cycles, input string mirror,
                              input longint mirror_cycles);
    if (cycles != mirror_cycles)
      fail($sformatf("edge %s took %0d cycles and its mirror %s %0d", name, cycles, mirror, mirror_cycles));
  endtask

  // Only the LINK words that differ from the loaded ones are written
  task automatic update_links(input int index);
    for (int i = 0; i < 64; i++)
      if (edge_links[64 * index + i] !== link_words[i]) begin
        write_register(REG_LINK_BASE + 16'(i), edge_links[64 * index + i]);
        link_words[i] = edge_links[64 * index + i];
      end
  endtask

  task automatic mirror_edge(input int index, output longint cycles);
    update_links(index);
    wait_cycles(200);
    timed_send(index, cycles);
    $display("mirror edge %0d took %0d cycles", index, cycles);
  endtask

  // The edges of a group carry the same sets through other lanes or banks
  task automatic mirror_group(input int first, input int count);
    longint cycles;
    longint first_cycles;
    mirror_edge(first, first_cycles);
    for (int i = first + 1; i < first + count; i++) begin
      mirror_edge(i, cycles);
      if (cycles != first_cycles)
        fail($sformatf("mirror edge %0d took %0d cycles and mirror edge %0d %0d", i, cycles, first, first_cycles));
    end
  endtask

  task automatic run_rowstorm();
    int stall_beats [3] = '{0, 1, 1023};
    longint cycles;
    longint mirror_cycles;
    load_configuration("storm");

    send(0);
    wait_idle();
    timed_edge(2, 8);
    for (int i = 3; i < 8; i++)
      send(i);
    wait_idle();

    // Drain held at beats 0, 1 and 1023, then random stalls
    foreach (stall_beats[i]) begin
      stall_beat = stall_beats[i];
      send(1);
      wait_idle();
    end
    ready_percent = 70;
    send(1);
    send(0);
    wait_idle();
    ready_percent = 100;
    send(8);
    wait_idle();

    // Last beat held in the output skid while the next edge starts
    stall_beat = 1022;
    send(1);
    send(9);
    wait_idle();

    // Two sources into one bank, one of them on its own lane
    update_templates("lanes");
    send(10);
    wait_idle();

    // Points that set nothing at the end of the edge, behind full queues
    update_templates("tail");
    send(11);
    wait_idle();

    // Sets offered to a full queue in both write cycles of a read pair
    update_templates("queue");
    send(12);
    wait_idle();

    // PACED EDGES
    // A source issues one point a cycle, a lane carries one set a cycle and a bank retires one
    // row every two cycles, so an edge takes the larger of 1,024 cycles a pose and two cycles a
    // row of its busiest bank, plus the 2,024 cycles of fill and drain allowed above. The starve
    // and rotate edges hold that only if the round robin serves every waiting lane in turn.
    paced_edge(13, "stream", cycles);
    check_limit("stream", cycles, 8 * 1024 + 2024);
    paced_edge(14, "starve", cycles);
    check_limit("starve", cycles, 2 * 1036 + 2024);
    paced_edge(15, "rotate", cycles);
    check_limit("rotate", cycles, 2 * 3276 + 2024);
    paced_edge(16, "rotate0", mirror_cycles);
    check_mirror("rotate", cycles, "rotate0", mirror_cycles);
    paced_edge(17, "reissue", cycles);
    check_limit("reissue", cycles, 4 * 1024 + 2024);

    // MIRRORED EDGES
    // Each edge writes its own base translation, which puts one tour or one storm of the mirror
    // templates on the grid. Tours are compared only within a partition, because the partitions
    // take the transforms of a pose in turn and start it a few cycles apart.
    load_cases("mirror");
    $readmemh({case_folder, "/links_mirror.hex"}, edge_links);
    update_templates("mirror");
    for (int p = 0; p < 4; p++)
      mirror_group(4 * p, 4);
    mirror_group(16, 16);
    update_links(32);
    send(32);
    wait_idle();
    read_expect(REG_EDGE_COUNT, 32'(edges_done));
  endtask

  // RUN: EDGE RESET
  task automatic run_edgereset();
    logic [31:0] value;
    int stalled;
    logic acked;
    int index;
    load_configuration("storm");
    host_hold = 6;
    measure_handshake();

    // Reset at each cycle after edge_valid rises
    for (int k = 0; k < 24; k++) begin
      send(2, 32);
      wait (edge_valid === 1'b1);
      repeat (k) @(posedge clk);
      #(clk_period_ns - 0.3);
      core_reset();
      while (send_fifo.size() > 1)
        void'(send_fifo.pop_back());
      wait_ready();
      wait_idle();
      read_expect(REG_EDGE_COUNT, 32'(edges_done));
    end
    $display("records taken at edges R-2, R-1 and R: %0d %0d %0d",
             discarded_records[0], discarded_records[1], discarded_records[2]);

    // Full queue, then a reset in the middle of a drain
    send(2, 300);
    stalled = 0;
    for (int i = 0; i < 5000 && stalled < 50; i++) begin
      @(posedge clk);
      stalled = (edge_valid && edge_ready !== 1'b1) ? stalled + 1 : 0;
    end
    $display("edge_ready fell after %0d records", 300 - send_fifo.size());
    if (300 - send_fifo.size() < 256 || 300 - send_fifo.size() > 256 + 12)
      fail($sformatf("%0d records accepted before edge_ready fell, the queue holds 256", 300 - send_fifo.size()));
    read_check(REG_STATUS, value);
    if (value[24:16] < 9'd244 || value[0] !== 1'b1)
      fail($sformatf("STATUS %h with a full queue", value));
    wait_beat(500);
    core_reset();
    send_fifo.delete();
    wait_ready();
    read_check(REG_EDGE_COUNT, value);
    read_check(REG_STATUS, value);
    send(1);
    wait_idle();
    read_expect(REG_EDGE_COUNT, 32'(edges_done));

    // Reset at each cycle of a read and of a probe write
    for (int k = 0; k <= handshake_cycles; k++) begin
      fork
        read_expect(REG_ID, BLOCK_ID);
        begin
          after_request(k);
          core_reset();
        end
      join
      wait_ready();
      fork
        begin
          probe_write(acked, index);
          probe_state[index] = 1;
          if (!acked)
            fail("probe write lost across a core reset");
        end
        begin
          after_request(k);
          core_reset();
        end
      join
      wait_ready();
    end

    // An access in the first reg_clk cycle after the reset ends
    for (int j = 0; j < 6; j++) begin
      core_reset(RESET_NS + j * clk_period_ns);
      if (j % 2)
        read_expect(REG_ID, BLOCK_ID);
      else begin
        probe_write(acked, index);
        probe_state[index] = 1;
      end
      wait_ready();
    end
    read_expect(REG_STATUS, 32'h0000_0002);

    check_probes();
    read_expect(REG_EDGE_COUNT, 32'h1);
  endtask

  // RUN: REGISTER RESET
  task automatic run_regreset();
    logic [31:0] value;
    logic acked;
    int index;
    int old_index;
    load_configuration("storm");
    host_hold = 6;
    measure_handshake();

    // Register reset while results flow, the core carries on
    send(1, 3);
    wait_beat(100);
    fork
      reg_access(1'b0, REG_STATUS, '0, value, acked);
      begin
        after_request(20);
        register_reset();
      end
    join
    read_expect(REG_ID, BLOCK_ID);
    while (tag_fifo.size() > 0)
      read_check(REG_STATUS, value);
    wait_idle();
    read_expect(REG_EDGE_COUNT, 32'd3);

    // Reset at each cycle of a read and of a probe write, then an access at once
    for (int k = 0; k <= handshake_cycles; k++) begin
      fork
        begin
          reg_access(1'b0, REG_ID, '0, value, acked);
          if (acked && value !== BLOCK_ID)
            fail($sformatf("ID read %h before the reset", value));
        end
        begin
          after_request(k);
          register_reset();
        end
      join
      read_expect(REG_ID, BLOCK_ID);
      fork
        begin
          probe_write(acked, index);
          probe_state[index] = acked ? 1 : 2;
        end
        begin
          after_request(k);
          register_reset();
        end
      join
      if (k % 2) begin
        probe_write(acked, index);
        probe_state[index] = 1;
      end else begin
        read_expect(REG_ID, BLOCK_ID);
      end
    end

    // A write waiting for the core is cancelled and answers no later request
    fork
      core_reset(400.0);
      begin
        #(50.0);
        fork
          probe_write(acked, old_index);
          begin
            #(100.0);
            register_reset();
          end
        join
        if (acked)
          fail("write acknowledged while the core was in reset");
        read_expect(REG_ID, BLOCK_ID);
      end
    join
    wait_ready();
    probe_write(acked, index);
    probe_state[index] = 1;

    fork
      core_reset();
      begin
        wait (rst_n === 1'b1);
        fork
          probe_write(acked, old_index);
          begin
            #(60.0);
            register_reset();
          end
        join
        probe_state[old_index] = acked ? 1 : 0;
        probe_write(acked, index);
        probe_state[index] = 1;
      end
    join
    wait_ready();
    read_expect(REG_STATUS, 32'h0000_0002);

    check_probes();
    read_expect(REG_EDGE_COUNT, 32'h1);
  endtask

  // RUN: BOTH RESETS
  task automatic run_resets();
    logic [31:0] value;
    logic acked;
    int index;
    load_configuration("storm");
    host_hold = 6;
    measure_handshake();

    // Both resets in the middle of traffic and of a read
    send(1, 2);
    wait_beat(200);
    fork
      reg_access(1'b0, REG_STATUS, '0, value, acked);
      begin
        after_request(10);
        both_resets();
      end
    join
    send_fifo.delete();
    wait_ready();
    read_expect(REG_ID, BLOCK_ID);
    read_check(REG_EDGE_COUNT, value);
    send(2);
    wait_idle();
    read_expect(REG_EDGE_COUNT, 32'(edges_done));

    // The same in test mode, where the reset ports bypass their synchronizers
    send(1, 2);
    wait_beat(200);
    @(negedge clk);
    test_mode = 1'b1;
    fork
      reg_access(1'b0, REG_STATUS, '0, value, acked);
      begin
        after_request(10);
        both_resets();
      end
    join
    send_fifo.delete();
    wait_ready();
    read_expect(REG_ID, BLOCK_ID);
    @(negedge clk);
    test_mode = 1'b0;
    read_check(REG_EDGE_COUNT, value);
    send(2);
    wait_idle();
    read_expect(REG_EDGE_COUNT, 32'(edges_done));

    // Both resets at each cycle of a probe write
    for (int k = 0; k <= handshake_cycles; k++) begin
      fork
        begin
          probe_write(acked, index);
          probe_state[index] = acked ? 1 : 2;
        end
        begin
          after_request(k);
          both_resets();
        end
      join
      wait_ready();
      read_expect(REG_ID, BLOCK_ID);
    end
    read_expect(REG_STATUS, 32'h0000_0002);
    read_expect(REG_ERROR, 32'h0);

    check_probes();
    read_expect(REG_EDGE_COUNT, 32'h1);
  endtask

  // RUN: RESERVED BITS
  function automatic logic [31:0] flag_value(input int slot);
    return {29'b0, slot_flags[slot][0], 2'b00};
  endfunction

  task automatic run_reserved();
    logic [31:0] value;
    logic [255:0] plain;
    load_configuration("storm");
    read_expect(REG_ERROR, 32'h0);

    // Each record with no register traffic from 50 cycles before it is taken until 50 after its
    // last beat, then the same record with the reserved bits zero, which must give the same result
    for (int i = 0; i < RESERVED_SLOTS; i++) begin
      write_register(REG_ERROR, 32'h7);
      read_expect(REG_ERROR, 32'h0);
      wait_cycles(50);
      send(i);
      wait_idle();
      wait_cycles(50);
      read_expect(REG_ERROR, flag_value(i));
      write_register(REG_ERROR, 32'h4);
      read_expect(REG_ERROR, 32'h0);
      plain = records[i];
      plain[255:245] = '0;
      send_fifo.push_back(plain);
      wait_idle();
      read_expect(REG_ERROR, 32'h0);
    end

    // Sticky through clean records and through clears of the other bits
    send(11);
    send(12, 2);
    wait_idle();
    read_expect(REG_ERROR, 32'h4);
    write_register(REG_ERROR, 32'h3);
    read_expect(REG_ERROR, 32'h4);
    read_check(16'h0005, value);
    read_expect(REG_ERROR, 32'h6);
    write_register(REG_ERROR, 32'h2);
    read_expect(REG_ERROR, 32'h4);
    write_register(REG_ERROR, 32'h4);
    read_expect(REG_ERROR, 32'h0);

    // One flagged record among clean ones back to back, with reads throughout
    send(12);
    send(6);
    send(12);
    wait_outstanding();
    while (tag_fifo.size() > 0 || send_fifo.size() > 0)
      read_check(REG_ERROR, value);
    wait_idle();
    read_expect(REG_ERROR, 32'h4);
    write_register(REG_ERROR, 32'h4);
    read_expect(REG_ERROR, 32'h0);
  endtask

  // RUN: CLEAR AND READ SWEEPS
  // An access performed at edge M returns ERROR[2] as it stood before M, and a record taken at
  // edge N sets the bit at N+1. Against one request, the first offset whose write returns the bit
  // clear therefore puts the record at N = M-1, where the set must win over the clear, and the
  // offset before it at N = M-2, where the write clears the bit set one edge earlier.
  task automatic raw_access(input logic write, input logic [31:0] data, output logic [31:0] value,
                            input int offset = -1);
    logic acked;
    reg_access(write, REG_ERROR, data, value, acked, offset < 0 ? -1 : SWEEP_RECORD, offset);
    if (!acked)
      fail("ERROR access not acknowledged");
    if (offset < 0)
      return;
    if (pinned_taken != pinned_edge)
      fail($sformatf("sweep record taken at clk edge %0d, pinned to %0d", pinned_taken, pinned_edge));
    pinned_record = -1;
  endtask

  task automatic clear_flag();
    logic [31:0] value;
    raw_access(1'b1, 32'h4, value);
    raw_access(1'b0, '0, value);
    if (value !== 32'h0)
      fail($sformatf("ERROR read %h after a clear", value));
  endtask

  function automatic string bits_text(input logic pattern [SWEEP_OFFSETS]);
    string text = "";
    foreach (pattern[k])
      text = {text, pattern[k] ? "1" : "0"};
    return text;
  endfunction

  task automatic run_flagsweep();
    logic [31:0] value;
    logic written [SWEEP_OFFSETS];
    logic after_write [SWEEP_OFFSETS];
    logic seen [SWEEP_OFFSETS];
    logic after_read [SWEEP_OFFSETS];
    int first;
    int wrong;
    load_configuration("storm");
    read_expect(REG_ERROR, 32'h0);

    // The sets land inside the accesses, so bit 2 is judged here alone until the last clear
    error_unknown[2] = 1'b1;
    for (int k = 0; k < SWEEP_OFFSETS; k++) begin
      clear_flag();
      raw_access(1'b1, 32'h4, value, k);
      written[k] = value[2];
      raw_access(1'b0, '0, value);
      after_write[k] = value[2];
      wait_idle();
    end
    for (int k = 0; k < SWEEP_OFFSETS; k++) begin
      clear_flag();
      raw_access(1'b0, '0, value, k);
      seen[k] = value[2];
      raw_access(1'b0, '0, value);
      after_read[k] = value[2];
      wait_idle();
    end
    $display("sweep, record at S + 0 to %0d: write returned %s, then read %s; read returned %s, then read %s",
             SWEEP_OFFSETS - 1, bits_text(written), bits_text(after_write), bits_text(seen), bits_text(after_read));

    first = -1;
    for (int k = SWEEP_OFFSETS - 1; k >= 0; k--)
      if (!written[k])
        first = k;
    wrong = 0;
    for (int k = 0; k < SWEEP_OFFSETS; k++)
      if (written[k] !== (k < first) || after_write[k] !== (k >= first) || seen[k] !== (k < first) ||
          after_read[k] !== 1'b1)
        wrong++;
    if (first < 1 || first > SWEEP_OFFSETS - 2)
      fail($sformatf("the write that meets the set is at offset %0d, outside the sweep", first));
    else if (wrong > 0)
      fail($sformatf("%0d sweep points differ from a set at N+1 that wins over a clear at N+1", wrong));
    else
      $display("set lands at offset %0d: a clear there leaves the bit set, a clear one edge later clears it", first);

    write_register(REG_ERROR, 32'h4);
    read_expect(REG_ERROR, 32'h0);
  endtask

  // RUN: RESETS WITH A FLAGGED RECORD
  task automatic run_flagreset();
    logic [31:0] value;
    logic acked;
    longint flagged_before;
    load_configuration("storm");
    host_hold = 6;

    // Core reset while the flagged record waits behind traffic, and an access at once after it
    send(TRAFFIC_RECORD, 2);
    send(FLAGGED_RECORD);
    wait (flagged_records > 0);
    wait_cycles(20);
    read_expect(REG_ERROR, 32'h4);
    wait_beat(300);
    core_reset();
    send_fifo.delete();
    read_expect(REG_ERROR, 32'h0);
    wait_ready();
    send(FLAGGED_RECORD);
    wait_idle();
    read_expect(REG_ERROR, 32'h4);

    // A flagged record offered for one cycle alone at one edge from R-2 to R+2, rst_n falling
    // 0.3 ns before edge R-2. The first access after release is in turn a clear or a read, and
    // during each clear the record is offered again 20 cycles after release, with edge_ready
    // still low. No record is offered when the reset ends, so each finds the bit clear.
    for (int k = 0; k < 5; k++) begin
      @(negedge clk);
      pinned_record = FLAGGED_RECORD;
      pinned_edge = clk_edges + 2 + k;
      pinned_taken = -1;
      #(clk_period_ns * 1.5 - 0.3);
      core_reset();
      pinned_record = -1;
      if (k % 2) begin
        read_expect(REG_ERROR, 32'h0);
      end else begin
        fork
          begin
            reg_access(1'b1, REG_ERROR, 32'h4, value, acked);
            if (!acked || value !== 32'h0)
              fail($sformatf("first clear after the reset returned %h", value));
          end
          begin
            wait_cycles(20);
            pinned_record = FLAGGED_RECORD;
            pinned_edge = clk_edges + 2;
            pinned_taken = -1;
            wait_cycles(3);
            if (pinned_taken >= 0)
              fail("record taken during the grid clear");
            pinned_record = -1;
          end
        join
      end
      wait_ready();
      wait_idle();
      send(FLAGGED_RECORD);
      wait_idle();
      read_expect(REG_ERROR, 32'h4);
    end

    // A read raised during the reset is answered after it
    fork
      core_reset();
      begin
        #(RESET_NS / 2.0);
        read_expect(REG_ERROR, 32'h0);
      end
    join
    wait_ready();

    // reg_rst_n leaves the bit as it is, also in the cycles where the set lands
    send(FLAGGED_RECORD);
    wait_idle();
    register_reset();
    read_expect(REG_ERROR, 32'h4);
    write_register(REG_ERROR, 32'h4);
    read_expect(REG_ERROR, 32'h0);
    flagged_before = flagged_records;
    send(FLAGGED_RECORD);
    wait (flagged_records != flagged_before);
    register_reset();
    read_expect(REG_ERROR, 32'h4);
    wait_idle();
    write_register(REG_ERROR, 32'h4);
    read_expect(REG_ERROR, 32'h0);
  endtask

  // RUNS: REJECTED WRITE AND RESETS
  // TEMPLATE[0][0] is written 50 cycles after the three-pose edge is taken, so the block is busy
  // and the write must be rejected. The check edge shows the old point unless the write took effect.
  task automatic busy_write();
    send(BUSY_RECORD);
    wait_outstanding();
    wait_cycles(50);
    write_register(REG_TEMPLATE_BASE, rejected_point[0]);
    error_expected[0] = 1'b1;
  endtask

  task automatic reset_after_request(input real fall_ns);
    wait (reg_req === 1'b1);
    #(fall_ns);
    core_reset();
  endtask

  task automatic clear_rejected();
    write_register(REG_ERROR, 32'h1);
    read_expect(REG_ERROR, 32'h0);
  endtask

  task automatic run_rejectreset();
    load_configuration("storm");
    read_expect(REG_ERROR, 32'h0);

    // rst_n falling 6 to 9.5 ns after the request rose, once the write has been performed
    for (int step = 0; step < 15; step++) begin
      fork
        busy_write();
        reset_after_request(6.0 + 0.25 * step);
      join
      wait_ready();
      read_expect(REG_ERROR, 32'h1);
      clear_rejected();
      send(CHECK_RECORD);
      wait_idle();
    end

    // reg_rst_n alone while busy, then rst_n and reg_rst_n one after the other
    busy_write();
    register_reset();
    read_expect(REG_ERROR, 32'h1);
    wait_idle();
    core_reset();
    #(20.0);
    register_reset();
    wait_ready();
    read_expect(REG_ERROR, 32'h1);
    clear_rejected();

    // reg_rst_n, then rst_n once the clk domain has seen reg_rst_n end
    busy_write();
    register_reset();
    #(OVERLAP_NS);
    core_reset();
    wait_ready();
    read_expect(REG_ERROR, 32'h1);
    clear_rejected();
  endtask

  task automatic run_rejectread();
    real fall_ns;
    real answered_ns;
    real released_ns;
    logic [31:0] value;
    load_configuration("storm");
    read_expect(REG_ERROR, 32'h0);

    // rst_n falling 20 to 55 ns after the write's request rose, with ERROR read as soon as the
    // write ends
    for (int step = 0; step < 15; step++) begin
      fall_ns = 20.0 + 2.5 * step;
      fork
        begin
          busy_write();
          read_check(REG_ERROR, value);
          answered_ns = $realtime;
          if (value !== 32'h1)
            fail($sformatf("ERROR read %h after the rejected write, expected 00000001", value));
        end
        begin
          reset_after_request(fall_ns);
          released_ns = $realtime;
        end
      join
      $display("rst_n %0.1f ns after the write's request: ERROR read %h, ending %0.1f ns after release", fall_ns,
               value, answered_ns - released_ns);
      wait_ready();
      read_expect(REG_ERROR, 32'h1);
      clear_rejected();
    end
    send(CHECK_RECORD);
    wait_idle();

    // Both resets together, for their whole length and overlapping by OVERLAP_NS
    busy_write();
    both_resets();
    wait_ready();
    read_expect(REG_ERROR, 32'h0);
    busy_write();
    fork
      core_reset();
      begin
        #(RESET_NS - OVERLAP_NS);
        register_reset();
      end
    join
    wait_ready();
    read_expect(REG_ERROR, 32'h0);
  endtask

  // MAIN
  initial begin
    int seed;
    errors = 0;
    finished = 1'b0;
    dump_beats = $test$plusargs("dump_beats");
    cycle = 0;
    core_low_edges = 0;
    reg_low_edges = 0;
    core_judged = 1'b0;
    reg_judged = 1'b0;
    core_release_cycle = 0;
    ready_seen = 1'b0;
    edge_gap_percent = 0;
    next_edge_valid = 1'b0;
    next_edge_data = '0;
    edges_accepted = 0;
    discarded_records = '{0, 0, 0};
    edges_done = 0;
    first_accept_cycle = -1;
    last_beat_cycle = 0;
    first_beat_cycle = 0;
    drain_cycles = 0;
    sets_done = 0;
    beat_index = 0;
    ready_percent = 100;
    stall_beat = -1;
    stall_remaining = 0;
    stall_counting = 1'b0;
    next_result_ready = 1'b1;
    offered_last = 1'b0;
    ack_last = 1'b0;
    rdata_last = '0;
    req_high_edges = 0;
    error_expected = '0;
    error_unknown = '0;
    handshake_cycles = 80;
    host_hold = 0;
    clk_edges = 0;
    last_clk_ns = 0.0;
    clk_measured_ns = 0.0;
    flagged_records = 0;
    pinned_record = -1;
    pinned_edge = -1;
    pinned_taken = -1;

    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    edge_valid = 1'b0;
    edge_data = '0;
    result_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case_folder = "tests/cases";
    void'($value$plusargs("cases=%s", case_folder));
    if (test_name == "reserved" || test_name == "flagsweep" || test_name == "flagreset")
      load_cases("reserved");
    else if (test_name == "rejectreset" || test_name == "rejectread")
      load_cases("rejected");
    else
      load_cases(test_name);

    // Both resets at their minimum length from whatever state the design starts in
    #(RESET_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    core_release_cycle = cycle;
    wait_ready();

    case (test_name)
      "workload":   run_workload();
      "config":     run_config();
      "rowstorm":   run_rowstorm();
      "edgereset":  run_edgereset();
      "regreset":   run_regreset();
      "resets":     run_resets();
      "reserved":   run_reserved();
      "flagsweep":  run_flagsweep();
      "flagreset":  run_flagreset();
      "rejectreset": run_rejectreset();
      "rejectread": run_rejectread();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(20);
    if (tag_fifo.size() != 0 || beat_index != 0)
      fail("edges left unfinished");
    finish_run();
  end

endmodule
