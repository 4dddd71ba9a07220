// Link front end. Words are captured on a clock branch that runs only for
// valid words, and groups of four are assembled with a running CRC-8. The
// last word of a group is checked, offset-corrected and loaded into the
// pending register in one cycle under the hunt and sync rules, and the hit
// waits there until the queue writer takes it.
module evb_link_rx
  import evb_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [15:0]             link_data,
  input  logic                    link_k,
  input  logic                    link_valid,
  input  logic                    enable,
  input  logic [STAMP_BITS-1:0]   offset,
  input  logic                    pending_taken,
  output logic                    pending_valid,
  output logic [PAYLOAD_BITS:0]   pending_item,
  output logic                    in_sync,
  output logic                    delivered,
  output logic                    delivered_good,
  output logic                    crc_event,
  output logic                    framing_event,
  output logic                    drop_event,
  output logic                    wake
);

  localparam int STAMP_LSB = PAYLOAD_BITS - STAMP_BITS;

  function automatic logic [7:0] crc8_byte(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] value;
    value = crc ^ data;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = value[7] ? {value[6:0], 1'b0} ^ 8'h07 : {value[6:0], 1'b0};
    end
    return value;
  endfunction

  // port capture
  logic capture_clk;
  logic [15:0] word;
  logic word_k;
  logic after_k;
  logic word_new;

  evb_clock_gate u_capture_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(link_valid),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  // An idle K word never wakes the core, so the K flag of the word before is
  // captured with each word to keep the "first data word after a K word" rule.
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
      word_k <= 1'b0;
      after_k <= 1'b0;
    end else begin
      word <= link_data;
      word_k <= link_k;
      after_k <= word_k;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_new <= 1'b0;
    end else begin
      word_new <= link_valid;
    end
  end

  // framing state
  logic [1:0] word_count;
  logic group_after_k;
  logic previous_good;
  logic skip_next;
  logic crc_failed;
  logic first_word;
  logic [7:0] crc;
  logic [47:0] assembly;
  logic [STAMP_BITS-1:0] last_good_stamp;

  logic take_word;
  logic data_word;
  logic k_word;
  logic boundary;
  logic skip_word;
  logic last_word;
  logic starts_group;
  logic [7:0] crc_next;
  logic [7:0] crc_final;
  logic crc_good;
  logic [PAYLOAD_BITS-1:0] payload;
  logic [STAMP_BITS-1:0] corrected_stamp;
  logic deliver_good;
  logic deliver_flagged;
  logic discard_group;
  logic enter_sync;
  logic cleared;

  assign take_word = word_new && enable;
  assign k_word = take_word && word_k;
  assign data_word = take_word && !word_k;
  assign boundary = after_k && !first_word;
  assign skip_word = data_word && !in_sync && skip_next && !boundary;
  assign starts_group = data_word && !skip_word && word_count == 2'd0;
  assign last_word = data_word && !skip_word && word_count == 2'd3;

  // CRC over bits 63:8, the low byte of the last word is the received CRC
  assign crc_next = crc8_byte(crc8_byte(word_count == 2'd0 ? 8'h00 : crc, word[15:8]), word[7:0]);
  assign crc_final = crc8_byte(crc, word[15:8]);
  assign crc_good = crc_final == word[7:0];

  assign payload = {assembly, word[15:8]};
  assign corrected_stamp = payload[PAYLOAD_BITS-1 -: STAMP_BITS] + offset;

  // group outcome
  assign enter_sync = last_word && !in_sync && crc_good && (group_after_k || previous_good);
  assign deliver_good = (last_word && in_sync && crc_good) || enter_sync;
  assign deliver_flagged = last_word && in_sync && !crc_good && !crc_failed;
  assign discard_group = last_word && !in_sync && !enter_sync;
  assign delivered = deliver_good || deliver_flagged;
  assign delivered_good = deliver_good;

  assign crc_event = last_word && in_sync && !crc_good;
  assign framing_event = (k_word && word_count != 2'd0) || skip_word || discard_group;

  // framing state update
  logic framing_clk;

  evb_clock_gate u_framing_gate (
    .clk(core_clk),
    .rst_n(rst_n),
    .enable(!enable || take_word),
    .test_enable(scan_en),
    .gated_clk(framing_clk)
  );

  always_ff @(posedge framing_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_sync <= 1'b0;
      word_count <= 2'd0;
      group_after_k <= 1'b0;
      previous_good <= 1'b0;
      skip_next <= 1'b0;
      crc_failed <= 1'b0;
      first_word <= 1'b1;
    end else if (!enable) begin
      in_sync <= 1'b0;
      word_count <= 2'd0;
      group_after_k <= 1'b0;
      previous_good <= 1'b0;
      skip_next <= 1'b0;
      crc_failed <= 1'b0;
      first_word <= 1'b1;
    end else begin
      first_word <= 1'b0;
      if (word_k) begin
        word_count <= 2'd0;
      end else if (skip_word) begin
        skip_next <= 1'b0;
      end else begin
        word_count <= word_count + 2'd1;
        skip_next <= 1'b0;
        if (starts_group) begin
          group_after_k <= boundary;
        end
        if (last_word) begin
          if (enter_sync) begin
            in_sync <= 1'b1;
            crc_failed <= 1'b0;
            previous_good <= 1'b0;
          end else if (!in_sync) begin
            previous_good <= crc_good;
            skip_next <= !crc_good;
          end else if (crc_good) begin
            crc_failed <= 1'b0;
          end else if (!crc_failed) begin
            crc_failed <= 1'b1;
          end else begin
            in_sync <= 1'b0;
            crc_failed <= 1'b0;
            previous_good <= 1'b0;
          end
        end
      end
    end
  end

  // assembly and running CRC
  logic assembly_clk;

  evb_clock_gate u_assembly_gate (
    .clk(core_clk),
    .rst_n(rst_n),
    .enable(data_word && !skip_word && !last_word),
    .test_enable(scan_en),
    .gated_clk(assembly_clk)
  );

  always_ff @(posedge assembly_clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly <= '0;
      crc <= '0;
    end else begin
      assembly <= {assembly[31:0], word};
      crc <= crc_next;
    end
  end

  // last good stamp
  logic stamp_clk;

  evb_clock_gate u_stamp_gate (
    .clk(core_clk),
    .rst_n(rst_n),
    .enable(deliver_good),
    .test_enable(scan_en),
    .gated_clk(stamp_clk)
  );

  always_ff @(posedge stamp_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_good_stamp <= '0;
    end else begin
      last_good_stamp <= corrected_stamp;
    end
  end

  // pending hit
  logic pending_clk;

  evb_clock_gate u_pending_gate (
    .clk(core_clk),
    .rst_n(rst_n),
    .enable(delivered),
    .test_enable(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_item <= '0;
    end else begin
      pending_item <= {deliver_good ? corrected_stamp : last_good_stamp,
                       payload[STAMP_LSB-1:0],
                       deliver_flagged};
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= enable && (delivered || (pending_valid && !pending_taken));
    end
  end

  // A pending hit is lost when the next one overtakes it or the link is disabled.
  assign drop_event = pending_valid && !pending_taken && (delivered || !enable);

  // core clock needed
  assign cleared = !in_sync && word_count == 2'd0 && !skip_next && !crc_failed
                   && !previous_good && first_word && !pending_valid;
  assign wake = (take_word && (!word_k || word_count != 2'd0 || first_word))
                || (!enable && !cleared);

endmodule
