// Grid quarter of one partition: lane buffers, four bitmask banks and the drain.
module voxel_grid
  import voxelizer_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,

  // LANES
  input  logic [PARTITIONS-1:0]          lane_valid,
  input  logic [PARTITIONS*SET_BITS-1:0] lane_data,
  output logic [PARTITIONS-1:0]          lane_credit,

  // DRAIN
  output logic                           sets_done,
  input  logic                           drain_start,
  input  logic                           row_credit,
  output logic                           row_valid,
  output logic [ROW_BITS-1:0]            row_data,
  output logic                           clear_done,

  // TEST
  input  logic                           scan_en
);

  localparam int BANKS        = 4;
  localparam int ADDRESS_BITS = $clog2(BANK_WORDS);

  // LANE BUFFERS
  logic [PARTITIONS-1:0]          head_valid;
  logic [PARTITIONS*SET_BITS-1:0] head_data;
  logic [PARTITIONS-1:0]          head_taken;
  logic [PARTITIONS-1:0]          marker_seen;
  logic                           drain_begin;

  lane_input u_lane_input (
    .clk         (clk),
    .rst         (rst),
    .lane_valid  (lane_valid),
    .lane_data   (lane_data),
    .lane_credit (lane_credit),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_taken  (head_taken),
    .drain_begin (drain_begin),
    .marker_seen (marker_seen)
  );

  // BANKS
  logic [PARTITIONS-1:0]   taken_by_bank [BANKS];
  logic [BANKS-1:0]        queue_empty;
  logic [BANKS-1:0]        bank_busy;
  logic [BANKS-1:0]        drain_read;
  logic                    zero_write;
  logic [ADDRESS_BITS-1:0] drain_address;
  logic [BANKS*ROW_BITS-1:0] bank_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                    issue;
    logic [ADDRESS_BITS-1:0] issue_row;
    logic [ROW_BITS-1:0]     issue_mask;
    logic [ROW_BITS-1:0]     late_mask;
    logic                    port_free;
    logic                    reading_valid;
    logic [ADDRESS_BITS-1:0] reading_row;
    logic                    ram_enable;
    logic                    ram_write;
    logic [ADDRESS_BITS-1:0] ram_address;
    logic [ROW_BITS-1:0]     ram_write_data;
    logic [ROW_BITS-1:0]     ram_read_data;

    bank_queue #(
      .BANK (2'(b))
    ) u_queue (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .head_valid    (head_valid),
      .head_data     (head_data),
      .head_taken    (taken_by_bank[b]),
      .port_free     (port_free),
      .reading_valid (reading_valid),
      .reading_row   (reading_row),
      .issue         (issue),
      .issue_row     (issue_row),
      .issue_mask    (issue_mask),
      .late_mask     (late_mask),
      .empty         (queue_empty[b])
    );

    bank_engine u_engine (
      .clk            (clk),
      .rst            (rst),
      .issue          (issue),
      .issue_row      (issue_row),
      .issue_mask     (issue_mask),
      .late_mask      (late_mask),
      .port_free      (port_free),
      .reading_valid  (reading_valid),
      .reading_row    (reading_row),
      .busy           (bank_busy[b]),
      .drain_read     (drain_read[b]),
      .zero_write     (zero_write),
      .drain_address  (drain_address),
      .read_data      (bank_data[b*ROW_BITS +: ROW_BITS]),
      .ram_enable     (ram_enable),
      .ram_write      (ram_write),
      .ram_address    (ram_address),
      .ram_write_data (ram_write_data),
      .ram_read_data  (ram_read_data)
    );

    bitmask_ram u_ram (
      .clk        (clk),
      .enable     (ram_enable),
      .write      (ram_write),
      .address    (ram_address),
      .write_data (ram_write_data),
      .read_data  (ram_read_data)
    );
  end

  // A lane head names one bank, so at most one queue takes it
  always_comb begin
    head_taken = '0;
    for (int b = 0; b < BANKS; b++) begin
      head_taken |= taken_by_bank[b];
    end
  end

  // DRAIN
  drain_output u_drain (
    .clk           (clk),
    .rst           (rst),
    .drain_start   (drain_start),
    .row_credit    (row_credit),
    .row_valid     (row_valid),
    .row_data      (row_data),
    .clear_done    (clear_done),
    .sets_done     (sets_done),
    .marker_seen   (marker_seen),
    .queue_empty   (queue_empty),
    .bank_busy     (bank_busy),
    .drain_begin   (drain_begin),
    .drain_read    (drain_read),
    .zero_write    (zero_write),
    .drain_address (drain_address),
    .bank_data     (bank_data)
  );

endmodule
