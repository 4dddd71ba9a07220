// Output FIFO of 256 words in two SRAMs, bits 63:32 in one and 31:0 in the
// other. A word written while the FIFO is empty goes straight to the head
// register. Otherwise it is read ahead through the capture register, and the
// SRAM output itself holds one more word, which keeps one word a cycle
// flowing while the FIFO holds a backlog.
module evb_out_fifo
  import evb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [63:0] write_word,
  output logic        full,
  output logic        low,
  output logic        head_valid,
  output logic [63:0] head_word,
  input  logic        head_pop,
  output logic        busy
);

  localparam int SLOT_BITS = $clog2(FIFO_WORDS);

  logic [SLOT_BITS-1:0] write_slot;
  logic [SLOT_BITS-1:0] read_slot;
  logic [SLOT_BITS:0] stored;
  logic read_pending;
  logic capture_valid;
  logic [63:0] capture_word;
  logic [63:0] read_word;
  logic head_free;
  logic capture_free;
  logic capture_load;
  logic capture_move;
  logic read_issue;
  logic bypass;
  logic sram_write;
  logic capture_clk;
  logic head_load;
  logic write_clk;
  logic read_clk;
  logic head_clk;

  // moves
  assign head_free = !head_valid || head_pop;
  assign capture_move = capture_valid && head_free;
  assign capture_free = !capture_valid || head_free;
  assign capture_load = read_pending && capture_free;
  assign read_issue = stored != '0 && (!read_pending || capture_free);
  assign bypass = write_valid && stored == '0 && !read_pending && !capture_valid && head_free;
  assign sram_write = write_valid && !bypass;

  // fill level
  assign full = stored[SLOT_BITS];
  assign low = stored <= (SLOT_BITS + 1)'(FIFO_LOW_LEVEL);

  // memories
  evb_sram_2p u_sram_high (
    .clk(clk),
    .rst_n(rst_n),
    .write_enable(sram_write),
    .write_addr(write_slot),
    .write_data(write_word[63:32]),
    .read_enable(read_issue),
    .read_addr(read_slot),
    .read_data(read_word[63:32])
  );

  evb_sram_2p u_sram_low (
    .clk(clk),
    .rst_n(rst_n),
    .write_enable(sram_write),
    .write_addr(write_slot),
    .write_data(write_word[31:0]),
    .read_enable(read_issue),
    .read_addr(read_slot),
    .read_data(read_word[31:0])
  );

  // SRAM addresses
  evb_clock_gate u_write_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(sram_write),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
    end else begin
      write_slot <= write_slot + 1'b1;
    end
  end

  evb_clock_gate u_read_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(read_issue),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= '0;
    end else begin
      read_slot <= read_slot + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
      read_pending <= 1'b0;
      capture_valid <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      stored <= stored + (SLOT_BITS + 1)'(sram_write) - (SLOT_BITS + 1)'(read_issue);
      read_pending <= read_issue || (read_pending && !capture_load);
      capture_valid <= capture_load || (capture_valid && !head_free);
      head_valid <= capture_move || bypass || !head_free;
    end
  end

  // The SRAM output goes to the capture register with no logic between,
  // because it arrives late in the cycle, so the enable is a clock gate.
  evb_clock_gate u_capture_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(capture_load),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_word <= '0;
    end else begin
      capture_word <= read_word;
    end
  end

  // head register
  assign head_load = capture_move || bypass;

  evb_clock_gate u_head_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_word <= '0;
    end else begin
      head_word <= capture_valid ? capture_word : write_word;
    end
  end

  // writers wait while full
  assert property (@(posedge clk) disable iff (!rst_n) !(sram_write && full));

  assign busy = stored != '0 || read_pending || capture_valid || head_valid;

endmodule
