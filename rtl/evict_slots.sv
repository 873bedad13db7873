// Evict slots, one for each victim entry of each bank. A slot back-invalidates
// every holder of its victim line, sends MemWr when the owner answers with
// dirty data, and ends with a victim release through its bank once every
// response is in and the MemWr has left the pins. It asks for that release in
// the cycle of its last clean answer or of the MemWr report.
module evict_slots
  import dir_pkg::*;
  import tracker_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Victims from the banks
  input  logic [BANKS-1:0]                     vic_valid,
  input  logic [BANKS-1:0][1:0]                vic_slot,
  input  logic [BANKS-1:0]                     vic_home,
  input  logic [BANKS-1:0][SET_W-1:0]          vic_set,
  input  logic [BANKS-1:0][TAG_W-1:0]          vic_tag,
  input  logic [BANKS-1:0]                     vic_exclusive,
  input  logic [BANKS-1:0][AGENT_W-1:0]        vic_owner,
  // The victim's holders: the owner of an E or M line, else its sharers
  input  logic [BANKS-1:0][AGENTS-1:0]         vic_sharers,

  // Snoop, response, finish and release events
  input  logic [SLOTS-1:0]                     snoop_take,
  input  logic                                 rsp_known,
  input  logic [SLOTS-1:0]                     rsp_slot,
  input  logic [AGENTS-1:0]                    rsp_from,
  input  logic                                 rsp_data,
  input  logic [SLOTS-1:0]                     finish_take,
  input  logic                                 finish_sent,
  input  logic [SLOT_W-1:0]                    finish_sent_index,
  input  logic                                 memwr_done,
  input  logic [SLOT_W-1:0]                    memwr_done_index,
  input  logic [SLOTS-1:0]                     release_take,
  input  logic [BANKS-1:0]                     result_valid,
  input  logic [BANKS-1:0][2:0]                result_kind,
  input  logic [BANKS-1:0][TTAG_W-1:0]         result_ttag,

  // Slot contents and states
  output logic [SLOTS-1:0]                     busy,
  output logic [SLOTS-1:0]                     want_snoop,
  output logic [SLOTS-1:0]                     want_finish,
  output logic [SLOTS-1:0]                     want_release,
  output logic [BANKS-1:0]                     bank_asking,
  output logic [SLOTS-1:0]                     collecting,
  output logic [SLOTS-1:0][AGENTS-1:0]         vector,
  output logic [SLOTS-1:0][AGENT_W-1:0]        owner,
  output logic [SLOTS-1:0]                     exclusive,
  output logic [SLOTS-1:0][LINE_W-1:0]         line,
  output logic [SLOTS-1:0]                     home
);

  typedef enum logic [2:0] {
    FREE,
    SNOOP,
    COLLECT,
    FINISH,
    FINISHING,
    MEMWR_WAIT,
    RELEASE,
    RELEASING
  } slot_state_t;

  slot_state_t [SLOTS-1:0]             state;
  slot_state_t [SLOTS-1:0]             state_next;
  logic [SLOTS-1:0][SET_W-1:0]         set;
  logic [SLOTS-1:0][TAG_W-1:0]         tag;
  logic [SLOTS-1:0][AGENTS-1:0]        vector_next;
  logic [SLOTS-1:0]                    load;
  logic [SLOTS-1:0]                    released;
  logic [SLOTS-1:0]                    finish_sent_here;
  logic [SLOTS-1:0]                    memwr_here;
  logic [SLOTS-1:0]                    ack;
  logic [SLOTS-1:0]                    last_answer;
  logic [SLOTS-1:0]                    dirty;
  logic [SLOTS-1:0]                    release_waiting;
  logic [SLOTS-1:0]                    release_now;

  // State decode. A slot takes an answer straight from the decoded response
  // registers, because the victim release that its last answer asks for is
  // loaded into the bank's lookup register in the same cycle. An exclusive
  // victim has one holder, its owner, so only its answer can carry data, and
  // it is always the last answer.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      busy[s] = state[s] != FREE;
      // A slot loaded with no holders waits for its release in SNOOP, so that the load does
      // not decode the bank's holder vector in the cycle it arrives.
      want_snoop[s] = (state[s] == SNOOP) & (vector[s] != '0);
      want_finish[s] = state[s] == FINISH;
      release_waiting[s] = (state[s] == RELEASE) | ((state[s] == SNOOP) & (vector[s] == '0));
      collecting[s] = (state[s] == COLLECT) & (vector[s] != '0);
      line[s] = line_of(2'(s / VICTIM_ENTRIES), set[s], tag[s]);
      released[s] = result_valid[s / VICTIM_ENTRIES]
                  & (result_kind[s / VICTIM_ENTRIES] == RS_RELEASED)
                  & (result_ttag[s / VICTIM_ENTRIES] == (TTAG_EVICT_BASE | TTAG_W'(s)));
      load[s] = vic_valid[s / VICTIM_ENTRIES] & (vic_slot[s / VICTIM_ENTRIES] == 2'(s % VICTIM_ENTRIES));
      finish_sent_here[s] = finish_sent & (finish_sent_index == SLOT_W'(s));
      memwr_here[s] = memwr_done & (memwr_done_index == SLOT_W'(s));
      ack[s] = rsp_known & rsp_slot[s] & (state[s] == COLLECT) & ((vector[s] & rsp_from) != '0);
      last_answer[s] = ack[s] & ((vector[s] & ~rsp_from) == '0);
      dirty[s] = rsp_data & exclusive[s];
      release_now[s] = (last_answer[s] & ~dirty[s]) | ((state[s] == MEMWR_WAIT) & memwr_here[s]);
      want_release[s] = release_waiting[s] | release_now[s];
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_asking[b] = |want_release[b*VICTIM_ENTRIES +: VICTIM_ENTRIES];
    end
  end

  // Slot state machine
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      state_next[s] = state[s];
      vector_next[s] = vector[s];

      unique case (state[s])
        SNOOP: begin
          if (vector[s] == '0) begin
            if (release_take[s]) begin
              state_next[s] = RELEASING;
            end
          end else if (snoop_take[s]) begin
            state_next[s] = COLLECT;
          end
        end
        COLLECT: begin
          // The vector holds the holders still to answer
          if (ack[s]) begin
            vector_next[s] = vector[s] & ~rsp_from;
            if (last_answer[s]) begin
              if (dirty[s]) begin
                state_next[s] = FINISH;
              end else begin
                state_next[s] = release_take[s] ? RELEASING : RELEASE;
              end
            end
          end
        end
        FINISH: begin
          if (finish_take[s]) begin
            state_next[s] = FINISHING;
          end
        end
        FINISHING: begin
          if (finish_sent_here[s]) begin
            state_next[s] = MEMWR_WAIT;
          end
        end
        MEMWR_WAIT: begin
          if (memwr_here[s]) begin
            state_next[s] = release_take[s] ? RELEASING : RELEASE;
          end
        end
        RELEASE: begin
          if (release_take[s]) begin
            state_next[s] = RELEASING;
          end
        end
        RELEASING: begin
          if (released[s]) begin
            state_next[s] = FREE;
          end
        end
        default: ;
      endcase

      // The bank reuses victim entry k only after its victim release is back
      if (load[s]) begin
        state_next[s] = SNOOP;
        vector_next[s] = vic_sharers[s / VICTIM_ENTRIES];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= {SLOTS{FREE}};
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    vector <= vector_next;
    for (int s = 0; s < SLOTS; s++) begin
      if (load[s]) begin
        home[s] <= vic_home[s / VICTIM_ENTRIES];
        set[s] <= vic_set[s / VICTIM_ENTRIES];
        tag[s] <= vic_tag[s / VICTIM_ENTRIES];
        owner[s] <= vic_owner[s / VICTIM_ENTRIES];
        exclusive[s] <= vic_exclusive[s / VICTIM_ENTRIES];
      end
    end
  end

endmodule
