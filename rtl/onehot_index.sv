// Index of the set bit of a one-hot vector
module onehot_index #(
  parameter int WIDTH = 40,
  parameter int INDEX_W = 6
) (
  input  logic [WIDTH-1:0]   onehot,
  output logic [INDEX_W-1:0] index
);

  // Bit b of the index is the OR of the inputs whose position has bit b set
  always_comb begin
    for (int b = 0; b < INDEX_W; b++) begin
      logic [WIDTH-1:0] members;
      for (int i = 0; i < WIDTH; i++) begin
        members[i] = onehot[i] & ((i >> b) % 2 == 1);
      end
      index[b] = |members;
    end
  end

endmodule
