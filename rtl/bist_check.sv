// Sticky BIST compare of one macro's read data against the expected background
module bist_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        check,
  input  logic        background,
  input  logic [63:0] rd_data,
  output logic        fail
);

  logic mismatch;

  assign mismatch = check & (rd_data != {64{background}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (clear) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
