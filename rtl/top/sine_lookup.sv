// Sine and cosine of one joint angle from the quarter-wave table.
module sine_lookup (
  input  logic        clk,
  input  logic        rst,

  input  logic        angle_valid,
  input  logic [15:0] angle,
  input  logic        angle_last,
  input  logic [15:0] angle_tag,
  output logic        angle_take,

  output logic        pair_valid,
  output logic signed [15:0] pair_sin,
  output logic signed [15:0] pair_cos,
  output logic        pair_last,
  output logic [15:0] pair_tag,
  input  logic        pair_take,

  input  logic        sine_write,
  input  logic [7:0]  sine_address,
  input  logic [31:0] sine_data,

  output logic        busy
);

  logic        working;
  logic [15:0] held_angle;
  logic        sin_pending;
  logic        cos_pending;
  logic        write_pending;
  logic [7:0]  write_address;
  logic [31:0] write_data;

  logic [1:0]  quadrant;
  logic [13:0] offset;
  logic [13:0] folded;
  logic        read_next;
  logic        write_next;

  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] read_data;

  logic        read_active;
  logic [5:0]  read_step;
  logic        read_negative;
  logic        read_cosine;

  logic        arrive_valid;
  logic [5:0]  arrive_step;
  logic        arrive_negative;
  logic        arrive_cosine;

  logic        entry_valid;
  logic [15:0] entry_sine;
  logic [15:0] entry_difference;
  logic [5:0]  entry_step;
  logic        entry_negative;
  logic        entry_cosine;

  logic [6:0][22:0] partial;
  logic [6:0][22:0] level1;
  logic [6:0][22:0] level2;
  logic [6:0][22:0] level3;
  logic [1:0][22:0] level4;
  logic        product_valid;
  logic [1:0][22:0] product_rows;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [22:0] product_sum;             // six bits below the sine LSB
  /* verilator lint_on UNUSEDSIGNAL */
  logic        product_negative;
  logic        product_cosine;

  logic        sum_valid;
  logic [16:0] magnitude;
  logic        sum_negative;
  logic        sum_cosine;
  logic [14:0] clamped;
  logic signed [15:0] result;

  // ANGLE INTAKE
  // One angle is in hand at a time, and only while the output pair is free.
  assign angle_take = angle_valid & ~working & ~pair_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      working     <= 1'b0;
      sin_pending <= 1'b0;
      cos_pending <= 1'b0;
    end else begin
      if (angle_take)
        working <= 1'b1;
      else if (sum_valid & sum_cosine)
        working <= 1'b0;
      if (angle_take)
        sin_pending <= 1'b1;
      else if (read_next)
        sin_pending <= 1'b0;
      if (angle_take)
        cos_pending <= 1'b1;
      else if (read_next & ~sin_pending)
        cos_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (angle_take) begin
      held_angle <= angle;
      pair_last  <= angle_last;
      pair_tag   <= angle_tag;
    end
  end

  // TABLE WRITES
  always_ff @(posedge clk) begin
    if (rst)
      write_pending <= 1'b0;
    else if (sine_write)
      write_pending <= 1'b1;
    else if (write_next)
      write_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (sine_write) begin
      write_address <= sine_address;
      write_data    <= sine_data;
    end
  end

  // QUADRANT FOLD
  // The cosine read goes second, at quadrant + 1. Odd quadrants mirror with the ones'
  // complement, so the index stays below 256 and sin(0x4000) reads entry 255.
  assign quadrant   = held_angle[15:14] + {1'b0, ~sin_pending};
  assign offset     = held_angle[13:0];
  assign folded     = quadrant[0] ? ~offset : offset;
  assign write_next = write_pending;
  assign read_next  = ~write_pending & (sin_pending | cos_pending);

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable  <= 1'b0;
      ram_write   <= 1'b0;
      read_active <= 1'b0;
    end else begin
      ram_enable  <= write_next | read_next;
      ram_write   <= write_next;
      read_active <= read_next;
    end
  end

  always_ff @(posedge clk) begin
    ram_address   <= write_next ? write_address : folded[13:6];
    read_step     <= folded[5:0];
    read_negative <= quadrant[1];
    read_cosine   <= ~sin_pending;
  end

  sine_ram u_sine_table (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // ENTRY REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_valid <= 1'b0;
      entry_valid  <= 1'b0;
    end else begin
      arrive_valid <= read_active;
      entry_valid  <= arrive_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrive_step      <= read_step;
    arrive_negative  <= read_negative;
    arrive_cosine    <= read_cosine;
    entry_sine       <= read_data[15:0];
    entry_difference <= read_data[31:16];
    entry_step       <= arrive_step;
    entry_negative   <= arrive_negative;
    entry_cosine     <= arrive_cosine;
  end

  // INTERPOLATION
  // One level of 3:2 compressors over the first count rows.
  function automatic logic [6:0][22:0] compress(input logic [6:0][22:0] rows, input int count);
    logic [6:0][22:0] reduced;
    reduced = '0;
    for (int g = 0; g < 2; g++) begin
      if (g < count / 3) begin
        reduced[2*g]   = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
        reduced[2*g+1] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2])) << 1;
      end
    end
    for (int r = 0; r < 2; r++) begin
      if (r < count % 3)
        reduced[2*(count/3) + r] = rows[3*(count/3) + r];
    end
    return reduced;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      sum_valid     <= 1'b0;
    end else begin
      product_valid <= entry_valid;
      sum_valid     <= product_valid;
    end
  end

  // The sine joins the difference rows of the product, so the stage ends in two rows.
  always_comb begin
    partial[0] = {1'b0, entry_sine, 6'd0};
    for (int i = 0; i < 6; i++)
      partial[i+1] = 23'({16{entry_step[i]}} & entry_difference) << i;
  end

  assign level1      = compress(partial, 7);
  assign level2      = compress(level1, 5);
  assign level3      = compress(level2, 4);
  assign level4      = (2*23)'(compress(level3, 3));
  assign product_sum = product_rows[0] + product_rows[1];

  always_ff @(posedge clk) begin
    product_rows     <= level4;
    product_negative <= entry_negative;
    product_cosine   <= entry_cosine;
    magnitude        <= product_sum[22:6];
    sum_negative     <= product_negative;
    sum_cosine       <= product_cosine;
  end

  // SATURATION AND SIGN
  assign clamped = (magnitude[16:15] != 2'b00) ? 15'h7FFF : magnitude[14:0];
  assign result  = sum_negative ? -$signed({1'b0, clamped}) : $signed({1'b0, clamped});

  always_ff @(posedge clk) begin
    if (sum_valid & ~sum_cosine)
      pair_sin <= result;
    if (sum_valid & sum_cosine)
      pair_cos <= result;
  end

  always_ff @(posedge clk) begin
    if (rst)
      pair_valid <= 1'b0;
    else if (sum_valid & sum_cosine)
      pair_valid <= 1'b1;
    else if (pair_take)
      pair_valid <= 1'b0;
  end

  assign busy = working | pair_valid;

endmodule
