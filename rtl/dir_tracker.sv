// Tracker partition. New requests get an entry and, unless an older request
// to their line is still live, go straight to their bank's lookup register.
// Bank results that need snoops come back here: the tracker fans out the
// snoops, collects the responses, sends the completion or memory request and
// releases the directory entry through the bank. Evict slots do the same for
// lines that the banks evict.
module dir_tracker
  import dir_pkg::*;
  import tracker_pkg::*;
#(
  parameter int ENTRIES = TRACKER_ENTRIES
) (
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
  input  logic [BANKS*AGENTS-1:0]           rs_sharers,
  input  logic [BANKS-1:0]                  rs_uncorrectable,

  // Victims from the four banks
  input  logic [BANKS-1:0]                  vic_valid,
  input  logic [BANKS*2-1:0]                vic_slot,
  input  logic [BANKS-1:0]                  vic_home,
  input  logic [BANKS*SET_W-1:0]            vic_set,
  input  logic [BANKS*TAG_W-1:0]            vic_tag,
  // Bit 1 of each bank's victim state: the victim had an exclusive owner (E or M)
  input  logic [BANKS-1:0]                  vic_exclusive,
  input  logic [BANKS*AGENT_W-1:0]          vic_owner,
  // The victim's holders: the owner of an E or M line, else its sharers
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


  // Reset, registered once more inside the partition
  logic                                     reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Tracker input register
  logic [1:0]                               new_valid;
  payload_t [1:0]                           new_payload;

  // Bank results, credits and responses, registered at the partition edge
  logic [BANKS-1:0]                         result_valid;
  logic [BANKS-1:0][2:0]                    result_kind;
  logic [BANKS-1:0][TTAG_W-1:0]             result_ttag;
  logic [BANKS-1:0][AGENTS-1:0]             result_targets;
  logic [BANKS-1:0]                         result_invalidate;
  logic [BANKS-1:0]                         result_owner_valid;
  logic [BANKS-1:0][AGENT_W-1:0]            result_owner;
  logic [BANKS-1:0]                         result_forward;
  logic [BANKS-1:0]                         result_uncorrectable;
  logic [BANKS-1:0]                         result_completion_only;
  logic [BANKS-1:0]                         result_cmp_used;
  logic [BANKS-1:0]                         result_mreq_used;
  logic                                     init_ok;
  logic [BANKS-1:0]                         bank_cmp_returned;
  logic [BANKS-1:0]                         bank_mreq_returned;
  logic                                     snp_returned;
  logic                                     cmp_returned;
  logic                                     mreq_returned;
  logic                                     response_valid;
  logic [3:0]                               response_opcode;
  logic                                     response_known;
  logic                                     response_data;
  logic [AGENT_W-1:0]                       response_agent;
  logic [INDEX_W-1:0]                       response_index;
  logic [ENTRIES-1:0]                       response_entry;
  logic [SLOTS-1:0]                         response_slot;
  logic [AGENTS-1:0]                        response_from;
  logic                                     memwr_left;
  logic [TTAG_W-1:0]                        memwr_left_ttag;

  // Address match and allocation
  logic [1:0][ENTRIES-1:0]                  match;
  logic                                     same_line;
  logic [1:0]                               new_hit;
  logic [1:0]                               new_parked;
  logic [1:0][ENTRIES-1:0]                  link;
  logic [1:0]                               new_issued;
  logic [1:0][INDEX_W-1:0]                  free_index;

  // Entries
  logic [ENTRIES-1:0]                       entry_live;
  logic [ENTRIES-1:0][LINE_W-1:0]           entry_line;
  logic [ENTRIES-1:0]                       entry_tail;
  logic [ENTRIES-1:0]                       entry_retiring;
  logic [2:0]                               retire_count;
  logic [5:0]                               live_count;
  logic [ENTRIES-1:0]                       entry_lane;
  logic [ENTRIES-1:0][1:0]                  entry_bank;
  logic [ENTRIES-1:0]                       want_lookup;
  logic [ENTRIES-1:0]                       want_release;
  logic [ENTRIES-1:0]                       want_snoop;
  logic [ENTRIES-1:0]                       want_finish;
  logic [ENTRIES-1:0]                       entry_collecting;
  logic [ENTRIES-1:0][AGENTS-1:0]           entry_vector;
  logic [ENTRIES-1:0][AGENT_W-1:0]          entry_owner;
  logic [ENTRIES-1:0]                       entry_owner_valid;
  logic [ENTRIES-1:0]                       entry_forward;
  logic [ENTRIES-1:0]                       entry_uncorrectable;
  logic [ENTRIES-1:0]                       entry_invalidate;
  logic [ENTRIES-1:0]                       entry_completion_only;
  logic [ENTRIES-1:0]                       entry_forwarded;
  logic [ENTRIES-1:0]                       entry_owner_kept;

  // Evict slots
  logic [SLOTS-1:0]                         slot_busy;
  logic [SLOTS-1:0]                         slot_want_snoop;
  logic [SLOTS-1:0]                         slot_want_finish;
  logic [SLOTS-1:0]                         slot_want_release;
  logic [BANKS-1:0]                         victim_asking;
  logic [SLOTS-1:0]                         slot_release_take;
  logic [SLOTS-1:0]                         slot_collecting;
  logic [SLOTS-1:0][AGENTS-1:0]             slot_vector;
  logic [SLOTS-1:0][AGENT_W-1:0]            slot_owner;
  logic [SLOTS-1:0]                         slot_exclusive;
  logic [SLOTS-1:0][LINE_W-1:0]             slot_line;
  logic [SLOTS-1:0]                         slot_home;

  // Issue
  logic [1:0]                               pick_valid;
  logic [1:0][INDEX_W-1:0]                  pick_index;
  logic [1:0]                               take_valid;
  logic [1:0][INDEX_W-1:0]                  take_index;
  logic [BANKS-1:0][RELEASE_COUNT_W-1:0]    release_count;
  logic [BANKS-1:0]                         release_loading;
  lookup_t [BANKS-1:0]                      lookup;

  // Payload read ports
  logic [1:0]                               read_valid;
  logic [1:0][INDEX_W-1:0]                  read_index;
  payload_t [1:0]                           read_data;
  logic [1:0]                               lane_wanted;
  logic [1:0]                               snoop_read;
  logic [1:0]                               finish_read;
  logic                                     bist_active;

  // Snoop fan-out, responses and finish
  logic                                     snoop_read_wanted;
  logic                                     snoop_read_lane;
  logic [INDEX_W-1:0]                       snoop_read_index;
  logic                                     snoop_entry_take;
  logic [SLOTS-1:0]                         snoop_slot_take;
  logic [INDEX_W-1:0]                       snoop_take_index;
  logic                                     snoop_busy;
  logic                                     ack_entry;
  logic [INDEX_W-1:0]                       ack_index;
  logic                                     ack_kept;
  logic                                     ack_forward;
  logic [AGENT_W-1:0]                       ack_agent;
  logic                                     unexpected;
  logic                                     finish_read_wanted;
  logic                                     finish_read_lane;
  logic [INDEX_W-1:0]                       finish_read_index;
  logic                                     finish_entry_take;
  logic [SLOTS-1:0]                         finish_slot_take;
  logic [INDEX_W-1:0]                       finish_take_index;
  logic                                     finish_entry_sent;
  logic                                     finish_slot_sent;
  logic [INDEX_W-1:0]                       finish_sent_index;
  logic                                     finish_sent_memwr;
  logic                                     finish_busy;

  // Input registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      new_valid <= '0;
      result_valid <= '0;
      init_ok <= 1'b0;
      bank_cmp_returned <= '0;
      bank_mreq_returned <= '0;
      snp_returned <= 1'b0;
      cmp_returned <= 1'b0;
      mreq_returned <= 1'b0;
      response_valid <= 1'b0;
      response_known <= 1'b0;
      memwr_left <= 1'b0;
    end else begin
      new_valid <= req_valid;
      result_valid <= rs_valid;
      init_ok <= &bank_init_done;
      bank_cmp_returned <= bank_cmp_credit;
      bank_mreq_returned <= bank_mreq_credit;
      snp_returned <= snp_credit;
      cmp_returned <= cmp_credit;
      mreq_returned <= mreq_credit;
      response_valid <= rsp_valid;
      response_known <= rsp_valid & ((rsp_opcode == RSP_IHITI) | (rsp_opcode == RSP_IHITSE) | (rsp_opcode == RSP_SHITSE)
                                   | (rsp_opcode == RSP_SFWDM) | (rsp_opcode == RSP_IFWDM));
      memwr_left <= memwr_sent;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane_index = 0; lane_index < 2; lane_index++) begin
      new_payload[lane_index].agent <= req_agent[lane_index*AGENT_W +: AGENT_W];
      new_payload[lane_index].txn <= req_txn[lane_index*TXN_W +: TXN_W];
      new_payload[lane_index].kind <= req_kind[lane_index*3 +: 3];
      new_payload[lane_index].home <= req_home[lane_index];
      new_payload[lane_index].line <= req_line[lane_index*LINE_W +: LINE_W];
    end
    for (int b = 0; b < BANKS; b++) begin
      result_kind[b] <= rs_kind[b*3 +: 3];
      result_ttag[b] <= rs_ttag[b*TTAG_W +: TTAG_W];
      result_targets[b] <= rs_targets[b*AGENTS +: AGENTS];
      result_invalidate[b] <= rs_snoop_op[b*4 +: 4] == SNP_INV;
      result_owner_valid[b] <= rs_owner_valid[b];
      result_owner[b] <= rs_owner[b*AGENT_W +: AGENT_W];
      result_forward[b] <= rs_forward[b];
      result_uncorrectable[b] <= rs_uncorrectable[b];
      // A GetM from a sharer ends in CmpM. The bank reports the holders it
      // found, and the requester is the one holder that is not snooped.
      result_completion_only[b] <= ~rs_uncorrectable[b]
                                 & (|(rs_sharers[b*AGENTS +: AGENTS] & ~rs_targets[b*AGENTS +: AGENTS]));
      result_cmp_used[b] <= bank_cmp_used[b];
      result_mreq_used[b] <= bank_mreq_used[b];
    end
    response_opcode <= rsp_opcode;
    response_agent <= rsp_agent;
    response_index <= rsp_ttag[INDEX_W-1:0];

    // The response tag and agent are decoded ahead of their registers, because
    // the entry update behind them is the tracker's longest path. The evict
    // slots take the opcode decoded too (response_known, response_data), since
    // a slot's last answer can load its victim release into the lookup
    // register in the same cycle.
    response_data <= (rsp_opcode == RSP_SFWDM) | (rsp_opcode == RSP_IFWDM);
    for (int i = 0; i < ENTRIES; i++) begin
      response_entry[i] <= rsp_ttag == TTAG_W'(i);
    end
    for (int s = 0; s < SLOTS; s++) begin
      response_slot[s] <= rsp_ttag == (TTAG_EVICT_BASE | TTAG_W'(s));
    end
    for (int a = 0; a < AGENTS; a++) begin
      response_from[a] <= rsp_agent == AGENT_W'(a);
    end
    memwr_left_ttag <= memwr_sent_ttag;
  end

  // Address match
  addr_match #(
    .ENTRIES (ENTRIES)
  ) u_addr_match (
    .new_valid  (new_valid),
    .new_line   ({new_payload[1].line, new_payload[0].line}),
    .entry_line (entry_line),
    .entry_tail (entry_tail),
    .match      (match),
    .same_line  (same_line)
  );

  // A request behind a retiring entry needs no wake-up and is replayed
  assign new_hit[0] = |match[0];
  assign new_hit[1] = (|match[1]) | same_line;
  assign new_parked[0] = |(match[0] & ~entry_retiring);
  assign new_parked[1] = (|(match[1] & ~entry_retiring)) | same_line;
  assign link[0] = match[0];
  assign link[1] = match[1] & {ENTRIES{~same_line}};

  // Transaction table
  txn_table #(
    .ENTRIES (ENTRIES)
  ) u_txn_table (
    .clk                    (clk),
    .rst_n                  (reset_n),
    .alloc_valid            (new_valid),
    .alloc_line             ({new_payload[1].line, new_payload[0].line}),
    .alloc_parked           (new_parked),
    .alloc_issued           (new_issued),
    .alloc_chained          (same_line),
    .link                   (link),
    .free_index             (free_index),
    .pick_valid             (take_valid),
    .pick_index             (take_index),
    .release_count          (release_count),
    .release_loading        (release_loading),
    .result_valid           (result_valid),
    .result_kind            (result_kind),
    .result_ttag            (result_ttag),
    .result_targets         (result_targets),
    .result_invalidate      (result_invalidate),
    .result_owner_valid     (result_owner_valid),
    .result_owner           (result_owner),
    .result_forward         (result_forward),
    .result_uncorrectable   (result_uncorrectable),
    .result_completion_only (result_completion_only),
    .snoop_take             (snoop_entry_take),
    .snoop_take_index       (snoop_take_index),
    .ack_valid              (ack_entry),
    .ack_index              (ack_index),
    .ack_kept               (ack_kept),
    .ack_forward            (ack_forward),
    .ack_agent              (ack_agent),
    .finish_take            (finish_entry_take),
    .finish_take_index      (finish_take_index),
    .finish_sent            (finish_entry_sent),
    .finish_sent_index      (finish_sent_index),
    .finish_sent_memwr      (finish_sent_memwr),
    .memwr_done             (memwr_left & ~memwr_left_ttag[INDEX_W]),
    .memwr_done_index       (memwr_left_ttag[INDEX_W-1:0]),
    .live                   (entry_live),
    .line                   (entry_line),
    .tail                   (entry_tail),
    .retiring               (entry_retiring),
    .retire_count           (retire_count),
    .live_count             (live_count),
    .lane                   (entry_lane),
    .bank                   (entry_bank),
    .want_lookup            (want_lookup),
    .want_release           (want_release),
    .want_snoop             (want_snoop),
    .want_finish            (want_finish),
    .collecting             (entry_collecting),
    .vector                 (entry_vector),
    .owner                  (entry_owner),
    .owner_valid            (entry_owner_valid),
    .forward                (entry_forward),
    .uncorrectable          (entry_uncorrectable),
    .invalidate             (entry_invalidate),
    .completion_only        (entry_completion_only),
    .forwarded              (entry_forwarded),
    .owner_kept             (entry_owner_kept)
  );

  // Evict slots
  evict_slots u_evict_slots (
    .clk               (clk),
    .rst_n             (reset_n),
    .vic_valid         (vic_valid),
    .vic_slot          (vic_slot),
    .vic_home          (vic_home),
    .vic_set           (vic_set),
    .vic_tag           (vic_tag),
    .vic_exclusive     (vic_exclusive),
    .vic_owner         (vic_owner),
    .vic_sharers       (vic_sharers),
    .snoop_take        (snoop_slot_take),
    .rsp_known         (response_known),
    .rsp_slot          (response_slot),
    .rsp_from          (response_from),
    .rsp_data          (response_data),
    .finish_take       (finish_slot_take),
    .finish_sent       (finish_slot_sent),
    .finish_sent_index (finish_sent_index[SLOT_W-1:0]),
    .memwr_done        (memwr_left & memwr_left_ttag[INDEX_W]),
    .memwr_done_index  (memwr_left_ttag[SLOT_W-1:0]),
    .release_take      (slot_release_take),
    .result_valid      (result_valid),
    .result_kind       (result_kind),
    .result_ttag       (result_ttag),
    .busy              (slot_busy),
    .want_snoop        (slot_want_snoop),
    .want_finish       (slot_want_finish),
    .want_release      (slot_want_release),
    .bank_asking       (victim_asking),
    .collecting        (slot_collecting),
    .vector            (slot_vector),
    .owner             (slot_owner),
    .exclusive         (slot_exclusive),
    .line              (slot_line),
    .home              (slot_home)
  );

  // Lookup issue
  tracker_issue #(
    .ENTRIES (ENTRIES)
  ) u_issue (
    .clk               (clk),
    .rst_n             (reset_n),
    .new_valid         (new_valid),
    .new_payload       (new_payload),
    .new_index         (free_index),
    .new_hit           (new_hit),
    .new_issued        (new_issued),
    .want_lookup       (want_lookup),
    .want_release      (want_release),
    .entry_lane        (entry_lane),
    .entry_bank        (entry_bank),
    .entry_vector      (entry_vector),
    .entry_owner       (entry_owner),
    .entry_owner_kept  (entry_owner_kept),
    .entry_uncorrectable (entry_uncorrectable),
    .entry_invalidate  (entry_invalidate),
    .entry_forwarded   (entry_forwarded),
    .pick_valid        (pick_valid),
    .pick_index        (pick_index),
    .take_valid        (take_valid),
    .take_index        (take_index),
    .slot_want_release (slot_want_release),
    .victim_asking     (victim_asking),
    .slot_release_take (slot_release_take),
    .lane_wanted       (lane_wanted),
    .read_data         (read_data),
    .init_ok           (init_ok),
    .cmp_credit        (bank_cmp_returned),
    .mreq_credit       (bank_mreq_returned),
    .result_valid      (result_valid),
    .result_kind       (result_kind),
    .cmp_used          (result_cmp_used),
    .mreq_used         (result_mreq_used),
    .release_count     (release_count),
    .release_loading   (release_loading),
    .lk_valid          (lk_valid),
    .lookup            (lookup)
  );

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      lk_kind[b*2 +: 2] = lookup[b].kind;
      lk_ttag[b*TTAG_W +: TTAG_W] = lookup[b].ttag;
      lk_home[b] = lookup[b].home;
      lk_set[b*SET_W +: SET_W] = lookup[b].set;
      lk_tag[b*TAG_W +: TAG_W] = lookup[b].tag;
      lk_req[b*3 +: 3] = lookup[b].req;
      lk_agent[b*AGENT_W +: AGENT_W] = lookup[b].agent;
      lk_txn[b*TXN_W +: TXN_W] = lookup[b].txn;
      lk_state[b*2 +: 2] = lookup[b].state;
      lk_owner[b*AGENT_W +: AGENT_W] = lookup[b].owner;
      lk_sharers[b*AGENTS +: AGENTS] = lookup[b].sharers;
    end
  end

  // Payload read ports: issue picks first, then snoop jobs, then finishes.
  // A waiting snoop or finish read holds back the next issue pick of its
  // lane, so it waits at most one cycle.
  always_comb begin
    for (int lane_index = 0; lane_index < 2; lane_index++) begin
      snoop_read[lane_index] = snoop_read_wanted & (snoop_read_lane == lane_index[0]) & ~pick_valid[lane_index];
      finish_read[lane_index] = finish_read_wanted & (finish_read_lane == lane_index[0]) & ~pick_valid[lane_index]
                              & ~snoop_read[lane_index];
      read_valid[lane_index] = pick_valid[lane_index] | snoop_read[lane_index] | finish_read[lane_index];
      if (pick_valid[lane_index]) begin
        read_index[lane_index] = pick_index[lane_index];
      end else if (snoop_read[lane_index]) begin
        read_index[lane_index] = snoop_read_index;
      end else begin
        read_index[lane_index] = finish_read_index;
      end
      lane_wanted[lane_index] = (snoop_read_wanted & (snoop_read_lane == lane_index[0]))
                              | (finish_read_wanted & (finish_read_lane == lane_index[0]));
    end
  end

  payload u_payload (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .write_valid (new_valid),
    .write_index (free_index),
    .write_data  (new_payload),
    .read_valid  (read_valid),
    .read_index  (read_index),
    .read_data   (read_data),
    .bist_mode   (bist_mode),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_active (bist_active),
    .bist_fail   (bist_fail)
  );

  // Snoop fan-out
  snoop_fanout #(
    .ENTRIES (ENTRIES)
  ) u_snoop_fanout (
    .clk                 (clk),
    .rst_n               (reset_n),
    .want_snoop          (want_snoop),
    .entry_lane          (entry_lane),
    .entry_vector        (entry_vector),
    .entry_owner         (entry_owner),
    .entry_owner_valid   (entry_owner_valid),
    .entry_forward       (entry_forward),
    .entry_uncorrectable (entry_uncorrectable),
    .entry_invalidate    (entry_invalidate),
    .entry_take          (snoop_entry_take),
    .take_index          (snoop_take_index),
    .slot_want_snoop     (slot_want_snoop),
    .slot_vector         (slot_vector),
    .slot_exclusive      (slot_exclusive),
    .slot_line           (slot_line),
    .slot_take           (snoop_slot_take),
    .read_wanted         (snoop_read_wanted),
    .read_lane           (snoop_read_lane),
    .read_index          (snoop_read_index),
    .read_grant          (|snoop_read),
    .read_data           (read_data),
    .snp_valid           (snp_valid),
    .snp_flit            (snp_flit),
    .snp_credit          (snp_returned),
    .busy                (snoop_busy)
  );

  // Snoop responses
  ack_collect #(
    .ENTRIES (ENTRIES)
  ) u_ack_collect (
    .rsp_valid        (response_valid),
    .rsp_opcode       (response_opcode),
    .rsp_agent        (response_agent),
    .rsp_index        (response_index),
    .rsp_entry        (response_entry),
    .rsp_slot         (response_slot),
    .rsp_from         (response_from),
    .entry_collecting    (entry_collecting),
    .entry_vector        (entry_vector),
    .entry_owner         (entry_owner),
    .entry_owner_valid   (entry_owner_valid),
    .entry_uncorrectable (entry_uncorrectable),
    .entry_invalidate    (entry_invalidate),
    .entry_forwarded     (entry_forwarded),
    .slot_collecting     (slot_collecting),
    .slot_vector         (slot_vector),
    .slot_owner          (slot_owner),
    .slot_exclusive      (slot_exclusive),
    .ack_entry        (ack_entry),
    .ack_index        (ack_index),
    .ack_kept         (ack_kept),
    .ack_forward      (ack_forward),
    .ack_agent        (ack_agent),
    .unexpected       (unexpected)
  );

  // Completions and memory requests after snoops
  txn_finish #(
    .ENTRIES (ENTRIES)
  ) u_finish (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .want_finish           (want_finish),
    .entry_lane            (entry_lane),
    .entry_vector          (entry_vector),
    .entry_owner           (entry_owner),
    .entry_invalidate      (entry_invalidate),
    .entry_forwarded       (entry_forwarded),
    .entry_completion_only (entry_completion_only),
    .entry_owner_kept      (entry_owner_kept),
    .entry_uncorrectable   (entry_uncorrectable),
    .slot_want_finish      (slot_want_finish),
    .slot_owner            (slot_owner),
    .slot_line             (slot_line),
    .slot_home             (slot_home),
    .entry_take            (finish_entry_take),
    .slot_take             (finish_slot_take),
    .take_index            (finish_take_index),
    .entry_sent            (finish_entry_sent),
    .slot_sent             (finish_slot_sent),
    .sent_index            (finish_sent_index),
    .sent_memwr            (finish_sent_memwr),
    .read_wanted           (finish_read_wanted),
    .read_lane             (finish_read_lane),
    .read_index            (finish_read_index),
    .read_grant            (|finish_read),
    .read_data             (read_data),
    .cmp_valid             (cmp_valid),
    .cmp_flit              (cmp_flit),
    .cmp_credit            (cmp_returned),
    .mreq_valid            (mreq_valid),
    .mreq_flit             (mreq_flit),
    .mreq_ttag             (mreq_ttag),
    .mreq_credit           (mreq_returned),
    .busy                  (finish_busy)
  );

  // Configuration registers
  tracker_regs u_regs (
    .clk         (clk),
    .rst_n       (reset_n),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rdata   (cfg_rdata),
    .live_count  (live_count),
    .unexpected  (unexpected),
    .idle        (idle),
    .bist_active (bist_active)
  );

  // Entry credits and idle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_credit <= '0;
      idle <= 1'b0;
    end else begin
      entry_credit <= retire_count;
      idle <= ~(|req_valid) & ~(|new_valid) & ~(|entry_live) & ~(|slot_busy) & ~snoop_busy & ~finish_busy;
    end
  end

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
