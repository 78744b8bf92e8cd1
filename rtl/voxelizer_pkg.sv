// Sizes, field positions and register addresses shared by the voxelizer and its partitions.
package voxelizer_pkg;

  // SIZING
  localparam int BANK_QUEUE_DEPTH   = 4;     // entries per bank queue, 4 to 16
  localparam int SET_FIFO_DEPTH     = 8;     // set_output FIFO in each partition
  localparam int XBAR_LANE_DEPTH    = 4;     // crossbar buffer per lane, covers the source credit loop
  localparam int LANE_FIFO_DEPTH    = 4;     // lane_input buffer per source, covers the crossbar credit loop
  localparam int DRAIN_BUFFER_DEPTH = 8;     // drain_merge buffer per partition, covers the row credit loop
  localparam int PARTITIONS         = 4;

  // SCAN
  localparam int PARTITION_SCAN_CHAINS = 16;
  localparam int TOP_SCAN_CHAINS       = 20;
  localparam int SCAN_CHAINS           = PARTITIONS * PARTITION_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // EDGE RECORD
  localparam int JOINTS          = 7;
  localparam int EDGE_START_LSB  = 0;        // joint j at [16j+15:16j]
  localparam int EDGE_END_LSB    = 112;      // joint j at [112+16j+15:112+16j]
  localparam int EDGE_POSES_LSB  = 224;      // pose count minus one, 5 bits
  localparam int EDGE_TAG_LSB    = 229;      // 16 bits
  localparam int EDGE_RESERVED_LSB = 245;    // 11 bits, must be zero

  // TRANSFORM WORD
  localparam int ELEMENT_BITS     = 20;      // element i at [20i+19:20i], row-major 3x4
  localparam int ELEMENTS         = 12;
  localparam int ROTATION_FRAC    = 18;
  localparam int TRANSLATION_FRAC = 10;
  localparam int XFORM_BODY_LSB   = 240;     // body index, 3 bits
  localparam int XFORM_LAST_BIT   = 243;     // last pose of the edge

  // TEMPLATE POINT
  localparam int POINT_COORD_BITS = 10;      // x [9:0], y [19:10], z [29:20], quarter voxels
  localparam int POINT_VALID_BIT  = 30;

  // SET ON A LANE
  localparam int SET_BITS       = 17;        // {marker, bank[1:0], address[7:0], x[5:0]}
  localparam int SET_X_LSB      = 0;
  localparam int SET_ADDR_LSB   = 6;
  localparam int SET_BANK_LSB   = 14;
  localparam int SET_MARKER_BIT = 16;

  // GRID
  localparam int GRID_BITS  = 6;
  localparam int ROW_BITS   = 64;
  localparam int BANK_WORDS = 256;
  localparam int LOCAL_ROWS = 1024;

  // REGISTER MAP, word addresses
  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_STATUS      = 16'h0001;
  localparam logic [15:0] REG_ERROR       = 16'h0002;
  localparam logic [15:0] REG_EDGE_COUNT  = 16'h0003;
  localparam logic [15:0] REG_PARAMETERS  = 16'h0004;
  localparam logic [15:0] REG_SINE_BASE   = 16'h0100;   // 256 words
  localparam logic [15:0] REG_LINK_BASE   = 16'h0200;   // 64 words, 8 per transform word
  localparam logic [15:0] REG_TEMPLATE_BASE = 16'h1000; // 4 x 1024 words
  localparam logic [31:0] BLOCK_ID        = 32'h564F_5831;

endpackage
