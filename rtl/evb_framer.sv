// Framer of the output stream. Each cycle it looks at the head item of the
// epoch stage and writes at most one word: the trailer of the window that the
// item closes, the header of the window that it opens, or the item itself.
// The item leaves the epoch stage with its last word, so a trailer, header and
// hit go out in three consecutive cycles. Under long back-pressure it discards
// items but keeps its window state, and holds the trailer of a cut window.
module evb_framer
  import evb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  item_valid,
  input  logic [63:0]           item_word,
  input  logic [TIME_BITS-31:0] item_time_high,
  output logic                  item_pop,
  input  logic [4:0]            window_k_setting,
  input  logic [15:0]           stall_bound,
  input  logic [15:0]           timeout_gap,
  input  logic                  fifo_full,
  input  logic                  fifo_low,
  input  logic                  merge_waiting,
  output logic                  word_valid,
  output logic [63:0]           word,
  output logic                  late_sent,
  output logic                  crc_sent,
  output logic                  timeout_dropped,
  output logic                  window_discarded,
  output logic                  item_discarded,
  output logic                  discarding,
  output logic                  busy
);

  // Window times are kept from bit 12 up, because k is at least 12.
  localparam int LOW_BITS = int'(WINDOW_K_MIN);
  localparam int WINDOW_BITS = TIME_BITS - LOW_BITS;
  localparam int SIZE_BITS = int'(WINDOW_K_MAX) - int'(WINDOW_K_MIN) + 1;

  logic [TIME_BITS-1:0] item_time;
  logic late;
  logic crc_error;
  logic timeout;

  logic have_window;
  logic [WINDOW_BITS-1:0] window_start;
  logic [SIZE_BITS-1:0] window_size;
  logic [4:0] window_k;
  logic window_open;
  logic [15:0] window_count;
  logic [WINDOW_BITS-1:0] window_number;
  logic loss_pending;

  logic have_forward;
  logic [TIME_BITS-1:0] forward_time;

  logic congested;
  logic [15:0] stall_count;
  logic skipping;
  logic trailer_held;
  logic [4:0] held_k;
  logic [15:0] held_count;
  logic [WINDOW_BITS-1:0] held_number;

  logic [WINDOW_BITS-1:0] end_distance;
  logic starts;
  logic [3:0] new_shift;
  logic [WINDOW_BITS-1:0] new_mask;
  logic [WINDOW_BITS-1:0] new_start;
  logic [TIME_BITS-1:0] gap_distance;
  logic gap_met;
  logic dropped;

  logic send_held;
  logic skip_item;
  logic word_free;
  logic close_window;
  logic open_window;
  logic needs_word;
  logic item_step;
  logic held_step;
  logic emit_trailer;
  logic emit_header;
  logic emit_hit;
  logic emit;
  logic window_start_now;
  logic hold_now;
  logic [63:0] word_next;

  logic count_step;
  logic forward_load;
  logic stall_step;
  logic window_clk;
  logic count_clk;
  logic forward_clk;
  logic stall_clk;
  logic held_clk;
  logic word_clk;

  // item fields
  assign item_time = {item_time_high, item_word[54:25]};
  assign late = item_word[61];
  assign crc_error = item_word[60];
  assign timeout = item_word[0];

  // Window end, modulo 2^48. The end is not stored but summed here with the
  // start, so that a new window needs no carry chain in its own cycle.
  assign end_distance = item_time[TIME_BITS-1:LOW_BITS] - window_start
                        - WINDOW_BITS'(window_size);
  assign starts = !late && (!have_window || !end_distance[WINDOW_BITS-1]);

  // window that the item would start
  assign new_shift = 4'(window_k_setting - WINDOW_K_MIN);
  assign new_mask = (WINDOW_BITS'(1) << new_shift) - 1'b1;
  assign new_start = item_time[TIME_BITS-1:LOW_BITS] & ~new_mask;

  // timeout forwarding gap, modulo 2^48
  assign gap_distance = item_time - forward_time;
  assign gap_met = !have_forward || gap_distance[TIME_BITS-1:26] != '0
                   || gap_distance[25:10] >= timeout_gap;
  assign dropped = timeout && (late || (!crc_error && !gap_met));

  // step of this cycle
  assign send_held = trailer_held && !discarding;
  assign skip_item = discarding || (skipping && !starts);
  assign word_free = !word_valid || !fifo_full;
  assign close_window = starts && window_open;
  assign open_window = !dropped && (starts || !window_open);
  assign needs_word = !skip_item && (close_window || !dropped);

  assign item_step = item_valid && !send_held && (!needs_word || word_free);
  assign held_step = send_held && word_free;
  assign emit_trailer = item_step && !skip_item && close_window;
  assign emit_header = item_step && !skip_item && !close_window && open_window;
  assign emit_hit = item_step && !skip_item && !close_window && !open_window && !dropped;
  assign emit = held_step || emit_trailer || emit_header || emit_hit;

  // The item stays in the epoch stage until its last word.
  assign item_pop = item_step && (skip_item || (close_window ? dropped : !open_window));

  assign window_start_now = item_step && starts;
  assign hold_now = discarding && window_open;

  // events for the top counters
  assign late_sent = emit_hit && late;
  assign crc_sent = emit_hit && crc_error;
  assign timeout_dropped = item_pop && dropped;
  assign item_discarded = item_pop && skip_item && !dropped;
  assign window_discarded = window_start_now && discarding;

  // current window
  assign window_number = window_start >> (window_k - WINDOW_K_MIN);

  // window start
  evb_clock_gate u_window_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(window_start_now),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      have_window <= 1'b0;
      window_start <= '0;
      window_size <= SIZE_BITS'(1);
      window_k <= WINDOW_K_RESET;
    end else begin
      have_window <= 1'b1;
      window_start <= new_start;
      window_size <= SIZE_BITS'(1) << new_shift;
      window_k <= window_k_setting;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
    end else if (hold_now) begin
      window_open <= 1'b0;
    end else if (emit_header) begin
      window_open <= 1'b1;
    end else if (window_start_now) begin
      window_open <= 1'b0;
    end
  end

  // hit count of the window
  assign count_step = window_start_now || (emit_hit && window_count != '1);

  evb_clock_gate u_count_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(count_step),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= '0;
    end else if (window_start_now) begin
      window_count <= '0;
    end else begin
      window_count <= window_count + 1'b1;
    end
  end

  // No header goes out while discarding, so the next one carries the loss.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loss_pending <= 1'b0;
    end else if (discarding) begin
      loss_pending <= 1'b1;
    end else if (emit_header) begin
      loss_pending <= 1'b0;
    end
  end

  // last forwarded on-time item
  assign forward_load = emit_hit && !late;

  evb_clock_gate u_forward_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(forward_load),
    .test_enable(scan_en),
    .gated_clk(forward_clk)
  );

  always_ff @(posedge forward_clk or negedge rst_n) begin
    if (!rst_n) begin
      have_forward <= 1'b0;
      forward_time <= '0;
    end else begin
      have_forward <= 1'b1;
      forward_time <= item_time;
    end
  end

  // congestion and stall bound
  // The count and discarding end only when the merge waits for a link with no
  // item. Ending them when the FIFO drains let a slow reader keep old items
  // inside the merge across repeated stall bounds.
  logic merge_wait;

  assign merge_wait = merge_waiting && !item_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      congested <= 1'b0;
    end else begin
      congested <= fifo_full || (congested && !fifo_low);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarding <= 1'b0;
    end else if (merge_wait) begin
      discarding <= 1'b0;
    end else if (congested && stall_count >= stall_bound) begin
      discarding <= 1'b1;
    end
  end

  // stall count
  assign stall_step = merge_wait || (congested && stall_count != '1);

  evb_clock_gate u_stall_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(stall_step),
    .test_enable(scan_en),
    .gated_clk(stall_clk)
  );

  always_ff @(posedge stall_clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_count <= '0;
    end else if (merge_wait) begin
      stall_count <= '0;
    end else begin
      stall_count <= stall_count + 1'b1;
    end
  end

  // After discarding, items stay dropped until a new window starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skipping <= 1'b0;
    end else if (discarding && merge_wait) begin
      skipping <= 1'b1;
    end else if (window_start_now && !discarding) begin
      skipping <= 1'b0;
    end
  end

  // trailer of a window cut by discarding
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trailer_held <= 1'b0;
    end else if (hold_now) begin
      trailer_held <= 1'b1;
    end else if (held_step) begin
      trailer_held <= 1'b0;
    end
  end

  // held trailer fields
  evb_clock_gate u_held_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(hold_now),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_k <= '0;
      held_count <= '0;
      held_number <= '0;
    end else begin
      held_k <= window_k;
      held_count <= window_count;
      held_number <= window_number;
    end
  end

  // output word
  always_comb begin
    if (held_step) begin
      word_next = {WORD_TRAILER, 1'b1, held_k, 4'b0, held_count, held_number};
    end else if (emit_trailer) begin
      word_next = {WORD_TRAILER, 1'b0, window_k, 4'b0, window_count, window_number};
    end else if (emit_header && starts) begin
      word_next = {WORD_HEADER, loss_pending, window_k_setting, 8'b0, new_start, LOW_BITS'(0)};
    end else if (emit_header) begin
      word_next = {WORD_HEADER, loss_pending, window_k, 8'b0, window_start, LOW_BITS'(0)};
    end else begin
      word_next = item_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= emit || (word_valid && fifo_full);
    end
  end

  // word register
  evb_clock_gate u_word_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(emit),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= word_next;
    end
  end

  assign busy = item_valid || word_valid || trailer_held || congested || discarding
                || stall_count != '0;

endmodule
