// One voxelizer partition, from template points to sets and from sets to its quarter of the grid.
module voxel_partition
  import voxelizer_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [1:0]                        partition_id,
  input  logic                              xform_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]                      xform_data,     // pose tag not used here
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                              xform_credit,
  input  logic                              cfg_valid,
  input  logic [9:0]                        cfg_addr,
  input  logic [31:0]                       cfg_data,
  output logic                              set_valid,
  output logic [1:0]                        set_dest,
  output logic [SET_BITS-1:0]               set_data,
  input  logic [PARTITIONS-1:0]             set_credit,
  input  logic [PARTITIONS-1:0]             lane_valid,
  input  logic [PARTITIONS*SET_BITS-1:0]    lane_data,
  output logic [PARTITIONS-1:0]             lane_credit,
  output logic                              sets_done,
  input  logic                              drain_start,
  output logic                              row_valid,
  output logic [ROW_BITS-1:0]               row_data,
  input  logic                              row_credit,
  output logic                              clear_done,
  input  logic                              scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                              test_mode,      // reset has its own scan cell
  input  logic [PARTITION_SCAN_CHAINS-1:0]  scan_in,        // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PARTITION_SCAN_CHAINS-1:0]  scan_out
);

  // RESET
  logic rst;

  always_ff @(posedge clk)
    rst <= !rst_n;

  // PORT REGISTERS
  logic [1:0]                partition_number;
  logic                      xform_valid_q;
  logic [XFORM_LAST_BIT:0]   xform_word;
  logic                      cfg_valid_q;
  logic [9:0]                cfg_address;
  logic [31:0]               cfg_point;
  logic [PARTITIONS-1:0]     set_credit_q;

  always_ff @(posedge clk) begin
    partition_number <= partition_id;
    xform_word       <= xform_data[XFORM_LAST_BIT:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      xform_valid_q <= 1'b0;
      cfg_valid_q   <= 1'b0;
      set_credit_q  <= '0;
    end else begin
      xform_valid_q <= xform_valid;
      cfg_valid_q   <= cfg_valid;
      set_credit_q  <= set_credit;
    end
  end

  // Address and point are held from the write, since a write takes five cycles to finish.
  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      cfg_address <= cfg_addr;
      cfg_point   <= cfg_data;
    end
  end

  // POINT SIDE
  logic                              issue;
  logic                              slot_free;
  logic [9:0]                        point_index;
  logic [1:0]                        point_lane;
  logic                              point_valid;
  logic                              point_end;
  logic [31:0]                       point;
  logic [ELEMENTS*ELEMENT_BITS-1:0]  transform;
  logic                              result_valid;
  logic                              result_end;
  logic                              result_keep;
  logic [1:0]                        result_dest;
  logic [SET_BITS-2:0]               result_set;

  pose_control u_pose_control (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .partition_id (partition_number),
    .xform_valid  (xform_valid_q),
    .xform_word   (xform_word),
    .slot_free    (slot_free),
    .issue        (issue),
    .point_index  (point_index),
    .point_lane   (point_lane),
    .point_valid  (point_valid),
    .point_end    (point_end),
    .transform    (transform),
    .xform_credit (xform_credit)
  );

  template_store u_template_store (
    .clk         (clk),
    .rst         (rst),
    .issue       (issue),
    .point_index (point_index),
    .point_lane  (point_lane),
    .cfg_valid   (cfg_valid_q),
    .cfg_address (cfg_address),
    .cfg_data    (cfg_point),
    .point       (point)
  );

  point_transform u_point_transform (
    .clk          (clk),
    .rst          (rst),
    .point_valid  (point_valid),
    .point_end    (point_end),
    .point        (point),
    .transform    (transform),
    .result_valid (result_valid),
    .result_end   (result_end),
    .result_keep  (result_keep),
    .result_dest  (result_dest),
    .result_set   (result_set)
  );

  set_output u_set_output (
    .clk          (clk),
    .rst          (rst),
    .reserve      (issue),
    .slot_free    (slot_free),
    .result_valid (result_valid),
    .result_end   (result_end),
    .result_keep  (result_keep),
    .result_dest  (result_dest),
    .result_set   (result_set),
    .set_credit   (set_credit_q),
    .set_valid    (set_valid),
    .set_dest     (set_dest),
    .set_data     (set_data)
  );

  // GRID SIDE
  voxel_grid u_voxel_grid (
    .clk         (clk),
    .rst         (rst),
    .lane_valid  (lane_valid),
    .lane_data   (lane_data),
    .lane_credit (lane_credit),
    .sets_done   (sets_done),
    .drain_start (drain_start),
    .row_credit  (row_credit),
    .row_valid   (row_valid),
    .row_data    (row_data),
    .clear_done  (clear_done),
    .scan_en     (scan_en)
  );

  // SCAN
  assign scan_out = '0;

endmodule
