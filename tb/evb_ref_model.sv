// Reference model of evb_top, written from the interface specification. It
// follows the link pins cycle by cycle up to the merge and matches the
// framer's words against the output stream as they arrive. Where the
// specification leaves an outcome to timing that the pins do not show (a
// flushed hit already in the merge tree, a write that meets an item, the
// point where discarding starts and ends) every reading is kept as a
// hypothesis until the output decides between them.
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
  localparam int FLUSH_OPTIONAL = 16;
  localparam int POP_SLACK = 10;
  localparam int WRITE_DELAY = 10;
  localparam int STALL_SLACK = 40;
  localparam int FIFO_FULL_WORDS = 256 + 2;
  localparam int FIFO_PATH_WORDS = 256 + 3 + 2;
  localparam int DRAIN_SLACK = 6;
  localparam int MEASURE_DEADLINE = 150;
  localparam int HOLD_LIMIT = 200;
  localparam int ENABLE_SLACK = 16;
  localparam int MAX_HYPOTHESES = 256;
  localparam int MAX_EXPANDED = 4096;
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
      for (int kind = 0; kind < 4; kind++) begin
        counter[n][kind] = '0;
        counter_history[4*n+kind].delete();
        counter_history[4*n+kind].push_back('{now, 32'd0});
      end
    end
    for (int p = 0; p < PARTS; p++) begin
      state_history[p].delete();
      state_history[p].push_back('{now, 32'h0000_00FF});
    end
    flush_groups = 0;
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
    for (int n = 0; n < link_count; n++) begin
      silent_flag[n] = 1'b0;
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
    in_sync[n] = 1'b0;
    group_count[n] = 0;
    slide[n] = 1'b0;
    flush(n);
  endfunction

  function automatic void enable_link(input int n);
    enabled[n] = 1'b1;
    in_sync[n] = 1'b0;
    group_count[n] = 0;
    after_k[n] = 1'b0;
    prev_group_good[n] = 1'b0;
    slide[n] = 1'b0;
    timer_start[n] = now;
    enabled_at[n] = now;
  endfunction

  function automatic void set_enable(input int n, input logic value);
    if (enabled[n] && !value)
      disable_link(n);
    else if (!enabled[n] && value)
      enable_link(n);
    else if (value)
      timer_start[n] = now;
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
      // A link enabled a moment ago does not hold hits delivered before it,
      // which may have passed its closed head buffer in the tree already.
      for (int n = 0; n < link_count; n++)
        if (enabled[n] && store[n].size() == 0 && longint'(store[best][0].word_time) > enabled_at[n] + ENABLE_SLACK)
          return;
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
      merged.push_back(item);
      merged_now++;
      if (trace)
        $display("model [cycle %0d] merged %0d: link %0d stamp %h%s%s", now, merged_base + merged.size() - 1,
                 best, item.payload[55:36], item.payload[11] ? " timeout" : "", item.optional ? " optional" : "");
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

  // The output must not run idle while a merged hit waits. Only hits that
  // every hypothesis writes are judged, so no optional hits, no timeout
  // events and no discarding.
  function automatic void hold_check();
    longint newest;
    item_t item;
    quiet_cycles = out_valid ? 0 : quiet_cycles + 1;
    if (out_valid)
      hold_reported = 1'b0;
    if (stream_lost || hold_reported || quiet_cycles < HOLD_LIMIT)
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
    timer_start[n] = now;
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
      if (hypotheses[j].timeout_dropped < entry.low.timeout_dropped) entry.low.timeout_dropped = hypotheses[j].timeout_dropped;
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
        || a.crc_sent != b.crc_sent || a.timeout_dropped != b.timeout_dropped
        || a.windows_discarded != b.windows_discarded || a.items_discarded != b.items_discarded
        || a.pending_count != b.pending_count || a.measured != b.measured)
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
      epoch = h.reference_valid && stamp < h.reference_stamp ? h.epoch + 28'd1 : h.epoch;
      if (!item.crc) begin
        h.reference_valid = 1'b1;
        h.reference_stamp = stamp;
        h.epoch = epoch;
      end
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
    eager_words += words;
    eager.pending_count = '0;
    return words;
  endfunction

  // Brings every hypothesis to a state with a word to offer, or to the end
  // of the merged items.
  function automatic void expand(input longint t_now);
    hypothesis_t work [$];
    hypothesis_t x;
    hypothesis_t y;
    item_t item;
    int low_version;
    int high_version;
    int steps;
    logic started;
    logic duplicate;
    work = hypotheses;
    expanded.delete();
    steps = 0;
    high_version = versions_before(t_now - CFG_DELAY_MIN);
    while (work.size() > 0) begin
      x = work.pop_front();
      if (x.pending_count > 0) begin
        duplicate = 1'b0;
        foreach (expanded[j])
          if (same(expanded[j], x))
            duplicate = 1'b1;
        if (!duplicate && expanded.size() < MAX_EXPANDED)
          expanded.push_back(x);
        continue;
      end
      if (x.mode == 2'd1 && x.held_valid) begin
        push_word(x, x.held_word, KIND_TRAILER, x.pos);
        x.held_valid = 1'b0;
        work.push_front(x);
        continue;
      end
      if (longint'(x.pos) >= merged_base + merged.size()) begin
        duplicate = 1'b0;
        foreach (expanded[j])
          if (same(expanded[j], x))
            duplicate = 1'b1;
        if (!duplicate && expanded.size() < MAX_EXPANDED)
          expanded.push_back(x);
        continue;
      end
      steps++;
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

  function automatic void discard_confirmed(input logic [63:0] word);
    longint rise;
    longint fall;
    longint held;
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
    held = reads - reads_at[fall];
    if (held < 128 - DRAIN_SLACK || held > 128 + 5 + DRAIN_SLACK)
      fail($sformatf("discarding ended in cycle %0d with %0d words in the output path, expected 128", fall, held));
    add_cause(FLAG_LOSS, rise - 2, rise + 20);
    $display("model: discarding episode %0d from cycle %0d to %0d confirmed by %s", discard_episodes, rise, fall,
             word_text(word));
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
    expand(now);
    done = expanded;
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
        discard_confirmed(word);
      else
        hypotheses = previous;
    end
    if (matched.size() > 0) begin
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

  function automatic hypothesis_t peek_silent(input hypothesis_t h, input logic apply_events);
    hypothesis_t x;
    hypothesis_t y;
    item_t item;
    int guard;
    x = h;
    guard = 0;
    while (x.pending_count == 0 && longint'(x.pos) < merged_base + merged.size() && guard < 64) begin
      item = merged_at(longint'(x.pos));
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
    end else if (entry.source < 4 && entry.address < 32) begin
      n = 8 * entry.source + entry.address / 4;
      kind = entry.address % 4;
      slack = '0;
      if (kind == COUNT_DROP)
        slack = 32'(optional_made[n]) - 32'(hypotheses[0].included[n]);
      ok = value[31:16] == 0 && history_holds(counter_history[4*n+kind], entry.request_time - READ_WINDOW, now,
                                               value, slack);
      if (!ok)
        fail($sformatf("status: link %0d %s count is %0d, expected %0d (request in cycle %0d)", n,
                       kind == 0 ? "drop" : kind == 1 ? "CRC error" : kind == 2 ? "framing error" : "silent",
                       value, counter[n][kind], entry.request_time));
    end else if (entry.source < 4) begin
      ok = history_holds(state_history[entry.source], entry.request_time - READ_WINDOW, now, value, '0);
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
      $display("model [cycle %0d] word %0d: %s", now, words_observed, word_text(word));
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

  function automatic void fifo_estimate();
    longint occupancy;
    if (out_valid || !out_ready)
      idle_cycles = 0;
    else
      idle_cycles++;
    if (idle_cycles >= 3 && status_flags[FLAG_DISCARDING] == 1'b0) begin
      rebase = reads - (now >= WRITE_DELAY ? eager_at[now - WRITE_DELAY] : 0);
      written_estimate = reads;
      estimate_valid = 1'b1;
      congested_seen = 1'b0;
    end
    if (!estimate_valid)
      return;
    words_written_estimate();
    occupancy = written_estimate - reads;
    if (!congested_seen && occupancy >= FIFO_FULL_WORDS) begin
      congested_seen = 1'b1;
      congested_start = now;
      congested_reads = reads;
      stall_miss_reported = 1'b0;
    end
    if (congested_seen && !stall_miss_reported && status_flags[FLAG_DISCARDING] == 1'b0
        && now > congested_start + stall_bound + STALL_SLACK && reads - congested_reads <= 64) begin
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
          if (!congested_seen)
            fail("status_flags[6] (discarding) rose although the output FIFO cannot have been full");
          else if (now < congested_start + stall_bound - STALL_SLACK || now > congested_start + stall_bound + STALL_SLACK)
            fail($sformatf("discarding started in cycle %0d, expected about %0d (FIFO full near cycle %0d, stall bound %0d)",
                           now, congested_start + stall_bound, congested_start, stall_bound));
          estimate_valid = 1'b0;
          congested_seen = 1'b0;
        end
        if (b == FLAG_DISCARDING && !status_flags[b])
          discard_falls.push_back(now);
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
        if (done[j].pending_count == 0)
          complete = 1'b1;
      if (!complete && done.size() > 0)
        fail($sformatf("output ended early: expected %s next", word_text(done[0].pending_word[0])));
    end
    if (dump.size() != 0)
      fail($sformatf("status dump incomplete: %0d of %0d words missing", dump.size(), DUMP_WORDS));
  endfunction

  function automatic void finish();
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

        // links
        for (int n = 0; n < link_count; n++) begin
          if (link_valid[n]) begin
            if (n == 0 && link_k[0])
              link0_k(link_data[15:8], link_data[7:0]);
            link_word(n, link_k[n], link_data[16*n +: 16]);
          end
        end
        for (int p = 0; p < PARTS; p++)
          record_state(p);
        silent_timers();
        merge();
        hold_check();
      end
      sample_flags();
    end
    reads_at.push_back(reads);
    eager_at.push_back(eager_words);
    if (rst_n && reset_edges > 0 && since_release > RESET_BLIND)
      fifo_estimate();
  end

endmodule
