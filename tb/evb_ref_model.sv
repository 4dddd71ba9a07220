// Reference model of evb_top, written from the interface specification. It
// follows the link pins cycle by cycle up to the merge and matches the
// framer's words against the output stream as they arrive. Where the
// specification leaves an outcome to timing that the pins do not show (a
// flushed hit already in the merge tree, a write that meets an item, the
// point where discarding starts and ends, the place among the other items of
// a link's first item after reset or an enable, which does not hold the
// merge before it arrives, a LINK_ENABLE write that meets a silent timeout)
// every reading is kept as a hypothesis until the output decides between
// them.
//
// Rules as the interface states them since the ordering models: a link holds
// the merge from its first item after reset or an enable; the silent timer
// restarts on items with a good CRC and on an enable, and a 1 written to a
// link that stays enabled changes nothing unless it meets the timeout; every
// on-time item becomes the reference; the stall count clears, and
// discarding ends, only when the merge waits for a link.
module evb_ref_model
  import evb_tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic [511:0] link_data,
  input logic [31:0]  link_k,
  input logic [31:0]  link_valid,
  input logic [63:0]  out_data,
  input logic         out_valid,
  input logic         out_ready,
  input logic [7:0]   status_flags,
  input longint       measure_from,
  input longint       measure_to,
  input logic         latency_on
);

  // Allowances for timing that the specification leaves to the design, in cycles
  localparam int CAPACITY = 32 + evb_pkg::HEAD_DEPTH;
  // A level leaves reset on the second edge after rst_n rises (two-stage
  // synchronizer), so link words are taken from the third edge on.
  localparam int RESET_BLIND = 2;
  localparam int CFG_DELAY_MIN = 1;
  localparam int CFG_DELAY_MAX = 8;
  localparam int FRAMER_DELAY_MIN = 4;
  localparam int FLAG_DELAY = 14;
  localparam int READ_WINDOW = 12;
  // Register 0x01 of partition 0 (the CRC count of link 0) is read six cycles
  // after the request whatever the output does, and shows the errors of words
  // at the pins up to two cycles before that.
  localparam int FIXED_READ_LAG = 4;
  localparam int FLUSH_OPTIONAL = 16;
  localparam int POP_SLACK = 10;
  localparam int WRITE_DELAY = 10;
  localparam int STALL_SLACK = 40;
  localparam int FIFO_FULL_WORDS = 256 + 2;
  localparam int FIFO_PATH_WORDS = 256 + 3 + 2;
  localparam int DRAIN_SLACK = 6;
  localparam int MEASURE_DEADLINE = 150;
  localparam int HOLD_LIMIT = 200;
  // The first item of a link that does not hold the merge meets the other
  // items wherever the design's tree has them: it may pass items that the
  // model merged up to FLOAT_EARLY cycles before it arrived, and items that
  // arrived up to FLOAT_LATE cycles after it may pass it.
  localparam int FLOAT_EARLY = 32;
  localparam int FLOAT_LATE = 10;
  // A first item can also queue in a node behind a newer item that took the
  // node's buffer first, one delivered up to FLOAT_BEFORE cycles before it
  // or FLOAT_LATE after it, and then leaves after every item older than that.
  localparam int FLOAT_BEFORE = 64;
  // A link's first item may wait in the tree for links that start to hold
  // the merge on its way, so items older than it may still pass it. Since a
  // link's stamps rise, its next item cannot be older either, and the merge
  // need not wait for the link before it passes them.
  // A LINK_ENABLE write this close to a silent timeout may land before, in
  // or after the cycle of the timeout.
  localparam int AMBIG_JITTER = 6;
  // Discarding ends at a wait of the merge: the framer drains at most one
  // item a cycle before it, and a wait that lasts WAIT_LONG cycles after the
  // backlog could have drained at half that rate ends it.
  localparam int DRAIN_LAG = 8;
  localparam int DRAIN_MARGIN = 40;
  localparam int WAIT_LONG = 40;
  localparam int WAIT_END_LAG = 30;
  localparam int MAX_HYPOTHESES = 256;
  localparam int MAX_EXPANDED = 4096;
  // hypotheses kept after a word, those closest to the model's order first
  localparam int MAX_KEPT = 48;
  // floating items that one hypothesis may have passed over at a time
  localparam int MAX_DEFERRED = 4;
  localparam int MAX_STREAM_ERRORS = 40;
  localparam int MAX_REPORTS = 40;

  localparam int KIND_TRAILER = 0;
  localparam int KIND_HEADER = 1;
  localparam int KIND_ITEM = 2;

  localparam int EVENT_WINDOW_K = 0;
  localparam int EVENT_TIMEOUT_GAP = 1;
  localparam int EVENT_EPOCH_PRESET = 2;
  localparam int EVENT_CLEAR = 3;

  localparam int FLAG_SILENT = 0;
  localparam int FLAG_CRC = 1;
  localparam int FLAG_FRAMING = 2;
  localparam int FLAG_DROP = 3;
  localparam int FLAG_LOSS = 4;
  localparam int FLAG_LATE = 5;
  localparam int FLAG_DISCARDING = 6;
  localparam int FLAG_DUMP = 7;

  localparam int COUNT_DROP = 0;
  localparam int COUNT_CRC = 1;
  localparam int COUNT_FRAMING = 2;
  localparam int COUNT_SILENT = 3;

  // Framer state of one hypothesis
  typedef struct {
    logic [31:0] pos;
    logic [15:0] ver;
    logic [63:0] cut_groups;
    logic [4:0]  k_config;
    logic [15:0] gap_config;
    logic        reference_valid;
    logic [19:0] reference_stamp;
    logic [27:0] epoch;
    logic        window_valid;
    logic [47:0] window_start;
    logic [4:0]  window_k;
    logic        window_open;
    logic [15:0] window_count;
    logic        last_valid;
    logic [47:0] last_time;
    logic        before_last_valid;
    logic [47:0] before_last_time;
    logic [1:0]  mode;          // 0 writing, 1 discarding, 2 discarded until the next window start
    logic        held_valid;
    logic [63:0] held_word;
    logic        loss_pending;
    logic [15:0] late_sent;
    logic [15:0] crc_sent;
    logic [15:0] timeout_dropped;
    logic [15:0] dropped_low;   // twins that differ only in dropped timeout events keep the range
    logic [15:0] windows_discarded;
    logic [15:0] items_discarded;
    logic [1:0]  pending_count;
    logic [63:0] pending_word [3];
    logic [1:0]  pending_kind [3];
    logic [31:0] pending_item [3];
    logic        last_late;
    logic        last_crc;
    logic [31:0] measured;
    logic [7:0]  included [LINKS];
    logic [63:0] float_taken;   // floating items already taken, by float id
    logic [15:0] deviations;    // floating items taken out of the model's order
    logic [31:0] early_at;      // place at which a floating item was last taken ahead of its own
  } hypothesis_t;

  typedef struct {
    longint      at;
    int          kind;
    logic [31:0] value;
  } event_t;

  typedef struct {
    longint      at;
    logic [31:0] value;
  } change_t;

  typedef struct {
    int     flag;
    longint early;
    longint late;
  } cause_t;

  typedef struct {
    int          source;
    int          address;
    longint      request_time;
    logic [7:0]  number;
    hypothesis_t        low;
  } expect_status_t;

  typedef struct {
    longint at;
    int     words;
    logic   starts;
  } eager_item_t;

  // Run state. The loop bound link_count is a variable, because the simulator
  // unrolls constant loops around the inlined functions and the code explodes.
  logic   trace;
  int     trace_link;
  int     link_count;
  longint now;
  int     errors;
  int     reports;
  int     notes;
  int     since_release;
  int     reset_edges;
  int     edges_in_reset;
  logic   in_reset;

  // Link front ends
  logic        enabled [LINKS];
  logic        in_sync [LINKS];
  logic [15:0] group_word [LINKS][4];
  int          group_count [LINKS];
  logic        after_k [LINKS];
  logic        group_after_k [LINKS];
  logic        prev_group_good [LINKS];
  logic        slide [LINKS];
  logic        prev_hit_good [LINKS];
  logic [19:0] last_good_stamp [LINKS];
  logic [19:0] offset [LINKS];
  logic        silent_flag [LINKS];
  longint      timer_start [LINKS];
  longint      enabled_at [LINKS];
  longint      last_pop [LINKS];
  logic        moved_valid [LINKS];
  int          moved_index [LINKS];
  item_t       store [LINKS][$];
  item_t       waiting [LINKS];
  logic        waiting_valid [LINKS];
  logic [31:0] counter [LINKS][4];
  change_t     counter_history [LINKS*4][$];
  change_t     state_history [PARTS][$];
  int          optional_made [LINKS];
  logic        whole_flush [LINKS];
  int          flush_groups;
  logic        holds [LINKS];         // the link holds the merge: it delivered since its enable
  logic        float_recent [LINKS];  // the last item merged of the link is floating
  logic [19:0] float_stamp [LINKS];
  longint      float_merge_time [LINKS];
  logic        unsure [LINKS];        // an enable write met the link's silent timeout
  int          silent_slack [LINKS];  // silent disables that may or may not have happened
  longint      silent_at [LINKS];
  longint      silent_due_late [LINKS];
  logic [31:0] state_dontcare [PARTS];

  // Floating items: first items of links that did not hold the merge
  int          float_count;
  longint      float_index [64];
  logic        float_bound_ready [64];
  item_t       float_bound_item [64];
  int          float_ids [$];
  longint      merged_firm_total;
  longint      merged_firm_at [$];
  logic        wait_hist [$];
  logic        model_waiting;
  logic [63:0] suffix_groups [$];
  longint      total_steps;
  longint      total_expands;
  longint      steps_before;

  // Configuration seen on link 0
  logic [7:0]  cfg_address;
  logic [31:0] cfg_data;
  logic [7:0]  silent_limit;
  logic [15:0] stall_bound;
  event_t      events [$];

  // Merged items and the hypotheses that consume them
  item_t  merged [$];
  longint merged_base;
  longint dut_estimate;
  hypothesis_t   hypotheses [$];
  hypothesis_t   expanded [$];
  hypothesis_t   eager;
  longint eager_words;
  eager_item_t eager_recent [$];
  logic   eager_skipping;
  logic   stream_lost;
  int     stream_errors;

  // Output monitor
  longint      reads;
  longint      reads_at [$];
  longint      eager_at [$];
  logic [63:0] last_sent;
  logic        prev_valid;
  logic        prev_ready;
  logic [63:0] prev_data;
  longint      present_time;
  int          idle_cycles;
  int          quiet_cycles;
  logic        hold_reported;
  longint      rebase;
  longint      written_estimate;
  logic        estimate_valid;
  logic        congested_seen;
  longint      congested_start;
  longint      congested_reads;
  logic        stall_miss_reported;
  longint      stall_est;
  logic        rise_estimate_ok;
  longint      occ_rise;
  longint      reads_rise;
  longint      discard_high_at;
  longint      discard_c_firm [$];

  // Status dumps
  expect_status_t dump [$];
  logic [7:0]     dump_number;
  longint         dump_request_time;
  logic           dump_check_pending;
  longint         dump_check_time;

  // Discarding episodes and status pins
  change_t pin_history [8][$];
  cause_t  causes [$];
  longint  clears [$];
  longint  discard_rises [$];
  longint  discard_falls [$];
  int      discard_episodes;
  logic [7:0] prev_flags;

  // Figures
  longint latency_worst;
  int     latency_samples;
  longint words_observed;

  // ------------------------------------------------------------------
  // Reporting

  function automatic void fail(input string text);
    errors++;
    if (reports < MAX_REPORTS) begin
      reports++;
      $display("CHECK FAILED [cycle %0d] %s", now, text);
      if (reports == MAX_REPORTS)
        $display("CHECK FAILED [cycle %0d] further failures are counted but not printed", now);
    end
  endfunction

  function automatic void note(input string text);
    notes++;
    if (notes <= 20)
      $display("model note [cycle %0d] %s", now, text);
  endfunction

  // ------------------------------------------------------------------
  // Reset

  function automatic hypothesis_t fresh_hypothesis();
    hypothesis_t h;
    h.pos = 32'(merged_base);
    h.ver = '0;
    h.cut_groups = '0;
    h.reference_valid = 1'b0;
    h.reference_stamp = '0;
    h.epoch = '0;
    h.window_valid = 1'b0;
    h.window_start = '0;
    h.window_k = '0;
    h.window_open = 1'b0;
    h.window_count = '0;
    h.last_valid = 1'b0;
    h.last_time = '0;
    h.before_last_valid = 1'b0;
    h.before_last_time = '0;
    h.mode = '0;
    h.held_valid = 1'b0;
    h.held_word = '0;
    h.loss_pending = 1'b0;
    h.late_sent = '0;
    h.crc_sent = '0;
    h.timeout_dropped = '0;
    h.dropped_low = '0;
    h.windows_discarded = '0;
    h.items_discarded = '0;
    h.pending_count = '0;
    for (int j = 0; j < 3; j++) begin
      h.pending_word[j] = '0;
      h.pending_kind[j] = '0;
      h.pending_item[j] = '0;
    end
    h.last_late = 1'b0;
    h.last_crc = 1'b0;
    h.measured = '0;
    for (int n = 0; n < link_count; n++)
      h.included[n] = '0;
    h.float_taken = '0;
    h.deviations = '0;
    h.early_at = '1;
    h.k_config = 5'd12;
    h.gap_config = 16'd64;
    return h;
  endfunction

  function automatic void reset_model();
    for (int n = 0; n < link_count; n++) begin
      enabled[n] = 1'b1;
      in_sync[n] = 1'b0;
      group_count[n] = 0;
      after_k[n] = 1'b0;
      group_after_k[n] = 1'b0;
      prev_group_good[n] = 1'b0;
      slide[n] = 1'b0;
      prev_hit_good[n] = 1'b0;
      last_good_stamp[n] = '0;
      offset[n] = '0;
      silent_flag[n] = 1'b0;
      timer_start[n] = now;
      enabled_at[n] = -1000000;
      last_pop[n] = -1000;
      moved_valid[n] = 1'b0;
      moved_index[n] = 0;
      store[n].delete();
      waiting_valid[n] = 1'b0;
      optional_made[n] = 0;
      whole_flush[n] = 1'b0;
      holds[n] = 1'b0;
      float_recent[n] = 1'b0;
      unsure[n] = 1'b0;
      silent_slack[n] = 0;
      silent_at[n] = -1000000;
      silent_due_late[n] = -1000000;
      for (int kind = 0; kind < 4; kind++) begin
        counter[n][kind] = '0;
        counter_history[4*n+kind].delete();
        counter_history[4*n+kind].push_back('{now, 32'd0});
      end
    end
    for (int p = 0; p < PARTS; p++) begin
      state_history[p].delete();
      state_history[p].push_back('{now, 32'h0000_00FF});
      state_dontcare[p] = '0;
    end
    flush_groups = 0;
    float_count = 0;
    float_ids.delete();
    model_waiting = 1'b0;
    cfg_address = '0;
    cfg_data = '0;
    silent_limit = 8'd150;
    stall_bound = 16'd1024;
    events.delete();
    merged.delete();
    merged_base = 0;
    dut_estimate = 0;
    hypotheses.delete();
    hypotheses.push_back(fresh_hypothesis());
    eager = fresh_hypothesis();
    eager_recent.delete();
    eager_skipping = 1'b0;
    stream_lost = 1'b0;
    stream_errors = 0;
    last_sent = '0;
    prev_valid = 1'b0;
    prev_ready = 1'b0;
    prev_data = '0;
    idle_cycles = 0;
    quiet_cycles = 0;
    hold_reported = 1'b0;
    rebase = reads - eager_words;
    written_estimate = reads;
    estimate_valid = 1'b1;
    congested_seen = 1'b0;
    stall_miss_reported = 1'b0;
    stall_est = 0;
    rise_estimate_ok = 1'b0;
    discard_high_at = -1000000;
    discard_c_firm.delete();
    dump.delete();
    dump_check_pending = 1'b0;
    for (int b = 0; b < 8; b++)
      pin_history[b].delete();
    causes.delete();
    clears.delete();
    discard_rises.delete();
    discard_falls.delete();
    discard_episodes = 0;
    prev_flags = '0;
  endfunction

  // ------------------------------------------------------------------
  // Counters, their history and the flags they raise

  function automatic logic [31:0] state_value(input int p);
    logic [31:0] value;
    value = '0;
    for (int i = 0; i < 8; i++) begin
      value[i] = enabled[8*p+i];
      value[8+i] = in_sync[8*p+i];
      value[16+i] = silent_flag[8*p+i];
    end
    return value;
  endfunction

  function automatic void record_state(input int p);
    logic [31:0] value;
    value = state_value(p);
    if (state_history[p][$].value != value)
      state_history[p].push_back('{now, value});
  endfunction

  function automatic void add_cause(input int flag, input longint early, input longint late);
    cause_t cause;
    cause.flag = flag;
    cause.early = early;
    cause.late = late;
    causes.push_back(cause);
  endfunction

  function automatic void count(input int n, input int kind, input int step);
    logic [31:0] value;
    if (step == 0)
      return;
    value = sat_add(counter[n][kind], step);
    if (value != counter[n][kind]) begin
      counter[n][kind] = value;
      counter_history[4*n+kind].push_back('{now, value});
    end
    case (kind)
      COUNT_DROP: add_cause(FLAG_DROP, now + 1, now + FLAG_DELAY);
      COUNT_CRC: add_cause(FLAG_CRC, now + 1, now + FLAG_DELAY);
      COUNT_FRAMING: add_cause(FLAG_FRAMING, now + 1, now + FLAG_DELAY);
      default: ;
    endcase
  endfunction

  function automatic void counter_clear();
    for (int p = 0; p < PARTS; p++)
      state_dontcare[p] &= 32'h0000_FFFF;
    for (int n = 0; n < link_count; n++) begin
      silent_flag[n] = 1'b0;
      silent_slack[n] = 0;
      for (int kind = 0; kind < 4; kind++) begin
        if (counter[n][kind] != 0) begin
          counter[n][kind] = '0;
          counter_history[4*n+kind].push_back('{now, 32'd0});
        end
      end
    end
    for (int p = 0; p < PARTS; p++)
      record_state(p);
    clears.push_back(now);
    events.push_back('{now, EVENT_CLEAR, 32'd0});
  endfunction

  // ------------------------------------------------------------------
  // Link queues and the merge

  function automatic void drop_waiting(input int n);
    if (!waiting_valid[n])
      return;
    if (now - last_pop[n] <= POP_SLACK) begin
      // The slot that the model freed a moment ago may not be free in the
      // design yet, so either hit may be the one that was kept.
      note($sformatf("link %0d: drop close to a queue pop, both hits kept as optional", n));
      waiting[n].optional = 1'b1;
      waiting[n].grouped = 1'b0;
      store[n].push_back(waiting[n]);
      optional_made[n]++;
      add_cause(FLAG_DROP, now + 1, now + 1000000);
      if (moved_valid[n]) begin
        for (int j = 0; j < store[n].size(); j++) begin
          if (j == moved_index[n] && !store[n][j].optional) begin
            store[n][j].optional = 1'b1;
            store[n][j].grouped = 1'b0;
            optional_made[n]++;
          end
        end
      end
    end else begin
      count(n, COUNT_DROP, 1);
    end
    waiting_valid[n] = 1'b0;
  endfunction

  function automatic void queue_item(input int n, input item_t item);
    if (store[n].size() < CAPACITY) begin
      store[n].push_back(item);
    end else begin
      drop_waiting(n);
      waiting[n] = item;
      waiting_valid[n] = 1'b1;
    end
  endfunction

  function automatic void flush(input int n);
    int kept;
    int limit;
    item_t item;
    item_t rest [$];
    kept = 0;
    limit = whole_flush[n] ? 0 : FLUSH_OPTIONAL;
    whole_flush[n] = 1'b0;
    flush_groups++;
    foreach (store[n][j]) begin
      item = store[n][j];
      if (item.optional) begin
        rest.push_back(item);
      end else if (kept < limit) begin
        // The oldest hits may already be in the merge tree, which delivers them.
        item.optional = 1'b1;
        item.grouped = 1'b1;
        item.group = 6'(flush_groups);
        rest.push_back(item);
        optional_made[n]++;
        add_cause(FLAG_DROP, now + 1, now + 1000000);
        kept++;
      end else begin
        count(n, COUNT_DROP, 1);
      end
    end
    store[n] = rest;
    if (waiting_valid[n]) begin
      count(n, COUNT_DROP, 1);
      waiting_valid[n] = 1'b0;
    end
  endfunction

  // Hits that the model merged a moment ago may still sit in the design's
  // head buffer when the disable takes effect there, and be flushed.
  function automatic void recent_optional(input int n);
    longint lowest;
    lowest = longint'(hypotheses[0].pos);
    foreach (hypotheses[j])
      if (longint'(hypotheses[j].pos) < lowest)
        lowest = longint'(hypotheses[j].pos);
    for (int j = merged.size() - 1; j >= 0; j--) begin
      if (longint'(merged[j].dut_time) + POP_SLACK < now || merged_base + j < lowest)
        break;
      if (merged[j].link == 5'(n) && !merged[j].optional) begin
        merged[j].optional = 1'b1;
        merged[j].grouped = 1'b1;
        merged[j].group = 6'(flush_groups + 1);
        optional_made[n]++;
        add_cause(FLAG_DROP, now + 1, now + 1000000);
      end
    end
  endfunction

  function automatic void disable_link(input int n);
    recent_optional(n);
    enabled[n] = 1'b0;
    holds[n] = 1'b0;
    in_sync[n] = 1'b0;
    group_count[n] = 0;
    slide[n] = 1'b0;
    flush(n);
  endfunction

  function automatic void enable_link(input int n);
    enabled[n] = 1'b1;
    holds[n] = 1'b0;
    in_sync[n] = 1'b0;
    group_count[n] = 0;
    after_k[n] = 1'b0;
    prev_group_good[n] = 1'b0;
    slide[n] = 1'b0;
    timer_start[n] = now;
    enabled_at[n] = now;
  endfunction

  // Whether a LINK_ENABLE write now may meet the silent timeout of link n in
  // the design, before, in or after its cycle. The model knows neither the
  // prescaler phase nor the exact delays of the write and of the delivery.
  function automatic logic enable_meets_timeout(input int n);
    longint due_early;
    longint due_late;
    if (silent_limit == 0 && enabled[n])
      return 1'b0;
    if (enabled[n]) begin
      due_early = timer_start[n] + 16 * (longint'(silent_limit) - 1) + 1;
      due_late = timer_start[n] + 16 * longint'(silent_limit);
    end else if (silent_at[n] > now - 64) begin
      due_early = silent_at[n];
      due_late = silent_due_late[n];
    end else begin
      return 1'b0;
    end
    return now + CFG_DELAY_MAX + AMBIG_JITTER >= due_early && now + CFG_DELAY_MIN <= due_late + AMBIG_JITTER;
  endfunction

  // The silent disable that the model recorded for link n may not have
  // happened in the design: its count, flags and cause become open.
  function automatic void silent_open(input int n, input logic counted);
    logic [31:0] value;
    if (counted && counter[n][COUNT_SILENT] != 0 && counter[n][COUNT_SILENT] != 32'd65535) begin
      value = counter[n][COUNT_SILENT] - 32'd1;
      counter[n][COUNT_SILENT] = value;
      counter_history[4*n+COUNT_SILENT].push_back('{now, value});
    end
    silent_slack[n]++;
    foreach (causes[c])
      if (causes[c].flag == FLAG_SILENT && causes[c].late < now + 1000000 && causes[c].early >= now - 64)
        causes[c].late = now + 1000000;
    add_cause(FLAG_SILENT, now, now + 1000000);
    state_dontcare[n / 8] |= (32'h0001_0101 << (n % 8));
    note($sformatf("link %0d: LINK_ENABLE write meets its silent timeout, count and flags left open", n));
  endfunction

  // A 1 written to a link in the cycle of its timeout enables it again with a
  // fresh timer, and it holds the merge only from its next item. A write just
  // before or after the timeout leaves the link disabled (before: by the
  // timeout that follows) or enables it from 0. The bench then writes the bit
  // again after the timeout and sends a K word before the next hit, which
  // brings every case to the same state.
  function automatic void enable_unsure(input int n);
    if (!enabled[n]) begin
      silent_open(n, 1'b1);
      enabled[n] = 1'b1;
    end else begin
      silent_open(n, 1'b0);
      recent_optional(n);
      foreach (store[n][j]) begin
        if (!store[n][j].optional) begin
          store[n][j].optional = 1'b1;
          store[n][j].grouped = 1'b0;
          optional_made[n]++;
          add_cause(FLAG_DROP, now + 1, now + 1000000);
        end
      end
    end
    holds[n] = 1'b0;
    in_sync[n] = 1'b0;
    group_count[n] = 0;
    after_k[n] = 1'b0;
    prev_group_good[n] = 1'b0;
    slide[n] = 1'b0;
    timer_start[n] = now;
    enabled_at[n] = now;
    unsure[n] = 1'b1;
  endfunction

  function automatic void set_enable(input int n, input logic value);
    logic meets;
    meets = enable_meets_timeout(n);
    if (!value) begin
      if (meets && enabled[n]) begin
        disable_link(n);
        silent_open(n, 1'b0);
      end else if (meets) begin
        silent_open(n, 1'b1);
      end else if (enabled[n]) begin
        disable_link(n);
      end
      unsure[n] = 1'b0;
      state_dontcare[n / 8] &= ~(32'h0000_0101 << (n % 8));
    end else if (meets) begin
      enable_unsure(n);
    end else if (!enabled[n]) begin
      enable_link(n);
    end else if (unsure[n]) begin
      // the link may have timed out after the first write: enabled from 0 now
      holds[n] = 1'b0;
      in_sync[n] = 1'b0;
      group_count[n] = 0;
      after_k[n] = 1'b0;
      prev_group_good[n] = 1'b0;
      slide[n] = 1'b0;
      timer_start[n] = now;
      enabled_at[n] = now;
    end
    // a 1 written to a link that stays enabled changes nothing, and its timer runs on
  endfunction

  function automatic void merge();
    int best;
    int merged_now;
    int words;
    item_t item;
    merged_now = 0;
    forever begin
      best = -1;
      for (int n = 0; n < link_count; n++)
        if (store[n].size() > 0
            && (best < 0 || goes_first(store[n][0].payload[55:36], n, store[best][0].payload[55:36], best)))
          best = n;
      if (best < 0)
        return;
      // The merge waits for every link that holds it. The first item of a
      // link may still be on its way up the tree, where older items pass it.
      for (int n = 0; n < link_count; n++) begin
        if (holds[n] && store[n].size() == 0) begin
          if (float_recent[n] && goes_first(store[best][0].payload[55:36], best, float_stamp[n], n))
            continue;
          return;
        end
      end
      item = store[best].pop_front();
      item.merge_time = 32'(now);
      words = eager_take(item);
      // the framer takes at most one item and writes at most one word a cycle
      dut_estimate = dut_estimate + (words > 1 ? words : 1);
      if (dut_estimate < now + 2)
        dut_estimate = now + 2;
      item.dut_time = 32'(dut_estimate);
      if (silent_limit != 0 && enabled[best] && !item.optional
          && timer_start[best] + 16 * (longint'(silent_limit) - 1) + 1 <= dut_estimate + 16 + 6 + POP_SLACK) begin
        // the design may disable this link before the item leaves its head buffer
        item.optional = 1'b1;
        item.grouped = 1'b0;
        optional_made[best]++;
        add_cause(FLAG_DROP, now + 1, now + 1000000);
      end
      item.eligible = item.word_time == 32'(now) && merged_now == 0
                      && (merged.size() == 0 || longint'(merged[merged.size()-1].merge_time) + 3 < now);
      item.firm_before = 32'(merged_firm_total);
      if (!item.optional)
        merged_firm_total++;
      float_recent[best] = item.floating;
      float_stamp[best] = item.payload[55:36];
      float_merge_time[best] = now;
      if (item.floating) begin
        item.float_id = 6'(float_count);
        float_count++;
        float_index[item.float_id] = merged_base + merged.size();
        float_bound_ready[item.float_id] = 1'b0;
        float_ids.push_back(int'(item.float_id));
        foreach (hypotheses[j])
          hypotheses[j].float_taken[item.float_id] = 1'b0;
      end
      merged.push_back(item);
      merged_now++;
      if (trace)
        $display("model [cycle %0d] merged %0d: link %0d stamp %h%s%s%s", now, merged_base + merged.size() - 1,
                 best, item.payload[55:36], item.payload[11] ? " timeout" : "", item.optional ? " optional" : "",
                 item.floating ? " floating" : "");
      last_pop[best] = now;
      moved_valid[best] = 1'b0;
      if (moved_index[best] > 0)
        moved_index[best]--;
      if (waiting_valid[best]) begin
        store[best].push_back(waiting[best]);
        waiting_valid[best] = 1'b0;
        moved_valid[best] = 1'b1;
        moved_index[best] = store[best].size() - 1;
      end
    end
  endfunction

  // The merge waits for a link: one that holds it has no item, or none holds
  // it and no item is held.
  function automatic logic merge_waits();
    logic any_holds;
    logic any_item;
    any_holds = 1'b0;
    any_item = 1'b0;
    for (int n = 0; n < link_count; n++) begin
      if (holds[n] && store[n].size() == 0)
        return 1'b1;
      any_holds |= holds[n];
      any_item |= store[n].size() != 0;
    end
    return !any_holds && !any_item;
  endfunction

  // The output must not run idle while a merged hit waits. Only hits that
  // every hypothesis writes are judged, so no optional hits, no timeout
  // events and no discarding.
  function automatic void hold_check();
    longint newest;
    item_t item;
    quiet_cycles = out_valid ? 0 : quiet_cycles + 1;
    if (out_valid)
      hold_reported = 1'b0;
    if (stream_lost || hold_reported || quiet_cycles < HOLD_LIMIT || now - discard_high_at < 2 * HOLD_LIMIT)
      return;
    newest = merged_base;
    foreach (hypotheses[j]) begin
      if (hypotheses[j].mode != 2'd0)
        return;
      if (longint'(hypotheses[j].pos) > newest)
        newest = longint'(hypotheses[j].pos);
    end
    for (longint index = newest; index < merged_base + merged.size(); index++) begin
      item = merged_at(index);
      if (longint'(item.merge_time) + HOLD_LIMIT > now)
        break;
      if (!item.optional && !item.payload[11]) begin
        hold_reported = 1'b1;
        fail($sformatf("output idle for %0d cycles, but the hit of link %0d with stamp %h merged in cycle %0d is not out",
                       quiet_cycles, item.link, item.payload[55:36], item.merge_time));
        return;
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Link front end

  function automatic void deliver(input int n, input logic [63:0] hit, input logic good);
    item_t item;
    logic [19:0] stamp;
    if (good) begin
      stamp = hit[63:44] + offset[n];
      last_good_stamp[n] = stamp;
    end else begin
      stamp = last_good_stamp[n];
    end
    item.payload = {stamp, hit[43:8]};
    item.optional = 1'b0;
    item.grouped = 1'b0;
    item.group = '0;
    item.merge_time = '0;
    item.dut_time = '0;
    item.eligible = 1'b0;
    item.link = 5'(n);
    item.crc = !good;
    item.word_time = 32'(now);
    item.floating = !holds[n];
    item.float_id = '0;
    item.firm_before = '0;
    // only an item with a good CRC restarts the silent timer
    if (good)
      timer_start[n] = now;
    holds[n] = 1'b1;
    if (unsure[n]) begin
      unsure[n] = 1'b0;
      state_dontcare[n / 8] &= ~(32'h0000_0101 << (n % 8));
    end
    queue_item(n, item);
  endfunction

  function automatic void start_hunting(input int n);
    in_sync[n] = 1'b0;
    after_k[n] = 1'b0;
    prev_group_good[n] = 1'b0;
    slide[n] = 1'b0;
  endfunction

  function automatic void link_word(input int n, input logic k, input logic [15:0] data);
    logic [63:0] hit;
    logic good;
    if (n == trace_link)
      $display("model [cycle %0d] link %0d word k %0b data %h: enabled %0b sync %0b count %0d slide %0b after_k %0b framing %0d crc %0d",
               now, n, k, data, enabled[n], in_sync[n], group_count[n], slide[n], after_k[n],
               counter[n][COUNT_FRAMING], counter[n][COUNT_CRC]);
    if (!enabled[n])
      return;
    if (k) begin
      if (group_count[n] > 0)
        count(n, COUNT_FRAMING, 1);
      group_count[n] = 0;
      after_k[n] = 1'b1;
      slide[n] = 1'b0;
      prev_group_good[n] = 1'b0;
      return;
    end
    if (!in_sync[n] && slide[n]) begin
      slide[n] = 1'b0;
      after_k[n] = 1'b0;
      count(n, COUNT_FRAMING, 1);
      return;
    end
    if (group_count[n] == 0)
      group_after_k[n] = after_k[n];
    after_k[n] = 1'b0;
    group_word[n][group_count[n]] = data;
    group_count[n]++;
    if (group_count[n] < 4)
      return;
    group_count[n] = 0;
    hit = {group_word[n][0], group_word[n][1], group_word[n][2], group_word[n][3]};
    good = crc_good(hit);
    if (!in_sync[n]) begin
      if (good && (group_after_k[n] || prev_group_good[n])) begin
        in_sync[n] = 1'b1;
        prev_hit_good[n] = 1'b1;
        deliver(n, hit, 1'b1);
      end else begin
        count(n, COUNT_FRAMING, 1);
        prev_group_good[n] = good;
        slide[n] = !good;
      end
    end else if (good) begin
      prev_hit_good[n] = 1'b1;
      deliver(n, hit, 1'b1);
    end else begin
      count(n, COUNT_CRC, 1);
      if (prev_hit_good[n]) begin
        prev_hit_good[n] = 1'b0;
        deliver(n, hit, 1'b0);
      end else begin
        start_hunting(n);
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Configuration and requests from link 0

  function automatic void config_write(input logic [7:0] address, input logic [31:0] data);
    if (address < 8'h20) begin
      offset[address] = data[19:0];
    end else if (address < 8'h24) begin
      for (int i = 0; i < 8; i++)
        set_enable(8 * (address - 8'h20) + i, data[i]);
    end else if (address == REG_SILENT_LIMIT) begin
      silent_limit = data[7:0];
    end else if (address == REG_WINDOW_K) begin
      events.push_back('{now, EVENT_WINDOW_K, data});
    end else if (address == REG_STALL_BOUND) begin
      stall_bound = data[15:0];
    end else if (address == REG_TIMEOUT_GAP) begin
      events.push_back('{now, EVENT_TIMEOUT_GAP, data});
    end else if (address == REG_EPOCH_PRESET) begin
      events.push_back('{now, EVENT_EPOCH_PRESET, data});
    end
  endfunction

  function automatic void status_request();
    expect_status_t entry;
    if (dump.size() != 0)
      return;
    dump_number++;
    dump_request_time = now;
    entry.request_time = now;
    entry.number = dump_number;
    entry.low = hypotheses[0];
    foreach (hypotheses[j]) begin
      if (hypotheses[j].late_sent < entry.low.late_sent) entry.low.late_sent = hypotheses[j].late_sent;
      if (hypotheses[j].crc_sent < entry.low.crc_sent) entry.low.crc_sent = hypotheses[j].crc_sent;
      if (hypotheses[j].dropped_low < entry.low.timeout_dropped) entry.low.timeout_dropped = hypotheses[j].dropped_low;
      if (hypotheses[j].windows_discarded < entry.low.windows_discarded)
        entry.low.windows_discarded = hypotheses[j].windows_discarded;
      if (hypotheses[j].items_discarded < entry.low.items_discarded) entry.low.items_discarded = hypotheses[j].items_discarded;
    end
    for (int source = 0; source < 5; source++) begin
      for (int address = 0; address < (source < 4 ? 33 : 6); address++) begin
        entry.source = source;
        entry.address = address;
        dump.push_back(entry);
      end
    end
  endfunction

  function automatic void link0_k(input logic [7:0] code, input logic [7:0] payload);
    case (code)
      K_CFG_ADDR: cfg_address = payload;
      K_CFG_DATA0: cfg_data[7:0] = payload;
      K_CFG_DATA1: cfg_data[15:8] = payload;
      K_CFG_DATA2: cfg_data[23:16] = payload;
      K_CFG_DATA3: begin
        cfg_data[31:24] = payload;
        config_write(cfg_address, cfg_data);
      end
      K_STATUS: status_request();
      K_CLEAR: counter_clear();
      default: ;
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Silent-link timers

  function automatic void silent_timers();
    longint due;
    if (silent_limit == 0)
      return;
    for (int n = 0; n < link_count; n++) begin
      if (!enabled[n])
        continue;
      // The prescaler phase is not visible, so the model disables at the
      // earliest cycle and the flag check allows the latest.
      due = timer_start[n] + 16 * (longint'(silent_limit) - 1) + 1;
      if (now >= due) begin
        silent_at[n] = now;
        silent_due_late[n] = timer_start[n] + 16 * longint'(silent_limit);
        disable_link(n);
        silent_flag[n] = 1'b1;
        count(n, COUNT_SILENT, 1);
        add_cause(FLAG_SILENT, now, now + 16 + 6 + FLAG_DELAY);
        record_state(n / 8);
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Framer

  function automatic logic [15:0] sat16(input logic [15:0] value);
    return value == 16'hFFFF ? value : value + 16'd1;
  endfunction

  function automatic logic at_or_past_end(input logic [47:0] time48, input logic [47:0] start, input logic [4:0] k);
    logic [47:0] diff;
    diff = time48 - (start + (48'd1 << k));
    return !diff[47];
  endfunction

  function automatic logic [63:0] trailer_word(input hypothesis_t h);
    logic [47:0] number;
    number = h.window_start >> h.window_k;
    return {2'b10, 1'b0, h.window_k, 4'b0, h.window_count, number[35:0]};
  endfunction

  function automatic logic same(input hypothesis_t a, input hypothesis_t b);
    if (a.pos != b.pos || a.ver != b.ver || a.cut_groups != b.cut_groups || a.k_config != b.k_config
        || a.gap_config != b.gap_config || a.reference_valid != b.reference_valid || a.reference_stamp != b.reference_stamp
        || a.epoch != b.epoch || a.window_valid != b.window_valid || a.window_start != b.window_start || a.window_k != b.window_k
        || a.window_open != b.window_open || a.window_count != b.window_count || a.last_valid != b.last_valid
        || a.last_time != b.last_time || a.before_last_valid != b.before_last_valid
        || a.before_last_time != b.before_last_time || a.mode != b.mode || a.held_valid != b.held_valid
        || a.held_word != b.held_word || a.loss_pending != b.loss_pending || a.late_sent != b.late_sent
        || a.crc_sent != b.crc_sent
        || a.windows_discarded != b.windows_discarded || a.items_discarded != b.items_discarded
        || a.pending_count != b.pending_count || a.measured != b.measured || a.float_taken != b.float_taken)
      return 1'b0;
    for (int j = 0; j < 3; j++)
      if (a.pending_word[j] != b.pending_word[j] || a.pending_kind[j] != b.pending_kind[j])
        return 1'b0;
    for (int n = 0; n < link_count; n++)
      if (a.included[n] != b.included[n])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void push_word(inout hypothesis_t h, input logic [63:0] word, input int kind, input logic [31:0] index);
    h.pending_word[h.pending_count] = word;
    h.pending_kind[h.pending_count] = 2'(kind);
    h.pending_item[h.pending_count] = index;
    h.pending_count++;
  endfunction

  function automatic void pop_word(inout hypothesis_t h);
    h.pending_word[0] = h.pending_word[1];
    h.pending_word[1] = h.pending_word[2];
    h.pending_kind[0] = h.pending_kind[1];
    h.pending_kind[1] = h.pending_kind[2];
    h.pending_item[0] = h.pending_item[1];
    h.pending_item[1] = h.pending_item[2];
    h.pending_word[2] = '0;
    h.pending_kind[2] = '0;
    h.pending_item[2] = '0;
    h.pending_count--;
  endfunction

  function automatic void apply_event(inout hypothesis_t h, input event_t e);
    case (e.kind)
      EVENT_WINDOW_K: h.k_config = e.value[4:0] < 5'd12 ? 5'd12 : (e.value[4:0] > 5'd20 ? 5'd20 : e.value[4:0]);
      EVENT_TIMEOUT_GAP: h.gap_config = e.value[15:0];
      EVENT_EPOCH_PRESET: h.epoch = e.value[27:0];
      EVENT_CLEAR: begin
        h.late_sent = '0;
        h.crc_sent = '0;
        h.timeout_dropped = '0;
        h.dropped_low = '0;
        h.windows_discarded = '0;
        h.items_discarded = '0;
      end
      default: ;
    endcase
    h.ver++;
  endfunction

  function automatic logic measured_item(input item_t item, input longint t_now);
    return longint'(item.word_time) >= measure_from && longint'(item.word_time) < measure_to
           && t_now - longint'(item.word_time) <= MEASURE_DEADLINE;
  endfunction

  // Takes one merged item through the epoch stage and the framer rules.
  // Returns whether the item started a window.
  function automatic logic take(inout hypothesis_t h, input item_t item, input logic [31:0] index, input longint t_now);
    logic [19:0] stamp;
    logic        timeout;
    logic        late;
    logic        start;
    logic [27:0] epoch;
    logic [47:0] time48;
    logic [47:0] gap;
    logic [63:0] word;
    logic [10:0] monitor;
    stamp = item.payload[55:36];
    timeout = item.payload[11];
    monitor = item.payload[10:0];

    // epoch
    late = h.reference_valid && older(stamp, h.reference_stamp);
    if (late) begin
      epoch = stamp > h.reference_stamp ? h.epoch - 28'd1 : h.epoch;
    end else begin
      // every on-time item, CRC-flagged or not, becomes the reference
      epoch = h.reference_valid && stamp < h.reference_stamp ? h.epoch + 28'd1 : h.epoch;
      h.reference_valid = 1'b1;
      h.reference_stamp = stamp;
      h.epoch = epoch;
    end
    time48 = {epoch, stamp};

    // rule 1: window start
    start = !late && (!h.window_valid || at_or_past_end(time48, h.window_start, h.window_k));
    if (start) begin
      if (h.window_open)
        push_word(h, trailer_word(h), KIND_TRAILER, index);
      if (h.mode == 2'd1)
        h.windows_discarded = sat16(h.windows_discarded);
      else if (h.mode == 2'd2)
        h.mode = 2'd0;
      h.window_valid = 1'b1;
      h.window_k = h.k_config;
      h.window_start = time48 & ~((48'd1 << h.k_config) - 48'd1);
      h.window_open = 1'b0;
      h.window_count = '0;
    end

    // rule 2: surplus and late timeout events
    gap = {22'd0, h.gap_config, 10'd0};
    if (timeout && (late || (!item.crc && h.last_valid && time48 - h.last_time < gap))) begin
      h.timeout_dropped = sat16(h.timeout_dropped);
      h.dropped_low = sat16(h.dropped_low);
      if (measured_item(item, t_now))
        h.measured++;
      return start;
    end

    // rule 3: write, or discard
    if (h.mode != 2'd0) begin
      h.items_discarded = sat16(h.items_discarded);
      h.loss_pending = 1'b1;
      return start;
    end
    if (!h.window_open) begin
      push_word(h, {2'b01, h.loss_pending, h.window_k, 8'd0, h.window_start}, KIND_HEADER, index);
      h.window_open = 1'b1;
      h.loss_pending = 1'b0;
    end
    word = {2'b00, late, item.crc, item.link, time48[29:0], item.payload[35:26],
            timeout ? monitor[10:6] : item.payload[25:21],
            timeout ? {monitor[5:0], 3'b000} : item.payload[20:12], timeout};
    push_word(h, word, KIND_ITEM, index);
    h.before_last_valid = h.last_valid;
    h.before_last_time = h.last_time;
    if (!late) begin
      h.last_valid = 1'b1;
      h.last_time = time48;
    end
    h.window_count = sat16(h.window_count);
    if (late)
      h.late_sent = sat16(h.late_sent);
    if (item.crc)
      h.crc_sent = sat16(h.crc_sent);
    h.last_late = late;
    h.last_crc = item.crc;
    if (item.optional)
      h.included[item.link] = h.included[item.link] + 8'd1;
    if (measured_item(item, t_now))
      h.measured++;
    return start;
  endfunction

  // Discarding starts at the word boundary that the hypothesis has reached.
  function automatic hypothesis_t discard_start(input hypothesis_t h);
    logic had_trailer;
    logic had_header;
    logic had_item;
    had_trailer = 1'b0;
    had_header = 1'b0;
    had_item = 1'b0;
    for (int j = 0; j < h.pending_count; j++) begin
      case (int'(h.pending_kind[j]))
        KIND_TRAILER: begin
          had_trailer = 1'b1;
          h.held_valid = 1'b1;
          h.held_word = h.pending_word[j] | (64'd1 << 61);
        end
        KIND_HEADER: had_header = 1'b1;
        default: had_item = 1'b1;
      endcase
    end
    if (had_item) begin
      h.last_valid = h.before_last_valid;
      h.last_time = h.before_last_time;
      h.window_count = h.window_count - 16'd1;
      if (h.last_late)
        h.late_sent = h.late_sent - 16'd1;
      if (h.last_crc)
        h.crc_sent = h.crc_sent - 16'd1;
      h.items_discarded = sat16(h.items_discarded);
    end
    if (!had_trailer && !had_header && h.window_open) begin
      h.held_valid = 1'b1;
      h.held_word = trailer_word(h) | (64'd1 << 61);
    end
    h.window_open = 1'b0;
    h.pending_count = '0;
    h.mode = 2'd1;
    h.loss_pending = 1'b1;
    return h;
  endfunction

  function automatic int versions_before(input longint limit);
    int count_before;
    count_before = 0;
    foreach (events[j])
      if (events[j].at < limit)
        count_before++;
    return count_before;
  endfunction

  function automatic item_t merged_at(input longint index);
    int offset_index;
    offset_index = int'(index - merged_base);
    return merged[offset_index];
  endfunction

  function automatic int eager_take(input item_t item);
    logic started;
    int target;
    int words;
    target = events.size();
    while (int'(eager.ver) < target)
      apply_event(eager, events[eager.ver]);
    started = take(eager, item, '0, now);
    words = eager.pending_count;
    if (started)
      eager_skipping = 1'b0;
    if (!eager_skipping)
      eager_words += words;
    eager.pending_count = '0;
    while (eager_recent.size() > 0 && eager_recent[0].at <= now - WRITE_DELAY - 2)
      void'(eager_recent.pop_front());
    eager_recent.push_back('{now, eager_skipping ? 0 : words, started});
    return words;
  endfunction

  // After discarding the framer drops every item up to the next window start
  // (interface description, Back-pressure and discarding).
  // The end lies a cycle before the pin falls, and items reach the framer more
  // than WRITE_DELAY cycles after the model merges them, so the items of the
  // last WRITE_DELAY + 2 cycles count as dropped up to the first that starts a
  // window; older words already count as written.
  function automatic void skip_after_discarding();
    int words;
    eager_skipping = 1'b1;
    foreach (eager_recent[j]) begin
      if (eager_recent[j].at <= now - WRITE_DELAY - 2)
        continue;
      if (eager_recent[j].starts) begin
        eager_skipping = 1'b0;
        break;
      end
      if (eager_recent[j].at <= now - WRITE_DELAY)
        continue;
      words = eager_recent[j].words;
      for (longint t = eager_recent[j].at; t < now; t++)
        eager_at[t] -= words;
      eager_words -= words;
      eager_recent[j].words = 0;
    end
  endfunction

  // Brings every hypothesis to a state with a word to offer, or to the end
  // of the merged items.
  // The newest item delivered around a floating item, behind which it may
  // queue: it then leaves after every item older than that one.
  function automatic item_t float_bound(input longint fidx);
    item_t x;
    item_t bound;
    item_t other;
    longint from;
    x = merged_at(fidx);
    if (float_bound_ready[x.float_id])
      return float_bound_item[x.float_id];
    bound = x;
    from = fidx - 256 < merged_base ? merged_base : fidx - 256;
    for (longint q = from; q < merged_base + merged.size(); q++) begin
      other = merged_at(q);
      if (other.link != x.link && longint'(other.word_time) >= longint'(x.word_time) - FLOAT_BEFORE
          && longint'(other.word_time) <= longint'(x.word_time) + FLOAT_LATE
          && goes_first(bound.payload[55:36], int'(bound.link), other.payload[55:36], int'(other.link)))
        bound = other;
    end
    for (int n = 0; n < link_count; n++) begin
      foreach (store[n][j]) begin
        other = store[n][j];
        if (n != int'(x.link) && longint'(other.word_time) >= longint'(x.word_time) - FLOAT_BEFORE
            && longint'(other.word_time) <= longint'(x.word_time) + FLOAT_LATE
            && goes_first(bound.payload[55:36], int'(bound.link), other.payload[55:36], int'(other.link)))
          bound = other;
      end
    end
    // every item of the window has arrived once it is over
    if (now > longint'(x.word_time) + FLOAT_LATE + 2) begin
      float_bound_ready[x.float_id] = 1'b1;
      float_bound_item[x.float_id] = bound;
    end
    return bound;
  endfunction

  // Whether an expanded hypothesis has the state of x already. The cheap
  // fields are compared first, in separate statements, so that the full
  // comparison runs only for likely twins.
  function automatic hypothesis_t groups_left(input hypothesis_t x);
    int index;
    logic [63:0] mask;
    index = int'(longint'(x.pos) - merged_base);
    mask = '0;
    if (index >= 0 && index < suffix_groups.size())
      mask = suffix_groups[index];
    else if (index < 0)
      mask = '1;
    x.cut_groups = x.cut_groups & mask;
    return x;
  endfunction

  function automatic logic is_duplicate(input hypothesis_t x);
    hypothesis_t twin;
    for (int j = 0; j < expanded.size(); j++) begin
      if (expanded[j].pos != x.pos)
        continue;
      if (expanded[j].pending_count != x.pending_count)
        continue;
      if (expanded[j].pending_word[0] != x.pending_word[0])
        continue;
      if (expanded[j].float_taken != x.float_taken)
        continue;
      if (expanded[j].reference_stamp != x.reference_stamp)
        continue;
      if (expanded[j].ver != x.ver)
        continue;
      if (same(expanded[j], x)) begin
        twin = expanded[j];
        if (x.dropped_low < twin.dropped_low)
          twin.dropped_low = x.dropped_low;
        if (x.timeout_dropped > twin.timeout_dropped)
          twin.timeout_dropped = x.timeout_dropped;
        if (x.deviations < twin.deviations)
          twin.deviations = x.deviations;
        expanded[j] = twin;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Flush groups that still have items at each place of the merged items
  function automatic void group_suffixes();
    logic [63:0] mask;
    suffix_groups.delete();
    mask = '0;
    for (int j = merged.size() - 1; j >= 0; j--) begin
      if (merged[j].optional && merged[j].grouped)
        mask[merged[j].group] = 1'b1;
      suffix_groups.push_front(mask);
    end
  endfunction

  function automatic int count_deferred(input hypothesis_t h);
    longint fidx;
    int deferred;
    deferred = 0;
    foreach (float_ids[f]) begin
      fidx = float_index[float_ids[f]];
      if (fidx < longint'(h.pos) && fidx >= merged_base && !h.float_taken[float_ids[f]])
        deferred++;
    end
    return deferred;
  endfunction

  // A floating item that the hypothesis passed over and has still to take
  function automatic logic has_deferred(input hypothesis_t h);
    longint fidx;
    foreach (float_ids[f]) begin
      fidx = float_index[float_ids[f]];
      if (fidx < longint'(h.pos) && fidx >= merged_base && !h.float_taken[float_ids[f]])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // A hash of the state of a hypothesis without a word to offer
  function automatic longint state_key(input hypothesis_t h);
    longint key;
    longint part [16];
    part[0] = longint'(h.pos);
    part[1] = longint'({h.ver, h.k_config, h.gap_config, h.mode, h.reference_valid, h.window_valid, h.window_open,
                        h.last_valid, h.before_last_valid, h.held_valid, h.loss_pending});
    part[2] = longint'(h.cut_groups);
    part[3] = longint'({h.reference_stamp, h.epoch});
    part[4] = longint'(h.window_start);
    part[5] = longint'({h.window_k, h.window_count});
    part[6] = longint'(h.last_time);
    part[7] = longint'(h.before_last_time);
    part[8] = longint'(h.held_word);
    part[9] = longint'({h.late_sent, h.crc_sent, h.windows_discarded, h.items_discarded});
    part[10] = longint'(h.float_taken);
    part[11] = longint'(h.measured);
    part[12] = longint'(h.timeout_dropped);
    part[13] = 0;
    for (int n = 0; n < link_count; n++)
      part[13] = part[13] * 31 + longint'(h.included[n]);
    part[14] = longint'({h.last_late, h.last_crc});
    part[15] = longint'(h.early_at);
    key = 64'hCBF2_9CE4_8422_2325;
    for (int j = 0; j < 16; j++) begin
      key = key ^ part[j];
      key = key * 64'h0000_0100_0000_01B3;
      key = key ^ (key >>> 29);
    end
    return key;
  endfunction

  function automatic void expand(input longint t_now);
    hypothesis_t work [$];
    logic seen [longint];
    longint key;
    hypothesis_t x;
    hypothesis_t y;
    item_t item;
    item_t fitem;
    item_t qitem;
    item_t bitem;
    int low_version;
    int high_version;
    int steps;
    int fid;
    longint fidx;
    logic started;
    logic duplicate;
    logic forced;
    logic ok;
    int deferred;
    work = hypotheses;
    expanded.delete();
    steps = 0;
    total_expands++;
    group_suffixes();
    high_version = versions_before(t_now - CFG_DELAY_MIN);
    seen.delete();
    while (work.size() > 0) begin
      x = work.pop_front();
      if (x.pending_count > 0) begin
        x = groups_left(x);
        duplicate = is_duplicate(x);
        if (!duplicate && expanded.size() < MAX_EXPANDED)
          expanded.push_back(x);
        continue;
      end
      // a state reached before on another path is taken on once
      x = groups_left(x);
      key = state_key(x);
      if (seen.exists(key))
        continue;
      seen[key] = 1'b1;
      if (x.mode == 2'd1 && x.held_valid) begin
        push_word(x, x.held_word, KIND_TRAILER, x.pos);
        x.held_valid = 1'b0;
        work.push_front(x);
        continue;
      end
      if (longint'(x.pos) >= merged_base + merged.size()) begin
        // a floating item passed over may come now
        foreach (float_ids[f]) begin
          fid = float_ids[f];
          fidx = float_index[fid];
          if (fidx < longint'(x.pos) && fidx >= merged_base && !x.float_taken[fid]
              && work.size() + expanded.size() < MAX_EXPANDED) begin
            y = x;
            y.float_taken[fid] = 1'b1;
            y.deviations++;
            void'(take(y, merged_at(fidx), 32'(fidx), t_now));
            work.push_back(y);
          end
        end
        x = groups_left(x);
        duplicate = is_duplicate(x);
        if (!duplicate && expanded.size() < MAX_EXPANDED)
          expanded.push_back(x);
        continue;
      end
      steps++;
      total_steps++;
      if (steps > 200000) begin
        note("hypothesis expansion cut short");
        break;
      end
      item = merged_at(longint'(x.pos));

      // configuration writes that meet this item
      low_version = versions_before(longint'(item.merge_time) + FRAMER_DELAY_MIN - CFG_DELAY_MAX);
      while (int'(x.ver) < low_version)
        apply_event(x, events[x.ver]);
      if (int'(x.ver) < high_version && work.size() + expanded.size() < MAX_HYPOTHESES) begin
        y = x;
        apply_event(y, events[y.ver]);
        work.push_back(y);
      end

      // a floating item taken already, ahead of its place
      if (item.floating && x.float_taken[item.float_id]) begin
        x.pos++;
        work.push_front(x);
        continue;
      end
      deferred = float_ids.size() > 0 ? count_deferred(x) : 0;

      // a floating item may be passed over and come later
      if (item.floating) begin
        if (work.size() + expanded.size() < MAX_EXPANDED && deferred < MAX_DEFERRED) begin
          y = x;
          y.pos++;
          work.push_back(y);
        end
        x.float_taken[item.float_id] = 1'b1;
      end

      // Floating items passed over: each may come before this item if it is
      // older, and must come before it if this item arrived clearly later.
      forced = 1'b0;
      foreach (float_ids[f]) begin
        fid = float_ids[f];
        fidx = float_index[fid];
        if (fidx >= longint'(x.pos) || fidx < merged_base || x.float_taken[fid])
          continue;
        fitem = merged_at(fidx);
        if (!goes_first(fitem.payload[55:36], int'(fitem.link), item.payload[55:36], int'(item.link)))
          continue;
        y = x;
        y.float_taken[fid] = 1'b1;
        y.deviations++;
        if (item.floating)
          y.float_taken[item.float_id] = 1'b0;
        void'(take(y, fitem, 32'(fidx), t_now));
        if (longint'(item.word_time) > longint'(fitem.word_time) + FLOAT_LATE) begin
          bitem = float_bound(fidx);
          if (!goes_first(item.payload[55:36], int'(item.link), bitem.payload[55:36], int'(bitem.link))) begin
            work.push_front(y);
            forced = 1'b1;
            break;
          end
        end
        if (work.size() + expanded.size() < MAX_EXPANDED)
          work.push_back(y);
      end
      if (forced)
        continue;

      // Floating items further on, which may pass this item and every item up
      // to their own place if they are older than all of them and arrived
      // soon after this item was merged.
      foreach (float_ids[f]) begin
        fid = float_ids[f];
        fidx = float_index[fid];
        if (fidx <= longint'(x.pos) || fidx >= merged_base + merged.size() || x.float_taken[fid])
          continue;
        fitem = merged_at(fidx);
        if (longint'(fitem.word_time) - longint'(item.merge_time) > FLOAT_EARLY || deferred > 0
            || x.early_at == x.pos)
          continue;
        ok = 1'b1;
        for (longint q = longint'(x.pos); q < fidx && ok; q++) begin
          qitem = merged_at(q);
          if (!(qitem.floating && x.float_taken[qitem.float_id] && q != longint'(x.pos))
              && !goes_first(fitem.payload[55:36], int'(fitem.link), qitem.payload[55:36], int'(qitem.link)))
            ok = 1'b0;
        end
        if (!ok || work.size() + expanded.size() >= MAX_EXPANDED)
          continue;
        y = x;
        y.float_taken[fid] = 1'b1;
        y.deviations++;
        y.early_at = x.pos;
        if (item.floating)
          y.float_taken[item.float_id] = 1'b0;
        void'(take(y, fitem, 32'(fidx), t_now));
        work.push_back(y);
      end

      // a flushed or dropped hit that may not come
      if (item.optional) begin
        y = x;
        y.pos++;
        if (item.grouped)
          y.cut_groups[item.group] = 1'b1;
        work.push_back(y);
        if (item.grouped && x.cut_groups[item.group])
          continue;
      end

      // discarding may have ended before any window start
      if (x.mode == 2'd1) begin
        y = x;
        y.mode = 2'd2;
        started = take(y, item, x.pos, t_now);
        y.pos++;
        if (started)
          work.push_back(y);
      end

      started = take(x, item, x.pos, t_now);
      x.pos++;
      work.push_front(x);
    end
  endfunction

  // One hypothesis taken on alone until it offers a word, optional items included
  function automatic hypothesis_t advance_alone(input hypothesis_t h);
    item_t item;
    int guard;
    guard = 0;
    while (h.pending_count == 0 && longint'(h.pos) < merged_base + merged.size() && guard < 1000) begin
      item = merged_at(longint'(h.pos));
      if (item.floating && h.float_taken[item.float_id]) begin
        h.pos++;
        continue;
      end
      if (item.floating)
        h.float_taken[item.float_id] = 1'b1;
      while (int'(h.ver) < versions_before(now - CFG_DELAY_MIN))
        apply_event(h, events[h.ver]);
      void'(take(h, item, h.pos, now));
      h.pos++;
      guard++;
    end
    return h;
  endfunction

  function automatic void trim_merged();
    longint lowest;
    lowest = longint'(hypotheses[0].pos);
    foreach (hypotheses[j])
      if (longint'(hypotheses[j].pos) < lowest)
        lowest = longint'(hypotheses[j].pos);
    while (merged.size() > 0 && merged_base + 64 < lowest) begin
      void'(merged.pop_front());
      merged_base++;
    end
    // a floating item that every hypothesis has taken and passed is settled
    begin
      int keep [$];
      logic open;
      foreach (float_ids[f]) begin
        open = float_index[float_ids[f]] >= merged_base;
        if (open) begin
          open = 1'b0;
          foreach (hypotheses[j])
            if (longint'(hypotheses[j].pos) <= float_index[float_ids[f]] || !hypotheses[j].float_taken[float_ids[f]])
              open = 1'b1;
        end
        if (open)
          keep.push_back(float_ids[f]);
      end
      float_ids = keep;
    end
  endfunction

  // ------------------------------------------------------------------
  // Output stream

  function automatic void item_matched(input hypothesis_t h, input logic [63:0] word);
    item_t item;
    longint latency;
    if (int'(h.pending_kind[0]) != KIND_ITEM)
      return;
    if (longint'(h.pending_item[0]) < merged_base)
      return;
    item = merged_at(longint'(h.pending_item[0]));
    if (word[61])
      add_cause(FLAG_LATE, longint'(item.merge_time) + 2, now + 2);
    if (latency_on && item.eligible) begin
      latency = present_time - longint'(item.word_time);
      latency_samples++;
      if (latency > latency_worst)
        latency_worst = latency;
    end
  endfunction

  // Items not optional that were merged before the first place of the hypotheses
  function automatic longint firm_at_pos(input hypothesis_t hs [$]);
    longint lowest;
    lowest = longint'(hs[0].pos);
    foreach (hs[j])
      if (longint'(hs[j].pos) < lowest)
        lowest = longint'(hs[j].pos);
    if (lowest >= merged_base + merged.size())
      return merged_firm_total;
    if (lowest < merged_base)
      lowest = merged_base;
    return longint'(merged_at(lowest).firm_before);
  endfunction

  function automatic void discard_confirmed(input logic [63:0] word, input longint c_firm);
    longint rise;
    longint fall;
    longint held;
    longint need;
    longint last_t;
    logic   waited;
    discard_episodes++;
    if (discard_rises.size() < discard_episodes) begin
      fail($sformatf("the stream shows discarding (%s) but status_flags[6] never rose for it", word_text(word)));
      return;
    end
    rise = discard_rises[discard_episodes-1];
    held = reads - reads_at[rise];
    if (held < 129 || held > 256 + 5 + DRAIN_SLACK)
      fail($sformatf("discarding started in cycle %0d with %0d words in the output path, expected 129 to 259",
                     rise, held));
    if (discard_falls.size() < discard_episodes) begin
      fail("discarding is seen ended in the stream but status_flags[6] is still high");
      return;
    end
    fall = discard_falls[discard_episodes-1];
    // Discarding ends in the cycle after the merge waits for a link. The
    // framer takes at most one item a cycle, so every item merged before the
    // wait must have had its cycle since the start.
    need = merged_firm_at[fall - DRAIN_LAG] - c_firm;
    if (fall - rise + DRAIN_MARGIN < need)
      fail($sformatf("discarding ended in cycle %0d, %0d cycles after it started, but %0d items merged before were still to be taken: the merge cannot have waited for a link",
                     fall, fall - rise, need));
    // A wait of the merge that lasts, once the backlog could have drained at
    // half a rate, ends it.
    last_t = fall - WAIT_LONG - WAIT_END_LAG;
    for (longint t = rise; t < last_t; t++) begin
      if (2 * (merged_firm_at[t] - c_firm) > t - rise)
        continue;
      waited = merged_firm_at[t + WAIT_LONG] == merged_firm_at[t];
      for (longint u = t; u <= t + WAIT_LONG && waited; u++)
        if (!wait_hist[u])
          waited = 1'b0;
      if (waited) begin
        fail($sformatf("discarding went on until cycle %0d, although the merge waited for a link with its backlog taken from cycle %0d",
                       fall, t));
        break;
      end
    end
    add_cause(FLAG_LOSS, rise - 2, rise + 20);
    $display("model: discarding episode %0d from cycle %0d to %0d confirmed by %s", discard_episodes, rise, fall,
             word_text(word));
    if (trace)
      $display("model: episode %0d: %0d items merged before its start, %0d before its end, %0d at the rise",
               discard_episodes, c_firm, merged_firm_at[fall], merged_firm_at[rise]);
  endfunction

  function automatic void observe_item_word(input logic [63:0] word);
    hypothesis_t done [$];
    hypothesis_t matched [$];
    hypothesis_t previous [$];
    hypothesis_t h;
    hypothesis_t x;
    string expected;
    logic recovered;
    if (stream_lost)
      return;
    previous = hypotheses;
    steps_before = total_steps;
    expand(now);
    if (trace && total_steps - steps_before > 100)
      $display("model [cycle %0d] expansion of %0d steps from %0d hypotheses", now, total_steps - steps_before,
               previous.size());
    done = expanded;
    if (trace)
      foreach (done[j])
        $display("model [cycle %0d]   hypothesis %0d: pos %0d deferred %0d deviations %0d next %s", now, j,
                 done[j].pos, count_deferred(done[j]), done[j].deviations,
                 done[j].pending_count > 0 ? word_text(done[j].pending_word[0]) : "none");
    foreach (done[j])
      if (done[j].pending_count > 0 && done[j].pending_word[0] == word)
        matched.push_back(done[j]);
    if (matched.size() == 0 && ((word[63:62] == 2'b10 && word[61]) || (word[63:62] == 2'b01 && word[61]))) begin
      hypotheses.delete();
      foreach (previous[j])
        hypotheses.push_back(discard_start(previous[j]));
      expand(now);
      done = expanded;
      foreach (done[j])
        if (done[j].pending_count > 0 && done[j].pending_word[0] == word)
          matched.push_back(done[j]);
      if (matched.size() > 0)
        discard_confirmed(word, firm_at_pos(previous));
      else
        hypotheses = previous;
    end
    if (matched.size() > 0) begin
      if (matched.size() > MAX_KEPT) begin
        matched.sort(m) with (int'(m.deviations));
        while (matched.size() > MAX_KEPT)
          void'(matched.pop_back());
      end
      item_matched(matched[0], word);
      hypotheses.delete();
      foreach (matched[j]) begin
        h = matched[j];
        pop_word(h);
        hypotheses.push_back(h);
      end
      trim_merged();
      return;
    end

    // mismatch: report against the first hypothesis, then resynchronise on the
    // observed word if it comes within the next few words of that hypothesis
    expected = "no word (the model has no item ready)";
    h = fresh_hypothesis();
    foreach (done[j]) begin
      if (done[j].pending_count > 0) begin
        h = done[j];
        expected = word_text(done[j].pending_word[0]);
        break;
      end
    end
    fail($sformatf("output word %0d: expected %s, seen %s", words_observed, expected, word_text(word)));
    stream_errors++;
    if (h.pending_count > 0) begin
      x = h;
      recovered = 1'b0;
      for (int skip = 0; skip < 6 && x.pending_count > 0; skip++) begin
        if (x.pending_word[0] == word) begin
          recovered = 1'b1;
          pop_word(x);
          break;
        end
        pop_word(x);
        x = advance_alone(x);
      end
      // found ahead: the words before it are missing; same type and link: a field differs;
      // otherwise the word is one the model does not have
      hypotheses.delete();
      if (recovered) begin
        hypotheses.push_back(x);
      end else if (word[63:62] == h.pending_word[0][63:62]
                   && (word[63:62] != 2'b00 || word[59:55] == h.pending_word[0][59:55])) begin
        pop_word(h);
        hypotheses.push_back(h);
      end else begin
        hypotheses.push_back(h);
      end
    end
    if (stream_errors >= MAX_STREAM_ERRORS) begin
      stream_lost = 1'b1;
      fail("too many differences, the rest of the output stream is not compared");
    end
  endfunction

  function automatic logic [31:0] history_at(input change_t history [$], input longint time_point);
    logic [31:0] held;
    held = history[0].value;
    foreach (history[j])
      if (history[j].at <= time_point)
        held = history[j].value;
    return held;
  endfunction

  function automatic logic history_holds(input change_t history [$], input longint from, input longint to,
                                         input logic [31:0] value, input logic [31:0] slack);
    logic [31:0] held;
    held = history[0].value;
    foreach (history[j]) begin
      if (history[j].at <= from)
        held = history[j].value;
      else if (history[j].at <= to && value >= history[j].value && value <= history[j].value + slack)
        return 1'b1;
    end
    return value >= held && value <= held + slack;
  endfunction

  // The state register, leaving out the bits that a write meeting a silent
  // timeout left open
  function automatic logic state_holds(input int p, input longint from, input longint to, input logic [31:0] value);
    logic [31:0] mask;
    logic [31:0] held;
    mask = ~state_dontcare[p];
    held = state_history[p][0].value;
    foreach (state_history[p][j]) begin
      if (state_history[p][j].at <= from)
        held = state_history[p][j].value;
      else if (state_history[p][j].at <= to && (value & mask) == (state_history[p][j].value & mask))
        return 1'b1;
    end
    return (value & mask) == (held & mask);
  endfunction

  function automatic hypothesis_t peek_silent(input hypothesis_t h, input logic apply_events);
    hypothesis_t x;
    hypothesis_t y;
    item_t item;
    int guard;
    x = h;
    guard = 0;
    while (x.pending_count == 0 && longint'(x.pos) < merged_base + merged.size() && guard < 20000) begin
      item = merged_at(longint'(x.pos));
      if (item.floating && x.float_taken[item.float_id]) begin
        x.pos++;
        guard++;
        continue;
      end
      while (apply_events && int'(x.ver) < versions_before(now - CFG_DELAY_MIN))
        apply_event(x, events[x.ver]);
      y = x;
      void'(take(y, item, x.pos, now));
      if (y.pending_count != 0)
        break;
      y.pos++;
      x = y;
      guard++;
    end
    return x;
  endfunction

  function automatic logic [15:0] top_counter(input hypothesis_t h, input int address);
    case (address)
      0: return h.late_sent;
      1: return h.crc_sent;
      2: return h.timeout_dropped;
      3: return h.windows_discarded;
      default: return h.items_discarded;
    endcase
  endfunction

  function automatic void observe_status(input logic [63:0] word);
    expect_status_t entry;
    hypothesis_t high;
    hypothesis_t other;
    logic [15:0] low_bound;
    logic [15:0] high_bound;
    logic [31:0] value;
    logic [31:0] slack;
    logic [31:0] expected;
    logic ok;
    int n;
    int kind;
    if (dump.size() == 0) begin
      fail($sformatf("status word without a status request: %s", word_text(word)));
      return;
    end
    entry = dump.pop_front();
    value = word[31:0];
    if (word[61:59] != 3'(entry.source) || word[55:48] != 8'(entry.address) || word[47:40] != entry.number
        || word[58:56] != 0 || word[39:32] != 0) begin
      fail($sformatf("status word %0d of the dump: expected source %0d address %0h request %0d, seen %s",
                     DUMP_WORDS - dump.size(), entry.source, entry.address, entry.number, word_text(word)));
    end else if (entry.source == 0 && entry.address == 1) begin
      expected = history_at(counter_history[1], entry.request_time + FIXED_READ_LAG);
      if (value != expected)
        fail($sformatf("status: link 0 CRC error count is %0d, expected %0d as read six cycles after the request in cycle %0d",
                       value, expected, entry.request_time));
    end else if (entry.source < 4 && entry.address < 32) begin
      n = 8 * entry.source + entry.address / 4;
      kind = entry.address % 4;
      slack = '0;
      if (kind == COUNT_DROP)
        slack = 32'(optional_made[n]) - 32'(hypotheses[0].included[n]);
      if (kind == COUNT_SILENT)
        slack = 32'(silent_slack[n]);
      ok = value[31:16] == 0 && history_holds(counter_history[4*n+kind], entry.request_time - READ_WINDOW, now,
                                               value, slack);
      if (!ok)
        fail($sformatf("status: link %0d %s count is %0d, expected %0d (request in cycle %0d)", n,
                       kind == 0 ? "drop" : kind == 1 ? "CRC error" : kind == 2 ? "framing error" : "silent",
                       value, counter[n][kind], entry.request_time));
    end else if (entry.source < 4) begin
      ok = state_holds(entry.source, entry.request_time - READ_WINDOW, now, value);
      if (!ok)
        fail($sformatf("status: partition %0d register 0x20 is %h, expected %h (enables, in sync, silent)",
                       entry.source, value, state_value(entry.source)));
    end else begin
      if (hypotheses[0].pending_count != 0)
        fail($sformatf("status word %s written between the words of one item", word_text(word)));
      // a clear during the dump clears only the registers not yet read
      high = peek_silent(hypotheses[0], 1'b1);
      low_bound = clear_near(entry.request_time - 40, now) ? 16'd0 : top_counter(entry.low, entry.address);
      high_bound = top_counter(high, entry.address);
      foreach (hypotheses[j]) begin
        for (int apply = 0; apply < 2; apply++) begin
          other = peek_silent(hypotheses[j], apply[0]);
          if (top_counter(other, entry.address) > high_bound)
            high_bound = top_counter(other, entry.address);
        end
      end
      if (entry.address < 5 && clear_near(entry.request_time, now)) begin
        // the read may fall before or after the clear, so only the width is known
        ok = value[31:16] == 0;
        if (!ok)
          fail($sformatf("status: top register %0d is %h, wider than 16 bits", entry.address, value));
      end else if (entry.address < 5) begin
        ok = value[31:16] == 0 && value[15:0] >= low_bound && value[15:0] <= high_bound;
        if (!ok)
          fail($sformatf("status: top register %0d is %0d, expected %0d to %0d", entry.address, value,
                         low_bound, high_bound));
      end else begin
        ok = value[31:28] == 0 && value[27:0] - entry.low.epoch <= high.epoch - entry.low.epoch;
        if (!ok)
          fail($sformatf("status: epoch count is %h, expected %h to %h", value, entry.low.epoch, high.epoch));
      end
    end
    if (dump.size() == 0) begin
      dump_check_pending = 1'b1;
      dump_check_time = now + 3;
    end
  endfunction

  function automatic void observe_word(input logic [63:0] word);
    if (trace)
      $display("model [cycle %0d] word %0d: %s (%0d hypotheses, %0d floating, %0d merged, %0d expanded)", now,
               words_observed, word_text(word), hypotheses.size(), float_ids.size(), merged.size(), expanded.size());
    if (word[63:62] == 2'b11)
      observe_status(word);
    else
      observe_item_word(word);
    words_observed++;
  endfunction

  // ------------------------------------------------------------------
  // Output FIFO estimate, for the stall bound

  // The framer writes at most one word a cycle and only while the FIFO path has room
  function automatic void words_written_estimate();
    longint index;
    longint produced;
    index = now - WRITE_DELAY;
    produced = index < 0 || index >= eager_at.size() ? rebase : eager_at[index] + rebase;
    if (written_estimate < produced && written_estimate < reads + FIFO_PATH_WORDS)
      written_estimate++;
  endfunction

  // The stall counter counts while the FIFO is congested and clears only when
  // the merge waits for a link with the framer empty, which the model takes as
  // a wait of its own merge once the framer has written every word produced.
  function automatic void fifo_estimate();
    longint occupancy;
    longint index;
    longint produced;
    if (out_valid || !out_ready)
      idle_cycles = 0;
    else
      idle_cycles++;
    if (idle_cycles >= 3 && status_flags[FLAG_DISCARDING] == 1'b0) begin
      rebase = reads - (now >= WRITE_DELAY ? eager_at[now - WRITE_DELAY] : 0);
      written_estimate = reads;
      estimate_valid = 1'b1;
      congested_seen = 1'b0;
      stall_est = 0;
    end
    if (!estimate_valid)
      return;
    words_written_estimate();
    occupancy = written_estimate - reads;
    index = now - WRITE_DELAY;
    produced = index < 0 || index >= eager_at.size() ? rebase : eager_at[index] + rebase;
    if (occupancy >= FIFO_FULL_WORDS) begin
      if (!congested_seen && stall_est == 0) begin
        congested_start = now;
        congested_reads = reads;
        stall_miss_reported = 1'b0;
      end
      congested_seen = 1'b1;
    end else if (occupancy <= 128) begin
      congested_seen = 1'b0;
    end
    if (model_waiting && status_flags[FLAG_DISCARDING] == 1'b0 && written_estimate >= produced
        && occupancy < FIFO_FULL_WORDS - 2) begin
      stall_est = 0;
      congested_start = now;
      congested_reads = reads;
    end else if (congested_seen) begin
      stall_est++;
    end
    if (stall_est > 0 && !stall_miss_reported && status_flags[FLAG_DISCARDING] == 1'b0
        && stall_est > longint'(stall_bound) + STALL_SLACK && reads - congested_reads <= 64) begin
      stall_miss_reported = 1'b1;
      fail($sformatf("output FIFO full since about cycle %0d with %0d reads since, but discarding did not start after %0d cycles",
                     congested_start, reads - congested_reads, stall_bound));
    end
  endfunction

  // ------------------------------------------------------------------
  // Status pins

  function automatic logic pin_at(input int bit_index, input longint time_point);
    logic value;
    value = 1'b0;
    foreach (pin_history[bit_index][j])
      if (pin_history[bit_index][j].at <= time_point)
        value = pin_history[bit_index][j].value[0];
    return value;
  endfunction

  function automatic logic clear_near(input longint from, input longint to);
    foreach (clears[j])
      if (clears[j] >= from && clears[j] <= to)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic longint last_clear_before(input longint time_point);
    longint last;
    last = -1000000;
    foreach (clears[j])
      if (clears[j] < time_point)
        last = clears[j];
    return last;
  endfunction

  function automatic void sample_flags();
    string names [8] = '{"silent", "crc", "framing", "drop", "loss", "late", "discarding", "dump"};
    for (int b = 0; b < 8; b++) begin
      if (status_flags[b] !== prev_flags[b]) begin
        pin_history[b].push_back('{now, 32'(status_flags[b])});
        if (b == FLAG_DISCARDING && status_flags[b]) begin
          discard_rises.push_back(now);
          if (estimate_valid && stall_est == 0 && !congested_seen)
            fail("status_flags[6] (discarding) rose although the output FIFO cannot have been full");
          else if (estimate_valid && (stall_est < longint'(stall_bound) - STALL_SLACK
                                      || stall_est > longint'(stall_bound) + STALL_SLACK))
            fail($sformatf("discarding started in cycle %0d, expected about %0d (stall count since cycle %0d, stall bound %0d)",
                           now, now - stall_est + stall_bound, congested_start, stall_bound));
          rise_estimate_ok = estimate_valid;
          occ_rise = written_estimate - reads;
          reads_rise = reads;
          estimate_valid = 1'b0;
          congested_seen = 1'b0;
          stall_est = 0;
        end
        if (b == FLAG_DISCARDING && !status_flags[b]) begin
          discard_falls.push_back(now);
          skip_after_discarding();
          // the counter clears with the end; if the FIFO is still congested it starts again from 0
          if (rise_estimate_ok) begin
            occ_rise = occ_rise - (reads - reads_rise);
            if (occ_rise < 0)
              occ_rise = 0;
            written_estimate = reads + occ_rise;
            rebase = written_estimate - (now >= WRITE_DELAY ? eager_at[now - WRITE_DELAY] : 0);
            estimate_valid = 1'b1;
            congested_seen = occ_rise > 128;
            congested_start = now;
            congested_reads = reads;
            stall_miss_reported = 1'b0;
          end
          stall_est = 0;
        end
        if (b == FLAG_DUMP && status_flags[b] && now - dump_request_time > 12)
          fail($sformatf("status_flags[7] (dump) rose in cycle %0d, %0d cycles after the last request", now,
                         now - dump_request_time));
      end
    end
    if ($isunknown(status_flags))
      fail($sformatf("status_flags is unknown: %b", status_flags));
    if (dump_check_pending && now >= dump_check_time) begin
      dump_check_pending = 1'b0;
      if (status_flags[FLAG_DUMP])
        fail("status_flags[7] (dump) still high after the last status word was sent");
      else if (pin_history[FLAG_DUMP].size() < 2
               || pin_history[FLAG_DUMP][$].at - pin_history[FLAG_DUMP][$-1].at < DUMP_WORDS - 1)
        fail("status_flags[7] (dump) was not high for the length of a dump");
    end
    prev_flags = status_flags;
  endfunction

  // Sticky flags are judged once the causes are known: every cause must
  // show on its pin by its latest cycle, every rise needs an earlier cause
  // and every fall a counter clear.
  function automatic void flag_checks();
    string names [6] = '{"silent", "crc", "framing", "drop", "loss", "late"};
    logic found;
    longint last_clear;
    longint first;
    for (int b = 0; b < 6; b++) begin
      first = -1;
      foreach (causes[c]) begin
        if (causes[c].flag != b)
          continue;
        if (first < 0)
          first = causes[c].early;
        if (causes[c].late > now || clear_near(causes[c].early - FLAG_DELAY, causes[c].late + FLAG_DELAY))
          continue;
        if (!pin_at(b, causes[c].late))
          fail($sformatf("status_flags[%0d] (%s) not set by cycle %0d for a cause in cycle %0d", b, names[b],
                         causes[c].late, causes[c].early));
      end
      foreach (pin_history[b][j]) begin
        if (pin_history[b][j].value[0]) begin
          found = 1'b0;
          last_clear = last_clear_before(pin_history[b][j].at);
          foreach (causes[c])
            if (causes[c].flag == b && causes[c].early <= pin_history[b][j].at
                && causes[c].late + FLAG_DELAY >= last_clear)
              found = 1'b1;
          if (!found)
            fail($sformatf("status_flags[%0d] (%s) rose in cycle %0d without a cause (first cause in cycle %0d)",
                           b, names[b], pin_history[b][j].at, first));
        end else if (!clear_near(pin_history[b][j].at - FLAG_DELAY, pin_history[b][j].at - 1)) begin
          fail($sformatf("status_flags[%0d] (%s) fell in cycle %0d without a counter clear", b, names[b],
                         pin_history[b][j].at));
        end
      end
    end
    if (discard_rises.size() != discard_episodes)
      fail($sformatf("status_flags[6] rose %0d times, the stream shows %0d discarding episodes",
                     discard_rises.size(), discard_episodes));
  endfunction

  // ------------------------------------------------------------------
  // End of a run, or of the traffic before a reset

  function automatic void stream_end_checks();
    hypothesis_t done [$];
    logic complete;
    if (!stream_lost) begin
      expand(now);
      done = expanded;
      complete = 1'b0;
      foreach (done[j])
        if (done[j].pending_count == 0 && !has_deferred(done[j]))
          complete = 1'b1;
      if (!complete && done.size() > 0)
        fail($sformatf("output ended early: expected %s next", word_text(done[0].pending_word[0])));
    end
    if (dump.size() != 0)
      fail($sformatf("status dump incomplete: %0d of %0d words missing", dump.size(), DUMP_WORDS));
  endfunction

  function automatic void finish();
    if (trace)
      $display("model: %0d expansions, %0d steps", total_expands, total_steps);
    stream_end_checks();
    flag_checks();
  endfunction

  function automatic longint measured_items();
    return longint'(hypotheses[0].measured);
  endfunction

  function automatic int dump_words_left();
    return dump.size();
  endfunction

  function automatic int drop_count(input int n);
    return int'(counter[n][COUNT_DROP]);
  endfunction

  function automatic logic hit_waiting(input int n);
    return waiting_valid[n];
  endfunction

  // The bench knows that none of the link's hits can have left its head
  // buffer, so the next flush drops every hit the link holds.
  function automatic void expect_whole_flush(input int n);
    whole_flush[n] = 1'b1;
  endfunction

  function automatic logic link_enabled(input int n);
    return enabled[n];
  endfunction

  function automatic logic link_in_sync(input int n);
    return in_sync[n];
  endfunction

  // ------------------------------------------------------------------
  // Cycle

  initial begin
    link_count = LINKS;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("trace_link=%d", trace_link))
      trace_link = -1;
    now = 0;
    errors = 0;
    reports = 0;
    notes = 0;
    reads = 0;
    since_release = 0;
    reset_edges = 0;
    edges_in_reset = 0;
    in_reset = 1'b0;
    dump_number = '0;
    dump_request_time = -1000;
    latency_worst = 0;
    latency_samples = 0;
    words_observed = 0;
    eager_words = 0;
    reads_at.push_back(0);
    eager_at.push_back(0);
    merged_firm_total = 0;
    merged_firm_at.push_back(0);
    wait_hist.push_back(1'b0);
    reset_model();
  end

  always @(posedge clk) begin
    now++;
    if (!rst_n) begin
      if (!in_reset) begin
        if (reset_edges > 0)
          flag_checks();
        in_reset = 1'b1;
        edges_in_reset = 0;
      end
      edges_in_reset++;
      reset_model();
      since_release = 0;
      dump_number = '0;
      reset_edges++;
      // judged from the second edge, as nothing defines the outputs before the reset has acted
      if (edges_in_reset > 2 && (out_valid !== 1'b0 || out_data !== '0 || status_flags !== '0))
        fail($sformatf("during reset: out_valid %b, out_data %h, status_flags %b", out_valid, out_data, status_flags));
    end else if (reset_edges == 0) begin
      // before the first reset
    end else begin
      in_reset = 1'b0;
      since_release++;
      if (since_release <= RESET_BLIND) begin
        if (out_valid !== 1'b0)
          fail("out_valid high while leaving reset");
        if (link_valid != 0)
          note($sformatf("link words in cycle %0d after reset, which the design may ignore", since_release));
      end else begin
        // output
        if ($isunknown(out_valid) || (out_valid && $isunknown(out_data)))
          fail($sformatf("output unknown: out_valid %b out_data %h", out_valid, out_data));
        if (prev_valid && !prev_ready && (!out_valid || out_data != prev_data))
          fail($sformatf("out_data changed or out_valid fell without a transfer: held %h, now valid %b data %h",
                         prev_data, out_valid, out_data));
        if (!out_valid && out_data != last_sent)
          fail($sformatf("out_data is %h while out_valid is low, expected the last word sent %h", out_data, last_sent));
        if (out_valid && (!prev_valid || prev_ready))
          present_time = now;
        if (out_valid && out_ready) begin
          observe_word(out_data);
          last_sent = out_data;
          reads++;
        end
        prev_valid = out_valid;
        prev_ready = out_ready;
        prev_data = out_data;

        // Link words first: a write takes effect three cycles after its last
        // K word, so every link still takes its word of this cycle as it was.
        for (int n = 0; n < link_count; n++)
          if (link_valid[n])
            link_word(n, link_k[n], link_data[16*n +: 16]);
        if (link_valid[0] && link_k[0])
          link0_k(link_data[15:8], link_data[7:0]);
        for (int p = 0; p < PARTS; p++)
          record_state(p);
        silent_timers();
        merge();
        model_waiting = merge_waits();
        hold_check();
      end
      if (status_flags[FLAG_DISCARDING] === 1'b1)
        discard_high_at = now;
      sample_flags();
    end
    reads_at.push_back(reads);
    eager_at.push_back(eager_words);
    merged_firm_at.push_back(merged_firm_total);
    wait_hist.push_back(model_waiting);
    if (rst_n && reset_edges > 0 && since_release > RESET_BLIND)
      fifo_estimate();
  end

endmodule
