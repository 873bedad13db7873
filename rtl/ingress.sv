// Input channel buffer. The capture register takes each flit from the pins
// and the DEPTH-1 entries behind it hold the rest, so a sender with DEPTH
// credits always finds room. The head comes straight from the capture register
// while the buffer is empty, and every pop returns one credit. The unit is
// reset by rst_n itself so that it can take a flit in the first cycle after
// reset.
module ingress #(
  parameter int WIDTH = 80,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_flit,
  output logic             in_credit,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_flit,
  input  logic             head_pop
);

  localparam int ENTRIES = DEPTH - 1;
  localparam int POINTER_W = $clog2(ENTRIES);
  localparam int COUNT_W = $clog2(ENTRIES + 1);
  localparam logic [POINTER_W-1:0] LAST_ENTRY = POINTER_W'(ENTRIES - 1);
  localparam logic [COUNT_W-1:0] FULL_COUNT = COUNT_W'(ENTRIES);

  logic                 capture_valid;
  logic [WIDTH-1:0]     capture_flit;
  logic [WIDTH-1:0]     buffer [ENTRIES];
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [COUNT_W-1:0]   count;
  logic                 buffer_empty;
  logic                 pop_buffer;
  logic                 pop_capture;
  logic                 push_buffer;

  // Head selection
  assign buffer_empty = count == '0;
  assign head_valid = capture_valid | !buffer_empty;
  assign head_flit = buffer_empty ? capture_flit : buffer[read_pointer];

  assign pop_buffer = head_pop & !buffer_empty;
  assign pop_capture = head_pop & buffer_empty;
  assign push_buffer = capture_valid & !pop_capture & (count != FULL_COUNT | pop_buffer);

  // Capture register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= in_valid | (capture_valid & !pop_capture & !push_buffer);
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      capture_flit <= in_flit;
    end
  end

  // Buffer
  always_ff @(posedge clk) begin
    if (push_buffer) begin
      buffer[write_pointer] <= capture_flit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (pop_buffer) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      if (push_buffer) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      count <= count + COUNT_W'(push_buffer) - COUNT_W'(pop_buffer);
    end
  end

  // Credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= head_pop;
    end
  end

endmodule
