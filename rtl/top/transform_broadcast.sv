// Pose broadcast to the four partitions against their next-pose credits.
module transform_broadcast
  import voxelizer_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         pose_done,
  output logic         slot_free,
  output logic         read_request,
  output logic [2:0]   read_slot,
  input  logic         read_grant,
  input  logic         read_word_valid,
  input  logic [255:0] read_data,

  output logic         xform_valid,
  output logic [255:0] xform_data,
  input  logic [PARTITIONS-1:0] xform_credit,
  input  logic         grid_cleared,
  output logic [15:0]  drain_tag,

  output logic         busy
);

  localparam int BROADCAST_BITS = XFORM_LAST_BIT + 1;

  logic [2:0]                ready_slots;
  logic [PARTITIONS-1:0]     credit_pulse;
  logic [PARTITIONS-1:0]     credit;
  logic                      active;
  logic [2:0]                word;
  logic                      waiting;   // last pose sent, grid not yet cleared
  logic                      broadcast_clock;
  logic [BROADCAST_BITS-1:0] broadcast_word;

  // CREDITS
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_pulse <= '0;
      credit       <= '1;
    end else begin
      credit_pulse <= xform_credit;
      credit       <= (credit & ~{PARTITIONS{read_grant}}) | credit_pulse;
    end
  end

  // SLOT ORDER
  assign read_request = (ready_slots != 3'd0) & (&credit) & ~active & ~waiting;
  assign slot_free    = read_word_valid & (word == 3'd7);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_slots <= 3'd0;
      read_slot   <= 3'd1;
      active      <= 1'b0;
      word        <= 3'd0;
      waiting     <= 1'b0;
    end else begin
      ready_slots <= ready_slots + {2'd0, pose_done} - {2'd0, read_grant};
      if (read_grant)
        read_slot <= (read_slot == 3'd7) ? 3'd1 : read_slot + 3'd1;
      if (read_grant)
        active <= 1'b1;
      else if (slot_free)
        active <= 1'b0;
      if (read_word_valid)
        word <= word + 3'd1;
      if (read_word_valid && word == 3'd0 && read_data[XFORM_LAST_BIT])
        waiting <= 1'b1;
      else if (grid_cleared)
        waiting <= 1'b0;
    end
  end

  // DRAIN TAG
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_tag <= 16'd0;
    end else if (read_word_valid && read_data[XFORM_LAST_BIT]) begin
      if (word == 3'd0)
        drain_tag[7:0] <= read_data[251:244];
      if (word == 3'd1)
        drain_tag[15:8] <= read_data[251:244];
    end
  end

  // BROADCAST REGISTER
  clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (read_word_valid),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clock)
  );

  always_ff @(posedge broadcast_clock)
    broadcast_word <= read_data[BROADCAST_BITS-1:0];

  always_ff @(posedge clk) begin
    if (rst)
      xform_valid <= 1'b0;
    else
      xform_valid <= read_word_valid;
  end

  assign xform_data = {{(256-BROADCAST_BITS){1'b0}}, broadcast_word};

  assign busy = active | waiting;

endmodule
