// Tracker partition: ports only, body to follow
module dir_tracker
  import dir_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // Test
  input  logic                              scan_en,
  input  logic                              test_mode,
  input  logic [TRACKER_SCAN_CHAINS-1:0]    scan_in,
  output logic [TRACKER_SCAN_CHAINS-1:0]    scan_out,

  // New requests from dispatch, lane 0 host channel, lane 1 device channel
  input  logic [1:0]                        req_valid,
  input  logic [2*3-1:0]                    req_kind,
  input  logic [2*AGENT_W-1:0]              req_agent,
  input  logic [2*TXN_W-1:0]                req_txn,
  input  logic [2*LINE_W-1:0]               req_line,
  input  logic [1:0]                        req_home,
  input  logic [2*24-1:0]                   req_attr,
  output logic [2:0]                        entry_credit,

  // Snoop responses from the ingress
  input  logic                              rsp_valid,
  input  logic [3:0]                        rsp_opcode,
  input  logic [AGENT_W-1:0]                rsp_agent,
  input  logic [TTAG_W-1:0]                 rsp_ttag,

  // Lookups to the four banks
  output logic [BANKS-1:0]                  lk_valid,
  output logic [BANKS*2-1:0]                lk_kind,
  output logic [BANKS*TTAG_W-1:0]           lk_ttag,
  output logic [BANKS-1:0]                  lk_home,
  output logic [BANKS*SET_W-1:0]            lk_set,
  output logic [BANKS*TAG_W-1:0]            lk_tag,
  output logic [BANKS*3-1:0]                lk_req,
  output logic [BANKS*AGENT_W-1:0]          lk_agent,
  output logic [BANKS*TXN_W-1:0]            lk_txn,
  output logic [BANKS*2-1:0]                lk_state,
  output logic [BANKS*AGENT_W-1:0]          lk_owner,
  output logic [BANKS*AGENTS-1:0]           lk_sharers,

  // Results from the four banks
  input  logic [BANKS-1:0]                  rs_valid,
  input  logic [BANKS*3-1:0]                rs_kind,
  input  logic [BANKS*TTAG_W-1:0]           rs_ttag,
  input  logic [BANKS*AGENTS-1:0]           rs_targets,
  input  logic [BANKS*4-1:0]                rs_snoop_op,
  input  logic [BANKS-1:0]                  rs_owner_valid,
  input  logic [BANKS*AGENT_W-1:0]          rs_owner,
  input  logic [BANKS-1:0]                  rs_forward,
  input  logic [BANKS*2-1:0]                rs_grant,
  input  logic [BANKS-1:0]                  rs_bias,
  input  logic [BANKS*2-1:0]                rs_state,
  input  logic [BANKS*AGENTS-1:0]           rs_sharers,
  input  logic [BANKS-1:0]                  rs_uncorrectable,

  // Victims from the four banks
  input  logic [BANKS-1:0]                  vic_valid,
  input  logic [BANKS*2-1:0]                vic_slot,
  input  logic [BANKS-1:0]                  vic_home,
  input  logic [BANKS*SET_W-1:0]            vic_set,
  input  logic [BANKS*TAG_W-1:0]            vic_tag,
  input  logic [BANKS*2-1:0]                vic_state,
  input  logic [BANKS*AGENT_W-1:0]          vic_owner,
  input  logic [BANKS*AGENTS-1:0]           vic_sharers,

  input  logic [BANKS-1:0]                  bank_init_done,

  // Egress slots of each bank, one credit a pulse
  input  logic [BANKS-1:0]                  bank_cmp_credit,
  input  logic [BANKS-1:0]                  bank_mreq_credit,
  input  logic [BANKS-1:0]                  bank_cmp_used,
  input  logic [BANKS-1:0]                  bank_mreq_used,

  // Flits to the tracker's own egress queues
  output logic                              snp_valid,
  output logic [SNP_FLIT_W-1:0]             snp_flit,
  input  logic                              snp_credit,
  output logic                              cmp_valid,
  output logic [CMP_FLIT_W-1:0]             cmp_flit,
  input  logic                              cmp_credit,
  output logic                              mreq_valid,
  output logic [MREQ_FLIT_W-1:0]            mreq_flit,
  output logic [TTAG_W-1:0]                 mreq_ttag,
  input  logic                              mreq_credit,

  // A MemWr of the tracker has left the pins
  input  logic                              memwr_sent,
  input  logic [TTAG_W-1:0]                 memwr_sent_ttag,

  // No live entry, evict slot or queued flit
  output logic                              idle,

  // Configuration bus
  input  logic                              cfg_valid,
  input  logic                              cfg_write,
  input  logic [7:0]                        cfg_addr,
  input  logic [31:0]                       cfg_wdata,
  output logic                              cfg_rvalid,
  output logic [31:0]                       cfg_rdata,

  // BIST command broadcast and result
  input  logic                              bist_mode,
  input  logic                              bist_valid,
  input  logic                              bist_write,
  input  logic [6:0]                        bist_addr,
  input  logic                              bist_data,
  output logic [1:0]                        bist_fail
);

endmodule
