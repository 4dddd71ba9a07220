package evb_pkg;

  // sizing
  parameter int HEAD_DEPTH = 2;
  parameter int LINKS_PER_PART = 8;
  parameter int QUEUE_SLOTS = 32;

  // hit fields, as they arrive on a link
  parameter int STAMP_BITS = 20;
  parameter int EPOCH_BITS = 28;
  parameter int TIME_BITS = 48;
  parameter int PAYLOAD_BITS = 56;

  // items: {hit bits 63:8, link, crc error}, time stamp on top
  parameter int PART_ITEM_BITS = PAYLOAD_BITS + 3 + 1;
  parameter int TOP_ITEM_BITS = PAYLOAD_BITS + 5 + 1;

  // K codes
  parameter logic [7:0] K_IDLE = 8'hBC;
  parameter logic [7:0] K_CFG_ADDR = 8'hC0;
  parameter logic [7:0] K_CFG_DATA0 = 8'hC1;
  parameter logic [7:0] K_CFG_DATA1 = 8'hC2;
  parameter logic [7:0] K_CFG_DATA2 = 8'hC3;
  parameter logic [7:0] K_CFG_DATA3 = 8'hC4;
  parameter logic [7:0] K_STATUS_REQ = 8'hC8;
  parameter logic [7:0] K_COUNTER_CLEAR = 8'hC9;

  // block configuration addresses
  parameter logic [7:0] ADDR_LINK_OFFSET = 8'h00;
  parameter logic [7:0] ADDR_LINK_ENABLE = 8'h20;
  parameter logic [7:0] ADDR_SILENT_LIMIT = 8'h24;
  parameter logic [7:0] ADDR_WINDOW_K = 8'h30;
  parameter logic [7:0] ADDR_STALL_BOUND = 8'h31;
  parameter logic [7:0] ADDR_TIMEOUT_GAP = 8'h32;
  parameter logic [7:0] ADDR_EPOCH_PRESET = 8'h33;

  // partition configuration addresses
  parameter logic [7:0] PART_CFG_ENABLE = 8'h08;
  parameter logic [7:0] PART_CFG_SILENT = 8'h09;
  parameter logic [7:0] PART_CFG_CLEAR = 8'h0F;

  // partition status addresses
  parameter logic [7:0] PART_STAT_STATE = 8'h20;
  parameter int PART_STAT_WORDS = 33;
  parameter int TOP_STAT_WORDS = 6;

  // reset values
  parameter logic [7:0] SILENT_LIMIT_RESET = 8'd150;
  parameter logic [4:0] WINDOW_K_RESET = 5'd12;
  parameter logic [15:0] STALL_BOUND_RESET = 16'd1024;
  parameter logic [15:0] TIMEOUT_GAP_RESET = 16'd64;

  // output word types
  parameter logic [1:0] WORD_HIT = 2'b00;
  parameter logic [1:0] WORD_HEADER = 2'b01;
  parameter logic [1:0] WORD_TRAILER = 2'b10;
  parameter logic [1:0] WORD_STATUS = 2'b11;

  // output FIFO
  parameter int FIFO_WORDS = 256;
  parameter int FIFO_LOW_LEVEL = 128;

  // silent-link prescaler
  parameter int SILENT_STEP_CYCLES = 16;

  // window size limits, as k of 2^k bins
  parameter logic [4:0] WINDOW_K_MIN = 5'd12;
  parameter logic [4:0] WINDOW_K_MAX = 5'd20;

endpackage
