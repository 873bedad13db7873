// Directory bank partition: 128 sets of 4 ways for each home, in eight 128x64 SRAMs
module dir_bank
  import dir_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [1:0]                    bank_id,

  // Test
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [BANK_SCAN_CHAINS-1:0]   scan_in,
  output logic [BANK_SCAN_CHAINS-1:0]   scan_out,

  // Lookup from the tracker
  input  logic                          lk_valid,
  input  logic [1:0]                    lk_kind,
  input  logic [TTAG_W-1:0]             lk_ttag,
  input  logic                          lk_home,
  input  logic [SET_W-1:0]              lk_set,
  input  logic [TAG_W-1:0]              lk_tag,
  input  logic [2:0]                    lk_req,
  input  logic [AGENT_W-1:0]            lk_agent,
  input  logic [TXN_W-1:0]              lk_txn,
  input  logic [1:0]                    lk_state,
  input  logic [AGENT_W-1:0]            lk_owner,
  input  logic [AGENTS-1:0]             lk_sharers,

  // Result to the tracker
  output logic                          rs_valid,
  output logic [2:0]                    rs_kind,
  output logic [TTAG_W-1:0]             rs_ttag,
  output logic [AGENTS-1:0]             rs_targets,
  output logic [3:0]                    rs_snoop_op,
  output logic                          rs_owner_valid,
  output logic [AGENT_W-1:0]            rs_owner,
  output logic                          rs_forward,
  output logic [1:0]                    rs_grant,
  output logic                          rs_bias,
  output logic [1:0]                    rs_state,
  output logic [AGENTS-1:0]             rs_sharers,
  output logic                          rs_uncorrectable,

  // Victim to an evict slot of the tracker
  output logic                          vic_valid,
  output logic [1:0]                    vic_slot,
  output logic                          vic_home,
  output logic [SET_W-1:0]              vic_set,
  output logic [TAG_W-1:0]              vic_tag,
  output logic [1:0]                    vic_state,
  output logic [AGENT_W-1:0]            vic_owner,
  output logic [AGENTS-1:0]             vic_sharers,

  // Flits to the egress queues of this bank
  output logic                          cmp_valid,
  output logic [CMP_FLIT_W-1:0]         cmp_flit,
  output logic                          mreq_valid,
  output logic [MREQ_FLIT_W-1:0]        mreq_flit,

  // Configuration bus
  input  logic                          cfg_valid,
  input  logic                          cfg_write,
  input  logic [7:0]                    cfg_addr,
  input  logic [31:0]                   cfg_wdata,
  output logic                          cfg_rvalid,
  output logic [31:0]                   cfg_rdata,

  // BIST command broadcast and result
  input  logic                          bist_mode,
  input  logic                          bist_valid,
  input  logic                          bist_write,
  input  logic [6:0]                    bist_addr,
  input  logic                          bist_data,
  output logic [7:0]                    bist_fail,

  output logic                          init_done
);


  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Scan chains are stitched after placement
  logic unused_inputs;

  assign unused_inputs = ^{test_mode, scan_in, cfg_wdata[31:2]};
  assign scan_out = '0;

  // Macros, index 4 * sub-table + way
  logic [7:0]        sram_rd_en;
  logic [SET_W-1:0]  sram_rd_addr;
  logic [7:0][63:0]  sram_rd_data;
  logic [7:0]        sram_wr_en;
  logic [SET_W-1:0]  sram_wr_addr;
  logic [63:0]       sram_wr_data;

  sram_2p_128x64 u_sram_h0 (.clk(clk), .scan_en(scan_en), .rd_en(sram_rd_en[0]), .rd_addr(sram_rd_addr), .rd_data(sram_rd_data[0]), .wr_en(sram_wr_en[0]), .wr_addr(sram_wr_addr), .wr_data(sram_wr_data));
  sram_2p_128x64 u_sram_h1 (.clk(clk), .scan_en(scan_en), .rd_en(sram_rd_en[1]), .rd_addr(sram_rd_addr), .rd_data(sram_rd_data[1]), .wr_en(sram_wr_en[1]), .wr_addr(sram_wr_addr), .wr_data(sram_wr_data));
  sram_2p_128x64 u_sram_h2 (.clk(clk), .scan_en(scan_en), .rd_en(sram_rd_en[2]), .rd_addr(sram_rd_addr), .rd_data(sram_rd_data[2]), .wr_en(sram_wr_en[2]), .wr_addr(sram_wr_addr), .wr_data(sram_wr_data));
  sram_2p_128x64 u_sram_h3 (.clk(clk), .scan_en(scan_en), .rd_en(sram_rd_en[3]), .rd_addr(sram_rd_addr), .rd_data(sram_rd_data[3]), .wr_en(sram_wr_en[3]), .wr_addr(sram_wr_addr), .wr_data(sram_wr_data));
  sram_2p_128x64 u_sram_d0 (.clk(clk), .scan_en(scan_en), .rd_en(sram_rd_en[4]), .rd_addr(sram_rd_addr), .rd_data(sram_rd_data[4]), .wr_en(sram_wr_en[4]), .wr_addr(sram_wr_addr), .wr_data(sram_wr_data));
  sram_2p_128x64 u_sram_d1 (.clk(clk), .scan_en(scan_en), .rd_en(sram_rd_en[5]), .rd_addr(sram_rd_addr), .rd_data(sram_rd_data[5]), .wr_en(sram_wr_en[5]), .wr_addr(sram_wr_addr), .wr_data(sram_wr_data));
  sram_2p_128x64 u_sram_d2 (.clk(clk), .scan_en(scan_en), .rd_en(sram_rd_en[6]), .rd_addr(sram_rd_addr), .rd_data(sram_rd_data[6]), .wr_en(sram_wr_en[6]), .wr_addr(sram_wr_addr), .wr_data(sram_wr_data));
  sram_2p_128x64 u_sram_d3 (.clk(clk), .scan_en(scan_en), .rd_en(sram_rd_en[7]), .rd_addr(sram_rd_addr), .rd_data(sram_rd_data[7]), .wr_en(sram_wr_en[7]), .wr_addr(sram_wr_addr), .wr_data(sram_wr_data));

  // Initialization
  logic             bist_active;
  logic             init_write;
  logic [SET_W-1:0] init_set;

  bank_init u_init (
    .clk         (clk),
    .rst_n       (reset_n),
    .bist_mode   (bist_mode),
    .bist_active (bist_active),
    .init_write  (init_write),
    .init_set    (init_set),
    .init_done   (init_done)
  );

  // Lookup pipeline
  logic [7:0]       func_rd_en;
  logic [SET_W-1:0] func_rd_addr;
  logic [7:0]       func_wr_en;
  logic [SET_W-1:0] func_wr_addr;
  logic [63:0]      func_wr_data;
  logic [2:0]       corrected;
  logic [2:0]       uncorrectable;
  logic             uncorrectable_home;
  logic [SET_W-1:0] uncorrectable_set;
  logic [1:0]       uncorrectable_way;
  logic [1:0]       inject;
  logic             inject_done;

  dir_pipe u_pipe (
    .clk                (clk),
    .rst_n              (reset_n),
    .bank_id            (bank_id),
    .ready              (init_done),
    .lk_valid           (lk_valid),
    .lk_kind            (lk_kind),
    .lk_ttag            (lk_ttag),
    .lk_home            (lk_home),
    .lk_set             (lk_set),
    .lk_tag             (lk_tag),
    .lk_req             (lk_req),
    .lk_agent           (lk_agent),
    .lk_txn             (lk_txn),
    .lk_state           (lk_state),
    .lk_owner           (lk_owner),
    .lk_sharers         (lk_sharers),
    .read_enable        (func_rd_en),
    .read_set           (func_rd_addr),
    .read_data          (sram_rd_data),
    .write_enable       (func_wr_en),
    .write_set          (func_wr_addr),
    .write_word         (func_wr_data),
    .corrected          (corrected),
    .uncorrectable      (uncorrectable),
    .uncorrectable_home (uncorrectable_home),
    .uncorrectable_set  (uncorrectable_set),
    .uncorrectable_way  (uncorrectable_way),
    .inject             (inject),
    .inject_done        (inject_done),
    .rs_valid           (rs_valid),
    .rs_kind            (rs_kind),
    .rs_ttag            (rs_ttag),
    .rs_targets         (rs_targets),
    .rs_snoop_op        (rs_snoop_op),
    .rs_owner_valid     (rs_owner_valid),
    .rs_owner           (rs_owner),
    .rs_forward         (rs_forward),
    .rs_grant           (rs_grant),
    .rs_bias            (rs_bias),
    .rs_state           (rs_state),
    .rs_sharers         (rs_sharers),
    .rs_uncorrectable   (rs_uncorrectable),
    .vic_valid          (vic_valid),
    .vic_slot           (vic_slot),
    .vic_home           (vic_home),
    .vic_set            (vic_set),
    .vic_tag            (vic_tag),
    .vic_state          (vic_state),
    .vic_owner          (vic_owner),
    .vic_sharers        (vic_sharers),
    .cmp_valid          (cmp_valid),
    .cmp_flit           (cmp_flit),
    .mreq_valid         (mreq_valid),
    .mreq_flit          (mreq_flit)
  );

  // BIST collar
  bank_collar u_collar (
    .clk          (clk),
    .rst_n        (reset_n),
    .bist_mode    (bist_mode),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_active  (bist_active),
    .bist_fail    (bist_fail),
    .func_rd_en   (func_rd_en),
    .func_rd_addr (func_rd_addr),
    .func_wr_en   (func_wr_en),
    .func_wr_addr (func_wr_addr),
    .func_wr_data (func_wr_data),
    .init_write   (init_write),
    .init_addr    (init_set),
    .sram_rd_en   (sram_rd_en),
    .sram_rd_addr (sram_rd_addr),
    .sram_wr_en   (sram_wr_en),
    .sram_wr_addr (sram_wr_addr),
    .sram_wr_data (sram_wr_data),
    .sram_rd_data (sram_rd_data)
  );

  // Configuration registers
  bank_regs u_regs (
    .clk                (clk),
    .rst_n              (reset_n),
    .cfg_valid          (cfg_valid),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata[1:0]),
    .cfg_rvalid         (cfg_rvalid),
    .cfg_rdata          (cfg_rdata),
    .corrected          (corrected),
    .uncorrectable      (uncorrectable),
    .uncorrectable_home (uncorrectable_home),
    .uncorrectable_set  (uncorrectable_set),
    .uncorrectable_way  (uncorrectable_way),
    .inject             (inject),
    .inject_done        (inject_done),
    .init_done          (init_done),
    .bist_active        (bist_active)
  );

endmodule
