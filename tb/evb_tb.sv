// Self-checking testbench of evb_top, one run per +test=NAME
module evb_tb;
  import evb_tb_pkg::*;

  localparam int MODE_OFF = 0;
  localparam int MODE_IDLE = 1;
  localparam int MODE_TRAFFIC = 2;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_SLOW = 2;
  localparam int READY_TOGGLE = 3;

  typedef struct packed {
    logic        k;
    logic [15:0] data;
    logic [31:0] at;
    logic        control;
    logic        hit_end;
  } link_word_t;

  // Fault applied to one planned hit of a link
  typedef struct packed {
    logic       k_before;
    logic       corrupt;
    logic [5:0] bit_index;
  } fault_t;

  // Pins
  logic         clk;
  logic         rst_n;
  logic [511:0] link_data;
  logic [31:0]  link_k;
  logic [31:0]  link_valid;
  logic [63:0]  out_data;
  logic         out_valid;
  logic         out_ready;
  logic [7:0]   status_flags;
  logic [17:0]  scan_out;

  // Run control. Loop bounds are variables so that the simulator does not unroll the loops.
  int     link_count;
  int     attempts;
  string  test;
  int     seed;
  real    period_ns;
  longint cycle;
  longint watchdog;
  int     bench_errors;
  longint measure_from;
  longint measure_to;
  logic   latency_on;
  logic [63:0] random_state;

  // Link stimulus
  link_word_t  words [LINKS][$];
  link_word_t  control_words [$];
  int          mode [LINKS];
  int          gap_low [LINKS];
  int          gap_high [LINKS];
  longint      next_item [LINKS];
  longint      last_planned [LINKS];
  longint      last_sent [LINKS];
  longint      pause_until [LINKS];
  logic [19:0] last_stamp [LINKS];
  logic [19:0] last_timeout [LINKS];
  longint      timeout_every [LINKS];
  longint      ahead [LINKS];
  logic [15:0] sent_tail [LINKS][$];
  int          drop_word [LINKS];
  int          k_inside [LINKS];
  fault_t      faults [LINKS][$];
  longint      lag_max;
  longint      stamp_base;
  longint      stamp_rate;
  longint      blocked_until;
  longint      quiet_until;
  longint      control_sent;
  longint      hits_sent;
  logic [511:0] next_data;
  logic [31:0]  next_k;
  logic [31:0]  next_valid;

  // Output side
  int     ready_mode;
  int     ready_period;
  longint transfers;
  longint hits_seen;
  logic   capture_on;
  logic   reset_seen = 1'b0;
  longint capture_time [$];
  logic [63:0] capture_word [$];

  // True time of every hit sent, by its fields, for the scenario checks.
  // The 48-bit time of the output is compared with it up to a whole number
  // of wraps, which the first item checked fixes; on-time items must leave
  // in true time order.
  longint truth [longint];
  logic   truth_on;
  logic   truth_anchored;
  logic [29:0] truth_offset;
  longint truth_last_on_time;
  logic   truth_last_valid;
  int     truth_checked;
  int     truth_missing;
  string  truth_name;

  evb_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(18'd0),
    .scan_out(scan_out),
    .link_data(link_data),
    .link_k(link_k),
    .link_valid(link_valid),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .status_flags(status_flags)
  );

  evb_ref_model u_model (
    .clk(clk),
    .rst_n(rst_n),
    .link_data(link_data),
    .link_k(link_k),
    .link_valid(link_valid),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .status_flags(status_flags),
    .measure_from(measure_from),
    .measure_to(measure_to),
    .latency_on(latency_on)
  );

  // ------------------------------------------------------------------
  // Helpers

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic longint random_range(input longint low, input longint high);
    if (high <= low)
      return low;
    return low + longint'(random32()) % (high - low + 1);
  endfunction

  function automatic void bench_fail(input string text);
    bench_errors++;
    if (bench_errors <= 20)
      $display("CHECK FAILED [cycle %0d] %s", cycle, text);
  endfunction

  function automatic logic [19:0] virtual_stamp(input int n, input longint at);
    return 20'(stamp_base + stamp_rate * at + ahead[n]);
  endfunction

  // The draws are made one by one, monitor first and chip last, so that every
  // simulator makes the same hits; sign-off's runs drew them in this order.
  function automatic logic [63:0] random_hit(input logic [19:0] stamp, input logic timeout);
    logic [10:0] monitor;
    logic [8:0]  amplitude;
    logic [4:0]  channel;
    logic [9:0]  chip;
    monitor = 11'(random32());
    amplitude = 9'(random32());
    channel = 5'(random32());
    chip = 10'(random32());
    return make_hit(stamp, chip, channel, amplitude, timeout, monitor);
  endfunction

  // The last data words that the link presents, sent or queued, since its last K word
  function automatic void link_tail(input int n, output logic [15:0] tail [$]);
    tail = sent_tail[n];
    foreach (words[n][j]) begin
      if (words[n][j].k) begin
        tail.delete();
      end else begin
        tail.push_back(words[n][j].data);
        if (tail.size() > 3)
          void'(tail.pop_front());
      end
    end
  endfunction

  // Every four consecutive words of a run that take in a new word, other than
  // the whole hit, fail the CRC
  function automatic logic misframes_bad(input logic [15:0] run [$], input int first_new, input int whole);
    int start;
    start = first_new > 3 ? first_new - 3 : 0;
    for (int s = start; s + 3 < run.size(); s++)
      if (s != whole && crc_good({run[s], run[s+1], run[s+2], run[s+3]}))
        return 1'b0;
    return 1'b1;
  endfunction

  // Whether the words of a hit, with a word left out at drop_at and a K word
  // before word k_at, frame a good CRC only where the whole hit lies
  function automatic logic clean_hit(input int n, input logic [63:0] hit, input int drop_at, input int k_at);
    logic [15:0] run [$];
    int first_new;
    int whole;
    link_tail(n, run);
    first_new = run.size();
    whole = -1;
    for (int j = 0; j < 4; j++) begin
      if (j == k_at) begin
        if (!misframes_bad(run, first_new, -1))
          return 1'b0;
        run.delete();
        first_new = 0;
      end
      if (j == 0 && drop_at < 0 && k_at <= 0)
        whole = run.size();
      if (j != drop_at)
        run.push_back(hit[63-16*j -: 16]);
    end
    return misframes_bad(run, first_new, whole);
  endfunction

  // A hit that no slipped or dropped word can frame into a good CRC. Word 0
  // is the top of the stamp, so only a stamp that may move (by 16 bins at a
  // time) can clear a window that ends on it.
  function automatic logic [63:0] fresh_hit(input int n, input logic [19:0] stamp, input logic timeout,
                                            input int drop_at = -1, input int k_at = -1, input int flip_at = -1,
                                            input logic movable = 1'b0);
    logic [63:0] hit;
    for (int attempt = 0; attempt < attempts; attempt++) begin
      if (movable && attempt > 0 && attempt % 8 == 0)
        stamp = stamp + 20'd16;
      hit = random_hit(stamp, timeout);
      if (flip_at >= 0)
        hit[flip_at] = !hit[flip_at];
      if (clean_hit(n, hit, drop_at, k_at))
        break;
    end
    if (movable && older(last_stamp[n], stamp))
      last_stamp[n] = stamp;
    return hit;
  endfunction

  function automatic logic [19:0] next_stamp(input int n, input logic [19:0] wanted);
    if (!older(last_stamp[n], wanted))
      wanted = last_stamp[n] + 20'd1;
    last_stamp[n] = wanted;
    return wanted;
  endfunction

  function automatic void queue_word(input int n, input logic k, input logic [15:0] data, input longint at,
                                     input logic hit_end);
    link_word_t w;
    w.k = k;
    w.data = data;
    w.at = 32'(at);
    w.control = 1'b0;
    w.hit_end = hit_end;
    words[n].push_back(w);
    if (at > last_planned[n])
      last_planned[n] = at;
  endfunction

  function automatic longint truth_key(input int n, input logic [19:0] stamp, input logic [9:0] chip,
                                       input logic [13:0] fields, input logic timeout);
    return {14'd0, 5'(n), stamp, chip, fields, timeout};
  endfunction

  // The unwrapped time of a stamp sent on link n with its first word in cycle at
  function automatic void record_truth(input int n, input logic [63:0] hit, input longint at);
    longint base;
    longint diff;
    logic [13:0] fields;
    base = stamp_base + stamp_rate * at + ahead[n];
    diff = longint'(20'(hit[63:44] - 20'(base)));
    if (diff >= HALF_WRAP)
      diff -= 2 * HALF_WRAP;
    fields = hit[19] ? {hit[18:8], 3'b000} : hit[33:20];
    truth[truth_key(n, hit[63:44], hit[43:34], fields, hit[19])] = base + diff;
  endfunction

  function automatic void queue_hit(input int n, input logic [63:0] hit, input longint first);
    record_truth(n, hit, first);
    for (int j = 0; j < 4; j++)
      queue_word(n, 1'b0, hit[63-16*j -: 16], first + 9 * j, j == 3 && crc_good(hit) && !hit[19]);
  endfunction

  function automatic void queue_k(input int n, input logic [7:0] code, input logic [7:0] payload, input longint at);
    queue_word(n, 1'b1, {code, payload}, at, 1'b0);
  endfunction

  // Plans the next item of a link in traffic or idle mode
  function automatic void plan_item(input int n, input logic timeout_only);
    longint first;
    logic [19:0] stamp;
    logic [19:0] now_stamp;
    logic timeout;
    logic [63:0] hit;
    fault_t fault;
    int slot;
    first = next_item[n];
    if (first < cycle + 2)
      first = cycle + 2;
    if (first < last_planned[n] + 9)
      first = last_planned[n] + 9;
    if (first < last_sent[n] + 9)
      first = last_sent[n] + 9;
    now_stamp = virtual_stamp(n, first);
    timeout = timeout_only || (timeout_every[n] > 0 && longint'(20'(now_stamp - last_timeout[n])) >= timeout_every[n]);
    if (timeout) begin
      stamp = next_stamp(n, now_stamp);
      last_timeout[n] = stamp;
    end else begin
      stamp = next_stamp(n, now_stamp - 20'(random_range(0, lag_max)));
    end
    fault = '0;
    if (faults[n].size() > 0)
      fault = faults[n].pop_front();
    if (fault.k_before)
      k_inside[n] = 0;
    hit = fresh_hit(n, stamp, timeout, drop_word[n], k_inside[n], fault.corrupt ? int'(fault.bit_index) : -1, 1'b1);
    record_truth(n, hit, first);
    slot = 0;
    for (int j = 0; j < 4; j++) begin
      if (j == k_inside[n]) begin
        queue_k(n, K_IDLE, 8'h00, first + 9 * slot);
        slot++;
        k_inside[n] = -1;
      end
      if (j == drop_word[n]) begin
        drop_word[n] = -1;
        continue;
      end
      queue_word(n, 1'b0, hit[63-16*j -: 16], first + 9 * slot, j == 3 && !timeout && crc_good(hit));
      slot++;
    end
    next_item[n] = first + random_range(gap_low[n], gap_high[n]);
  endfunction

  function automatic logic timeout_due(input int n);
    return timeout_every[n] > 0
           && longint'(20'(virtual_stamp(n, cycle + 2) - last_timeout[n])) >= timeout_every[n];
  endfunction

  // Decides the link words sampled in the next cycle
  function automatic void drive_links();
    link_word_t w;
    longint at;
    at = cycle + 1;
    next_valid = '0;
    next_k = '0;
    next_data = link_data;
    if (words[0].size() == 0 && control_words.size() > 0) begin
      while (control_words.size() > 0)
        words[0].push_back(control_words.pop_front());
    end
    for (int n = 0; n < link_count; n++) begin
      if (words[n].size() == 0) begin
        if (mode[n] == MODE_TRAFFIC && !(n == 0 && control_words.size() > 0))
          plan_item(n, 1'b0);
        else if (mode[n] == MODE_IDLE && timeout_due(n))
          plan_item(n, 1'b1);
      end
      if (at < blocked_until || at < pause_until[n] || at < last_sent[n] + 9 || (n != 0 && at < quiet_until))
        continue;
      if (words[n].size() > 0 && longint'(words[n][0].at) <= at) begin
        w = words[n].pop_front();
        next_valid[n] = 1'b1;
        next_k[n] = w.k;
        next_data[16*n +: 16] = w.data;
        last_sent[n] = at;
        if (w.k) begin
          sent_tail[n].delete();
        end else begin
          sent_tail[n].push_back(w.data);
          if (sent_tail[n].size() > 3)
            void'(sent_tail[n].pop_front());
        end
        if (w.control)
          control_sent = at;
        if (w.hit_end)
          hits_sent++;
      end else if (mode[n] == MODE_IDLE && (words[n].size() == 0 || longint'(words[n][0].at) > at + 9)) begin
        next_valid[n] = 1'b1;
        next_k[n] = 1'b1;
        next_data[16*n +: 16] = {K_IDLE, 8'(random32())};
        last_sent[n] = at;
        sent_tail[n].delete();
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Clock, driver and monitor

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.35;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The reset falls once before the first clock edge, so that it acts on
  // the synchronizers whatever state they power up in.
  initial begin
    rst_n = 1'b1;
    #0.1;
    rst_n = 1'b0;
  end

  always @(posedge clk) begin
    cycle++;
    if (cycle > watchdog) begin
      $display("CHECK FAILED watchdog: run %s did not finish by cycle %0d", test, watchdog);
      $display("BENCH FAIL");
      $finish;
    end
    drive_links();
    link_valid <= next_valid;
    link_k <= next_k;
    link_data <= next_data;
    case (ready_mode)
      READY_LOW: out_ready <= 1'b0;
      READY_SLOW: out_ready <= (cycle % ready_period) == 0;
      READY_TOGGLE: out_ready <= !out_ready;
      default: out_ready <= 1'b1;
    endcase
    if (!rst_n)
      reset_seen = 1'b1;
    if (reset_seen && rst_n && out_valid && out_ready) begin
      transfers++;
      if (out_data[63:62] == 2'b00 && !out_data[60] && !out_data[0])
        hits_seen++;
      if (capture_on) begin
        capture_time.push_back(cycle);
        capture_word.push_back(out_data);
      end
      if (truth_on && out_data[63:62] == 2'b00 && !out_data[60])
        truth_check(out_data);
    end
  end

  // The 48-bit time of a hit against the true time of the stimulus
  function automatic void truth_check(input logic [63:0] word);
    longint key;
    longint when;
    logic [29:0] offset;
    key = truth_key(int'(word[59:55]), word[44:25], word[24:15], word[14:1], word[0]);
    if (!truth.exists(key)) begin
      truth_missing++;
      if (truth_missing <= 3)
        $display("bench note [cycle %0d] %s: no true time for %s", cycle, truth_name, word_text(word));
      return;
    end
    when = truth[key];
    truth_checked++;
    offset = word[54:25] - 30'(when);
    if (offset[19:0] != 0) begin
      bench_fail($sformatf("%s: %s has the stamp %h, its true time is %h", truth_name, word_text(word), word[44:25],
                           20'(when)));
      return;
    end
    if (!truth_anchored) begin
      truth_anchored = 1'b1;
      truth_offset = offset;
    end else if (offset != truth_offset) begin
      bench_fail($sformatf("%s: 48-bit time of %s is %h, expected %h from its true time (%0d wraps off)", truth_name,
                           word_text(word), word[54:25], 30'(when) + truth_offset,
                           $signed(10'(offset[29:20] - truth_offset[29:20]))));
    end
    if (!word[61]) begin
      if (truth_last_valid && when < truth_last_on_time)
        bench_fail($sformatf("%s: on-time %s left after an on-time item %0d bins newer", truth_name, word_text(word),
                             truth_last_on_time - when));
      truth_last_valid = 1'b1;
      truth_last_on_time = when;
    end
  endfunction

  // Starts the truth checks of a scenario; the first hit checked fixes the wrap count
  function automatic void truth_start(input string name);
    truth_on = 1'b1;
    truth_anchored = 1'b0;
    truth_last_valid = 1'b0;
    truth_name = name;
    truth_checked = 0;
    truth_missing = 0;
  endfunction

  function automatic void truth_stop();
    truth_on = 1'b0;
    $display("%s: %0d hits checked against their true time, %0d without one", truth_name, truth_checked,
             truth_missing);
    if (truth_checked == 0)
      bench_fail($sformatf("%s: no hit was checked against its true time", truth_name));
  endfunction

  // ------------------------------------------------------------------
  // Scenario steps, all taken at the falling edge

  task automatic wait_cycles(input longint count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until(input longint target);
    while (cycle < target)
      @(negedge clk);
  endtask

  function automatic void set_links(input int first, input int last, input int new_mode, input int low, input int high);
    for (int n = first; n <= last; n++) begin
      mode[n] = new_mode;
      gap_low[n] = low;
      gap_high[n] = high;
    end
  endfunction

  // Every link opens with an idle K word, so the first hit after it syncs the link
  function automatic void start_links(input longint first);
    for (int n = 0; n < link_count; n++) begin
      queue_k(n, K_IDLE, 8'h00, first + n);
      next_item[n] = first + n + 9;
      last_timeout[n] = virtual_stamp(n, first) - 20'(random_range(0, timeout_every[n] > 0 ? timeout_every[n] : 0));
    end
  endfunction

  function automatic void clear_link(input int n);
    words[n].delete();
    last_planned[n] = last_sent[n];
  endfunction

  // Releases rst_n at the next falling edge. Edges 1 and 2 after the release
  // are still in reset, and the driver plans one edge ahead, so the links are
  // held from now until edge 3, or until an earlier edge to test the blind edges.
  task automatic release_reset(input int open_edge = 3);
    blocked_until = cycle + 1 + open_edge;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic reset_pulse(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length - 1) @(negedge clk);
    release_reset();
  endtask

  task automatic control(input logic [7:0] code, input logic [7:0] payload);
    link_word_t w;
    w.k = 1'b1;
    w.data = {code, payload};
    w.at = '0;
    w.control = 1'b1;
    w.hit_end = 1'b0;
    control_words.push_back(w);
  endtask

  task automatic config_write(input logic [7:0] address, input logic [31:0] data);
    control(K_CFG_ADDR, address);
    control(K_CFG_DATA0, data[7:0]);
    control(K_CFG_DATA1, data[15:8]);
    control(K_CFG_DATA2, data[23:16]);
    control(K_CFG_DATA3, data[31:24]);
  endtask

  task automatic control_wait();
    while (control_words.size() > 0)
      @(negedge clk);
    for (int guard = 0; guard < 200; guard++) begin
      logic pending;
      pending = 1'b0;
      foreach (words[0][j])
        if (words[0][j].control)
          pending = 1'b1;
      if (!pending)
        break;
      @(negedge clk);
    end
    @(negedge clk);
  endtask

  task automatic write_and_wait(input logic [7:0] address, input logic [31:0] data);
    config_write(address, data);
    control_wait();
    wait_cycles(12);
  endtask

  // A write that enables links takes effect a few cycles after its last K
  // word, and the model cannot tell whether a hit completed in between passed
  // the merge before the new links held it. So no link but link 0 sends a word
  // from the start of the write until 20 cycles after it. Link 0 needs no
  // pause, because its own words keep its hits 36 cycles or more from the last
  // K word of the write.
  task automatic quiet_write(input logic [7:0] address, input logic [31:0] data);
    quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
    config_write(address, data);
    control_wait();
    quiet_until = control_sent + 20;
  endtask

  task automatic links_quiet(input longint limit);
    logic busy;
    for (longint guard = 0; guard < limit; guard++) begin
      busy = control_words.size() > 0;
      for (int n = 0; n < link_count; n++)
        if (words[n].size() > 0)
          busy = 1'b1;
      if (!busy)
        break;
      @(negedge clk);
    end
  endtask

  // Waits until the given links have sent every word planned for them
  task automatic links_sent(input int first, input int last, input int step);
    logic busy;
    for (int guard = 0; guard < 100; guard++) begin
      busy = 1'b0;
      for (int n = first; n <= last; n += step)
        if (words[n].size() > 0)
          busy = 1'b1;
      if (!busy)
        break;
      @(negedge clk);
    end
  endtask

  // Ends the traffic: every link closes with a timeout event newer than
  // anything it sent, which lets every real item through the merge.
  task automatic close_traffic();
    logic [19:0] newest;
    set_links(0, LINKS - 1, MODE_OFF, 36, 36);
    links_quiet(2000);
    newest = last_stamp[0];
    for (int n = 1; n < link_count; n++)
      if (older(newest, last_stamp[n]))
        newest = last_stamp[n];
    for (int n = 0; n < link_count; n++) begin
      last_stamp[n] = newest + 20'd2000;
      queue_k(n, K_IDLE, 8'h00, cycle + 2 + n);
      queue_hit(n, fresh_hit(n, newest + 20'd2000, 1'b1), cycle + 11 + n);
    end
    links_quiet(200);
  endtask

  // Reads until the output has been idle for a while; discarding, which
  // writes nothing, does not count as idle
  task automatic drain_output(input longint quiet);
    longint idle;
    ready_mode = READY_HIGH;
    idle = 0;
    for (longint guard = 0; guard < 20000 && idle < quiet; guard++) begin
      @(negedge clk);
      idle = out_valid || status_flags[6] ? 0 : idle + 1;
    end
  endtask

  task automatic status_dump();
    control(K_STATUS, 8'h00);
    control_wait();
  endtask

  function automatic void print_time_figure(input string name, input longint at_cycle);
    $display("FIGURE %s %0d", name, longint'(real'(at_cycle) * period_ns));
  endfunction

  // ------------------------------------------------------------------
  // Runs

  // All links at the peak rate, then a backlog in the output FIFO
  task automatic run_workload();
    longint window;
    longint released;
    longint drained;
    longint delivered;
    set_links(0, LINKS - 1, MODE_TRAFFIC, 36, 36);
    start_links(cycle + 4);
    wait_cycles(600);

    // steady window of whole 36-cycle periods, in which every link completes exactly one item per period
    window = 36 * 200;
    measure_from = cycle;
    measure_to = cycle + window;
    print_time_figure("power_from_ns", measure_from);
    print_time_figure("power_to_ns", measure_to);
    wait_until(measure_to + 200);

    // backlog, then release with the links idle so that the FIFO drains
    ready_mode = READY_LOW;
    wait_cycles(280);
    set_links(0, LINKS - 1, MODE_IDLE, 36, 36);
    for (int n = 0; n < link_count; n++)
      timeout_every[n] = 60000;
    ready_mode = READY_HIGH;
    released = cycle;
    wait_until(released + 4);
    drained = transfers;
    wait_until(released + 204);
    drained = transfers - drained;
    wait_cycles(400);
    close_traffic();
    drain_output(200);

    delivered = u_model.measured_items();
    $display("workload: %0d items of the window delivered within the deadline, %0d hits sent, %0d hits seen",
             delivered, hits_sent, hits_seen);
    $display("FIGURE hits_per_kcycle %0d", delivered * 1000 / window);
    $display("FIGURE lost_hits %0d", hits_sent - hits_seen);
    $display("FIGURE drain_words_per_kcycle %0d", drained * 1000 / 200);
    if (delivered * 1000 / window < 888)
      bench_fail($sformatf("throughput %0d items per 1000 cycles, below 888", delivered * 1000 / window));
    if (hits_sent != hits_seen)
      bench_fail($sformatf("%0d hits sent, %0d delivered", hits_sent, hits_seen));
    if (drained < 200)
      bench_fail($sformatf("FIFO drain gave %0d words in 200 cycles", drained));
  endtask

  // One latency case: every link but the measured one holds a head, then
  // the measured link brings the oldest hit.
  longint round_base;

  task automatic latency_round(input int measured, input int next_measured, input logic mates,
                               input longint idle_gap, input logic dump, input logic busy);
    logic [19:0] base;
    logic [19:0] next_base;
    longint last_word;
    int part;
    base = 20'(round_base);
    round_base += 20000;
    next_base = 20'(round_base);
    part = measured / 8;
    if (dump) begin
      control(K_STATUS, 8'h00);
      wait_cycles(2);
    end

    // other links keep sending behind their heads
    if (busy) begin
      for (int n = 0; n < link_count; n++) begin
        if (n / 8 == part)
          continue;
        for (int j = 0; j < 3; j++)
          queue_hit(n, fresh_hit(n, next_stamp(n, base + 20'd6000 + 20'(10 * j)), 1'b0), cycle + 4 + n + 36 * j);
      end
    end
    wait_cycles(idle_gap);

    last_word = cycle + 60;
    queue_hit(measured, fresh_hit(measured, next_stamp(measured, base + 20'd2000), 1'b0), last_word - 27);
    if (mates) begin
      for (int n = 8 * part; n < 8 * part + 8; n++)
        if (n != measured)
          queue_hit(n, fresh_hit(n, next_stamp(n, base + 20'd5500 + 20'(n)), 1'b0), last_word - 27);
    end
    wait_until(last_word + 60);

    // every link closes the round; the measured link of the next round closes oldest and is left empty
    for (int n = 0; n < link_count; n++)
      queue_hit(n, fresh_hit(n, next_stamp(n, next_base + (n == next_measured ? 20'd1000 : 20'd5000)), 1'b1),
                cycle + 4 + n);
    wait_cycles(120);
  endtask

  // Partition 0 closing behind its last link that holds the merge. Every
  // other link of partition 0 is disabled first, and last opens a window with
  // a hit and is then left holding the merge with no item while the hit of
  // measured, in the same window, waits for it. The write that disables last
  // has its last K word in cycle t, so partition 0 closes in cycle t+3 and
  // strm_closed rises in cycle t+7, and the waiting hit must be on out_data
  // in cycle t+16. In the chase round, the last word of a final hit of last
  // comes in cycle t too, so that hit is still climbing the merge tree while
  // the nodes below it close; it leaves the partition in cycle t+6, which
  // must not delay strm_closed.
  task automatic closed_partition_round(input int last, input int measured, input int next_measured,
                                        input logic chase);
    localparam int CLOSE_CYCLES = 16;
    logic [19:0] base;
    logic [19:0] next_base;
    logic [19:0] window;
    logic [63:0] hit;
    longint written;
    longint left;
    string behind;

    // The heads held on entry carry the current base, and this round's items start at the next.
    round_base += 20000;
    base = 20'(round_base);
    round_base += 20000;
    next_base = 20'(round_base);
    window = (base + 20'd1000) & ~20'hFFF;

    write_and_wait(REG_LINK_ENABLE, 32'(1) << last);
    capture_time.delete();
    capture_word.delete();
    capture_on = 1'b1;
    hit = fresh_hit(measured, next_stamp(measured, window + 20'd300), 1'b0);
    for (int n = 8; n < link_count; n++)
      if (n != measured)
        queue_hit(n, fresh_hit(n, next_stamp(n, base + 20'd5000), 1'b1), cycle + 4 + n);
    queue_hit(last, fresh_hit(last, next_stamp(last, window + 20'd100), 1'b0), cycle + 4);
    queue_hit(measured, hit, cycle + 40);
    wait_cycles(150);
    if (captured_at(measured, hit) >= 0)
      bench_fail($sformatf("link %0d's hit left while link %0d held the merge with no item", measured, last));

    written = cycle + 60;
    behind = "";
    if (chase) begin
      behind = " and its last hit";
      queue_hit(last, fresh_hit(last, next_stamp(last, window + 20'd200), 1'b0), written - 27);
    end
    queue_config_at(REG_LINK_ENABLE, 32'h00, written);
    wait_until(written + 100);
    capture_on = 1'b0;
    left = captured_at(measured, hit);
    if (left < 0)
      bench_fail($sformatf("link %0d's hit had not left 100 cycles after partition 0 was disabled behind link %0d",
                           measured, last));
    else if (left != written + CLOSE_CYCLES)
      bench_fail($sformatf("link %0d's hit left %0d cycles after the write that closed partition 0 behind link %0d%s, expected %0d",
                           measured, left - written, last, behind, CLOSE_CYCLES));
    else
      $display("partition 0 closed behind link %0d%s: link %0d's hit left %0d cycles after the write",
               last, behind, measured, left - written);

    // partition 0 back, each link after a K word so that its first item syncs it
    quiet_write(REG_LINK_ENABLE, 32'hFF);
    for (int n = 0; n < link_count; n++) begin
      if (n < 8)
        queue_k(n, K_IDLE, 8'h00, cycle + 2 + n);
      queue_hit(n, fresh_hit(n, next_stamp(n, next_base + (n == next_measured ? 20'd1000 : 20'd5000)), 1'b1),
                cycle + 11 + n);
    end
    wait_cycles(120);
  endtask

  task automatic run_latency();
    int order [14];
    set_links(0, LINKS - 1, MODE_IDLE, 36, 36);
    for (int n = 0; n < link_count; n++)
      timeout_every[n] = 0;
    round_base = 100000;
    order = '{12, 8, 9, 10, 11, 13, 14, 15, 12, 20, 21, 17, 26, 3};
    start_links(cycle + 4);
    wait_cycles(60);

    // opening: every link but the first measured one holds a head
    for (int n = 0; n < link_count; n++)
      queue_hit(n, fresh_hit(n, next_stamp(n, 20'(round_base) + (n == order[0] ? 20'd1000 : 20'd5000)), 1'b1),
                cycle + 4 + n);
    wait_cycles(100);
    latency_on = 1'b1;

    // a hit that wakes the design from idle
    latency_round(order[0], order[1], 1'b0, 400, 1'b0, 1'b0);

    // all eight links of partition 1 complete in one cycle, the oldest on each link in turn
    for (int r = 1; r <= 8; r++)
      latency_round(order[r], order[r+1], 1'b1, 10, 1'b0, 1'b0);

    // a status dump running, with the other partitions loaded
    latency_round(order[9], order[10], 1'b1, 10, 1'b1, 1'b1);
    wait_cycles(150);
    latency_round(order[10], order[11], 1'b0, 10, 1'b1, 1'b1);
    wait_cycles(150);
    while (u_model.dump_words_left() > 0)
      @(negedge clk);

    // partition 0 closing behind a link of either half of its tree
    closed_partition_round(3, order[11], order[12], 1'b0);
    closed_partition_round(6, order[12], order[13], 1'b1);
    latency_on = 1'b0;
    close_traffic();
    drain_output(200);

    $display("latency: %0d measured hits", u_model.latency_samples);
    $display("FIGURE latency_cycles %0d", u_model.latency_worst);
    if (u_model.latency_samples < 10)
      bench_fail($sformatf("only %0d latency cases were measured", u_model.latency_samples));
    if (u_model.latency_worst > 21)
      bench_fail($sformatf("latency %0d cycles, above 21", u_model.latency_worst));
  endtask

  // Idle K words and timeout events only, reset ending just after a timeout event of link 0
  task automatic run_idle();
    longint start;
    set_links(0, LINKS - 1, MODE_IDLE, 36, 36);
    start = cycle;
    for (int n = 0; n < link_count; n++) begin
      timeout_every[n] = 1783 * BINS_PER_CYCLE;
      last_timeout[n] = virtual_stamp(n, start + 40 + (n * 1783) / 32) - 20'(timeout_every[n]);
    end
    @(negedge clk);
    rst_n = 1'b0;
    while (words[0].size() == 0)
      @(negedge clk);
    while (words[0].size() != 0)
      @(negedge clk);
    wait_cycles(1);
    release_reset();
    wait_until(start + 2200);
    print_time_figure("idle_from_ns", cycle);
    wait_cycles(3300);
    print_time_figure("idle_to_ns", cycle);
    status_dump();
    wait_cycles(400);
    for (int n = 0; n < link_count; n++) begin
      if (!u_model.link_enabled(n))
        bench_fail($sformatf("link %0d was disabled as silent in idle traffic", n));
      if (!u_model.link_in_sync(n))
        bench_fail($sformatf("link %0d never reached sync", n));
    end
    close_traffic();
    drain_output(100);
    scenario_gap_half_wrap();
  endtask

  // Ordering models, case 6. Every link is disabled for 4,000 cycles, more
  // than half a wrap, and then enabled. The first hit after the gap is judged
  // by the interface rule against the reference before the gap (the closing
  // timeout events) and the epoch count then, not by its true time: its late
  // flag is the wrap compare with the reference, and its epoch the current
  // one, the one before or after as the rule says.
  task automatic scenario_gap_half_wrap();
    logic [19:0] ref_stamp;
    logic [27:0] ref_epoch;
    logic        epoch_read;
    logic [19:0] stamp_x;
    logic [63:0] hit_x;
    logic        late;
    logic [27:0] epoch;
    longint t_off;
    int index_x;
    int first_hit;
    ref_stamp = last_stamp[0];
    for (int p = 0; p < PARTS; p++)
      config_write(REG_LINK_ENABLE + 8'(p), 32'h00);
    control_wait();
    t_off = cycle;
    capture_time.delete();
    capture_word.delete();
    capture_on = 1'b1;
    status_dump();
    while (u_model.dump_words_left() > 0)
      @(negedge clk);
    wait_cycles(10);
    epoch_read = 1'b0;
    foreach (capture_word[j])
      if (capture_word[j][63:62] == 2'b11 && capture_word[j][61:59] == 3'd4 && capture_word[j][55:48] == 8'd5) begin
        ref_epoch = capture_word[j][27:0];
        epoch_read = 1'b1;
      end
    if (!epoch_read)
      bench_fail("case 6: no epoch count in the status dump");
    wait_until(t_off + 4000);
    capture_time.delete();
    capture_word.delete();
    for (int p = 0; p < PARTS; p++)
      quiet_write(REG_LINK_ENABLE + 8'(p), 32'hFF);
    stamp_x = virtual_stamp(5, cycle + 13);
    queue_k(5, K_IDLE, 8'h00, cycle + 4);
    hit_x = fresh_hit(5, stamp_x, 1'b0);
    last_stamp[5] = stamp_x;
    queue_hit(5, hit_x, cycle + 13);
    wait_cycles(300);
    capture_on = 1'b0;
    late = older(stamp_x, ref_stamp);
    if (late)
      epoch = stamp_x > ref_stamp ? ref_epoch - 28'd1 : ref_epoch;
    else
      epoch = stamp_x < ref_stamp ? ref_epoch + 28'd1 : ref_epoch;
    index_x = captured_index(5, hit_x);
    first_hit = -1;
    foreach (capture_word[j])
      if (first_hit < 0 && capture_word[j][63:62] == 2'b00)
        first_hit = j;
    if (index_x < 0)
      bench_fail("case 6: the first hit after the gap never left");
    else if (first_hit != index_x)
      bench_fail($sformatf("case 6: %s left before the first hit after the gap", word_text(capture_word[first_hit])));
    else if (capture_word[index_x][61] != late || capture_word[index_x][54:45] != epoch[9:0])
      bench_fail($sformatf("case 6: first hit after the gap %s, expected late %0b and epoch %h (reference %h in epoch %h) (cycle %0d)",
                           word_text(capture_word[index_x]), late, epoch, ref_stamp, ref_epoch, capture_time[index_x]));
    else
      $display("case 6: first hit after the gap %s: late %0b, epoch %h, as the rule gives from the reference %h in epoch %h",
               word_text(capture_word[index_x]), late, epoch, ref_stamp, ref_epoch);
    close_traffic();
    drain_output(100);
  endtask

  // Output stopped for 6,000 cycles at peak, then a slow reader
  task automatic run_stall();
    set_links(0, LINKS - 1, MODE_TRAFFIC, 36, 36);
    start_links(cycle + 4);
    wait_cycles(600);

    ready_mode = READY_LOW;
    wait_cycles(6000);
    ready_mode = READY_HIGH;
    wait_cycles(300);

    // light the links so that the backlog drains and the output goes idle
    set_links(0, LINKS - 1, MODE_IDLE, 36, 36);
    for (int n = 0; n < link_count; n++)
      timeout_every[n] = 15000;
    wait_cycles(1500);

    set_links(0, LINKS - 1, MODE_TRAFFIC, 36, 36);
    ready_mode = READY_SLOW;
    ready_period = 200;
    wait_cycles(3000);
    ready_mode = READY_HIGH;
    wait_cycles(800);
    close_traffic();
    drain_output(100);
    status_dump();
    drain_output(100);
    if (u_model.discard_episodes != 2)
      bench_fail($sformatf("%0d discarding episodes seen, expected 2", u_model.discard_episodes));
    scenario_slow_reader();
  endtask

  // Ordering models, case 4. Every link at the peak rate for 20,000 cycles
  // with a reader that takes one word in eight. Discarding lasts until the
  // merge waits for a link, so no hit waits half a wrap: every 48-bit time
  // matches the true time, and on-time hits leave in time order.
  task automatic scenario_slow_reader();
    int episodes;
    episodes = u_model.discard_episodes;
    for (int n = 0; n < link_count; n++)
      timeout_every[n] = 1500 * BINS_PER_CYCLE;
    set_links(0, LINKS - 1, MODE_TRAFFIC, 36, 36);
    start_links(cycle + 4);
    truth_start("case 4 (one read in eight at the peak rate)");
    ready_period = 8;
    ready_mode = READY_SLOW;
    wait_cycles(20000);
    ready_mode = READY_HIGH;
    close_traffic();
    drain_output(100);
    truth_stop();
    status_dump();
    drain_output(100);
    $display("case 4: %0d discarding episodes", u_model.discard_episodes - episodes);
    if (u_model.discard_episodes == episodes)
      bench_fail("case 4: no discarding with one read in eight at the peak rate");
  endtask

  function automatic void restart_links(input int first, input int last);
    for (int n = first; n <= last; n++) begin
      queue_k(n, K_IDLE, 8'h00, cycle + 2 + n - first);
      next_item[n] = cycle + 12 + n - first;
    end
    set_links(first, last, MODE_TRAFFIC, 85, 95);
  endfunction

  // Silent links: enables rewritten, one link, whole partitions, and one link among idle neighbours
  task automatic run_silent();
    longint last;
    longint limit_set;

    // A 1 written to a link that stays enabled changes nothing: the timers of
    // the links, which have sent nothing since reset, run on from there, and
    // every link but link 0, which sends timeout events, is disabled about 320
    // cycles after the limit write and not 320 cycles after the enable writes.
    write_and_wait(REG_SILENT_LIMIT, 32'd20);
    limit_set = cycle;
    queue_k(0, K_IDLE, 8'h00, cycle + 2);
    timeout_every[0] = 100 * BINS_PER_CYCLE;
    last_timeout[0] = virtual_stamp(0, cycle) - 20'(timeout_every[0]);
    mode[0] = MODE_IDLE;
    for (int p = 0; p < PARTS; p++)
      config_write(REG_LINK_ENABLE + 8'(p), 32'hFF);
    control_wait();
    wait_until(limit_set + 300);
    for (int n = 1; n < link_count; n++)
      if (u_model.link_enabled(n))
        bench_fail($sformatf("link %0d still enabled 300 cycles after the limit of 20 steps was set", n));
    status_dump();
    while (u_model.dump_words_left() > 0)
      @(negedge clk);
    control(K_CLEAR, 8'h00);
    control_wait();
    write_and_wait(REG_SILENT_LIMIT, 32'd150);
    for (int p = 0; p < PARTS; p++)
      config_write(REG_LINK_ENABLE + 8'(p), 32'hFF);
    control_wait();
    wait_cycles(12);

    set_links(0, LINKS - 1, MODE_TRAFFIC, 85, 95);
    for (int n = 0; n < link_count; n++)
      timeout_every[n] = 1500 * BINS_PER_CYCLE;
    start_links(cycle + 4);
    wait_cycles(400);

    // link 13 stops
    mode[13] = MODE_OFF;
    wait_cycles(2700);
    if (u_model.link_enabled(13))
      bench_fail("link 13 still enabled after 2,700 silent cycles");
    write_and_wait(8'h21, 32'hFF);
    queue_k(13, K_IDLE, 8'h00, cycle + 2);
    next_item[13] = cycle + 12;
    mode[13] = MODE_TRAFFIC;
    wait_cycles(300);

    // partitions 2 and 3 stop
    set_links(16, 31, MODE_OFF, 85, 95);
    wait_cycles(2700);
    quiet_write(8'h22, 32'hFF);
    quiet_write(8'h23, 32'hFF);
    wait_cycles(12);
    restart_links(16, 31);
    wait_cycles(300);

    // partitions 0 and 1 stop under a short limit, link 0 included
    write_and_wait(REG_SILENT_LIMIT, 32'd40);
    set_links(0, 15, MODE_OFF, 85, 95);
    wait_cycles(900);
    for (int n = 0; n < 16; n++)
      if (u_model.link_enabled(n))
        bench_fail($sformatf("link %0d still enabled 900 cycles after it stopped", n));

    // Links enabled without a word since are disabled again by a write. Link 0
    // stays off, so nothing but the closing of the partitions wakes them.
    quiet_write(8'h20, 32'hFE);
    quiet_write(8'h21, 32'hFF);
    wait_cycles(60);
    config_write(8'h20, 32'h00);
    config_write(8'h21, 32'h00);
    control_wait();
    wait_cycles(400);
    write_and_wait(REG_SILENT_LIMIT, 32'd150);
    quiet_write(8'h20, 32'hFF);
    quiet_write(8'h21, 32'hFF);
    wait_cycles(12);
    restart_links(0, 15);
    wait_cycles(300);

    // link 27 dies while its neighbours send only timeout events
    set_links(24, 31, MODE_IDLE, 85, 95);
    for (int n = 24; n < 32; n++)
      timeout_every[n] = 400 * BINS_PER_CYCLE;
    mode[27] = MODE_OFF;
    wait_cycles(2700);
    if (u_model.link_enabled(27))
      bench_fail("link 27 still enabled after 2,700 silent cycles");
    close_traffic();
    drain_output(100);
    status_dump();
    drain_output(100);
    scenario_enable_at_timeout();
  endtask

  // A configuration write whose five K words go out on link 0, the last in cycle last
  function automatic void queue_config_at(input logic [7:0] address, input logic [31:0] data, input longint last);
    queue_k(0, K_CFG_ADDR, address, last - 36);
    queue_k(0, K_CFG_DATA0, data[7:0], last - 27);
    queue_k(0, K_CFG_DATA1, data[15:8], last - 18);
    queue_k(0, K_CFG_DATA2, data[23:16], last - 9);
    queue_k(0, K_CFG_DATA3, data[31:24], last);
  endfunction

  // The first output cycle of a hit word with these fields among the captured words, or -1
  function automatic longint captured_at(input int n, input logic [63:0] hit);
    foreach (capture_word[j])
      if (capture_word[j][63:62] == 2'b00 && capture_word[j][59:55] == 5'(n) && capture_word[j][44:25] == hit[63:44]
          && capture_word[j][24:15] == hit[43:34] && capture_word[j][0] == hit[19])
        return capture_time[j];
    return -1;
  endfunction

  function automatic int captured_index(input int n, input logic [63:0] hit);
    foreach (capture_word[j])
      if (capture_word[j][63:62] == 2'b00 && capture_word[j][59:55] == 5'(n) && capture_word[j][44:25] == hit[63:44]
          && capture_word[j][24:15] == hit[43:34] && capture_word[j][0] == hit[19])
        return j;
    return -1;
  endfunction

  // Ordering models, case 1. Links 0 and 1 alone, link 1 silent after a hit
  // A, link 0's hit B newer than A and waiting for link 1. A LINK_ENABLE write
  // with link 1's bit set meets link 1's silent timeout; its last K word moves
  // by one cycle from trial to trial over 26 cycles, so that in one trial the
  // write lands in the cycle of the timeout whatever the prescaler phase and
  // the delay of the write. Whether the write comes before, in or after the
  // timeout, link 1 no longer holds the merge, so B leaves within the silent
  // limit plus the latency. A second write after the timeout and a K word
  // before the next A bring every case back to one state. Link 0 sends
  // timeout events, which queue behind B, to stay enabled.
  task automatic scenario_enable_at_timeout();
    localparam int LIMIT = 12;
    localparam int PERIOD = 336;
    localparam int TRIALS = 26;
    longint t_a [TRIALS];
    logic [63:0] hit_b [TRIALS];
    logic [63:0] hit;
    longint first;
    longint out_b;
    int late_b;
    set_links(0, LINKS - 1, MODE_OFF, 36, 36);
    links_quiet(400);
    for (int p = 0; p < PARTS; p++)
      config_write(REG_LINK_ENABLE + 8'(p), 32'h00);
    write_and_wait(REG_SILENT_LIMIT, 32'(LIMIT));
    config_write(REG_LINK_ENABLE, 32'h03);
    control_wait();
    capture_time.delete();
    capture_word.delete();
    capture_on = 1'b1;
    truth_start("case 1 (enable write in the cycle of a silent timeout)");
    first = cycle + 60;
    first = first - first % 16 + 16;
    for (int k = 0; k < TRIALS; k++) begin
      t_a[k] = first + longint'(k) * PERIOD;
      wait_until(t_a[k] - 60);
      queue_k(1, K_IDLE, 8'h00, t_a[k] - 36);
      hit = fresh_hit(1, virtual_stamp(1, t_a[k] - 27), 1'b0);
      last_stamp[1] = hit[63:44];
      queue_hit(1, hit, t_a[k] - 27);
      if (k == 0)
        queue_k(0, K_IDLE, 8'h00, t_a[k] - 33);
      hit_b[k] = fresh_hit(0, virtual_stamp(0, t_a[k] - 24) + 20'd300, 1'b0);
      queue_hit(0, hit_b[k], t_a[k] - 24);
      queue_hit(0, fresh_hit(0, virtual_stamp(0, t_a[k] + 39), 1'b1), t_a[k] + 39);
      queue_hit(0, fresh_hit(0, virtual_stamp(0, t_a[k] + 99), 1'b1), t_a[k] + 99);
      queue_config_at(REG_LINK_ENABLE, 32'h03, t_a[k] + 169 + k);
      hit = fresh_hit(0, virtual_stamp(0, t_a[k] + 209), 1'b1);
      last_stamp[0] = hit[63:44];
      queue_hit(0, hit, t_a[k] + 209);
      queue_config_at(REG_LINK_ENABLE, 32'h03, t_a[k] + 281);
    end
    wait_until(t_a[TRIALS-1] + PERIOD);
    truth_stop();
    capture_on = 1'b0;
    late_b = 0;
    for (int k = 0; k < TRIALS; k++) begin
      out_b = captured_at(0, hit_b[k]);
      if (out_b < 0)
        bench_fail($sformatf("case 1, trial %0d: link 0's hit (stamp %h) never left", k, hit_b[k][63:44]));
      else if (out_b > t_a[k] + 16 * LIMIT + 21 + 10) begin
        late_b++;
        bench_fail($sformatf("case 1, trial %0d: link 0's hit (stamp %h) left in cycle %0d, %0d cycles after link 1's last hit, past the silent limit of %0d cycles plus the latency (write's last K word in cycle %0d)",
                             k, hit_b[k][63:44], out_b, out_b - t_a[k], 16 * LIMIT, t_a[k] + 169 + k));
      end
    end
    $display("case 1: %0d trials, link 0's hit left late in %0d", TRIALS, late_b);
    reenable_below_hit();

    // back to the reset values, with every count cleared
    write_and_wait(REG_SILENT_LIMIT, 32'd150);
    control(K_CLEAR, 8'h00);
    control_wait();
    wait_cycles(20);
    status_dump();
    drain_output(100);
  endtask

  // Links 1 and 3 alone. Link 3 delivers a hit A in cycle t_a and goes
  // silent, and link 1's newer hit B, in the window that A opened, waits in
  // node 2 of partition 0 for node 5 (links 2 and 3) to close. Link 3 times
  // out 16 x 7 + 1 to 16 x 8 cycles after A, and the data 3 word of a
  // LINK_ENABLE write with bit 3 set moves from t_a + 111 to t_a + 126 over
  // the trials, so in one trial the write meets the timeout. Whether link 3 is
  // disabled by the timeout or enabled again by the write, it stops holding
  // the merge in the same cycle, so B must leave the same number of cycles
  // after A in every trial, the trial period being a multiple of the 16-cycle
  // prescaler step. A second write after the timeout and a K word before the
  // next hits bring every case back to one state.
  task automatic reenable_below_hit();
    localparam int LIMIT = 8;
    localparam int PERIOD = 224;
    localparam int TRIALS = 16;
    longint t_a [TRIALS];
    logic [63:0] hit_b [TRIALS];
    logic [63:0] hit;
    logic [19:0] window;
    longint first;
    longint out_b;
    longint offset;
    int differ;
    only_links(32'h0000_0000);
    write_and_wait(REG_SILENT_LIMIT, 32'(LIMIT));
    config_write(REG_LINK_ENABLE, 32'h0A);
    control_wait();
    capture_time.delete();
    capture_word.delete();
    capture_on = 1'b1;
    first = cycle + 60;
    first = first - first % 16 + 16;
    for (int k = 0; k < TRIALS; k++) begin
      t_a[k] = first + longint'(k) * PERIOD;
      wait_until(t_a[k] - 60);
      window = virtual_stamp(3, t_a[k] - 27) & ~20'hFFF;
      queue_k(3, K_IDLE, 8'h00, t_a[k] - 36);
      hit = fresh_hit(3, window + 20'd100, 1'b0);
      last_stamp[3] = hit[63:44];
      queue_hit(3, hit, t_a[k] - 27);
      queue_k(1, K_IDLE, 8'h00, t_a[k] - 33);
      hit_b[k] = fresh_hit(1, window + 20'd400, 1'b0);
      last_stamp[1] = hit_b[k][63:44];
      queue_hit(1, hit_b[k], t_a[k] - 24);
      queue_config_at(REG_LINK_ENABLE, 32'h0A, t_a[k] + 16 * LIMIT - 17 + k);
      queue_config_at(REG_LINK_ENABLE, 32'h0A, t_a[k] + 16 * LIMIT + 43);
    end
    wait_until(t_a[TRIALS-1] + PERIOD);
    capture_on = 1'b0;
    differ = 0;
    offset = -1;
    for (int k = 0; k < TRIALS; k++) begin
      out_b = captured_at(1, hit_b[k]);
      if (out_b < 0) begin
        bench_fail($sformatf("trial %0d: link 1's hit behind link 3 (stamp %h) never left", k, hit_b[k][63:44]));
      end else if (offset < 0) begin
        offset = out_b - t_a[k];
      end else if (out_b - t_a[k] != offset) begin
        differ++;
        bench_fail($sformatf("trial %0d: link 1's hit left %0d cycles after link 3's last hit, %0d in the first trial (write's last K word in cycle %0d)",
                             k, out_b - t_a[k], offset, t_a[k] + 16 * LIMIT - 17 + k));
      end
    end
    $display("link 3 silent behind link 1's hit: the hit left %0d cycles after link 3's hit, differing in %0d of %0d trials",
             offset, differ, TRIALS);
  endtask

  // The last word of every link of partitions first_part and first_part + 1 is
  // a K word before the links are disabled. The other partitions carry the
  // traffic meanwhile, so the two must close. The links come back without a
  // K word, which the first hit after the enable must not count as following.
  task automatic partitions_off_after_k(input int first_part);
    int first;
    int last;
    first = 8 * first_part;
    last = first + 15;
    set_links(first, last, MODE_OFF, 36, 36);
    links_sent(first, last, 1);
    for (int n = first; n <= last; n++)
      queue_k(n, K_IDLE, 8'h00, cycle + 2 + n - first);
    wait_cycles(30);
    config_write(REG_LINK_ENABLE + 8'(first_part), 32'h00);
    config_write(REG_LINK_ENABLE + 8'(first_part + 1), 32'h00);
    control_wait();
    wait_cycles(300);
    quiet_write(REG_LINK_ENABLE + 8'(first_part), 32'hFF);
    quiet_write(REG_LINK_ENABLE + 8'(first_part + 1), 32'hFF);
    wait_cycles(12);
    for (int n = first; n <= last; n++)
      next_item[n] = cycle + 4 + 2 * (n - first);
    set_links(first, last, MODE_TRAFFIC, 36, 36);
    wait_cycles(500);
  endtask

  // Framing faults without reset: a dropped word, K words inside hits, disable and enable
  task automatic run_framing();
    set_links(0, LINKS - 1, MODE_TRAFFIC, 36, 36);
    for (int n = 0; n < link_count; n++)
      timeout_every[n] = 1500 * BINS_PER_CYCLE;
    start_links(cycle + 4);
    wait_cycles(500);

    drop_word[5] = 2;
    drop_word[26] = 0;
    wait_cycles(200);
    k_inside[9] = 2;
    k_inside[17] = 1;
    k_inside[30] = 3;
    wait_cycles(300);

    // link 20 off and on again, resuming without a K word
    pause_until[20] = cycle + 1000000;
    config_write(8'h22, 32'hEF);
    control_wait();
    pause_until[20] = control_sent + 12;
    wait_cycles(400);
    pause_until[20] = cycle + 1000000;
    config_write(8'h22, 32'hFF);
    control_wait();
    pause_until[20] = control_sent + 12;
    wait_cycles(400);

    // link 3 off and on again, resuming after a K word
    pause_until[3] = cycle + 1000000;
    config_write(8'h20, 32'hF7);
    control_wait();
    pause_until[3] = control_sent + 12;
    wait_cycles(400);
    pause_until[3] = cycle + 1000000;
    config_write(8'h20, 32'hFF);
    control_wait();
    clear_link(3);
    queue_k(3, K_IDLE, 8'h00, control_sent + 12);
    next_item[3] = control_sent + 21;
    pause_until[3] = control_sent + 12;
    wait_cycles(500);

    drop_word[11] = 3;
    k_inside[12] = 1;
    wait_cycles(400);

    // every link loses a word and slides back into step, then every link sees a K word inside a hit
    for (int n = 0; n < link_count; n++)
      drop_word[n] = n % 4;
    wait_cycles(600);
    for (int n = 0; n < link_count; n++)
      k_inside[n] = 1 + n % 3;
    wait_cycles(300);

    // two partitions at a time switched off right after a K word on every link
    partitions_off_after_k(0);
    partitions_off_after_k(2);
    for (int n = 0; n < link_count; n++)
      if (!u_model.link_in_sync(n))
        bench_fail($sformatf("link %0d has not found its framing again", n));
    close_traffic();
    drain_output(100);
    status_dump();
    drain_output(100);
  endtask

  // CRC faults: stamp bits 18 and 19, other bits, and two in a row
  task automatic corrupt_next(input int n, input int bit_index);
    faults[n].push_back('{k_before: 1'b0, corrupt: 1'b1, bit_index: 6'(bit_index)});
    while (faults[n].size() > 0)
      @(negedge clk);
  endtask

  function automatic logic faults_pending();
    for (int n = 0; n < link_count; n++)
      if (faults[n].size() > 0)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic run_crc();
    set_links(0, LINKS - 1, MODE_TRAFFIC, 36, 36);
    for (int n = 0; n < link_count; n++)
      timeout_every[n] = 1500 * BINS_PER_CYCLE;
    start_links(cycle + 4);
    wait_cycles(500);

    corrupt_next(6, 62);
    corrupt_next(12, 63);
    corrupt_next(25, 40);
    corrupt_next(30, 3);
    corrupt_next(14, 19);
    wait_cycles(300);

    // two failures in a row send link 17 hunting
    corrupt_next(17, 50);
    wait_cycles(10);
    corrupt_next(17, 21);
    wait_cycles(300);
    corrupt_next(1, 63);
    wait_cycles(100);
    corrupt_next(1, 62);
    wait_cycles(400);
    corrupt_next(22, 55);
    wait_cycles(300);

    // on every link two failures in a row, then while hunting a bad hit and a good hit, each after a K word
    for (int n = 0; n < link_count; n++) begin
      faults[n].push_back('{k_before: 1'b0, corrupt: 1'b1, bit_index: 6'(8 + (n * 5) % 56)});
      faults[n].push_back('{k_before: 1'b0, corrupt: 1'b1, bit_index: 6'((n * 11) % 64)});
      faults[n].push_back('{k_before: 1'b1, corrupt: 1'b1, bit_index: 6'(20 + n)});
      faults[n].push_back('{k_before: 1'b1, corrupt: 1'b0, bit_index: 6'd0});
    end
    while (faults_pending())
      @(negedge clk);
    wait_cycles(300);
    for (int n = 0; n < link_count; n++)
      if (!u_model.link_in_sync(n))
        bench_fail($sformatf("link %0d did not sync on the good hit after its K word", n));
    close_traffic();
    drain_output(100);
    status_dump();
    drain_output(100);
    scenario_crc_timeout_event();
  endtask

  // Leaves only the links of the mask enabled, after the traffic has
  // stopped: every link is disabled and those of the mask enabled again, with
  // fresh timers, hunting and holding the merge from their first item.
  task automatic only_links(input logic [31:0] mask);
    set_links(0, LINKS - 1, MODE_OFF, 36, 36);
    links_quiet(400);
    for (int p = 0; p < PARTS; p++)
      config_write(REG_LINK_ENABLE + 8'(p), 32'h00);
    control_wait();
    wait_cycles(20);
    for (int p = 0; p < PARTS; p++)
      if (mask[8*p +: 8] != 0)
        config_write(REG_LINK_ENABLE + 8'(p), 32'(mask[8*p +: 8]));
    control_wait();
    wait_cycles(20);
  endtask

  // Ordering models, case 2. Link 0 sends only timeout events, a quarter wrap
  // apart, the third with a CRC error, which link 0 delivers with the stamp of
  // the second. Link 1 sends a hit 1,000 bins after the second event. The
  // flagged event does not restart link 0's silent timer, so link 0 is
  // disabled as silent 2,400 cycles after the second event, and link 1's hit
  // leaves then, on time and after the flagged event.
  task automatic scenario_crc_timeout_event();
    localparam longint QUARTER = 262144;
    localparam longint QUARTER_CYCLES = 1783;
    longint t_event [3];
    logic [63:0] event_hit [3];
    logic [63:0] hit_h;
    logic [19:0] stamp0;
    longint out_h;
    longint out_flagged;
    int index_h;
    int index_flagged;
    only_links(32'h0000_0003);
    capture_time.delete();
    capture_word.delete();
    capture_on = 1'b1;
    truth_start("case 2 (a flagged timeout event and the silent timer)");
    t_event[0] = cycle + 60;
    stamp0 = virtual_stamp(0, t_event[0] - 27);
    queue_k(0, K_IDLE, 8'h00, t_event[0] - 36);
    for (int j = 0; j < 3; j++) begin
      t_event[j] = t_event[0] + longint'(j) * QUARTER_CYCLES;
      event_hit[j] = fresh_hit(0, stamp0 + 20'(longint'(j) * QUARTER), 1'b1, -1, -1, j == 2 ? 33 : -1);
      queue_hit(0, event_hit[j], t_event[j] - 27);
    end
    last_stamp[0] = stamp0 + 20'(2 * QUARTER);
    // link 1's hit, and a timeout event later that keeps link 1 enabled
    hit_h = fresh_hit(1, stamp0 + 20'(QUARTER) + 20'd1000, 1'b0);
    queue_k(1, K_IDLE, 8'h00, t_event[1] - 27);
    queue_hit(1, hit_h, t_event[1] - 18);
    queue_hit(1, fresh_hit(1, virtual_stamp(1, t_event[1] + 1200), 1'b1), t_event[1] + 1200);
    last_stamp[1] = virtual_stamp(1, t_event[1] + 1200);
    wait_until(t_event[1] + 2400 + 300);
    capture_on = 1'b0;
    truth_stop();
    out_h = captured_at(1, hit_h);
    index_h = captured_index(1, hit_h);
    index_flagged = -1;
    foreach (capture_word[j])
      if (index_flagged < 0 && capture_word[j][63:62] == 2'b00 && capture_word[j][59:55] == 5'd0 && capture_word[j][60])
        index_flagged = j;
    if (out_h < 0) begin
      bench_fail("case 2: link 1's hit never left");
    end else begin
      $display("case 2: link 1's hit left in cycle %0d, %0d cycles after link 0's last good event", out_h,
               out_h - t_event[1]);
      if (out_h < t_event[1] + 16 * 149 || out_h > t_event[1] + 2400 + 21 + 20)
        bench_fail($sformatf("case 2: link 1's hit left in cycle %0d, %0d cycles after link 0's last good event (cycle %0d); expected when link 0 is disabled as silent, %0d to %0d cycles after it",
                             out_h, out_h - t_event[1], t_event[1], 16 * 149, 2400 + 21 + 20));
      if (capture_word[index_h][61])
        bench_fail($sformatf("case 2: link 1's hit is flagged late: %s", word_text(capture_word[index_h])));
    end
    if (index_flagged < 0) begin
      bench_fail("case 2: link 0's flagged timeout event never left");
    end else begin
      if (index_h >= 0 && index_flagged > index_h)
        bench_fail("case 2: link 0's flagged timeout event left after link 1's newer hit");
      if (capture_word[index_flagged][44:25] != stamp0 + 20'(QUARTER) || capture_word[index_flagged][61])
        bench_fail($sformatf("case 2: flagged event %s, expected on time with the stamp %h of the last good one",
                             word_text(capture_word[index_flagged]), stamp0 + 20'(QUARTER)));
      if (index_h >= 0 && capture_word[index_flagged][54:45] != capture_word[index_h][54:45])
        bench_fail($sformatf("case 2: flagged event %s and link 1's hit %s 1,000 bins apart differ in epoch",
                             word_text(capture_word[index_flagged]), word_text(capture_word[index_h])));
    end
    if (u_model.link_enabled(0))
      bench_fail("case 2: link 0 still enabled 2,700 cycles after its last good event");
    close_traffic();
    drain_output(100);
    status_dump();
    drain_output(100);
  endtask

  // Configuration from idle, k in traffic, counter clear and limits
  task automatic run_config();
    logic [19:0] stamp;
    longint stopped;
    int offset_links [4] = '{2, 11, 19, 29};
    set_links(0, LINKS - 1, MODE_IDLE, 60, 70);
    for (int n = 0; n < link_count; n++)
      timeout_every[n] = 300 * BINS_PER_CYCLE;
    start_links(cycle + 4);
    wait_cycles(400);

    // offsets and enables in every partition
    write_and_wait(8'h02, 32'd1000);
    write_and_wait(8'h0B, 32'd50000);
    write_and_wait(8'h13, 32'hFFFFF);
    write_and_wait(8'h1D, 32'd300000);
    write_and_wait(8'h20, 32'hBF);
    write_and_wait(8'h21, 32'hBF);
    write_and_wait(8'h22, 32'hBF);
    write_and_wait(8'h23, 32'hBF);
    status_dump();
    // a second request during the dump is ignored
    wait_cycles(5);
    status_dump();
    wait_cycles(300);

    // one hit on each offset link
    foreach (offset_links[j]) begin
      stamp = next_stamp(offset_links[j], virtual_stamp(offset_links[j], cycle + 30) - 20'd300);
      queue_hit(offset_links[j], fresh_hit(offset_links[j], stamp, 1'b0), cycle + 4);
    end
    wait_cycles(400);

    // k in traffic, both ways and clamped
    set_links(0, LINKS - 1, MODE_TRAFFIC, 60, 70);
    wait_cycles(300);
    write_and_wait(REG_WINDOW_K, 32'd15);
    wait_cycles(300);
    write_and_wait(REG_WINDOW_K, 32'd13);
    wait_cycles(300);
    write_and_wait(REG_WINDOW_K, 32'd25);
    wait_cycles(300);
    write_and_wait(REG_WINDOW_K, 32'd3);
    wait_cycles(300);

    // every timeout event forwarded, then the default gap again
    write_and_wait(REG_TIMEOUT_GAP, 32'd0);
    wait_cycles(400);
    write_and_wait(REG_TIMEOUT_GAP, 32'd64);

    // counts, then a clear
    corrupt_next(4, 30);
    wait_cycles(200);
    status_dump();
    while (u_model.dump_words_left() > 0)
      @(negedge clk);
    wait_cycles(20);
    control(K_CLEAR, 8'h00);
    control_wait();
    wait_cycles(100);
    status_dump();
    wait_cycles(400);

    // A status request while the output FIFO is full, short of the stall
    // bound. The first status word cannot leave, so the CRC count of link 0
    // (register 0x01 of partition 0) is read long before its word is taken,
    // and the CRC error that link 0 sends after the request must not show.
    while (u_model.dump_words_left() > 0)
      @(negedge clk);
    ready_mode = READY_LOW;
    stopped = cycle;
    wait_cycles(750);
    status_dump();
    corrupt_next(0, 40);
    wait_until(stopped + 950);
    ready_mode = READY_HIGH;
    while (u_model.dump_words_left() > 0)
      @(negedge clk);
    wait_cycles(100);

    // a short stall bound
    write_and_wait(REG_STALL_BOUND, 32'd300);
    ready_mode = READY_LOW;
    wait_cycles(1200);
    ready_mode = READY_HIGH;
    wait_cycles(600);
    write_and_wait(REG_STALL_BOUND, 32'd1024);

    // a short silent limit, then none
    set_links(0, LINKS - 1, MODE_IDLE, 60, 70);
    write_and_wait(REG_SILENT_LIMIT, 32'd30);
    mode[7] = MODE_OFF;
    timeout_every[7] = 0;
    wait_cycles(700);
    if (u_model.link_enabled(7))
      bench_fail("link 7 not disabled with a silent limit of 30");
    write_and_wait(REG_SILENT_LIMIT, 32'd0);
    mode[9] = MODE_OFF;
    timeout_every[9] = 0;
    wait_cycles(700);
    if (!u_model.link_enabled(9))
      bench_fail("link 9 disabled with the silent limit off");
    write_and_wait(REG_SILENT_LIMIT, 32'd150);
    close_traffic();
    drain_output(100);
    status_dump();
    drain_output(100);
    if (u_model.discard_episodes != 1)
      bench_fail($sformatf("%0d discarding episodes seen with the short stall bound, expected 1",
                           u_model.discard_episodes));
    scenario_lag_silent_stall();
  endtask

  // Ordering models, case 5. Link 1's stamps trail their arrival by 100
  // cycles, which with the silent limit (2,400 cycles) and the stall bound
  // (1,024) stays below half a wrap less the latency. Link 0 goes silent, and
  // the reader stops for 1,100 cycles when link 0 is disabled. Every 48-bit
  // time must match the true time.
  task automatic scenario_lag_silent_stall();
    int offset_links [4] = '{2, 11, 19, 29};
    longint t_off;
    // offsets back to 0, and every link disabled, which flushes the hits
    // that the offsets put far ahead, then enabled
    foreach (offset_links[j])
      write_and_wait(REG_LINK_OFFSET + 8'(offset_links[j]), 32'd0);
    for (int p = 0; p < PARTS; p++)
      config_write(REG_LINK_ENABLE + 8'(p), 32'h00);
    control_wait();
    wait_cycles(20);
    for (int p = 0; p < PARTS; p++)
      quiet_write(REG_LINK_ENABLE + 8'(p), 32'hFF);
    wait_cycles(12);
    for (int n = 0; n < link_count; n++)
      timeout_every[n] = 1500 * BINS_PER_CYCLE;
    ahead[1] = -100 * BINS_PER_CYCLE;
    set_links(0, LINKS - 1, MODE_TRAFFIC, 85, 95);
    start_links(cycle + 4);
    truth_start("case 5 (link lag, a silent link and a stall)");
    wait_cycles(600);
    mode[0] = MODE_OFF;
    t_off = cycle;
    for (int guard = 0; guard < 2700 && u_model.link_enabled(0); guard++)
      @(negedge clk);
    if (u_model.link_enabled(0))
      bench_fail("case 5: link 0 not disabled as silent");
    $display("case 5: link 0 disabled %0d cycles after its last words were planned, the reader stops for 1,100 cycles",
             cycle - t_off);
    ready_mode = READY_LOW;
    wait_cycles(1100);
    ready_mode = READY_HIGH;
    wait_cycles(1500);
    close_traffic();
    drain_output(100);
    truth_stop();
    ahead[1] = 0;
    status_dump();
    drain_output(100);
  endtask

  // Wraps, epochs, late hits, ties and the 48-bit wrap
  task automatic late_hit(input int n, input logic timeout);
    longint first;
    first = last_planned[n] + 9;
    queue_hit(n, random_hit(virtual_stamp(n, first + 27) - 20'd250000, timeout), first);
  endtask

  function automatic void queue_all(input logic [19:0] stamp);
    longint first;
    for (int n = 0; n < link_count; n++) begin
      first = cycle + 4 + n;
      if (first < last_planned[n] + 9)
        first = last_planned[n] + 9;
      queue_hit(n, fresh_hit(n, stamp, 1'b0), first);
      last_stamp[n] = stamp;
    end
  endfunction

  // Links of one parity hold S while the others bring S + 2^19 + 2^b for b
  // = 0 to 18, each older than S by a little under half a wrap and one bit
  // apart from it in the low bits. The anchor A has its low 19 bits at 1, so
  // S has them at 0, and no item is older than the reference. Every link
  // then closes a quarter of half a wrap after S.
  task automatic near_half_sweep(inout logic [19:0] last, input int older_parity);
    logic [19:0] anchor;
    logic [19:0] hold;
    if (last[18:0] < 19'd2)
      last = last + 20'd16;
    anchor = {last[19], 19'd0} + 20'(HALF_WRAP) + 20'd1;
    queue_all(anchor);
    wait_cycles(100);
    hold = anchor + 20'(HALF_WRAP) - 20'd1;
    for (int n = 0; n < link_count; n++) begin
      if (n % 2 == older_parity) begin
        for (int b = 0; b < 19; b++)
          queue_hit(n, random_hit(anchor - 20'd1 + (20'd1 << b), 1'b0), cycle + 4 + n + 36 * b);
      end else begin
        queue_hit(n, random_hit(hold, 1'b0), cycle + 4 + n);
      end
    end
    wait_cycles(19 * 36 + 40);
    last = hold + 20'(HALF_WRAP / 4);
    queue_all(last);
    wait_cycles(100);
  endtask

  task automatic run_wrap();
    logic [19:0] stamp;
    int tie_links [4] = '{3, 8, 17, 30};
    set_links(0, LINKS - 1, MODE_IDLE, 72, 72);
    for (int n = 0; n < link_count; n++)
      timeout_every[n] = 0;
    start_links(cycle + 4);
    wait_cycles(40);
    write_and_wait(REG_EPOCH_PRESET, 32'h0FFF_FFFE);
    write_and_wait(REG_WINDOW_K, 32'd16);

    // time runs 2,048 bins a cycle, so the stamp wraps every 512 cycles
    stamp_rate = 2048;
    stamp_base = 200000 - 2048 * cycle;
    lag_max = 10000;
    for (int n = 0; n < link_count; n++) begin
      timeout_every[n] = 200000;
      last_stamp[n] = virtual_stamp(n, cycle) - 20'd20000;
    end
    start_links(cycle + 4);
    set_links(0, LINKS - 1, MODE_TRAFFIC, 72, 72);
    wait_cycles(700);

    // late hits and a late timeout event, 250,000 bins behind the time they arrive, which keeps
    // them within half a wrap of the newest heads
    late_hit(10, 1'b0);
    wait_cycles(200);
    late_hit(11, 1'b1);
    wait_cycles(300);
    for (int guard = 0; guard < 600; guard++) begin
      if (virtual_stamp(0, cycle) > 20'd20000 && virtual_stamp(0, cycle) < 20'd60000)
        break;
      wait_cycles(1);
    end
    queue_hit(18, random_hit(20'hF0000, 1'b0), last_planned[18] + 9);
    wait_cycles(400);

    // equal stamps on four links
    stamp = virtual_stamp(0, cycle) + 20'd40000;
    foreach (tie_links[j]) begin
      last_stamp[tie_links[j]] = stamp;
      queue_hit(tie_links[j], random_hit(stamp, 1'b0), last_planned[tie_links[j]] + 9);
    end
    wait_cycles(600);

    // presets whose carries run through many bits, each followed by two wraps
    write_and_wait(REG_EPOCH_PRESET, 32'h0000_01FE);
    wait_cycles(1100);
    write_and_wait(REG_EPOCH_PRESET, 32'h00FF_FFFE);
    wait_cycles(1100);

    // Stamps exactly half a wrap apart are ordered by link alone, which is
    // only consistent while every head holds one of the two values. So the
    // run ends with every link holding S, and link 0 then brings S and
    // S + 2^19 in turn, each meeting the S heads of all other links.
    set_links(0, LINKS - 1, MODE_OFF, 72, 72);
    links_quiet(2000);
    status_dump();
    wait_cycles(300);
    stamp = last_stamp[0];
    for (int n = 1; n < link_count; n++)
      if (older(stamp, last_stamp[n]))
        stamp = last_stamp[n];
    stamp = stamp + 20'd5000;
    for (int n = 0; n < link_count; n++)
      queue_hit(n, fresh_hit(n, stamp, 1'b0), cycle + 4 + 2 * n);
    wait_cycles(150);
    for (int j = 0; j < 4; j++)
      queue_hit(0, fresh_hit(0, j % 2 == 0 ? stamp + 20'(HALF_WRAP) : stamp, 1'b0), cycle + 4 + 36 * j);
    wait_cycles(250);

    // every leaf node compares heads half a wrap and one bit apart, the older on either side
    stamp = stamp + 20'd1000;
    queue_all(stamp);
    wait_cycles(100);
    near_half_sweep(stamp, 1);
    near_half_sweep(stamp, 0);
    drain_output(50);
  endtask

  // Links of one parity run far ahead while their neighbours in the merge
  // tree stay behind. A node moves only the older of its two heads, so the
  // hits of these links stay in their head buffers and queues, which fill,
  // and a hit waits in each front end. The counts are read while the links
  // drop, then a reset or a disable ends the phase. A disable drops every
  // hit the links hold.
  task automatic fill_queues(input int parity, input logic end_with_reset);
    for (int n = parity; n < link_count; n += 2) begin
      ahead[n] = 2800 * BINS_PER_CYCLE;
      timeout_every[n] = 0;
    end
    wait_cycles(40 * 36);
    for (int n = parity; n < link_count; n += 2)
      if (!u_model.hit_waiting(n))
        bench_fail($sformatf("no hit waits in the front end of link %0d", n));
    status_dump();
    while (u_model.dump_words_left() > 0)
      @(negedge clk);

    if (end_with_reset) begin
      @(negedge clk);
      rst_n = 1'b0;
      wait_cycles(3);
      for (int n = 0; n < link_count; n++)
        clear_link(n);
    end else begin
      // no hit may complete while the disable is on its way
      for (int n = parity; n < link_count; n += 2)
        mode[n] = MODE_OFF;
      links_sent(parity, link_count - 1, 2);
      for (int n = parity; n < link_count; n += 2)
        u_model.expect_whole_flush(n);
      for (int p = 0; p < PARTS; p++)
        config_write(REG_LINK_ENABLE + 8'(p), parity == 1 ? 32'h55 : 32'hAA);
      control_wait();
      wait_cycles(30);
    end
    for (int n = parity; n < link_count; n += 2) begin
      ahead[n] = 0;
      timeout_every[n] = 1500 * BINS_PER_CYCLE;
      last_stamp[n] = virtual_stamp(n, cycle) - 20'(lag_max);
    end

    if (end_with_reset) begin
      release_reset();
    end else begin
      status_dump();
      while (u_model.dump_words_left() > 0)
        @(negedge clk);
      for (int p = 0; p < PARTS; p++)
        quiet_write(REG_LINK_ENABLE + 8'(p), 32'hFF);
      wait_cycles(12);
      for (int n = parity; n < link_count; n += 2) begin
        queue_k(n, K_IDLE, 8'h00, cycle + 2 + n);
        next_item[n] = cycle + 11 + n;
        mode[n] = MODE_TRAFFIC;
      end
    end
    wait_cycles(500);
  endtask

  // Links far ahead in time fill their queues and head buffers
  task automatic run_overflow();
    set_links(0, LINKS - 1, MODE_TRAFFIC, 36, 36);
    for (int n = 0; n < link_count; n++)
      timeout_every[n] = 1500 * BINS_PER_CYCLE;
    ahead[5] = 1700 * BINS_PER_CYCLE;
    ahead[22] = 1700 * BINS_PER_CYCLE;
    timeout_every[5] = 0;
    timeout_every[22] = 0;
    start_links(cycle + 4);
    wait_cycles(44 * 36);
    mode[5] = MODE_OFF;
    mode[22] = MODE_OFF;
    wait_cycles(1000);
    ahead[5] = 0;
    ahead[22] = 0;
    timeout_every[5] = 1500 * BINS_PER_CYCLE;
    timeout_every[22] = 1500 * BINS_PER_CYCLE;
    mode[5] = MODE_TRAFFIC;
    mode[22] = MODE_TRAFFIC;
    wait_cycles(1400);
    $display("overflow: the model drops %0d hits of link 5 and %0d of link 22", u_model.drop_count(5),
             u_model.drop_count(22));
    if (u_model.drop_count(5) < 4 || u_model.drop_count(22) < 4)
      bench_fail("the run did not fill the queues of links 5 and 22");

    // every odd link, then every even link, with a hit waiting behind a full queue, ended by a reset
    // and then by a disable
    fill_queues(1, 1'b1);
    fill_queues(0, 1'b1);
    fill_queues(1, 1'b0);
    fill_queues(0, 1'b0);
    close_traffic();
    drain_output(100);
    status_dump();
    drain_output(100);
    scenario_crc_newer_than_reference();
  endtask

  // Ordering models, case 3. Links 0 and 1 alone; link 1 delivers one hit and
  // goes silent, so link 0's hits fill its queue and head buffer. (Link 1
  // shares link 0's leaf node, which then passes none of link 0's hits; a
  // silent link further up the tree would let two of them wait in the leaf
  // node's buffer, which the interface does not count.) Then link 0 sends a
  // good hit G, which waits in the front end, and a corrupted hit, which
  // replaces G (a counted drop) and carries G's stamp. After link 1's silent
  // disable the queue drains and the flagged hit leaves on time, which moves
  // the reference to G's stamp. Link 2, enabled then, sends a hit stamped
  // between link 0's last queued hit and G: it must be flagged late.
  task automatic scenario_crc_newer_than_reference();
    localparam int HITS = 32 + evb_pkg::HEAD_DEPTH + 2;
    logic [63:0] hit;
    logic [19:0] stamp_last_queued;
    logic [19:0] stamp_g;
    logic [63:0] hit_h;
    longint t0;
    longint t_enable;
    int index_h;
    int index_flagged;
    only_links(32'h0000_0003);
    capture_time.delete();
    capture_word.delete();
    capture_on = 1'b1;
    truth_start("case 3 (a flagged hit newer than the reference)");
    t0 = cycle + 60;
    queue_k(1, K_IDLE, 8'h00, t0 - 36);
    hit = fresh_hit(1, virtual_stamp(1, t0 - 27), 1'b0);
    last_stamp[1] = hit[63:44];
    queue_hit(1, hit, t0 - 27);
    queue_k(0, K_IDLE, 8'h00, t0 + 1);
    for (int j = 0; j < HITS; j++) begin
      hit = fresh_hit(0, virtual_stamp(0, t0 + 10 + 36 * j), 1'b0, -1, -1, j == HITS - 1 ? 33 : -1);
      if (j == HITS - 3)
        stamp_last_queued = hit[63:44];
      if (j == HITS - 2)
        stamp_g = hit[63:44];
      if (j < HITS - 1)
        last_stamp[0] = hit[63:44];
      queue_hit(0, hit, t0 + 10 + 36 * j);
    end
    // link 1 is disabled as silent about 2,400 cycles after its hit and the queue drains
    wait_until(t0 + 2600);
    if (u_model.link_enabled(1))
      bench_fail("case 3: link 1 still enabled 2,600 cycles after its hit");
    quiet_write(REG_LINK_ENABLE, 32'h05);
    t_enable = cycle;
    hit_h = fresh_hit(2, stamp_last_queued + 20'((stamp_g - stamp_last_queued) / 2), 1'b0);
    queue_k(2, K_IDLE, 8'h00, t_enable + 20);
    queue_hit(2, hit_h, t_enable + 29);
    last_stamp[2] = hit_h[63:44];
    // link 0 holds the merge: its next item lets link 2's hit through
    hit = fresh_hit(0, virtual_stamp(0, t_enable + 80), 1'b1);
    last_stamp[0] = hit[63:44];
    queue_hit(0, hit, t_enable + 80);
    wait_until(t_enable + 300);
    capture_on = 1'b0;
    truth_stop();
    index_h = captured_index(2, hit_h);
    index_flagged = -1;
    foreach (capture_word[j])
      if (index_flagged < 0 && capture_word[j][63:62] == 2'b00 && capture_word[j][59:55] == 5'd0 && capture_word[j][60])
        index_flagged = j;
    if (index_flagged < 0)
      bench_fail("case 3: link 0's flagged hit never left");
    else if (capture_word[index_flagged][44:25] != stamp_g || capture_word[index_flagged][61])
      bench_fail($sformatf("case 3: flagged hit %s, expected on time with the stamp %h of the dropped hit",
                           word_text(capture_word[index_flagged]), stamp_g));
    if (index_h < 0)
      bench_fail("case 3: link 2's hit never left");
    else if (!capture_word[index_h][61])
      bench_fail($sformatf("case 3: link 2's hit %s, stamped between link 0's last queued hit %h and the flagged hit %h, is not flagged late (cycle %0d)",
                           word_text(capture_word[index_h]), stamp_last_queued, stamp_g, capture_time[index_h]));
    else
      $display("case 3: link 2's hit left late in cycle %0d: %s", capture_time[index_h], word_text(capture_word[index_h]));
    if (u_model.drop_count(0) < 1)
      bench_fail("case 3: the model counts no drop on link 0");
    close_traffic();
    drain_output(100);
    status_dump();
    drain_output(100);
  endtask

  // Every link but the holder queues five hits of nearly one stamp, and the
  // runs of the links are staggered in time, so that after the holder's
  // release each run leaves its partition back to back while the refill
  // reads for that link alone. The holder is empty on entry and the next
  // holder is left empty.
  task automatic single_link_runs(input int holder, input int next_holder);
    logic [19:0] base;
    logic [19:0] stamp;
    base = virtual_stamp(0, cycle) + 20'd3000;
    for (int n = 0; n < link_count; n++)
      if (older(base, last_stamp[n]))
        base = last_stamp[n] + 20'd1000;
    for (int n = 0; n < link_count; n++) begin
      if (n == holder)
        continue;
      stamp = base + 20'(64 * (4 * (n % 8) + n / 8));
      for (int j = 0; j < 5; j++)
        queue_hit(n, fresh_hit(n, next_stamp(n, stamp + 20'(j)), 1'b0), cycle + 4 + n + 36 * j);
    end
    wait_cycles(220);
    queue_hit(holder, fresh_hit(holder, next_stamp(holder, base + 20'd4000), 1'b1), cycle + 4);
    wait_cycles(60);
    for (int n = 0; n < link_count; n++)
      if (n != next_holder && n != holder)
        queue_hit(n, fresh_hit(n, next_stamp(n, base + 20'd5000), 1'b1), cycle + 4 + n);
    wait_cycles(300);
  endtask

  // Queue writes in partition 3. Link 28 (local 4) holds the merge with no
  // item, so link 27's (local 3) backlog of eight hits fills its head buffer,
  // the tree above it and its queue. Links 26 (local 2) and 29 (local 5) keep
  // full head buffers of newer hits, so each of their hits is written to the
  // queue, and link 26 is written last, after link 27's backlog. Link 28's
  // event releases the backlog, and link 27's ninth hit completes 40 cycles
  // later. Its queue runs empty then with a refill in flight, so the hit is
  // written to the queue too, and one cycle later it would have gone straight
  // into the head buffer instead. With shared set, link 29 completes a hit in
  // that cycle. The round robin starts after link 26, so link 27 is written
  // first and its hits must leave in the same cycles as without link 29's hit.
  // Every link but 28 ends holding a head and 28 is left empty.
  task automatic queue_write_order(input logic shared, output longint left [12]);
    localparam int LATE_HIT = 40;
    logic [19:0] base;
    longint t0;
    longint released;
    int count;
    base = last_stamp[0];
    for (int n = 1; n < link_count; n++)
      if (older(base, last_stamp[n]))
        base = last_stamp[n];
    base = base + 20'd1000;
    for (int n = 0; n < link_count; n++)
      queue_hit(n, fresh_hit(n, next_stamp(n, base + (n == 28 ? 20'd1000 : 20'd5000)), 1'b1), cycle + 4 + n);
    wait_cycles(100);
    base = base + 20'd8000;
    t0 = cycle + 4;
    for (int n = 0; n < link_count; n++)
      if (n < 26 || n > 29)
        queue_hit(n, fresh_hit(n, next_stamp(n, base + 20'd5000), 1'b1), t0 + n);
    for (int j = 0; j < 8; j++)
      queue_hit(27, fresh_hit(27, next_stamp(27, base + 20'(10 * j)), 1'b0), t0 + 36 * j);
    for (int j = 0; j < 2; j++) begin
      queue_hit(26, fresh_hit(26, next_stamp(26, base + 20'd6000), 1'b0), t0 + 100 + 50 * j);
      queue_hit(29, fresh_hit(29, next_stamp(29, base + 20'd6000), 1'b0), t0 + 110 + 50 * j);
    end
    queue_hit(26, fresh_hit(26, next_stamp(26, base + 20'd6000), 1'b0), t0 + 36 * 8 + 20);
    released = t0 + 36 * 9 + 30;
    queue_hit(28, fresh_hit(28, next_stamp(28, base + 20'd2000), 1'b1), released - 27);
    queue_hit(27, fresh_hit(27, next_stamp(27, base + 20'd100), 1'b0), released + LATE_HIT - 27);
    if (shared)
      queue_hit(29, fresh_hit(29, next_stamp(29, base + 20'd6010), 1'b0), released + LATE_HIT - 27);
    capture_time.delete();
    capture_word.delete();
    capture_on = 1'b1;
    wait_until(released + 200);
    capture_on = 1'b0;
    count = 0;
    foreach (capture_word[j])
      if (capture_word[j][63:62] == 2'b00 && capture_word[j][59:55] == 5'd27 && count < 12) begin
        left[count] = capture_time[j] - released;
        count++;
      end
    for (int j = count; j < 12; j++)
      left[j] = -1;
    if (count != 9)
      bench_fail($sformatf("queue write order: %0d hits of link 27 left after the release, expected 9", count));
    if (shared)
      $display("queue write order with link 29's hit: %0d hits of link 27 left, the last %0d cycles after the release",
               count, count > 0 ? left[count-1] : -1);
    else
      $display("queue write order: %0d hits of link 27 left, the last %0d cycles after the release",
               count, count > 0 ? left[count-1] : -1);
    for (int n = 0; n < link_count; n++)
      if (n != 28)
        queue_hit(n, fresh_hit(n, next_stamp(n, base + 20'd9000), 1'b1), cycle + 4 + n);
    wait_cycles(120);
  endtask

  // Queue reads in partition 0. Links 4, 0 and 3 sit under three different
  // leaf nodes, and their runs leave in the merge order 4 4 0 0 3 3 4 4 ...,
  // so each head buffer gives up two hits in turn and the refill often has to
  // choose between a head buffer with two free entries and one with one. The
  // partition reads one queued hit a cycle for the link with the most free
  // entries, lower link on a tie, which leaves no link with queued hits behind
  // an empty head buffer for long. Once gate releases the runs, every hit must
  // leave in time order within DRAIN_CYCLES, a wide margin over the refill
  // latency, which the interface does not fix. The stamps stay inside one
  // window, opened by gate's own hit beforehand, so that no header or trailer
  // holds the stream back. The other links of partition 0 hold older events
  // and those of the other partitions newer ones. holder is empty on entry,
  // and gate is left empty.
  task automatic refill_pairs(input int holder, input int gate);
    localparam int RUN_HITS = 36;
    localparam int DRAIN_CYCLES = 160;
    int order [3] = '{4, 0, 3};
    int count [8];
    int hit_link [RUN_HITS];
    logic [63:0] hits [RUN_HITS];
    logic [19:0] base;
    longint t0;
    longint released;
    longint left;
    longint last_left;
    int longest;
    int missing;
    int n;

    // partition 0 ahead of the other partitions, gate empty
    base = last_stamp[0];
    for (int m = 1; m < link_count; m++)
      if (older(base, last_stamp[m]))
        base = last_stamp[m];
    base = ((base + 20'd8192) & ~20'hFFF) + 20'd1100;
    for (int m = 0; m < link_count; m++)
      if (m != holder)
        queue_hit(m, fresh_hit(m, next_stamp(m, m == gate ? base - 20'd1000 : m < 8 ? base : base + 20'd5000), m != gate),
                  cycle + 4 + m);
    wait_cycles(60);
    queue_hit(holder, fresh_hit(holder, next_stamp(holder, base + 20'd5000), 1'b1), cycle + 4);
    wait_cycles(80);

    // runs in pairs, then a newer event on every link of partition 0
    t0 = cycle + 4;
    for (int m = 0; m < 8; m++)
      count[m] = 0;
    longest = 0;
    for (int k = 0; k < RUN_HITS; k++) begin
      n = order[(k / 2) % 3];
      hit_link[k] = n;
      hits[k] = fresh_hit(n, next_stamp(n, base + 20'd100 + 20'(8 * k)), 1'b0);
      queue_hit(n, hits[k], t0 + n + 36 * count[n]);
      count[n]++;
    end
    for (int m = 0; m < 8; m++) begin
      queue_hit(m, fresh_hit(m, next_stamp(m, base + 20'd4000), 1'b1), t0 + m + 36 * count[m]);
      if (count[m] > longest)
        longest = count[m];
    end
    wait_until(t0 + 36 * longest + 60);

    // gate's event releases the runs
    capture_time.delete();
    capture_word.delete();
    capture_on = 1'b1;
    truth_start("refill pairs");
    released = cycle + 4 + 27;
    queue_hit(gate, fresh_hit(gate, next_stamp(gate, base + 20'd3000), 1'b1), cycle + 4);
    wait_until(released + DRAIN_CYCLES);
    capture_on = 1'b0;
    truth_stop();
    missing = 0;
    last_left = -1;
    for (int k = 0; k < RUN_HITS; k++) begin
      left = captured_at(hit_link[k], hits[k]);
      if (left < 0)
        missing++;
      else if (left > last_left)
        last_left = left;
    end
    if (missing > 0)
      bench_fail($sformatf("refill pairs: %0d of %0d hits of links 4, 0 and 3 had not left %0d cycles after link %0d released them; the partition must read one queued hit a cycle for the head buffer with the most free entries (Agusan-EVB interface, Queues and head buffers)",
                           missing, RUN_HITS, DRAIN_CYCLES, gate));
    else
      $display("refill pairs: %0d hits of links 4, 0 and 3 left, the last %0d cycles after the release", RUN_HITS,
               last_left - released);
  endtask

  // Long runs of old hits from one partition, timeout events from the rest.
  // Every link but the holder holds a head; the partition fills behind it
  // while the holder is empty, and the holder's event lets the run through.
  task automatic run_burst();
    int holders [5] = '{0, 1, 2, 8, 3};
    longint order_alone [12];
    longint order_shared [12];
    int burst_items;
    longint first;
    longint last;
    int seen;
    int part;
    int holder;
    int next_holder;
    logic [19:0] close;
    set_links(0, LINKS - 1, MODE_IDLE, 36, 36);
    for (int n = 0; n < link_count; n++)
      timeout_every[n] = 0;
    lag_max = 1000;
    start_links(cycle + 4);
    wait_cycles(40);
    close = virtual_stamp(0, cycle);
    for (int n = 0; n < link_count; n++)
      queue_hit(n, fresh_hit(n, next_stamp(n, close + (n == holders[0] ? 20'd1000 : 20'd5000)), 1'b1),
                cycle + 4 + n);
    wait_cycles(100);
    for (int round = 0; round < 4; round++) begin
      part = (round + 1) % 4;
      holder = holders[round];
      next_holder = holders[round+1];
      set_links(8 * part, 8 * part + 7, MODE_TRAFFIC, 36, 36);
      wait_cycles(700);
      set_links(8 * part, 8 * part + 7, MODE_OFF, 36, 36);
      links_quiet(200);

      // closing heads: the next holder's is the oldest, so it is left empty
      close = virtual_stamp(0, cycle) + 20'd2000;
      for (int n = 0; n < link_count; n++)
        if (n != holder)
          queue_hit(n, fresh_hit(n, next_stamp(n, close + (n == next_holder ? 20'd0 : 20'd5000)), 1'b1),
                    cycle + 4 + n);
      wait_cycles(60);
      capture_time.delete();
      capture_word.delete();
      capture_on = 1'b1;
      queue_hit(holder, fresh_hit(holder, next_stamp(holder, close + 20'd5000), 1'b1), cycle + 4);
      wait_cycles(400);
      capture_on = 1'b0;

      first = -1;
      burst_items = 0;
      seen = 0;
      foreach (capture_word[j]) begin
        if (capture_word[j][63:62] == 2'b00 && capture_word[j][59:55] / 8 == part && !capture_word[j][0]) begin
          if (first < 0)
            first = capture_time[j];
          last = capture_time[j];
          burst_items++;
        end
      end
      foreach (capture_time[j])
        if (first >= 0 && capture_time[j] >= first && capture_time[j] <= last)
          seen++;
      $display("burst from partition %0d: %0d hits, %0d words in %0d cycles", part, burst_items, seen,
               last - first + 1);
      if (burst_items < 100 || real'(seen) < 0.95 * real'(last - first + 1))
        bench_fail($sformatf("burst from partition %0d: %0d hits, %0d words in %0d cycles", part, burst_items,
                             seen, last - first + 1));
    end

    // runs from single links, with holder 3 and then holder 12
    single_link_runs(holders[4], 12);
    single_link_runs(12, 3);
    close_traffic();
    queue_write_order(1'b0, order_alone);
    queue_write_order(1'b1, order_shared);
    for (int j = 0; j < 12; j++)
      if (order_alone[j] != order_shared[j])
        bench_fail($sformatf("queue write order: link 27's hit %0d left %0d cycles after the release with link 29 completing a hit in the same cycle, %0d without",
                             j, order_shared[j], order_alone[j]));
    refill_pairs(28, 8);
    close_traffic();
    drain_output(100);
  endtask

  // Reset in traffic at each word phase of link 9, then accesses in the first cycle after reset
  task automatic run_reset();
    longint first;
    longint last_blind;
    set_links(0, LINKS - 1, MODE_TRAFFIC, 36, 36);
    for (int n = 0; n < link_count; n++)
      timeout_every[n] = 1500 * BINS_PER_CYCLE;
    start_links(cycle + 4);
    wait_cycles(500);
    for (int phase = 0; phase < 4; phase++) begin
      // wait for word 'phase' of a hit on link 9
      for (int guard = 0; guard < 100; guard++) begin
        if (last_sent[9] == cycle && words[9].size() == 3 - phase)
          break;
        @(negedge clk);
      end
      rst_n = 1'b0;
      wait_cycles(3);
      release_reset();
      wait_cycles(700);
    end

    // reset with a data word, a configuration word and a toggling ready in the first cycle after it
    @(negedge clk);
    rst_n = 1'b0;
    ready_mode = READY_TOGGLE;
    wait_cycles(4);
    first = cycle + 1 + 3;
    for (int n = 0; n < link_count; n++) begin
      clear_link(n);
      pause_until[n] = first + 40;
    end
    queue_hit(9, fresh_hit(9, next_stamp(9, virtual_stamp(9, first)), 1'b0), first);
    pause_until[9] = first;
    next_item[9] = first + 36;
    config_write(REG_WINDOW_K, 32'd14);
    while (control_words.size() > 0)
      words[0].push_back(control_words.pop_front());
    words[0][0].at = 32'(first);
    pause_until[0] = first;
    release_reset();
    wait_cycles(60);
    ready_mode = READY_HIGH;
    wait_cycles(700);

    // words on edge 2 after the release, the last one in reset, which every level must ignore:
    // a status request on link 0, a K word before a good hit on even links, and the first word
    // of a hit on odd links
    @(negedge clk);
    rst_n = 1'b0;
    blocked_until = cycle + 1000000;
    wait_cycles(10);
    last_blind = cycle + 3;
    for (int n = 0; n < link_count; n++) begin
      clear_link(n);
      pause_until[n] = last_blind;
      if (n % 2 == 0) begin
        queue_k(n, n == 0 ? K_STATUS : K_IDLE, 8'h00, last_blind);
        queue_hit(n, fresh_hit(n, next_stamp(n, virtual_stamp(n, last_blind)), 1'b0), last_blind + 9);
      end else begin
        queue_hit(n, fresh_hit(n, next_stamp(n, virtual_stamp(n, last_blind)), 1'b0), last_blind);
      end
      next_item[n] = last_blind + 45;
    end
    release_reset(2);
    wait_cycles(700);
    close_traffic();
    drain_output(100);
    status_dump();
    drain_output(100);
  endtask

  // ------------------------------------------------------------------
  // Main

  initial begin
    link_count = LINKS;
    attempts = 50;
    cycle = 0;
    watchdog = 60000;
    bench_errors = 0;
    measure_from = 0;
    measure_to = 0;
    latency_on = 1'b0;
    link_data = '0;
    link_k = '0;
    link_valid = '0;
    out_ready = 1'b1;
    ready_mode = READY_HIGH;
    ready_period = 1;
    transfers = 0;
    hits_seen = 0;
    capture_on = 1'b0;
    truth_on = 1'b0;
    truth_anchored = 1'b0;
    truth_last_valid = 1'b0;
    truth_checked = 0;
    truth_missing = 0;
    blocked_until = 0;
    quiet_until = 0;
    control_sent = 0;
    hits_sent = 0;
    lag_max = 2940;
    stamp_base = 5000;
    stamp_rate = BINS_PER_CYCLE;
    for (int n = 0; n < link_count; n++) begin
      mode[n] = MODE_OFF;
      gap_low[n] = 36;
      gap_high[n] = 36;
      next_item[n] = 0;
      last_planned[n] = 0;
      last_sent[n] = -100;
      pause_until[n] = 0;
      last_stamp[n] = '0;
      last_timeout[n] = '0;
      timeout_every[n] = 1500 * BINS_PER_CYCLE;
      ahead[n] = 0;
      drop_word[n] = -1;
      k_inside[n] = -1;
    end
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    void'(random32());
    $display("run %s, seed %0d, clock %0.3f ns", test, seed, period_ns);

    // Reset is held from time 0, so that no assertion judges the power-up state
    wait_cycles(4);
    if (test != "idle")
      reset_pulse(5);
    case (test)
      "workload": begin watchdog = 12000; run_workload(); end
      "latency": begin watchdog = 6000; run_latency(); end
      "idle": begin watchdog = 13000; run_idle(); end
      "stall": begin watchdog = 40000; run_stall(); end
      "silent": begin watchdog = 34000; run_silent(); end
      "framing": begin watchdog = 12000; run_framing(); end
      "crc": begin watchdog = 13000; run_crc(); end
      "config": begin watchdog = 24000; run_config(); end
      "wrap": begin watchdog = 12000; run_wrap(); end
      "overflow": begin watchdog = 30000; run_overflow(); end
      "burst": begin watchdog = 10000; run_burst(); end
      "reset": begin watchdog = 9000; run_reset(); end
      default: bench_fail($sformatf("unknown run %s", test));
    endcase

    u_model.finish();
    $display("run %s: %0d cycles, %0d output words, %0d model notes", test, cycle, u_model.words_observed,
             u_model.notes);
    $display("FIGURE cycles %0d", cycle);
    if (u_model.errors == 0 && bench_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("run %s: %0d model differences, %0d bench failures", test, u_model.errors, bench_errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
