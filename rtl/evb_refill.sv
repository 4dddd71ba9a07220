// Head-buffer refill, one SRAM read a cycle for the link whose head buffer
// has the most free entries, counting reads in flight, lower link first on a
// tie. The read data is captured straight from the macro pins and written
// into the head buffer a cycle later, so a pop is refilled four cycles after
// it. Reads in flight for a disabled link are discarded and reported.
module evb_refill
  import evb_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [LINKS_PER_PART-1:0]         enable,
  input  logic [$clog2(HEAD_DEPTH+1)-1:0]   head_count [LINKS_PER_PART],
  input  logic [LINKS_PER_PART-1:0]         queue_empty,
  output logic                              read_valid,
  output logic [LINKS_PER_PART-1:0]         read_grant,
  input  logic [63:0]                       read_data,
  output logic [LINKS_PER_PART-1:0]         refill_load,
  output logic [PAYLOAD_BITS:0]             refill_item,
  output logic [LINKS_PER_PART-1:0]         in_flight,
  output logic [1:0]                        discarded [LINKS_PER_PART],
  output logic                              wake
);

  localparam int COUNT_BITS = $clog2(HEAD_DEPTH + 1);

  logic [2:0] read_link;
  logic issue_valid;
  logic [2:0] issue_link;
  logic capture_valid;
  logic [2:0] capture_link;
  logic [PAYLOAD_BITS:0] capture_data;
  logic capture_clk;

  logic [LINKS_PER_PART-1:0] issued;
  logic [LINKS_PER_PART-1:0] captured;
  logic [COUNT_BITS-1:0] free [LINKS_PER_PART];
  logic [LINKS_PER_PART-1:0] candidate;
  logic [LINKS_PER_PART-1:0] level_mask [1:HEAD_DEPTH];
  logic [LINKS_PER_PART-1:0] chosen_mask;

  // free entries, counting reads in flight
  always_comb begin
    for (int link = 0; link < LINKS_PER_PART; link++) begin
      issued[link] = issue_valid && issue_link == 3'(link);
      captured[link] = capture_valid && capture_link == 3'(link);
      free[link] = COUNT_BITS'(HEAD_DEPTH) - head_count[link]
                   - COUNT_BITS'(issued[link]) - COUNT_BITS'(captured[link]);
      candidate[link] = enable[link] && !queue_empty[link] && free[link] != '0;
    end
  end

  assign in_flight = issued | captured;

  // most free entries first, then the lowest link
  always_comb begin
    for (int level = 1; level <= HEAD_DEPTH; level++) begin
      for (int link = 0; link < LINKS_PER_PART; link++) begin
        level_mask[level][link] = candidate[link] && free[link] == COUNT_BITS'(level);
      end
    end
    chosen_mask = '0;
    for (int level = 1; level <= HEAD_DEPTH; level++) begin
      if (|level_mask[level]) begin
        chosen_mask = level_mask[level];
      end
    end
  end

  assign read_grant = chosen_mask & (~chosen_mask + 1'b1);
  assign read_valid = |candidate;

  always_comb begin
    read_link = '0;
    for (int link = 0; link < LINKS_PER_PART; link++) begin
      read_link = read_link | ({3{read_grant[link]}} & 3'(link));
    end
  end

  // read pipeline
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      issue_valid <= read_valid;
      capture_valid <= issue_valid && enable[issue_link];
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_link <= '0;
    end else if (read_valid) begin
      issue_link <= read_link;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_link <= '0;
    end else if (issue_valid) begin
      capture_link <= issue_link;
    end
  end

  // The SRAM output arrives late in the cycle, so its capture register has
  // no enable mux in front and is clocked through its own gate instead.
  evb_clock_gate u_capture_gate (
    .clk(core_clk),
    .rst_n(rst_n),
    .enable(issue_valid),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_data <= '0;
    end else begin
      capture_data <= read_data[63:7];
    end
  end

  // head buffer write
  assign refill_load = captured & enable;
  assign refill_item = capture_data;

  always_comb begin
    for (int link = 0; link < LINKS_PER_PART; link++) begin
      discarded[link] = enable[link] ? 2'd0 : 2'(issued[link]) + 2'(captured[link]);
    end
  end

  assign wake = read_valid || issue_valid || capture_valid;

endmodule
