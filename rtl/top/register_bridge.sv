// Register port bridge between reg_clk and the core clock.
module register_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        port_rst_n,       // reg_rst_n synchronized to clk

  // HOST
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // BLOCK STATE
  input  logic        front_busy,
  input  logic        rows_pending,
  input  logic        grid_ready,
  input  logic [8:0]  queue_count,
  input  logic [31:0] edge_count,
  input  logic        reserved_seen,

  // CONFIGURATION WRITES
  output logic        sine_request,
  output logic        link_request,
  output logic        template_request,
  output logic [11:0] config_address,
  output logic [31:0] config_data
);

  // CROSSING
  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        core_ack;
  logic [31:0] core_rdata;

  // REG_CLK HALF
  register_port u_register_port (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata)
  );

  // CLK HALF
  register_core u_register_core (
    .clk              (clk),
    .rst_n            (rst_n),
    .port_rst_n       (port_rst_n),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .core_ack         (core_ack),
    .core_rdata       (core_rdata),
    .front_busy       (front_busy),
    .rows_pending     (rows_pending),
    .grid_ready       (grid_ready),
    .queue_count      (queue_count),
    .edge_count       (edge_count),
    .reserved_seen    (reserved_seen),
    .sine_request     (sine_request),
    .link_request     (link_request),
    .template_request (template_request),
    .config_address   (config_address),
    .config_data      (config_data)
  );

endmodule
