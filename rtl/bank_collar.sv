// BIST collar of the bank's eight macros: pin muxes and read compare
module bank_collar
  import dir_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // BIST command broadcast
  input  logic                  bist_mode,
  input  logic                  bist_valid,
  input  logic                  bist_write,
  input  logic [SET_W-1:0]      bist_addr,
  input  logic                  bist_data,
  output logic                  bist_active,
  output logic [7:0]            bist_fail,

  // Lookup pipeline
  input  logic [7:0]            func_rd_en,
  input  logic [SET_W-1:0]      func_rd_addr,
  input  logic [7:0]            func_wr_en,
  input  logic [SET_W-1:0]      func_wr_addr,
  input  logic [63:0]           func_wr_data,

  // Initialization
  input  logic                  init_write,
  input  logic [SET_W-1:0]      init_addr,

  // Macro pins
  output logic [7:0]            sram_rd_en,
  output logic [SET_W-1:0]      sram_rd_addr,
  output logic [7:0]            sram_wr_en,
  output logic [SET_W-1:0]      sram_wr_addr,
  output logic [63:0]           sram_wr_data,
  input  logic [7:0][63:0]      sram_rd_data
);

  logic bist_read;
  logic check;
  logic background;
  logic clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
    end else begin
      bist_active <= bist_mode;
    end
  end

  // Pin muxes, BIST over initialization over lookups
  assign bist_read = bist_valid & ~bist_write;

  assign sram_rd_en = bist_active ? {8{bist_read}} : func_rd_en;
  assign sram_rd_addr = bist_active ? bist_addr : func_rd_addr;
  assign sram_wr_en = bist_active ? {8{bist_valid & bist_write}} : (func_wr_en | {8{init_write}});
  assign sram_wr_addr = bist_active ? bist_addr : (init_write ? init_addr : func_wr_addr);
  assign sram_wr_data = bist_active ? {64{bist_data}} : (init_write ? 64'd0 : func_wr_data);

  // Read compare, one cycle after the read command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
    end else begin
      check <= bist_active & bist_read;
    end
  end

  always_ff @(posedge clk) begin
    background <= bist_data;
  end

  assign clear = bist_mode & ~bist_active;

  for (genvar m = 0; m < 8; m++) begin : g_check
    bist_check u_check (
      .clk        (clk),
      .rst_n      (rst_n),
      .clear      (clear),
      .check      (check),
      .background (background),
      .rd_data    (sram_rd_data[m]),
      .fail       (bist_fail[m])
    );
  end

endmodule
