// Single-port SRAM of the edge queue, one access a cycle, read data one cycle after the read.
module edge_queue_ram (
  input  logic       clk,
  input  logic       enable,
  input  logic       write,
  input  logic [7:0] address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  fakeram7_256x256 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
