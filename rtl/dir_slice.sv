// Directory slice top: ports only, body to follow
module dir_slice
  import dir_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // Host request channel
  input  logic                             hreq_valid,
  input  logic [REQ_FLIT_W-1:0]            hreq_flit,
  output logic                             hreq_credit,

  // Device request channel
  input  logic                             dreq_valid,
  input  logic [REQ_FLIT_W-1:0]            dreq_flit,
  output logic                             dreq_credit,

  // Snoop response channel
  input  logic                             srsp_valid,
  input  logic [RSP_FLIT_W-1:0]            srsp_flit,
  output logic                             srsp_credit,

  // Completion channel
  output logic                             cmp_valid,
  output logic [CMP_FLIT_W-1:0]            cmp_flit,
  input  logic                             cmp_credit,

  // Snoop channel
  output logic                             snp_valid,
  output logic [SNP_FLIT_W-1:0]            snp_flit,
  input  logic                             snp_credit,

  // Memory request channel
  output logic                             mreq_valid,
  output logic [MREQ_FLIT_W-1:0]           mreq_flit,
  input  logic                             mreq_credit,

  // Test
  input  logic                             scan_en,
  input  logic                             test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0]     scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0]     scan_out
);

endmodule
