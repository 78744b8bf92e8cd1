// Edge port skid buffer and the edge queue ring.
module edge_input
  import voxelizer_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,            // synchronized core reset, clears edge_ready only
  input  logic         rst,              // the same reset registered once more, active high

  input  logic         edge_valid,
  output logic         edge_ready,
  input  logic [255:0] edge_data,        // reserved bits reach reserved_seen alone
  input  logic         grid_ready,
  output logic         reserved_seen,    // the record accepted at the last edge had a reserved bit set

  input  logic         record_read,      // one-cycle pulse, only while record_available
  output logic         record_available,
  output logic         record_valid,     // record_data holds the record read two cycles after the pulse
  output logic [255:0] record_data,

  output logic [8:0]   queue_count,
  output logic         busy
);

  localparam int RECORD_BITS = EDGE_RESERVED_LSB;

  logic                   accept;
  logic                   pop;
  logic                   head_valid;
  logic                   skid_valid;
  logic [RECORD_BITS-1:0] head_record;
  logic [RECORD_BITS-1:0] skid_record;
  logic                   head_load;
  logic                   head_valid_next;
  logic                   skid_valid_next;
  logic [1:0]             held_next;

  logic [7:0]             write_pointer;
  logic [7:0]             read_pointer;
  logic [8:0]             stored_count;
  logic [8:0]             stored_count_next;
  logic [8:0]             queue_count_next;
  (* keep *) logic [8:0] count_hold;  // kept apart, or synthesis folds accept back into the adder
  (* keep *) logic [8:0] count_take;
  logic                   read_next;
  logic                   write_next;

  logic                   ram_enable;
  logic                   ram_write;
  logic [7:0]             ram_address;

  // SKID BUFFER
  assign accept = edge_valid & edge_ready;
  assign pop    = ram_enable & ram_write;

  assign head_valid_next = pop ? (skid_valid | accept) : (head_valid | accept);
  assign skid_valid_next = pop ? (skid_valid & accept) : (skid_valid | (head_valid & accept));
  assign head_load       = pop ? (skid_valid | accept) : (~head_valid & accept);
  assign held_next       = {1'b0, head_valid_next} + {1'b0, skid_valid_next};

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load)
      head_record <= (pop & skid_valid) ? skid_record : edge_data[RECORD_BITS-1:0];
    if (accept & (pop ? skid_valid : head_valid))
      skid_record <= edge_data[RECORD_BITS-1:0];
  end

  // RESERVED BITS
  // An edge port register like the skid registers, so nothing but the OR and the accept may go
  // ahead of it. It needs no reset, because accept is low from the edge at which reset takes hold.
  always_ff @(posedge clk)
    reserved_seen <= accept & (|edge_data[255:EDGE_RESERVED_LSB]);

  // QUEUE COMMAND
  // Reads win, so the head waits a cycle whenever the interpolator fetches.
  assign read_next  = record_read;
  assign write_next = ~read_next & head_valid_next;

  // A record counts as stored from the cycle of its SRAM write, which keeps edge_valid
  // out of the path to record_available.
  assign stored_count_next = stored_count + {8'd0, pop} - {8'd0, read_next};

  // Both queue counts are formed from registers alone and accept only selects between them,
  // since edge_valid arrives late in the cycle (410 ps of the period outside).
  assign count_hold        = queue_count - {8'd0, read_next};
  assign count_take        = queue_count + 9'd1 - {8'd0, read_next};
  assign queue_count_next  = accept ? count_take : count_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable       <= 1'b0;
      ram_write        <= 1'b0;
      ram_address      <= 8'd0;
      write_pointer    <= 8'd0;
      read_pointer     <= 8'd0;
      stored_count     <= 9'd0;
      queue_count      <= 9'd0;
      record_available <= 1'b0;
      record_valid     <= 1'b0;
    end else begin
      ram_enable       <= read_next | write_next;
      ram_write        <= write_next;
      ram_address      <= read_next ? read_pointer : write_pointer;
      write_pointer    <= write_pointer + {7'd0, write_next};
      read_pointer     <= read_pointer + {7'd0, read_next};
      stored_count     <= stored_count_next;
      queue_count      <= queue_count_next;
      record_available <= stored_count_next != 9'd0;
      record_valid     <= ram_enable & ~ram_write;
    end
  end

  edge_queue_ram u_edge_queue (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data ({{(256-RECORD_BITS){1'b0}}, head_record}),
    .read_data  (record_data)
  );

  // READY
  // The port register takes the synchronized reset itself, one cycle ahead of the
  // logic behind it, so no record is accepted at an edge where that logic resets.
  always_ff @(posedge clk) begin
    if (!rst_n)
      edge_ready <= 1'b0;
    else
      edge_ready <= ~rst & grid_ready & (held_next != 2'd2) & ~queue_count_next[8];
  end

  assign busy = accept | (queue_count != 9'd0);

endmodule
