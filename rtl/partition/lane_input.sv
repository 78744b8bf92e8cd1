// Lane buffers from the crossbar, one per source partition, with their credits and marker flags.
module lane_input
  import voxelizer_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,

  // CROSSBAR LANES
  input  logic [PARTITIONS-1:0]          lane_valid,
  input  logic [PARTITIONS*SET_BITS-1:0] lane_data,
  output logic [PARTITIONS-1:0]          lane_credit,

  // BANK QUEUES
  output logic [PARTITIONS-1:0]          head_valid,
  output logic [PARTITIONS*SET_BITS-1:0] head_data,
  input  logic [PARTITIONS-1:0]          head_taken,

  // END OF EDGE
  input  logic                           drain_begin,
  output logic [PARTITIONS-1:0]          marker_seen
);

  // Assertions wait for the first reset, because any start state is legal until then.
  logic checks_armed;

  check_arm u_check_arm (
    .clk   (clk),
    .rst   (rst),
    .armed (checks_armed)
  );

  localparam int BUFFER_ENTRIES = LANE_FIFO_DEPTH - 1;   // behind the port register
  localparam int COUNT_BITS     = $clog2(LANE_FIFO_DEPTH);

  for (genvar s = 0; s < PARTITIONS; s++) begin : g_lane

    logic                  port_valid;
    logic [SET_BITS-1:0]   port_set;
    logic [SET_BITS-1:0]   buffer [BUFFER_ENTRIES];
    logic [COUNT_BITS-1:0] count;

    logic                  head_from_port;
    logic [SET_BITS-1:0]   head_set;
    logic                  pass;
    logic                  pop;
    logic                  port_passes;
    logic                  port_to_buffer;
    logic                  port_holds;

    // HEAD
    assign head_from_port = (count == '0);
    assign head_set       = head_from_port ? port_set : buffer[0];

    assign head_valid[s]                      = head_from_port ? port_valid : 1'b1;
    assign head_data[s*SET_BITS +: SET_BITS]  = head_set;

    // Markers leave at once, sets when their bank queue takes them
    assign pass = head_valid[s] & (head_set[SET_MARKER_BIT] | head_taken[s]);
    assign pop  = pass & !head_from_port;

    // PORT REGISTER
    assign port_passes    = pass & head_from_port;
    assign port_to_buffer = port_valid & !port_passes & (count != COUNT_BITS'(BUFFER_ENTRIES));
    assign port_holds     = port_valid & !port_passes & !port_to_buffer;

    always_ff @(posedge clk) begin
      if (rst) begin
        port_valid <= 1'b0;
      end else begin
        port_valid <= lane_valid[s] | port_holds;
      end
    end

    always_ff @(posedge clk) begin
      if (lane_valid[s]) begin
        port_set <= lane_data[s*SET_BITS +: SET_BITS];
      end
    end

    // BUFFER
    for (genvar i = 0; i < BUFFER_ENTRIES; i++) begin : g_entry
      logic load;

      // Decoded from the count alone, to keep the grant off an adder
      assign load = port_to_buffer & (pop ? (count == COUNT_BITS'(i + 1)) : (count == COUNT_BITS'(i)));

      if (i < BUFFER_ENTRIES - 1) begin : g_shift
        always_ff @(posedge clk) begin
          if (load) begin
            buffer[i] <= port_set;
          end else if (pop) begin
            buffer[i] <= buffer[i+1];
          end
        end
      end else begin : g_last
        always_ff @(posedge clk) begin
          if (load) begin
            buffer[i] <= port_set;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        count <= '0;
      end else begin
        count <= count - COUNT_BITS'(pop) + COUNT_BITS'(port_to_buffer);
      end
    end

    // CREDIT AND MARKER FLAG
    always_ff @(posedge clk) begin
      if (rst) begin
        lane_credit[s] <= 1'b0;
        marker_seen[s] <= 1'b0;
      end else begin
        lane_credit[s] <= pass;
        if (drain_begin) begin
          marker_seen[s] <= 1'b0;
        end else if (pass && head_set[SET_MARKER_BIT]) begin
          marker_seen[s] <= 1'b1;
        end
      end
    end

    // Credits allow at most LANE_FIFO_DEPTH items here, so a held port register never meets a new set
    assert property (@(posedge clk) disable iff (rst || !checks_armed) !(lane_valid[s] && port_holds))
      else $error("lane %0d overrun", s);

  end

endmodule
