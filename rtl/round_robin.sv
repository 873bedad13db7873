// Round-robin pick of one request, searching upward from above the last grant
module round_robin #(
  parameter int WIDTH = 40
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_below;
  logic [WIDTH-1:0] request_below;
  logic             use_masked;

  // Bit i of a prefix vector is the OR of the bits below i
  always_comb begin
    masked = request & above;
    masked_below = {masked[WIDTH-2:0], 1'b0};
    request_below = {request[WIDTH-2:0], 1'b0};
    for (int step = 1; step < WIDTH; step = step * 2) begin
      masked_below = masked_below | (masked_below << step);
      request_below = request_below | (request_below << step);
    end
    use_masked = |masked;
    grant = use_masked ? (masked & ~masked_below) : (request & ~request_below);
  end

  // The bits above the grant are the prefix of the vector it came from
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above <= '0;
    end else if (advance) begin
      above <= use_masked ? masked_below : request_below;
    end
  end

endmodule
