// Status dump and top counters. A request reads the 33 registers of each
// partition in turn, waiting two cycles for each read, and then the six top
// registers, and builds one status word from each value. The word waits in
// its register until a cycle in which the framer writes nothing. The module
// also keeps the top counters and sticky flags and drives status_flags.
module evb_status
  import evb_pkg::*;
(
  input  logic                  clk,
  input  logic                  spine_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  request,
  input  logic                  clear,
  output logic [3:0]            stat_valid,
  output logic [7:0]            stat_addr,
  input  logic [127:0]          stat_data,
  input  logic [15:0]           stat_flags,
  input  logic                  late_sent,
  input  logic                  crc_sent,
  input  logic                  timeout_dropped,
  input  logic                  window_discarded,
  input  logic                  item_discarded,
  input  logic [EPOCH_BITS-1:0] epoch_count,
  input  logic                  discarding,
  output logic                  word_valid,
  output logic [63:0]           word,
  input  logic                  word_taken,
  output logic [7:0]            status_flags,
  output logic                  busy
);

  localparam logic [2:0] TOP_SOURCE = 3'd4;
  localparam int COUNTERS = 5;

  logic dump;
  logic [2:0] source;
  logic [5:0] address;
  logic [1:0] read_wait;
  logic [7:0] request_number;
  logic [15:0] counter [COUNTERS];
  logic [COUNTERS-1:0] counter_event;
  logic loss_flag;
  logic late_flag;
  logic [3:0] part_flags;
  logic [3:0] part_flags_now;
  logic flags_clk;
  logic word_free;
  logic capture;
  logic last_in_source;
  logic [2:0] source_next;
  logic [5:0] address_next;
  logic read_next;
  logic [31:0] value;
  logic [31:0] top_value;
  logic dump_start;
  logic dump_step;
  logic stat_addr_load;
  logic dump_clk;
  logic request_clk;
  logic stat_addr_clk;
  logic word_clk;

  // capture of one value
  assign word_free = !word_valid || word_taken;
  assign capture = dump && word_free && (source == TOP_SOURCE || read_wait == 2'd0);

  // next register to read
  assign last_in_source = (source == TOP_SOURCE) ? address == 6'(TOP_STAT_WORDS - 1)
                                                 : address == 6'(PART_STAT_WORDS - 1);
  assign source_next = last_in_source ? source + 1'b1 : source;
  assign address_next = last_in_source ? '0 : address + 1'b1;
  assign read_next = capture && source_next < TOP_SOURCE;

  // dump position
  assign dump_start = request && !dump;
  assign dump_step = dump_start || capture;

  evb_clock_gate u_dump_gate (
    .clk(spine_clk),
    .rst_n(rst_n),
    .enable(dump_step),
    .test_enable(scan_en),
    .gated_clk(dump_clk)
  );

  always_ff @(posedge dump_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump <= 1'b0;
      source <= '0;
      address <= '0;
    end else if (dump_start) begin
      dump <= 1'b1;
      source <= '0;
      address <= '0;
    end else begin
      dump <= !(source == TOP_SOURCE && last_in_source);
      source <= source_next;
      address <= address_next;
    end
  end

  // request count
  evb_clock_gate u_request_gate (
    .clk(spine_clk),
    .rst_n(rst_n),
    .enable(dump_start),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_number <= '0;
    end else begin
      request_number <= request_number + 1'b1;
    end
  end

  // partition reads, one strobe each, then two cycles to the data
  always_ff @(posedge spine_clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_valid <= '0;
      read_wait <= '0;
    end else if (dump_start) begin
      stat_valid <= 4'b0001;
      read_wait <= 2'd2;
    end else if (read_next) begin
      stat_valid <= 4'b0001 << source_next[1:0];
      read_wait <= 2'd2;
    end else begin
      stat_valid <= '0;
      read_wait <= (read_wait == 2'd0) ? 2'd0 : read_wait - 1'b1;
    end
  end

  assign stat_addr_load = dump_start || read_next;

  evb_clock_gate u_stat_addr_gate (
    .clk(spine_clk),
    .rst_n(rst_n),
    .enable(stat_addr_load),
    .test_enable(scan_en),
    .gated_clk(stat_addr_clk)
  );

  always_ff @(posedge stat_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_addr <= '0;
    end else if (dump_start) begin
      stat_addr <= '0;
    end else begin
      stat_addr <= {2'b00, address_next};
    end
  end

  // status word
  always_comb begin
    case (address[2:0])
      3'd0: top_value = {16'b0, counter[0]};
      3'd1: top_value = {16'b0, counter[1]};
      3'd2: top_value = {16'b0, counter[2]};
      3'd3: top_value = {16'b0, counter[3]};
      3'd4: top_value = {16'b0, counter[4]};
      default: top_value = {4'b0, epoch_count};
    endcase
  end

  assign value = (source == TOP_SOURCE) ? top_value : stat_data[32*source[1:0] +: 32];

  always_ff @(posedge spine_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= capture || !word_free;
    end
  end

  evb_clock_gate u_word_gate (
    .clk(spine_clk),
    .rst_n(rst_n),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= {WORD_STATUS, source, 3'b000, 2'b00, address, request_number, 8'b0, value};
    end
  end

  // top counters, a clear wins over an event
  assign counter_event = {item_discarded, window_discarded, timeout_dropped, crc_sent, late_sent};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic counter_clk;

    evb_clock_gate u_counter_gate (
      .clk(spine_clk),
      .rst_n(rst_n),
      .enable(clear || (counter_event[index] && counter[index] != '1)),
      .test_enable(scan_en),
      .gated_clk(counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[index] <= '0;
      end else if (clear) begin
        counter[index] <= '0;
      end else begin
        counter[index] <= counter[index] + 1'b1;
      end
    end
  end

  // sticky flags
  always_ff @(posedge spine_clk or negedge rst_n) begin
    if (!rst_n) begin
      loss_flag <= 1'b0;
      late_flag <= 1'b0;
    end else if (clear) begin
      loss_flag <= 1'b0;
      late_flag <= 1'b0;
    end else begin
      loss_flag <= loss_flag || item_discarded;
      late_flag <= late_flag || late_sent;
    end
  end

  // Partition flags change while the spine sleeps, so their register has a
  // gate of its own that opens on a change.
  assign part_flags_now = stat_flags[3:0] | stat_flags[7:4] | stat_flags[11:8] | stat_flags[15:12];

  evb_clock_gate u_flags_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(part_flags_now != part_flags),
    .test_enable(scan_en),
    .gated_clk(flags_clk)
  );

  always_ff @(posedge flags_clk or negedge rst_n) begin
    if (!rst_n) begin
      part_flags <= '0;
    end else begin
      part_flags <= part_flags_now;
    end
  end

  assign status_flags = {dump, discarding, late_flag, loss_flag, part_flags};

  assign busy = dump || word_valid;

endmodule
