// Configuration write strobes to the front end and the partitions.
module config_bus
  import voxelizer_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // REGISTER BRIDGE
  input  logic                  sine_request,
  input  logic                  link_request,
  input  logic                  template_request,
  input  logic [11:0]           config_address,
  input  logic [31:0]           config_data,

  // FRONT END
  output logic                  sine_write,
  output logic [7:0]            sine_address,
  output logic [31:0]           sine_data,
  output logic                  link_write,
  output logic [5:0]            link_address,
  output logic [31:0]           link_data,

  // PARTITIONS
  output logic [PARTITIONS-1:0] cfg_valid,
  output logic [9:0]            cfg_addr,
  output logic [31:0]           cfg_data
);

  // STROBES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sine_write <= 1'b0;
      link_write <= 1'b0;
      cfg_valid  <= '0;
    end else begin
      sine_write <= sine_request;
      link_write <= link_request;
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        cfg_valid[partition] <= template_request && config_address[11:10] == 2'(partition);
      end
    end
  end

  // Address and data come straight from the bridge copy, which holds until the next request
  assign sine_address = config_address[7:0];
  assign sine_data    = config_data;
  assign link_address = config_address[5:0];
  assign link_data    = config_data;
  assign cfg_addr     = config_address[9:0];
  assign cfg_data     = config_data;

endmodule
