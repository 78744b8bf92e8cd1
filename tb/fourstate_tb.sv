`timescale 1ns/1ps

module fourstate_tb;

  import voxelizer_pkg::*;

  localparam real CLK_PERIOD_NS = 0.909;
  localparam real REG_PERIOD_NS = 5.0;
  localparam real RESET_NS      = 40.0;     // minimum length of both resets
  localparam int  IDLE_CYCLES   = 600;      // clk cycles checked after release, past the grid clear
  localparam int  ACK_TIMEOUT   = 400;      // reg_clk cycles for one register handshake
  localparam int  REPORT_LIMIT  = 20;
  localparam real WATCHDOG_NS   = 10000.0;

  // CLOCKS
  logic clk;
  logic reg_clk;

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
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

  // CHECKS
  // Outputs are sampled on the falling edge of clk, half a period away from every register
  // update of either clock, so reg_clk outputs are seen several times per reg_clk cycle.
  int     errors;
  longint checked_cycles;
  logic   armed;
  longint cycle;
  longint ready_cycle;
  logic   reg_ack_seen;

  task automatic unknown(input string name);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("FOURSTATE unknown %s at %0.3f ns, cycle %0d after release", name, $realtime, cycle);
  endtask

  always @(negedge clk) begin
    if (armed) begin
      cycle++;
      checked_cycles++;
      if ($isunknown(edge_ready))   unknown("edge_ready");
      if ($isunknown(result_valid)) unknown("result_valid");
      if ($isunknown(reg_ack))      unknown("reg_ack");
      if ($isunknown(scan_out))     unknown("scan_out");
      if (result_valid === 1'b1) begin
        if ($isunknown(result_last)) unknown("result_last");
        if ($isunknown(result_tag))  unknown("result_tag");
        if ($isunknown(result_data)) unknown("result_data");
      end
      if (reg_ack === 1'b1) begin
        reg_ack_seen = 1'b1;
        if ($isunknown(reg_rdata)) unknown("reg_rdata");
      end
      if (edge_ready === 1'b1 && ready_cycle < 0)
        ready_cycle = cycle;
    end
  end

  // STIMULUS
  logic handshake_done;

  initial begin
    errors         = 0;
    checked_cycles = 0;
    armed          = 1'b0;
    cycle          = 0;
    ready_cycle    = -1;
    reg_ack_seen   = 1'b0;
    handshake_done = 1'b0;

    rst_n        = 1'b0;
    reg_rst_n    = 1'b0;
    edge_valid   = 1'b0;
    edge_data    = '0;
    result_ready = 1'b1;
    reg_req      = 1'b0;
    reg_write    = 1'b0;
    reg_addr     = '0;
    reg_wdata    = '0;
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    scan_in      = '0;

    #(RESET_NS);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    armed     = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);

    // One STATUS read, so that reg_rdata is seen under reg_ack
    @(posedge reg_clk);
    #(0.1);
    reg_addr = REG_STATUS;
    reg_req  = 1'b1;
    for (int i = 0; i < ACK_TIMEOUT && reg_ack !== 1'b1; i++) @(posedge reg_clk);
    #(0.1);
    reg_req = 1'b0;
    for (int i = 0; i < ACK_TIMEOUT && reg_ack !== 1'b0; i++) @(posedge reg_clk);
    handshake_done = reg_ack_seen && reg_ack === 1'b0;

    repeat (20) @(posedge clk);
    finish_run();
  end

  initial begin
    #(WATCHDOG_NS);
    $display("FOURSTATE FAIL watchdog at %0.3f ns", $realtime);
    $fatal(1);
  end

  task automatic finish_run;
    $display("FOURSTATE cycles checked %0d, edge_ready first high at cycle %0d", checked_cycles, ready_cycle);
    if (!handshake_done) begin
      $display("FOURSTATE register handshake did not complete");
      errors++;
    end
    if (ready_cycle < 0) begin
      $display("FOURSTATE edge_ready was never high after release");
      errors++;
    end
    if (errors == 0 && checked_cycles >= IDLE_CYCLES) begin
      $display("FOURSTATE PASS");
      $finish;
    end
    $display("FOURSTATE FAIL %0d errors", errors);
    $fatal(1);
  endtask

endmodule
