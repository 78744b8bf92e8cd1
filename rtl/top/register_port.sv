// The reg_clk half of the register bridge, facing the host.
module register_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // HOST
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CORE
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  // REQUEST
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    request_write   <= reg_write;
    request_address <= reg_addr;
    request_data    <= reg_wdata;
  end

  // ACKNOWLEDGE
  logic ack_sync;

  sync_2ff u_ack_sync (
    .clk      (reg_clk),
    .async_in (core_ack),
    .sync_out (ack_sync)
  );

  // Read data are stable in the core from its acknowledge until the request falls
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= ack_sync;
      if (ack_sync && !reg_ack) begin
        reg_rdata <= core_rdata;
      end
    end
  end

endmodule
