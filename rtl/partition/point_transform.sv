// Rotation and translation of one template point a cycle into a grid row and bit.
module point_transform
  import voxelizer_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              point_valid,    // the point holds a FIFO slot
  input  logic                              point_end,
  input  logic [31:0]                       point,
  input  logic [ELEMENTS*ELEMENT_BITS-1:0]  transform,
  output logic                              result_valid,
  output logic                              result_end,
  output logic                              result_keep,
  output logic [1:0]                        result_dest,
  output logic [SET_BITS-2:0]               result_set      // {bank, address, x}
);

  localparam int DIGITS    = 5;                        // radix-4 digits of a 10-bit coordinate
  localparam int ROWS      = 3 * DIGITS + 1;           // partial products and the translation
  localparam int WIDTH     = 32;
  localparam int FLOOR_LSB = ROTATION_FRAC + 2;        // rotation fraction and quarter voxels
  localparam int HIGH_BITS = WIDTH - 1 - FLOOR_LSB;    // floor without its sign bit

  // Four rows in, two rows out. The carry into each bit comes from the majority of the bit below,
  // which does not depend on its own carry-in, so the compressor is three XOR levels deep.
  function automatic logic [2*WIDTH-1:0] compress(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c,
    input logic [WIDTH-1:0] d
  );
    logic [WIDTH-1:0] majority;
    logic [WIDTH-1:0] carry_in;
    logic [WIDTH-1:0] parity;
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    majority = (a & b) | (a & c) | (b & c);
    carry_in = majority << 1;
    parity   = a ^ b ^ c ^ d;
    sum      = parity ^ carry_in;
    carry    = (parity & carry_in) | (~parity & d);
    return {carry << 1, sum};
  endfunction

  // Partial product for one Booth digit, 21 bits with its sign bit inverted. A negative digit
  // inverts the row here, and its +1 is placed in a free low bit of another row.
  function automatic logic [ELEMENT_BITS:0] booth_row(
    input logic [ELEMENT_BITS-1:0] multiplicand,
    input logic                    one,
    input logic                    two,
    input logic                    negative
  );
    logic [ELEMENT_BITS:0] magnitude;
    logic [ELEMENT_BITS:0] signed_row;
    magnitude  = ({(ELEMENT_BITS + 1){one}} & {multiplicand[ELEMENT_BITS-1], multiplicand})
               | ({(ELEMENT_BITS + 1){two}} & {multiplicand, 1'b0});
    signed_row = magnitude ^ {(ELEMENT_BITS + 1){negative}};
    return {~signed_row[ELEMENT_BITS], signed_row[ELEMENT_BITS-1:0]};
  endfunction

  // Rows carry an inverted sign bit in place of their sign extension. This constant subtracts the
  // weight of every sign bit once, so the upper columns of the compressors stay short. Its low
  // 20 bits are zero, so it joins the sum only in the final add.
  function automatic logic [WIDTH-1:0] sign_offset();
    logic [WIDTH-1:0] offset;
    offset = WIDTH'(1) << (ELEMENT_BITS + TRANSLATION_FRAC - 1);
    for (int j = 0; j < DIGITS; j++)
      offset = offset + 3 * (WIDTH'(1) << (2*j + ELEMENT_BITS));
    return -offset;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_OFFSET = sign_offset();

  // BOOTH DIGITS
  logic [2:0][DIGITS-1:0] digit_one;
  logic [2:0][DIGITS-1:0] digit_two;
  logic [2:0][DIGITS-1:0] digit_negative;

  for (genvar k = 0; k < 3; k++) begin : g_booth
    logic [10:0] coordinate;    // with a zero below its LSB

    assign coordinate = {point[POINT_COORD_BITS*k +: POINT_COORD_BITS], 1'b0};

    for (genvar j = 0; j < DIGITS; j++) begin : g_digit
      assign digit_one[k][j]      = coordinate[2*j+1] ^ coordinate[2*j];
      assign digit_two[k][j]      = (coordinate[2*j+2] & ~coordinate[2*j+1] & ~coordinate[2*j])
                                  | (~coordinate[2*j+2] & coordinate[2*j+1] & coordinate[2*j]);
      assign digit_negative[k][j] = coordinate[2*j+2];
    end
  end

  // POINT REGISTER
  logic                   stage0_valid;
  logic                   stage0_point_valid;
  logic                   stage0_end;
  logic [2:0][DIGITS-1:0] stage0_one;
  logic [2:0][DIGITS-1:0] stage0_two;
  logic [2:0][DIGITS-1:0] stage0_negative;

  always_ff @(posedge clk) begin
    if (rst)
      stage0_valid <= 1'b0;
    else
      stage0_valid <= point_valid;
  end

  always_ff @(posedge clk) begin
    stage0_point_valid <= point[POINT_VALID_BIT];
    stage0_end         <= point_end;
    stage0_one         <= digit_one;
    stage0_two         <= digit_two;
    stage0_negative    <= digit_negative;
  end

  // STAGE FLAGS
  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;
  logic stage1_point_valid;
  logic stage2_point_valid;
  logic stage3_point_valid;
  logic stage1_end;
  logic stage2_end;
  logic stage3_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_point_valid <= stage0_point_valid;
    stage2_point_valid <= stage1_point_valid;
    stage3_point_valid <= stage2_point_valid;
    stage1_end         <= stage0_end;
    stage2_end         <= stage1_end;
    stage3_end         <= stage2_end;
  end

  // DATAPATH PER AXIS
  logic [2:0][HIGH_BITS-1:0] voxel;

  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    logic [ELEMENT_BITS-1:0]         translation;
    logic [ROWS-1:0][WIDTH-1:0]      rows;
    logic [7:0][WIDTH-1:0]           level1;
    logic [3:0][WIDTH-1:0]           level2;
    logic [3:0][WIDTH-1:0]           stage1_rows;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [1:0][WIDTH-1:0]           level3;          // bit 31 is not needed
    logic [FLOOR_LSB:0]              low_sum;         // only its carry out is used
    /* verilator lint_on UNUSEDSIGNAL */
    logic [1:0][HIGH_BITS-1:0]       stage2_high;
    logic                            stage2_carry;

    assign translation = transform[ELEMENT_BITS*(4*axis+3) +: ELEMENT_BITS];

    // partial products
    // Digit j of coordinate k carries the +1 of digit j-1 at bit 2j-2. The three top digits put
    // theirs at bit 8, as a sum and carry in the empty low bits of the translation row.
    for (genvar k = 0; k < 3; k++) begin : g_coordinate
      logic [ELEMENT_BITS-1:0] rotation;

      assign rotation = transform[ELEMENT_BITS*(4*axis+k) +: ELEMENT_BITS];

      assign rows[DIGITS*k] = WIDTH'(booth_row(rotation, stage0_one[k][0], stage0_two[k][0],
                                               stage0_negative[k][0]));

      for (genvar j = 1; j < DIGITS; j++) begin : g_digit
        assign rows[DIGITS*k+j] = (WIDTH'(booth_row(rotation, stage0_one[k][j], stage0_two[k][j],
                                                    stage0_negative[k][j])) << (2*j))
                                | (WIDTH'(stage0_negative[k][j-1]) << (2*j-2));
      end
    end

    assign rows[ROWS-1] = {{(WIDTH - ELEMENT_BITS - TRANSLATION_FRAC){1'b0}},
                           ~translation[ELEMENT_BITS-1], translation[ELEMENT_BITS-2:0],
                           (stage0_negative[0][4] & stage0_negative[1][4])
                           | (stage0_negative[0][4] & stage0_negative[2][4])
                           | (stage0_negative[1][4] & stage0_negative[2][4]),
                           stage0_negative[0][4] ^ stage0_negative[1][4] ^ stage0_negative[2][4],
                           8'd0};

    // first two compressor levels
    for (genvar g = 0; g < 4; g++) begin : g_level1
      assign {level1[2*g+1], level1[2*g]} = compress(rows[4*g], rows[4*g+1], rows[4*g+2],
                                                     rows[4*g+3]);
    end

    for (genvar g = 0; g < 2; g++) begin : g_level2
      assign {level2[2*g+1], level2[2*g]} = compress(level1[4*g], level1[4*g+1], level1[4*g+2],
                                                     level1[4*g+3]);
    end

    always_ff @(posedge clk)
      stage1_rows <= level2;

    // last compressor level and low carry
    // The sum lies within +-5 * 2^28, so 32 bits hold it and modulo arithmetic in the compressors
    // is exact. Its floor then lies within +-1280, and every negative floor in that range has a
    // one in bits 10:6, so bit 31 is not needed for the bounds check.
    assign level3  = compress(stage1_rows[0], stage1_rows[1], stage1_rows[2], stage1_rows[3]);
    assign low_sum = {1'b0, level3[0][FLOOR_LSB-1:0]} + {1'b0, level3[1][FLOOR_LSB-1:0]};

    always_ff @(posedge clk) begin
      stage2_high[0] <= level3[0][WIDTH-2:FLOOR_LSB];
      stage2_high[1] <= level3[1][WIDTH-2:FLOOR_LSB];
      stage2_carry   <= low_sum[FLOOR_LSB];
    end

    // floor of the sum
    always_ff @(posedge clk)
      voxel[axis] <= stage2_high[0] + stage2_high[1] + HIGH_BITS'(stage2_carry)
                   + SIGN_OFFSET[WIDTH-2:FLOOR_LSB];
  end

  // BOUNDS AND ROW DECODE
  logic [2:0]           in_grid;
  logic [GRID_BITS-1:0] x;
  logic [GRID_BITS-1:0] y;
  logic [GRID_BITS-1:0] z;

  for (genvar axis = 0; axis < 3; axis++) begin : g_bounds
    assign in_grid[axis] = voxel[axis][HIGH_BITS-1:GRID_BITS] == '0;
  end

  assign x = voxel[0][GRID_BITS-1:0];
  assign y = voxel[1][GRID_BITS-1:0];
  assign z = voxel[2][GRID_BITS-1:0];

  assign result_valid = stage3_valid;
  assign result_end   = stage3_end;
  assign result_keep  = stage3_point_valid && &in_grid;
  assign result_dest  = {z[0], y[0]};
  assign result_set   = {z[1], y[1], z[5:2], y[5:2], x};

endmodule
