// 128x64 two-port register file, one read and one write a cycle
module sram_2p_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data
);

  // Each clock port pulses only in a cycle that uses it: a read, or a write, whether from a
  // lookup, the initialization sweep, BIST or the payload buffer. Neither pulses while scan
  // shifts (scan_en high). The register file's own enables are tied high, since a clock
  // pulse comes only in a cycle that uses the port: the enables then carry no timing path, and
  // the hold buffers that the register file's enable pins needed (about 50 ps of hold) stay
  // off the gate's enable, whose clock comes a gate delay ahead of the register file's.
  logic read_clk;
  logic write_clk;

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (rd_en),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (wr_en),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (1'b1),
    .wen_in    (1'b1),
    .raddr_in  (rd_addr),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rd_data)
  );

endmodule
