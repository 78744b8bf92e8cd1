// West half of the top, from the edge port to the transform broadcast.
module front_end
  import voxelizer_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         edge_valid,
  output logic         edge_ready,
  input  logic [255:0] edge_data,
  input  logic         grid_ready,
  output logic         reserved_seen,

  input  logic         sine_write,
  input  logic [7:0]   sine_address,
  input  logic [31:0]  sine_data,
  input  logic         link_write,
  input  logic [5:0]   link_address,
  input  logic [31:0]  link_data,

  output logic         xform_valid,
  output logic [255:0] xform_data,
  input  logic [PARTITIONS-1:0] xform_credit,
  input  logic         grid_cleared,
  output logic [15:0]  drain_tag,

  output logic [8:0]   queue_count,
  output logic         front_busy,

  input  logic         scan_en
);

  logic         rst;

  logic         record_read;
  logic         record_available;
  logic         record_valid;
  logic [255:0] record_data;

  logic         angle_valid;
  logic [15:0]  angle;
  logic         angle_last;
  logic [15:0]  angle_tag;
  logic         angle_take;

  logic         pair_valid;
  logic signed [15:0] pair_sin;
  logic signed [15:0] pair_cos;
  logic         pair_last;
  logic [15:0]  pair_tag;
  logic         pair_take;

  logic         read_request;
  logic [2:0]   read_slot;
  logic         read_grant;
  logic         read_word_valid;
  logic [255:0] read_data;
  logic         pose_done;
  logic         slot_free;

  logic         input_busy;
  logic         interpolator_busy;
  logic         lookup_busy;
  logic         transform_busy;
  logic         broadcast_busy;

  // RESET
  // Everything behind edge_ready resets one cycle after it.
  always_ff @(posedge clk)
    rst <= ~rst_n;

  // UNITS
  edge_input u_edge_input (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst              (rst),
    .edge_valid       (edge_valid),
    .edge_ready       (edge_ready),
    .edge_data        (edge_data),
    .grid_ready       (grid_ready),
    .reserved_seen    (reserved_seen),
    .record_read      (record_read),
    .record_available (record_available),
    .record_valid     (record_valid),
    .record_data      (record_data),
    .queue_count      (queue_count),
    .busy             (input_busy)
  );

  pose_interpolator u_pose_interpolator (
    .clk              (clk),
    .rst              (rst),
    .record_available (record_available),
    .record_read      (record_read),
    .record_valid     (record_valid),
    .record_data      (record_data),
    .angle_valid      (angle_valid),
    .angle            (angle),
    .angle_last       (angle_last),
    .angle_tag        (angle_tag),
    .angle_take       (angle_take),
    .busy             (interpolator_busy)
  );

  sine_lookup u_sine_lookup (
    .clk          (clk),
    .rst          (rst),
    .angle_valid  (angle_valid),
    .angle        (angle),
    .angle_last   (angle_last),
    .angle_tag    (angle_tag),
    .angle_take   (angle_take),
    .pair_valid   (pair_valid),
    .pair_sin     (pair_sin),
    .pair_cos     (pair_cos),
    .pair_last    (pair_last),
    .pair_tag     (pair_tag),
    .pair_take    (pair_take),
    .sine_write   (sine_write),
    .sine_address (sine_address),
    .sine_data    (sine_data),
    .busy         (lookup_busy)
  );

  transform_unit u_transform_unit (
    .clk             (clk),
    .rst             (rst),
    .pair_valid      (pair_valid),
    .pair_sin        (pair_sin),
    .pair_cos        (pair_cos),
    .pair_last       (pair_last),
    .pair_tag        (pair_tag),
    .pair_take       (pair_take),
    .link_write      (link_write),
    .link_address    (link_address),
    .link_data       (link_data),
    .read_request    (read_request),
    .read_slot       (read_slot),
    .read_grant      (read_grant),
    .read_word_valid (read_word_valid),
    .read_data       (read_data),
    .pose_done       (pose_done),
    .slot_free       (slot_free),
    .busy            (transform_busy)
  );

  transform_broadcast u_transform_broadcast (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .pose_done       (pose_done),
    .slot_free       (slot_free),
    .read_request    (read_request),
    .read_slot       (read_slot),
    .read_grant      (read_grant),
    .read_word_valid (read_word_valid),
    .read_data       (read_data),
    .xform_valid     (xform_valid),
    .xform_data      (xform_data),
    .xform_credit    (xform_credit),
    .grid_cleared    (grid_cleared),
    .drain_tag       (drain_tag),
    .busy            (broadcast_busy)
  );

  // STATUS
  always_ff @(posedge clk) begin
    if (rst)
      front_busy <= 1'b0;
    else
      front_busy <= input_busy | interpolator_busy | lookup_busy | transform_busy | broadcast_busy;
  end

endmodule
