// Single-port SRAM of the sine table, one access a cycle, read data one cycle after the read.
module sine_ram (
  input  logic       clk,
  input  logic       enable,
  input  logic       write,
  input  logic [7:0] address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  fakeram7_256x32 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
