// Next and current pose transforms of the two bodies, and the order in which points issue.
module pose_control
  import voxelizer_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic [1:0]                        partition_id,
  input  logic                              xform_valid,
  input  logic [XFORM_LAST_BIT:0]           xform_word,
  input  logic                              slot_free,
  output logic                              issue,
  output logic [9:0]                        point_index,
  output logic [1:0]                        point_lane,     // lane at the template word register
  output logic                              point_valid,
  output logic                              point_end,
  output logic [ELEMENTS*ELEMENT_BITS-1:0]  transform,
  output logic                              xform_credit
);

  localparam int TRANSFORM_BITS = ELEMENTS * ELEMENT_BITS;
  localparam int STAGES         = 3;                // issue to the point register

  // WORD SELECTION
  logic [2:0] body;
  logic       take_first;
  logic       take_second;

  assign body        = xform_word[XFORM_BODY_LSB +: 3];
  assign take_first  = xform_valid && body == {partition_id, 1'b0};
  assign take_second = xform_valid && body == {partition_id, 1'b1};

  // NEXT POSE
  logic                      first_clk;
  logic                      second_clk;
  logic [TRANSFORM_BITS-1:0] next_first;
  logic [TRANSFORM_BITS-1:0] next_second;
  logic                      next_last;
  logic                      has_first;
  logic                      has_second;
  logic                      next_complete;
  logic                      pose_start;

  clock_gate u_next_first_gate (
    .clk         (clk),
    .enable      (take_first),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  clock_gate u_next_second_gate (
    .clk         (clk),
    .enable      (take_second),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk)
    next_first <= xform_word[TRANSFORM_BITS-1:0];

  always_ff @(posedge second_clk)
    next_second <= xform_word[TRANSFORM_BITS-1:0];

  always_ff @(posedge clk)
    if (take_first || take_second)
      next_last <= xform_word[XFORM_LAST_BIT];

  always_ff @(posedge clk) begin
    if (rst) begin
      has_first  <= 1'b0;
      has_second <= 1'b0;
    end else begin
      has_first  <= take_first || (has_first && !pose_start);
      has_second <= take_second || (has_second && !pose_start);
    end
  end

  assign next_complete = has_first && has_second;

  // ISSUE
  // Point 0 of a pose issues while the pose still sits in the next buffer. The buffer is copied
  // three cycles later, long before point 1023 of that pose looks at next_complete again.
  logic pose_issuing;
  logic current_last;

  assign issue = slot_free && (pose_issuing || next_complete);

  always_ff @(posedge clk) begin
    if (rst) begin
      pose_issuing <= 1'b0;
      point_index  <= '0;
    end else if (issue) begin
      pose_issuing <= point_index != 10'd1023;
      point_index  <= point_index + 10'd1;
    end
  end

  // ISSUE PIPELINE
  logic [STAGES-1:0]      valid_pipe;
  logic [STAGES-1:0]      pose_start_pipe;
  logic [STAGES-1:0]      body_start_pipe;
  logic [STAGES-1:0]      end_pipe;
  logic [STAGES-1:0][1:0] lane_pipe;

  always_ff @(posedge clk) begin
    if (rst)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[STAGES-2:0], issue};
  end

  always_ff @(posedge clk) begin
    pose_start_pipe <= {pose_start_pipe[STAGES-2:0], point_index == 10'd0};
    body_start_pipe <= {body_start_pipe[STAGES-2:0], point_index == 10'd512};
    end_pipe        <= {end_pipe[STAGES-2:0], point_index == 10'd1023 && current_last};
    lane_pipe       <= {lane_pipe[STAGES-2:0], point_index[1:0]};
  end

  assign point_valid = valid_pipe[STAGES-1];
  assign point_end   = end_pipe[STAGES-1];
  assign point_lane  = lane_pipe[STAGES-1];

  // CURRENT POSE
  // The transform is loaded at the edge that moves the first point of a body into the point
  // register, so the multiplier stage sees it together with that point and no earlier one.
  logic                      body_start;
  logic                      active_clk;
  logic                      pending_clk;
  logic [TRANSFORM_BITS-1:0] pending_second;

  assign pose_start = valid_pipe[STAGES-1] && pose_start_pipe[STAGES-1];
  assign body_start = valid_pipe[STAGES-1] && body_start_pipe[STAGES-1];

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (pose_start || body_start),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pose_start),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge active_clk)
    transform <= pose_start ? next_first : pending_second;

  always_ff @(posedge pending_clk)
    pending_second <= next_second;

  always_ff @(posedge clk)
    if (pose_start)
      current_last <= next_last;

  always_ff @(posedge clk) begin
    if (rst)
      xform_credit <= 1'b0;
    else
      xform_credit <= pose_start;
  end

endmodule
