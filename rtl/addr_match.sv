// Line compare of the two new requests against the last live entry of every line
module addr_match
  import dir_pkg::*;
#(
  parameter int ENTRIES = TRACKER_ENTRIES
) (
  input  logic [1:0]                     new_valid,
  input  logic [1:0][LINE_W-1:0]         new_line,
  input  logic [ENTRIES-1:0][LINE_W-1:0] entry_line,
  input  logic [ENTRIES-1:0]             entry_tail,
  output logic [1:0][ENTRIES-1:0]        match,
  output logic                           same_line
);

  // At most one live entry of a line has no next request, so each match
  // vector is one-hot or empty.
  always_comb begin
    for (int lane_index = 0; lane_index < 2; lane_index++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        match[lane_index][i] = new_valid[lane_index] & entry_tail[i] & (entry_line[i] == new_line[lane_index]);
      end
    end
  end

  assign same_line = new_valid[0] & new_valid[1] & (new_line[0] == new_line[1]);

endmodule
