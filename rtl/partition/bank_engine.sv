// Read-modify-write control of one bitmask bank, with its drain and clear accesses.
module bank_engine
  import voxelizer_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // BANK QUEUE
  input  logic                          issue,
  input  logic [$clog2(BANK_WORDS)-1:0] issue_row,
  input  logic [ROW_BITS-1:0]           issue_mask,
  input  logic [ROW_BITS-1:0]           late_mask,
  output logic                          port_free,
  output logic                          reading_valid,
  output logic [$clog2(BANK_WORDS)-1:0] reading_row,
  output logic                          busy,          // a write is pending

  // DRAIN AND CLEAR
  input  logic                          drain_read,
  input  logic                          zero_write,
  input  logic [$clog2(BANK_WORDS)-1:0] drain_address,
  output logic [ROW_BITS-1:0]           read_data,

  // SRAM
  output logic                          ram_enable,
  output logic                          ram_write,
  output logic [$clog2(BANK_WORDS)-1:0] ram_address,
  output logic [ROW_BITS-1:0]           ram_write_data,
  input  logic [ROW_BITS-1:0]           ram_read_data
);

  // Assertions wait for the first reset, because any start state is legal until then.
  logic checks_armed;

  check_arm u_check_arm (
    .clk   (clk),
    .rst   (rst),
    .armed (checks_armed)
  );

  localparam int ADDRESS_BITS = $clog2(BANK_WORDS);

  // READ STAGE
  logic                    read_valid;
  logic                    read_zero;    // drain read, zero goes back
  logic [ADDRESS_BITS-1:0] read_row;
  logic [ROW_BITS-1:0]     read_mask;

  // WRITE STAGE
  logic                    write_valid;
  logic                    write_keep;   // merged row goes back, else zero
  logic [ADDRESS_BITS-1:0] write_row;

  logic                    any_read;

  assign any_read = issue | drain_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid  <= 1'b0;
      write_valid <= 1'b0;
      write_keep  <= 1'b0;
    end else begin
      read_valid  <= any_read;
      write_valid <= read_valid;
      write_keep  <= read_valid & !read_zero;
    end
  end

  always_ff @(posedge clk) begin
    read_zero <= drain_read;
    read_row  <= drain_read ? drain_address : issue_row;
    read_mask <= issue_mask;
    write_row <= read_row;
  end

  // Read data are registered as they leave the SRAM, with the sets that met the row in flight
  always_ff @(posedge clk) begin
    read_data <= ram_read_data | read_mask | late_mask;
  end

  // SRAM PORT
  // The write goes two cycles after its read and wins the port
  assign ram_enable     = write_valid | zero_write | any_read;
  assign ram_write      = write_valid | zero_write;
  assign ram_address    = write_valid ? write_row : ((drain_read | zero_write) ? drain_address : issue_row);
  assign ram_write_data = {ROW_BITS{write_keep}} & read_data;

  // QUEUE STATUS
  assign port_free     = !write_valid & !zero_write & !drain_read;
  assign reading_valid = read_valid;
  assign reading_row   = read_row;
  assign busy          = read_valid | write_valid;

  // CHECKS
  assert property (@(posedge clk) disable iff (rst || !checks_armed) !(ram_write && any_read))
    else $error("read and write in one cycle");

  assert property (@(posedge clk) disable iff (rst || !checks_armed) !(any_read && read_valid && ram_address == read_row))
    else $error("read of row %0d with its write pending", ram_address);

endmodule
