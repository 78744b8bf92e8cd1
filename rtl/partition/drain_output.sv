// Drain and clear sequencer of the partition grid, with its row stream and status outputs.
module drain_output
  import voxelizer_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // PARTITION PORTS
  input  logic                          drain_start,
  input  logic                          row_credit,
  output logic                          row_valid,
  output logic [ROW_BITS-1:0]           row_data,
  output logic                          clear_done,
  output logic                          sets_done,

  // GRID STATUS
  input  logic [PARTITIONS-1:0]         marker_seen,
  input  logic [3:0]                    queue_empty,
  input  logic [3:0]                    bank_busy,
  output logic                          drain_begin,

  // BANKS
  output logic [3:0]                    drain_read,
  output logic                          zero_write,
  output logic [$clog2(BANK_WORDS)-1:0] drain_address,
  input  logic [4*ROW_BITS-1:0]         bank_data
);

  // Assertions wait for the first reset, because any start state is legal until then.
  logic checks_armed;

  check_arm u_check_arm (
    .clk   (clk),
    .rst   (rst),
    .armed (checks_armed)
  );

  localparam int INDEX_BITS  = $clog2(LOCAL_ROWS);
  localparam int CREDIT_BITS = $clog2(DRAIN_BUFFER_DEPTH + 1);

  // INPUT REGISTERS
  logic credit_returned;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_begin     <= 1'b0;
      credit_returned <= 1'b0;
    end else begin
      drain_begin     <= drain_start;
      credit_returned <= row_credit;
    end
  end

  // ROW SEQUENCE
  // The clear after reset writes all four banks at once, so it steps the bank address alone
  logic                   draining;
  logic                   clearing;
  logic [INDEX_BITS-1:0]  row_index;
  logic [CREDIT_BITS-1:0] credits;
  logic                   read_now;
  logic                   last_row;
  logic                   last_clear;

  assign read_now   = draining & ((credits != '0) | credit_returned);
  assign last_row   = (row_index == INDEX_BITS'(LOCAL_ROWS - 1));
  assign last_clear = clearing & (row_index[INDEX_BITS-1:2] == '1);

  always_ff @(posedge clk) begin
    if (rst) begin
      draining  <= 1'b0;
      clearing  <= 1'b1;
      row_index <= '0;
      credits   <= CREDIT_BITS'(DRAIN_BUFFER_DEPTH);
    end else begin
      credits <= credits - CREDIT_BITS'(read_now) + CREDIT_BITS'(credit_returned);
      if (drain_begin) begin
        draining <= 1'b1;
      end else if (read_now && last_row) begin
        draining <= 1'b0;
      end
      if (last_clear) begin
        clearing <= 1'b0;
      end
      if (clearing) begin
        row_index[INDEX_BITS-1:2] <= row_index[INDEX_BITS-1:2] + 1'b1;
      end else if (read_now) begin
        row_index <= row_index + 1'b1;
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign drain_read[b] = read_now & (row_index[1:0] == 2'(b));
  end

  assign zero_write    = clearing;
  assign drain_address = row_index[INDEX_BITS-1:2];

  // READ PIPELINE
  // Follows each drain read to the bank read-data register, two edges on
  logic [1:0] pending_valid;
  logic [1:0] pending_last;
  logic [1:0] pending_bank [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= {pending_valid[0], read_now};
    end
  end

  always_ff @(posedge clk) begin
    pending_last    <= {pending_last[0], last_row};
    pending_bank[0] <= row_index[1:0];
    pending_bank[1] <= pending_bank[0];
  end

  // ROW STREAM
  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid  <= 1'b0;
      clear_done <= 1'b0;
    end else begin
      row_valid  <= pending_valid[1];
      clear_done <= last_clear | (pending_valid[1] & pending_last[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (pending_valid[1]) begin
      row_data <= bank_data[pending_bank[1]*ROW_BITS +: ROW_BITS];
    end
  end

  // SETS DONE
  always_ff @(posedge clk) begin
    if (rst) begin
      sets_done <= 1'b0;
    end else begin
      sets_done <= (&marker_seen) & (&queue_empty) & !(|bank_busy) & !drain_begin & !draining;
    end
  end

  assert property (@(posedge clk) disable iff (rst || !checks_armed) !(drain_begin && (draining || clearing)))
    else $error("drain start while the grid is busy");

  assert property (@(posedge clk) disable iff (rst || !checks_armed) credits <= CREDIT_BITS'(DRAIN_BUFFER_DEPTH))
    else $error("row credit beyond the drain buffer");

endmodule
