// Set FIFO towards the crossbar, with slot reservation, lane credits and end-of-edge markers.
module set_output
  import voxelizer_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   reserve,
  output logic                   slot_free,
  input  logic                   result_valid,
  input  logic                   result_end,
  input  logic                   result_keep,
  input  logic [1:0]             result_dest,
  input  logic [SET_BITS-2:0]    result_set,
  input  logic [PARTITIONS-1:0]  set_credit,
  output logic                   set_valid,
  output logic [1:0]             set_dest,
  output logic [SET_BITS-1:0]    set_data
);

  localparam int ENTRY_BITS   = 2 + SET_BITS - 1;                  // {dest, bank, address, x}
  localparam int POINTER_BITS = $clog2(SET_FIFO_DEPTH);
  localparam int COUNT_BITS   = $clog2(SET_FIFO_DEPTH + 1);
  localparam int CREDIT_BITS  = $clog2(XBAR_LANE_DEPTH + 1);

  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(SET_FIFO_DEPTH - 1);
  localparam logic [COUNT_BITS-1:0]   FULL       = COUNT_BITS'(SET_FIFO_DEPTH);
  localparam logic [SET_BITS-1:0]     MARKER     = SET_BITS'(1) << SET_MARKER_BIT;

  // LANE CREDITS
  // A returned credit can be spent in the cycle it leaves the input register, which closes the
  // loop in four cycles and keeps one lane busy every cycle.
  logic [CREDIT_BITS-1:0] credit_count [PARTITIONS];
  logic [PARTITIONS-1:0]  lane_open;
  logic                   send;
  logic [1:0]             send_dest;

  always_comb
    for (int d = 0; d < PARTITIONS; d++)
      lane_open[d] = credit_count[d] != '0 || set_credit[d];

  always_ff @(posedge clk) begin
    for (int d = 0; d < PARTITIONS; d++) begin
      if (rst)
        credit_count[d] <= CREDIT_BITS'(XBAR_LANE_DEPTH);
      else if (send && send_dest == 2'(d) && !set_credit[d])
        credit_count[d] <= credit_count[d] - 1'b1;
      else if (!(send && send_dest == 2'(d)) && set_credit[d])
        credit_count[d] <= credit_count[d] + 1'b1;
    end
  end

  // FIFO
  logic [ENTRY_BITS-1:0]     fifo_entry [SET_FIFO_DEPTH];
  logic [POINTER_BITS-1:0]   write_pointer;
  logic [POINTER_BITS-1:0]   read_pointer;
  logic [COUNT_BITS-1:0]     fifo_count;
  logic [ENTRY_BITS-1:0]     head;
  logic [1:0]                head_dest;
  logic [SET_FIFO_DEPTH-1:0] entry_open;
  logic                      fifo_write;
  logic                      dequeue;

  // Every entry looks up its own lane, so the read pointer selects one bit on the way to the
  // issue decision instead of a destination and then a lane.
  for (genvar i = 0; i < SET_FIFO_DEPTH; i++) begin : g_entry_open
    assign entry_open[i] = lane_open[fifo_entry[i][ENTRY_BITS-1 -: 2]];
  end

  assign fifo_write = result_valid && result_keep;
  assign head       = fifo_entry[read_pointer];
  assign head_dest  = head[ENTRY_BITS-1 -: 2];
  assign dequeue    = fifo_count != '0 && entry_open[read_pointer];

  always_ff @(posedge clk)
    if (fifo_write)
      fifo_entry[write_pointer] <= {result_dest, result_set};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_count    <= '0;
    end else begin
      if (fifo_write)
        write_pointer <= write_pointer == LAST_ENTRY ? '0 : write_pointer + 1'b1;
      if (dequeue)
        read_pointer <= read_pointer == LAST_ENTRY ? '0 : read_pointer + 1'b1;
      if (fifo_write && !dequeue)
        fifo_count <= fifo_count + 1'b1;
      else if (!fifo_write && dequeue)
        fifo_count <= fifo_count - 1'b1;
    end
  end

  // SLOT RESERVATION
  // A slot is held from issue until the set leaves the FIFO, or until the registered drop of a
  // point that sets nothing. Issue to departure is eight cycles, exactly SET_FIFO_DEPTH, so both
  // releases count in the cycle they happen.
  logic [COUNT_BITS-1:0] reserved;
  logic                  drop;

  assign slot_free = reserved != FULL || drop || dequeue;

  always_ff @(posedge clk) begin
    if (rst)
      drop <= 1'b0;
    else
      drop <= result_valid && !result_keep;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
    end else begin
      case ({reserve, drop, dequeue})
        3'b100:          reserved <= reserved + 1'b1;
        3'b010, 3'b001,
        3'b111:          reserved <= reserved - 1'b1;
        3'b011:          reserved <= reserved - COUNT_BITS'(2);
        default:         reserved <= reserved;
      endcase
    end
  end

  // MARKERS
  // The marker of each lane waits for an empty FIFO, so it goes behind every set of the edge.
  logic       marker_pending;
  logic [1:0] marker_dest;
  logic       send_marker;

  assign send_marker = fifo_count == '0 && marker_pending && lane_open[marker_dest];

  always_ff @(posedge clk) begin
    if (rst) begin
      marker_pending <= 1'b0;
      marker_dest    <= '0;
    end else begin
      if (result_valid && result_end)
        marker_pending <= 1'b1;
      else if (send_marker && marker_dest == 2'd3)
        marker_pending <= 1'b0;
      if (send_marker)
        marker_dest <= marker_dest + 2'd1;
    end
  end

  // OUTPUT REGISTER
  assign send      = dequeue || send_marker;
  assign send_dest = dequeue ? head_dest : marker_dest;

  always_ff @(posedge clk) begin
    if (rst)
      set_valid <= 1'b0;
    else
      set_valid <= send;
  end

  always_ff @(posedge clk) begin
    if (send) begin
      set_dest <= send_dest;
      set_data <= dequeue ? {1'b0, head[SET_BITS-2:0]} : MARKER;
    end
  end

endmodule
