// Lowest set bit of a vector, as a one-hot vector
module first_one #(
  parameter int WIDTH = 40
) (
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] first
);

  logic [WIDTH-1:0] below;

  // Bit i of below is the OR of value[i-1:0], built as a log-depth prefix
  always_comb begin
    below = {value[WIDTH-2:0], 1'b0};
    for (int step = 1; step < WIDTH; step = step * 2) begin
      below = below | (below << step);
    end
  end

  assign first = value & ~below;

endmodule
