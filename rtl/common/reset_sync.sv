// Reset synchronizer of plain flops, so that reset is taken and released on one clock edge.
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic first_stage;
  logic second_stage;

  // Both edges of the reset go through the flops, because every flop downstream resets
  // synchronously and must see assertion on the same edge.
  always_ff @(posedge clk) begin
    first_stage  <= rst_n_async;
    second_stage <= first_stage;
  end

  // Scan capture needs the reset port itself
  assign rst_n_sync = test_mode ? rst_n_async : second_stage;

endmodule
