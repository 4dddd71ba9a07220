// Partition registers: configuration, silent-link timers, error counters and
// the status read port. Accesses are captured on clock branches of their own
// and act a cycle later, so a write takes effect and read data shows two
// cycles after the access. The silent-link timers step on a free-running
// prescaler that opens the core clock once every 16 cycles.
module evb_part_regs
  import evb_pkg::*;
(
  input  logic                              clk,
  input  logic                              core_clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              cfg_valid,
  input  logic [7:0]                        cfg_addr,
  input  logic [31:0]                       cfg_wdata,
  input  logic                              stat_valid,
  input  logic [7:0]                        stat_addr,
  output logic [31:0]                       stat_data,
  output logic [3:0]                        stat_flags,
  output logic [LINKS_PER_PART-1:0]         link_enable,
  output logic [STAMP_BITS-1:0]             link_offset [LINKS_PER_PART],
  input  logic [LINKS_PER_PART-1:0]         in_sync,
  input  logic [LINKS_PER_PART-1:0]         delivered,
  input  logic [LINKS_PER_PART-1:0]         delivered_good,
  output logic [LINKS_PER_PART-1:0]         link_holds,
  input  logic [LINKS_PER_PART-1:0]         crc_event,
  input  logic [LINKS_PER_PART-1:0]         framing_event,
  input  logic [5:0]                        drop_amount [LINKS_PER_PART],
  output logic                              wake
);

  localparam int PRESCALE_BITS = $clog2(SILENT_STEP_CYCLES);

  // port capture
  logic cfg_clk;
  logic stat_clk;
  logic cfg_pending;
  logic stat_pending;
  logic [7:0] cfg_addr_q;
  logic [31:0] cfg_wdata_q;
  logic [7:0] stat_addr_q;

  evb_clock_gate u_cfg_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(cfg_valid),
    .test_enable(scan_en),
    .gated_clk(cfg_clk)
  );

  evb_clock_gate u_stat_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(stat_valid),
    .test_enable(scan_en),
    .gated_clk(stat_clk)
  );

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_addr_q <= '0;
      cfg_wdata_q <= '0;
    end else begin
      cfg_addr_q <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
    end
  end

  always_ff @(posedge stat_clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_addr_q <= '0;
    end else begin
      stat_addr_q <= stat_addr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pending <= 1'b0;
      stat_pending <= 1'b0;
    end else begin
      cfg_pending <= cfg_valid;
      stat_pending <= stat_valid;
    end
  end

  // write decode
  logic offset_write;
  logic enable_write;
  logic limit_write;
  logic clear;

  assign offset_write = cfg_pending && cfg_addr_q < 8'(LINKS_PER_PART);
  assign enable_write = cfg_pending && cfg_addr_q == PART_CFG_ENABLE;
  assign limit_write = cfg_pending && cfg_addr_q == PART_CFG_SILENT;
  assign clear = cfg_pending && cfg_addr_q == PART_CFG_CLEAR;

  // link offsets
  for (genvar link = 0; link < LINKS_PER_PART; link++) begin : g_offset
    logic offset_clk;

    evb_clock_gate u_offset_gate (
      .clk(core_clk),
      .rst_n(rst_n),
      .enable(offset_write && cfg_addr_q[2:0] == link),
      .test_enable(scan_en),
      .gated_clk(offset_clk)
    );

    always_ff @(posedge offset_clk or negedge rst_n) begin
      if (!rst_n) begin
        link_offset[link] <= '0;
      end else begin
        link_offset[link] <= cfg_wdata_q[STAMP_BITS-1:0];
      end
    end
  end

  // silent limit
  logic [7:0] silent_limit;
  logic limit_clk;

  evb_clock_gate u_limit_gate (
    .clk(core_clk),
    .rst_n(rst_n),
    .enable(limit_write),
    .test_enable(scan_en),
    .gated_clk(limit_clk)
  );

  always_ff @(posedge limit_clk or negedge rst_n) begin
    if (!rst_n) begin
      silent_limit <= SILENT_LIMIT_RESET;
    end else begin
      silent_limit <= cfg_wdata_q[7:0];
    end
  end

  // silent-link prescaler, on the free-running clock
  logic [PRESCALE_BITS-1:0] prescaler;
  logic timer_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescaler <= '0;
    end else begin
      prescaler <= prescaler + 1'b1;
    end
  end

  assign timer_step = prescaler == '1 && silent_limit != '0 && |link_enable;

  // silent-link timers and enables
  logic [7:0] silent_timer [LINKS_PER_PART];
  logic [LINKS_PER_PART-1:0] timeout_due;
  logic [LINKS_PER_PART-1:0] reenable;
  logic [LINKS_PER_PART-1:0] timer_restart;
  logic [LINKS_PER_PART-1:0] expired;
  logic [LINKS_PER_PART-1:0] enable_next;
  logic [LINKS_PER_PART-1:0] silent_flags;

  // A CRC-flagged item does not restart the timer, since its stamp is the
  // link's last good one. A write of 1 to a link that stays enabled leaves
  // its timer running, so rewriting the enables cannot hold the merge longer.
  always_comb begin
    for (int link = 0; link < LINKS_PER_PART; link++) begin
      timeout_due[link] = timer_step && link_enable[link] && !delivered_good[link]
                          && {1'b0, silent_timer[link]} + 9'd1 >= {1'b0, silent_limit};
      reenable[link] = enable_write && cfg_wdata_q[link] && (!link_enable[link] || timeout_due[link]);
      timer_restart[link] = delivered_good[link] || reenable[link];
      expired[link] = timeout_due[link] && !enable_write;
    end
  end

  for (genvar link = 0; link < LINKS_PER_PART; link++) begin : g_timer
    logic timer_clk;

    evb_clock_gate u_timer_gate (
      .clk(core_clk),
      .rst_n(rst_n),
      .enable(timer_restart[link] || (timer_step && link_enable[link])),
      .test_enable(scan_en),
      .gated_clk(timer_clk)
    );

    always_ff @(posedge timer_clk or negedge rst_n) begin
      if (!rst_n) begin
        silent_timer[link] <= '0;
      end else if (timer_restart[link]) begin
        silent_timer[link] <= '0;
      end else begin
        silent_timer[link] <= silent_timer[link] + 1'b1;
      end
    end
  end

  // A write wins over a timeout in the same cycle, whichever way it sets the
  // bit, so expired excludes every write cycle.
  always_comb begin
    if (enable_write) begin
      enable_next = cfg_wdata_q[LINKS_PER_PART-1:0];
    end else begin
      enable_next = link_enable & ~expired;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_enable <= '1;
    end else begin
      link_enable <= enable_next;
    end
  end

  // A link holds the merge from its first item after reset or an enable, so
  // hits that waited for it once never wait a second silent limit.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_holds <= '0;
    end else begin
      link_holds <= enable_next & ((link_holds & ~reenable) | delivered);
    end
  end

  // Counter events are registered first, so the long paths from the front
  // ends and queues end there and not in the counter adders.
  logic [5:0] drop_q [LINKS_PER_PART];
  logic [LINKS_PER_PART-1:0] crc_q;
  logic [LINKS_PER_PART-1:0] framing_q;
  logic [LINKS_PER_PART-1:0] expired_q;
  logic [LINKS_PER_PART-1:0] drop_seen;
  logic [5:0] increment [LINKS_PER_PART][4];
  logic event_pending;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_q <= '0;
      framing_q <= '0;
      expired_q <= '0;
    end else begin
      crc_q <= crc_event;
      framing_q <= framing_event;
      expired_q <= expired;
    end
  end

  for (genvar link = 0; link < LINKS_PER_PART; link++) begin : g_event
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        drop_q[link] <= '0;
      end else begin
        drop_q[link] <= drop_amount[link];
      end
    end
  end

  always_comb begin
    for (int link = 0; link < LINKS_PER_PART; link++) begin
      drop_seen[link] = drop_q[link] != '0;
      increment[link][0] = drop_q[link];
      increment[link][1] = 6'(crc_q[link]);
      increment[link][2] = 6'(framing_q[link]);
      increment[link][3] = 6'(expired_q[link]);
    end
  end

  assign event_pending = |{drop_seen, crc_q, framing_q, expired_q};

  // The silent flags take the registered event, like the silent count and
  // stat_flags, so a counter clear in any cycle leaves the three in step.
  logic silent_flags_clk;

  evb_clock_gate u_silent_flags_gate (
    .clk(core_clk),
    .rst_n(rst_n),
    .enable(clear || |expired_q),
    .test_enable(scan_en),
    .gated_clk(silent_flags_clk)
  );

  always_ff @(posedge silent_flags_clk or negedge rst_n) begin
    if (!rst_n) begin
      silent_flags <= '0;
    end else if (clear) begin
      silent_flags <= '0;
    end else begin
      silent_flags <= silent_flags | expired_q;
    end
  end

  // error counters, 16 bits saturating, clear wins
  logic [15:0] counter [LINKS_PER_PART][4];

  for (genvar link = 0; link < LINKS_PER_PART; link++) begin : g_link_counters
    for (genvar kind = 0; kind < 4; kind++) begin : g_counter
      logic [16:0] sum;
      logic counter_clk;

      // The single-bit events add a constant one, because their gate only
      // opens when the event is set or on a clear.
      if (kind == 0) begin : g_amount
        assign sum = {1'b0, counter[link][kind]} + {11'd0, increment[link][kind]};
      end else begin : g_step
        assign sum = {1'b0, counter[link][kind]} + 17'd1;
      end

      evb_clock_gate u_counter_gate (
        .clk(core_clk),
        .rst_n(rst_n),
        .enable(clear || increment[link][kind] != '0),
        .test_enable(scan_en),
        .gated_clk(counter_clk)
      );

      always_ff @(posedge counter_clk or negedge rst_n) begin
        if (!rst_n) begin
          counter[link][kind] <= '0;
        end else if (clear) begin
          counter[link][kind] <= '0;
        end else begin
          counter[link][kind] <= sum[16] ? 16'hFFFF : sum[15:0];
        end
      end
    end
  end

  // sticky flags: silent, CRC, framing, drop
  logic [3:0] flag_events;

  assign flag_events = {|drop_seen, |framing_q, |crc_q, |expired_q};

  logic stat_flags_clk;

  evb_clock_gate u_stat_flags_gate (
    .clk(core_clk),
    .rst_n(rst_n),
    .enable(clear || |flag_events),
    .test_enable(scan_en),
    .gated_clk(stat_flags_clk)
  );

  always_ff @(posedge stat_flags_clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_flags <= '0;
    end else if (clear) begin
      stat_flags <= '0;
    end else begin
      stat_flags <= stat_flags | flag_events;
    end
  end

  // status read, sampled before this cycle's writes and increments
  logic [31:0] read_value;

  always_comb begin
    if (stat_addr_q < 8'(4 * LINKS_PER_PART)) begin
      read_value = {16'd0, counter[stat_addr_q[4:2]][stat_addr_q[1:0]]};
    end else if (stat_addr_q == PART_STAT_STATE) begin
      read_value = {8'd0, silent_flags, in_sync, link_enable};
    end else begin
      read_value = '0;
    end
  end

  logic stat_data_clk;

  evb_clock_gate u_stat_data_gate (
    .clk(core_clk),
    .rst_n(rst_n),
    .enable(stat_pending),
    .test_enable(scan_en),
    .gated_clk(stat_data_clk)
  );

  always_ff @(posedge stat_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_data <= '0;
    end else begin
      stat_data <= read_value;
    end
  end

  assign wake = cfg_pending || stat_pending || timer_step || event_pending;

endmodule
