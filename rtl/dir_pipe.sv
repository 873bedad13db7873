// Read-modify-write pipeline of one directory bank.
// L0 sends the lookup's set to the four SRAMs of its home, L1 corrects the four ways
// and merges the two older writes still in flight, L2 merges the write of the lookup
// in L3, decides and builds the new entry, and L3 encodes and writes it and drives the
// results. Nothing stalls, so every hazard between lookups is closed by a bypass.
module dir_pipe
  import dir_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            bank_id,
  input  logic                  ready,

  // Lookup from the tracker
  input  logic                  lk_valid,
  input  logic [1:0]            lk_kind,
  input  logic [TTAG_W-1:0]     lk_ttag,
  input  logic                  lk_home,
  input  logic [SET_W-1:0]      lk_set,
  input  logic [TAG_W-1:0]      lk_tag,
  input  logic [2:0]            lk_req,
  input  logic [AGENT_W-1:0]    lk_agent,
  input  logic [TXN_W-1:0]      lk_txn,
  input  logic [1:0]            lk_state,
  input  logic [AGENT_W-1:0]    lk_owner,
  input  logic [AGENTS-1:0]     lk_sharers,

  // SRAMs, ways 0 to 3 host and 4 to 7 device
  output logic [7:0]            read_enable,
  output logic [SET_W-1:0]      read_set,
  input  logic [7:0][63:0]      read_data,
  output logic [7:0]            write_enable,
  output logic [SET_W-1:0]      write_set,
  output logic [63:0]           write_word,

  // ECC events and injection
  output logic [2:0]            corrected,
  output logic [2:0]            uncorrectable,
  output logic                  uncorrectable_home,
  output logic [SET_W-1:0]      uncorrectable_set,
  output logic [1:0]            uncorrectable_way,
  input  logic [1:0]            inject,
  output logic                  inject_done,

  // Result to the tracker
  output logic                  rs_valid,
  output logic [2:0]            rs_kind,
  output logic [TTAG_W-1:0]     rs_ttag,
  output logic [AGENTS-1:0]     rs_targets,
  output logic [3:0]            rs_snoop_op,
  output logic                  rs_owner_valid,
  output logic [AGENT_W-1:0]    rs_owner,
  output logic                  rs_forward,
  output logic [1:0]            rs_grant,
  output logic                  rs_bias,
  output logic [1:0]            rs_state,
  output logic [AGENTS-1:0]     rs_sharers,
  output logic                  rs_uncorrectable,

  // Victim to an evict slot
  output logic                  vic_valid,
  output logic [1:0]            vic_slot,
  output logic                  vic_home,
  output logic [SET_W-1:0]      vic_set,
  output logic [TAG_W-1:0]      vic_tag,
  output logic [1:0]            vic_state,
  output logic [AGENT_W-1:0]    vic_owner,
  output logic [AGENTS-1:0]     vic_sharers,

  // Flits to the egress
  output logic                  cmp_valid,
  output logic [CMP_FLIT_W-1:0] cmp_flit,
  output logic                  mreq_valid,
  output logic [MREQ_FLIT_W-1:0] mreq_flit
);

  // Entry as stored, bits 54:0 of the SRAM data; bits 56:55 are spare and written 0
  typedef struct packed {
    logic               busy;
    logic               bias;
    logic [AGENTS-1:0]  sharers;
    logic [AGENT_W-1:0] owner;
    logic [1:0]         state;
    logic [TAG_W-1:0]   tag;
  } entry_t;

  localparam int ENTRY_USED_W = $bits(entry_t);

  function automatic logic [AGENTS-1:0] agent_bit(input logic [AGENT_W-1:0] agent);
    agent_bit = AGENTS'(1) << agent;
  endfunction

  // An S entry's holders are its sharers, an E or M entry's holder is its owner
  function automatic logic [AGENTS-1:0] holders_of(input logic [1:0] state, input logic [AGENT_W-1:0] owner, input logic [AGENTS-1:0] sharers);
    if (state == ST_S) begin
      holders_of = sharers;
    end else if (state == ST_I) begin
      holders_of = '0;
    end else begin
      holders_of = agent_bit(owner);
    end
  endfunction

  function automatic logic [WAYS-1:0] lowest(input logic [WAYS-1:0] vector);
    lowest = vector & (~vector + 1'b1);
  endfunction

  function automatic logic [1:0] way_index(input logic [WAYS-1:0] onehot);
    way_index = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (onehot[w]) begin
        way_index = 2'(w);
      end
    end
  endfunction

  // L0: the set goes to the SRAMs of its home

  logic accept;
  logic read_lookup;

  assign accept = lk_valid & ready;
  assign read_lookup = accept & (lk_kind != LK_VICTIM_RELEASE);
  assign read_enable = {{WAYS{read_lookup & lk_home}}, {WAYS{read_lookup & ~lk_home}}};
  assign read_set = lk_set;

  logic                l1_valid;
  logic [1:0]          l1_kind;
  logic [TTAG_W-1:0]   l1_ttag;
  logic                l1_home;
  logic [SET_W-1:0]    l1_set;
  logic [TAG_W-1:0]    l1_tag;
  logic [2:0]          l1_req;
  logic [AGENT_W-1:0]  l1_agent;
  logic [TXN_W-1:0]    l1_txn;
  logic [1:0]          l1_state;
  logic [AGENT_W-1:0]  l1_owner;
  logic [AGENTS-1:0]   l1_sharers;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
    end else begin
      l1_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    l1_kind <= lk_kind;
    l1_ttag <= lk_ttag;
    l1_home <= lk_home;
    l1_set <= lk_set;
    l1_tag <= lk_tag;
    l1_req <= lk_req;
    l1_agent <= lk_agent;
    l1_txn <= lk_txn;
    l1_state <= lk_state;
    l1_owner <= lk_owner;
    l1_sharers <= lk_sharers;
  end

  // L1: correct the four ways, merge the writes in L3 and L4

  logic                l2_valid;
  logic [1:0]          l2_kind;
  logic [TTAG_W-1:0]   l2_ttag;
  logic                l2_home;
  logic [SET_W-1:0]    l2_set;
  logic [TAG_W-1:0]    l2_tag;
  logic [2:0]          l2_req;
  logic [AGENT_W-1:0]  l2_agent;
  logic [TXN_W-1:0]    l2_txn;
  logic [1:0]          l2_state;
  logic [AGENT_W-1:0]  l2_owner;
  logic [AGENTS-1:0]   l2_sharers;
  entry_t [WAYS-1:0]   l2_way;
  logic [WAYS-1:0]     l2_bad;
  logic [WAYS-1:0]     l2_fixed;
  logic                l2_same_set;
  logic                l2_same_tag;

  logic [WAYS-1:0]     l3_write;
  logic                l3_home;
  logic [SET_W-1:0]    l3_set;
  logic [TAG_W-1:0]    l3_tag;
  logic [1:0]          l3_state;
  logic [AGENT_W-1:0]  l3_owner;
  logic [AGENTS-1:0]   l3_sharers;
  logic                l3_bias;
  logic                l3_busy;
  entry_t              l3_entry;

  logic [WAYS-1:0]     l4_write;
  logic                l4_home;
  logic [SET_W-1:0]    l4_set;
  entry_t              l4_entry;

  logic [WAYS-1:0][63:0] way_word;
  entry_t [WAYS-1:0]   way_entry;
  logic [WAYS-1:0][1:0] unused_spare;
  logic [WAYS-1:0]     way_corrected;
  logic [WAYS-1:0]     way_uncorrectable;
  logic                l1_after_l3;
  logic                l1_after_l4;
  logic [WAYS-1:0]     l1_from_l3;
  logic [WAYS-1:0]     l1_from_l4;
  entry_t [WAYS-1:0]   l1_way;

  for (genvar w = 0; w < WAYS; w++) begin : g_decode
    assign way_word[w] = l1_home ? read_data[WAYS + w] : read_data[w];

    logic [ENTRY_W-1:0] data;

    ecc_decode u_decode (
      .word          (way_word[w]),
      .data          (data),
      .corrected     (way_corrected[w]),
      .uncorrectable (way_uncorrectable[w])
    );

    assign way_entry[w] = entry_t'(data[ENTRY_USED_W-1:0]);
    assign unused_spare[w] = data[ENTRY_W-1:ENTRY_USED_W];
  end

  assign l1_after_l3 = (l3_home == l1_home) & (l3_set == l1_set);
  assign l1_after_l4 = (l4_home == l1_home) & (l4_set == l1_set);
  assign l1_from_l3 = l3_write & {WAYS{l1_after_l3}};
  assign l1_from_l4 = l4_write & {WAYS{l1_after_l4}};

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (l1_from_l3[w]) begin
        l1_way[w] = l3_entry;
      end else if (l1_from_l4[w]) begin
        l1_way[w] = l4_entry;
      end else begin
        l1_way[w] = way_entry[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= l1_valid;
    end
  end

  // The lookup now in L2 is in L3 when this one reaches L2, so its set and tag
  // are compared here and only its way is matched at L2
  always_ff @(posedge clk) begin
    l2_kind <= l1_kind;
    l2_ttag <= l1_ttag;
    l2_home <= l1_home;
    l2_set <= l1_set;
    l2_tag <= l1_tag;
    l2_req <= l1_req;
    l2_agent <= l1_agent;
    l2_txn <= l1_txn;
    l2_state <= l1_state;
    l2_owner <= l1_owner;
    l2_sharers <= l1_sharers;
    l2_way <= l1_way;
    l2_bad <= way_uncorrectable & ~l1_from_l3 & ~l1_from_l4;
    l2_fixed <= way_corrected & ~l1_from_l3 & ~l1_from_l4;
    l2_same_set <= (l2_home == l1_home) & (l2_set == l1_set);
    l2_same_tag <= l2_tag == l1_tag;
  end

  // L2: merge the write in L3, compare, decide

  // The same-set loop runs from the L3 entry through this stage back to L3. To keep
  // it short, every flag that the decision needs is worked out for both sources of a
  // way before the bypass mux, and the new bias is set branch by branch.
  typedef struct packed {
    logic valid;
    logic busy;
    logic state_s;
    logic owned;
    logic owner_is_requester;
    logic requester_shares;
    logic others_share;
    logic host_holds;
    logic host_others;
    logic host_owner;
  } flags_t;

  function automatic flags_t flags_of(input logic [1:0] state, input logic [AGENT_W-1:0] owner, input logic [AGENTS-1:0] sharers, input logic busy, input logic [AGENT_W-1:0] agent);
    logic [AGENTS-1:0] requester;
    logic [AGENTS-1:0] others;
    requester = agent_bit(agent);
    others = sharers & ~requester;
    flags_of.valid = state != ST_I;
    flags_of.busy = busy;
    flags_of.state_s = state == ST_S;
    flags_of.owned = state[1];
    flags_of.owner_is_requester = owner == agent;
    flags_of.requester_shares = |(sharers & requester);
    flags_of.others_share = |others;
    flags_of.host_owner = ~owner[AGENT_W-1];
    flags_of.host_others = |others[AGENTS/2-1:0];
    flags_of.host_holds = state[1] ? ~owner[AGENT_W-1] : (state == ST_S) & |sharers[AGENTS/2-1:0];
  endfunction

  logic [WAYS-1:0]     from_l3;
  entry_t [WAYS-1:0]   way;
  flags_t [WAYS-1:0]   way_flags;
  flags_t              l3_flags;
  logic [WAYS-1:0]     way_bad;
  logic [WAYS-1:0]     hit;
  logic [WAYS-1:0]     invalid;
  logic [WAYS-1:0]     idle;
  entry_t              found;
  flags_t              found_flags;
  logic                any_hit;
  logic                any_bad;
  logic [WAYS-1:0]     bad_way;

  assign from_l3 = l3_write & {WAYS{l2_same_set}};
  assign l3_flags = flags_of(l3_state, l3_owner, l3_sharers, l3_busy, l2_agent);

  // The entry in L3 always carries the tag of its own lookup
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way[w] = from_l3[w] ? l3_entry : l2_way[w];
      way_flags[w] = from_l3[w] ? l3_flags : flags_of(l2_way[w].state, l2_way[w].owner, l2_way[w].sharers, l2_way[w].busy, l2_agent);
      way_bad[w] = l2_bad[w] & ~from_l3[w];
      invalid[w] = ~way_flags[w].valid;
      idle[w] = ~way_flags[w].busy;
      if (from_l3[w]) begin
        hit[w] = l3_flags.valid & l2_same_tag;
      end else begin
        hit[w] = ~l2_bad[w] & (l2_way[w].state != ST_I) & (l2_way[w].tag == l2_tag);
      end
    end
  end

  always_comb begin
    found = '0;
    found_flags = '0;
    for (int w = 0; w < WAYS; w++) begin
      found = found | (hit[w] ? way[w] : '0);
      found_flags = found_flags | (hit[w] ? way_flags[w] : '0);
    end
  end

  assign any_hit = |hit;
  assign any_bad = |way_bad;
  assign bad_way = lowest(way_bad);

  // Victim: the first idle way from the pointer, which moves past each victim
  logic [1:0]      victim_pointer;
  logic [1:0]      victim_index;
  logic [WAYS-1:0] victim_way;
  entry_t          victim;
  logic [1:0]      unused_victim;

  always_comb begin
    victim_index = victim_pointer;
    for (int k = WAYS - 1; k >= 0; k--) begin
      if (idle[victim_pointer + 2'(k)]) begin
        victim_index = victim_pointer + 2'(k);
      end
    end
  end

  assign victim_way = WAYS'(1) << victim_index;
  assign victim = way[victim_index];
  assign unused_victim = {victim.busy, victim.bias};

  // Victim buffer
  logic       vb_match;
  logic       vb_free;
  logic [1:0] vb_slot;
  logic       vb_insert;
  logic       vb_remove;

  victim_buffer u_victims (
    .clk         (clk),
    .rst_n       (rst_n),
    .lookup_home (l2_home),
    .lookup_set  (l2_set),
    .lookup_tag  (l2_tag),
    .match       (vb_match),
    .free        (vb_free),
    .free_slot   (vb_slot),
    .insert      (vb_insert),
    .insert_tag  (victim.tag),
    .remove      (vb_remove),
    .remove_slot (l2_ttag[1:0])
  );

  // Request decode
  logic              is_request;
  logic              is_release;
  logic              is_victim_release;
  logic              is_gets;
  logic              is_getm;
  logic              is_puts;
  logic              is_pute;
  logic              is_putm;
  logic              is_get;
  logic [AGENTS-1:0] requester;
  logic              host_requester;
  logic              release_host_holds;
  logic              need_way;
  logic              evict;
  logic              retry;
  logic              met_bad;

  assign is_request = l2_kind == LK_REQUEST;
  assign is_release = l2_kind == LK_RELEASE;
  assign is_victim_release = l2_kind == LK_VICTIM_RELEASE;
  assign is_gets = is_request & (l2_req == REQ_GETS);
  assign is_getm = is_request & (l2_req == REQ_GETM);
  assign is_puts = is_request & (l2_req == REQ_PUTS);
  assign is_pute = is_request & (l2_req == REQ_PUTE);
  assign is_putm = is_request & (l2_req == REQ_PUTM);
  assign is_get = is_gets | is_getm;

  assign requester = agent_bit(l2_agent);
  assign host_requester = ~l2_agent[AGENT_W-1];
  assign release_host_holds = l2_state[1] ? ~l2_owner[AGENT_W-1] : (l2_state == ST_S) & |l2_sharers[AGENTS/2-1:0];

  // A Get that misses needs a way unless the set has an uncorrectable one
  assign need_way = is_get & ~any_hit & ~any_bad;
  assign evict = need_way & ~|invalid;
  assign retry = is_request & (vb_match | (any_hit & found_flags.busy) | (evict & (~|idle | ~vb_free)));
  assign met_bad = ~is_victim_release & ~any_hit & any_bad & ~(is_request & vb_match);

  // Decision table; bias is set while no host agent holds a device-homed line
  logic [2:0]          kind;
  logic                write;
  logic [WAYS-1:0]     write_way;
  logic [1:0]          new_state;
  logic [AGENT_W-1:0]  new_owner;
  logic [AGENTS-1:0]   new_sharers;
  logic                new_busy;
  logic                new_bias;
  logic                snoop;
  logic                snoop_inv;
  logic [AGENTS-1:0]   targets;
  logic                owner_flag;
  logic                forward;
  logic [1:0]          grant;
  logic                send_cmpm;
  logic                send_putack;
  logic                send_memrd;
  logic                send_memwr;

  always_comb begin
    kind = RS_DONE;
    write = 1'b0;
    write_way = hit;
    new_state = found.state;
    new_owner = found.owner;
    new_sharers = found.sharers;
    new_busy = found.busy;
    new_bias = l2_home & ~found_flags.host_holds;
    snoop = 1'b0;
    snoop_inv = is_getm;
    targets = '0;
    owner_flag = 1'b0;
    forward = 1'b0;
    grant = ST_I;
    send_cmpm = 1'b0;
    send_putack = 1'b0;
    send_memrd = 1'b0;
    send_memwr = 1'b0;

    if (retry) begin
      kind = RS_RETRY;
    end else if (is_victim_release) begin
      kind = RS_RELEASED;
    end else if (is_release) begin
      kind = RS_RELEASED;
      write = (any_hit & found_flags.busy) | met_bad;
      write_way = met_bad ? bad_way : hit;
      new_state = l2_state;
      new_owner = l2_owner;
      new_sharers = l2_sharers;
      new_busy = 1'b0;
      new_bias = l2_home & ~release_host_holds;
    end else if (is_get && met_bad) begin
      // Uncorrectable set: snoop everyone but the requester, without the owner flag,
      // and write the failing way
      kind = RS_SNOOP;
      snoop = 1'b1;
      targets = ~requester;
      forward = 1'b1;
      grant = is_getm ? ST_M : ST_S;
      write = 1'b1;
      write_way = bad_way;
      new_state = is_getm ? ST_M : ST_S;
      new_owner = l2_agent;
      new_sharers = is_getm ? '0 : requester;
      new_busy = 1'b1;
      new_bias = l2_home & ~host_requester;
    end else if (is_get && !any_hit) begin
      send_memrd = 1'b1;
      grant = is_getm ? ST_M : ST_E;
      write = 1'b1;
      write_way = evict ? victim_way : lowest(invalid);
      new_state = is_getm ? ST_M : ST_E;
      new_owner = l2_agent;
      new_sharers = '0;
      new_busy = 1'b0;
      new_bias = l2_home & ~host_requester;
    end else if (is_gets && found_flags.state_s) begin
      send_memrd = 1'b1;
      grant = ST_S;
      write = 1'b1;
      new_sharers = found.sharers | requester;
      new_bias = l2_home & ~found_flags.host_holds & ~host_requester;
    end else if (is_gets && found_flags.owner_is_requester) begin
      // The owner asks again: answer as for a miss and leave the entry
      kind = RS_ERROR;
      send_memrd = 1'b1;
      grant = ST_E;
    end else if (is_gets) begin
      kind = RS_SNOOP;
      snoop = 1'b1;
      targets = agent_bit(found.owner);
      owner_flag = 1'b1;
      forward = 1'b1;
      grant = ST_S;
      write = 1'b1;
      new_state = ST_S;
      new_sharers = agent_bit(found.owner) | requester;
      new_busy = 1'b1;
      new_bias = l2_home & ~found_flags.host_owner & ~host_requester;
    end else if (is_getm) begin
      grant = ST_M;
      write = 1'b1;
      new_state = ST_M;
      new_owner = l2_agent;
      new_sharers = '0;
      new_bias = l2_home & ~host_requester;
      if (found_flags.state_s ? found_flags.others_share : !found_flags.owner_is_requester) begin
        kind = RS_SNOOP;
        snoop = 1'b1;
        targets = found_flags.state_s ? (found.sharers & ~requester) : agent_bit(found.owner);
        owner_flag = ~found_flags.state_s;
        forward = ~found_flags.state_s;
        new_busy = 1'b1;
      end else begin
        send_cmpm = 1'b1;
      end
    end else begin
      // Puts, and anything stale, get PutAck
      send_putack = 1'b1;
      if ((is_puts && found_flags.state_s && found_flags.requester_shares) || ((is_pute || is_putm) && found_flags.owned && found_flags.owner_is_requester)) begin
        write = 1'b1;
        send_memwr = is_putm;
        new_state = (is_puts && found_flags.others_share) ? ST_S : ST_I;
        new_owner = '0;
        new_sharers = is_puts ? (found.sharers & ~requester) : '0;
        new_bias = l2_home & ~(is_puts & found_flags.host_others);
      end
    end
  end

  assign vb_insert = l2_valid & evict & ~retry;
  assign vb_remove = l2_valid & is_victim_release;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_pointer <= '0;
    end else if (vb_insert) begin
      victim_pointer <= victim_index + 1'b1;
    end
  end

  // ECC events, one for each way read from the SRAM
  logic            reading;
  logic [WAYS-1:0] counted_fixed;
  logic [WAYS-1:0] counted_bad;

  assign reading = l2_valid & ~is_victim_release;
  assign counted_fixed = l2_fixed & ~from_l3 & {WAYS{reading}};
  assign counted_bad = way_bad & {WAYS{reading}};
  assign corrected = 3'(counted_fixed[0]) + 3'(counted_fixed[1]) + 3'(counted_fixed[2]) + 3'(counted_fixed[3]);
  assign uncorrectable = 3'(counted_bad[0]) + 3'(counted_bad[1]) + 3'(counted_bad[2]) + 3'(counted_bad[3]);
  assign uncorrectable_home = l2_home;
  assign uncorrectable_set = l2_set;
  assign uncorrectable_way = way_index(bad_way);

  // L3: results, flits, and the SRAM write

  logic [TTAG_W-1:0]  l3_ttag;
  logic [AGENT_W-1:0] l3_agent;
  logic [TXN_W-1:0]   l3_txn;
  logic [1:0]         l3_line_low;
  logic [3:0]         l3_snoop_op;
  logic [3:0]         l3_cmp_opcode;
  logic [2:0]         l3_mreq_opcode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_valid <= 1'b0;
      vic_valid <= 1'b0;
      cmp_valid <= 1'b0;
      mreq_valid <= 1'b0;
      l3_write <= '0;
    end else begin
      rs_valid <= l2_valid;
      vic_valid <= vb_insert;
      cmp_valid <= l2_valid & (send_cmpm | send_putack);
      mreq_valid <= l2_valid & (send_memrd | send_memwr);
      l3_write <= write_way & {WAYS{l2_valid & write}};
    end
  end

  always_ff @(posedge clk) begin
    rs_kind <= kind;
    rs_targets <= targets;
    rs_owner_valid <= owner_flag;
    rs_owner <= found.owner;
    rs_forward <= forward;
    rs_grant <= grant;
    rs_sharers <= holders_of(found.state, found.owner, found.sharers);
    rs_uncorrectable <= met_bad;
    l3_snoop_op <= snoop ? (snoop_inv ? SNP_INV : SNP_DATA) : 4'd0;
    l3_cmp_opcode <= send_cmpm ? CMP_CMPM : CMP_PUTACK;
    l3_mreq_opcode <= send_memwr ? MEM_WR : MEM_RD;
    l3_ttag <= l2_ttag;
    l3_agent <= l2_agent;
    l3_txn <= l2_txn;
    l3_home <= l2_home;
    l3_set <= l2_set;
    l3_tag <= l2_tag;
    l3_line_low <= bank_id ^ l2_tag[1:0];
    l3_state <= new_state;
    l3_owner <= new_owner;
    l3_sharers <= new_sharers;
    l3_bias <= new_bias;
    l3_busy <= new_busy;
    vic_slot <= vb_slot;
    vic_tag <= victim.tag;
    vic_state <= victim.state;
    vic_owner <= victim.owner;
    vic_sharers <= holders_of(victim.state, victim.owner, victim.sharers);
  end

  assign l3_entry = {l3_busy, l3_bias, l3_sharers, l3_owner, l3_state, l3_tag};

  // Result outputs
  assign rs_ttag = l3_ttag;
  assign rs_snoop_op = l3_snoop_op;
  assign rs_bias = l3_bias;
  assign rs_state = l3_state;
  assign vic_home = l3_home;
  assign vic_set = l3_set;

  always_comb begin
    cmp_flit = '0;
    cmp_flit[CMP_OPCODE_LSB +: 4] = l3_cmp_opcode;
    cmp_flit[CMP_DEST_LSB +: AGENT_W] = l3_agent;
    cmp_flit[CMP_TXN_LSB +: TXN_W] = l3_txn;
  end

  always_comb begin
    mreq_flit = '0;
    mreq_flit[MREQ_OPCODE_LSB +: 3] = l3_mreq_opcode;
    mreq_flit[MREQ_HOME_BIT] = l3_home;
    mreq_flit[MREQ_LINE_LSB +: LINE_W] = {l3_tag, l3_set, l3_line_low};
    mreq_flit[MREQ_AGENT_LSB +: AGENT_W] = l3_agent;
    mreq_flit[MREQ_TXN_LSB +: TXN_W] = l3_txn;
    mreq_flit[MREQ_GRANT_LSB +: 2] = rs_grant;
    mreq_flit[MREQ_BIAS_BIT] = l3_bias;
  end

  // SRAM write, encoded outside the same-set loop
  logic [63:0] l3_word;

  ecc_encode u_encode (
    .data ({{(ENTRY_W - ENTRY_USED_W){1'b0}}, l3_entry}),
    .word (l3_word)
  );

  assign write_word = l3_word ^ {62'd0, inject};
  assign write_set = l3_set;
  assign write_enable = {l3_write & {WAYS{l3_home}}, l3_write & {WAYS{~l3_home}}};
  assign inject_done = |l3_write;

  // L4: the write that the SRAM read of the lookup in L1 missed

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l4_write <= '0;
    end else begin
      l4_write <= l3_write;
    end
  end

  always_ff @(posedge clk) begin
    l4_home <= l3_home;
    l4_set <= l3_set;
    l4_entry <= l3_entry;
  end

endmodule
