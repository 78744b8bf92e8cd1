// Joint angles of every pose of an edge, one joint a cycle through one multiplier.
module pose_interpolator
  import voxelizer_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         record_available,
  output logic         record_read,
  input  logic         record_valid,
  input  logic [255:0] record_data,

  output logic         angle_valid,
  output logic [15:0]  angle,
  output logic         angle_last,       // pose is the last of its edge, valid with joint 0
  output logic [15:0]  angle_tag,        // valid with joint 0
  input  logic         angle_take,

  output logic         busy
);

  localparam int PRODUCT_ROWS = 10;     // eight Booth rows, base, constants

  // Sign corrections of the eight Booth rows.
  localparam logic [31:0] ROW_CONSTANT = 32'h5556_0000;

  // RECORD
  logic [15:0] start_angle [JOINTS];
  logic [15:0] end_angle [JOINTS];
  logic [4:0]  intervals;                // pose count minus one
  logic [15:0] tag;
  logic        loaded;
  logic        fetching;

  // POSE SEQUENCE
  logic [4:0]  poses_left;
  logic [15:0] fraction;
  logic [15:0] reciprocal;
  logic [2:0]  issue_joint;
  logic [2:0]  next_joint;
  logic [15:0] joint_start;
  logic [15:0] joint_end;
  logic        use_end;
  logic        issue;

  // PIPELINE
  logic               stage1_valid;
  logic [2:0]         stage1_joint;
  logic               stage1_last;
  logic [15:0]        stage1_base;
  logic signed [15:0] stage1_delta;
  logic [15:0]        stage1_fraction;
  logic [16:0]        multiplier;      // delta with a zero below its lsb
  logic [PRODUCT_ROWS-1:0][31:0] partial;
  logic [PRODUCT_ROWS-1:0][31:0] level1;
  logic [PRODUCT_ROWS-1:0][31:0] level2;
  logic [PRODUCT_ROWS-1:0][31:0] level3;
  logic [2:0][31:0]   level4;
  logic               stage2_valid;
  logic [2:0]         stage2_joint;
  logic               stage2_last;
  logic [2:0][31:0]   stage2_rows;
  logic [1:0][31:0]   level5;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0]        low_sum;           // only the carry out is kept
  /* verilator lint_on UNUSEDSIGNAL */
  logic               stage3_valid;
  logic [2:0]         stage3_joint;
  logic               stage3_last;
  logic [15:0]        stage3_high [2];
  logic               stage3_carry;

  // ANGLE BANK
  logic [15:0]        bank [JOINTS];
  logic [JOINTS-1:0]  bank_valid;
  logic [2:0]         take_joint;

  // RECIPROCAL TABLE
  // Intervals of 0 and 1 never reach an intermediate pose, so their entries are unused.
  always_comb begin
    case (intervals)
      5'd2:    reciprocal = 16'd32768;
      5'd3:    reciprocal = 16'd21845;
      5'd4:    reciprocal = 16'd16384;
      5'd5:    reciprocal = 16'd13107;
      5'd6:    reciprocal = 16'd10923;
      5'd7:    reciprocal = 16'd9362;
      5'd8:    reciprocal = 16'd8192;
      5'd9:    reciprocal = 16'd7282;
      5'd10:   reciprocal = 16'd6554;
      5'd11:   reciprocal = 16'd5958;
      5'd12:   reciprocal = 16'd5461;
      5'd13:   reciprocal = 16'd5041;
      5'd14:   reciprocal = 16'd4681;
      5'd15:   reciprocal = 16'd4369;
      5'd16:   reciprocal = 16'd4096;
      5'd17:   reciprocal = 16'd3855;
      5'd18:   reciprocal = 16'd3641;
      5'd19:   reciprocal = 16'd3449;
      5'd20:   reciprocal = 16'd3277;
      5'd21:   reciprocal = 16'd3121;
      5'd22:   reciprocal = 16'd2979;
      5'd23:   reciprocal = 16'd2849;
      5'd24:   reciprocal = 16'd2731;
      5'd25:   reciprocal = 16'd2621;
      5'd26:   reciprocal = 16'd2521;
      5'd27:   reciprocal = 16'd2427;
      5'd28:   reciprocal = 16'd2341;
      5'd29:   reciprocal = 16'd2260;
      5'd30:   reciprocal = 16'd2185;
      5'd31:   reciprocal = 16'd2114;
      default: reciprocal = 16'd0;
    endcase
  end

  // RECORD FETCH
  always_ff @(posedge clk) begin
    if (rst) begin
      record_read <= 1'b0;
      fetching    <= 1'b0;
    end else begin
      record_read <= ~loaded & ~fetching & record_available;
      if (record_valid)
        fetching <= 1'b0;
      else if (~loaded & record_available)
        fetching <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (record_valid) begin
      for (int j = 0; j < JOINTS; j++) begin
        start_angle[j] <= record_data[EDGE_START_LSB + 16*j +: 16];
        end_angle[j]   <= record_data[EDGE_END_LSB + 16*j +: 16];
      end
    end
  end

  // The angles of the joint at issue_joint are fetched one issue ahead, so the joint
  // multiplexer stays out of the subtractor's cycle.
  assign next_joint = (issue_joint == 3'd6) ? 3'd0 : issue_joint + 3'd1;

  always_ff @(posedge clk) begin
    if (issue) begin
      joint_start <= start_angle[next_joint];
      joint_end   <= end_angle[next_joint];
    end else if (record_valid) begin
      joint_start <= record_data[EDGE_START_LSB +: 16];
      joint_end   <= record_data[EDGE_END_LSB +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (record_valid) begin
      intervals <= record_data[EDGE_POSES_LSB +: 5];
      tag       <= record_data[EDGE_TAG_LSB +: 16];
    end
  end

  // POSE SEQUENCE
  // The last pose takes the end angles with a zero fraction, so it lands on them exactly.
  // A one-pose edge keeps the start angles.
  assign issue   = loaded & ~bank_valid[issue_joint];
  assign use_end = (poses_left == 5'd0) & (intervals != 5'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded      <= 1'b0;
      issue_joint <= 3'd0;
    end else if (record_valid) begin
      loaded      <= 1'b1;
      issue_joint <= 3'd0;
    end else if (issue) begin
      issue_joint <= next_joint;
      if (issue_joint == 3'd6 && poses_left == 5'd0)
        loaded <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (record_valid)
      poses_left <= record_data[EDGE_POSES_LSB +: 5];
    else if (issue && issue_joint == 3'd6)
      poses_left <= poses_left - 5'd1;
  end

  // The fraction returns to zero after the last pose of an edge, not at the record load,
  // to keep the wide record_valid net out of the accumulator's path.
  always_ff @(posedge clk) begin
    if (rst)
      fraction <= 16'd0;
    else if (issue && issue_joint == 3'd6)
      fraction <= (poses_left == 5'd0) ? 16'd0 : fraction + reciprocal;
  end

  // STAGE 1, joint operands
  always_ff @(posedge clk) begin
    if (rst)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= issue;
  end

  always_ff @(posedge clk) begin
    stage1_joint    <= issue_joint;
    stage1_last     <= poses_left == 5'd0;
    stage1_base     <= use_end ? joint_end : joint_start;
    stage1_delta    <= joint_end - joint_start;
    stage1_fraction <= use_end ? 16'd0 : fraction;
  end

  // CARRY-SAVE HELPERS
  // Radix-4 Booth row of the 17-bit fraction for digit bits {d[2j+1], d[2j], d[2j-1]},
  // ones' complement for a negative digit, msb inverted for the constant sign extension.
  function automatic logic [17:0] booth_row(input logic [16:0] multiplicand, input logic [2:0] digit);
    logic        one;
    logic        two;
    logic [17:0] magnitude;
    logic [17:0] selected;
    one       = digit[1] ^ digit[0];
    two       = (digit == 3'b100) | (digit == 3'b011);
    magnitude = ({18{one}} & {multiplicand[16], multiplicand}) | ({18{two}} & {multiplicand, 1'b0});
    selected  = digit[2] ? ~magnitude : magnitude;
    return {~selected[17], selected[16:0]};
  endfunction

  // One level of 3:2 compressors over the first count rows.
  function automatic logic [PRODUCT_ROWS-1:0][31:0] compress(input logic [PRODUCT_ROWS-1:0][31:0] rows,
                                                             input int count);
    logic [PRODUCT_ROWS-1:0][31:0] result;
    result = '0;
    for (int g = 0; g < PRODUCT_ROWS / 3; g++) begin
      if (g < count / 3) begin
        result[2*g]   = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
        result[2*g+1] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2])) << 1;
      end
    end
    for (int r = 0; r < 2; r++) begin
      if (r < count % 3)
        result[2*(count/3) + r] = rows[3*(count/3) + r];
    end
    return result;
  endfunction

  // STAGE 2, base plus product in three rows
  // The angle is bits 31:16 of base * 2^16 + delta * fraction, so the base joins the tree.
  // Row j sits at bit 2j and carries the negative bit of row j-1 at bit 2j-2.
  always_comb begin
    multiplier = {stage1_delta, 1'b0};
    for (int j = 0; j < 8; j++)
      partial[j] = (32'(booth_row({1'b0, stage1_fraction}, multiplier[2*j +: 3])) << (2*j))
                 | ((32'(multiplier[2*j]) << (2*j)) >> 2);
    partial[8]     = {stage1_base, 16'd0};
    partial[9]     = ROW_CONSTANT;
    partial[9][14] = multiplier[16];
  end

  assign level1 = compress(partial, 10);
  assign level2 = compress(level1, 7);
  assign level3 = compress(level2, 5);
  assign level4 = (3*32)'(compress(level3, 4));

  always_ff @(posedge clk) begin
    if (rst)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid;
  end

  always_ff @(posedge clk) begin
    stage2_joint <= stage1_joint;
    stage2_last  <= stage1_last;
    stage2_rows  <= level4;
  end

  // STAGE 3, two rows and the carry out of their low half
  assign level5  = (2*32)'(compress((PRODUCT_ROWS*32)'(stage2_rows), 3));
  assign low_sum = {1'b0, level5[0][15:0]} + {1'b0, level5[1][15:0]};

  always_ff @(posedge clk) begin
    if (rst)
      stage3_valid <= 1'b0;
    else
      stage3_valid <= stage2_valid;
  end

  always_ff @(posedge clk) begin
    stage3_joint   <= stage2_joint;
    stage3_last    <= stage2_last;
    stage3_high[0] <= level5[0][31:16];
    stage3_high[1] <= level5[1][31:16];
    stage3_carry   <= low_sum[16];
  end

  // ANGLE BANK
  always_ff @(posedge clk) begin
    if (stage3_valid)
      bank[stage3_joint] <= stage3_high[0] + stage3_high[1] + 16'(stage3_carry);
    if (stage3_valid && stage3_joint == 3'd0) begin
      angle_last <= stage3_last;
      angle_tag  <= tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_valid <= '0;
      take_joint <= 3'd0;
    end else begin
      for (int j = 0; j < JOINTS; j++) begin
        if (stage3_valid && stage3_joint == 3'(j))
          bank_valid[j] <= 1'b1;
        else if (angle_take && take_joint == 3'(j))
          bank_valid[j] <= 1'b0;
      end
      if (angle_take)
        take_joint <= (take_joint == 3'd6) ? 3'd0 : take_joint + 3'd1;
    end
  end

  assign angle_valid = bank_valid[take_joint];
  assign angle       = bank[take_joint];

  assign busy = loaded | fetching | stage1_valid | stage2_valid | stage3_valid | (bank_valid != '0);

endmodule
