// Crossbar at the spine centre that carries sets from each source partition to each destination.
module set_crossbar
  import voxelizer_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,

  // SOURCES
  input  logic [PARTITIONS-1:0]                        set_valid,
  input  logic [PARTITIONS-1:0][1:0]                   set_dest,
  input  logic [PARTITIONS-1:0][SET_BITS-1:0]          set_data,
  output logic [PARTITIONS-1:0][PARTITIONS-1:0]        set_credit,    // [source][destination]

  // DESTINATIONS
  output logic [PARTITIONS-1:0][PARTITIONS-1:0]        lane_valid,    // [destination][source]
  output logic [PARTITIONS-1:0][PARTITIONS-1:0][SET_BITS-1:0] lane_data,
  input  logic [PARTITIONS-1:0][PARTITIONS-1:0]        lane_credit
);

  // Assertions wait for the first reset, because any start state is legal until then.
  logic checks_armed;

  check_arm u_check_arm (
    .clk   (clk),
    .rst   (!rst_n),
    .armed (checks_armed)
  );

  localparam int CREDIT_BITS = $clog2(LANE_FIFO_DEPTH + 1);

  for (genvar source = 0; source < PARTITIONS; source++) begin : g_source
    for (genvar destination = 0; destination < PARTITIONS; destination++) begin : g_lane

      // LANE STATE
      logic [XBAR_LANE_DEPTH-1:0]               occupied;   // thermometer, entry 0 is the head
      logic [XBAR_LANE_DEPTH-1:0][SET_BITS-1:0] entry;
      logic                                     send;
      logic [CREDIT_BITS-1:0]                   credits;
      logic                                     credit_return;

      logic                                     push;
      logic [XBAR_LANE_DEPTH-1:0]               shifted;
      logic [XBAR_LANE_DEPTH-1:0]               load;
      logic [XBAR_LANE_DEPTH-1:0]               occupied_next;
      logic [CREDIT_BITS-1:0]                   credits_next;

      assign push = set_valid[source] && set_dest[source] == 2'(destination);

      // Occupancy after the head leaves
      assign shifted = send ? {1'b0, occupied[XBAR_LANE_DEPTH-1:1]} : occupied;

      // New set into the first free entry
      for (genvar index = 0; index < XBAR_LANE_DEPTH; index++) begin : g_load
        if (index == 0) begin : g_head
          assign load[index] = push && !shifted[index];
        end else begin : g_body
          assign load[index] = push && !shifted[index] && shifted[index-1];
        end
      end

      assign occupied_next = shifted | load;

      // Credit count for the destination's lane FIFO
      always_comb begin
        credits_next = credits;
        if (send && !credit_return) begin
          credits_next = credits - 1'b1;
        end
        if (!send && credit_return) begin
          credits_next = credits + 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          occupied      <= '0;
          send          <= 1'b0;
          credits       <= CREDIT_BITS'(LANE_FIFO_DEPTH);
          credit_return <= 1'b0;
        end else begin
          occupied      <= occupied_next;
          send          <= occupied_next[0] && credits_next != '0;
          credits       <= credits_next;
          credit_return <= lane_credit[destination][source];
        end
      end

      // Shift register, so that the lane leaves from a flop without a read mux
      for (genvar index = 0; index < XBAR_LANE_DEPTH; index++) begin : g_entry
        if (index < XBAR_LANE_DEPTH - 1) begin : g_inner
          always_ff @(posedge clk) begin
            if (load[index]) begin
              entry[index] <= set_data[source];
            end else if (send) begin
              entry[index] <= entry[index+1];
            end
          end
        end else begin : g_tail
          always_ff @(posedge clk) begin
            if (load[index]) begin
              entry[index] <= set_data[source];
            end
          end
        end
      end

      // The send flop is both the lane's valid and the source's credit pulse
      assign lane_valid[destination][source] = send;
      assign lane_data[destination][source]  = entry[0];
      assign set_credit[source][destination] = send;

      // CHECKS
      lane_overflow : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
        !(push && shifted[XBAR_LANE_DEPTH-1]));

      lane_credit_limit : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
        credits <= CREDIT_BITS'(LANE_FIFO_DEPTH));

    end
  end

endmodule
