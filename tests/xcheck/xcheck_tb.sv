// Four-state reset check of dir_slice: every flop starts at X, and no valid or credit output may be unknown once reset has been applied
`timescale 1ns/1ps

module xcheck_tb;
  import dir_pkg::*;

  localparam real PERIOD_NS = 1.176;
  localparam int INIT_LIMIT = 400;
  localparam int CYCLES_AFTER_INIT = 64;

  logic                         clk;
  logic                         rst_n;
  logic                         hreq_valid;
  logic [REQ_FLIT_W-1:0]        hreq_flit;
  logic                         hreq_credit;
  logic                         dreq_valid;
  logic [REQ_FLIT_W-1:0]        dreq_flit;
  logic                         dreq_credit;
  logic                         srsp_valid;
  logic [RSP_FLIT_W-1:0]        srsp_flit;
  logic                         srsp_credit;
  logic                         cmp_valid;
  logic [CMP_FLIT_W-1:0]        cmp_flit;
  logic                         cmp_credit;
  logic                         snp_valid;
  logic [SNP_FLIT_W-1:0]        snp_flit;
  logic                         snp_credit;
  logic                         mreq_valid;
  logic [MREQ_FLIT_W-1:0]       mreq_flit;
  logic                         mreq_credit;
  logic                         scan_en;
  logic                         test_mode;
  logic [SLICE_SCAN_CHAINS-1:0] scan_in;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;

  dir_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .hreq_valid  (hreq_valid),
    .hreq_flit   (hreq_flit),
    .hreq_credit (hreq_credit),
    .dreq_valid  (dreq_valid),
    .dreq_flit   (dreq_flit),
    .dreq_credit (dreq_credit),
    .srsp_valid  (srsp_valid),
    .srsp_flit   (srsp_flit),
    .srsp_credit (srsp_credit),
    .cmp_valid   (cmp_valid),
    .cmp_flit    (cmp_flit),
    .cmp_credit  (cmp_credit),
    .snp_valid   (snp_valid),
    .snp_flit    (snp_flit),
    .snp_credit  (snp_credit),
    .mreq_valid  (mreq_valid),
    .mreq_flit   (mreq_flit),
    .mreq_credit (mreq_credit),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  // Control outputs, one bit each: valids, then credits
  localparam int CONTROLS = 6;
  logic [CONTROLS-1:0] control;
  assign control = {cmp_valid, snp_valid, mreq_valid, hreq_credit, dreq_credit, srsp_credit};

  function automatic string control_name(int index);
    case (index)
      5: return "cmp_valid";
      4: return "snp_valid";
      3: return "mreq_valid";
      2: return "hreq_credit";
      1: return "dreq_credit";
      default: return "srsp_credit";
    endcase
  endfunction

  int errors;
  int checked;
  int init_cycle;
  logic [CONTROLS-1:0] reported;
  logic cmp_flit_unknown;
  logic snp_flit_unknown;
  logic mreq_flit_unknown;

  // One sample in the middle of a cycle, after the flops have settled
  task automatic check_outputs(string phase, int cycle);
    for (int i = 0; i < CONTROLS; i++) begin
      if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
        errors++;
        if (!reported[i]) begin
          reported[i] = 1'b1;
          $display("XCHECK: %s is %b in %s cycle %0d", control_name(i), control[i], phase, cycle);
        end
      end
    end
    if ($isunknown(cmp_flit)) begin
      if (cmp_valid === 1'b1) begin
        errors++;
        $display("XCHECK: cmp_flit unknown with cmp_valid high in %s cycle %0d", phase, cycle);
      end
      cmp_flit_unknown = 1'b1;
    end
    if ($isunknown(snp_flit)) begin
      if (snp_valid === 1'b1) begin
        errors++;
        $display("XCHECK: snp_flit unknown with snp_valid high in %s cycle %0d", phase, cycle);
      end
      snp_flit_unknown = 1'b1;
    end
    if ($isunknown(mreq_flit)) begin
      if (mreq_valid === 1'b1) begin
        errors++;
        $display("XCHECK: mreq_flit unknown with mreq_valid high in %s cycle %0d", phase, cycle);
      end
      mreq_flit_unknown = 1'b1;
    end
    checked++;
  endtask

  initial begin
    errors = 0;
    checked = 0;
    reported = '0;
    cmp_flit_unknown = 1'b0;
    snp_flit_unknown = 1'b0;
    mreq_flit_unknown = 1'b0;

    // Every input at 0, reset asserted
    rst_n = 1'b0;
    hreq_valid = 1'b0;
    hreq_flit = '0;
    dreq_valid = 1'b0;
    dreq_flit = '0;
    srsp_valid = 1'b0;
    srsp_flit = '0;
    cmp_credit = 1'b0;
    snp_credit = 1'b0;
    mreq_credit = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // The port-facing flops reset from rst_n itself, so their outputs must be
    // known from the first edge of reset on.
    for (int cycle = 0; cycle < RESET_MIN_CYCLES; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      check_outputs("reset", cycle);
    end

    // Release on a falling edge, run through the 128-cycle initialization of
    // the banks, then keep checking for a while once it has ended.
    rst_n = 1'b1;
    init_cycle = -1;
    for (int cycle = 0; cycle < INIT_LIMIT && init_cycle < 0; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      check_outputs("run", cycle);
      if (dut.bank_init_done === '1) begin
        init_cycle = cycle;
      end
    end
    if (init_cycle < 0) begin
      errors++;
      $display("XCHECK: bank initialization not done %0d cycles after reset", INIT_LIMIT);
    end else begin
      $display("XCHECK: banks initialized %0d cycles after reset", init_cycle);
      for (int cycle = init_cycle + 1; cycle <= init_cycle + CYCLES_AFTER_INIT; cycle++) begin
        @(posedge clk);
        @(negedge clk);
        check_outputs("run", cycle);
      end
    end

    if (cmp_flit_unknown) begin
      $display("XCHECK: note, cmp_flit is unknown while cmp_valid is low");
    end
    if (snp_flit_unknown) begin
      $display("XCHECK: note, snp_flit is unknown while snp_valid is low");
    end
    if (mreq_flit_unknown) begin
      $display("XCHECK: note, mreq_flit is unknown while mreq_valid is low");
    end
    $display("XCHECK: %0d samples of %0d control outputs, %0d errors", checked, CONTROLS, errors);
    if (errors != 0) begin
      $display("XCHECK FAIL");
      $fatal(1);
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
