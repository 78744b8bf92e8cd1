// The clk half of the register bridge, with the register file and address decode.
module register_core
  import voxelizer_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,     // reg_rst_n, synchronized to clk

  // HOST SIDE
  input  logic        request,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  output logic        core_ack,
  output logic [31:0] core_rdata,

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

  // HANDSHAKE
  localparam int SETTLE_CYCLES = 10;

  logic                             request_sync;
  logic                             waiting;        // copy taken, not yet acknowledged
  logic [$clog2(SETTLE_CYCLES)-1:0] settle;         // cycles left until a configuration write lands
  logic                             take;
  logic                             perform;
  logic                             config_write;
  logic                             finish;

  sync_2ff u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // A core reset only stops new work. The states fall to idle with the request alone, so an
  // acknowledge and its read data survive the reset and a waiting request is kept for release.
  assign take    = request_sync && !waiting && !core_ack && rst_n;
  assign perform = request_sync && waiting && settle == '0 && rst_n && grid_ready;

  // A configuration write is acknowledged only once it has landed in its unit. A reset inside
  // that window may have cut it short, so the settle count is dropped and the write repeated
  // after release. Repeating a configuration write is harmless.
  assign finish = (perform && !config_write) || (settle == 1 && rst_n);

  always_ff @(posedge clk) begin
    waiting  <= request_sync && (take || (waiting && !finish));
    core_ack <= request_sync && (core_ack || finish);
  end

  always_ff @(posedge clk) begin
    if (!request_sync || !rst_n) begin
      settle <= '0;
    end else if (perform && config_write) begin
      settle <= $bits(settle)'(SETTLE_CYCLES);
    end else if (settle != '0) begin
      settle <= settle - 1'b1;
    end
  end

  // REQUEST COPY
  logic        copy_write;
  logic [15:0] copy_address;
  logic [31:0] copy_data;

  always_ff @(posedge clk) begin
    if (take) begin
      copy_write   <= request_write;
      copy_address <= request_address;
      copy_data    <= request_data;
    end
  end

  // DECODE
  logic busy;
  logic register_hit;
  logic sine_hit;
  logic link_hit;
  logic template_hit;
  logic config_hit;

  assign busy         = front_busy || rows_pending;
  assign register_hit = copy_address <= REG_PARAMETERS;
  assign sine_hit     = copy_address[15:8] == REG_SINE_BASE[15:8];
  assign link_hit     = copy_address[15:6] == REG_LINK_BASE[15:6];
  assign template_hit = copy_address[15:12] == REG_TEMPLATE_BASE[15:12];
  assign config_hit   = sine_hit || link_hit || template_hit;
  assign config_write = copy_write && config_hit && !busy;

  // ERROR
  logic [2:0] error;                              // [2] reserved bit, [1] unmapped address, [0] write while busy

  // A rejected configuration write is acknowledged at once, and its acknowledge survives a core
  // reset, so its flag must too: a core reset alone keeps ERROR[0], and only both resets held
  // together clear it.
  always_ff @(posedge clk) begin
    if (!rst_n && !port_rst_n) begin
      error[0] <= 1'b0;
    end else if (perform && copy_write && config_hit && busy) begin
      error[0] <= 1'b1;
    end else if (perform && copy_write && copy_address == REG_ERROR && copy_data[0]) begin
      error[0] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error[1] <= 1'b0;
    end else if (perform) begin
      if (copy_write && copy_address == REG_ERROR && copy_data[1]) begin
        error[1] <= 1'b0;
      end
      if (!register_hit && !config_hit) begin
        error[1] <= 1'b1;
      end
    end
  end

  // The reserved-bit flag is set outside register accesses too, and the set wins over a clear
  // performed at the same edge.
  always_ff @(posedge clk) begin
    if (!rst_n)
      error[2] <= 1'b0;
    else if (reserved_seen)
      error[2] <= 1'b1;
    else if (perform && copy_write && copy_address == REG_ERROR && copy_data[2])
      error[2] <= 1'b0;
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (copy_address)
      REG_ID:         read_value = BLOCK_ID;
      REG_STATUS:     read_value = {7'b0, queue_count, 14'b0, grid_ready, busy};
      REG_ERROR:      read_value = {29'b0, error};
      REG_EDGE_COUNT: read_value = edge_count;
      REG_PARAMETERS: read_value = 32'(BANK_QUEUE_DEPTH);
      default:        read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      core_rdata <= read_value;
    end
  end

  // CONFIGURATION
  assign sine_request     = perform && config_write && sine_hit;
  assign link_request     = perform && config_write && link_hit;
  assign template_request = perform && config_write && template_hit;
  assign config_address   = copy_address[11:0];
  assign config_data      = copy_data;

endmodule
