// Transaction table. Each entry holds one request from allocation to
// retirement: its line for the address match, the entry of the next request
// to that line (its follower), and the snoop bookkeeping of its transaction.
// The other units pick entries by state and report what they did. This
// module applies those events, wakes the follower when an entry retires, and
// keeps the two free entries that the next new requests take. During a snoop
// the vector holds the agents whose answer is awaited, except after an
// uncorrectable GetS, where it collects the agents that keep S.
module txn_table
  import dir_pkg::*;
  import tracker_pkg::*;
#(
  parameter int ENTRIES = TRACKER_ENTRIES
) (
  input  logic                                     clk,
  input  logic                                     rst_n,

  // New requests
  input  logic [1:0]                               alloc_valid,
  input  logic [1:0][LINE_W-1:0]                   alloc_line,
  input  logic [1:0]                               alloc_parked,
  input  logic [1:0]                               alloc_issued,
  input  logic                                     alloc_chained,
  input  logic [1:0][ENTRIES-1:0]                  link,
  output logic [1:0][INDEX_W-1:0]                  free_index,

  // Lookups and releases that the issue stage loaded in the last cycle
  input  logic [1:0]                               pick_valid,
  input  logic [1:0][INDEX_W-1:0]                  pick_index,
  input  logic [BANKS-1:0][RELEASE_COUNT_W-1:0]    release_count,
  input  logic [BANKS-1:0]                         release_loading,

  // Bank results
  input  logic [BANKS-1:0]                         result_valid,
  input  logic [BANKS-1:0][2:0]                    result_kind,
  input  logic [BANKS-1:0][TTAG_W-1:0]             result_ttag,
  input  logic [BANKS-1:0][AGENTS-1:0]             result_targets,
  input  logic [BANKS-1:0]                         result_invalidate,
  input  logic [BANKS-1:0]                         result_owner_valid,
  input  logic [BANKS-1:0][AGENT_W-1:0]            result_owner,
  input  logic [BANKS-1:0]                         result_forward,
  input  logic [BANKS-1:0]                         result_uncorrectable,
  input  logic [BANKS-1:0]                         result_completion_only,

  // Snoop, response and finish events
  input  logic                                     snoop_take,
  input  logic [INDEX_W-1:0]                       snoop_take_index,
  input  logic                                     ack_valid,
  input  logic [INDEX_W-1:0]                       ack_index,
  input  logic                                     ack_kept,
  input  logic                                     ack_forward,
  input  logic [AGENT_W-1:0]                       ack_agent,
  input  logic                                     finish_take,
  input  logic [INDEX_W-1:0]                       finish_take_index,
  input  logic                                     finish_sent,
  input  logic [INDEX_W-1:0]                       finish_sent_index,
  input  logic                                     finish_sent_memwr,
  input  logic                                     memwr_done,
  input  logic [INDEX_W-1:0]                       memwr_done_index,

  // Entry contents and states
  output logic [ENTRIES-1:0]                       live,
  output logic [ENTRIES-1:0][LINE_W-1:0]           line,
  output logic [ENTRIES-1:0]                       tail,
  output logic [ENTRIES-1:0]                       retiring,
  output logic [2:0]                               retire_count,
  output logic [5:0]                               live_count,
  output logic [ENTRIES-1:0]                       lane,
  output logic [ENTRIES-1:0][1:0]                  bank,
  output logic [ENTRIES-1:0]                       want_lookup,
  output logic [ENTRIES-1:0]                       want_release,
  output logic [ENTRIES-1:0]                       want_snoop,
  output logic [ENTRIES-1:0]                       want_finish,
  output logic [ENTRIES-1:0]                       collecting,
  output logic [ENTRIES-1:0][AGENTS-1:0]           vector,
  output logic [ENTRIES-1:0][AGENT_W-1:0]          owner,
  output logic [ENTRIES-1:0]                       owner_valid,
  output logic [ENTRIES-1:0]                       forward,
  output logic [ENTRIES-1:0]                       uncorrectable,
  output logic [ENTRIES-1:0]                       invalidate,
  output logic [ENTRIES-1:0]                       completion_only,
  output logic [ENTRIES-1:0]                       forwarded,
  output logic [ENTRIES-1:0]                       owner_kept
);

  typedef enum logic [3:0] {
    FREE,
    PARKED,
    READY,
    LOOKUP,
    RETRY_WAIT,
    SNOOP,
    COLLECT,
    FINISH,
    FINISHING,
    MEMWR_WAIT,
    RELEASE,
    RELEASING
  } entry_state_t;

  entry_state_t [ENTRIES-1:0]                  state;
  entry_state_t [ENTRIES-1:0]                  state_next;
  logic [ENTRIES-1:0]                          has_follower;
  logic [ENTRIES-1:0]                          has_follower_next;
  logic [ENTRIES-1:0][INDEX_W-1:0]             follower;
  logic [ENTRIES-1:0][INDEX_W-1:0]             follower_next;
  logic [ENTRIES-1:0][RELEASE_COUNT_W-1:0]     snapshot;
  logic [ENTRIES-1:0][RELEASE_COUNT_W-1:0]     snapshot_next;
  logic [ENTRIES-1:0][ACK_W-1:0]               acks;
  logic [ENTRIES-1:0][ACK_W-1:0]               acks_next;
  logic [ENTRIES-1:0][AGENTS-1:0]              vector_next;
  logic [ENTRIES-1:0][AGENT_W-1:0]             owner_next;
  logic [ENTRIES-1:0]                          forwarded_next;
  logic [ENTRIES-1:0]                          owner_kept_next;
  logic [ENTRIES-1:0]                          keep_mode;
  logic [ENTRIES-1:0]                          load_line;
  logic [ENTRIES-1:0]                          load_snoop;

  // Decoded events
  logic [1:0][ENTRIES-1:0]                     alloc_here;
  logic [1:0][ENTRIES-1:0]                     pick_here;
  logic [BANKS-1:0][ENTRIES-1:0]               result_here;
  logic [ENTRIES-1:0]                          snoop_take_here;
  logic [ENTRIES-1:0]                          ack_here;
  logic [ENTRIES-1:0]                          finish_take_here;
  logic [ENTRIES-1:0]                          finish_sent_here;
  logic [ENTRIES-1:0]                          memwr_here;
  logic [AGENTS-1:0]                           ack_agent_onehot;
  logic [BANKS-1:0][ACK_W-1:0]                 result_acks;
  logic [BANKS-1:0][RELEASE_COUNT_W-1:0]       release_count_next;
  logic [1:0][1:0]                             alloc_bank;

  // Retirement and wake-up
  logic [BANKS-1:0][ENTRIES-1:0]               retire_by_bank;
  logic [BANKS-1:0][INDEX_W:0]                 woken_index;
  logic [ENTRIES-1:0]                          woken;
  logic [ENTRIES-1:0]                          moved;

  // Free list
  logic [ENTRIES-1:0]                          live_next;
  logic [ENTRIES-1:0]                          free_next;
  logic [ENTRIES-1:0]                          free_reversed;
  logic [ENTRIES-1:0]                          lowest_free;
  logic [ENTRIES-1:0]                          highest_reversed;
  logic [ENTRIES-1:0]                          highest_free;
  logic [1:0][INDEX_W-1:0]                     free_index_next;

  function automatic logic [ENTRIES-1:0] decode(input logic [INDEX_W-1:0] index);
    logic [ENTRIES-1:0] onehot;
    for (int i = 0; i < ENTRIES; i++) begin
      onehot[i] = index == INDEX_W'(i);
    end
    return onehot;
  endfunction

  // Adder tree over the agents
  function automatic logic [ACK_W-1:0] popcount(input logic [AGENTS-1:0] value);
    logic [AGENTS-1:0][ACK_W-1:0] partial;
    for (int a = 0; a < AGENTS; a++) begin
      partial[a] = ACK_W'(value[a]);
    end
    for (int width = AGENTS; width > 1; width = width / 2) begin
      for (int a = 0; a < width / 2; a++) begin
        partial[a] = partial[2*a] + partial[2*a+1];
      end
    end
    return partial[0];
  endfunction

  // Event decode
  always_comb begin
    for (int lane_index = 0; lane_index < 2; lane_index++) begin
      alloc_here[lane_index] = decode(free_index[lane_index]) & {ENTRIES{alloc_valid[lane_index]}};
      pick_here[lane_index] = decode(pick_index[lane_index]) & {ENTRIES{pick_valid[lane_index]}};
      alloc_bank[lane_index] = bank_of(alloc_line[lane_index]);
    end
    // An entry takes results only from the bank of its line
    for (int b = 0; b < BANKS; b++) begin
      result_here[b] = decode(result_ttag[b][INDEX_W-1:0]) & {ENTRIES{result_valid[b] & ~result_ttag[b][INDEX_W]}};
      for (int i = 0; i < ENTRIES; i++) begin
        result_here[b][i] = result_here[b][i] & (bank[i] == 2'(b));
      end
      result_acks[b] = popcount(result_targets[b]);
      release_count_next[b] = release_count[b] + RELEASE_COUNT_W'(release_loading[b]);
    end
    snoop_take_here = decode(snoop_take_index) & {ENTRIES{snoop_take}};
    ack_here = decode(ack_index) & {ENTRIES{ack_valid}};
    finish_take_here = decode(finish_take_index) & {ENTRIES{finish_take}};
    finish_sent_here = decode(finish_sent_index) & {ENTRIES{finish_sent}};
    memwr_here = decode(memwr_done_index) & {ENTRIES{memwr_done}};
    for (int a = 0; a < AGENTS; a++) begin
      ack_agent_onehot[a] = ack_agent == AGENT_W'(a);
    end
  end

  // State decode
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      live[i] = state[i] != FREE;
      tail[i] = live[i] & ~has_follower[i];
      bank[i] = bank_of(line[i]);
      want_lookup[i] = state[i] == READY;
      want_release[i] = state[i] == RELEASE;
      want_snoop[i] = state[i] == SNOOP;
      want_finish[i] = state[i] == FINISH;
      collecting[i] = (state[i] == COLLECT) & (acks[i] != '0);
      keep_mode[i] = uncorrectable[i] & ~invalidate[i];
      moved[i] = (snapshot[i] != release_count[bank[i]]) | release_loading[bank[i]];
    end
  end

  // Retirement: a request that ended in its lookup, or a release that came back
  always_comb begin
    retire_count = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        retire_by_bank[b][i] = result_here[b][i]
                             & (((state[i] == LOOKUP) & ((result_kind[b] == RS_DONE) | (result_kind[b] == RS_ERROR)))
                              | ((state[i] == RELEASING) & ((result_kind[b] == RS_RELEASED) | (result_kind[b] == RS_ERROR))));
      end
      retire_count = retire_count + 3'(|retire_by_bank[b]);
    end
    retiring = '0;
    for (int b = 0; b < BANKS; b++) begin
      retiring = retiring | retire_by_bank[b];
    end
  end

  // Follower of the entry that each bank's result retires
  always_comb begin
    woken = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int w = 0; w <= INDEX_W; w++) begin
        logic [ENTRIES-1:0] column;
        for (int i = 0; i < ENTRIES; i++) begin
          logic [INDEX_W:0] follower_link;
          follower_link = {has_follower[i], follower[i]};
          column[i] = follower_link[w] & retire_by_bank[b][i];
        end
        woken_index[b][w] = |column;
      end
      woken = woken | (decode(woken_index[b][INDEX_W-1:0]) & {ENTRIES{woken_index[b][INDEX_W]}});
    end
  end

  // Entry state machine
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic       result_hit;
      logic [2:0] kind;
      logic [1:0] own_bank;

      own_bank = bank[i];
      result_hit = result_here[own_bank][i];
      kind = result_kind[own_bank];

      state_next[i] = state[i];
      has_follower_next[i] = has_follower[i];
      follower_next[i] = follower[i];
      snapshot_next[i] = snapshot[i];
      acks_next[i] = acks[i];
      vector_next[i] = vector[i];
      owner_next[i] = owner[i];
      forwarded_next[i] = forwarded[i];
      owner_kept_next[i] = owner_kept[i];
      load_line[i] = 1'b0;
      load_snoop[i] = 1'b0;

      unique case (state[i])
        PARKED: begin
          if (woken[i]) begin
            state_next[i] = READY;
          end
        end
        READY: begin
          // The take comes a cycle after the lookup was loaded, so the count
          // at the lookup is the registered one
          if (pick_here[0][i] | pick_here[1][i]) begin
            state_next[i] = LOOKUP;
            snapshot_next[i] = release_count[own_bank];
          end
        end
        LOOKUP: begin
          if (result_hit) begin
            unique case (kind)
              RS_DONE, RS_ERROR: state_next[i] = FREE;
              RS_SNOOP: begin
                state_next[i] = SNOOP;
                load_snoop[i] = 1'b1;
                vector_next[i] = result_targets[own_bank];
                acks_next[i] = result_acks[own_bank];
                owner_next[i] = result_owner[own_bank];
                forwarded_next[i] = 1'b0;
                owner_kept_next[i] = 1'b0;
              end
              RS_RETRY: state_next[i] = moved[i] ? READY : RETRY_WAIT;
              default: ;
            endcase
          end
        end
        RETRY_WAIT: begin
          if (release_loading[own_bank]) begin
            state_next[i] = READY;
          end
        end
        SNOOP: begin
          if (snoop_take_here[i]) begin
            state_next[i] = COLLECT;
            if (keep_mode[i]) begin
              vector_next[i] = '0;
            end
          end
        end
        COLLECT: begin
          if (acks[i] == '0) begin
            state_next[i] = (invalidate[i] & forwarded[i]) ? RELEASE : FINISH;
          end else if (ack_here[i]) begin
            acks_next[i] = acks[i] - 1'b1;
            if (keep_mode[i]) begin
              if (ack_kept) begin
                vector_next[i] = vector[i] | ack_agent_onehot;
              end
            end else begin
              vector_next[i] = vector[i] & ~ack_agent_onehot;
              owner_kept_next[i] = owner_kept[i] | ack_kept;
            end
            if (ack_forward) begin
              forwarded_next[i] = 1'b1;
              owner_next[i] = ack_agent;
            end
          end
        end
        FINISH: begin
          if (finish_take_here[i]) begin
            state_next[i] = FINISHING;
          end
        end
        FINISHING: begin
          if (finish_sent_here[i]) begin
            state_next[i] = finish_sent_memwr ? MEMWR_WAIT : RELEASE;
          end
        end
        MEMWR_WAIT: begin
          if (memwr_here[i]) begin
            state_next[i] = RELEASE;
          end
        end
        RELEASE: begin
          if (pick_here[0][i] | pick_here[1][i]) begin
            state_next[i] = RELEASING;
          end
        end
        RELEASING: begin
          if (result_hit & ((kind == RS_RELEASED) | (kind == RS_ERROR))) begin
            state_next[i] = FREE;
          end
        end
        default: ;
      endcase

      // A new request takes a free entry
      for (int lane_index = 0; lane_index < 2; lane_index++) begin
        if (alloc_here[lane_index][i]) begin
          load_line[i] = 1'b1;
          if (alloc_issued[lane_index]) begin
            state_next[i] = LOOKUP;
          end else if (alloc_parked[lane_index]) begin
            state_next[i] = PARKED;
          end else begin
            state_next[i] = READY;
          end
          has_follower_next[i] = (lane_index == 0) & alloc_chained;
          follower_next[i] = free_index[1];
          snapshot_next[i] = release_count_next[alloc_bank[lane_index]];
        end
      end

      // The old tail of a line gets the new request as its follower
      for (int lane_index = 0; lane_index < 2; lane_index++) begin
        if (link[lane_index][i]) begin
          has_follower_next[i] = 1'b1;
          follower_next[i] = free_index[lane_index];
        end
      end
    end
  end

  // Free list: lane 0 takes the lowest free entry and lane 1 the highest
  always_comb begin
    live_next = (live & ~retiring) | alloc_here[0] | alloc_here[1];
    free_next = ~live_next;
    for (int i = 0; i < ENTRIES; i++) begin
      free_reversed[i] = free_next[ENTRIES-1-i];
      highest_free[i] = highest_reversed[ENTRIES-1-i];
    end
  end

  first_one #(
    .WIDTH (ENTRIES)
  ) u_lowest_free (
    .value (free_next),
    .first (lowest_free)
  );

  first_one #(
    .WIDTH (ENTRIES)
  ) u_highest_free (
    .value (free_reversed),
    .first (highest_reversed)
  );

  onehot_index #(
    .WIDTH   (ENTRIES),
    .INDEX_W (INDEX_W)
  ) u_lowest_index (
    .onehot (lowest_free),
    .index  (free_index_next[0])
  );

  onehot_index #(
    .WIDTH   (ENTRIES),
    .INDEX_W (INDEX_W)
  ) u_highest_index (
    .onehot (highest_free),
    .index  (free_index_next[1])
  );

  // Registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= {ENTRIES{FREE}};
      free_index[0] <= '0;
      free_index[1] <= INDEX_W'(ENTRIES - 1);
      live_count <= '0;
    end else begin
      state <= state_next;
      free_index <= free_index_next;
      live_count <= live_count + 6'(alloc_valid[0]) + 6'(alloc_valid[1]) - 6'(retire_count);
    end
  end

  always_ff @(posedge clk) begin
    has_follower <= has_follower_next;
    follower <= follower_next;
    snapshot <= snapshot_next;
    acks <= acks_next;
    vector <= vector_next;
    owner <= owner_next;
    forwarded <= forwarded_next;
    owner_kept <= owner_kept_next;
    for (int i = 0; i < ENTRIES; i++) begin
      if (load_line[i]) begin
        line[i] <= alloc_line[alloc_here[1][i]];
        lane[i] <= alloc_here[1][i];
      end
      if (load_snoop[i]) begin
        owner_valid[i] <= result_owner_valid[bank[i]];
        forward[i] <= result_forward[bank[i]] | result_uncorrectable[bank[i]];
        uncorrectable[i] <= result_uncorrectable[bank[i]];
        invalidate[i] <= result_invalidate[bank[i]];
        completion_only[i] <= result_completion_only[bank[i]];
      end
    end
  end

endmodule
