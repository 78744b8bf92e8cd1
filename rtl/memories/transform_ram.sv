// Single-port SRAM of the transform buffer, one access a cycle, read data one cycle after the read.
module transform_ram (
  input  logic       clk,
  input  logic       enable,
  input  logic       write,
  input  logic [5:0] address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
