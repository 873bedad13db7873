// Unit bench of the slice top, with stand-in partitions or, for the rate runs, the slice's own
`timescale 1ns / 1ps

module top_tb;
  import dir_pkg::*;
  import top_tb_pkg::*;

  localparam int CMP_SOURCES = BANKS + 2;
  localparam int MREQ_SOURCES = BANKS + 1;
  localparam logic [2:0] CFG_CLUSTER = 3'd7;
  localparam logic [7:0] TRACKER_TXN_BASE = 8'hF0;

  logic                          clk = 1'b0;
  logic                          rst_n = 1'b0;
  logic                          hreq_valid = 1'b0;
  logic [REQ_FLIT_W-1:0]         hreq_flit = '0;
  logic                          hreq_credit;
  logic                          dreq_valid = 1'b0;
  logic [REQ_FLIT_W-1:0]         dreq_flit = '0;
  logic                          dreq_credit;
  logic                          srsp_valid = 1'b0;
  logic [RSP_FLIT_W-1:0]         srsp_flit = '0;
  logic                          srsp_credit;
  logic                          cmp_valid;
  logic [CMP_FLIT_W-1:0]         cmp_flit;
  logic                          cmp_credit = 1'b0;
  logic                          snp_valid;
  logic [SNP_FLIT_W-1:0]         snp_flit;
  logic                          snp_credit = 1'b0;
  logic                          mreq_valid;
  logic [MREQ_FLIT_W-1:0]        mreq_flit;
  logic                          mreq_credit = 1'b0;
  logic                          scan_en = 1'b0;
  logic                          test_mode = 1'b0;
  logic [SLICE_SCAN_CHAINS-1:0]  scan_in = '0;
  logic [SLICE_SCAN_CHAINS-1:0]  scan_out;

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

  always #0.588 clk = ~clk;

  // Bench state
  int     errors;
  bit     rst_drive;
  logic   rst_sampled = 1'b0;
  int     host_credits = INPUT_CREDITS;
  int     device_credits = INPUT_CREDITS;
  int     response_credits = INPUT_CREDITS;
  logic [REQ_FLIT_W-1:0] host_queue[$];
  logic [REQ_FLIT_W-1:0] device_queue[$];
  logic [RSP_FLIT_W-1:0] response_queue[$];
  longint host_sent_cycle;
  longint device_sent_cycle;
  int     host_txn;
  int     device_txn;
  int     cfg_txn;

  // Receivers
  int     credit_delay = 1;
  bit     hold_cmp;
  bit     hold_snp;
  bit     hold_mreq;
  int     cmp_outstanding;
  int     snp_outstanding;
  int     mreq_outstanding;
  longint cmp_due[$];
  longint snp_due[$];
  longint mreq_due[$];
  int     expected_cmp[logic [CMP_FLIT_W-1:0]];
  int     expected_snp[logic [SNP_FLIT_W-1:0]];
  int     expected_mreq[logic [MREQ_FLIT_W-1:0]];
  logic [CMP_FLIT_W-1:0] cfg_replies[$];
  longint cmp_count;
  longint mreq_count;
  longint last_cmp_cycle;
  longint last_mreq_cycle;
  logic [6:0] memwr_ttag[logic [7:0]];

  // Requests sent and still open, for the rate streams
  bit     cfg_quiet;
  longint host_flits;
  longint device_flits;
  int     open_pairs[logic [43:0]];
  logic [39:0] open_line[logic [11:0]];
  bit     track_grants;
  logic [43:0] granted[2][$];

  // Egress monitors
  int     cmp_waiting [8];
  int     mreq_waiting [8];
  int     cmp_grants [8];
  int     mreq_grants [8];

  // Bench shadow of the home registers
  logic [31:0] shadow_base = 32'hFFFF_FFFF;
  logic [31:0] shadow_limit = 32'h0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Flit builders
  function automatic logic [REQ_FLIT_W-1:0] request_flit(logic [4:0] opcode, logic [2:0] cluster, logic [7:0] txn,
                                                        logic [39:0] line, logic [23:0] attr);
    return {attr, line, txn, cluster, opcode};
  endfunction

  function automatic logic [REQ_FLIT_W-1:0] config_flit(logic [4:0] opcode, logic [7:0] txn, logic [15:0] address,
                                                       logic [31:0] data);
    return {16'b0, data, address, txn, CFG_CLUSTER, opcode};
  endfunction

  function automatic logic [CMP_FLIT_W-1:0] completion(logic [3:0] opcode, logic [3:0] agent, logic [7:0] txn,
                                                      logic [31:0] data);
    return {data, txn, agent, opcode};
  endfunction

  function automatic logic [MREQ_FLIT_W-1:0] memory_request(logic [2:0] opcode, logic home, logic [39:0] line,
                                                           logic [3:0] agent, logic [7:0] txn, logic [1:0] grant,
                                                           logic bias);
    return {5'b0, bias, grant, txn, agent, line, home, opcode};
  endfunction

  function automatic logic [39:0] line_in_bank(int bank);
    logic [39:0] line;
    line = {$urandom(), $urandom()};
    line[1:0] = 2'(bank) ^ line[10:9];
    return line;
  endfunction

  function automatic logic home_of(logic [39:0] line);
    return line[39:8] >= shadow_base && line[39:8] <= shadow_limit;
  endfunction

  function automatic void expect_cmp(logic [CMP_FLIT_W-1:0] flit);
    expected_cmp[flit] = expected_cmp.exists(flit) ? expected_cmp[flit] + 1 : 1;
  endfunction

  function automatic void expect_mreq(logic [MREQ_FLIT_W-1:0] flit);
    expected_mreq[flit] = expected_mreq.exists(flit) ? expected_mreq[flit] + 1 : 1;
  endfunction

  function automatic void expect_snp(logic [SNP_FLIT_W-1:0] flit);
    expected_snp[flit] = expected_snp.exists(flit) ? expected_snp[flit] + 1 : 1;
  endfunction

  function automatic int expected_left();
    int left;
    left = 0;
    foreach (expected_cmp[f]) left += expected_cmp[f];
    foreach (expected_snp[f]) left += expected_snp[f];
    foreach (expected_mreq[f]) left += expected_mreq[f];
    return left;
  endfunction

  function automatic void clear_expected();
    expected_cmp.delete();
    expected_snp.delete();
    expected_mreq.delete();
    cfg_replies.delete();
    memwr_ttag.delete();
  endfunction

  // Sends a request and records what must come out for it
  task automatic send_request(input bit device, input logic [4:0] opcode, input logic [39:0] line,
                              input bit expect_error = 1'b0, input int cluster_choice = -1);
    logic [2:0]  cluster;
    logic [7:0]  txn;
    logic [3:0]  agent;
    logic [23:0] attr;
    logic        home;
    cluster = (cluster_choice < 0) ? 3'($urandom_range(0, 6)) : 3'(cluster_choice);
    attr = 24'($urandom());
    if (device) begin
      txn = 8'(device_txn % 240);
      device_txn++;
    end else begin
      txn = 8'(host_txn % 240);
      host_txn++;
    end
    agent = {device, cluster};
    home = home_of(line);
    open_pairs[{agent, line}] = open_pairs.exists({agent, line}) ? open_pairs[{agent, line}] + 1 : 1;
    open_line[{agent, txn}] = line;
    if (device) begin
      device_queue.push_back(request_flit(opcode, cluster, txn, line, attr));
    end else begin
      host_queue.push_back(request_flit(opcode, cluster, txn, line, attr));
    end
    if (expect_error || !(opcode inside {OP_GETS, OP_GETM, OP_PUTS, OP_PUTE, OP_PUTM})) begin
      expect_cmp(completion(CMP_ERR, agent, txn, 32'b0));
    end else if (opcode == OP_GETM && line[20]) begin
      expect_cmp(completion(CMP_CMPM, agent, txn, 32'b0));
    end else if (opcode == OP_GETS || opcode == OP_GETM) begin
      expect_mreq(memory_request(MEM_RD, home, line, agent, txn, opcode == OP_GETM ? ST_M : ST_E, home));
    end else begin
      expect_cmp(completion(CMP_PUTACK, agent, txn, 32'b0));
      if (opcode == OP_PUTM) begin
        expect_mreq(memory_request(MEM_WR, home, line, agent, txn, ST_I, 1'b0));
      end
    end
  endtask

  // A request is open until its completion or MemRd leaves the slice
  function automatic void close_request(logic [3:0] agent, logic [7:0] txn);
    logic [43:0] pair;
    if (!open_line.exists({agent, txn})) begin
      return;
    end
    pair = {agent, open_line[{agent, txn}]};
    open_line.delete({agent, txn});
    if (open_pairs.exists(pair)) begin
      open_pairs[pair]--;
      if (open_pairs[pair] == 0) begin
        open_pairs.delete(pair);
      end
    end
  endfunction

  function automatic bit pair_open(logic [3:0] agent, logic [39:0] line);
    return open_pairs.exists({agent, line});
  endfunction

  task automatic step(input int count = 1);
    repeat (count) @(posedge clk);
  endtask

  // Waits for every expected flit and the senders to empty
  task automatic drain(input string name, input int limit = 3000);
    int waited;
    waited = 0;
    while ((expected_left() != 0 || host_queue.size() != 0 || device_queue.size() != 0
            || response_queue.size() != 0) && waited < limit) begin
      step();
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: %0d flits still expected after %0d cycles", name, expected_left(), limit));
      foreach (expected_cmp[f]) $display("  cmp  %h x%0d", f, expected_cmp[f]);
      foreach (expected_mreq[f]) $display("  mreq %h x%0d", f, expected_mreq[f]);
      foreach (expected_snp[f]) $display("  snp  %h x%0d", f, expected_snp[f]);
    end
  endtask

  task automatic apply_reset(input int length);
    rst_drive = 1'b0;
    step(length);
    rst_drive = 1'b1;
  endtask

  task automatic wait_started();
    int waited;
    waited = 0;
    while (!dut.u_dispatch.started && waited < 1000) begin
      step();
      waited++;
    end
    if (!dut.u_dispatch.started) begin
      fail("dispatch never started after reset");
    end
  endtask

  // Configuration access from host cluster 7; returns the whole completion
  task automatic config_access(input logic [4:0] opcode, input logic [15:0] address, input logic [31:0] data,
                               output logic [CMP_FLIT_W-1:0] reply);
    logic [7:0] txn;
    int waited;
    bit found;
    txn = 8'(cfg_txn % 240);
    cfg_txn++;
    host_queue.push_back(config_flit(opcode, txn, address, data));
    waited = 0;
    found = 1'b0;
    reply = '0;
    while (!found && waited < 2000) begin
      step();
      waited++;
      foreach (cfg_replies[i]) begin
        if (!found && cfg_replies[i][CMP_TXN_LSB +: 8] == txn) begin
          reply = cfg_replies[i];
          cfg_replies.delete(i);
          found = 1'b1;
        end
      end
    end
    if (!found) begin
      fail($sformatf("no reply to configuration access at %h", address));
    end
  endtask

  task automatic config_read(input logic [15:0] address, output logic [31:0] data);
    logic [CMP_FLIT_W-1:0] reply;
    config_access(OP_CFGRD, address, 32'b0, reply);
    if (reply[3:0] != CMP_CFGDATA || reply[7:4] != {1'b0, CFG_CLUSTER}) begin
      fail($sformatf("read of %h answered with %h", address, reply));
    end
    data = reply[CMP_DATA_LSB +: 32];
  endtask

  task automatic config_write(input logic [15:0] address, input logic [31:0] data);
    logic [CMP_FLIT_W-1:0] reply;
    config_access(OP_CFGWR, address, data, reply);
    if (reply[3:0] != CMP_CFGACK || reply[CMP_DATA_LSB +: 32] != 32'b0) begin
      fail($sformatf("write of %h answered with %h", address, reply));
    end
  endtask

  task automatic check_read(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data;
    config_read(address, data);
    if (data !== value) begin
      fail($sformatf("register %h read %h, expected %h", address, data, value));
    end
  endtask

  // Receivers
  function automatic void receive_cmp(logic [CMP_FLIT_W-1:0] flit);
    cmp_outstanding++;
    if (cmp_outstanding > OUTPUT_CREDITS) begin
      fail("completion sent without a credit");
    end
    cmp_due.push_back(cycle + credit_delay);
    cmp_count++;
    last_cmp_cycle = cycle;
    if (!cfg_quiet && flit[CMP_DEST_LSB +: 4] == {1'b0, CFG_CLUSTER}) begin
      cfg_replies.push_back(flit);
    end else if (expected_cmp.exists(flit)) begin
      close_request(flit[CMP_DEST_LSB +: 4], flit[CMP_TXN_LSB +: 8]);
      expected_cmp[flit]--;
      if (expected_cmp[flit] == 0) begin
        expected_cmp.delete(flit);
      end
    end else begin
      fail($sformatf("unexpected completion %h", flit));
    end
  endfunction

  function automatic void receive_snp(logic [SNP_FLIT_W-1:0] flit);
    snp_outstanding++;
    if (snp_outstanding > OUTPUT_CREDITS) begin
      fail("snoop sent without a credit");
    end
    snp_due.push_back(cycle + credit_delay);
    if (expected_snp.exists(flit)) begin
      expected_snp[flit]--;
      if (expected_snp[flit] == 0) begin
        expected_snp.delete(flit);
      end
    end else begin
      fail($sformatf("unexpected snoop %h", flit));
    end
  endfunction

  function automatic void receive_mreq(logic [MREQ_FLIT_W-1:0] flit);
    logic tracker_memwr;
    mreq_outstanding++;
    if (mreq_outstanding > OUTPUT_CREDITS) begin
      fail("memory request sent without a credit");
    end
    mreq_due.push_back(cycle + credit_delay);
    mreq_count++;
    last_mreq_cycle = cycle;
    tracker_memwr = flit[2:0] == MEM_WR && flit[MREQ_TXN_LSB +: 8] >= TRACKER_TXN_BASE;
    if (tracker_memwr != dut.memwr_sent) begin
      fail($sformatf("memwr_sent is %b with memory request %h on the pins", dut.memwr_sent, flit));
    end else if (tracker_memwr && dut.memwr_sent_ttag != memwr_ttag[flit[MREQ_TXN_LSB +: 8]]) begin
      fail("memwr_sent_ttag does not match the MemWr on the pins");
    end
    if (expected_mreq.exists(flit)) begin
      if (flit[2:0] == MEM_RD) begin
        close_request(flit[MREQ_AGENT_LSB +: 4], flit[MREQ_TXN_LSB +: 8]);
        if (track_grants && flit[MREQ_GRANT_LSB +: 2] == ST_E) begin
          granted[flit[MREQ_AGENT_LSB + 3]].push_back({flit[MREQ_AGENT_LSB +: 4], flit[MREQ_LINE_LSB +: 40]});
        end
      end
      expected_mreq[flit]--;
      if (expected_mreq[flit] == 0) begin
        expected_mreq.delete(flit);
      end
    end else begin
      fail($sformatf("unexpected memory request %h", flit));
    end
  endfunction

  // Round robin: a waiting head sees at most SOURCES-1 other grants
  function automatic void watch_egress(int sources, logic [7:0] head_valid, logic [7:0] pop, ref int waiting[8],
                                       ref int grants[8], input string name);
    for (int s = 0; s < sources; s++) begin
      if (pop[s]) begin
        waiting[s] = 0;
        grants[s]++;
      end else if (head_valid[s] && pop != 0) begin
        waiting[s]++;
        if (waiting[s] > sources - 1) begin
          fail($sformatf("%s source %0d passed over %0d times", name, s, waiting[s]));
        end
      end else if (!head_valid[s]) begin
        waiting[s] = 0;
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    rst_sampled <= rst_n;
  end

  always @(negedge clk) begin
    // Nothing leaves while the slice is in reset
    if (!rst_sampled) begin
      if (cmp_valid || snp_valid || mreq_valid || hreq_credit || dreq_credit || srsp_credit) begin
        fail("output active while rst_n is low");
      end
    end else begin
      host_credits += int'(hreq_credit);
      device_credits += int'(dreq_credit);
      response_credits += int'(srsp_credit);
      if (cmp_valid) begin
        receive_cmp(cmp_flit);
      end
      if (snp_valid) begin
        receive_snp(snp_flit);
      end
      if (mreq_valid) begin
        receive_mreq(mreq_flit);
      end else if (dut.memwr_sent) begin
        fail("memwr_sent without a memory request on the pins");
      end
      if (host_credits > INPUT_CREDITS || device_credits > INPUT_CREDITS || response_credits > INPUT_CREDITS) begin
        fail("more input credits returned than flits sent");
      end
      if (dut.rst_int_n) begin
        watch_egress(CMP_SOURCES, 8'(dut.u_cmp_egress.head_valid), 8'(dut.u_cmp_egress.pop), cmp_waiting,
                     cmp_grants, "completion");
        watch_egress(MREQ_SOURCES, 8'(dut.u_mreq_egress.head_valid), 8'(dut.u_mreq_egress.pop), mreq_waiting,
                     mreq_grants, "memory");
      end
    end

    // Reset and the senders
    rst_n = rst_drive;
    hreq_valid = 1'b0;
    dreq_valid = 1'b0;
    srsp_valid = 1'b0;
    cmp_credit = 1'b0;
    snp_credit = 1'b0;
    mreq_credit = 1'b0;
    if (!rst_drive) begin
      host_credits = INPUT_CREDITS;
      device_credits = INPUT_CREDITS;
      response_credits = INPUT_CREDITS;
      cmp_outstanding = 0;
      snp_outstanding = 0;
      mreq_outstanding = 0;
      cmp_due.delete();
      snp_due.delete();
      mreq_due.delete();
    end else begin
      if (host_queue.size() != 0 && host_credits > 0) begin
        hreq_valid = 1'b1;
        hreq_flit = host_queue.pop_front();
        host_credits--;
        host_flits++;
        host_sent_cycle = cycle;
      end
      if (device_queue.size() != 0 && device_credits > 0) begin
        dreq_valid = 1'b1;
        dreq_flit = device_queue.pop_front();
        device_credits--;
        device_flits++;
        device_sent_cycle = cycle;
      end
      if (response_queue.size() != 0 && response_credits > 0) begin
        srsp_valid = 1'b1;
        srsp_flit = response_queue.pop_front();
        response_credits--;
      end
      if (!hold_cmp && cmp_due.size() != 0 && cmp_due[0] <= cycle) begin
        cmp_credit = 1'b1;
        void'(cmp_due.pop_front());
        cmp_outstanding--;
      end
      if (!hold_snp && snp_due.size() != 0 && snp_due[0] <= cycle) begin
        snp_credit = 1'b1;
        void'(snp_due.pop_front());
        snp_outstanding--;
      end
      if (!hold_mreq && mreq_due.size() != 0 && mreq_due[0] <= cycle) begin
        mreq_credit = 1'b1;
        void'(mreq_due.pop_front());
        mreq_outstanding--;
      end
    end
  end

  task automatic check_credits_returned(input string name);
    step(10);
    if (host_credits != INPUT_CREDITS || device_credits != INPUT_CREDITS || response_credits != INPUT_CREDITS) begin
      fail($sformatf("%s: input credits not all returned (%0d %0d %0d)", name, host_credits, device_credits,
                     response_credits));
    end
    if (cmp_outstanding != 0 || snp_outstanding != 0 || mreq_outstanding != 0) begin
      fail($sformatf("%s: output credits still held by the receivers", name));
    end
  endtask

  // Random coherent traffic on both request channels
  task automatic random_traffic(input int count);
    logic [4:0] opcodes [5];
    opcodes = '{OP_GETS, OP_GETM, OP_PUTS, OP_PUTE, OP_PUTM};
    for (int i = 0; i < count; i++) begin
      send_request(1'b0, opcodes[$urandom_range(0, 4)], line_in_bank($urandom_range(0, 3)));
      send_request(1'b1, opcodes[$urandom_range(0, 4)], line_in_bank($urandom_range(0, 3)));
    end
  endtask

  // Reset: first-cycle flits, silence in reset, an 8-cycle reset in mid-traffic
  task automatic test_reset();
    int busy_before;
    int response_count;

    rst_drive = 1'b0;
    step(RESET_MIN_CYCLES);
    send_request(1'b0, OP_GETS, line_in_bank(0));
    send_request(1'b1, OP_GETM, line_in_bank(1));
    response_queue.push_back(RSP_FLIT_W'({7'd5, 4'h9, RSP_IHITI}));
    rst_drive = 1'b1;
    step(1);
    if (host_queue.size() != 0 || device_queue.size() != 0 || response_queue.size() != 0) begin
      fail("flits not sent in the first cycle after reset");
    end
    drain("first cycle after reset", 400);
    if (response_log.size() != 1 || response_log[0].ttag != 7'd5 || response_log[0].agent != 4'h9) begin
      fail("snoop response from the first cycle after reset did not reach the tracker");
    end
    check_credits_returned("first cycle after reset");

    for (int round = 0; round < 3; round++) begin
      random_traffic(60);
      for (int i = 0; i < 40; i++) begin
        response_queue.push_back(RSP_FLIT_W'({7'(i), 4'(i), RSP_IHITSE}));
      end
      busy_before = 0;
      for (int i = 0; i < 30 + 7 * round; i++) begin
        step();
        busy_before += int'(cmp_valid | mreq_valid);
      end
      if (busy_before == 0) begin
        fail("no traffic on the outputs before the reset");
      end
      apply_reset(RESET_MIN_CYCLES);
      host_queue.delete();
      device_queue.delete();
      response_queue.delete();
      clear_expected();
      response_log.delete();
      send_request(1'b0, OP_PUTM, line_in_bank(2));
      send_request(1'b1, OP_GETS, line_in_bank(3));
      response_queue.push_back(RSP_FLIT_W'({7'd33, 4'h3, RSP_SFWDM}));
      step(1);
      if (host_queue.size() != 0 || device_queue.size() != 0 || response_queue.size() != 0) begin
        fail("flits not sent in the first cycle after the mid-traffic reset");
      end
      random_traffic(20);
      drain($sformatf("after mid-traffic reset %0d", round), 1000);
      response_count = response_log.size();
      if (response_count != 1 || response_log[0].ttag != 7'd33) begin
        fail($sformatf("%0d snoop responses after the reset, expected exactly the first-cycle one", response_count));
      end
      check_credits_returned("after mid-traffic reset");
    end
  endtask

  // Dispatch: two a cycle, the same-bank case, entry credits, latency
  task automatic test_dispatch();
    longint first_cycle;
    longint last_cycle;
    int     pairs;
    int     repeats;
    int     held;
    longint sent;
    int     dispatched;
    real    rate;

    rst_drive = 1'b0;
    step(RESET_MIN_CYCLES);
    rst_drive = 1'b1;
    wait_started();

    // Latency to every bank, host GetS to MemRd and device PutS to PutAck
    for (int bank = 0; bank < BANKS; bank++) begin
      send_request(1'b0, OP_GETS, line_in_bank(bank));
      step(1);
      sent = host_sent_cycle;
      drain("latency", 50);
      if (last_mreq_cycle - sent != 9) begin
        fail($sformatf("bank %0d GetS to MemRd took %0d cycles", bank, last_mreq_cycle - sent));
      end
      send_request(1'b1, OP_PUTS, line_in_bank(bank));
      step(1);
      sent = device_sent_cycle;
      drain("latency", 50);
      if (last_cmp_cycle - sent != 9) begin
        fail($sformatf("bank %0d PutS to PutAck took %0d cycles", bank, last_cmp_cycle - sent));
      end
    end
    $display("latency pin to pin: %0d cycles", last_cmp_cycle - sent);

    // Two a cycle: host GetS to banks 0 and 1, device PutS to banks 2 and 3
    request_log.delete();
    for (int i = 0; i < 400; i++) begin
      send_request(1'b0, OP_GETS, line_in_bank(i % 2));
      send_request(1'b1, OP_PUTS, line_in_bank(2 + i % 2));
    end
    drain("two a cycle", 3000);
    first_cycle = request_log[0].cycle;
    last_cycle = request_log[request_log.size() - 1].cycle;
    pairs = 0;
    for (int i = 1; i < request_log.size(); i++) begin
      pairs += int'(request_log[i].cycle == request_log[i - 1].cycle);
    end
    rate = real'(request_log.size()) / real'(last_cycle - first_cycle + 1);
    $display("two a cycle: %0d requests in %0d cycles, %0d cycles with two, %.3f a cycle", request_log.size(),
             last_cycle - first_cycle + 1, pairs, rate);
    if (request_log.size() != 800 || rate < 1.95) begin
      fail("dispatch did not sustain two requests a cycle to different banks");
    end

    // Same bank on both channels: one a cycle, lanes alternating
    request_log.delete();
    for (int i = 0; i < 100; i++) begin
      send_request(1'b0, OP_GETS, line_in_bank(2));
      send_request(1'b1, OP_PUTS, line_in_bank(2));
    end
    drain("same bank", 3000);
    repeats = 0;
    for (int i = 1; i < request_log.size(); i++) begin
      if (request_log[i].cycle == request_log[i - 1].cycle) begin
        fail("two requests to one bank dispatched in one cycle");
      end
      repeats += int'(request_log[i].lane == request_log[i - 1].lane);
    end
    $display("same bank: %0d requests, %0d back-to-back from one lane", request_log.size(), repeats);
    if (repeats > 2) begin
      fail("lane priority did not alternate on the same bank");
    end

    // Entry credits: with none returned, dispatch stops at TRACKER_ENTRIES,
    // first from the host lane alone, then from both lanes
    for (int phase = 0; phase < 3; phase++) begin
      hold_entry_credits = 1'b1;
      entries_held_max = 0;
      request_log.delete();
      for (int i = 0; i < 50; i++) begin
        if (phase != 1) begin
          send_request(1'b0, OP_PUTS, line_in_bank(i % 4));
        end
        if (phase != 0) begin
          send_request(1'b1, OP_PUTE, line_in_bank((i + 1) % 4));
        end
      end
      step(300);
      held = entries_held;
      dispatched = request_log.size();
      if (held != TRACKER_ENTRIES || dispatched != TRACKER_ENTRIES) begin
        fail($sformatf("with entry credits held, %0d dispatched and %0d held", dispatched, held));
      end
      hold_entry_credits = 1'b0;
      drain("entry credits", 2000);
      if (entries_held_max != TRACKER_ENTRIES) begin
        fail($sformatf("entries held peaked at %0d", entries_held_max));
      end
    end

    // Output credits: with none returned, exactly OUTPUT_CREDITS flits leave
    hold_mreq = 1'b1;
    mreq_count = 0;
    for (int i = 0; i < 20; i++) begin
      send_request(1'b0, OP_GETS, line_in_bank(i % 4));
    end
    step(200);
    if (mreq_count != OUTPUT_CREDITS) begin
      fail($sformatf("%0d memory requests left with no credit returned", mreq_count));
    end
    hold_mreq = 1'b0;
    drain("output credits", 1000);
    check_credits_returned("dispatch");

    // Random mix
    random_traffic(300);
    drain("random mix", 5000);
    check_credits_returned("random mix");
  endtask

  // Configuration registers, partition access and errors
  task automatic test_config();
    logic [31:0] data;
    logic [CMP_FLIT_W-1:0] reply;
    logic [15:0] unmapped [8];
    logic [39:0] line;
    logic [4:0] bad_opcodes [4];

    rst_drive = 1'b0;
    step(RESET_MIN_CYCLES);
    rst_drive = 1'b1;
    wait_started();

    check_read(16'h0004, 32'hFFFF_FFFF);
    check_read(16'h0008, 32'h0);
    check_read(16'h0010, 32'h0);
    check_read(16'h0014, 32'h0);
    check_read(16'h0018, 32'h0);
    check_read(16'h001C, 32'h0);
    check_read(16'h0020, 32'h0);

    // Home decision from the device memory window
    config_write(16'h0004, 32'h0012_3400);
    config_write(16'h0008, 32'h0012_34FF);
    shadow_base = 32'h0012_3400;
    shadow_limit = 32'h0012_34FF;
    check_read(16'h0004, 32'h0012_3400);
    check_read(16'h0008, 32'h0012_34FF);
    for (int i = 0; i < 6; i++) begin
      logic [31:0] upper;
      upper = (i == 0) ? 32'h0012_33FF : (i == 1) ? 32'h0012_3400 : (i == 2) ? 32'h0012_3480 :
              (i == 3) ? 32'h0012_34FF : (i == 4) ? 32'h0012_3500 : 32'hFFFF_FFFF;
      line = {upper, 8'h00};
      line[7:0] = 8'($urandom());
      send_request(i % 2 == 1, OP_GETS, line);
      send_request(i % 2 == 0, OP_PUTM, line);
    end
    drain("home window", 200);

    // Bank and tracker registers over the configuration bus
    for (int p = 0; p <= BANKS; p++) begin
      logic [15:0] base;
      base = (p == BANKS) ? 16'h1400 : 16'h1000 + 16'(p) * 16'h100;
      check_read(base + 16'h10, (p == BANKS) ? 32'h7400_0010 : 32'h7000_0010 | (32'(p) << 16));
      check_read(base + 16'hFC, (p == BANKS) ? 32'h7400_00FC : 32'h7000_00FC | (32'(p) << 16));
      cfg_write_log.delete();
      config_write(base + 16'h0C, 32'hA5A5_0000 + 32'(p));
      if (cfg_write_log.size() != 1 || cfg_write_log[0].partition != p || cfg_write_log[0].addr != 8'h0C
          || cfg_write_log[0].data != 32'hA5A5_0000 + 32'(p)) begin
        fail($sformatf("write to partition %0d not seen there", p));
      end
    end

    // Unmapped addresses
    unmapped = '{16'h0000, 16'h0006, 16'h000C, 16'h0024, 16'h0100, 16'h1500, 16'h8000, 16'hFFFF};
    foreach (unmapped[i]) begin
      config_access(OP_CFGRD, unmapped[i], 32'b0, reply);
      if (reply != completion(CMP_ERR, {1'b0, CFG_CLUSTER}, reply[CMP_TXN_LSB +: 8], 32'b0)) begin
        fail($sformatf("read of unmapped %h answered with %h", unmapped[i], reply));
      end
      config_access(OP_CFGWR, unmapped[i], 32'hFFFF_FFFF, reply);
      if (reply[3:0] != CMP_ERR) begin
        fail($sformatf("write of unmapped %h answered with %h", unmapped[i], reply));
      end
    end

    // Read-only registers take writes without effect
    config_write(16'h0014, 32'hFFFF_FFFF);
    config_write(16'h0020, 32'hFFFF_FFFF);
    check_read(16'h0014, 32'h0);
    check_read(16'h0020, 32'h0);

    // Configuration packets queued back to back
    for (int i = 0; i < 6; i++) begin
      host_queue.push_back(config_flit(OP_CFGRD, 8'(200 + i), (i % 2 == 0) ? 16'h1204 : 16'h0004, 32'b0));
    end
    step(100);
    if (cfg_replies.size() != 6) begin
      fail($sformatf("%0d replies to six queued reads", cfg_replies.size()));
    end
    foreach (cfg_replies[i]) begin
      if (cfg_replies[i] != completion(CMP_CFGDATA, {1'b0, CFG_CLUSTER}, 8'(200 + i),
                                       (i % 2 == 0) ? 32'h7002_0004 : 32'h0012_3400)) begin
        fail($sformatf("queued read %0d answered with %h", i, cfg_replies[i]));
      end
    end
    cfg_replies.delete();

    // Errors on the request channels
    bad_opcodes = '{5'h00, 5'h06, 5'h0F, 5'h1F};
    foreach (bad_opcodes[i]) begin
      send_request(1'b0, bad_opcodes[i], line_in_bank(i));
      send_request(1'b1, bad_opcodes[i], line_in_bank(i));
    end
    send_request(1'b1, OP_CFGRD, line_in_bank(0));
    send_request(1'b1, OP_CFGWR, line_in_bank(1));
    request_log.delete();
    drain("error opcodes", 300);
    if (request_log.size() != 0) begin
      fail("a flit with an error opcode reached the tracker");
    end
    check_read(16'h0004, 32'h0012_3400);

    // Errors and coherent traffic together
    for (int i = 0; i < 40; i++) begin
      send_request(1'b0, (i % 3 == 0) ? 5'h1E : OP_GETS, line_in_bank(i % 4));
      send_request(1'b1, (i % 2 == 0) ? OP_CFGRD : OP_PUTS, line_in_bank((i + 2) % 4));
    end
    drain("errors in traffic", 1000);

    // Request fields as the tracker sees them. Attribute bits above the S flag
    // are unused and reach the tracker as zero.
    request_log.delete();
    host_queue.push_back(request_flit(OP_GETM, 3'd5, 8'h77, 40'h12_3446_789A, 24'hABCDEF));
    device_queue.push_back(request_flit(OP_PUTE, 3'd2, 8'h66, 40'h00_1234_8000 + 40'h7, 24'h135790));
    expect_mreq(memory_request(MEM_RD, 1'b0, 40'h12_3446_789A, 4'h5, 8'h77, ST_M, 1'b0));
    expect_cmp(completion(CMP_PUTACK, 4'hA, 8'h66, 32'b0));
    drain("request fields", 200);
    if (request_log.size() != 2) begin
      fail("request fields: two requests expected at the tracker");
    end else begin
      foreach (request_log[i]) begin
        request_t r;
        r = request_log[i];
        if (r.lane == 0 && (r.kind != REQ_GETM || r.agent != 4'h5 || r.txn != 8'h77 || r.line != 40'h12_3446_789A
                            || r.home != 1'b0)) begin
          fail("host request fields wrong at the tracker");
        end
        if (r.lane == 1 && (r.kind != REQ_PUTE || r.agent != 4'hA || r.txn != 8'h66 || r.home != 1'b1)) begin
          fail("device request fields wrong at the tracker");
        end
      end
    end

    // Scan chains pass through the partitions
    for (int i = 0; i < 4; i++) begin
      logic [SLICE_SCAN_CHAINS-1:0] pattern;
      logic [SLICE_SCAN_CHAINS-1:0] expected;
      pattern = {$urandom(), $urandom()};
      scan_in = pattern;
      step(1);
      expected = '0;
      for (int b = 0; b < BANKS; b++) begin
        expected[b * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS] = pattern[b * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]
                                                            ^ BANK_SCAN_CHAINS'(b * 9 + 5);
      end
      expected[BANKS * BANK_SCAN_CHAINS +: TRACKER_SCAN_CHAINS] = ~pattern[BANKS * BANK_SCAN_CHAINS +: TRACKER_SCAN_CHAINS];
      if (scan_out !== expected) begin
        fail($sformatf("scan_out %h, expected %h", scan_out, expected));
      end
    end
    check_credits_returned("config");
  endtask

  // Reference March C- command list, {write, data, address}
  function automatic void march_reference(ref logic [8:0] reference[$]);
    reference.delete();
    for (int a = 0; a < 128; a++) reference.push_back({1'b1, 1'b0, 7'(a)});
    for (int a = 0; a < 128; a++) begin
      reference.push_back({1'b0, 1'b0, 7'(a)});
      reference.push_back({1'b1, 1'b1, 7'(a)});
    end
    for (int a = 0; a < 128; a++) begin
      reference.push_back({1'b0, 1'b1, 7'(a)});
      reference.push_back({1'b1, 1'b0, 7'(a)});
    end
    for (int a = 127; a >= 0; a--) begin
      reference.push_back({1'b0, 1'b0, 7'(a)});
      reference.push_back({1'b1, 1'b1, 7'(a)});
    end
    for (int a = 127; a >= 0; a--) begin
      reference.push_back({1'b0, 1'b1, 7'(a)});
      reference.push_back({1'b1, 1'b0, 7'(a)});
    end
    for (int a = 0; a < 128; a++) reference.push_back({1'b0, 1'b0, 7'(a)});
  endfunction

  task automatic wait_bist_done(input string name, output logic [31:0] status);
    int polls;
    polls = 0;
    status = 32'h1;
    while (status[0] && polls < 200) begin
      step(50);
      config_read(16'h0014, status);
      polls++;
    end
    if (status[0]) begin
      fail($sformatf("%s: BIST still busy after %0d polls", name, polls));
    end
  endtask

  task automatic run_bist(input string name, input int macro, input logic [31:0] fail0,
                          input logic [31:0] fail1);
    logic [31:0] status;
    logic [31:0] data;
    logic [8:0]  reference[$];

    fault_macro = macro;
    fault_address = (macro >= 32) ? 13 : 77;
    fault_value = 1'b1;
    for (int p = 0; p <= BANKS; p++) bist_ops[p] = 0;
    bist_trace.delete();
    config_write(16'h0010, 32'h1);
    check_read(16'h0014, 32'h1);

    // Coherent requests during BIST get Err and never reach the tracker
    request_log.delete();
    for (int i = 0; i < 10; i++) begin
      send_request(1'b0, OP_GETS, line_in_bank(i % 4), 1'b1);
      send_request(1'b1, OP_PUTS, line_in_bank(i % 4), 1'b1);
    end
    wait_bist_done(name, status);
    drain(name, 500);
    if (request_log.size() != 0) begin
      fail($sformatf("%s: %0d requests dispatched during BIST", name, request_log.size()));
    end
    march_reference(reference);
    if (bist_trace.size() != reference.size()) begin
      fail($sformatf("%s: %0d BIST commands, expected %0d", name, bist_trace.size(), reference.size()));
    end else begin
      foreach (reference[i]) begin
        if (bist_trace[i] != reference[i]) begin
          fail($sformatf("%s: BIST command %0d is %h, expected %h", name, i, bist_trace[i], reference[i]));
          break;
        end
      end
    end
    for (int p = 0; p <= BANKS; p++) begin
      if (bist_ops[p] != reference.size()) begin
        fail($sformatf("%s: partition %0d saw %0d BIST commands", name, p, bist_ops[p]));
      end
    end
    if (status != {29'b0, (fail0 | fail1) != 0, 2'b10}) begin
      fail($sformatf("%s: BIST status %h", name, status));
    end
    check_read(16'h0018, fail0);
    check_read(16'h001C, fail1);
    config_read(16'h0020, data);
    $display("%s: BIST_CYCLES %0d", name, data);
    if (data > 4000 || data < 1280 + 128) begin
      fail($sformatf("%s: BIST took %0d cycles", name, data));
    end

    // Coherent traffic resumes
    random_traffic(20);
    drain({name, " traffic after BIST"}, 1000);
    fault_macro = -1;
  endtask

  // BIST: march, fail bits, start rule
  task automatic test_bist();
    logic [31:0] status;
    int waited;

    rst_drive = 1'b0;
    step(RESET_MIN_CYCLES);
    rst_drive = 1'b1;
    wait_started();

    run_bist("clean march", -1, 32'h0, 32'h0);
    run_bist("fault in macro 19", 19, 32'h0008_0000, 32'h0);
    run_bist("fault in macro 33", 33, 32'h0, 32'h2);
    run_bist("clean march again", -1, 32'h0, 32'h0);

    // Start waits for the tracker to go idle
    force_tracker_busy = 1'b1;
    for (int p = 0; p <= BANKS; p++) bist_ops[p] = 0;
    config_write(16'h0010, 32'h1);
    step(200);
    if (dut.bist_mode || bist_ops[0] != 0) begin
      fail("BIST started while the tracker was busy");
    end
    check_read(16'h0014, 32'h1);

    // A start held off this long also shows BIST_CYCLES stopping at 0xFFFF
    step(65536);
    check_read(16'h0020, 32'h0000_FFFF);
    force_tracker_busy = 1'b0;
    waited = 0;
    while (!dut.bist_mode && waited < 100) begin
      step();
      waited++;
    end
    $display("start rule: bist_mode rose %0d cycles after the tracker went idle", waited);
    if (!dut.bist_mode || waited < 16) begin
      fail("BIST did not start 16 or more cycles after the tracker went idle");
    end
    wait_bist_done("start after idle", status);
    check_read(16'h0020, 32'h0000_FFFF);

    // Start with the completion channel blocked and Err replies queued
    hold_cmp = 1'b1;
    for (int i = 0; i < 16; i++) begin
      send_request(1'b1, 5'h1F, line_in_bank(i % 4));
    end
    step(40);
    host_queue.push_back(config_flit(OP_CFGWR, 8'd250, 16'h0010, 32'h1));
    for (int p = 0; p <= BANKS; p++) bist_ops[p] = 0;
    waited = 0;
    while (bist_ops[0] < 1280 && waited < 3000) begin
      step();
      waited++;
    end
    if (bist_ops[0] != 1280) begin
      fail("BIST did not run with Err replies queued on a blocked completion channel");
    end
    if (!dut.top_cmp_head_valid) begin
      fail("the top completion queue was expected to hold Err replies during the march");
    end
    hold_cmp = 1'b0;
    wait_bist_done("start with Err queued", status);
    if (status != 32'h2) begin
      fail($sformatf("BIST status %h after the blocked-channel run", status));
    end
    drain("Err replies after BIST", 500);
    cfg_replies.delete();

    // Reset in the middle of a march: the slice comes back idle and serves
    config_write(16'h0010, 32'h1);
    waited = 0;
    while (bist_ops[1] < 1280 + 600 && waited < 3000) begin
      step();
      waited++;
    end
    if (!dut.bist_mode) begin
      fail("march not running when the reset was applied");
    end
    apply_reset(RESET_MIN_CYCLES);
    clear_expected();
    wait_started();
    check_read(16'h0014, 32'h0);
    check_read(16'h0018, 32'h0);
    check_read(16'h0020, 32'h0);
    random_traffic(20);
    drain("traffic after a reset during BIST", 1000);
    check_credits_returned("bist");
  endtask

  // Round robin with every source backlogged
  task automatic test_fairness();
    int total;

    rst_drive = 1'b0;
    step(RESET_MIN_CYCLES);
    rst_drive = 1'b1;
    wait_started();

    hold_cmp = 1'b1;
    hold_mreq = 1'b1;
    credit_delay = 3;
    for (int i = 0; i < 8; i++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        send_request(1'b0, OP_GETS, line_in_bank(bank));
        send_request(1'b1, OP_PUTS, line_in_bank(bank));
      end
    end

    // The bank flits take every output credit first, so the tracker's own
    // queues and the top queue stay full until the credits return
    step(60);
    for (int i = 0; i < 8; i++) begin
      logic [CMP_FLIT_W-1:0]  cmp_item;
      logic [MREQ_FLIT_W-1:0] mreq_item;
      logic [SNP_FLIT_W-1:0]  snp_item;
      logic [7:0]             txn;
      txn = TRACKER_TXN_BASE + 8'(i);
      cmp_item = completion(CMP_CMPM, 4'hC, txn, 32'b0);
      mreq_item = memory_request((i % 2 == 0) ? MEM_WR : MEM_RD, 1'b0, line_in_bank(i % 4), 4'hB, txn, ST_S, 1'b0);
      snp_item = {3'b0, 1'b1, 1'b0, txn, 4'h3, 7'(i + 64), line_in_bank(i % 4), 4'(i), SNP_INV};
      tracker_cmp_send.push_back(cmp_item);
      tracker_mreq_send.push_back({7'(i + 64), mreq_item});
      tracker_snp_send.push_back(snp_item);
      memwr_ttag[txn] = 7'(i + 64);
      expect_cmp(cmp_item);
      expect_mreq(mreq_item);
      expect_snp(snp_item);
      send_request(1'b1, 5'h1F, line_in_bank(0));
    end
    step(100);
    for (int s = 0; s < CMP_SOURCES; s++) cmp_grants[s] = 0;
    for (int s = 0; s < MREQ_SOURCES; s++) mreq_grants[s] = 0;
    hold_cmp = 1'b0;
    hold_mreq = 1'b0;
    step(3 * CMP_SOURCES * 2);
    total = 0;
    for (int s = 0; s < CMP_SOURCES; s++) total += cmp_grants[s];
    $display("completion grants while backlogged: %0d %0d %0d %0d %0d %0d", cmp_grants[0], cmp_grants[1],
             cmp_grants[2], cmp_grants[3], cmp_grants[4], cmp_grants[5]);
    for (int s = 0; s < CMP_SOURCES; s++) begin
      if (cmp_grants[s] * CMP_SOURCES < total - CMP_SOURCES) begin
        fail($sformatf("completion source %0d had %0d of %0d grants", s, cmp_grants[s], total));
      end
    end
    $display("memory grants while backlogged: %0d %0d %0d %0d %0d", mreq_grants[0], mreq_grants[1],
             mreq_grants[2], mreq_grants[3], mreq_grants[4]);
    drain("fairness", 2000);
    credit_delay = 1;
    check_credits_returned("fairness");
  endtask

  // Rate streams through the slice's own partitions. Every output receiver
  // gives each credit back one cycle after its flit.

  function automatic logic [39:0] line_at(int bank, int set, logic [30:0] tag);
    logic [39:0] line;
    line = {tag, 7'(set), 2'b00};
    line[1:0] = 2'(bank) ^ line[10:9];
    return line;
  endfunction

  // Each cycle hreq takes a stale PutS from one of host clusters host_low to
  // host_high to a line drawn at random from host_pool, and dreq a GetS from
  // the owner of the next line of device_pool in turn (device cluster n % 8
  // owns line n). Returns the flits taken at the pins over the window.
  task automatic run_stream(input logic [39:0] host_pool[$], input int host_low, input int host_high,
                            input logic [39:0] device_pool[$], input int warm_up, input int window,
                            output longint host_taken, output longint device_taken);
    int     turn;
    longint host_start;
    longint device_start;
    turn = 0;
    host_start = host_flits;
    device_start = device_flits;
    for (int c = 0; c < warm_up + window; c++) begin
      if (c == warm_up) begin
        host_start = host_flits;
        device_start = device_flits;
      end
      if (host_pool.size() != 0 && host_queue.size() == 0) begin
        logic [39:0] line;
        int          free[$];
        for (int attempt = 0; attempt < 8 && free.size() == 0; attempt++) begin
          line = host_pool[$urandom_range(0, host_pool.size() - 1)];
          for (int cluster = host_low; cluster <= host_high; cluster++) begin
            if (!pair_open({1'b0, 3'(cluster)}, line)) begin
              free.push_back(cluster);
            end
          end
        end
        if (free.size() != 0) begin
          send_request(1'b0, OP_PUTS, line, 1'b0, free[$urandom_range(0, free.size() - 1)]);
        end
      end
      if (device_pool.size() != 0 && device_queue.size() == 0
          && !pair_open({1'b1, 3'(turn % 8)}, device_pool[turn % device_pool.size()])) begin
        send_request(1'b1, OP_GETS, device_pool[turn % device_pool.size()], 1'b0, turn % 8);
        turn++;
      end
      step();
    end
    host_taken = host_flits - host_start;
    device_taken = device_flits - device_start;
  endtask

  // One bank: stale PutS from host clusters 3 to 7 to 78 lines of the bank
  task automatic test_slice_bank_rate();
    logic [39:0] pool[$];
    logic [39:0] none[$];
    longint      host_taken;
    longint      device_taken;

    rst_drive = 1'b0;
    step(RESET_MIN_CYCLES);
    rst_drive = 1'b1;
    wait_started();
    cfg_quiet = 1'b1;
    for (int bank = 0; bank < BANKS; bank++) begin
      pool.delete();
      for (int n = 0; n < 78; n++) begin
        pool.push_back(line_at(bank, (n * 37 + bank) % 128, 31'h1000 + 31'(bank * 128 + n)));
      end
      run_stream(pool, 3, 7, none, 300, 4000, host_taken, device_taken);
      $display("slice_bank_rate bank %0d: %0d requests in 4000 cycles, %.3f a cycle", bank, host_taken,
               real'(host_taken) / 4000.0);
      if (host_taken < 3960) begin
        fail($sformatf("bank %0d took %.3f requests a cycle, below 0.99", bank, real'(host_taken) / 4000.0));
      end
      drain("bank rate", 2000);
    end
    cfg_quiet = 1'b0;
    check_credits_returned("bank rate");
  endtask

  // Two banks: device clusters take 64 lines of bank B in E, then hreq sends
  // stale PutS from host clusters 0 to 7 to 40 unheld lines of bank A while
  // dreq sends GetS from the owners of the 64 lines in turn
  task automatic test_slice_pair_rate();
    logic [39:0] host_pool[$];
    logic [39:0] device_pool[$];
    logic [39:0] none[$];
    longint      host_taken;
    longint      device_taken;
    int          pair;

    rst_drive = 1'b0;
    step(RESET_MIN_CYCLES);
    rst_drive = 1'b1;
    wait_started();
    cfg_quiet = 1'b1;
    pair = 0;
    for (int bank_a = 0; bank_a < BANKS; bank_a++) begin
      for (int bank_b = 0; bank_b < BANKS; bank_b++) begin
        if (bank_a == bank_b) begin
          continue;
        end
        host_pool.delete();
        device_pool.delete();
        for (int n = 0; n < 40; n++) begin
          host_pool.push_back(line_at(bank_a, (n * 37 + pair) % 128, 31'h2000 + 31'(pair * 128 + n)));
        end
        for (int n = 0; n < 64; n++) begin
          device_pool.push_back(line_at(bank_b, n, 31'h4000 + 31'(pair * 128 + n)));
          send_request(1'b1, OP_GETS, device_pool[n], 1'b0, n % 8);
        end
        drain("pair rate warm-up", 2000);
        run_stream(host_pool, 0, 7, device_pool, 300, 3000, host_taken, device_taken);
        $display("slice_pair_rate banks %0d and %0d: %0d and %0d requests in 3000 cycles, %.3f a cycle", bank_a,
                 bank_b, host_taken, device_taken, real'(host_taken + device_taken) / 3000.0);
        if (host_taken + device_taken < 5940) begin
          fail($sformatf("banks %0d and %0d took %.3f requests a cycle, below 1.98", bank_a, bank_b,
                         real'(host_taken + device_taken) / 3000.0));
        end
        drain("pair rate", 2000);
        pair++;
      end
    end
    cfg_quiet = 1'b0;
    check_credits_returned("pair rate");
  endtask

  // Two requests a cycle with no waits on the banks' side: each channel sends
  // in turn a GetS from I of a new line and a PutE of the oldest line that one
  // of its agents got in E, whose MemRd has been seen, by that agent. hreq
  // sends for host agents 0 to 7 in turn to banks 0 and 1, and dreq, one
  // cycle later, for device agents 8 to 15 to banks 2 and 3. One count numbers
  // the GetS of both channels and its low bit picks the bank of the pair, so
  // a channel stays on one bank until the other channel misses a turn. Each
  // sender keeps up to three flits queued. A PutE turn with no line in E
  // carries a GetS instead, which fills the stream during warm-up.
  task automatic test_slice_alternate_rate();
    int          count;
    bit          put_next[2];
    int          agent_turn[2];
    longint      host_start;
    longint      device_start;
    longint      taken;

    rst_drive = 1'b0;
    step(RESET_MIN_CYCLES);
    rst_drive = 1'b1;
    wait_started();
    cfg_quiet = 1'b1;
    track_grants = 1'b1;
    count = 0;
    put_next = '{1'b0, 1'b0};
    agent_turn = '{0, 0};
    host_start = host_flits;
    device_start = device_flits;
    for (int c = 0; c < 3300; c++) begin
      if (c == 300) begin
        host_start = host_flits;
        device_start = device_flits;
      end
      for (int channel = 0; channel < 2; channel++) begin
        int queued;
        queued = channel ? device_queue.size() : host_queue.size();
        if ((channel == 1 && c == 0) || queued >= 3) begin
          continue;
        end
        if (put_next[channel] && granted[channel].size() != 0) begin
          logic [43:0] held;
          held = granted[channel].pop_front();
          send_request(channel[0], OP_PUTE, held[39:0], 1'b0, int'(held[42:40]));
          put_next[channel] = 1'b0;
        end else begin
          send_request(channel[0], OP_GETS, line_at(channel * 2 + (count % 2), count % 128, 31'h10000 + 31'(count)),
                       1'b0, agent_turn[channel]);
          agent_turn[channel] = (agent_turn[channel] + 1) % 8;
          count++;
          put_next[channel] = 1'b1;
        end
      end
      step();
    end
    taken = (host_flits - host_start) + (device_flits - device_start);
    $display("slice_alternate_rate: %0d and %0d requests in 3000 cycles, %.3f a cycle", host_flits - host_start,
             device_flits - device_start, real'(taken) / 3000.0);
    if (taken < 5940) begin
      fail($sformatf("the alternating stream took %.3f requests a cycle, below 1.98", real'(taken) / 3000.0));
    end
    drain("alternate rate", 3000);
    track_grants = 1'b0;
    granted[0].delete();
    granted[1].delete();
    cfg_quiet = 1'b0;
    check_credits_returned("alternate rate");
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "reset";
    end
    rst_drive = 1'b0;
    case (test)
      "reset": test_reset();
      "dispatch": test_dispatch();
      "config": test_config();
      "bist": test_bist();
      "fairness": test_fairness();
      "slice_bank_rate": test_slice_bank_rate();
      "slice_pair_rate": test_slice_pair_rate();
      "slice_alternate_rate": test_slice_alternate_rate();
      default: fail({"unknown test ", test});
    endcase
    step(20);
    errors += stand_in_errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #300000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
