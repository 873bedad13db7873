// Lines evicted from the bank, held until their evict slot sends a victim release
module victim_buffer
  import dir_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Compare with the lookup at L2
  input  logic               lookup_home,
  input  logic [SET_W-1:0]   lookup_set,
  input  logic [TAG_W-1:0]   lookup_tag,
  output logic               match,
  output logic               free,
  output logic [1:0]         free_slot,

  // Updates decided at L2
  input  logic               insert,
  input  logic [TAG_W-1:0]   insert_tag,
  input  logic               remove,
  input  logic [1:0]         remove_slot
);

  logic [VICTIM_ENTRIES-1:0] entry_valid;
  logic [VICTIM_ENTRIES-1:0] entry_home;
  logic [SET_W-1:0]          entry_set [VICTIM_ENTRIES];
  logic [TAG_W-1:0]          entry_tag [VICTIM_ENTRIES];
  logic [VICTIM_ENTRIES-1:0] entry_match;

  // Compare
  always_comb begin
    for (int k = 0; k < VICTIM_ENTRIES; k++) begin
      entry_match[k] = entry_valid[k] & (entry_home[k] == lookup_home) & (entry_set[k] == lookup_set) & (entry_tag[k] == lookup_tag);
    end
  end

  assign match = |entry_match;

  // Lowest free entry
  assign free = ~&entry_valid;

  always_comb begin
    free_slot = 2'd0;
    for (int k = VICTIM_ENTRIES - 1; k >= 0; k--) begin
      if (!entry_valid[k]) begin
        free_slot = 2'(k);
      end
    end
  end

  // Insert and remove
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      if (remove) begin
        entry_valid[remove_slot] <= 1'b0;
      end
      if (insert) begin
        entry_valid[free_slot] <= 1'b1;
      end
    end
  end

  // The free entry takes the candidate victim in every cycle, so only its valid bit
  // waits for the decision at L2. That keeps the decision off 39 enables per entry.
  always_ff @(posedge clk) begin
    if (free) begin
      entry_home[free_slot] <= lookup_home;
      entry_set[free_slot] <= lookup_set;
      entry_tag[free_slot] <= insert_tag;
    end
  end

endmodule
