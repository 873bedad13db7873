// Output channel with a round-robin choice among the queue heads, an output
// register and a credit counter for the receiver's buffer. A head is sent only
// while a credit is left, and each pulse on out_credit gives one back. The
// output register and the counter are reset by rst_n itself, so nothing leaves
// while rst_n is low and every credit is there in the first cycle after reset.
module egress #(
  parameter int SOURCES = 6,
  parameter int WIDTH = 48,
  parameter int KEEP_W = WIDTH,
  parameter int CREDITS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      rst_int_n,

  input  logic [SOURCES-1:0]        head_valid,
  input  logic [SOURCES*KEEP_W-1:0] head_flit,
  output logic [SOURCES-1:0]        pop,

  output logic                      out_valid,
  output logic [WIDTH-1:0]          out_flit,
  input  logic                      out_credit
);

  localparam int INDEX_W = (SOURCES > 1) ? $clog2(SOURCES) : 1;
  localparam int CREDIT_W = $clog2(CREDITS + 1);

  logic [CREDIT_W-1:0] credits;
  logic [KEEP_W-1:0]   out_kept;
  logic [INDEX_W-1:0]  last_grant;
  logic [INDEX_W-1:0]  grant;
  logic                grant_found;
  logic                send;

  // Round robin, starting after the last source sent
  always_comb begin
    grant = last_grant;
    grant_found = 1'b0;
    for (int i = 0; i < SOURCES; i++) begin
      if (head_valid[i] && i > int'(last_grant) && !grant_found) begin
        grant = INDEX_W'(i);
        grant_found = 1'b1;
      end
    end
    for (int i = 0; i < SOURCES; i++) begin
      if (head_valid[i] && !grant_found) begin
        grant = INDEX_W'(i);
        grant_found = 1'b1;
      end
    end
  end

  assign send = grant_found & (credits != '0);

  always_comb begin
    pop = '0;
    pop[grant] = send;
  end

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      last_grant <= '0;
    end else if (send) begin
      last_grant <= grant;
    end
  end

  // Output register and credit counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      credits <= CREDIT_W'(CREDITS);
    end else begin
      out_valid <= send;
      credits <= credits + CREDIT_W'(out_credit) - CREDIT_W'(send);
    end
  end

  // Unused flit bits above KEEP_W leave as zero
  always_ff @(posedge clk) begin
    if (send) begin
      out_kept <= head_flit[grant*KEEP_W +: KEEP_W];
    end
  end

  assign out_flit = WIDTH'(out_kept);

endmodule
