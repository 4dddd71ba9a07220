// Receiver for one partition stream. An item lands straight from the pins in
// the head register, which the top merge reads, or in a three-entry queue
// behind it while the head is occupied. strm_ready is granted only while
// every item that the partition may still send has a free entry, counting the
// head pop of this cycle, so one item a cycle passes without a gap.
module evb_strm_in
  import evb_pkg::*;
#(
  parameter logic [1:0] PARTITION = 2'd0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [63:4]              strm_data,
  input  logic                     strm_valid,
  input  logic                     strm_closed,
  output logic                     strm_ready,
  output logic                     head_valid,
  output logic [TOP_ITEM_BITS-1:0] head_item,
  output logic                     head_closed,
  input  logic                     head_pop
);

  localparam int QUEUE_DEPTH = 3;

  logic [TOP_ITEM_BITS-1:0] arriving_item;
  logic [TOP_ITEM_BITS-1:0] queue_head;
  logic [1:0] queue_count;
  logic [1:0] read_slot;
  logic [1:0] write_slot;
  logic ready_before;
  logic queue_empty;
  logic head_free;
  logic bypass;
  logic head_load;
  logic head_wake;
  logic queue_write;
  logic queue_read;
  logic [2:0] committed;
  logic ready_next;
  logic control_wake;
  logic control_clk;
  logic head_clk;

  // the partition index goes above the local link
  assign arriving_item = {strm_data[63:8], PARTITION, strm_data[7:4]};

  // moves
  assign queue_empty = queue_count == 2'd0;
  assign head_free = !head_valid || head_pop;
  assign bypass = strm_valid && queue_empty && head_free;
  assign head_load = head_free && (strm_valid || !queue_empty);
  assign head_wake = head_pop || (!head_valid && strm_valid);
  assign queue_write = strm_valid && !bypass;
  assign queue_read = head_free && !queue_empty;

  // The items held, those that the last two strm_ready cycles may still
  // bring and the one offered next must fit in the four entries.
  assign committed = 3'(head_valid) + 3'(queue_count) + 3'(strm_ready) + 3'(ready_before);
  assign ready_next = strm_valid ? (committed <= 3'd2 || (head_pop && committed == 3'd3))
                                 : (committed <= 3'd3 || (head_pop && committed == 3'd4));

  // Queue entries, each written straight from the pins. Every arriving item
  // is written at the write slot, even one that goes to the head, so that the
  // gate does not wait for the pop. That slot is free, or with four items held
  // it is the one read into the head at the same edge.
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
    logic slot_clk;
    logic [TOP_ITEM_BITS-1:0] entry;

    evb_clock_gate u_slot_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(strm_valid && write_slot == 2'(slot)),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= arriving_item;
      end
    end
  end

  // head register, loaded from the pins or the queue
  always_comb begin
    case (read_slot)
      2'd1: queue_head = g_slot[1].entry;
      2'd2: queue_head = g_slot[2].entry;
      default: queue_head = g_slot[0].entry;
    endcase
  end

  // The head gate opens on every pop, so that the pop stays off a longer
  // path. A load with nothing behind the pop is harmless, as the head is then
  // marked empty.
  evb_clock_gate u_head_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(head_wake),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_item <= '0;
    end else begin
      head_item <= queue_empty ? arriving_item : queue_head;
    end
  end

  // control, credit and closed state
  assign control_wake = strm_valid || head_valid || !strm_ready || !ready_before
                        || (strm_closed != head_closed);

  evb_clock_gate u_control_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(control_wake),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      queue_count <= '0;
      read_slot <= '0;
      write_slot <= '0;
      strm_ready <= 1'b0;
      ready_before <= 1'b0;
      head_closed <= 1'b0;
    end else begin
      head_valid <= head_load || !head_free;
      queue_count <= queue_count + 2'(queue_write) - 2'(queue_read);
      if (queue_read) begin
        read_slot <= (read_slot == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : read_slot + 2'd1;
      end
      if (queue_write) begin
        write_slot <= (write_slot == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : write_slot + 2'd1;
      end
      strm_ready <= ready_next;
      ready_before <= strm_ready;
      head_closed <= strm_closed && !strm_valid && queue_empty && head_free;
    end
  end

  // credit bound
  assert property (@(posedge clk) disable iff (!rst_n) !(queue_write && !queue_read && queue_count == 2'(QUEUE_DEPTH)));

endmodule
