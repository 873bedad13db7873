// Two-stage registered copy of rst_n for the slice's internal logic
module reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic rst_int_n
);

  logic stage_n;

  always_ff @(posedge clk) begin
    stage_n <= rst_n;
    rst_int_n <= stage_n;
  end

endmodule
