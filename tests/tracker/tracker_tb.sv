// Tracker unit testbench. Behavioural banks, agents, dispatch and egress
// queues surround dir_tracker, and a scoreboard checks line order, snoops,
// finishes, releases, retries and credits cycle by cycle. The test is chosen
// with +test=NAME and the random stream with +seed=N.
module tracker_tb;
  import dir_pkg::*;

  parameter int ENTRIES = TRACKER_ENTRIES;

  localparam int SLOTS = BANKS * VICTIM_ENTRIES;
  localparam int RECORDS = 128;
  localparam int INIT_CYCLES = 24;
  localparam int WATCHDOG_CYCLES = 200000;

  // Ports of the tracker
  logic                              clk;
  logic                              rst_n;
  logic [TRACKER_SCAN_CHAINS-1:0]    scan_in;
  logic [TRACKER_SCAN_CHAINS-1:0]    scan_out;
  logic [1:0]                        req_valid;
  logic [2*3-1:0]                    req_kind;
  logic [2*AGENT_W-1:0]              req_agent;
  logic [2*TXN_W-1:0]                req_txn;
  logic [2*LINE_W-1:0]               req_line;
  logic [1:0]                        req_home;
  logic [2*24-1:0]                   req_attr;
  logic [2:0]                        entry_credit;
  logic                              rsp_valid;
  logic [3:0]                        rsp_opcode;
  logic [AGENT_W-1:0]                rsp_agent;
  logic [TTAG_W-1:0]                 rsp_ttag;
  logic [BANKS-1:0]                  lk_valid;
  logic [BANKS*2-1:0]                lk_kind;
  logic [BANKS*TTAG_W-1:0]           lk_ttag;
  logic [BANKS-1:0]                  lk_home;
  logic [BANKS*SET_W-1:0]            lk_set;
  logic [BANKS*TAG_W-1:0]            lk_tag;
  logic [BANKS*3-1:0]                lk_req;
  logic [BANKS*AGENT_W-1:0]          lk_agent;
  logic [BANKS*TXN_W-1:0]            lk_txn;
  logic [BANKS*2-1:0]                lk_state;
  logic [BANKS*AGENT_W-1:0]          lk_owner;
  logic [BANKS*AGENTS-1:0]           lk_sharers;
  logic [BANKS-1:0]                  rs_valid;
  logic [BANKS*3-1:0]                rs_kind;
  logic [BANKS*TTAG_W-1:0]           rs_ttag;
  logic [BANKS*AGENTS-1:0]           rs_targets;
  logic [BANKS*4-1:0]                rs_snoop_op;
  logic [BANKS-1:0]                  rs_owner_valid;
  logic [BANKS*AGENT_W-1:0]          rs_owner;
  logic [BANKS-1:0]                  rs_forward;
  logic [BANKS*2-1:0]                rs_grant;
  logic [BANKS-1:0]                  rs_bias;
  logic [BANKS*2-1:0]                rs_state;
  logic [BANKS*AGENTS-1:0]           rs_sharers;
  logic [BANKS-1:0]                  rs_uncorrectable;
  logic [BANKS-1:0]                  vic_valid;
  logic [BANKS*2-1:0]                vic_slot;
  logic [BANKS-1:0]                  vic_home;
  logic [BANKS*SET_W-1:0]            vic_set;
  logic [BANKS*TAG_W-1:0]            vic_tag;
  logic [BANKS*2-1:0]                vic_state;
  logic [BANKS-1:0]                  vic_exclusive;

  // The tracker takes bit 1 of each victim state: the victim had an exclusive owner
  for (genvar b = 0; b < BANKS; b++) begin : g_vic_exclusive
    assign vic_exclusive[b] = vic_state[b*2 + 1];
  end
  logic [BANKS*AGENT_W-1:0]          vic_owner;
  logic [BANKS*AGENTS-1:0]           vic_sharers;
  logic [BANKS-1:0]                  bank_init_done;
  logic [BANKS-1:0]                  bank_cmp_credit;
  logic [BANKS-1:0]                  bank_mreq_credit;
  logic [BANKS-1:0]                  bank_cmp_used;
  logic [BANKS-1:0]                  bank_mreq_used;
  logic                              snp_valid;
  logic [SNP_FLIT_W-1:0]             snp_flit;
  logic                              snp_credit;
  logic                              cmp_valid;
  logic [CMP_FLIT_W-1:0]             cmp_flit;
  logic                              cmp_credit;
  logic                              mreq_valid;
  logic [MREQ_FLIT_W-1:0]            mreq_flit;
  logic [TTAG_W-1:0]                 mreq_ttag;
  logic                              mreq_credit;
  logic                              memwr_sent;
  logic [TTAG_W-1:0]                 memwr_sent_ttag;
  logic                              idle;
  logic                              cfg_valid;
  logic                              cfg_write;
  logic [7:0]                        cfg_addr;
  logic [31:0]                       cfg_wdata;
  logic                              cfg_rvalid;
  logic [31:0]                       cfg_rdata;
  logic                              bist_mode;
  logic                              bist_valid;
  logic                              bist_write;
  logic [6:0]                        bist_addr;
  logic                              bist_data;
  logic [1:0]                        bist_fail;

  // Inputs reach the tracker 50 ps after the clock edge that the bench
  // drives them on. A netlist with a clock tree clocks its registers a few
  // delta cycles after clk in a simulation without delays, and would
  // otherwise take such an input one cycle early. The reset and the scan
  // inputs go straight to the ports, since the bench counts the tracker's
  // initialization from the edge that releases the reset.
`define TRACKER_INPUT(name) \
  logic [$bits(name)-1:0] name``_pin; \
  assign #0.05 name``_pin = name;

  `TRACKER_INPUT(req_valid)
  `TRACKER_INPUT(req_kind)
  `TRACKER_INPUT(req_agent)
  `TRACKER_INPUT(req_txn)
  `TRACKER_INPUT(req_line)
  `TRACKER_INPUT(req_home)
  `TRACKER_INPUT(rsp_valid)
  `TRACKER_INPUT(rsp_opcode)
  `TRACKER_INPUT(rsp_agent)
  `TRACKER_INPUT(rsp_ttag)
  `TRACKER_INPUT(rs_valid)
  `TRACKER_INPUT(rs_kind)
  `TRACKER_INPUT(rs_ttag)
  `TRACKER_INPUT(rs_targets)
  `TRACKER_INPUT(rs_snoop_op)
  `TRACKER_INPUT(rs_owner_valid)
  `TRACKER_INPUT(rs_owner)
  `TRACKER_INPUT(rs_forward)
  `TRACKER_INPUT(rs_sharers)
  `TRACKER_INPUT(rs_uncorrectable)
  `TRACKER_INPUT(vic_valid)
  `TRACKER_INPUT(vic_slot)
  `TRACKER_INPUT(vic_home)
  `TRACKER_INPUT(vic_set)
  `TRACKER_INPUT(vic_tag)
  `TRACKER_INPUT(vic_exclusive)
  `TRACKER_INPUT(vic_owner)
  `TRACKER_INPUT(vic_sharers)
  `TRACKER_INPUT(bank_init_done)
  `TRACKER_INPUT(bank_cmp_credit)
  `TRACKER_INPUT(bank_mreq_credit)
  `TRACKER_INPUT(bank_cmp_used)
  `TRACKER_INPUT(bank_mreq_used)
  `TRACKER_INPUT(snp_credit)
  `TRACKER_INPUT(cmp_credit)
  `TRACKER_INPUT(mreq_credit)
  `TRACKER_INPUT(memwr_sent)
  `TRACKER_INPUT(memwr_sent_ttag)
  `TRACKER_INPUT(cfg_valid)
  `TRACKER_INPUT(cfg_write)
  `TRACKER_INPUT(cfg_addr)
  `TRACKER_INPUT(cfg_wdata)
  `TRACKER_INPUT(bist_mode)
  `TRACKER_INPUT(bist_valid)
  `TRACKER_INPUT(bist_write)
  `TRACKER_INPUT(bist_addr)
  `TRACKER_INPUT(bist_data)

  // The sign-off build keeps the default table size and reads only the
  // tracker's ports, so PORTS_ONLY leaves out the size override and every
  // probe inside dut
`ifdef PORTS_ONLY
  dir_tracker dut (
`else
  dir_tracker #(
    .ENTRIES (ENTRIES)
  ) dut (
`endif
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .req_valid        (req_valid_pin),
    .req_kind         (req_kind_pin),
    .req_agent        (req_agent_pin),
    .req_txn          (req_txn_pin),
    .req_line         (req_line_pin),
    .req_home         (req_home_pin),
    .entry_credit     (entry_credit),
    .rsp_valid        (rsp_valid_pin),
    .rsp_opcode       (rsp_opcode_pin),
    .rsp_agent        (rsp_agent_pin),
    .rsp_ttag         (rsp_ttag_pin),
    .lk_valid         (lk_valid),
    .lk_kind          (lk_kind),
    .lk_ttag          (lk_ttag),
    .lk_home          (lk_home),
    .lk_set           (lk_set),
    .lk_tag           (lk_tag),
    .lk_req           (lk_req),
    .lk_agent         (lk_agent),
    .lk_txn           (lk_txn),
    .lk_state         (lk_state),
    .lk_owner         (lk_owner),
    .lk_sharers       (lk_sharers),
    .rs_valid         (rs_valid_pin),
    .rs_kind          (rs_kind_pin),
    .rs_ttag          (rs_ttag_pin),
    .rs_targets       (rs_targets_pin),
    .rs_snoop_op      (rs_snoop_op_pin),
    .rs_owner_valid   (rs_owner_valid_pin),
    .rs_owner         (rs_owner_pin),
    .rs_forward       (rs_forward_pin),
    .rs_sharers       (rs_sharers_pin),
    .rs_uncorrectable (rs_uncorrectable_pin),
    .vic_valid        (vic_valid_pin),
    .vic_slot         (vic_slot_pin),
    .vic_home         (vic_home_pin),
    .vic_set          (vic_set_pin),
    .vic_tag          (vic_tag_pin),
    .vic_exclusive    (vic_exclusive_pin),
    .vic_owner        (vic_owner_pin),
    .vic_sharers      (vic_sharers_pin),
    .bank_init_done   (bank_init_done_pin),
    .bank_cmp_credit  (bank_cmp_credit_pin),
    .bank_mreq_credit (bank_mreq_credit_pin),
    .bank_cmp_used    (bank_cmp_used_pin),
    .bank_mreq_used   (bank_mreq_used_pin),
    .snp_valid        (snp_valid),
    .snp_flit         (snp_flit),
    .snp_credit       (snp_credit_pin),
    .cmp_valid        (cmp_valid),
    .cmp_flit         (cmp_flit),
    .cmp_credit       (cmp_credit_pin),
    .mreq_valid       (mreq_valid),
    .mreq_flit        (mreq_flit),
    .mreq_ttag        (mreq_ttag),
    .mreq_credit      (mreq_credit_pin),
    .memwr_sent       (memwr_sent_pin),
    .memwr_sent_ttag  (memwr_sent_ttag_pin),
    .idle             (idle),
    .cfg_valid        (cfg_valid_pin),
    .cfg_write        (cfg_write_pin),
    .cfg_addr         (cfg_addr_pin),
    .cfg_wdata        (cfg_wdata_pin),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rdata        (cfg_rdata),
    .bist_mode        (bist_mode_pin),
    .bist_valid       (bist_valid_pin),
    .bist_write       (bist_write_pin),
    .bist_addr        (bist_addr_pin),
    .bist_data        (bist_data_pin),
    .bist_fail        (bist_fail)
  );

  // Clock
  real period_ns = 1.176;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Test settings
  string      test_name;
  int         errors;
  int         cycle;
  bit         in_reset;
  int         init_release_cycle;

  // Random traffic knobs, in percent
  int         request_rate;
  int         pool_lines;
  int         same_line_rate;
  int         put_rate;
  int         retry_rate;
  int         snoop_rate;
  int         uncorrectable_rate;
  int         error_rate;
  int         victim_rate;
  int         victim_dirty_rate;
  int         misfit_rate;
  int         drain_rate;
  int         egress_rate;
  int         agent_delay_max;
  bit         victim_all_sharers;
  bit         hold_answers;
  int         memwr_hold_max;
  bit         random_dispatch;
  bit         strict_retry;

  // Cycles added between a bank queue's pop and its credit pulse
  int         credit_lag;

  // Scripted banks and agents of the timing tests. Every script serves a
  // GetM as one to a line that all sixteen agents share. On a GetS,
  // SCRIPT_SHARED evicts a line with sixteen sharers, SCRIPT_EVICT evicts an
  // E line and retries while no victim entry is free, and SCRIPT_OWNED
  // snoops the line's owner. Scripted agents answer answer_opcode
  // answer_delay cycles after the snoop is on the slice's pins.
  localparam int SCRIPT_NONE = 0;
  localparam int SCRIPT_SHARED = 1;
  localparam int SCRIPT_EVICT = 2;
  localparam int SCRIPT_OWNED = 3;
  int         script;
  int         answer_delay;
  int         answer_opcode;

  // Coverage of the paths that the tests must reach
  int         covered_retry_moved;
  int         covered_retry_moved_alone;
  int         covered_retry_wait;
  int         covered_retry_replay_next;
  int         covered_dual_issue;
  int         covered_same_cycle_line;
  int         covered_snoop_done;
  int         covered_memwr_held;
  int         covered_evict_memwr;
  int         covered_evict_clean;
  int         covered_uncorrectable;
  int         covered_cmpm;
  int         covered_pick_tie;
  int         covered_pick_tie_kinds;
  int         covered_stage_yield;
  int         covered_victim_wait;
  int         covered_replay_no_credit;
  int         requests_sent;
  int         requests_done;
  int         latency_two;
  int         latency_other;
  int         expected_unexpected;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // ---------------------------------------------------------------------
  // Requests and line order

  typedef struct {
    int      lane;
    int      agent;
    int      txn;
    int      kind;
    bit      home;
    longint  line;
    int      sent_cycle;
    bit      seen;
    int      ttag;
    int      retries;
    bit      force_retry;
    bit      force_empty_victim;
    bit      retired;
  } request_t;

  request_t   requests [int];
  int         line_queue [longint][$];
  int         next_txn [AGENTS];
  int         entry_credits;

  function automatic int request_id(input int agent, input int txn);
    return agent * 256 + txn;
  endfunction

  function automatic int bank_of_line(input longint line);
    return int'(line[1:0] ^ line[10:9]);
  endfunction

  function automatic longint line_from(input int bank, input int set, input longint tag);
    longint line;
    line = (tag << 9) | (longint'(set) << 2) | longint'((bank ^ int'(tag[1:0])) & 3);
    return line;
  endfunction

  // Directed requests, sent in order when credits allow
  typedef struct {
    int      lane;
    int      kind;
    int      agent;
    longint  line;
    int      gap;
    bit      force_retry;
    bit      force_empty_victim;
  } directed_t;

  directed_t  directed_queue [$];
  int         directed_wait;

  // Lanes of the lookups that follow a retry, in order
  int         replay_lanes [$];

  task automatic send_directed(input int lane, input int kind, input longint line, input int gap,
                               input bit force_retry, input bit force_empty_victim);
    directed_t item;
    item.lane = lane;
    item.kind = kind;
    item.agent = (lane == 0) ? $urandom_range(7, 0) : $urandom_range(15, 8);
    item.line = line;
    item.gap = gap;
    item.force_retry = force_retry;
    item.force_empty_victim = force_empty_victim;
    directed_queue.push_back(item);
  endtask

  // ---------------------------------------------------------------------
  // Snooped transactions and evictions, by tracker tag

  typedef struct {
    bit          active;
    bit          slot;
    int          bank;
    longint      line;
    bit          home;
    int          requester;
    int          txn;
    int          request;
    bit          invalidate;
    bit          forward;
    bit          owner_valid;
    int          owner;
    bit          uncorrectable;
    bit          completion_only;
    bit          exclusive;
    bit [15:0]   targets;
    bit [15:0]   snooped;
    bit [15:0]   answered;
    bit [15:0]   planned;
    bit          planned_forwarder;
    bit [15:0]   kept;
    bit          forwarded;
    int          forwarder;
    int          last_response;
    bit          acks_done;
    int          flit_class;
    bit [63:0]   flit;
    bit          flit_seen;
    int          flit_cycle;
    bit          memwr_expected;
    bit          memwr_left;
    int          memwr_cycle;
    int          release_state;
    int          release_owner;
    bit [15:0]   release_sharers;
    bit          release_seen;
    int          release_cycle;
    int          vic_cycle;
    int          snoop_count;
    int          snoop_first;
    int          snoop_last;
  } record_t;

  record_t    records [RECORDS];
  int         ttag_request [RECORDS];

  // Released transactions and the L3 cycles of evictions, for the timing tests
  record_t    finished [$];
  int         evictions [$];

  // Responses waiting to be sent by the agents
  typedef struct {
    int due;
    int ttag;
    int agent;
    int opcode;
  } response_t;

  response_t  responses [$];

  // Every response is judged by the tracker two cycles after it is driven
  int         judged_cycle [$];
  bit         judged_unexpected [$];

  // ---------------------------------------------------------------------
  // Banks

  typedef struct {
    bit      valid;
    int      kind;
    int      ttag;
    bit      home;
    int      set;
    longint  tag;
    int      req;
    int      agent;
    int      txn;
    int      state;
    int      owner;
    bit [15:0] sharers;
    int      seen;
  } lookup_t;

  lookup_t    arriving [BANKS];
  lookup_t    stage_one [BANKS];
  lookup_t    stage_two [BANKS];
  bit         victim_busy [BANKS][VICTIM_ENTRIES];
  bit         victim_waited [BANKS];
  int         bank_cmp_queue [BANKS];
  int         bank_mreq_queue [BANKS];
  int         cmp_credit_due [BANKS][$];
  int         mreq_credit_due [BANKS][$];
  int         release_seen_cycles [BANKS][$];
  int         init_history [$];

  // Result on the pins this cycle, kept for its bookkeeping at the edge
  typedef struct {
    bit      valid;
    int      kind;
    int      ttag;
    bit      cmp_used;
    bit      mreq_used;
  } result_t;

  result_t    shown [BANKS];

  // Retry bookkeeping per tracker tag
  int         lookup_seen [RECORDS];
  bit         lookup_replayed [RECORDS];
  bit         retry_pending [RECORDS];
  bit         lookup_open [RECORDS];

  // Tracker egress queues. A flit is pushed at the end of its cycle on the
  // tracker's output and can be popped from the next cycle on. The pop puts
  // it on the slice's pins a cycle later, with its credit pulse back to the
  // tracker, as the egress queue and output register do.
  int         snp_queue;
  int         cmp_queue;
  int         mreq_queue_ttag [$];
  int         mreq_queue_write [$];
  int         mreq_hold;
  int         snp_pushed;
  int         cmp_pushed;
  int         mreq_pushed;

  // Completion and memory queues held back by a test, which lets pops
  // through one at a time, and the cycles of the tracker's flits
  bit         cmp_blocked;
  bit         mreq_blocked;
  int         cmp_let_through;
  int         mreq_let_through;
  int         credit_cycle;
  int         cmp_cycles [$];
  int         mreq_cycles [$];

  // Configuration accesses on the bus
  int         cfg_history [$];

  // ---------------------------------------------------------------------
  // Expected end of a snooped transaction

  task automatic plan_finish(input int ttag);
    record_t r;
    bit [15:0] requester;
    bit [7:0]  host_holders;
    bit [63:0] flit;

    r = records[ttag];
    requester = 16'd1 << r.requester;
    flit = '0;
    r.flit_class = 0;
    r.memwr_expected = 1'b0;
    if (r.slot) begin
      if (r.forwarded) begin
        r.flit_class = 2;
        r.memwr_expected = 1'b1;
        flit[MREQ_OPCODE_LSB +: 3] = MEM_WR;
        flit[MREQ_HOME_BIT] = r.home;
        flit[MREQ_LINE_LSB +: LINE_W] = r.line[LINE_W-1:0];
        flit[MREQ_AGENT_LSB +: AGENT_W] = AGENT_W'(r.forwarder);
      end
    end else if (!r.invalidate) begin
      flit[MREQ_HOME_BIT] = r.home;
      flit[MREQ_LINE_LSB +: LINE_W] = r.line[LINE_W-1:0];
      flit[MREQ_TXN_LSB +: TXN_W] = TXN_W'(r.txn);
      r.flit_class = 2;
      if (r.forwarded) begin
        r.memwr_expected = 1'b1;
        flit[MREQ_OPCODE_LSB +: 3] = MEM_WR;
        flit[MREQ_AGENT_LSB +: AGENT_W] = AGENT_W'(r.forwarder);
        r.release_state = ST_S;
        r.release_owner = 0;
        r.release_sharers = r.kept | requester;
      end else begin
        flit[MREQ_OPCODE_LSB +: 3] = MEM_RD;
        flit[MREQ_AGENT_LSB +: AGENT_W] = AGENT_W'(r.requester);
        flit[MREQ_GRANT_LSB +: 2] = (r.kept != 0) ? ST_S : ST_E;
        host_holders = r.kept[7:0] | requester[7:0];
        flit[MREQ_BIAS_BIT] = r.home & (host_holders == 0);
        if (r.kept != 0) begin
          r.release_state = ST_S;
          r.release_owner = 0;
          r.release_sharers = r.kept | requester;
        end else begin
          r.release_state = ST_E;
          r.release_owner = r.requester;
          r.release_sharers = '0;
        end
      end
    end else begin
      r.release_state = ST_M;
      r.release_owner = r.requester;
      r.release_sharers = '0;
      if (!r.forwarded) begin
        if (r.completion_only) begin
          r.flit_class = 1;
          flit[CMP_OPCODE_LSB +: 4] = CMP_CMPM;
          flit[CMP_DEST_LSB +: AGENT_W] = AGENT_W'(r.requester);
          flit[CMP_TXN_LSB +: TXN_W] = TXN_W'(r.txn);
          covered_cmpm++;
        end else begin
          r.flit_class = 2;
          flit[MREQ_OPCODE_LSB +: 3] = MEM_RD;
          flit[MREQ_HOME_BIT] = r.home;
          flit[MREQ_LINE_LSB +: LINE_W] = r.line[LINE_W-1:0];
          flit[MREQ_AGENT_LSB +: AGENT_W] = AGENT_W'(r.requester);
          flit[MREQ_TXN_LSB +: TXN_W] = TXN_W'(r.txn);
          flit[MREQ_GRANT_LSB +: 2] = ST_M;
          flit[MREQ_BIAS_BIT] = r.home & (r.requester >= 8);
        end
      end
    end
    r.flit = flit;
    r.acks_done = 1'b1;
    records[ttag] = r;
  endtask

  // ---------------------------------------------------------------------
  // Agents: the answer to one snoop

  function automatic int choose_response(input int ttag, input int target);
    record_t r;
    int pick;
    r = records[ttag];
    pick = $urandom_range(99, 0);
    if (r.slot) begin
      if (r.exclusive && (target == r.owner)) begin
        if (pick < victim_dirty_rate) begin
          return (pick < misfit_rate) ? RSP_SFWDM : RSP_IFWDM;
        end
        return (pick & 1) ? RSP_IHITSE : RSP_IHITI;
      end
      if (pick < misfit_rate) begin
        return (pick & 1) ? RSP_SHITSE : RSP_IFWDM;
      end
      return (pick & 1) ? RSP_IHITSE : RSP_IHITI;
    end
    if (r.uncorrectable) begin
      if (!records[ttag].planned_forwarder && (pick < 20)) begin
        records[ttag].planned_forwarder = 1'b1;
        if (r.invalidate) begin
          return RSP_IFWDM;
        end
        return (pick & 1) ? RSP_SFWDM : RSP_IFWDM;
      end
      if (!r.invalidate && (pick < 50)) begin
        return RSP_SHITSE;
      end
      return RSP_IHITI;
    end
    if (r.forward) begin
      if (r.invalidate) begin
        if (pick < misfit_rate) begin
          return RSP_SFWDM;
        end
        return (pick < 50) ? RSP_IFWDM : ((pick & 1) ? RSP_IHITSE : RSP_IHITI);
      end
      if (pick < 25) return RSP_SFWDM;
      if (pick < 45) return RSP_IFWDM;
      if (pick < 70) return RSP_SHITSE;
      if (pick < 85) return RSP_IHITSE;
      return RSP_IHITI;
    end
    if (pick < misfit_rate) begin
      return (pick & 1) ? RSP_SHITSE : RSP_IFWDM;
    end
    return (pick & 1) ? RSP_IHITSE : RSP_IHITI;
  endfunction

  task automatic expect_judgement(input bit misfit);
    judged_cycle.push_back(cycle + 2);
    judged_unexpected.push_back(misfit);
    if (misfit) begin
      expected_unexpected++;
    end
  endtask

  // A response on the pins: what the tracker must make of it
  task automatic take_response(input int ttag, input int agent, input int opcode);
    bit keeps_line;
    bit forward_form;
    bit may_forward;
    bit keep_mode;
    bit misfit;
    record_t r;

    keeps_line = (opcode == RSP_SHITSE) || (opcode == RSP_SFWDM);
    forward_form = (opcode == RSP_SFWDM) || (opcode == RSP_IFWDM);
    r = records[ttag];
    keep_mode = !r.slot && r.uncorrectable && !r.invalidate;
    if (!r.active || r.acks_done || !r.snooped[agent] || r.answered[agent]) begin
      expect_judgement(1'b1);
      return;
    end
    r.answered[agent] = 1'b1;
    r.last_response = cycle + 1;
    if (r.slot) begin
      may_forward = r.exclusive && (agent == r.owner) && !r.forwarded;
      misfit = keeps_line || (forward_form && !may_forward);
    end else begin
      may_forward = (r.uncorrectable || (r.owner_valid && agent == r.owner)) && !r.forwarded;
      misfit = (keeps_line && r.invalidate) || (forward_form && !may_forward);
      if (keeps_line && !r.invalidate) begin
        r.kept[agent] = 1'b1;
      end
    end
    if (forward_form && may_forward) begin
      r.forwarded = 1'b1;
      r.forwarder = agent;
    end
    expect_judgement(misfit);
    records[ttag] = r;
    if (r.answered == r.targets) begin
      plan_finish(ttag);
    end
  endtask

  // ---------------------------------------------------------------------
  // Scripted bank decision at L2

  task automatic bank_script(input int b, input lookup_t l);
    int id;
    int k;
    int slot_tag;
    record_t r;

    id = request_id(l.agent, l.txn);

    // GetM to a line that every agent shares: SnpInv to the other fifteen
    if (l.req == REQ_GETM) begin
      r = '{default: 0};
      r.active = 1'b1;
      r.bank = b;
      r.line = line_from(b, l.set, l.tag);
      r.home = l.home;
      r.requester = l.agent;
      r.txn = l.txn;
      r.request = id;
      r.invalidate = 1'b1;
      r.completion_only = 1'b1;
      r.targets = 16'hFFFF & ~(16'd1 << l.agent);
      records[l.ttag] = r;
      rs_kind[b*3 +: 3] <= RS_SNOOP;
      shown[b].kind = RS_SNOOP;
      rs_targets[b*AGENTS +: AGENTS] <= r.targets;
      rs_snoop_op[b*4 +: 4] <= SNP_INV;
      rs_grant[b*2 +: 2] <= ST_M;
      rs_sharers[b*AGENTS +: AGENTS] <= 16'hFFFF;
      return;
    end

    // GetS to a line that another agent holds in E
    if (script == SCRIPT_OWNED) begin
      r = '{default: 0};
      r.active = 1'b1;
      r.bank = b;
      r.line = line_from(b, l.set, l.tag);
      r.home = l.home;
      r.requester = l.agent;
      r.txn = l.txn;
      r.request = id;
      r.owner_valid = 1'b1;
      r.forward = 1'b1;
      r.owner = (l.agent + 1) % AGENTS;
      r.targets = 16'd1 << r.owner;
      records[l.ttag] = r;
      rs_kind[b*3 +: 3] <= RS_SNOOP;
      shown[b].kind = RS_SNOOP;
      rs_targets[b*AGENTS +: AGENTS] <= r.targets;
      rs_snoop_op[b*4 +: 4] <= SNP_DATA;
      rs_owner_valid[b] <= 1'b1;
      rs_owner[b*AGENT_W +: AGENT_W] <= AGENT_W'(r.owner);
      rs_forward[b] <= 1'b1;
      rs_grant[b*2 +: 2] <= ST_S;
      rs_sharers[b*AGENTS +: AGENTS] <= r.targets;
      return;
    end

    // GetS miss in a full set: evict into the lowest free victim entry
    k = -1;
    for (int v = VICTIM_ENTRIES - 1; v >= 0; v--) begin
      if (!victim_busy[b][v]) begin
        k = v;
      end
    end
    if (k < 0) begin
      requests[id].retries++;
      rs_kind[b*3 +: 3] <= RS_RETRY;
      shown[b].kind = RS_RETRY;
      return;
    end
    rs_kind[b*3 +: 3] <= RS_DONE;
    shown[b].kind = RS_DONE;
    shown[b].mreq_used = 1'b1;
    bank_mreq_used[b] <= 1'b1;

    victim_busy[b][k] = 1'b1;
    slot_tag = 64 + b * VICTIM_ENTRIES + k;
    r = '{default: 0};
    r.active = 1'b1;
    r.slot = 1'b1;
    r.bank = b;
    r.line = line_from(b, l.set, l.tag ^ 64'h4000);
    if (script == SCRIPT_SHARED) begin
      r.targets = 16'hFFFF;
    end else begin
      r.exclusive = 1'b1;
      r.owner = (l.agent + 1 + l.set) % AGENTS;
      r.targets = 16'd1 << r.owner;
    end
    r.vic_cycle = cycle + 1;
    records[slot_tag] = r;
    evictions.push_back(cycle + 1);
    vic_valid[b] <= 1'b1;
    vic_slot[b*2 +: 2] <= 2'(k);
    vic_home[b] <= r.home;
    vic_set[b*SET_W +: SET_W] <= r.line[8:2];
    vic_tag[b*TAG_W +: TAG_W] <= r.line[39:9];
    vic_state[b*2 +: 2] <= r.exclusive ? ST_E : ST_S;
    vic_owner[b*AGENT_W +: AGENT_W] <= AGENT_W'(r.owner);
    vic_sharers[b*AGENTS +: AGENTS] <= r.targets;
  endtask

  // ---------------------------------------------------------------------
  // Bank decision at L2 for one lookup

  task automatic bank_decide(input int b, input lookup_t l);
    int id;
    int pick;
    int others;
    bit [15:0] targets;
    record_t r;
    int k;
    bit releasing;

    rs_valid[b] <= 1'b1;
    rs_ttag[b*TTAG_W +: TTAG_W] <= TTAG_W'(l.ttag);
    rs_targets[b*AGENTS +: AGENTS] <= '0;
    rs_snoop_op[b*4 +: 4] <= '0;
    rs_owner_valid[b] <= 1'b0;
    rs_owner[b*AGENT_W +: AGENT_W] <= '0;
    rs_forward[b] <= 1'b0;
    rs_grant[b*2 +: 2] <= '0;
    rs_uncorrectable[b] <= 1'b0;
    rs_bias[b] <= $urandom_range(1, 0);
    rs_state[b*2 +: 2] <= 2'($urandom_range(3, 0));
    rs_sharers[b*AGENTS +: AGENTS] <= '0;
    bank_cmp_used[b] <= 1'b0;
    bank_mreq_used[b] <= 1'b0;
    shown[b].valid = 1'b1;
    shown[b].ttag = l.ttag;
    shown[b].cmp_used = 1'b0;
    shown[b].mreq_used = 1'b0;

    if (l.kind != LK_REQUEST) begin
      rs_kind[b*3 +: 3] <= RS_RELEASED;
      shown[b].kind = RS_RELEASED;
      if (l.kind == LK_VICTIM_RELEASE) begin
        victim_busy[b][l.ttag % VICTIM_ENTRIES] = 1'b0;
      end
      return;
    end

    if (script != SCRIPT_NONE) begin
      bank_script(b, l);
      return;
    end

    id = request_id(l.agent, l.txn);
    pick = $urandom_range(99, 0);

    // A bank retries only while a release to it is still to come: a busy
    // way or a victim entry whose release had not passed this lookup
    releasing = 1'b0;
    for (int t = 0; t < RECORDS; t++) begin
      if (records[t].active && records[t].bank == b && (!records[t].release_seen || records[t].release_cycle > l.seen)) begin
        releasing = 1'b1;
      end
    end

    // Retry
    if ((l.req == REQ_GETS || l.req == REQ_GETM)
        && ((requests[id].force_retry && requests[id].retries == 0)
            || (!requests[id].force_retry && releasing && requests[id].retries < 3 && pick < retry_rate))) begin
      requests[id].retries++;
      rs_kind[b*3 +: 3] <= RS_RETRY;
      shown[b].kind = RS_RETRY;
      return;
    end

    pick = $urandom_range(99, 0);
    if ((l.req == REQ_GETS || l.req == REQ_GETM) && !requests[id].force_empty_victim && pick < snoop_rate) begin
      // Snoop result
      r = '{default: 0};
      r.active = 1'b1;
      r.bank = b;
      r.line = line_from(b, l.set, l.tag);
      r.home = l.home;
      r.requester = l.agent;
      r.txn = l.txn;
      r.request = id;
      r.invalidate = l.req == REQ_GETM;
      pick = $urandom_range(99, 0);
      others = 16'hFFFF & ~(16'd1 << l.agent);
      if (pick < uncorrectable_rate) begin
        r.uncorrectable = 1'b1;
        r.forward = 1'b1;
        r.targets = 16'(others);
        covered_uncorrectable++;
      end else if (!r.invalidate || pick < 55) begin
        // Owner snoop
        r.owner_valid = 1'b1;
        r.forward = 1'b1;
        do begin
          r.owner = $urandom_range(15, 0);
        end while (r.owner == l.agent);
        r.targets = 16'd1 << r.owner;
      end else begin
        // Sharers of a GetM
        do begin
          targets = 16'($urandom()) & 16'(others);
        end while (targets == 0);
        r.targets = targets;
        r.completion_only = $urandom_range(1, 0);
      end
      records[l.ttag] = r;
      rs_kind[b*3 +: 3] <= RS_SNOOP;
      shown[b].kind = RS_SNOOP;
      rs_targets[b*AGENTS +: AGENTS] <= r.targets;
      rs_snoop_op[b*4 +: 4] <= r.invalidate ? SNP_INV : SNP_DATA;
      rs_owner_valid[b] <= r.owner_valid | r.uncorrectable;
      rs_owner[b*AGENT_W +: AGENT_W] <= r.uncorrectable ? AGENT_W'($urandom_range(15, 0)) : AGENT_W'(r.owner);
      rs_forward[b] <= r.uncorrectable ? 1'($urandom_range(1, 0)) : r.forward;
      rs_uncorrectable[b] <= r.uncorrectable;
      rs_grant[b*2 +: 2] <= r.invalidate ? ST_M : ST_S;
      // Holders found: the owner, the sharers with or without the requester,
      // or an unrelated way after an uncorrectable entry
      if (r.uncorrectable) begin
        rs_sharers[b*AGENTS +: AGENTS] <= 16'($urandom());
      end else if (r.owner_valid) begin
        rs_sharers[b*AGENTS +: AGENTS] <= r.targets;
      end else begin
        rs_sharers[b*AGENTS +: AGENTS] <= r.targets | (r.completion_only ? (16'd1 << l.agent) : 16'd0);
      end
    end else begin
      // Done: the bank's own flits
      pick = $urandom_range(99, 0);
      rs_kind[b*3 +: 3] <= (pick < error_rate) ? RS_ERROR : RS_DONE;
      shown[b].kind = (pick < error_rate) ? RS_ERROR : RS_DONE;
      if (l.req == REQ_PUTM) begin
        shown[b].cmp_used = 1'b1;
        shown[b].mreq_used = 1'b1;
      end else if (l.req == REQ_GETS || (l.req == REQ_GETM && pick >= 70)) begin
        shown[b].mreq_used = 1'b1;
      end else begin
        shown[b].cmp_used = 1'b1;
      end
      bank_cmp_used[b] <= shown[b].cmp_used;
      bank_mreq_used[b] <= shown[b].mreq_used;
    end

    // Eviction by a request that allocated a way
    pick = $urandom_range(99, 0);
    if ((l.req == REQ_GETS || l.req == REQ_GETM) && (requests[id].force_empty_victim || pick < victim_rate)) begin
      k = -1;
      for (int v = VICTIM_ENTRIES - 1; v >= 0; v--) begin
        if (!victim_busy[b][v]) begin
          k = v;
        end
      end
      if (k >= 0) begin
        int slot_tag;
        victim_busy[b][k] = 1'b1;
        slot_tag = 64 + b * VICTIM_ENTRIES + k;
        r = '{default: 0};
        r.active = 1'b1;
        r.slot = 1'b1;
        r.bank = b;
        r.home = $urandom_range(1, 0);
        r.line = line_from(b, $urandom_range(127, 0), longint'($urandom()) & 64'h7FFF_FFFF);
        pick = $urandom_range(99, 0);
        if (requests[id].force_empty_victim) begin
          r.targets = '0;
        end else if (victim_all_sharers) begin
          r.targets = '1;
        end else if (pick < 50) begin
          r.exclusive = 1'b1;
          r.owner = $urandom_range(15, 0);
          r.targets = 16'd1 << r.owner;
        end else begin
          r.targets = 16'($urandom()) & 16'($urandom());
        end
        records[slot_tag] = r;
        vic_valid[b] <= 1'b1;
        vic_slot[b*2 +: 2] <= 2'(k);
        vic_home[b] <= r.home;
        vic_set[b*SET_W +: SET_W] <= r.line[8:2];
        vic_tag[b*TAG_W +: TAG_W] <= r.line[39:9];
        vic_state[b*2 +: 2] <= r.exclusive ? (($urandom_range(1, 0) != 0) ? ST_M : ST_E) : ST_S;
        vic_owner[b*AGENT_W +: AGENT_W] <= r.exclusive ? AGENT_W'(r.owner) : AGENT_W'($urandom_range(15, 0));
        vic_sharers[b*AGENTS +: AGENTS] <= r.targets;
        if (r.targets == 0) begin
          plan_finish(slot_tag);
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Monitors of the tracker's outputs

  task automatic watch_lookups();
    for (int b = 0; b < BANKS; b++) begin
      lookup_t l;
      arriving[b].valid = 1'b0;
      if (!lk_valid[b]) begin
        continue;
      end
      l.valid = 1'b1;
      l.kind = int'(lk_kind[b*2 +: 2]);
      l.ttag = int'(lk_ttag[b*TTAG_W +: TTAG_W]);
      l.home = lk_home[b];
      l.set = int'(lk_set[b*SET_W +: SET_W]);
      l.tag = longint'(lk_tag[b*TAG_W +: TAG_W]);
      l.req = int'(lk_req[b*3 +: 3]);
      l.agent = int'(lk_agent[b*AGENT_W +: AGENT_W]);
      l.txn = int'(lk_txn[b*TXN_W +: TXN_W]);
      l.state = int'(lk_state[b*2 +: 2]);
      l.owner = int'(lk_owner[b*AGENT_W +: AGENT_W]);
      l.sharers = lk_sharers[b*AGENTS +: AGENTS];
      l.seen = cycle;
      arriving[b] = l;

      if (l.kind == LK_REQUEST) begin
        int id;
        longint line;
        id = request_id(l.agent, l.txn);
        line = line_from(b, l.set, l.tag);
        if (!requests.exists(id) || requests[id].retired) begin
          fail($sformatf("lookup for unknown request agent %0d txn %0d", l.agent, l.txn));
          continue;
        end
        if (requests[id].line != line || bank_of_line(line) != b || requests[id].kind != l.req
            || requests[id].home != l.home) begin
          fail($sformatf("lookup contents differ from request %0d", id));
        end
        if (init_history.size() < 2 || init_history[init_history.size() - 2] == 0) begin
          fail("lookup before every bank finished its initialization");
        end
        if (line_queue[line].size() == 0 || line_queue[line][0] != id) begin
          fail($sformatf("request %0d to line %0h looked up out of order", id, line));
        end
        if (!requests[id].seen) begin
          requests[id].seen = 1'b1;
          requests[id].ttag = l.ttag;
          if (ttag_request[l.ttag] >= 0) begin
            fail($sformatf("tag %0d reused while live", l.ttag));
          end
          ttag_request[l.ttag] = id;
          if (cycle - requests[id].sent_cycle == 2) begin
            latency_two++;
          end else begin
            latency_other++;
          end
        end else if (requests[id].ttag != l.ttag) begin
          fail($sformatf("request %0d replayed with another tag", id));
        end
        if (retry_pending[l.ttag]) begin
          check_replay(b, l.ttag);
        end
        if (lookup_open[l.ttag]) begin
          fail($sformatf("second lookup for tag %0d before the result of its first", l.ttag));
        end
        lookup_open[l.ttag] = 1'b1;
        lookup_seen[l.ttag] = cycle;
        if (requests[id].retries > 0) begin
          replay_lanes.push_back(int'(l.agent >= 8));
        end
`ifdef PORTS_ONLY
        // A new request reaches its lookup register two cycles after the pins, a replay later
        lookup_replayed[l.ttag] = cycle - requests[id].sent_cycle > 2;
`else
        lookup_replayed[l.ttag] = (dut.u_issue.take_valid[0] && int'(dut.u_issue.take_index[0]) == l.ttag)
                                || (dut.u_issue.take_valid[1] && int'(dut.u_issue.take_index[1]) == l.ttag);
`endif
      end else begin
        int ttag;
        ttag = l.ttag;
        release_seen_cycles[b].push_back(cycle);
        if (!records[ttag].active || records[ttag].release_seen) begin
          fail($sformatf("release for tag %0d with no transaction", ttag));
          continue;
        end
        if (!records[ttag].acks_done) begin
          fail($sformatf("release for tag %0d before every response", ttag));
        end
        if (records[ttag].flit_class != 0 && !records[ttag].flit_seen) begin
          fail($sformatf("release for tag %0d before its flit", ttag));
        end
        if (records[ttag].memwr_expected) begin
          if (!records[ttag].memwr_left || records[ttag].memwr_cycle >= cycle) begin
            fail($sformatf("release for tag %0d before its MemWr left", ttag));
          end
        end
        if (records[ttag].slot) begin
          if (l.kind != LK_VICTIM_RELEASE || ttag != 64 + b * VICTIM_ENTRIES + (ttag % VICTIM_ENTRIES)) begin
            fail($sformatf("victim release of tag %0d malformed", ttag));
          end
          if (records[ttag].memwr_expected) begin
            covered_evict_memwr++;
          end else begin
            covered_evict_clean++;
          end
        end else begin
          record_t r;
          r = records[ttag];
          if (l.kind != LK_RELEASE || line_from(b, l.set, l.tag) != r.line || l.home != r.home) begin
            fail($sformatf("release of tag %0d names the wrong line", ttag));
          end
          if (l.state != r.release_state || l.owner != r.release_owner || l.sharers != r.release_sharers) begin
            fail($sformatf("release of tag %0d writes state %0d owner %0d sharers %04h, expected %0d %0d %04h",
                           ttag, l.state, l.owner, l.sharers, r.release_state, r.release_owner, r.release_sharers));
          end
          covered_snoop_done++;
        end
        records[ttag].release_seen = 1'b1;
        records[ttag].release_cycle = cycle;
        if (script != SCRIPT_NONE) begin
          finished.push_back(records[ttag]);
        end
      end
    end
  endtask

  // A replay after a retry must follow a release unless one came in the window
  task automatic check_replay(input int b, input int ttag);
    int issued;
    bit moved;
    bit later;
    issued = lookup_seen[ttag];
    moved = 1'b0;
    later = 1'b0;
    for (int n = 0; n < release_seen_cycles[b].size(); n++) begin
      int when;
      when = release_seen_cycles[b][n];
      if (when > issued && when <= issued + 5) begin
        moved = 1'b1;
      end
      if (when == issued + 1 && lookup_replayed[ttag]) begin
        covered_retry_replay_next++;
      end
      if (when > issued + 5 && when <= cycle - 3) begin
        later = 1'b1;
      end
    end
    if (moved) begin
      covered_retry_moved++;
      if (!later) begin
        covered_retry_moved_alone++;
      end else if (strict_retry) begin
        fail($sformatf("tag %0d waited for a later release although one came in its retry window", ttag));
      end
    end else begin
      covered_retry_wait++;
      if (!later) begin
        fail($sformatf("tag %0d replayed with no release since its retry", ttag));
      end
    end
    retry_pending[ttag] = 1'b0;
  endtask

  task automatic watch_snoops();
    int ttag;
    int target;
    bit [SNP_FLIT_W-1:0] expected;
    record_t r;
    if (!snp_valid) begin
      return;
    end
    snp_queue++;
    snp_pushed = 1;
    if (snp_queue > TRACKER_QUEUE_DEPTH) begin
      fail("snoop sent without a credit");
    end
    ttag = int'(snp_flit[SNP_TTAG_LSB +: TTAG_W]);
    target = int'(snp_flit[SNP_TARGET_LSB +: AGENT_W]);
    r = records[ttag];
    if (!r.active || !r.targets[target] || r.snooped[target]) begin
      fail($sformatf("snoop to agent %0d for tag %0d not expected", target, ttag));
      return;
    end
    expected = '0;
    expected[SNP_OPCODE_LSB +: 4] = (r.slot || r.invalidate) ? SNP_INV : SNP_DATA;
    expected[SNP_TARGET_LSB +: AGENT_W] = AGENT_W'(target);
    expected[SNP_LINE_LSB +: LINE_W] = r.line[LINE_W-1:0];
    expected[SNP_TTAG_LSB +: TTAG_W] = TTAG_W'(ttag);
    if (!r.slot) begin
      expected[SNP_REQ_AGENT_LSB +: AGENT_W] = AGENT_W'(r.requester);
      expected[SNP_REQ_TXN_LSB +: TXN_W] = TXN_W'(r.txn);
      expected[SNP_OWNER_BIT] = !r.uncorrectable & r.owner_valid & (r.owner == target);
      expected[SNP_FORWARD_BIT] = r.forward;
    end else begin
      expected[SNP_OWNER_BIT] = r.exclusive & (r.owner == target);
    end
    if (snp_flit != expected) begin
      fail($sformatf("snoop flit %h, expected %h", snp_flit, expected));
    end
    records[ttag].snooped[target] = 1'b1;
    if (records[ttag].snoop_count == 0) begin
      records[ttag].snoop_first = cycle;
    end
    records[ttag].snoop_last = cycle;
    records[ttag].snoop_count++;
    begin
      response_t answer;
      answer.ttag = ttag;
      answer.agent = target;
      if (script != SCRIPT_NONE) begin
        // On the snp pins two cycles after this one, answered answer_delay
        // cycles later on the srsp pins, which are two cycles ahead of the
        // tracker's response input
        answer.due = cycle + 3 + answer_delay;
        answer.opcode = answer_opcode;
      end else begin
        answer.due = cycle + $urandom_range(agent_delay_max, 1);
        answer.opcode = choose_response(ttag, target);
      end
      responses.push_back(answer);
    end
  endtask

  task automatic watch_finishes();
    if (cmp_valid) begin
      int found;
      cmp_cycles.push_back(cycle);
      cmp_queue++;
      cmp_pushed = 1;
      if (cmp_queue > TRACKER_QUEUE_DEPTH) begin
        fail("completion sent without a credit");
      end
      found = -1;
      for (int t = 0; t < 64; t++) begin
        if (records[t].active && !records[t].slot && records[t].requester == int'(cmp_flit[CMP_DEST_LSB +: AGENT_W])
            && records[t].txn == int'(cmp_flit[CMP_TXN_LSB +: TXN_W])) begin
          found = t;
        end
      end
      if (found < 0) begin
        fail($sformatf("completion %h for no transaction", cmp_flit));
      end else begin
        check_flit(found, 1, {16'd0, cmp_flit});
      end
    end
    if (mreq_valid) begin
      int ttag;
      mreq_cycles.push_back(cycle);
      ttag = int'(mreq_ttag);
      if (mreq_queue_ttag.size() >= TRACKER_QUEUE_DEPTH) begin
        fail("memory request sent without a credit");
      end
      mreq_queue_ttag.push_back(ttag);
      mreq_queue_write.push_back(int'(mreq_flit[MREQ_OPCODE_LSB +: 3] == MEM_WR));
      mreq_pushed = 1;
      if (!records[ttag].active) begin
        fail($sformatf("memory request for tag %0d with no transaction", ttag));
      end else begin
        check_flit(ttag, 2, mreq_flit);
      end
    end
  endtask

  task automatic check_flit(input int ttag, input int flit_class, input bit [63:0] flit);
    record_t r;
    r = records[ttag];
    if (!r.acks_done || r.last_response >= cycle) begin
      fail($sformatf("flit for tag %0d before every response", ttag));
    end else if (r.flit_seen || r.flit_class != flit_class) begin
      fail($sformatf("flit for tag %0d not expected", ttag));
    end else if (r.flit != flit) begin
      fail($sformatf("flit for tag %0d is %h, expected %h", ttag, flit, r.flit));
    end
    records[ttag].flit_seen = 1'b1;
    records[ttag].flit_cycle = cycle;
  endtask

  // ---------------------------------------------------------------------
  // Bookkeeping of the result and response that were on the pins

  task automatic take_shown();
    for (int b = 0; b < BANKS; b++) begin
      if (!shown[b].valid) begin
        continue;
      end
      if (shown[b].cmp_used) begin
        bank_cmp_queue[b]++;
      end
      if (shown[b].mreq_used) begin
        bank_mreq_queue[b]++;
      end
      if (bank_cmp_queue[b] > BANK_QUEUE_DEPTH || bank_mreq_queue[b] > BANK_QUEUE_DEPTH) begin
        fail($sformatf("bank %0d lookup issued without a free egress slot", b));
      end
      if (shown[b].kind != RS_RELEASED) begin
        lookup_open[shown[b].ttag] = 1'b0;
      end
      case (shown[b].kind)
        RS_DONE, RS_ERROR: retire_request(shown[b].ttag);
        RS_RELEASED: begin
          if (shown[b].ttag < 64) begin
            retire_request(shown[b].ttag);
          end
          records[shown[b].ttag].active = 1'b0;
        end
        RS_RETRY: retry_pending[shown[b].ttag] = 1'b1;
        default: ;
      endcase
      shown[b].valid = 1'b0;
    end
  endtask

  task automatic retire_request(input int ttag);
    int id;
    longint line;
    id = ttag_request[ttag];
    if (id < 0) begin
      fail($sformatf("retire of tag %0d with no request", ttag));
      return;
    end
    line = requests[id].line;
    if (line_queue[line].size() == 0 || line_queue[line][0] != id) begin
      fail($sformatf("request %0d retired out of order", id));
    end else begin
      void'(line_queue[line].pop_front());
    end
    requests[id].retired = 1'b1;
    ttag_request[ttag] = -1;
    requests_done++;
  endtask

  // ---------------------------------------------------------------------
  // Stimulus for the next cycle

  task automatic drive_banks();
    rs_valid <= '0;
    vic_valid <= '0;
    bank_cmp_used <= '0;
    bank_mreq_used <= '0;
    bank_cmp_credit <= '0;
    bank_mreq_credit <= '0;
    for (int b = 0; b < BANKS; b++) begin
      if (stage_two[b].valid) begin
        bank_decide(b, stage_two[b]);
      end
      stage_two[b] = stage_one[b];
      stage_one[b] = arriving[b];
      if (bank_cmp_queue[b] > 0 && $urandom_range(99, 0) < drain_rate) begin
        bank_cmp_queue[b]--;
        cmp_credit_due[b].push_back(cycle + 1 + credit_lag);
      end
      if (bank_mreq_queue[b] > 0 && $urandom_range(99, 0) < drain_rate) begin
        bank_mreq_queue[b]--;
        mreq_credit_due[b].push_back(cycle + 1 + credit_lag);
      end
      if (cmp_credit_due[b].size() > 0 && cmp_credit_due[b][0] <= cycle + 1) begin
        void'(cmp_credit_due[b].pop_front());
        bank_cmp_credit[b] <= 1'b1;
      end
      if (mreq_credit_due[b].size() > 0 && mreq_credit_due[b][0] <= cycle + 1) begin
        void'(mreq_credit_due[b].pop_front());
        bank_mreq_credit[b] <= 1'b1;
      end
    end
  endtask

  task automatic drive_agents();
    int chosen;
    rsp_valid <= 1'b0;
    chosen = -1;
    foreach (responses[n]) begin
      if (chosen < 0 && !hold_answers && responses[n].due <= cycle) begin
        chosen = n;
      end
    end
    if (chosen >= 0) begin
      response_t answer;
      answer = responses[chosen];
      responses.delete(chosen);
      rsp_valid <= 1'b1;
      rsp_opcode <= 4'(answer.opcode);
      rsp_agent <= AGENT_W'(answer.agent);
      rsp_ttag <= TTAG_W'(answer.ttag);
      take_response(answer.ttag, answer.agent, answer.opcode);
    end else if (misfit_rate > 0 && $urandom_range(99, 0) < 3) begin
      // Responses that no collecting entry or slot may take: a tag that names
      // nothing, an unknown opcode, or an agent whose answer is not awaited
      int ttag;
      int agent;
      rsp_valid <= 1'b1;
      agent = $urandom_range(15, 0);
      ttag = $urandom_range(79, 0);
      case ($urandom_range(2, 0))
        0: begin
          rsp_opcode <= RSP_IHITI;
          rsp_ttag <= 7'd127;
        end
        1: begin
          rsp_opcode <= 4'hF;
          rsp_ttag <= TTAG_W'(ttag);
        end
        default: begin
          rsp_opcode <= RSP_IHITSE;
          // Mostly a transaction that is collecting. An uncorrectable GetS
          // takes any agent's first answer, so it is left out.
          for (int n = 0; n < 8; n++) begin
            if (!records[ttag].active || records[ttag].acks_done || records[ttag].snooped == 0) begin
              ttag = $urandom_range(79, 0);
            end
          end
          while (records[ttag].active && !records[ttag].slot && records[ttag].uncorrectable
                 && !records[ttag].invalidate) begin
            ttag = $urandom_range(79, 0);
          end
          rsp_ttag <= TTAG_W'(ttag);
          for (int n = 0; n < AGENTS; n++) begin
            if (records[ttag].active && records[ttag].targets[agent] && !records[ttag].answered[agent]) begin
              agent = (agent + 1) % AGENTS;
            end
          end
          if (records[ttag].active && records[ttag].targets[agent] && !records[ttag].answered[agent]) begin
            rsp_ttag <= 7'd127;
          end
        end
      endcase
      rsp_agent <= AGENT_W'(agent);
      expect_judgement(1'b1);
    end
  endtask

  task automatic drive_egress();
    snp_credit <= 1'b0;
    cmp_credit <= 1'b0;
    mreq_credit <= 1'b0;
    memwr_sent <= 1'b0;
    if (snp_queue - snp_pushed > 0 && $urandom_range(99, 0) < egress_rate) begin
      snp_queue--;
      snp_credit <= 1'b1;
    end
    if (cmp_queue - cmp_pushed > 0 && (cmp_blocked ? (cmp_let_through > 0) : ($urandom_range(99, 0) < egress_rate))) begin
      cmp_queue--;
      cmp_credit <= 1'b1;
      if (cmp_blocked) begin
        cmp_let_through--;
        credit_cycle = cycle + 1;
      end
    end
    if (mreq_queue_ttag.size() - mreq_pushed > 0 && !(mreq_blocked && mreq_let_through == 0)) begin
      if (mreq_queue_write[0] != 0 && mreq_hold < 0) begin
        mreq_hold = (memwr_hold_max > 0) ? $urandom_range(memwr_hold_max, 0) : 0;
      end
      if (mreq_hold > 0) begin
        mreq_hold--;
        covered_memwr_held++;
      end else if (mreq_blocked || $urandom_range(99, 0) < egress_rate) begin
        int ttag;
        ttag = mreq_queue_ttag.pop_front();
        mreq_credit <= 1'b1;
        if (mreq_blocked) begin
          mreq_let_through--;
          credit_cycle = cycle + 1;
        end
        if (mreq_queue_write.pop_front() != 0) begin
          memwr_sent <= 1'b1;
          memwr_sent_ttag <= TTAG_W'(ttag);
          records[ttag].memwr_left = 1'b1;
          records[ttag].memwr_cycle = cycle + 1;
        end
        mreq_hold = -1;
      end
    end
    snp_pushed = 0;
    cmp_pushed = 0;
    mreq_pushed = 0;
  endtask

  task automatic new_request(input int lane, input int kind, input int agent, input longint line, input bit home,
                             input bit force_retry, input bit force_empty_victim);
    request_t q;
    int id;
    q.lane = lane;
    q.kind = kind;
    q.agent = agent;
    do begin
      q.txn = next_txn[agent];
      next_txn[agent] = (next_txn[agent] + 1) % 256;
      id = request_id(agent, q.txn);
    end while (requests.exists(id) && !requests[id].retired);
    q.home = home;
    q.line = line;
    q.sent_cycle = cycle + 1;
    q.seen = 1'b0;
    q.ttag = -1;
    q.retries = 0;
    q.force_retry = force_retry;
    q.force_empty_victim = force_empty_victim;
    q.retired = 1'b0;
    requests[id] = q;
    line_queue[line].push_back(id);
    requests_sent++;
    entry_credits--;
    req_valid[lane] <= 1'b1;
    req_kind[lane*3 +: 3] <= 3'(kind);
    req_agent[lane*AGENT_W +: AGENT_W] <= AGENT_W'(agent);
    req_txn[lane*TXN_W +: TXN_W] <= TXN_W'(q.txn);
    req_line[lane*LINE_W +: LINE_W] <= line[LINE_W-1:0];
    req_home[lane] <= home;
    req_attr[lane*24 +: 24] <= 24'($urandom());
  endtask

  function automatic longint random_line();
    if (pool_lines > 0) begin
      int n;
      n = $urandom_range(pool_lines - 1, 0);
      return line_from(n % BANKS, (n * 37) % 128, longint'(n * 5 + 3));
    end
    return {longint'($urandom_range(255, 0)), 32'($urandom())};
  endfunction

  function automatic int random_kind();
    int pick;
    pick = $urandom_range(99, 0);
    if (pick < put_rate) begin
      return REQ_PUTS + $urandom_range(2, 0);
    end
    return (pick & 1) ? REQ_GETM : REQ_GETS;
  endfunction

  // Rate streams, as many requests a cycle as entry credits allow. Lane 0
  // sends stale PutS from the host agents of stream_agents to lines drawn at
  // random from its pool, and lane 1 sends GetS to the lines of its pool in
  // turn, each from its own device agent. An agent never has two requests
  // open to one line.
  int         stream_lanes;
  longint     stream_pool [2][$];
  int         stream_agents [$];
  int         stream_turn;
  int         stream_sent [2];

  function automatic bit agent_open(input int agent, input longint line);
    if (!line_queue.exists(line)) begin
      return 1'b0;
    end
    foreach (line_queue[line][n]) begin
      if (requests[line_queue[line][n]].agent == agent) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic drive_stream();
    if (stream_lanes[0] && entry_credits > 0) begin
      longint line;
      int     free [$];
      for (int attempt = 0; attempt < 8 && free.size() == 0; attempt++) begin
        line = stream_pool[0][$urandom_range(stream_pool[0].size() - 1, 0)];
        foreach (stream_agents[n]) begin
          if (!agent_open(stream_agents[n], line)) begin
            free.push_back(stream_agents[n]);
          end
        end
      end
      if (free.size() > 0) begin
        new_request(0, REQ_PUTS, free[$urandom_range(free.size() - 1, 0)], line, 1'b0, 1'b0, 1'b0);
        stream_sent[0]++;
      end
    end
    if (stream_lanes[1] && entry_credits > 0) begin
      longint line;
      int     agent;
      line = stream_pool[1][stream_turn % stream_pool[1].size()];
      agent = 8 + stream_turn % 8;
      if (!agent_open(agent, line)) begin
        new_request(1, REQ_GETS, agent, line, 1'b0, 1'b0, 1'b0);
        stream_sent[1]++;
        stream_turn++;
      end
    end
  endtask

  task automatic drive_dispatch();
    req_valid <= '0;
    if (stream_lanes != 0) begin
      drive_stream();
      return;
    end
    if (directed_queue.size() > 0) begin
      bit [1:0] used;
      if (directed_wait > 0) begin
        directed_wait--;
        return;
      end
      used = '0;
      while (directed_queue.size() > 0 && entry_credits > 0) begin
        directed_t item;
        item = directed_queue[0];
        if (used != 0 && (item.gap != 0 || used[item.lane])) begin
          break;
        end
        void'(directed_queue.pop_front());
        used[item.lane] = 1'b1;
        new_request(item.lane, item.kind, item.agent, item.line, 1'b0, item.force_retry, item.force_empty_victim);
      end
      // The next item goes its gap in cycles after this one
      if (used != 0 && directed_queue.size() > 0 && directed_queue[0].gap > 0) begin
        directed_wait = directed_queue[0].gap - 1;
      end
      return;
    end
    if (random_dispatch) begin
      longint lane_zero_line;
      lane_zero_line = -1;
      for (int lane = 0; lane < 2; lane++) begin
        if (entry_credits > 0 && $urandom_range(99, 0) < request_rate) begin
          longint line;
          line = random_line();
          if (lane == 1 && lane_zero_line >= 0 && $urandom_range(99, 0) < same_line_rate) begin
            line = lane_zero_line;
            covered_same_cycle_line++;
          end
          if (lane == 0) begin
            lane_zero_line = line;
          end
          new_request(lane, random_kind(), (lane == 0) ? $urandom_range(7, 0) : $urandom_range(15, 8), line,
                      1'($urandom_range(1, 0)), 1'b0, 1'b0);
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Cycle loop

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (in_reset) begin
      req_valid <= '0;
      rsp_valid <= 1'b0;
      rs_valid <= '0;
      vic_valid <= '0;
      bank_cmp_credit <= '0;
      bank_mreq_credit <= '0;
      bank_cmp_used <= '0;
      bank_mreq_used <= '0;
      snp_credit <= 1'b0;
      cmp_credit <= 1'b0;
      mreq_credit <= 1'b0;
      memwr_sent <= 1'b0;
      bank_init_done <= '0;
    end else begin
      // Pins of this cycle
      take_shown();
      watch_lookups();
      watch_snoops();
      watch_finishes();
      entry_credits = entry_credits + int'(entry_credit);
      if (entry_credits > ENTRIES) begin
        fail("more entry credits returned than taken");
      end
      if ($countones(lk_valid) >= 2) begin
        covered_dual_issue++;
      end
`ifndef PORTS_ONLY
      if (dut.u_issue.same_bank) begin
        covered_pick_tie++;
        covered_pick_tie_kinds += int'(dut.u_issue.pick_release[0] != dut.u_issue.pick_release[1]);
      end
      // A bank with a victim release waiting loads one by the next cycle
      for (int b = 0; b < BANKS; b++) begin
        if (dut.u_issue.victim_asking[b] && !dut.u_issue.victim_go[b]) begin
          covered_victim_wait++;
          if (victim_waited[b]) begin
            fail($sformatf("victim release of bank %0d kept waiting a second cycle", b));
          end
          victim_waited[b] = 1'b1;
        end else begin
          victim_waited[b] = 1'b0;
        end
      end
      for (int lane = 0; lane < 2; lane++) begin
        covered_stage_yield += int'(dut.u_issue.stage_valid[lane] & dut.u_issue.stage_yield[lane]);
        covered_replay_no_credit += int'(dut.u_issue.stage_valid[lane] & ~dut.u_issue.stage_loaded[lane] & ~dut.u_issue.stage_yield[lane]);
      end
      begin
        bit misfit;
        misfit = 1'b0;
        if (judged_cycle.size() > 0 && judged_cycle[0] == cycle) begin
          void'(judged_cycle.pop_front());
          misfit = judged_unexpected.pop_front();
        end
        if (dut.unexpected != misfit) begin
          fail($sformatf("response judged %0s, expected %0s", dut.unexpected ? "unexpected" : "fitting",
                         misfit ? "unexpected" : "fitting"));
        end
      end
`endif
      init_history.push_back(int'(&bank_init_done));
      if (init_history.size() > 8) begin
        void'(init_history.pop_front());
      end
      for (int b = 0; b < BANKS; b++) begin
        while (release_seen_cycles[b].size() > 0 && release_seen_cycles[b][0] < cycle - 400) begin
          void'(release_seen_cycles[b].pop_front());
        end
      end

      // Pins of the next cycle
      bank_init_done <= (cycle >= init_release_cycle) ? '1 : '0;
      drive_banks();
      drive_agents();
      drive_egress();
      drive_dispatch();
    end
  end

  // Configuration read data comes exactly two cycles after the access
  always @(posedge clk) begin
    cfg_history.push_back(int'(cfg_valid_pin));
    if (cfg_history.size() > 3) begin
      void'(cfg_history.pop_front());
    end
    if (!in_reset && cfg_history.size() == 3 && (cfg_rvalid != (cfg_history[0] != 0))) begin
      fail("configuration read data not two cycles after the access");
    end
  end

  // ---------------------------------------------------------------------
  // Test sequences

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic cfg_access(input bit write, input logic [7:0] addr, output logic [31:0] data);
    @(posedge clk);
    cfg_valid <= 1'b1;
    cfg_write <= write;
    cfg_addr <= addr;
    cfg_wdata <= 32'($urandom());
    @(posedge clk);
    cfg_valid <= 1'b0;
    @(posedge clk);
    @(negedge clk);
    data = cfg_rdata;
  endtask

  task automatic drain(input int limit);
    int waited;
    random_dispatch = 1'b0;
    misfit_rate = 0;
    waited = 0;
    while ((directed_queue.size() > 0 || requests_done != requests_sent || !idle || responses.size() > 0)
           && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("not drained after %0d cycles: %0d of %0d requests done", limit, requests_done, requests_sent));
`ifndef PORTS_ONLY
      for (int t = 0; t < ENTRIES; t++) begin
        if (dut.u_txn_table.live[t]) begin
          $display("  entry %0d state %0d follower %0d/%0d line %h request %0d", t, dut.u_txn_table.state[t],
                   dut.u_txn_table.has_follower[t], dut.u_txn_table.follower[t], dut.u_txn_table.line[t], ttag_request[t]);
        end
      end
`endif
    end
    // Egress queues empty out and every credit comes home
    egress_rate = 100;
    drain_rate = 100;
    memwr_hold_max = 0;
    wait_cycles(40);
  endtask

  task automatic check_credits_home();
    logic [31:0] data;
`ifndef PORTS_ONLY
    for (int b = 0; b < BANKS; b++) begin
      if (dut.u_issue.cmp_count[b] != BANK_QUEUE_DEPTH || dut.u_issue.mreq_count[b] != BANK_QUEUE_DEPTH) begin
        fail($sformatf("bank %0d credits %0d and %0d after drain", b, dut.u_issue.cmp_count[b],
                       dut.u_issue.mreq_count[b]));
      end
    end
    if (dut.u_snoop_fanout.credits != TRACKER_QUEUE_DEPTH || dut.u_finish.cmp_credits != TRACKER_QUEUE_DEPTH
        || dut.u_finish.mreq_credits != TRACKER_QUEUE_DEPTH) begin
      fail("tracker egress credits not home after drain");
    end
`endif
    if (entry_credits != ENTRIES) begin
      fail($sformatf("dispatch holds %0d entry credits after drain", entry_credits));
    end
    if (!idle) begin
      fail("tracker not idle after drain");
    end
    cfg_access(1'b0, 8'h00, data);
    if (data != 0) begin
      fail($sformatf("live entries register reads %0d after drain", data));
    end
    cfg_access(1'b0, 8'h08, data);
    if (data != 32'h1) begin
      fail($sformatf("status register reads %h after drain", data));
    end
  endtask

  task automatic check_unexpected();
    logic [31:0] data;
    cfg_access(1'b0, 8'h04, data);
    if (data != 32'(expected_unexpected)) begin
      fail($sformatf("unexpected responses register reads %0d, expected %0d", data, expected_unexpected));
    end
  endtask

  // BIST commands change at the falling edge. Verilator runs '<=' in this process as '=', so a
  // command driven at the rising edge would reach the register files in that same edge, paired
  // with the previous command's enable held in the clock gate's latch.
  task automatic bist_command(input bit write, input int addr, input bit data);
    @(negedge clk);
    bist_valid <= 1'b1;
    bist_write <= write;
    bist_addr <= 7'(addr);
    bist_data <= data;
  endtask

  task automatic bist_march();
    for (int a = 0; a < 128; a++) begin
      bist_command(1'b1, a, 1'b0);
    end
    for (int a = 0; a < 128; a++) begin
      bist_command(1'b0, a, 1'b0);
      bist_command(1'b1, a, 1'b1);
    end
    for (int a = 0; a < 128; a++) begin
      bist_command(1'b0, a, 1'b1);
      bist_command(1'b1, a, 1'b0);
    end
    for (int a = 127; a >= 0; a--) begin
      bist_command(1'b0, a, 1'b0);
      bist_command(1'b1, a, 1'b1);
    end
    for (int a = 127; a >= 0; a--) begin
      bist_command(1'b0, a, 1'b1);
      bist_command(1'b1, a, 1'b0);
    end
    for (int a = 0; a < 128; a++) begin
      bist_command(1'b0, a, 1'b0);
    end
    @(negedge clk);
    bist_valid <= 1'b0;
    wait_cycles(3);
  endtask

  task automatic run_bist(input logic [1:0] expected_fail);
    bist_mode <= 1'b1;
    wait_cycles(2);
    if (bist_fail != 2'b00) begin
      fail($sformatf("fail bits %b not cleared when bist_mode rose", bist_fail));
    end
`ifndef PORTS_ONLY
    if (!dut.bist_active) begin
      fail("bist_active not set");
    end
`endif
    bist_march();
    // A write to word 64 + 5 must leave word 5 at 0
    bist_command(1'b1, 64 + 5, 1'b1);
    bist_command(1'b0, 5, 1'b0);
    // A read of word 64 + 7 compares nothing, so the write before it must not fail it
    bist_command(1'b1, 64 + 7, 1'b1);
    bist_command(1'b0, 64 + 7, 1'b0);
    @(negedge clk);
    bist_valid <= 1'b0;
    wait_cycles(3);
    if (bist_fail != expected_fail) begin
      fail($sformatf("BIST fail bits %b, expected %b", bist_fail, expected_fail));
    end
    bist_mode <= 1'b0;
    wait_cycles(3);
  endtask

  // A transaction's snoops must leave in consecutive cycles
  task automatic check_snoop_run(input record_t r, input int expected, input string what);
    $display("%s: %0d snoops from cycle %0d to %0d", what, r.snoop_count, r.snoop_first, r.snoop_last);
    if (r.snoop_count != expected || r.snoop_last - r.snoop_first != expected - 1) begin
      fail($sformatf("%s: %0d snoops over %0d cycles, expected %0d in consecutive cycles", what, r.snoop_count,
                     r.snoop_last - r.snoop_first + 1, expected));
    end
  endtask

  // Five transactions that end in a completion (GetM) or a memory request
  // (GetS) while that egress queue takes no flit. Four fill the queue and
  // the fifth waits for a credit, which must be spent in the cycle after its
  // pulse, the cycle that the tracker's input register holds it.
  task automatic finish_credit(input int kind);
    string what;
    int sent;
    what = (kind == REQ_GETM) ? "completion" : "memory request";
    cmp_cycles.delete();
    mreq_cycles.delete();
    cmp_blocked = kind == REQ_GETM;
    mreq_blocked = kind == REQ_GETS;
    for (int n = 0; n < 5; n++) begin
      send_directed(0, kind, line_from(n % BANKS, 20 + n, 40'hA00 + 40'(kind * 16 + n)), 1, 1'b0, 1'b0);
    end
    wait_cycles(400);
    sent = (kind == REQ_GETM) ? cmp_cycles.size() : mreq_cycles.size();
    if (sent != TRACKER_QUEUE_DEPTH) begin
      fail($sformatf("%0d %0ss sent into a queue that took none, expected %0d", sent, what, TRACKER_QUEUE_DEPTH));
    end
    cmp_let_through = cmp_blocked;
    mreq_let_through = mreq_blocked;
    wait_cycles(10);
    sent = (kind == REQ_GETM) ? cmp_cycles[cmp_cycles.size() - 1] : mreq_cycles[mreq_cycles.size() - 1];
    $display("fifth %s sent %0d cycles after its credit pulse", what, sent - credit_cycle);
    if (sent - credit_cycle != 2) begin
      fail($sformatf("fifth %s sent %0d cycles after its credit pulse, expected 2", what, sent - credit_cycle));
    end
    cmp_blocked = 1'b0;
    mreq_blocked = 1'b0;
    drain(2000);
  endtask

  // One eviction on a quiet tracker. The snoop is on the slice's pins two
  // cycles after the tracker's output, and the release's L3 three cycles
  // after its lookup register.
  task automatic evict_alone(input int delay);
    record_t r;
    int pins;
    finished.delete();
    evictions.delete();
    answer_delay = delay;
    send_directed(0, REQ_GETS, line_from(1, 3 + delay, 40'h900 + delay), 1, 1'b0, 1'b0);
    drain(2000);
    if (finished.size() != 1 || !finished[0].slot) begin
      fail($sformatf("t = %0d: %0d evictions finished, expected one", delay, finished.size()));
      return;
    end
    r = finished[0];
    pins = r.snoop_first + 2;
    $display("evict t=%0d: SnpInv on the pins %0d cycles after the evicting L3, victim release in L0 %0d cycles after it, entry held %0d cycles",
             delay, pins - r.vic_cycle, r.release_cycle - r.vic_cycle, r.release_cycle + 3 - r.vic_cycle);
    if (pins - r.vic_cycle != 4) begin
      fail($sformatf("t = %0d: SnpInv on the pins %0d cycles after the evicting L3, expected 4", delay, pins - r.vic_cycle));
    end
    if (r.release_cycle - r.vic_cycle != 8 + delay) begin
      fail($sformatf("t = %0d: victim release in L0 %0d cycles after the evicting L3, expected %0d", delay,
                     r.release_cycle - r.vic_cycle, 8 + delay));
    end
  endtask

  // One eviction of an M line on a quiet tracker. The owner answers
  // RspIFwdM, the MemWr is on the pins two cycles after the tracker's output,
  // and the victim release goes once the MemWr report is in the tracker's
  // input register.
  task automatic evict_dirty(input int delay);
    record_t r;
    int answer_pins;
    int memwr_pins;
    finished.delete();
    evictions.delete();
    answer_delay = delay;
    answer_opcode = RSP_IFWDM;
    send_directed(0, REQ_GETS, line_from(1, 30 + delay, 40'hB00 + delay), 1, 1'b0, 1'b0);
    drain(2000);
    answer_opcode = RSP_IHITSE;
    if (finished.size() != 1 || !finished[0].slot || !finished[0].memwr_expected) begin
      fail($sformatf("t = %0d: %0d evictions with MemWr finished, expected one", delay, finished.size()));
      return;
    end
    r = finished[0];
    answer_pins = r.snoop_first + 2 + delay;
    memwr_pins = r.flit_cycle + 2;
    $display("evict t=%0d, dirty: MemWr on the pins %0d cycles after the answer, victim release in L0 %0d cycles after the MemWr, entry held %0d cycles",
             delay, memwr_pins - answer_pins, r.release_cycle - memwr_pins, r.release_cycle + 3 - r.vic_cycle);
    if (memwr_pins - answer_pins != 8 || r.release_cycle - memwr_pins != 2) begin
      fail($sformatf("t = %0d: MemWr on the pins %0d cycles after the answer and release %0d cycles after it, expected 8 and 2",
                     delay, memwr_pins - answer_pins, r.release_cycle - memwr_pins));
    end
  endtask

  // Single-target snoops of sixteen GetS, two a cycle to four banks. Each
  // snoop job is picked, reads its payload word and sends, one job a cycle.
  task automatic snoop_jobs();
    int first;
    int last;
    int count;
    finished.delete();
    for (int n = 0; n < 16; n++) begin
      send_directed(n % 2, REQ_GETS, line_from(n % BANKS, 40 + n, 40'hC00 + n), (n % 2 == 0) ? 1 : 0, 1'b0, 1'b0);
    end
    drain(2000);
    if (finished.size() != 16) begin
      fail($sformatf("%0d snooped GetS released, expected 16", finished.size()));
      return;
    end
    first = finished[0].snoop_first;
    last = first;
    count = 0;
    foreach (finished[i]) begin
      count += finished[i].snoop_count;
      first = (finished[i].snoop_first < first) ? finished[i].snoop_first : first;
      last = (finished[i].snoop_last > last) ? finished[i].snoop_last : last;
    end
    $display("single-target jobs: %0d snoops from cycle %0d to %0d", count, first, last);
    if (count != 16 || last - first != 15) begin
      fail($sformatf("%0d single-target snoops over %0d cycles, expected 16 in consecutive cycles", count,
                     last - first + 1));
    end
  endtask

  // Forty GetS misses to forty full sets of bank 1, two a cycle. A bank
  // sustains one eviction every (12 + t) / 4 cycles: a victim entry is held
  // 11 + t cycles from the evicting L3 to its release's L3, and the next
  // eviction into it reaches L3 a cycle later at the earliest. The first four
  // evictions go at once and the first reuses of their entries follow two
  // cycles apart, and at the end the last waiting requests are woken by
  // releases, so the sustained rate is taken from the fifth eviction, the
  // first that reuses a victim entry, to the twenty-fifth, over five rounds
  // of four. The rate over the whole stream is printed too.
  task automatic evict_stream(input int delay);
    real rate;
    real sustained;
    real bound;
    real held;
    int span;
    finished.delete();
    evictions.delete();
    answer_delay = delay;
    for (int n = 0; n < 40; n++) begin
      send_directed(n % 2, REQ_GETS, line_from(1, n, 40'h1000 + 40'(delay * 64 + n)), (n % 2 == 0) ? 1 : 0,
                    1'b0, 1'b0);
    end
    drain(8000);
    if (evictions.size() != 40 || finished.size() != 40) begin
      fail($sformatf("t = %0d: %0d evictions and %0d victim releases, expected 40", delay, evictions.size(),
                     finished.size()));
      return;
    end
    span = 0;
    for (int i = 0; i + 4 < evictions.size(); i++) begin
      span += evictions[i + 4] - evictions[i];
    end
    rate = real'(span) / real'(4 * (evictions.size() - 4));
    sustained = real'(evictions[24] - evictions[4]) / 20.0;
    held = 0.0;
    foreach (finished[i]) begin
      held += real'(finished[i].release_cycle + 3 - finished[i].vic_cycle);
    end
    held = held / real'(finished.size());
    bound = real'(12 + delay) / 4.0;
    $display("evict t=%0d: fifth to twenty-fifth eviction, one every %0.2f cycles (plan %0.2f)", delay, sustained,
             bound);
    $display("evict t=%0d: whole stream, one eviction every %0.2f cycles, victim entry held %0.2f cycles on average, evictions from cycle %0d to %0d",
             delay, rate, held, evictions[0], evictions[evictions.size() - 1]);
    if (sustained > bound) begin
      fail($sformatf("t = %0d: one eviction every %0.2f cycles, the plan gives %0.2f", delay, sustained, bound));
    end
  endtask

  // Retry sequences: a retried request and a victim release at a range of
  // offsets, so that the release lands inside and outside the retry window
  task automatic retry_sequences();
    for (int gap = 1; gap < 13; gap++) begin
      send_directed(0, REQ_GETS, line_from(0, gap + 20, 40'h200 + gap), 1, 1'b0, 1'b1);
      send_directed(0, REQ_GETS, line_from(0, gap, 40'h100 + gap), gap, 1'b1, 1'b0);
      send_directed(1, REQ_GETS, line_from(0, gap + 40, 40'h300 + gap), 90, 1'b0, 1'b1);
      drain(2000);
    end
    // The retried request parked behind another to its line, so that its
    // lookup is a replay that the table takes a cycle after it is loaded
    for (int gap = 1; gap < 15; gap++) begin
      send_directed(0, REQ_GETS, line_from(0, gap + 60, 40'h400 + gap), 1, 1'b0, 1'b0);
      send_directed(1, REQ_GETS, line_from(0, gap + 60, 40'h400 + gap), 0, 1'b1, 1'b0);
      send_directed(0, REQ_GETS, line_from(0, gap + 80, 40'h500 + gap), gap, 1'b0, 1'b1);
      send_directed(1, REQ_GETS, line_from(0, gap + 100, 40'h600 + gap), 90, 1'b0, 1'b1);
      drain(2000);
    end
  endtask

  // Rate of a stream after its warm-up: requests taken on each lane and
  // lookups sent to each bank over the window
  task automatic measure_stream(input int warm_up, input int window, output int taken [2],
                                output int lookups [BANKS]);
    int start [2];
    for (int b = 0; b < BANKS; b++) begin
      lookups[b] = 0;
    end
    wait_cycles(warm_up);
    start = stream_sent;
    repeat (window) begin
      @(posedge clk);
      for (int b = 0; b < BANKS; b++) begin
        lookups[b] += int'(lk_valid[b]);
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      taken[lane] = stream_sent[lane] - start[lane];
    end
    stream_lanes = 0;
  endtask

  // Streams with no snoop, retry or eviction, every bank queue giving its
  // credit back as the slice's egress does when its output never waits
  task automatic rate_settings();
    snoop_rate = 0;
    retry_rate = 0;
    victim_rate = 0;
    error_rate = 0;
    drain_rate = 100;
    egress_rate = 100;
    credit_lag = 1;
    wait_cycles(INIT_CYCLES + 20);
  endtask

  initial begin
    int seed;
    logic [31:0] data;
    logic [1:0] fault_mask;
    int taken [2];
    int lookups [BANKS];

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Defaults: light random traffic
    request_rate = 60;
    pool_lines = 0;
    same_line_rate = 0;
    put_rate = 15;
    retry_rate = 5;
    snoop_rate = 20;
    uncorrectable_rate = 0;
    error_rate = 0;
    victim_rate = 5;
    victim_dirty_rate = 50;
    misfit_rate = 0;
    drain_rate = 70;
    egress_rate = 70;
    agent_delay_max = 12;
    victim_all_sharers = 1'b0;
    hold_answers = 1'b0;
    memwr_hold_max = 0;
    random_dispatch = 1'b0;
    strict_retry = 1'b0;
    credit_lag = 0;
    stream_lanes = 0;
    stream_turn = 0;
    stream_sent = '{0, 0};
    mreq_hold = -1;
    snp_pushed = 0;
    cmp_pushed = 0;
    mreq_pushed = 0;
    script = SCRIPT_NONE;
    answer_delay = 1;
    answer_opcode = RSP_IHITSE;
    cmp_blocked = 1'b0;
    mreq_blocked = 1'b0;
    cmp_let_through = 0;
    mreq_let_through = 0;
    init_release_cycle = 12 + INIT_CYCLES;

    errors = 0;
    entry_credits = ENTRIES;
    for (int a = 0; a < AGENTS; a++) begin
      next_txn[a] = $urandom_range(255, 0);
    end
    for (int t = 0; t < RECORDS; t++) begin
      ttag_request[t] = -1;
      records[t] = '{default: 0};
      retry_pending[t] = 1'b0;
      lookup_replayed[t] = 1'b0;
      lookup_open[t] = 1'b0;
      lookup_seen[t] = 0;
    end
    for (int b = 0; b < BANKS; b++) begin
      arriving[b].valid = 1'b0;
      stage_one[b].valid = 1'b0;
      stage_two[b].valid = 1'b0;
      shown[b].valid = 1'b0;
      bank_cmp_queue[b] = 0;
      bank_mreq_queue[b] = 0;
      for (int k = 0; k < VICTIM_ENTRIES; k++) begin
        victim_busy[b][k] = 1'b0;
      end
    end

    scan_in = '0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    bist_mode = 1'b0;
    bist_valid = 1'b0;
    bist_write = 1'b0;
    bist_addr = '0;
    bist_data = 1'b0;
    req_valid = '0;
    req_kind = '0;
    req_agent = '0;
    req_txn = '0;
    req_line = '0;
    req_home = '0;
    req_attr = '0;
    rsp_valid = 1'b0;
    rsp_opcode = '0;
    rsp_agent = '0;
    rsp_ttag = '0;
    rs_valid = '0;
    rs_kind = '0;
    rs_ttag = '0;
    rs_targets = '0;
    rs_snoop_op = '0;
    rs_owner_valid = '0;
    rs_owner = '0;
    rs_forward = '0;
    rs_grant = '0;
    rs_bias = '0;
    rs_state = '0;
    rs_sharers = '0;
    rs_uncorrectable = '0;
    vic_valid = '0;
    vic_slot = '0;
    vic_home = '0;
    vic_set = '0;
    vic_tag = '0;
    vic_state = '0;
    vic_owner = '0;
    vic_sharers = '0;
    bank_init_done = '0;
    bank_cmp_credit = '0;
    bank_mreq_credit = '0;
    bank_cmp_used = '0;
    bank_mreq_used = '0;
    snp_credit = 1'b0;
    cmp_credit = 1'b0;
    mreq_credit = 1'b0;
    memwr_sent = 1'b0;
    memwr_sent_ttag = '0;

    // Reset
    cycle = 0;
    in_reset = 1'b1;
    rst_n = 1'b0;
    wait_cycles(RESET_MIN_CYCLES + 2);
    @(posedge clk);
    rst_n <= 1'b1;
    in_reset <= 1'b0;

    case (test_name)
      // Two new requests a cycle into two banks reach their lookup
      // registers two cycles after the tracker's pins
      "latency": begin
        snoop_rate = 0;
        retry_rate = 0;
        victim_rate = 0;
        wait_cycles(INIT_CYCLES + 20);
        for (int n = 0; n < 40; n++) begin
          send_directed(0, REQ_GETS, line_from(n % 2, n, 40'h400 + n), (n == 0) ? 1 : 2, 1'b0, 1'b0);
          send_directed(1, REQ_GETM, line_from(2 + n % 2, n, 40'h800 + n), 0, 1'b0, 1'b0);
        end
        drain(2000);
        if (latency_other != 0 || latency_two != 80) begin
          fail($sformatf("%0d lookups two cycles after the request, %0d later", latency_two, latency_other));
        end
      end

      // Requests sent before the banks finish their initialization wait for it
      "init": begin
        snoop_rate = 0;
        retry_rate = 0;
        for (int n = 0; n < 8; n++) begin
          send_directed(n % 2, REQ_GETS, line_from(n % 4, n, 40'h10 + n), 0, 1'b0, 1'b0);
        end
        drain(2000);
      end

      // Many requests on few lines, with snoops holding lines live
      "same_line": begin
        pool_lines = 6;
        same_line_rate = 40;
        snoop_rate = 30;
        random_dispatch = 1'b1;
        wait_cycles(3000);
        drain(4000);
      end

      // Snoop fan-out and response collection with every response type
      "snoop": begin
        snoop_rate = 70;
        retry_rate = 0;
        victim_rate = 0;
        agent_delay_max = 30;
        egress_rate = 50;
        random_dispatch = 1'b1;
        wait_cycles(4000);
        drain(4000);
      end

      // Retries against releases inside and outside the retry window
      "retry": begin
        snoop_rate = 0;
        retry_rate = 0;
        victim_rate = 0;
        wait_cycles(INIT_CYCLES + 20);
        strict_retry = 1'b1;
        retry_sequences();
        strict_retry = 1'b0;
        retry_rate = 30;
        snoop_rate = 30;
        victim_rate = 10;
        random_dispatch = 1'b1;
        wait_cycles(3000);
        drain(4000);
        if (covered_retry_moved_alone == 0 || covered_retry_wait == 0 || covered_retry_replay_next == 0) begin
          fail($sformatf("retry cases not reached: %0d replays after a release in the window, %0d waits, %0d releases right after a replay",
                         covered_retry_moved_alone, covered_retry_wait, covered_retry_replay_next));
        end
      end

      // Two retried requests to one bank, one from each lane, wake on the
      // victim release of a later request and are picked in the same cycle.
      // The lanes must take turns at winning that tie.
      "lane_turns": begin
        int winners [$];
        snoop_rate = 0;
        retry_rate = 0;
        victim_rate = 0;
        agent_delay_max = 30;
        egress_rate = 100;
        drain_rate = 100;
        wait_cycles(INIT_CYCLES + 20);
        for (int round = 0; round < 6; round++) begin
          replay_lanes.delete();
          send_directed(0, REQ_GETS, line_from(0, round + 40, 40'h740 + round), 1, 1'b1, 1'b0);
          send_directed(1, REQ_GETS, line_from(0, round + 60, 40'h780 + round), 1, 1'b1, 1'b0);
          send_directed(0, REQ_GETS, line_from(0, round + 20, 40'h700 + round), 2, 1'b0, 1'b1);
          drain(2000);
          $display("lane_turns round %0d: replays from lanes %p", round, replay_lanes);
          if (replay_lanes.size() != 2 || replay_lanes[0] == replay_lanes[1]) begin
            fail($sformatf("round %0d: replays from lanes %p, expected one from each", round, replay_lanes));
          end else begin
            winners.push_back(replay_lanes[0]);
          end
        end
        for (int n = 1; n < winners.size(); n++) begin
          if (winners[n] == winners[n - 1]) begin
            fail($sformatf("lane %0d won the tie to one bank in rounds %0d and %0d", winners[n], n - 1, n));
          end
        end
      end

      // A reset while two evict slots of bank 1 collect answers. Every answer
      // that arrives after it names a free slot and is unexpected.
      "reset_evict": begin
        snoop_rate = 0;
        retry_rate = 0;
        victim_rate = 100;
        victim_all_sharers = 1'b1;
        hold_answers = 1'b1;
        egress_rate = 100;
        drain_rate = 100;
        wait_cycles(INIT_CYCLES + 20);
        send_directed(0, REQ_GETS, line_from(1, 10, 40'h900), 1, 1'b0, 1'b0);
        send_directed(0, REQ_GETS, line_from(1, 11, 40'h901), 1, 1'b0, 1'b0);
        wait_cycles(150);
        for (int k = 0; k < 2; k++) begin
          if (!records[64 + VICTIM_ENTRIES + k].active || records[64 + VICTIM_ENTRIES + k].snooped != 16'hFFFF) begin
            fail($sformatf("evict slot %0d of bank 1 did not snoop all sixteen agents", k));
          end
        end

        in_reset <= 1'b1;
        rst_n <= 1'b0;
        wait_cycles(RESET_MIN_CYCLES);
        rst_n <= 1'b1;
        in_reset <= 1'b0;

        // The model forgets the evictions, as the banks would
        responses.delete();
        judged_cycle.delete();
        judged_unexpected.delete();
        expected_unexpected = 0;
        for (int k = 0; k < VICTIM_ENTRIES; k++) begin
          records[64 + VICTIM_ENTRIES + k] = '{default: 0};
          victim_busy[1][k] = 1'b0;
        end
        hold_answers = 1'b0;
        wait_cycles(INIT_CYCLES + 20);

        // Late answers to both slots
        for (int k = 0; k < 2; k++) begin
          for (int a = 0; a < AGENTS; a++) begin
            @(negedge clk);
            rsp_valid <= 1'b1;
            rsp_opcode <= RSP_IHITI;
            rsp_agent <= AGENT_W'(a);
            rsp_ttag <= TTAG_W'(64 + VICTIM_ENTRIES + k);
            judged_cycle.push_back(cycle + 1);
            judged_unexpected.push_back(1'b1);
            expected_unexpected++;
          end
        end
        @(negedge clk);
        rsp_valid <= 1'b0;
        wait_cycles(10);
        check_unexpected();
      end

      // Evictions with and without dirty data
      "evict": begin
        victim_rate = 60;
        victim_dirty_rate = 60;
        snoop_rate = 10;
        random_dispatch = 1'b1;
        wait_cycles(3000);
        drain(4000);
        if (covered_evict_memwr == 0 || covered_evict_clean == 0) begin
          fail("evictions with and without MemWr not both reached");
        end
      end

      // MemWr held at the egress for a long time
      "memwr_hold": begin
        snoop_rate = 60;
        victim_rate = 30;
        victim_dirty_rate = 80;
        memwr_hold_max = 150;
        random_dispatch = 1'b1;
        request_rate = 30;
        wait_cycles(4000);
        drain(8000);
        if (covered_memwr_held == 0) begin
          fail("no MemWr was held");
        end
      end

      // Uncorrectable entries snoop every agent but the requester
      "uncorrectable": begin
        snoop_rate = 50;
        uncorrectable_rate = 40;
        random_dispatch = 1'b1;
        wait_cycles(3000);
        drain(4000);
      end

      // Responses that do not fit are counted and dropped
      "unexpected": begin
        snoop_rate = 60;
        victim_rate = 20;
        misfit_rate = 15;
        random_dispatch = 1'b1;
        wait_cycles(3000);
        drain(4000);
        check_unexpected();
      end

      // Bank egress queues that drain slowly, so lookups wait for credits
      "credits": begin
        snoop_rate = 0;
        retry_rate = 0;
        victim_rate = 0;
        request_rate = 100;
        drain_rate = 4;
        random_dispatch = 1'b1;
        wait_cycles(3000);
        drain(4000);
`ifndef PORTS_ONLY
        if (covered_replay_no_credit == 0) begin
          fail("no replay reached its lookup register without a credit");
        end
`endif
      end

      // One bank takes a lookup every cycle from a stream of stale PutS to
      // 78 lines, many of which park behind an open request to their line
      "bank_rate": begin
        rate_settings();
        for (int b = 0; b < BANKS; b++) begin
          real rate;
          stream_pool[0].delete();
          for (int n = 0; n < 78; n++) begin
            stream_pool[0].push_back(line_from(b, (n * 37 + b) % 128, 40'h1000 + 40'(b * 128 + n)));
          end
          stream_agents = '{3, 4, 5, 6, 7};
          stream_lanes = 1;
          measure_stream(300, 4000, taken, lookups);
          rate = real'(taken[0]) / 4000.0;
          $display("bank_rate bank %0d: %0d requests and %0d lookups in 4000 cycles, %.3f a cycle", b, taken[0],
                   lookups[b], rate);
          if (taken[0] < 3960) begin
            fail($sformatf("bank %0d took %.3f requests a cycle, below 0.99", b, rate));
          end
          drain(2000);
        end
      end

      // Two banks take a lookup every cycle each: stale PutS from host agents
      // to 40 lines of bank A on lane 0, GetS to 64 lines of bank B in turn
      // on lane 1, for every ordered pair of banks
      "pair_rate": begin
        rate_settings();
        for (int a = 0; a < BANKS; a++) begin
          for (int b = 0; b < BANKS; b++) begin
            real rate;
            if (a == b) begin
              continue;
            end
            stream_pool[0].delete();
            stream_pool[1].delete();
            for (int n = 0; n < 40; n++) begin
              stream_pool[0].push_back(line_from(a, (n * 37 + b) % 128, 40'h2000 + 40'(a * 512 + b * 64 + n)));
            end
            for (int n = 0; n < 64; n++) begin
              stream_pool[1].push_back(line_from(b, n * 2, 40'h4000 + 40'(a * 512 + b * 64 + n)));
            end
            stream_agents = '{0, 1, 2, 3, 4, 5, 6, 7};
            stream_lanes = 3;
            measure_stream(300, 3000, taken, lookups);
            rate = real'(taken[0] + taken[1]) / 3000.0;
            $display("pair_rate banks %0d and %0d: %0d and %0d requests, %0d and %0d lookups in 3000 cycles, %.3f a cycle",
                     a, b, taken[0], taken[1], lookups[a], lookups[b], rate);
            if (taken[0] + taken[1] < 5940) begin
              fail($sformatf("banks %0d and %0d took %.3f requests a cycle, below 1.98", a, b, rate));
            end
            drain(2000);
          end
        end
      end

      // Activity for power: the flit mix of the slice's throughput workload,
      // a PutAck or a MemRd for each request, on both lanes to every bank
      "workload": begin
        real rate;
        rate_settings();
        stream_pool[0].delete();
        stream_pool[1].delete();
        for (int n = 0; n < 160; n++) begin
          stream_pool[0].push_back(line_from(n % BANKS, (n * 37) % 128, 40'h6000 + 40'(n)));
        end
        for (int n = 0; n < 256; n++) begin
          stream_pool[1].push_back(line_from((n + 2) % BANKS, (n / BANKS) * 2, 40'h8000 + 40'(n)));
        end
        stream_agents = '{0, 1, 2, 3, 4, 5, 6, 7};
        stream_lanes = 3;
        measure_stream(300, 3000, taken, lookups);
        rate = real'(taken[0] + taken[1]) / 3000.0;
        $display("workload: %0d and %0d requests in 3000 cycles, %.3f a cycle, lookups %0d %0d %0d %0d",
                 taken[0], taken[1], rate, lookups[0], lookups[1], lookups[2], lookups[3]);
        if (taken[0] + taken[1] < 5940) begin
          fail($sformatf("the workload took %.3f requests a cycle, below 1.98", rate));
        end
        drain(2000);
      end

      // A GetM to a line that all sixteen agents share, then an eviction of a
      // line with sixteen sharers. Credits come back as early as the egress
      // allows and agents answer at once, so the snoops go one a cycle.
      "snoop_rate": begin
        script = SCRIPT_SHARED;
        egress_rate = 100;
        drain_rate = 100;
        answer_delay = 1;
        wait_cycles(INIT_CYCLES + 20);
        send_directed(0, REQ_GETM, line_from(1, 5, 40'h777), 1, 1'b0, 1'b0);
        drain(2000);
        send_directed(0, REQ_GETS, line_from(2, 9, 40'h555), 1, 1'b0, 1'b0);
        drain(2000);
        if (finished.size() != 2) begin
          fail($sformatf("%0d transactions released, expected 2", finished.size()));
        end else begin
          check_snoop_run(finished[0], 15, "GetM of a sharer");
          check_snoop_run(finished[1], 16, "eviction of sixteen sharers");
        end
        script = SCRIPT_OWNED;
        snoop_jobs();
      end

      // A returned completion or memory request credit is spent at once
      "finish_credit": begin
        script = SCRIPT_OWNED;
        egress_rate = 100;
        drain_rate = 100;
        wait_cycles(INIT_CYCLES + 20);
        finish_credit(REQ_GETM);
        finish_credit(REQ_GETS);
      end

      // One eviction on a quiet tracker, for agents that answer 1, 5 and 9
      // cycles after the snoop
      "evict_timing": begin
        script = SCRIPT_EVICT;
        egress_rate = 100;
        drain_rate = 100;
        wait_cycles(INIT_CYCLES + 20);
        evict_alone(1);
        evict_alone(5);
        evict_alone(9);
        evict_dirty(1);
        evict_dirty(5);
      end

      // Eviction rate of one bank under a stream of misses
      "evict_rate": begin
        script = SCRIPT_EVICT;
        egress_rate = 100;
        drain_rate = 100;
        wait_cycles(INIT_CYCLES + 20);
        evict_stream(1);
        evict_stream(5);
        evict_stream(9);
      end

      // Register access timing and contents
      "cfg": begin
        wait_cycles(INIT_CYCLES + 20);
        cfg_access(1'b0, 8'h08, data);
        if (data != 32'h1) begin
          fail($sformatf("idle status reads %h", data));
        end
        cfg_access(1'b1, 8'h00, data);
        if (data != 0) begin
          fail("write returned data");
        end
        cfg_access(1'b0, 8'h0C, data);
        if (data != 0) begin
          fail("unmapped register reads non-zero");
        end
        for (int n = 0; n < 6; n++) begin
          send_directed(n % 2, REQ_GETS, line_from(n % 4, n, 40'h30 + n), 0, 1'b0, 1'b0);
        end
        snoop_rate = 100;
        agent_delay_max = 200;
        wait_cycles(30);
        cfg_access(1'b0, 8'h00, data);
        if (data != 6) begin
          fail($sformatf("live entries reads %0d with six snooping", data));
        end
        cfg_access(1'b0, 8'h08, data);
        if (data != 0) begin
          fail($sformatf("status reads %h while busy", data));
        end
        drain(2000);
      end

      // March over both payload SRAMs, good or with a stuck bit
      "bist": begin
        fault_mask = 2'b00;
        if ($test$plusargs("stuck_macro=u_payload_host")) begin
          fault_mask = 2'b01;
        end
        if ($test$plusargs("stuck_macro=u_payload_device")) begin
          fault_mask = 2'b10;
        end
        wait_cycles(INIT_CYCLES + 20);
        run_bist(fault_mask);
        cfg_access(1'b0, 8'h08, data);
        if (data != 32'h1) begin
          fail($sformatf("status reads %h after BIST", data));
        end
        run_bist(fault_mask);
        // A reset clears the fail bits
        in_reset <= 1'b1;
        rst_n <= 1'b0;
        wait_cycles(RESET_MIN_CYCLES);
        if (bist_fail != 2'b00) begin
          fail($sformatf("fail bits %b not cleared by reset", bist_fail));
        end
        rst_n <= 1'b1;
        in_reset <= 1'b0;
        wait_cycles(INIT_CYCLES + 20);
        // Traffic after a good march writes the payload again
        if (fault_mask == 2'b00) begin
          random_dispatch = 1'b1;
          wait_cycles(500);
          drain(3000);
        end
      end

      // Long random mix of everything
      default: begin
        pool_lines = 24;
        same_line_rate = 20;
        retry_rate = 10;
        snoop_rate = 35;
        uncorrectable_rate = 5;
        error_rate = 3;
        victim_rate = 20;
        misfit_rate = 3;
        drain_rate = 40;
        egress_rate = 40;
        agent_delay_max = 25;
        memwr_hold_max = 20;
        random_dispatch = 1'b1;
        wait_cycles(20000);
        drain(8000);
        check_unexpected();
`ifndef PORTS_ONLY
        if (covered_pick_tie_kinds == 0 || covered_stage_yield == 0) begin
          fail($sformatf("picks not met: %0d picks of a release and a replay to one bank, %0d stages behind a victim release",
                         covered_pick_tie_kinds, covered_stage_yield));
        end
`endif
      end
    endcase

    check_credits_home();

    $display("cover: requests %0d, dual issue %0d, same-cycle line %0d, latency 2: %0d, retry moved %0d (alone %0d, right after a replay %0d), retry wait %0d",
             requests_sent, covered_dual_issue, covered_same_cycle_line, latency_two, covered_retry_moved,
             covered_retry_moved_alone, covered_retry_replay_next, covered_retry_wait);
    $display("cover: snooped done %0d, CmpM %0d, uncorrectable %0d, evict MemWr %0d, evict clean %0d, MemWr held %0d, unexpected %0d",
             covered_snoop_done, covered_cmpm, covered_uncorrectable, covered_evict_memwr, covered_evict_clean,
             covered_memwr_held, expected_unexpected);
    $display("cover: picks to one bank %0d (a release against a replay %0d), stages behind a victim release %0d, victim releases behind a stage %0d, replays with no credit %0d",
             covered_pick_tie, covered_pick_tie_kinds, covered_stage_yield, covered_victim_wait, covered_replay_no_credit);
    if (errors == 0) begin
      $display("TEST %s ENTRIES=%0d PASS", test_name, ENTRIES);
      $display("BENCH PASS");
    end else begin
      $display("TEST %s ENTRIES=%0d FAIL (%0d errors)", test_name, ENTRIES, errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("TEST %s ENTRIES=%0d FAIL (watchdog after %0d cycles)", test_name, ENTRIES, WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
