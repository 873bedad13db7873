// Model of the kit's integrated clock gate for the project's own Verilator and Icarus runs,
// written from the cell's Liberty function: the latch follows ENA | SE while CLK is low, and
// GCLK is CLK AND the latch. Sign-off's own simulations take the cell from its Liberty.
module ICGx4_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;
endmodule
