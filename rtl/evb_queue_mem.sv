// Eight circular link queues in two SRAMs, hit bits 63:32 in one and 31:0 in
// the other, at address {link, slot}. Port A writes and port B reads, both
// from registered pointers, so a write needs a free slot and a read a filled
// one and the two never meet on one word. A disabled link's queue is emptied
// and its length reported.
module evb_queue_mem
  import evb_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [LINKS_PER_PART-1:0]     enable,
  input  logic                          write_valid,
  input  logic [LINKS_PER_PART-1:0]     write_grant,
  input  logic [PAYLOAD_BITS:0]         write_item,
  input  logic                          read_valid,
  input  logic [LINKS_PER_PART-1:0]     read_grant,
  output logic [63:0]                   read_data,
  output logic [LINKS_PER_PART-1:0]     empty,
  output logic [LINKS_PER_PART-1:0]     full,
  output logic [$clog2(QUEUE_SLOTS):0]  flushed [LINKS_PER_PART],
  output logic                          wake
);

  localparam int SLOT_BITS = $clog2(QUEUE_SLOTS);

  logic [SLOT_BITS:0] write_pointer [LINKS_PER_PART];
  logic [SLOT_BITS:0] read_pointer [LINKS_PER_PART];
  logic [SLOT_BITS:0] length [LINKS_PER_PART];
  logic [63:0] write_word;
  logic [7:0] write_addr;
  logic [7:0] read_addr;

  // pointers
  for (genvar link = 0; link < LINKS_PER_PART; link++) begin : g_queue
    logic write_clk;
    logic read_clk;

    evb_clock_gate u_write_gate (
      .clk(core_clk),
      .rst_n(rst_n),
      .enable(write_grant[link]),
      .test_enable(scan_en),
      .gated_clk(write_clk)
    );

    always_ff @(posedge write_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer[link] <= '0;
      end else begin
        write_pointer[link] <= write_pointer[link] + 1'b1;
      end
    end

    evb_clock_gate u_read_gate (
      .clk(core_clk),
      .rst_n(rst_n),
      .enable((!enable[link] && !empty[link]) || read_grant[link]),
      .test_enable(scan_en),
      .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pointer[link] <= '0;
      end else if (!enable[link] && !empty[link]) begin
        read_pointer[link] <= write_pointer[link];
      end else begin
        read_pointer[link] <= read_pointer[link] + 1'b1;
      end
    end

    assign empty[link] = write_pointer[link] == read_pointer[link];
    assign full[link] = write_pointer[link]
                        == {!read_pointer[link][SLOT_BITS], read_pointer[link][SLOT_BITS-1:0]};
    assign length[link] = write_pointer[link] - read_pointer[link];
    assign flushed[link] = enable[link] ? '0 : length[link];
  end

  assign wake = |(~enable & ~empty);

  // SRAM ports, addressed through the one-hot grants
  assign write_word = {write_item, 7'b0};

  always_comb begin
    write_addr = '0;
    read_addr = '0;
    for (int link = 0; link < LINKS_PER_PART; link++) begin
      write_addr = write_addr | ({8{write_grant[link]}} & {3'(link), write_pointer[link][SLOT_BITS-1:0]});
      read_addr = read_addr | ({8{read_grant[link]}} & {3'(link), read_pointer[link][SLOT_BITS-1:0]});
    end
  end

  evb_sram_2p u_sram_high (
    .clk(core_clk),
    .rst_n(rst_n),
    .write_enable(write_valid),
    .write_addr(write_addr),
    .write_data(write_word[63:32]),
    .read_enable(read_valid),
    .read_addr(read_addr),
    .read_data(read_data[63:32])
  );

  evb_sram_2p u_sram_low (
    .clk(core_clk),
    .rst_n(rst_n),
    .write_enable(write_valid),
    .write_addr(write_addr),
    .write_data(write_word[31:0]),
    .read_enable(read_valid),
    .read_addr(read_addr),
    .read_data(read_data[31:0])
  );

  // grants are one-hot, never to a full, empty or disabled queue
  assert property (@(posedge core_clk) disable iff (!rst_n) $onehot0(write_grant) && write_valid == |write_grant);
  assert property (@(posedge core_clk) disable iff (!rst_n) !(|(write_grant & (full | ~enable))));
  assert property (@(posedge core_clk) disable iff (!rst_n) $onehot0(read_grant) && read_valid == |read_grant);
  assert property (@(posedge core_clk) disable iff (!rst_n) !(|(read_grant & (empty | ~enable))));

endmodule
