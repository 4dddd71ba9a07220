// Eight-link partition. Each link's hits pass its front end, then either go
// straight into the link's head buffer or through its queue in the SRAMs, and
// a tree of seven merge nodes sends them out oldest first under the credit
// of strm_ready. The core runs on one coarse clock gate that opens only
// while some part of it has work. Below it, register groups of four bits or
// more that load on an enable are clocked through fine gates.
module evb_part
  import evb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [127:0] link_data,
  input  logic [7:0]   link_k,
  input  logic [7:0]   link_valid,
  output logic [63:0]  strm_data,
  output logic         strm_valid,
  input  logic         strm_ready,
  output logic         strm_closed,
  output logic         strm_waiting,
  input  logic         cfg_valid,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  input  logic         stat_valid,
  input  logic [7:0]   stat_addr,
  output logic [31:0]  stat_data,
  output logic [3:0]   stat_flags
);

  localparam int LINKS = LINKS_PER_PART;
  localparam int COUNT_BITS = $clog2(HEAD_DEPTH + 1);

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // reset and clocks
  logic part_rst_n;
  logic core_clk;
  logic core_wake;

  evb_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(part_rst_n)
  );

  evb_clock_gate u_core_gate (
    .clk(clk),
    .rst_n(part_rst_n),
    .enable(core_wake),
    .test_enable(scan_en),
    .gated_clk(core_clk)
  );

  // stream credit capture
  logic ready_clk;
  logic ready_q;

  evb_clock_gate u_ready_gate (
    .clk(clk),
    .rst_n(part_rst_n),
    .enable(strm_ready ^ ready_q),
    .test_enable(scan_en),
    .gated_clk(ready_clk)
  );

  always_ff @(posedge ready_clk or negedge part_rst_n) begin
    if (!part_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= strm_ready;
    end
  end

  // registers
  logic [LINKS-1:0] link_enable;
  logic [STAMP_BITS-1:0] link_offset [LINKS];
  logic [LINKS-1:0] in_sync;
  logic [LINKS-1:0] delivered;
  logic [LINKS-1:0] delivered_good;
  logic [LINKS-1:0] link_holds;
  logic [LINKS-1:0] crc_event;
  logic [LINKS-1:0] framing_event;
  logic [5:0] drop_amount [LINKS];
  logic regs_wake;

  evb_part_regs u_regs (
    .clk(clk),
    .core_clk(core_clk),
    .rst_n(part_rst_n),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .stat_valid(stat_valid),
    .stat_addr(stat_addr),
    .stat_data(stat_data),
    .stat_flags(stat_flags),
    .link_enable(link_enable),
    .link_offset(link_offset),
    .in_sync(in_sync),
    .delivered(delivered),
    .delivered_good(delivered_good),
    .link_holds(link_holds),
    .crc_event(crc_event),
    .framing_event(framing_event),
    .drop_amount(drop_amount),
    .wake(regs_wake)
  );

  // link front ends
  logic [LINKS-1:0] pending_valid;
  logic [PAYLOAD_BITS:0] pending_item [LINKS];
  logic [LINKS-1:0] pending_taken;
  logic [LINKS-1:0] pending_dropped;
  logic [LINKS-1:0] link_wake;

  for (genvar link = 0; link < LINKS; link++) begin : g_link
    evb_link_rx u_link_rx (
      .clk(clk),
      .core_clk(core_clk),
      .rst_n(part_rst_n),
      .scan_en(scan_en),
      .link_data(link_data[16*link +: 16]),
      .link_k(link_k[link]),
      .link_valid(link_valid[link]),
      .enable(link_enable[link]),
      .offset(link_offset[link]),
      .pending_taken(pending_taken[link]),
      .pending_valid(pending_valid[link]),
      .pending_item(pending_item[link]),
      .in_sync(in_sync[link]),
      .delivered(delivered[link]),
      .delivered_good(delivered_good[link]),
      .crc_event(crc_event[link]),
      .framing_event(framing_event[link]),
      .drop_event(pending_dropped[link]),
      .wake(link_wake[link])
    );
  end

  // queues and refill
  logic [LINKS-1:0] queue_empty;
  logic [LINKS-1:0] queue_full;
  logic [$clog2(QUEUE_SLOTS):0] queue_flushed [LINKS];
  logic [LINKS-1:0] bypass;
  logic write_valid;
  logic [LINKS-1:0] write_grant;
  logic [PAYLOAD_BITS:0] write_item;
  logic read_valid;
  logic [LINKS-1:0] read_grant;
  logic [63:0] read_data;
  logic [LINKS-1:0] refill_load;
  logic [PAYLOAD_BITS:0] refill_item;
  logic [LINKS-1:0] refill_in_flight;
  logic [1:0] refill_discarded [LINKS];
  logic [COUNT_BITS-1:0] head_count [LINKS];
  logic queue_wr_wake;
  logic queue_mem_wake;
  logic refill_wake;

  evb_queue_wr u_queue_wr (
    .core_clk(core_clk),
    .rst_n(part_rst_n),
    .enable(link_enable),
    .pending_valid(pending_valid),
    .pending_item(pending_item),
    .queue_empty(queue_empty),
    .queue_full(queue_full),
    .refill_in_flight(refill_in_flight),
    .head_count(head_count),
    .bypass(bypass),
    .pending_taken(pending_taken),
    .write_valid(write_valid),
    .write_grant(write_grant),
    .write_item(write_item),
    .wake(queue_wr_wake)
  );

  evb_queue_mem u_queue_mem (
    .core_clk(core_clk),
    .rst_n(part_rst_n),
    .scan_en(scan_en),
    .enable(link_enable),
    .write_valid(write_valid),
    .write_grant(write_grant),
    .write_item(write_item),
    .read_valid(read_valid),
    .read_grant(read_grant),
    .read_data(read_data),
    .empty(queue_empty),
    .full(queue_full),
    .flushed(queue_flushed),
    .wake(queue_mem_wake)
  );

  evb_refill u_refill (
    .core_clk(core_clk),
    .rst_n(part_rst_n),
    .scan_en(scan_en),
    .enable(link_enable),
    .head_count(head_count),
    .queue_empty(queue_empty),
    .read_valid(read_valid),
    .read_grant(read_grant),
    .read_data(read_data),
    .refill_load(refill_load),
    .refill_item(refill_item),
    .in_flight(refill_in_flight),
    .discarded(refill_discarded),
    .wake(refill_wake)
  );

  // Merge tree as a heap: node 1 is the root, node n has children 2n and
  // 2n+1, and head buffer i is leaf 8+i, so the left child has the lower links.
  logic [15:1] node_valid;
  logic [PART_ITEM_BITS-1:0] node_item [15:1];
  logic [15:1] node_closed;
  logic [15:1] node_pop;
  logic [7:1] node_moving;
  logic [7:1] node_closing;

  // head buffers
  logic [COUNT_BITS-1:0] head_flushed [LINKS];
  logic [LINKS-1:0] head_wake;

  for (genvar link = 0; link < LINKS; link++) begin : g_head
    evb_head_buf #(
      .LINK(3'(link))
    ) u_head_buf (
      .core_clk(core_clk),
      .rst_n(part_rst_n),
      .scan_en(scan_en),
      .enable(link_enable[link]),
      .holds(link_holds[link]),
      .load(bypass[link] || refill_load[link]),
      .load_item(refill_load[link] ? refill_item : pending_item[link]),
      .pop(node_pop[LINKS + link]),
      .out_valid(node_valid[LINKS + link]),
      .out_item(node_item[LINKS + link]),
      .out_closed(node_closed[LINKS + link]),
      .count(head_count[link]),
      .flushed(head_flushed[link]),
      .wake(head_wake[link])
    );

    assign drop_amount[link] = 6'(pending_dropped[link]) + 6'(queue_flushed[link])
                               + 6'(head_flushed[link]) + 6'(refill_discarded[link]);
  end

  // merge nodes
  for (genvar node = 1; node < LINKS; node++) begin : g_node
    evb_merge_node #(
      .WIDTH(PART_ITEM_BITS)
    ) u_merge_node (
      .clk(core_clk),
      .rst_n(part_rst_n),
      .scan_en(scan_en),
      .left_valid(node_valid[2*node]),
      .left_item(node_item[2*node]),
      .left_closed(node_closed[2*node]),
      .left_pop(node_pop[2*node]),
      .right_valid(node_valid[2*node+1]),
      .right_item(node_item[2*node+1]),
      .right_closed(node_closed[2*node+1]),
      .right_pop(node_pop[2*node+1]),
      .out_valid(node_valid[node]),
      .out_item(node_item[node]),
      .out_closed(node_closed[node]),
      .out_pop(node_pop[node]),
      .moving(node_moving[node])
    );

    // A node's closed flag can change while nothing moves, so it wakes the core.
    assign node_closing[node] = (node_closed[2*node] && node_closed[2*node+1] && !node_valid[node])
                                != node_closed[node];
  end

  // stream output, one item for each cycle of credit
  logic [PART_ITEM_BITS-1:0] strm_item;

  assign node_pop[1] = ready_q && node_valid[1];

  always_ff @(posedge core_clk or negedge part_rst_n) begin
    if (!part_rst_n) begin
      strm_valid <= 1'b0;
    end else begin
      strm_valid <= node_pop[1];
    end
  end

  logic strm_item_clk;

  evb_clock_gate u_strm_item_gate (
    .clk(core_clk),
    .rst_n(part_rst_n),
    .enable(node_pop[1]),
    .test_enable(scan_en),
    .gated_clk(strm_item_clk)
  );

  always_ff @(posedge strm_item_clk or negedge part_rst_n) begin
    if (!part_rst_n) begin
      strm_item <= '0;
    end else begin
      strm_item <= node_item[1];
    end
  end

  assign strm_data = {strm_item, 4'b0};

  always_ff @(posedge core_clk or negedge part_rst_n) begin
    if (!part_rst_n) begin
      strm_closed <= 1'b0;
    end else begin
      strm_closed <= node_closed[1];
    end
  end

  // links that hold the merge with no item anywhere in the partition
  // The flag sits on the free-running clock, so that its deep cone stays out
  // of the core gate's enable.
  logic [LINKS-1:0] link_starved;
  logic starved;

  assign link_starved = link_enable & link_holds & ~pending_valid & queue_empty & ~refill_in_flight
                        & ~node_valid[2*LINKS-1:LINKS];
  assign starved = |link_starved;

  always_ff @(posedge clk or negedge part_rst_n) begin
    if (!part_rst_n) begin
      strm_waiting <= 1'b0;
    end else begin
      strm_waiting <= starved;
    end
  end

  // coarse gate enable
  assign core_wake = |link_wake || queue_wr_wake || queue_mem_wake || refill_wake || |head_wake
                     || |node_moving || |node_closing || node_pop[1] || strm_valid
                     || (strm_closed != node_closed[1]) || regs_wake;

endmodule
