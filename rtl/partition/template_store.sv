// Template points of the two bodies, four to a word, with lane writes by read-modify-write.
module template_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        issue,
  input  logic [9:0]  point_index,
  input  logic [1:0]  point_lane,
  input  logic        cfg_valid,
  input  logic [9:0]  cfg_address,
  input  logic [31:0] cfg_data,
  output logic [31:0] point
);

  // SRAM CONTROL
  // A configuration write reads its word, merges the lane as the word register takes the read
  // data, and writes the word register back three cycles after the read.
  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic         read_arrived;
  logic         cfg_read;
  logic         cfg_merge;
  logic         cfg_write;
  logic [127:0] read_data;
  logic [127:0] word;

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable   <= 1'b0;
      ram_write    <= 1'b0;
      read_arrived <= 1'b0;
      cfg_read     <= 1'b0;
      cfg_merge    <= 1'b0;
      cfg_write    <= 1'b0;
    end else begin
      ram_enable   <= (issue && point_index[1:0] == 2'd0) || cfg_valid || cfg_write;
      ram_write    <= cfg_write;
      read_arrived <= ram_enable && !ram_write;
      cfg_read     <= cfg_valid;
      cfg_merge    <= cfg_read;
      cfg_write    <= cfg_merge;
    end
  end

  always_ff @(posedge clk)
    ram_address <= cfg_valid || cfg_write ? cfg_address[9:2] : point_index[9:2];

  template_ram u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (word),
    .read_data  (read_data)
  );

  // WORD REGISTER
  always_ff @(posedge clk) begin
    if (read_arrived) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (cfg_merge && cfg_address[1:0] == 2'(lane))
          word[32*lane +: 32] <= cfg_data;
        else
          word[32*lane +: 32] <= read_data[32*lane +: 32];
      end
    end
  end

  assign point = word[32*point_lane +: 32];

endmodule
