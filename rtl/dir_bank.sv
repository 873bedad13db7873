// Directory bank partition: ports only, body to follow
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

endmodule
