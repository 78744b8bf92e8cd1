// Swept-volume voxelizer: front end, four grid partitions and the spine units between them.
module voxelizer
  import voxelizer_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,

  // EDGE STREAM
  input  logic                   edge_valid,
  output logic                   edge_ready,
  input  logic [255:0]           edge_data,

  // RESULT STREAM
  output logic                   result_valid,
  input  logic                   result_ready,
  output logic [255:0]           result_data,
  output logic                   result_last,
  output logic [15:0]            result_tag,

  // REGISTER PORT
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  // TEST
  input  logic                   scan_en,
  input  logic                   test_mode,
  // The top's own chain inputs stay open until the chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  logic core_rst_n;
  logic register_rst_n;
  logic register_rst_clk_n;

  reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_rst_n)
  );

  reset_sync u_register_reset (
    .clk         (reg_clk),
    .rst_n_async (reg_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (register_rst_n)
  );

  // The register port's reset in the core clock's domain, for the flag of a rejected
  // configuration write, which only both resets together clear. It crosses from a reg_clk flop
  // rather than from the port, because in shift the port is timed 3 ns after reg_clk and could
  // not meet the crossing bound into clk, and test_mode bypasses both synchronizers.
  logic register_rst_held_n;

  always_ff @(posedge reg_clk)
    register_rst_held_n <= register_rst_n;

  reset_sync u_register_reset_clk (
    .clk         (clk),
    .rst_n_async (register_rst_held_n),
    .test_mode   (test_mode),
    .rst_n_sync  (register_rst_clk_n)
  );

  // FRONT END
  logic                  grid_ready;
  logic                  grid_cleared;
  logic                  sine_write;
  logic [7:0]            sine_address;
  logic [31:0]           sine_data;
  logic                  link_write;
  logic [5:0]            link_address;
  logic [31:0]           link_data;
  logic                  xform_valid;
  logic [255:0]          xform_data;
  logic [PARTITIONS-1:0] xform_credit;
  logic [15:0]           drain_tag;
  logic [8:0]            queue_count;
  logic                  front_busy;
  logic                  reserved_seen;

  front_end u_front_end (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .edge_valid   (edge_valid),
    .edge_ready   (edge_ready),
    .edge_data    (edge_data),
    .grid_ready   (grid_ready),
    .reserved_seen (reserved_seen),
    .sine_write   (sine_write),
    .sine_address (sine_address),
    .sine_data    (sine_data),
    .link_write   (link_write),
    .link_address (link_address),
    .link_data    (link_data),
    .xform_valid  (xform_valid),
    .xform_data   (xform_data),
    .xform_credit (xform_credit),
    .grid_cleared (grid_cleared),
    .drain_tag    (drain_tag),
    .queue_count  (queue_count),
    .front_busy   (front_busy),
    .scan_en      (scan_en)
  );

  // PARTITIONS
  logic [PARTITIONS-1:0]                               cfg_valid;
  logic [9:0]                                          cfg_addr;
  logic [31:0]                                         cfg_data;
  logic [PARTITIONS-1:0]                               set_valid;
  logic [PARTITIONS-1:0][1:0]                          set_dest;
  logic [PARTITIONS-1:0][SET_BITS-1:0]                 set_data;
  logic [PARTITIONS-1:0][PARTITIONS-1:0]               set_credit;    // [source][destination]
  logic [PARTITIONS-1:0][PARTITIONS-1:0]               lane_valid;    // [destination][source]
  logic [PARTITIONS-1:0][PARTITIONS-1:0][SET_BITS-1:0] lane_data;
  logic [PARTITIONS-1:0][PARTITIONS-1:0]               lane_credit;
  logic [PARTITIONS-1:0]                               sets_done;
  logic                                                drain_start;
  logic [PARTITIONS-1:0]                               row_valid;
  logic [PARTITIONS-1:0][ROW_BITS-1:0]                 row_data;
  logic                                                row_credit;
  logic [PARTITIONS-1:0]                               clear_done;

  voxel_partition u_partition_sw (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .partition_id (2'd0),
    .xform_valid  (xform_valid),
    .xform_data   (xform_data),
    .xform_credit (xform_credit[0]),
    .cfg_valid    (cfg_valid[0]),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .set_valid    (set_valid[0]),
    .set_dest     (set_dest[0]),
    .set_data     (set_data[0]),
    .set_credit   (set_credit[0]),
    .lane_valid   (lane_valid[0]),
    .lane_data    (lane_data[0]),
    .lane_credit  (lane_credit[0]),
    .sets_done    (sets_done[0]),
    .drain_start  (drain_start),
    .row_valid    (row_valid[0]),
    .row_data     (row_data[0]),
    .row_credit   (row_credit),
    .clear_done   (clear_done[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:0]),
    .scan_out     (scan_out[15:0])
  );

  voxel_partition u_partition_se (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .partition_id (2'd1),
    .xform_valid  (xform_valid),
    .xform_data   (xform_data),
    .xform_credit (xform_credit[1]),
    .cfg_valid    (cfg_valid[1]),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .set_valid    (set_valid[1]),
    .set_dest     (set_dest[1]),
    .set_data     (set_data[1]),
    .set_credit   (set_credit[1]),
    .lane_valid   (lane_valid[1]),
    .lane_data    (lane_data[1]),
    .lane_credit  (lane_credit[1]),
    .sets_done    (sets_done[1]),
    .drain_start  (drain_start),
    .row_valid    (row_valid[1]),
    .row_data     (row_data[1]),
    .row_credit   (row_credit),
    .clear_done   (clear_done[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[31:16]),
    .scan_out     (scan_out[31:16])
  );

  voxel_partition u_partition_nw (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .partition_id (2'd2),
    .xform_valid  (xform_valid),
    .xform_data   (xform_data),
    .xform_credit (xform_credit[2]),
    .cfg_valid    (cfg_valid[2]),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .set_valid    (set_valid[2]),
    .set_dest     (set_dest[2]),
    .set_data     (set_data[2]),
    .set_credit   (set_credit[2]),
    .lane_valid   (lane_valid[2]),
    .lane_data    (lane_data[2]),
    .lane_credit  (lane_credit[2]),
    .sets_done    (sets_done[2]),
    .drain_start  (drain_start),
    .row_valid    (row_valid[2]),
    .row_data     (row_data[2]),
    .row_credit   (row_credit),
    .clear_done   (clear_done[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[47:32]),
    .scan_out     (scan_out[47:32])
  );

  voxel_partition u_partition_ne (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .partition_id (2'd3),
    .xform_valid  (xform_valid),
    .xform_data   (xform_data),
    .xform_credit (xform_credit[3]),
    .cfg_valid    (cfg_valid[3]),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .set_valid    (set_valid[3]),
    .set_dest     (set_dest[3]),
    .set_data     (set_data[3]),
    .set_credit   (set_credit[3]),
    .lane_valid   (lane_valid[3]),
    .lane_data    (lane_data[3]),
    .lane_credit  (lane_credit[3]),
    .sets_done    (sets_done[3]),
    .drain_start  (drain_start),
    .row_valid    (row_valid[3]),
    .row_data     (row_data[3]),
    .row_credit   (row_credit),
    .clear_done   (clear_done[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[63:48]),
    .scan_out     (scan_out[63:48])
  );

  // Chains of the top's own flops are stitched after placement
  assign scan_out[SCAN_CHAINS-1:PARTITIONS*PARTITION_SCAN_CHAINS] = '0;

  // CROSSBAR
  set_crossbar u_set_crossbar (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .set_valid   (set_valid),
    .set_dest    (set_dest),
    .set_data    (set_data),
    .set_credit  (set_credit),
    .lane_valid  (lane_valid),
    .lane_data   (lane_data),
    .lane_credit (lane_credit)
  );

  // DRAIN
  logic        rows_pending;
  logic [31:0] edge_count;

  drain_merge u_drain_merge (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .sets_done    (sets_done),
    .drain_start  (drain_start),
    .row_valid    (row_valid),
    .row_data     (row_data),
    .row_credit   (row_credit),
    .clear_done   (clear_done),
    .drain_tag    (drain_tag),
    .grid_ready   (grid_ready),
    .grid_cleared (grid_cleared),
    .rows_pending (rows_pending),
    .edge_count   (edge_count),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .result_last  (result_last),
    .result_tag   (result_tag)
  );

  // REGISTERS
  logic        sine_request;
  logic        link_request;
  logic        template_request;
  logic [11:0] config_address;
  logic [31:0] config_data;

  register_bridge u_register_bridge (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (register_rst_n),
    .port_rst_n       (register_rst_clk_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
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

  config_bus u_config_bus (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .sine_request     (sine_request),
    .link_request     (link_request),
    .template_request (template_request),
    .config_address   (config_address),
    .config_data      (config_data),
    .sine_write       (sine_write),
    .sine_address     (sine_address),
    .sine_data        (sine_data),
    .link_write       (link_write),
    .link_address     (link_address),
    .link_data        (link_data),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data)
  );

endmodule
