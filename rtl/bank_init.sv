// Writes every entry of both sub-tables invalid after reset and after BIST
module bank_init
  import dir_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_mode,
  input  logic             bist_active,
  output logic             init_write,
  output logic [SET_W-1:0] init_set,
  output logic             init_done
);

  logic busy;
  logic last;
  logic bist_end;

  assign init_write = busy & ~bist_active;
  assign last = init_write & (init_set == SET_W'(SETS - 1));
  assign bist_end = bist_active & ~bist_mode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b1;
      init_set <= '0;
      init_done <= 1'b0;
    end else begin
      if (bist_end) begin
        busy <= 1'b1;
        init_set <= '0;
      end else if (init_write) begin
        busy <= ~last;
        init_set <= init_set + 1'b1;
      end
      init_done <= (init_done | last) & ~bist_mode;
    end
  end

endmodule
