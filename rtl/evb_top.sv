// Block top: four partitions around the spine. The partition streams pass
// their receivers and a 4-to-1 merge, then the epoch stage, the framer, the
// output FIFO and the output stage. Status words share the FIFO input with
// the framer. The spine runs on one coarse clock gate that opens only while
// it has work, and the port registers sit on gates of their own outside it.
// Below the coarse gate, register groups with an enable have fine gates.
module evb_top
  import evb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out,
  input  logic [511:0] link_data,
  input  logic [31:0]  link_k,
  input  logic [31:0]  link_valid,
  output logic [63:0]  out_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [7:0]   status_flags
);

  // The top's own chains are stitched in the layout.
  assign scan_out[17:16] = '0;

  // reset and spine clock
  logic top_rst_n;
  logic spine_clk;
  logic spine_wake;

  evb_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(top_rst_n)
  );

  evb_clock_gate u_spine_gate (
    .clk(clk),
    .rst_n(top_rst_n),
    .enable(spine_wake),
    .test_enable(scan_en),
    .gated_clk(spine_clk)
  );

  // partitions
  logic [63:0] strm_data [4];
  logic [3:0] strm_valid;
  logic [3:0] strm_ready;
  logic [3:0] strm_closed;
  logic [3:0] strm_waiting;
  logic [3:0] cfg_valid;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [3:0] stat_valid;
  logic [7:0] stat_addr;
  logic [127:0] stat_data;
  logic [15:0] stat_flags;

  evb_part u_part0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .link_data(link_data[127:0]),
    .link_k(link_k[7:0]),
    .link_valid(link_valid[7:0]),
    .strm_data(strm_data[0]),
    .strm_valid(strm_valid[0]),
    .strm_ready(strm_ready[0]),
    .strm_closed(strm_closed[0]),
    .strm_waiting(strm_waiting[0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .stat_valid(stat_valid[0]),
    .stat_addr(stat_addr),
    .stat_data(stat_data[31:0]),
    .stat_flags(stat_flags[3:0])
  );

  evb_part u_part1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .link_data(link_data[255:128]),
    .link_k(link_k[15:8]),
    .link_valid(link_valid[15:8]),
    .strm_data(strm_data[1]),
    .strm_valid(strm_valid[1]),
    .strm_ready(strm_ready[1]),
    .strm_closed(strm_closed[1]),
    .strm_waiting(strm_waiting[1]),
    .cfg_valid(cfg_valid[1]),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .stat_valid(stat_valid[1]),
    .stat_addr(stat_addr),
    .stat_data(stat_data[63:32]),
    .stat_flags(stat_flags[7:4])
  );

  evb_part u_part2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .link_data(link_data[383:256]),
    .link_k(link_k[23:16]),
    .link_valid(link_valid[23:16]),
    .strm_data(strm_data[2]),
    .strm_valid(strm_valid[2]),
    .strm_ready(strm_ready[2]),
    .strm_closed(strm_closed[2]),
    .strm_waiting(strm_waiting[2]),
    .cfg_valid(cfg_valid[2]),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .stat_valid(stat_valid[2]),
    .stat_addr(stat_addr),
    .stat_data(stat_data[95:64]),
    .stat_flags(stat_flags[11:8])
  );

  evb_part u_part3 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .link_data(link_data[511:384]),
    .link_k(link_k[31:24]),
    .link_valid(link_valid[31:24]),
    .strm_data(strm_data[3]),
    .strm_valid(strm_valid[3]),
    .strm_ready(strm_ready[3]),
    .strm_closed(strm_closed[3]),
    .strm_waiting(strm_waiting[3]),
    .cfg_valid(cfg_valid[3]),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .stat_valid(stat_valid[3]),
    .stat_addr(stat_addr),
    .stat_data(stat_data[127:96]),
    .stat_flags(stat_flags[15:12])
  );

  // stream receivers
  logic [3:0] head_valid;
  logic [TOP_ITEM_BITS-1:0] head_item [4];
  logic [3:0] head_closed;
  logic [3:0] head_pop;

  for (genvar part = 0; part < 4; part++) begin : g_receiver
    evb_strm_in #(
      .PARTITION(2'(part))
    ) u_strm_in (
      .clk(clk),
      .rst_n(top_rst_n),
      .scan_en(scan_en),
      .strm_data(strm_data[part][63:4]),
      .strm_valid(strm_valid[part]),
      .strm_closed(strm_closed[part]),
      .strm_ready(strm_ready[part]),
      .head_valid(head_valid[part]),
      .head_item(head_item[part]),
      .head_closed(head_closed[part]),
      .head_pop(head_pop[part])
    );
  end

  // top merge, partitions 0 and 1 in node 0, 2 and 3 in node 1
  logic [2:0] node_valid;
  logic [TOP_ITEM_BITS-1:0] node_item [3];
  logic [1:0] node_closed;
  logic [2:0] node_pop;
  logic [2:0] node_moving;
  logic [1:0] node_closing;

  for (genvar node = 0; node < 2; node++) begin : g_node
    evb_merge_node #(
      .WIDTH(TOP_ITEM_BITS)
    ) u_merge_node (
      .clk(spine_clk),
      .rst_n(top_rst_n),
      .scan_en(scan_en),
      .left_valid(head_valid[2*node]),
      .left_item(head_item[2*node]),
      .left_closed(head_closed[2*node]),
      .left_pop(head_pop[2*node]),
      .right_valid(head_valid[2*node+1]),
      .right_item(head_item[2*node+1]),
      .right_closed(head_closed[2*node+1]),
      .right_pop(head_pop[2*node+1]),
      .out_valid(node_valid[node]),
      .out_item(node_item[node]),
      .out_closed(node_closed[node]),
      .out_pop(node_pop[node]),
      .moving(node_moving[node])
    );

    // closed flag update, which moves no item
    assign node_closing[node] = (head_closed[2*node] && head_closed[2*node+1] && !node_valid[node])
                                != node_closed[node];
  end

  evb_merge_node #(
    .WIDTH(TOP_ITEM_BITS)
  ) u_merge_root (
    .clk(spine_clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .left_valid(node_valid[0]),
    .left_item(node_item[0]),
    .left_closed(node_closed[0]),
    .left_pop(node_pop[0]),
    .right_valid(node_valid[1]),
    .right_item(node_item[1]),
    .right_closed(node_closed[1]),
    .right_pop(node_pop[1]),
    .out_valid(node_valid[2]),
    .out_item(node_item[2]),
    .out_closed(),
    .out_pop(node_pop[2]),
    .moving(node_moving[2])
  );

  // configuration
  logic [4:0] window_k;
  logic [15:0] stall_bound;
  logic [15:0] timeout_gap;
  logic epoch_preset;
  logic [EPOCH_BITS-1:0] epoch_value;
  logic status_request;
  logic counter_clear;
  logic cfg_busy;

  evb_cfg u_cfg (
    .clk(clk),
    .spine_clk(spine_clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .link_data(link_data[15:0]),
    .link_k(link_k[0]),
    .link_valid(link_valid[0]),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .window_k(window_k),
    .stall_bound(stall_bound),
    .timeout_gap(timeout_gap),
    .epoch_preset(epoch_preset),
    .epoch_value(epoch_value),
    .status_request(status_request),
    .counter_clear(counter_clear),
    .busy(cfg_busy)
  );

  // epoch
  logic epoch_valid;
  logic [63:0] epoch_word;
  logic [TIME_BITS-31:0] epoch_time_high;
  logic epoch_pop;
  logic [EPOCH_BITS-1:0] epoch_count;
  logic epoch_busy;

  evb_epoch u_epoch (
    .clk(spine_clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .item_valid(node_valid[2]),
    .item(node_item[2]),
    .item_pop(node_pop[2]),
    .preset_valid(epoch_preset),
    .preset_value(epoch_value),
    .out_valid(epoch_valid),
    .out_word(epoch_word),
    .out_time_high(epoch_time_high),
    .out_pop(epoch_pop),
    .epoch_count(epoch_count),
    .busy(epoch_busy)
  );

  // Waits reported by the partitions, captured on the free-running clock.
  // Discarding ends only when the merge waits for a link or is empty.
  logic [3:0] waiting_q;
  logic merge_waiting;

  always_ff @(posedge clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      waiting_q <= '0;
    end else begin
      waiting_q <= strm_waiting;
    end
  end

  assign merge_waiting = |waiting_q || &head_closed;

  // framer
  logic fifo_full;
  logic fifo_low;
  logic framer_valid;
  logic [63:0] framer_word;
  logic late_sent;
  logic crc_sent;
  logic timeout_dropped;
  logic window_discarded;
  logic item_discarded;
  logic discarding;
  logic framer_busy;

  evb_framer u_framer (
    .clk(spine_clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .item_valid(epoch_valid),
    .item_word(epoch_word),
    .item_time_high(epoch_time_high),
    .item_pop(epoch_pop),
    .window_k_setting(window_k),
    .stall_bound(stall_bound),
    .timeout_gap(timeout_gap),
    .fifo_full(fifo_full),
    .fifo_low(fifo_low),
    .merge_waiting(merge_waiting),
    .word_valid(framer_valid),
    .word(framer_word),
    .late_sent(late_sent),
    .crc_sent(crc_sent),
    .timeout_dropped(timeout_dropped),
    .window_discarded(window_discarded),
    .item_discarded(item_discarded),
    .discarding(discarding),
    .busy(framer_busy)
  );

  // status
  logic status_valid;
  logic [63:0] status_word;
  logic status_taken;
  logic status_busy;

  evb_status u_status (
    .clk(clk),
    .spine_clk(spine_clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .request(status_request),
    .clear(counter_clear),
    .stat_valid(stat_valid),
    .stat_addr(stat_addr),
    .stat_data(stat_data),
    .stat_flags(stat_flags),
    .late_sent(late_sent),
    .crc_sent(crc_sent),
    .timeout_dropped(timeout_dropped),
    .window_discarded(window_discarded),
    .item_discarded(item_discarded),
    .epoch_count(epoch_count),
    .discarding(discarding),
    .word_valid(status_valid),
    .word(status_word),
    .word_taken(status_taken),
    .status_flags(status_flags),
    .busy(status_busy)
  );

  // FIFO input, status words only in cycles without a framer word
  logic fifo_write;
  logic [63:0] fifo_word;

  assign fifo_write = (framer_valid || status_valid) && !fifo_full;
  assign fifo_word = framer_valid ? framer_word : status_word;
  assign status_taken = status_valid && !framer_valid && !fifo_full;

  // output FIFO and output stage
  logic fifo_head_valid;
  logic [63:0] fifo_head_word;
  logic fifo_head_pop;
  logic fifo_busy;
  logic out_accept;
  logic out_busy;

  evb_out_fifo u_out_fifo (
    .clk(spine_clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .write_valid(fifo_write),
    .write_word(fifo_word),
    .full(fifo_full),
    .low(fifo_low),
    .head_valid(fifo_head_valid),
    .head_word(fifo_head_word),
    .head_pop(fifo_head_pop),
    .busy(fifo_busy)
  );

  assign fifo_head_pop = fifo_head_valid && out_accept;

  evb_out_stage u_out_stage (
    .clk(clk),
    .spine_clk(spine_clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .in_valid(fifo_head_valid),
    .in_word(fifo_head_word),
    .in_accept(out_accept),
    .out_data(out_data),
    .out_ready(out_ready),
    .out_valid(out_valid),
    .busy(out_busy)
  );

  // spine wake, from registered state only
  assign spine_wake = |node_moving || |node_closing || epoch_busy || framer_busy || fifo_busy
                      || out_busy || cfg_busy || status_busy;

endmodule
