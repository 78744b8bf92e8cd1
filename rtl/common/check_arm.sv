// Arming of a unit's assertions. Any start state is legal until the first reset, and a start
// state can itself look like a reset of up to two edges before the real one arrives: a
// partition's registered reset may start at 1 and fall on the first edge, before the top's
// synchronizer has passed the reset on. With every register starting at 1, arming on the first
// edge in reset fired the drain check in gate-level simulation. The assertions therefore arm
// once reset has been seen on three edges in a row. The logic feeds only assertions.
module check_arm (
  input  logic clk,
  input  logic rst,
  output logic armed
);

  logic [1:0] reset_edges;

  initial begin
    reset_edges = 2'd0;
    armed       = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst)
      reset_edges <= 2'd0;
    else if (reset_edges != 2'd3)
      reset_edges <= reset_edges + 2'd1;
    if (rst && reset_edges == 2'd2)
      armed <= 1'b1;
  end

endmodule
