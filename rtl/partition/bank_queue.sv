// Request queue of one bitmask bank, taking one set a cycle from the lane heads.
module bank_queue
  import voxelizer_pkg::*;
#(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  // LANE HEADS
  input  logic [PARTITIONS-1:0]          head_valid,
  input  logic [PARTITIONS*SET_BITS-1:0] head_data,
  output logic [PARTITIONS-1:0]          head_taken,

  // BANK ENGINE
  input  logic                           port_free,      // no write, drain or clear access this cycle
  input  logic                           reading_valid,  // a read whose data arrive this cycle
  input  logic [$clog2(BANK_WORDS)-1:0]  reading_row,
  output logic                           issue,
  output logic [$clog2(BANK_WORDS)-1:0]  issue_row,
  output logic [ROW_BITS-1:0]            issue_mask,
  output logic [ROW_BITS-1:0]            late_mask,      // merged into the row being read
  output logic                           empty
);

  // Assertions wait for the first reset, because any start state is legal until then.
  logic checks_armed;

  check_arm u_check_arm (
    .clk   (clk),
    .rst   (rst),
    .armed (checks_armed)
  );

  localparam int DEPTH        = BANK_QUEUE_DEPTH;
  localparam int STORED       = DEPTH - 1;            // entries behind the open one
  localparam int INDEX_BITS   = $clog2(STORED);
  localparam int COUNT_BITS   = $clog2(STORED + 1);
  localparam int ADDRESS_BITS = $clog2(BANK_WORDS);
  localparam int LANE_BITS    = $clog2(PARTITIONS);

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    return (index == INDEX_BITS'(STORED - 1)) ? '0 : index + 1'b1;
  endfunction

  // QUEUE STATE
  // Only the youngest entry takes merges, so it is held apart as the open entry and the older
  // entries are written once from it.
  logic                    open_valid;
  logic [ADDRESS_BITS-1:0] open_row;
  logic [ROW_BITS-1:0]     open_mask;
  logic [ADDRESS_BITS-1:0] stored_row  [STORED];
  logic [ROW_BITS-1:0]     stored_mask [STORED];
  logic [INDEX_BITS-1:0]   head_index;
  logic [INDEX_BITS-1:0]   tail_index;
  logic [COUNT_BITS-1:0]   stored_count;

  logic                    stored_empty;
  logic [ADDRESS_BITS-1:0] head_row;
  logic [ROW_BITS-1:0]     head_mask;
  logic                    issue_head;
  logic                    issue_open;
  logic                    pop_stored;
  logic                    has_room;

  // An open entry is always present while older entries are
  assign stored_empty = (stored_count == '0);
  assign empty        = stored_empty & !open_valid;
  assign head_row     = stored_empty ? open_row : stored_row[head_index];
  assign head_mask    = stored_empty ? open_mask : stored_mask[head_index];

  // The head is never the row in the read stage. A set for that row merges into the read or into
  // the open entry, and an entry made while the row is written reaches the port after the write,
  // so the head issues whenever the port is free. The engine asserts this.
  assign issue_head = port_free & !empty;
  assign issue_open = issue_head & stored_empty;
  assign pop_stored = issue_head & !stored_empty;

  // A full queue still takes a set into the slot that its head frees this cycle. Without a free
  // slot it refuses every set, mergeable ones too, so the lanes never wait on the row compares.
  assign has_room = (stored_count != COUNT_BITS'(STORED)) | port_free;

  // LANE DECISIONS
  logic [PARTITIONS-1:0]   request;
  logic [ADDRESS_BITS-1:0] lane_row [PARTITIONS];
  logic [GRID_BITS-1:0]    lane_x   [PARTITIONS];
  logic [PARTITIONS-1:0]   merge_reading;
  logic [PARTITIONS-1:0]   merge_chosen;
  logic [PARTITIONS-1:0]   merge_open;
  logic [PARTITIONS-1:0]   bypass;
  logic [PARTITIONS-1:0]   needs_entry;

  for (genvar s = 0; s < PARTITIONS; s++) begin : g_lane
    logic [SET_BITS-1:0] lane_set;

    assign lane_set    = head_data[s*SET_BITS +: SET_BITS];
    assign request[s]  = head_valid[s] & !lane_set[SET_MARKER_BIT] & (lane_set[SET_BANK_LSB +: 2] == BANK);
    assign lane_row[s] = lane_set[SET_ADDR_LSB +: ADDRESS_BITS];
    assign lane_x[s]   = lane_set[SET_X_LSB +: GRID_BITS];

    // Worked out for every lane ahead of the grant. An open entry chosen this cycle is the head, so
    // its sets merge into the read and not into the entry.
    assign merge_reading[s]  = reading_valid & (lane_row[s] == reading_row);
    assign merge_chosen[s]   = issue_head & (lane_row[s] == head_row);
    assign merge_open[s]     = open_valid & (lane_row[s] == open_row) & !merge_reading[s] & !merge_chosen[s];
    assign bypass[s]         = empty & port_free & !merge_reading[s];
    assign needs_entry[s]    = !merge_reading[s] & !merge_chosen[s] & !merge_open[s] & !bypass[s];
  end

  // ROUND ROBIN
  logic [LANE_BITS-1:0]  last_lane;
  logic [PARTITIONS-1:0] after_last;
  logic [PARTITIONS-1:0] request_after;
  logic [PARTITIONS-1:0] grant;
  logic [LANE_BITS-1:0]  grant_lane;

  assign after_last    = ~((PARTITIONS'(2) << last_lane) - 1'b1);
  assign request_after = request & after_last;
  assign grant         = (request_after != '0) ? (request_after & (~request_after + 1'b1)) : (request & (~request + 1'b1));

  always_comb begin
    grant_lane = '0;
    for (int s = 0; s < PARTITIONS; s++) begin
      grant_lane |= grant[s] ? LANE_BITS'(s) : '0;
    end
  end

  // SELECTED SET
  logic [ADDRESS_BITS-1:0] selected_row;
  logic [GRID_BITS-1:0]    selected_x;
  logic [ROW_BITS-1:0]     set_mask;
  logic                    take_reading;
  logic                    take_chosen;
  logic                    take_open;
  logic                    bypass_read;
  logic                    new_entry;

  always_comb begin
    selected_row = '0;
    selected_x   = '0;
    for (int s = 0; s < PARTITIONS; s++) begin
      selected_row |= {ADDRESS_BITS{grant[s]}} & lane_row[s];
      selected_x   |= {GRID_BITS{grant[s]}} & lane_x[s];
    end
  end

  assign set_mask      = ROW_BITS'(1) << selected_x;
  assign head_taken    = has_room ? grant : '0;
  assign take_reading  = |(head_taken & merge_reading);
  assign take_chosen   = |(head_taken & merge_chosen);
  assign take_open     = |(head_taken & merge_open);
  assign bypass_read   = |(head_taken & bypass);
  assign new_entry     = |(head_taken & needs_entry);

  // READ REQUEST
  assign issue      = issue_head | bypass_read;
  assign issue_row  = empty ? selected_row : head_row;
  assign issue_mask = (issue_head ? head_mask : '0) | ((bypass_read | take_chosen) ? set_mask : '0);
  assign late_mask  = take_reading ? set_mask : '0;

  // OPEN ENTRY
  logic push;
  logic open_clk;

  assign push = new_entry & open_valid & !issue_open;

  clock_gate u_open_gate (
    .clk         (clk),
    .enable      (new_entry | take_open),
    .test_enable (scan_en),
    .gated_clk   (open_clk)
  );

  // A merge keeps the row, since it only happens on a matching row
  always_ff @(posedge open_clk) begin
    open_row  <= selected_row;
    open_mask <= ({ROW_BITS{take_open}} & open_mask) | set_mask;
  end

  // STORED ENTRIES
  for (genvar i = 0; i < STORED; i++) begin : g_entry
    logic                    entry_clk;
    logic [ADDRESS_BITS-1:0] row;
    logic [ROW_BITS-1:0]     mask;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (tail_index == INDEX_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      row  <= open_row;
      mask <= open_mask;
    end

    assign stored_row[i]  = row;
    assign stored_mask[i] = mask;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      open_valid   <= 1'b0;
      head_index   <= '0;
      tail_index   <= '0;
      stored_count <= '0;
      last_lane    <= '0;
    end else begin
      if (new_entry) begin
        open_valid <= 1'b1;
      end else if (issue_open) begin
        open_valid <= 1'b0;
      end
      if (pop_stored) begin
        head_index <= next_index(head_index);
      end
      if (push) begin
        tail_index <= next_index(tail_index);
      end
      stored_count <= stored_count + COUNT_BITS'(push) - COUNT_BITS'(pop_stored);
      if (head_taken != '0) begin
        last_lane <= grant_lane;
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst || !checks_armed) !(push && !pop_stored && stored_count == COUNT_BITS'(STORED)))
    else $error("bank %0d queue overflow", BANK);

endmodule
