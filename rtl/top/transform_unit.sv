// Body transform chain of each pose, one matrix element a cycle, into the transform buffer.
module transform_unit
  import voxelizer_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        pair_valid,
  input  logic signed [15:0] pair_sin,
  input  logic signed [15:0] pair_cos,
  input  logic        pair_last,
  input  logic [15:0] pair_tag,
  output logic        pair_take,

  input  logic        link_write,
  input  logic [5:0]  link_address,
  input  logic [31:0] link_data,

  input  logic        read_request,      // broadcast wants the eight words of read_slot
  input  logic [2:0]  read_slot,
  output logic        read_grant,
  output logic        read_word_valid,   // read_data holds the next word of the granted slot
  output logic [255:0] read_data,
  output logic        pose_done,         // a slot is complete
  input  logic        slot_free,         // the broadcast has read a slot

  output logic        busy
);

  typedef enum logic [2:0] {
    IDLE,
    BASE_FETCH,
    BASE_CAPTURE,
    BODY,
    WAIT,
    LINK_FETCH,
    LINK_CAPTURE
  } state_t;

  localparam int WORD_BITS = ELEMENTS * ELEMENT_BITS;

  state_t      state;
  logic [2:0]  body;
  logic        product;                  // 0 for x Rz, 1 for x L
  logic [3:0]  element;                  // row in [3:2], column in [1:0]
  logic [1:0]  row;
  logic [1:0]  column;
  logic        last_issue;

  logic [2:0]  pose_slot;                // slots 1 to 7 sit at words 8 to 63
  logic [2:0]  slots_used;
  logic        pose_last;
  logic [15:0] pose_tag;
  logic        write_pending;
  logic [2:0]  pending_body;

  logic        link_pending;
  logic [2:0]  link_word;
  logic [2:0]  link_slice;
  logic [31:0] link_value;

  logic [3:0]  lend_count;
  logic [2:0]  lend_slot;
  logic [2:0]  lend_word;
  logic        grant_window;

  logic        start_pose;
  logic        start_link;
  logic        finish;
  logic        command_body_write;
  logic        command_lend;
  logic        command_link_read;
  logic        command_base_read;
  logic        command_base_write;
  logic        command_link_write;
  logic        command_body_read;

  logic        ram_enable;
  logic        ram_write;
  logic [5:0]  ram_address;
  logic [15:0] write_header;
  logic [WORD_BITS-1:0] write_word;
  logic        fetch_lend;
  logic        fetch_link;
  logic        fetch_base;
  logic        fetch_body;
  logic        arrive_link;
  logic        arrive_base;
  logic        arrive_body;
  logic [255:0] merged;

  logic signed [19:0] matrix [ELEMENTS];   // T, then T x Rz, then T x Rz x L, in place
  logic signed [19:0] link [ELEMENTS];
  logic signed [19:0] cosine;
  logic signed [19:0] sine;
  logic signed [19:0] rotation [3];

  // ELEMENT PIPELINE
  localparam int SUM_BITS    = 42;
  localparam int TREE_ROWS   = 32;       // 30 Booth rows, translation, constants
  localparam int STAGE2_ROWS = 5;

  // Sign corrections of the 30 Booth rows and of the translation row, with the rounding half.
  localparam logic [SUM_BITS-1:0] ROW_CONSTANT = (SUM_BITS'(1) << 17) + (SUM_BITS'(1) << 20)
                                               - (SUM_BITS'(1) << 37) - (SUM_BITS'(1) << 40);

  logic               stage1_valid;
  logic               stage1_finish;
  logic [3:0]         stage1_element;
  logic signed [19:0] stage1_a [3];
  logic signed [19:0] stage1_b [3];
  logic signed [19:0] stage1_translation;
  logic [TREE_ROWS-1:0][SUM_BITS-1:0] partial;
  logic [TREE_ROWS-1:0][SUM_BITS-1:0] level1;
  logic [TREE_ROWS-1:0][SUM_BITS-1:0] level2;
  logic [TREE_ROWS-1:0][SUM_BITS-1:0] level3;
  logic [TREE_ROWS-1:0][SUM_BITS-1:0] level4;
  logic [STAGE2_ROWS-1:0][SUM_BITS-1:0] level5;
  logic [20:0]        multiplier [3];   // b with a zero below its lsb
  logic [2:0]         top_negative;
  logic               stage2_valid;
  logic               stage2_finish;
  logic [3:0]         stage2_element;
  logic [STAGE2_ROWS-1:0][SUM_BITS-1:0] stage2_rows;
  logic [TREE_ROWS-1:0][SUM_BITS-1:0] level6;
  logic [TREE_ROWS-1:0][SUM_BITS-1:0] level7;
  logic [1:0][SUM_BITS-1:0] level8;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0]        low_sum;           // rounded away below bit 18
  /* verilator lint_on UNUSEDSIGNAL */
  logic               stage3_valid;
  logic               stage3_finish;
  logic [3:0]         stage3_element;
  logic [20:0]        stage3_high [2];
  logic               stage3_carry;
  logic [2:0]         stage3_low;
  logic               stage4_valid;
  logic               stage4_finish;
  logic [3:0]         stage4_element;
  logic signed [23:0] stage4_value;
  logic signed [19:0] saturated;

  assign row        = element[3:2];
  assign column     = element[1:0];
  assign last_issue = (state == BODY) & product & (element == 4'd11);
  assign finish     = stage4_valid & stage4_finish;

  // PORT SCHEDULE
  // Inside a body the unit reads L at step 8 and writes its result at step 27, which is
  // step 3 of the next body. Eight lent reads granted at steps 9 to 19 fall between the
  // two, so the broadcast never stalls the chain.
  always_comb begin
    grant_window = 1'b0;
    if (state == BODY)
      grant_window = product ? (element <= 4'd7) : (element >= 4'd9);
    else if (state == IDLE || state == WAIT)
      grant_window = ~write_pending;
  end

  assign read_grant = read_request & grant_window & (lend_count == 4'd0);

  assign start_link = (state == IDLE) & link_pending & ~write_pending & (lend_count == 4'd0) & ~read_grant;
  assign start_pose = (state == IDLE) & ~link_pending & pair_valid & (slots_used != 3'd7) & ~write_pending
                    & (lend_count == 4'd0) & ~read_grant;

  assign command_body_write = finish;
  assign command_lend       = read_grant | (lend_count != 4'd0);
  assign command_body_read  = (state == BODY) & ~product & (element == 4'd8);
  assign command_base_read  = start_pose;
  assign command_base_write = state == BASE_CAPTURE;
  assign command_link_read  = start_link;
  assign command_link_write = state == LINK_CAPTURE;

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable <= 1'b0;
      ram_write  <= 1'b0;
      fetch_lend <= 1'b0;
      fetch_link <= 1'b0;
      fetch_base <= 1'b0;
      fetch_body <= 1'b0;
    end else begin
      ram_enable <= command_body_write | command_lend | command_body_read | command_base_read
                  | command_base_write | command_link_read | command_link_write;
      ram_write  <= command_body_write | command_base_write | command_link_write;
      fetch_lend <= command_lend;
      fetch_link <= command_link_read;
      fetch_base <= command_base_read;
      fetch_body <= command_body_read;
    end
  end

  always_ff @(posedge clk) begin
    if (command_body_write)
      ram_address <= {pose_slot, pending_body};
    else if (read_grant)
      ram_address <= {read_slot, 3'd0};
    else if (command_lend)
      ram_address <= {lend_slot, lend_word};
    else if (command_body_read)
      ram_address <= {3'd0, body};
    else if (command_base_read)
      ram_address <= 6'd0;
    else if (command_base_write)
      ram_address <= {pose_slot, 3'd0};
    else
      ram_address <= {3'd0, link_word};
  end

  // Word 0 carries the low tag byte and word 1 the high one above the last-pose flag.
  always_ff @(posedge clk) begin
    if (command_body_write)
      write_header <= {4'd0, (pending_body == 3'd1) ? pose_tag[15:8] : 8'd0, pose_last, pending_body};
    else if (command_base_write)
      write_header <= {4'd0, pose_tag[7:0], pose_last, 3'd0};
    else
      write_header <= 16'd0;
  end

  always_comb begin
    for (int e = 0; e < ELEMENTS; e++)
      write_word[ELEMENT_BITS*e +: ELEMENT_BITS] = matrix[e];
  end

  transform_ram u_transform_buffer (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data ({write_header, write_word}),
    .read_data  (read_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_word_valid <= 1'b0;
      arrive_link     <= 1'b0;
      arrive_base     <= 1'b0;
      arrive_body     <= 1'b0;
    end else begin
      read_word_valid <= fetch_lend;
      arrive_link     <= fetch_link;
      arrive_base     <= fetch_base;
      arrive_body     <= fetch_body;
    end
  end

  // LENT READS
  always_ff @(posedge clk) begin
    if (rst)
      lend_count <= 4'd0;
    else if (read_grant)
      lend_count <= 4'd7;
    else if (lend_count != 4'd0)
      lend_count <= lend_count - 4'd1;
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      lend_slot <= read_slot;
      lend_word <= 3'd1;
    end else if (lend_count != 4'd0) begin
      lend_word <= lend_word + 3'd1;
    end
  end

  // LINK WRITES
  always_ff @(posedge clk) begin
    if (rst)
      link_pending <= 1'b0;
    else if (link_write)
      link_pending <= 1'b1;
    else if (start_link)
      link_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (link_write) begin
      link_word  <= link_address[5:3];
      link_slice <= link_address[2:0];
      link_value <= link_data;
    end
  end

  always_comb begin
    merged = read_data;
    for (int s = 0; s < 8; s++) begin
      if (arrive_link && link_slice == 3'(s))
        merged[32*s +: 32] = link_value;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state   <= IDLE;
      body    <= 3'd1;
      product <= 1'b0;
      element <= 4'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start_link)
            state <= LINK_FETCH;
          else if (start_pose)
            state <= BASE_FETCH;
        end
        LINK_FETCH:
          state <= LINK_CAPTURE;
        LINK_CAPTURE:
          state <= IDLE;
        BASE_FETCH:
          state <= BASE_CAPTURE;
        BASE_CAPTURE: begin
          state   <= BODY;
          body    <= 3'd1;
          product <= 1'b0;
          element <= 4'd0;
        end
        BODY: begin
          element <= (element == 4'd11) ? 4'd0 : element + 4'd1;
          if (element == 4'd11)
            product <= ~product;
          if (last_issue) begin
            body <= body + 3'd1;
            if (body == 3'd7)
              state <= IDLE;
            else if (!pair_valid)
              state <= WAIT;
          end
        end
        WAIT: begin
          if (pair_valid)
            state <= BODY;
        end
        default:
          state <= IDLE;
      endcase
    end
  end

  assign pair_take = (state == BODY) & ~product & (element == 4'd11);

  always_ff @(posedge clk) begin
    if (start_pose) begin
      pose_last <= pair_last;
      pose_tag  <= pair_tag;
    end
    if (last_issue)
      pending_body <= body;
  end

  // SLOTS
  assign pose_done = finish & (pending_body == 3'd7);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
      pose_slot     <= 3'd1;
      slots_used    <= 3'd0;
    end else begin
      if (last_issue)
        write_pending <= 1'b1;
      else if (finish)
        write_pending <= 1'b0;
      if (pose_done)
        pose_slot <= (pose_slot == 3'd7) ? 3'd1 : pose_slot + 3'd1;
      slots_used <= slots_used + {2'd0, start_pose} - {2'd0, slot_free};
    end
  end

  // OPERANDS
  // Rz takes the table values shifted left by 3 to 18 fraction bits.
  assign cosine = {{1{pair_cos[15]}}, pair_cos, 3'd0};
  assign sine   = {{1{pair_sin[15]}}, pair_sin, 3'd0};

  always_comb begin
    case (column)
      2'd0: begin
        rotation[0] = cosine;
        rotation[1] = sine;
        rotation[2] = 20'sd0;
      end
      2'd1: begin
        rotation[0] = -sine;
        rotation[1] = cosine;
        rotation[2] = 20'sd0;
      end
      2'd2: begin
        rotation[0] = 20'sd0;
        rotation[1] = 20'sd0;
        rotation[2] = 20'sd262144;
      end
      default: begin
        rotation[0] = 20'sd0;
        rotation[1] = 20'sd0;
        rotation[2] = 20'sd0;
      end
    endcase
  end

  // CARRY-SAVE HELPERS
  // Radix-4 Booth row of a 20-bit multiplicand for digit bits {b[2j+1], b[2j], b[2j-1]}.
  // A negative digit gives the ones' complement, and the inverted msb turns the sign
  // extension of every row into part of one constant.
  function automatic logic [20:0] booth_row(input logic [19:0] multiplicand, input logic [2:0] digit);
    logic        one;
    logic        two;
    logic [20:0] magnitude;
    logic [20:0] selected;
    one       = digit[1] ^ digit[0];
    two       = (digit == 3'b100) | (digit == 3'b011);
    magnitude = ({21{one}} & {multiplicand[19], multiplicand}) | ({21{two}} & {multiplicand, 1'b0});
    selected  = digit[2] ? ~magnitude : magnitude;
    return {~selected[20], selected[19:0]};
  endfunction

  // One level of 3:2 compressors over the first count rows.
  function automatic logic [TREE_ROWS-1:0][SUM_BITS-1:0] compress(input logic [TREE_ROWS-1:0][SUM_BITS-1:0] rows,
                                                                   input int count);
    logic [TREE_ROWS-1:0][SUM_BITS-1:0] result;
    result = '0;
    for (int g = 0; g < TREE_ROWS / 3; g++) begin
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

  // STAGE 1, operand registers
  // The translation of row i is taken at issue. The previous product wrote it at least
  // nine cycles earlier, and this element rewrites it only after its own last read.
  always_ff @(posedge clk) begin
    if (rst)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= state == BODY;
  end

  always_ff @(posedge clk) begin
    stage1_finish      <= last_issue;
    stage1_element     <= element;
    stage1_translation <= (column == 2'd3) ? matrix[{row, 2'd3}] : 20'sd0;
    for (int k = 0; k < 3; k++) begin
      stage1_a[k] <= matrix[{row, 2'(k)}];
      stage1_b[k] <= product ? link[{2'(k), column}] : rotation[k];
    end
  end

  // STAGE 2, partial products to five rows
  // Row j of each product sits at bit 2j and carries the negative bit of row j-1 at
  // bit 2j-2. The three negative bits of row 9 go into the constant row as a 2-bit sum.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      multiplier[k] = {stage1_b[k], 1'b0};
      for (int j = 0; j < 10; j++)
        partial[10*k + j] = (SUM_BITS'(booth_row(stage1_a[k], multiplier[k][2*j +: 3])) << (2*j))
                          | ((SUM_BITS'(multiplier[k][2*j]) << (2*j)) >> 2);
      top_negative[k] = multiplier[k][20];
    end
    partial[30] = SUM_BITS'({~stage1_translation[19], stage1_translation[18:0]}) << 18;
    partial[31] = ROW_CONSTANT;
    partial[31][18] = ^top_negative;
    partial[31][19] = (top_negative[0] & top_negative[1]) | (top_negative[0] & top_negative[2])
                    | (top_negative[1] & top_negative[2]);
  end

  assign level1 = compress(partial, 32);
  assign level2 = compress(level1, 22);
  assign level3 = compress(level2, 15);
  assign level4 = compress(level3, 10);
  assign level5 = (STAGE2_ROWS*SUM_BITS)'(compress(level4, 7));

  always_ff @(posedge clk) begin
    if (rst)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid;
  end

  always_ff @(posedge clk) begin
    stage2_finish  <= stage1_finish;
    stage2_element <= stage1_element;
    stage2_rows    <= level5;
  end

  // STAGE 3, two rows and the low half of their sum
  assign level6  = compress((TREE_ROWS*SUM_BITS)'(stage2_rows), STAGE2_ROWS);
  assign level7  = compress(level6, 4);
  assign level8  = (2*SUM_BITS)'(compress(level7, 3));
  assign low_sum = {1'b0, level8[0][20:0]} + {1'b0, level8[1][20:0]};

  always_ff @(posedge clk) begin
    if (rst)
      stage3_valid <= 1'b0;
    else
      stage3_valid <= stage2_valid;
  end

  always_ff @(posedge clk) begin
    stage3_finish  <= stage2_finish;
    stage3_element <= stage2_element;
    stage3_high[0] <= level8[0][41:21];
    stage3_high[1] <= level8[1][41:21];
    stage3_carry   <= low_sum[21];
    stage3_low     <= low_sum[20:18];
  end

  // STAGE 4, high half, rounded half up with the translation
  always_ff @(posedge clk) begin
    if (rst)
      stage4_valid <= 1'b0;
    else
      stage4_valid <= stage3_valid;
  end

  always_ff @(posedge clk) begin
    stage4_finish  <= stage3_finish;
    stage4_element <= stage3_element;
    stage4_value   <= {stage3_high[0] + stage3_high[1] + 21'(stage3_carry), stage3_low};
  end

  // WRITEBACK
  always_comb begin
    if (stage4_value[23:19] == 5'b00000 || stage4_value[23:19] == 5'b11111)
      saturated = stage4_value[19:0];
    else if (stage4_value[23])
      saturated = {1'b1, 19'd0};
    else
      saturated = {1'b0, {19{1'b1}}};
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ELEMENTS; e++) begin
      if (arrive_base || arrive_link)
        matrix[e] <= merged[ELEMENT_BITS*e +: ELEMENT_BITS];
      else if (stage4_valid && stage4_element == 4'(e))
        matrix[e] <= saturated;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive_body) begin
      for (int e = 0; e < ELEMENTS; e++)
        link[e] <= read_data[ELEMENT_BITS*e +: ELEMENT_BITS];
    end
  end

  assign busy = (state != IDLE) | (slots_used != 3'd0);

endmodule
