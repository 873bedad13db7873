// Two-port model of the ASAP7 fakeregfile_64x64 macro with the pins of its LEF
module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire        wen_in,
  input  wire [5:0]  raddr_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output wire [63:0] rdata_out
);

  reg [63:0] memory [0:63];
  reg [63:0] read_data;
  reg [63:0] stuck_mask;
  reg [63:0] stuck_data;

  // Stuck-at fault: +stuck_macro=TEXT +stuck_bit=N +stuck_value=V holds data bit N
  // of every read at V in each instance whose hierarchical name contains TEXT
  reg [8*128-1:0] fault_text;
  reg [8*256-1:0] path;
  integer fault_bit;
  integer fault_value;
  integer text_length;
  integer path_length;
  integer shift;
  integer index;
  integer star;
  integer tail_length;
  integer head_length;
  integer head_shift;
  reg same;
  reg head_same;
  reg found;

  initial begin
    stuck_mask = 64'd0;
    stuck_data = 64'd0;
    fault_text = 0;
    fault_bit = 0;
    fault_value = 0;
    if ($value$plusargs("stuck_macro=%s", fault_text)) begin
      if (!$value$plusargs("stuck_bit=%d", fault_bit)) begin
        fault_bit = 0;
      end
      if (!$value$plusargs("stuck_value=%d", fault_value)) begin
        fault_value = 0;
      end
      $sformat(path, "%m");
      text_length = 0;
      while (text_length < 128 && fault_text[8*text_length +: 8] != 8'd0) begin
        text_length = text_length + 1;
      end
      // A netlist names a flattened instance with '/' and may escape it, so '/' reads as
      // '.' and a backslash is dropped.
      path_length = 0;
      while (path_length < 256 && path[8*path_length +: 8] != 8'd0) begin
        path_length = path_length + 1;
      end
      for (index = path_length - 1; index >= 0; index = index - 1) begin
        if (path[8*index +: 8] == "/") begin
          path[8*index +: 8] = ".";
        end else if (path[8*index +: 8] == "\\") begin
          for (shift = index; shift < path_length - 1; shift = shift + 1) begin
            path[8*shift +: 8] = path[8*(shift+1) +: 8];
          end
          path[8*(path_length-1) +: 8] = 8'd0;
          path_length = path_length - 1;
        end
      end
      // TEXT may hold one '*' for any run of characters, since a netlist can add to the
      // names between two instances. The strings are stored last character first, so the
      // part after the '*' is matched first and the part before it further up the path.
      star = -1;
      for (index = 0; index < text_length; index = index + 1) begin
        if (fault_text[8*index +: 8] == "*") begin
          star = index;
        end
      end
      tail_length = (star < 0) ? text_length : star;
      head_length = (star < 0) ? 0 : text_length - star - 1;
      found = 1'b0;
      for (shift = 0; shift + tail_length <= path_length; shift = shift + 1) begin
        same = 1'b1;
        for (index = 0; index < tail_length; index = index + 1) begin
          if (path[8*(shift+index) +: 8] != fault_text[8*index +: 8]) begin
            same = 1'b0;
          end
        end
        if (same && text_length > 0) begin
          for (head_shift = shift + tail_length; head_shift + head_length <= path_length; head_shift = head_shift + 1) begin
            head_same = 1'b1;
            for (index = 0; index < head_length; index = index + 1) begin
              if (path[8*(head_shift+index) +: 8] != fault_text[8*(star+1+index) +: 8]) begin
                head_same = 1'b0;
              end
            end
            if (head_same) begin
              found = 1'b1;
            end
          end
        end
      end
      if (found && fault_bit >= 0 && fault_bit < 64) begin
        stuck_mask[fault_bit] = 1'b1;
        stuck_data[fault_bit] = (fault_value != 0);
        $display("%m: data bit %0d stuck at %0d", fault_bit, fault_value != 0);
      end
    end
  end

  // Read port, registered; a read of the word being written returns the old data
  always @(posedge rclk) begin
    if (ren_in) begin
      read_data <= memory[raddr_in];
    end
  end

  assign rdata_out = (read_data & ~stuck_mask) | stuck_data;

  // Write port
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
