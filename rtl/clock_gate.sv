// Clock gate of one register file clock port: the kit's integrated clock gate, whose latch
// takes the enable while the clock is low, so that the gated clock passes whole pulses only.
// The gate opens in a cycle whose enable is set while scan_en is low. During scan shift the
// enables come from flops full of shift data, so the gate stays shut and the register file
// keeps its contents; in capture cycles scan_en is low and the enable acts as in mission mode.
// The cell's own test input could only open it, so it is tied low.
// The x4 drive gives the register file's 25 fF clock pin about 70 ps of slew at SS.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic gate_enable;

  assign gate_enable = enable & ~scan_en;

  ICGx4_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (1'b0),
    .GCLK (gated_clk)
  );

endmodule
