// Stand-in bank for the top unit bench. A request lookup passes L0 to L3 in
// four cycles and leaves as a done result with its flits: MemRd for GetS and
// GetM (CmpM for a GetM whose line has bit 20 set), PutAck for a Put, and
// MemWr as well for PutM. It initializes for 128
// cycles after reset and after BIST, answers the configuration bus and models
// its eight BIST macros with an optional stuck-at cell.
module dir_bank
  import dir_pkg::*;
  import top_tb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [1:0]                    bank_id,

  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [BANK_SCAN_CHAINS-1:0]   scan_in,
  output logic [BANK_SCAN_CHAINS-1:0]   scan_out,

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

  output logic                          vic_valid,
  output logic [1:0]                    vic_slot,
  output logic                          vic_home,
  output logic [SET_W-1:0]              vic_set,
  output logic [TAG_W-1:0]              vic_tag,
  output logic [1:0]                    vic_state,
  output logic [AGENT_W-1:0]            vic_owner,
  output logic [AGENTS-1:0]             vic_sharers,

  output logic                          cmp_valid,
  output logic [CMP_FLIT_W-1:0]         cmp_flit,
  output logic                          mreq_valid,
  output logic [MREQ_FLIT_W-1:0]        mreq_flit,

  input  logic                          cfg_valid,
  input  logic                          cfg_write,
  input  logic [7:0]                    cfg_addr,
  input  logic [31:0]                   cfg_wdata,
  output logic                          cfg_rvalid,
  output logic [31:0]                   cfg_rdata,

  input  logic                          bist_mode,
  input  logic                          bist_valid,
  input  logic                          bist_write,
  input  logic [6:0]                    bist_addr,
  input  logic                          bist_data,
  output logic [7:0]                    bist_fail,

  output logic                          init_done
);

  typedef struct {
    logic         valid;
    logic [6:0]   ttag;
    logic [2:0]   req;
    logic [3:0]   agent;
    logic [7:0]   txn;
    logic [39:0]  line;
    logic         home;
  } stage_t;

  logic       running;
  stage_t     l1;
  stage_t     l2;
  int         init_count;
  logic [1:0] cfg_valid_pipe;
  logic [7:0] cfg_addr_pipe;
  logic       bist_active;
  logic       read_pending;
  logic [7:0] read_macro_data;
  logic       read_expect;
  logic       memory [8][128];

  assign scan_out = scan_in ^ BANK_SCAN_CHAINS'(bank_id * 9 + 5);
  assign rs_targets = '0;
  assign rs_snoop_op = '0;
  assign rs_owner_valid = 1'b0;
  assign rs_owner = '0;
  assign rs_forward = 1'b0;
  assign rs_state = '0;
  assign rs_sharers = '0;
  assign rs_uncorrectable = 1'b0;
  assign vic_valid = 1'b0;
  assign vic_slot = '0;
  assign vic_home = 1'b0;
  assign vic_set = '0;
  assign vic_tag = '0;
  assign vic_state = '0;
  assign vic_owner = '0;
  assign vic_sharers = '0;

  function automatic logic upgrade(input stage_t stage);
    return stage.req == REQ_GETM && stage.line[20];
  endfunction

  // L0 to L3
  always @(posedge clk) begin
    running <= rst_n;
    if (!running) begin
      l1.valid <= 1'b0;
      l2.valid <= 1'b0;
      rs_valid <= 1'b0;
      cmp_valid <= 1'b0;
      mreq_valid <= 1'b0;
    end else begin
      if (lk_valid && lk_kind != LK_REQUEST) begin
        stand_in_error("bank stand-in takes request lookups only");
      end
      if (lk_valid && !init_done) begin
        stand_in_error($sformatf("bank %0d lookup during initialization", bank_id));
      end
      l1.valid <= lk_valid;
      l1.ttag <= lk_ttag;
      l1.req <= lk_req;
      l1.agent <= lk_agent;
      l1.txn <= lk_txn;
      l1.line <= line_of(bank_id, lk_set, lk_tag);
      l1.home <= lk_home;
      l2 <= l1;

      rs_valid <= l2.valid;
      rs_kind <= RS_DONE;
      rs_ttag <= l2.ttag;
      rs_grant <= (l2.req == REQ_GETM) ? ST_M : ST_E;
      rs_bias <= l2.home;
      cmp_valid <= l2.valid && (l2.req == REQ_PUTS || l2.req == REQ_PUTE || l2.req == REQ_PUTM || upgrade(l2));
      cmp_flit <= {32'b0, l2.txn, l2.agent, upgrade(l2) ? CMP_CMPM : CMP_PUTACK};
      mreq_valid <= l2.valid && (l2.req == REQ_GETS || (l2.req == REQ_GETM && !upgrade(l2)) || l2.req == REQ_PUTM);
      if (l2.req == REQ_PUTM) begin
        mreq_flit <= {5'b0, 1'b0, ST_I, l2.txn, l2.agent, l2.line, l2.home, MEM_WR};
      end else begin
        mreq_flit <= {5'b0, l2.home, (l2.req == REQ_GETM) ? ST_M : ST_E, l2.txn, l2.agent, l2.line, l2.home, MEM_RD};
      end
    end
  end

  // Initialization after reset and after BIST. init_done falls only once
  // bist_active has fallen, the latest that a bank may drop it.
  always @(posedge clk) begin
    if (!running) begin
      init_count <= 0;
      init_done <= 1'b0;
    end else if (bist_active && !bist_mode) begin
      init_count <= 0;
      init_done <= 1'b0;
    end else if (!init_done && !bist_active) begin
      init_count <= init_count + 1;
      init_done <= init_count == SETS - 1;
    end
  end

  // Configuration bus, answered two cycles after cfg_valid
  always @(posedge clk) begin
    if (!running) begin
      cfg_valid_pipe <= '0;
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_valid_pipe <= {cfg_valid_pipe[0], cfg_valid};
      cfg_addr_pipe <= cfg_addr;
      cfg_rvalid <= cfg_valid_pipe[0];
      cfg_rdata <= 32'h7000_0000 | {14'b0, bank_id, 8'b0, cfg_addr_pipe};
      if (cfg_valid) begin
        if (cfg_in_flight != 0) begin
          stand_in_error("configuration access while another is in flight");
        end
        cfg_in_flight++;
        if (cfg_write) begin
          cfg_write_t logged;
          logged.partition = int'(bank_id);
          logged.addr = cfg_addr;
          logged.data = cfg_wdata;
          cfg_write_log.push_back(logged);
        end
      end
      if (cfg_valid_pipe[1]) begin
        cfg_in_flight--;
      end
    end
  end

  // BIST collar of macros 8b to 8b+7
  always @(posedge clk) begin
    if (!running) begin
      bist_active <= 1'b0;
      bist_fail <= '0;
      read_pending <= 1'b0;
    end else begin
      bist_active <= bist_mode;
      if (bist_mode && !bist_active) begin
        bist_fail <= '0;
      end
      if (bist_valid) begin
        bist_ops[bank_id]++;
        if (bank_id == 2'd0) begin
          bist_trace.push_back({bist_write, bist_data, bist_addr});
        end
        if (!bist_active) begin
          stand_in_error($sformatf("bank %0d BIST command while bist_active is low", bank_id));
        end
      end
      read_pending <= bist_valid && !bist_write;
      read_expect <= bist_data;
      if (bist_valid) begin
        for (int m = 0; m < 8; m++) begin
          read_macro_data[m] <= memory[m][bist_addr];
          if (bist_write) begin
            if (fault_macro == 8 * int'(bank_id) + m && fault_address == int'(bist_addr)) begin
              memory[m][bist_addr] <= fault_value;
            end else begin
              memory[m][bist_addr] <= bist_data;
            end
          end
        end
      end
      if (read_pending) begin
        if (!bist_active) begin
          stand_in_error($sformatf("bank %0d BIST compare after bist_active fell", bank_id));
        end
        for (int m = 0; m < 8; m++) begin
          if (read_macro_data[m] != read_expect) begin
            bist_fail[m] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
