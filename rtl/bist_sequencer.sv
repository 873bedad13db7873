// March C- sequencer for all 34 macros. A start makes BIST busy at once, and
// the march begins once the tracker has been idle and the bank and tracker
// egress queues empty for DRAIN_CYCLES cycles in a row. The march issues one
// registered command a cycle to every collar over 128 addresses, and BIST
// stays busy until the banks have initialized the directory again.
module bist_sequencer
  import dir_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic             drained,
  input  logic [BANKS-1:0] bank_init_done,

  output logic             bist_mode,
  output logic             bist_valid,
  output logic             bist_write,
  output logic [6:0]       bist_addr,
  output logic             bist_data,

  output logic             busy,
  output logic             done,
  output logic [15:0]      cycles
);

  // The tracker shows a request from dispatch as busy within a few cycles, and
  // a bank may still hold a release in its pipeline after the tracker goes
  // idle. Waiting 16 quiet cycles covers both before the collars take the SRAMs.
  localparam logic [4:0] DRAIN_CYCLES = 5'd16;

  // bist_mode is registered once more in every partition. Two cycles on either
  // side of the march let every collar select its inputs before the first
  // command and compare the last read before bist_active falls.
  localparam logic [4:0] GUARD_CYCLES = 5'd2;

  // init_done is ignored for 8 cycles after bist_mode falls, because a bank may
  // drop it only a few cycles after its bist_active falls.
  localparam logic [4:0] SETTLE_CYCLES = 5'd8;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    ENTER,
    MARCH,
    LEAVE,
    INIT
  } state_t;

  state_t      state;
  logic [4:0]  wait_count;
  logic [2:0]  element;
  logic [6:0]  address;
  logic        second_op;
  logic        two_ops;
  logic        descending;
  logic        background;
  logic        op_write;
  logic        op_data;
  logic        last_address;

  // Elements 0 to 5: (w0), up (r0,w1), up (r1,w0), down (r0,w1), down (r1,w0), (r0)
  assign two_ops = (element != 3'd0) & (element != LAST_ELEMENT);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign background = (element == 3'd2) | (element == 3'd4);
  assign op_write = (element == 3'd0) | second_op;
  assign op_data = background ^ second_op;
  assign last_address = descending ? (address == 7'd0) : (address == 7'd127);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
      bist_mode <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      unique case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
            wait_count <= '0;
            busy <= 1'b1;
            done <= 1'b0;
          end
        end

        DRAIN: begin
          wait_count <= drained ? wait_count + 1'b1 : '0;
          if (drained & (wait_count == DRAIN_CYCLES - 1'b1)) begin
            state <= ENTER;
            wait_count <= '0;
            bist_mode <= 1'b1;
          end
        end

        ENTER: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == GUARD_CYCLES - 1'b1) begin
            state <= MARCH;
            element <= '0;
            address <= '0;
            second_op <= 1'b0;
          end
        end

        MARCH: begin
          second_op <= two_ops & !second_op;
          if (!two_ops | second_op) begin
            if (!last_address) begin
              address <= descending ? address - 1'b1 : address + 1'b1;
            end else if (element == LAST_ELEMENT) begin
              state <= LEAVE;
              wait_count <= '0;
            end else begin
              element <= element + 1'b1;
              address <= ((element == 3'd2) | (element == 3'd3)) ? 7'd127 : 7'd0;
            end
          end
        end

        LEAVE: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == GUARD_CYCLES - 1'b1) begin
            state <= INIT;
            wait_count <= '0;
            bist_mode <= 1'b0;
          end
        end

        INIT: begin
          if (wait_count != SETTLE_CYCLES) begin
            wait_count <= wait_count + 1'b1;
          end else if (&bank_init_done) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // Command register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_valid <= 1'b0;
    end else begin
      bist_valid <= state == MARCH;
    end
  end

  always_ff @(posedge clk) begin
    if (state == MARCH) begin
      bist_write <= op_write;
      bist_addr <= address;
      bist_data <= op_data;
    end
  end

  // Run length, from the start to the end of initialization
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles <= '0;
    end else if (start & !busy) begin
      cycles <= '0;
    end else if (busy & (cycles != 16'hFFFF)) begin
      cycles <= cycles + 1'b1;
    end
  end

endmodule
