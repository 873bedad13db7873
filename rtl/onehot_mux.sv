// AND-OR multiplexer with a one-hot select
module onehot_mux #(
  parameter int COUNT = 40,
  parameter int WIDTH = 16
) (
  input  logic [COUNT-1:0]            select,
  input  logic [COUNT-1:0][WIDTH-1:0] data,
  output logic [WIDTH-1:0]            result
);

  always_comb begin
    for (int w = 0; w < WIDTH; w++) begin
      logic [COUNT-1:0] column;
      for (int i = 0; i < COUNT; i++) begin
        column[i] = data[i][w] & select[i];
      end
      result[w] = |column;
    end
  end

endmodule
