// Tracker configuration registers, read data two cycles after the access
module tracker_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,

  input  logic [5:0]  live_count,
  input  logic        unexpected,
  input  logic        idle,
  input  logic        bist_active
);

  localparam logic [7:0] LIVE_ENTRIES = 8'h00;
  localparam logic [7:0] UNEXPECTED_RESPONSES = 8'h04;
  localparam logic [7:0] STATUS = 8'h08;

  logic        access_valid;
  logic        access_read;
  logic [7:0]  access_addr;
  logic [15:0] unexpected_count;
  logic [31:0] read_value;

  always_comb begin
    unique case (access_addr)
      LIVE_ENTRIES: read_value = 32'(live_count);
      UNEXPECTED_RESPONSES: read_value = 32'(unexpected_count);
      STATUS: read_value = {30'd0, bist_active, idle};
      default: read_value = '0;
    endcase
  end

  // The count stops at its maximum rather than wrap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      cfg_rvalid <= 1'b0;
      unexpected_count <= '0;
    end else begin
      access_valid <= cfg_valid;
      cfg_rvalid <= access_valid;
      if (unexpected & (unexpected_count != '1)) begin
        unexpected_count <= unexpected_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    access_read <= ~cfg_write;
    access_addr <= cfg_addr;
    cfg_rdata <= access_read ? read_value : '0;
  end

endmodule
