// Configuration packets from the host channel. The decoder takes one packet at
// a time. Slice registers answer in the next cycle, while bank and tracker
// registers go out on the configuration bus and answer when the partition's
// cfg_rvalid returns two cycles later. The answer (CfgData, CfgAck or Err for
// an unmapped address) waits in the reply register until dispatch queues it.
module cfg_decoder
  import dir_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Packet at the host buffer head
  input  logic                      offer,
  input  logic [CFG_DATA_LSB+31:0]  flit,
  output logic                      accept,

  // Reply to the requester
  output logic                      reply_valid,
  output logic [CMP_FLIT_W-1:0]     reply_flit,
  input  logic                      reply_taken,

  // Slice registers
  output logic [31:0]               dev_base,
  output logic [31:0]               dev_limit,
  output logic                      bist_start,
  input  logic                      bist_busy,
  input  logic                      bist_done,
  input  logic [15:0]               bist_cycles,
  input  logic [MACROS-1:0]         bist_fail,

  // Configuration bus, banks 0 to 3 then the tracker
  output logic [BANKS:0]            cfg_valid,
  output logic                      cfg_write,
  output logic [7:0]                cfg_addr,
  output logic [31:0]               cfg_wdata,
  input  logic [BANKS:0]            cfg_rvalid,
  input  logic [(BANKS+1)*32-1:0]   cfg_rdata
);

  // Slice register map
  localparam logic [15:0] ADDR_DEV_BASE = 16'h0004;
  localparam logic [15:0] ADDR_DEV_LIMIT = 16'h0008;
  localparam logic [15:0] ADDR_BIST_CTRL = 16'h0010;
  localparam logic [15:0] ADDR_BIST_STATUS = 16'h0014;
  localparam logic [15:0] ADDR_BIST_FAIL0 = 16'h0018;
  localparam logic [15:0] ADDR_BIST_FAIL1 = 16'h001C;
  localparam logic [15:0] ADDR_BIST_CYCLES = 16'h0020;

  logic [15:0]  address;
  logic [31:0]  write_data;
  logic         write;
  logic         bank_hit;
  logic         tracker_hit;
  logic         slice_hit;
  logic [31:0]  slice_data;
  logic [BANKS:0] target;
  logic         pending;
  logic         partition_reply;
  logic [31:0]  partition_data;
  logic [MACROS-1:0] done_fail;

  assign address = flit[CFG_ADDR_LSB +: 16];
  assign write_data = flit[CFG_DATA_LSB +: 32];
  assign write = flit[REQ_OPCODE_LSB +: 5] == OP_CFGWR;

  assign accept = offer & !pending & !reply_valid;

  // Address decode
  assign bank_hit = address[15:10] == 6'b000100;
  assign tracker_hit = address[15:8] == 8'h14;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      target[b] = bank_hit & (address[9:8] == 2'(b));
    end
    target[BANKS] = tracker_hit;
  end

  // The collars clear their fail bits only when the march starts, so the
  // results of the last run are hidden from the start until done.
  assign done_fail = bist_done ? bist_fail : '0;

  always_comb begin
    slice_hit = 1'b1;
    slice_data = '0;
    case (address)
      ADDR_DEV_BASE: slice_data = dev_base;
      ADDR_DEV_LIMIT: slice_data = dev_limit;
      ADDR_BIST_CTRL: slice_data = '0;
      ADDR_BIST_STATUS: slice_data = {29'b0, |done_fail, bist_done, bist_busy};
      ADDR_BIST_FAIL0: slice_data = done_fail[31:0];
      ADDR_BIST_FAIL1: slice_data = {{(64-MACROS){1'b0}}, done_fail[MACROS-1:32]};
      ADDR_BIST_CYCLES: slice_data = {16'b0, bist_cycles};
      default: slice_hit = 1'b0;
    endcase
  end

  // Slice register writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dev_base <= 32'hFFFF_FFFF;
      dev_limit <= 32'h0000_0000;
    end else if (accept & write) begin
      if (address == ADDR_DEV_BASE) begin
        dev_base <= write_data;
      end
      if (address == ADDR_DEV_LIMIT) begin
        dev_limit <= write_data;
      end
    end
  end

  assign bist_start = accept & write & (address == ADDR_BIST_CTRL) & write_data[0];

  // Configuration bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
      pending <= 1'b0;
    end else begin
      cfg_valid <= accept ? target : '0;
      pending <= (pending & !partition_reply) | (accept & (bank_hit | tracker_hit));
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      cfg_write <= write;
      cfg_addr <= address[7:0];
      cfg_wdata <= write_data;
    end
  end

  assign partition_reply = pending & (|cfg_rvalid);

  always_comb begin
    partition_data = '0;
    for (int p = 0; p <= BANKS; p++) begin
      if (cfg_rvalid[p]) begin
        partition_data = partition_data | cfg_rdata[p*32 +: 32];
      end
    end
  end

  // Reply register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_valid <= 1'b0;
    end else begin
      reply_valid <= (reply_valid & !reply_taken) | partition_reply | (accept & !bank_hit & !tracker_hit);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      reply_flit[CMP_DEST_LSB +: AGENT_W] <= {1'b0, flit[REQ_CLUSTER_LSB +: 3]};
      reply_flit[CMP_TXN_LSB +: TXN_W] <= flit[REQ_TXN_LSB +: TXN_W];
      if (!bank_hit & !tracker_hit) begin
        reply_flit[CMP_OPCODE_LSB +: 4] <= !slice_hit ? CMP_ERR : (write ? CMP_CFGACK : CMP_CFGDATA);
        reply_flit[CMP_DATA_LSB +: 32] <= (slice_hit & !write) ? slice_data : '0;
      end else begin
        reply_flit[CMP_OPCODE_LSB +: 4] <= write ? CMP_CFGACK : CMP_CFGDATA;
      end
    end else if (partition_reply) begin
      reply_flit[CMP_DATA_LSB +: 32] <= cfg_write ? '0 : partition_data;
    end
  end

endmodule
