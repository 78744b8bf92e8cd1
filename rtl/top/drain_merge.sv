// Starts the four drains together and joins their rows into result beats.
module drain_merge
  import voxelizer_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // PARTITIONS
  input  logic [PARTITIONS-1:0]                sets_done,
  output logic                                 drain_start,
  input  logic [PARTITIONS-1:0]                row_valid,
  input  logic [PARTITIONS-1:0][ROW_BITS-1:0]  row_data,
  output logic                                 row_credit,
  input  logic [PARTITIONS-1:0]                clear_done,

  // FRONT END
  input  logic [15:0]                          drain_tag,
  output logic                                 grid_ready,
  output logic                                 grid_cleared,
  output logic                                 rows_pending,
  output logic [31:0]                          edge_count,

  // RESULT PORT
  output logic                                 result_valid,
  input  logic                                 result_ready,
  output logic [PARTITIONS*ROW_BITS-1:0]       result_data,
  output logic                                 result_last,
  output logic [15:0]                          result_tag
);

  // Assertions wait for the first reset, because any start state is legal until then.
  logic checks_armed;

  check_arm u_check_arm (
    .clk   (clk),
    .rst   (!rst_n),
    .armed (checks_armed)
  );

  localparam int POINTER_BITS = $clog2(DRAIN_BUFFER_DEPTH);
  localparam int COUNT_BITS   = $clog2(DRAIN_BUFFER_DEPTH + 1);
  localparam int BEAT_BITS    = $clog2(LOCAL_ROWS);

  // DRAIN START
  logic [PARTITIONS-1:0] sets_done_in;
  logic [PARTITIONS-1:0] sets_done_previous;
  logic [PARTITIONS-1:0] partition_done;
  logic                  start;

  // Each partition counts once per rise of sets_done, because the level may stay up for a few
  // cycles after drain_start reaches it.
  assign start = &partition_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sets_done_in       <= '0;
      sets_done_previous <= '0;
      partition_done     <= '0;
      drain_start        <= 1'b0;
    end else begin
      sets_done_in       <= sets_done;
      sets_done_previous <= sets_done_in;
      partition_done     <= start ? '0 : partition_done | (sets_done_in & ~sets_done_previous);
      drain_start        <= start;
    end
  end

  // GRID CLEAR
  logic [PARTITIONS-1:0] clear_done_in;
  logic [PARTITIONS-1:0] partition_clear;
  logic [PARTITIONS-1:0] clear_seen;
  logic                  all_clear;

  assign clear_seen = partition_clear | clear_done_in;
  assign all_clear  = &clear_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_done_in   <= '0;
      partition_clear <= '0;
      grid_ready      <= 1'b0;
      grid_cleared    <= 1'b0;
    end else begin
      clear_done_in   <= clear_done;
      partition_clear <= all_clear ? '0 : clear_seen;
      grid_ready      <= grid_ready | all_clear;
      grid_cleared    <= grid_ready && all_clear;
    end
  end

  // ROW BUFFERS
  logic [PARTITIONS-1:0][DRAIN_BUFFER_DEPTH-1:0][ROW_BITS-1:0] row_entry;
  logic [PARTITIONS-1:0][POINTER_BITS-1:0]                     write_pointer;
  logic [PARTITIONS-1:0][COUNT_BITS-1:0]                       row_count;
  logic [POINTER_BITS-1:0]                                     read_pointer;
  logic [PARTITIONS-1:0]                                       row_present;
  logic                                                        join_beat;
  logic                                                        skid_valid;

  // One beat when every partition holds a row and the skid register is free
  assign join_beat = &row_present && !skid_valid;

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_buffer
    assign row_present[partition] = row_count[partition] != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[partition] <= '0;
        row_count[partition]     <= '0;
      end else begin
        if (row_valid[partition]) begin
          write_pointer[partition] <= write_pointer[partition] + 1'b1;
        end
        if (row_valid[partition] && !join_beat) begin
          row_count[partition] <= row_count[partition] + 1'b1;
        end
        if (!row_valid[partition] && join_beat) begin
          row_count[partition] <= row_count[partition] - 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (row_valid[partition]) begin
        row_entry[partition][write_pointer[partition]] <= row_data[partition];
      end
    end

    drain_buffer_overflow : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      !(row_valid[partition] && row_count[partition] == COUNT_BITS'(DRAIN_BUFFER_DEPTH)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      row_credit   <= 1'b0;
    end else begin
      if (join_beat) begin
        read_pointer <= read_pointer + 1'b1;
      end
      row_credit <= join_beat;
    end
  end

  // BEAT
  logic [PARTITIONS*ROW_BITS-1:0] beat_data;
  logic [BEAT_BITS-1:0]           beat_index;
  logic                           beat_last;
  logic [15:0]                    beat_tag;
  logic [15:0]                    edge_tag;

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_beat
    assign beat_data[partition*ROW_BITS +: ROW_BITS] = row_entry[partition][read_pointer];
  end

  assign beat_last = &beat_index;

  // Take the tag at beat 0, since drain_tag may move on to the next edge before this one's last
  // rows leave a stalled output.
  assign beat_tag = beat_index == '0 ? drain_tag : edge_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= '0;
    end else if (join_beat) begin
      beat_index <= beat_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (join_beat) begin
      edge_tag <= beat_tag;
    end
  end

  // OUTPUT SKID BUFFER
  logic [PARTITIONS*ROW_BITS-1:0] skid_data;
  logic                           skid_last;
  logic [15:0]                    skid_tag;
  logic                           output_free;
  logic                           beat_taken;

  assign output_free = !result_valid || result_ready;
  assign beat_taken  = result_valid && result_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      skid_valid   <= 1'b0;
    end else if (output_free) begin
      result_valid <= skid_valid || join_beat;
      skid_valid   <= 1'b0;
    end else if (join_beat) begin
      skid_valid   <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      if (skid_valid) begin
        result_data <= skid_data;
        result_last <= skid_last;
        result_tag  <= skid_tag;
      end else begin
        result_data <= beat_data;
        result_last <= beat_last;
        result_tag  <= beat_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!output_free && join_beat) begin
      skid_data <= beat_data;
      skid_last <= beat_last;
      skid_tag  <= beat_tag;
    end
  end

  // STATUS
  // A partly joined edge counts as pending, since its last rows may still be on their way in
  // after the partitions report the clear.
  assign rows_pending = |row_present || result_valid || beat_index != '0;

  // The count follows the last beat by one cycle, to keep result_ready off the 32-bit increment
  logic last_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_taken <= 1'b0;
      edge_count <= '0;
    end else begin
      last_taken <= beat_taken && result_last;
      if (last_taken)
        edge_count <= edge_count + 1'b1;
    end
  end

endmodule
