// Snoop responses, one a cycle, checked against the snoop that they answer
// and counted against their entry or evict slot. A response that does not fit
// is counted as unexpected. One with no collecting entry or slot, or from an
// agent whose answer is not awaited, is dropped. An S response to SnpInv is
// taken as its I form, and a Fwd response that may not forward is taken as
// the same response without data.
module ack_collect
  import dir_pkg::*;
  import tracker_pkg::*;
#(
  parameter int ENTRIES = TRACKER_ENTRIES
) (
  input  logic                                 rsp_valid,
  input  logic [3:0]                           rsp_opcode,
  input  logic [AGENT_W-1:0]                   rsp_agent,
  input  logic [INDEX_W-1:0]                   rsp_index,
  input  logic [ENTRIES-1:0]                   rsp_entry,
  input  logic [SLOTS-1:0]                     rsp_slot,
  input  logic [AGENTS-1:0]                    rsp_from,

  input  logic [ENTRIES-1:0]                   entry_collecting,
  input  logic [ENTRIES-1:0][AGENTS-1:0]       entry_vector,
  input  logic [ENTRIES-1:0][AGENT_W-1:0]      entry_owner,
  input  logic [ENTRIES-1:0]                   entry_owner_valid,
  input  logic [ENTRIES-1:0]                   entry_uncorrectable,
  input  logic [ENTRIES-1:0]                   entry_invalidate,
  input  logic [ENTRIES-1:0]                   entry_forwarded,
  input  logic [SLOTS-1:0]                     slot_collecting,
  input  logic [SLOTS-1:0][AGENTS-1:0]         slot_vector,
  input  logic [SLOTS-1:0][AGENT_W-1:0]        slot_owner,
  input  logic [SLOTS-1:0]                     slot_exclusive,

  output logic                                 ack_entry,
  output logic [INDEX_W-1:0]                   ack_index,
  output logic                                 ack_kept,
  output logic                                 ack_forward,
  output logic [AGENT_W-1:0]                   ack_agent,
  output logic                                 unexpected
);

  logic                        known_opcode;
  logic                        keeps_line;
  logic                        forward_form;
  logic [ENTRIES-1:0]          entry_select;
  logic [ENTRIES-1:0]          entry_awaits;
  logic [SLOTS-1:0]            slot_select;
  logic [SLOTS-1:0]            slot_awaits;
  logic [ENTRIES-1:0][AGENT_W+4:0] entry_data;
  logic [SLOTS-1:0][AGENT_W:0]     slot_data;
  logic [AGENT_W+4:0]          entry_fields;
  logic [AGENT_W:0]            slot_fields;
  logic                        entry_hit;
  logic                        slot_hit;
  logic                        invalidate_snoop;
  logic                        uncorrectable_snoop;
  logic                        owner_snoop;
  logic                        entry_may_forward;
  logic                        slot_may_forward;
  logic                        entry_misfit;
  logic                        slot_misfit;

  assign known_opcode = (rsp_opcode == RSP_IHITI) | (rsp_opcode == RSP_IHITSE) | (rsp_opcode == RSP_SHITSE)
                      | (rsp_opcode == RSP_SFWDM) | (rsp_opcode == RSP_IFWDM);
  assign keeps_line = (rsp_opcode == RSP_SHITSE) | (rsp_opcode == RSP_SFWDM);
  assign forward_form = (rsp_opcode == RSP_SFWDM) | (rsp_opcode == RSP_IFWDM);

  // Target of the response. After an uncorrectable GetS the vector collects
  // the agents that keep S, so any agent's first answer is taken there.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_awaits[i] = (entry_uncorrectable[i] & ~entry_invalidate[i]) | (|(entry_vector[i] & rsp_from));
      entry_select[i] = rsp_entry[i] & entry_collecting[i];
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_awaits[s] = |(slot_vector[s] & rsp_from);
      slot_select[s] = rsp_slot[s] & slot_collecting[s];
    end
    for (int i = 0; i < ENTRIES; i++) begin
      entry_data[i] = {entry_owner[i], entry_owner_valid[i], entry_uncorrectable[i], entry_invalidate[i],
                       entry_forwarded[i], entry_awaits[i]};
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_data[s] = {slot_owner[s], slot_exclusive[s]};
    end
  end

  onehot_mux #(
    .COUNT (ENTRIES),
    .WIDTH (AGENT_W + 5)
  ) u_entry_fields (
    .select (entry_select),
    .data   (entry_data),
    .result (entry_fields)
  );

  onehot_mux #(
    .COUNT (SLOTS),
    .WIDTH (AGENT_W + 1)
  ) u_slot_fields (
    .select (slot_select),
    .data   (slot_data),
    .result (slot_fields)
  );

  assign entry_hit = (|entry_select) & entry_fields[0];
  assign slot_hit = |(slot_select & slot_awaits);
  assign invalidate_snoop = entry_fields[2];
  assign uncorrectable_snoop = entry_fields[3];
  assign owner_snoop = entry_fields[4] & (entry_fields[AGENT_W+4:5] == rsp_agent);

  // Only the owner snooped with the owner flag, or any agent after an
  // uncorrectable entry, may answer with data, and only once. An M owner
  // answers an eviction's SnpInv with RspIFwdM and keeps the data for MemWr.
  assign entry_may_forward = (owner_snoop | uncorrectable_snoop) & ~entry_fields[1];
  assign slot_may_forward = slot_fields[0] & (slot_fields[AGENT_W:1] == rsp_agent);

  assign entry_misfit = (keeps_line & invalidate_snoop) | (forward_form & ~entry_may_forward);
  assign slot_misfit = keeps_line | (forward_form & ~slot_may_forward);

  assign ack_entry = rsp_valid & known_opcode & entry_hit;
  assign ack_index = rsp_index;
  assign ack_agent = rsp_agent;
  assign ack_kept = keeps_line & ~invalidate_snoop & ~slot_hit;
  assign ack_forward = forward_form & entry_may_forward;
  assign unexpected = rsp_valid & (~known_opcode | ~(entry_hit | slot_hit)
                                 | (entry_hit & entry_misfit) | (slot_hit & slot_misfit));

endmodule
