// Counts the cycles in which a register file wrapper reads and writes, bound into both
// wrappers for the power estimate (scripts/power_estimate.py). It prints one line at the end
// of the run: ACTIVITY <instance> cycles <n> reads <n> writes <n> first <ns> last <ns>.
module enable_count (
  input logic clk,
  input logic rd_en,
  input logic wr_en
);
  longint cycles = 0;
  longint reads = 0;
  longint writes = 0;
  realtime first = 0;
  realtime last = 0;

  always @(posedge clk) begin
    if (cycles == 0) first = $realtime;
    last = $realtime;
    cycles <= cycles + 1;
    if (rd_en === 1'b1) reads <= reads + 1;
    if (wr_en === 1'b1) writes <= writes + 1;
  end

  final begin
    $display("ACTIVITY %m cycles %0d reads %0d writes %0d first %0.3f last %0.3f", cycles, reads, writes, first, last);
  end
endmodule

bind sram_2p_128x64 enable_count u_enable_count (.clk(clk), .rd_en(rd_en & ~scan_en), .wr_en(wr_en & ~scan_en));
bind sram_2p_64x64 enable_count u_enable_count (.clk(clk), .rd_en(rd_en & ~scan_en), .wr_en(wr_en & ~scan_en));
