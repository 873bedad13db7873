// Request payload SRAMs of the two lanes (macros 32 and 33) and their BIST collar
module payload
  import tracker_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  // Scan shift, which keeps the register files' clock gates shut
  input  logic                         scan_en,

  // Functional ports, lane 0 host and lane 1 device
  input  logic [1:0]                   write_valid,
  input  logic [1:0][INDEX_W-1:0]      write_index,
  input  payload_t [1:0]               write_data,
  input  logic [1:0]                   read_valid,
  input  logic [1:0][INDEX_W-1:0]      read_index,
  output payload_t [1:0]               read_data,

  // BIST command broadcast
  input  logic                         bist_mode,
  input  logic                         bist_valid,
  input  logic                         bist_write,
  input  logic [6:0]                   bist_addr,
  input  logic                         bist_data,
  output logic                         bist_active,
  output logic [1:0]                   bist_fail
);

  logic                bist_start;
  logic                bist_in_range;
  logic                bist_read;
  logic                bist_compare;
  logic                bist_background;
  logic [1:0]          sram_rd_en;
  logic [1:0][5:0]     sram_rd_addr;
  logic [1:0][63:0]    sram_rd_data;
  logic [1:0]          sram_wr_en;
  logic [1:0][5:0]     sram_wr_addr;
  logic [1:0][63:0]    sram_wr_data;

  // The macros decode six address bits, so a command to words 64 to 127
  // would alias onto words 0 to 63 and is dropped.
  assign bist_in_range = ~bist_addr[6];
  assign bist_read = bist_valid & ~bist_write & bist_in_range;
  assign bist_start = bist_mode & ~bist_active;

  // BIST multiplexers at every SRAM pin
  always_comb begin
    for (int lane_index = 0; lane_index < 2; lane_index++) begin
      if (bist_active) begin
        sram_rd_en[lane_index] = bist_read;
        sram_rd_addr[lane_index] = bist_addr[5:0];
        sram_wr_en[lane_index] = bist_valid & bist_write & bist_in_range;
        sram_wr_addr[lane_index] = bist_addr[5:0];
        sram_wr_data[lane_index] = {64{bist_data}};
      end else begin
        sram_rd_en[lane_index] = read_valid[lane_index];
        sram_rd_addr[lane_index] = read_index[lane_index];
        sram_wr_en[lane_index] = write_valid[lane_index];
        sram_wr_addr[lane_index] = write_index[lane_index];
        sram_wr_data[lane_index] = 64'(write_data[lane_index]);
      end
      read_data[lane_index] = sram_rd_data[lane_index][PAYLOAD_W-1:0];
    end
  end

  sram_2p_64x64 u_payload_host (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (sram_rd_en[0]),
    .rd_addr (sram_rd_addr[0]),
    .rd_data (sram_rd_data[0]),
    .wr_en   (sram_wr_en[0]),
    .wr_addr (sram_wr_addr[0]),
    .wr_data (sram_wr_data[0])
  );

  sram_2p_64x64 u_payload_device (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (sram_rd_en[1]),
    .rd_addr (sram_rd_addr[1]),
    .rd_data (sram_rd_data[1]),
    .wr_en   (sram_wr_en[1]),
    .wr_addr (sram_wr_addr[1]),
    .wr_data (sram_wr_data[1])
  );

  // Read data is compared in the cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
      bist_compare <= 1'b0;
    end else begin
      bist_active <= bist_mode;
      bist_compare <= bist_active & bist_read;
    end
  end

  always_ff @(posedge clk) begin
    bist_background <= bist_data;
  end

  bist_check u_check_host (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (bist_start),
    .check      (bist_compare),
    .background (bist_background),
    .rd_data    (sram_rd_data[0]),
    .fail       (bist_fail[0])
  );

  bist_check u_check_device (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (bist_start),
    .check      (bist_compare),
    .background (bist_background),
    .rd_data    (sram_rd_data[1]),
    .fail       (bist_fail[1])
  );

endmodule
