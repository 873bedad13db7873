// Configuration registers of the bank: ECC counters, error log, injection and status
module bank_regs
  import dir_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Configuration bus
  input  logic             cfg_valid,
  input  logic             cfg_write,
  input  logic [7:0]       cfg_addr,
  input  logic [1:0]       cfg_wdata,
  output logic             cfg_rvalid,
  output logic [31:0]      cfg_rdata,

  // ECC events from L2
  input  logic [2:0]       corrected,
  input  logic [2:0]       uncorrectable,
  input  logic             uncorrectable_home,
  input  logic [SET_W-1:0] uncorrectable_set,
  input  logic [1:0]       uncorrectable_way,

  // Injection into the next directory write
  output logic [1:0]       inject,
  input  logic             inject_done,

  input  logic             init_done,
  input  logic             bist_active
);

  localparam logic [7:0] ADDR_CORRECTED = 8'h00;
  localparam logic [7:0] ADDR_UNCORRECTABLE = 8'h04;
  localparam logic [7:0] ADDR_LAST_ERROR = 8'h08;
  localparam logic [7:0] ADDR_INJECT = 8'h0C;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam int COUNT_W = 16;

  logic               request;
  logic               request_write;
  logic [7:0]         request_addr;
  logic [1:0]         request_data;
  logic [COUNT_W-1:0] corrected_count;
  logic [COUNT_W-1:0] uncorrectable_count;
  logic [COUNT_W:0]   corrected_sum;
  logic [COUNT_W:0]   uncorrectable_sum;
  logic               logged;
  logic               last_valid;
  logic               last_home;
  logic [SET_W-1:0]   last_set;
  logic [1:0]         last_way;
  logic [31:0]        read_data;

  // Bus capture; the answer follows one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= cfg_write;
    request_addr <= cfg_addr;
    request_data <= cfg_wdata;
  end

  // Error counters saturate
  assign corrected_sum = {1'b0, corrected_count} + (COUNT_W + 1)'(corrected);
  assign uncorrectable_sum = {1'b0, uncorrectable_count} + (COUNT_W + 1)'(uncorrectable);
  assign logged = uncorrectable != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_count <= '0;
      uncorrectable_count <= '0;
      last_valid <= 1'b0;
      last_home <= 1'b0;
      last_set <= '0;
      last_way <= '0;
    end else begin
      if (corrected_sum[COUNT_W]) begin
        corrected_count <= '1;
      end else begin
        corrected_count <= corrected_sum[COUNT_W-1:0];
      end
      if (uncorrectable_sum[COUNT_W]) begin
        uncorrectable_count <= '1;
      end else begin
        uncorrectable_count <= uncorrectable_sum[COUNT_W-1:0];
      end
      if (logged) begin
        last_valid <= 1'b1;
        last_home <= uncorrectable_home;
        last_set <= uncorrectable_set;
        last_way <= uncorrectable_way;
      end
    end
  end

  // ECC injection clears itself with the write it corrupts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject <= '0;
    end else if (request && request_write && request_addr == ADDR_INJECT) begin
      inject <= request_data;
    end else if (inject_done) begin
      inject <= '0;
    end
  end

  // Read mux
  always_comb begin
    read_data = '0;
    case (request_addr)
      ADDR_CORRECTED: read_data[COUNT_W-1:0] = corrected_count;
      ADDR_UNCORRECTABLE: read_data[COUNT_W-1:0] = uncorrectable_count;
      ADDR_LAST_ERROR: read_data = {last_valid, 21'd0, last_way, last_home, last_set};
      ADDR_INJECT: read_data[1:0] = inject;
      ADDR_STATUS: read_data[1:0] = {bist_active, init_done};
      default: read_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_rvalid <= request;
    end
  end

  always_ff @(posedge clk) begin
    cfg_rdata <= read_data;
  end

endmodule
