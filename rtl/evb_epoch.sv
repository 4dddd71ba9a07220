// Epoch extension of the merged stream. Each item taken from the root merge
// node is compared with the reference stamp, flagged late or not, given its
// 48-bit time and formatted as a hit word. The results wait in a two-entry
// buffer, so the root is popped from registered state alone and the framer
// can still take one item a cycle.
module evb_epoch
  import evb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     item_valid,
  input  logic [TOP_ITEM_BITS-1:0] item,
  output logic                     item_pop,
  input  logic                     preset_valid,
  input  logic [EPOCH_BITS-1:0]    preset_value,
  output logic                     out_valid,
  output logic [63:0]              out_word,
  output logic [TIME_BITS-31:0]    out_time_high,
  input  logic                     out_pop,
  output logic [EPOCH_BITS-1:0]    epoch_count,
  output logic                     busy
);

  localparam int HIGH_BITS = TIME_BITS - 30;

  logic [STAMP_BITS-1:0] stamp;
  logic [9:0] chip;
  logic [4:0] channel;
  logic [8:0] amplitude;
  logic timeout;
  logic [10:0] monitor;
  logic [4:0] link;
  logic crc_error;
  logic [STAMP_BITS-1:0] reference;
  logic has_reference;
  logic [STAMP_BITS:0] reference_distance;
  logic stamp_differs;
  logic stamp_above;
  logic stamp_below;
  logic late;
  logic [EPOCH_BITS-1:0] epoch_next;
  logic [EPOCH_BITS-1:0] epoch_previous;
  logic [EPOCH_BITS-1:0] item_epoch;
  logic moves_reference;
  logic [63:0] new_word;
  logic [HIGH_BITS-1:0] new_time_high;
  logic second_valid;
  logic [63:0] second_word;
  logic [HIGH_BITS-1:0] second_time_high;
  logic first_load;
  logic second_load;
  logic epoch_step;
  logic reference_clk;
  logic epoch_clk;
  logic first_clk;
  logic second_clk;

  // item fields
  assign stamp = item[61:42];
  assign chip = item[41:32];
  assign channel = item[31:27];
  assign amplitude = item[26:18];
  assign timeout = item[17];
  assign monitor = item[16:6];
  assign link = item[5:1];
  assign crc_error = item[0];

  // compare with the reference
  assign reference_distance = {1'b0, reference} - {1'b0, stamp};
  assign stamp_differs = reference_distance[STAMP_BITS-1:0] != '0;
  assign stamp_above = reference_distance[STAMP_BITS];
  assign stamp_below = !stamp_above && stamp_differs;
  assign late = has_reference && stamp_differs && !reference_distance[STAMP_BITS-1];

  // epoch of the item
  always_comb begin
    if (late) begin
      item_epoch = stamp_above ? epoch_previous : epoch_count;
    end else if (has_reference && stamp_below) begin
      item_epoch = epoch_next;
    end else begin
      item_epoch = epoch_count;
    end
  end

  // epoch and reference
  assign moves_reference = item_pop && !late;

  evb_clock_gate u_reference_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(moves_reference),
    .test_enable(scan_en),
    .gated_clk(reference_clk)
  );

  always_ff @(posedge reference_clk or negedge rst_n) begin
    if (!rst_n) begin
      reference <= '0;
      has_reference <= 1'b0;
    end else begin
      reference <= stamp;
      has_reference <= 1'b1;
    end
  end

  // The neighbours of the count are registers too, so that no carry chain
  // lies on the path from the reference compare. A preset in the same cycle
  // as a wrap wins over the wrap.
  assign epoch_step = preset_valid || (moves_reference && has_reference && stamp_below);

  evb_clock_gate u_epoch_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(epoch_step),
    .test_enable(scan_en),
    .gated_clk(epoch_clk)
  );

  always_ff @(posedge epoch_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_count <= '0;
      epoch_next <= EPOCH_BITS'(1);
      epoch_previous <= '1;
    end else if (preset_valid) begin
      epoch_count <= preset_value;
      epoch_next <= preset_value + 1'b1;
      epoch_previous <= preset_value - 1'b1;
    end else begin
      epoch_count <= epoch_next;
      epoch_next <= epoch_next + 1'b1;
      epoch_previous <= epoch_count;
    end
  end

  // hit word
  assign new_word = {WORD_HIT, late, crc_error, link, item_epoch[9:0], stamp, chip,
                     timeout ? monitor[10:6] : channel,
                     timeout ? {monitor[5:0], 3'b000} : amplitude,
                     timeout};
  assign new_time_high = item_epoch[EPOCH_BITS-1:10];

  // two-entry output buffer, head in the first entry
  assign item_pop = item_valid && !second_valid;
  assign first_load = item_pop ? (!out_valid || out_pop) : (out_pop && second_valid);
  assign second_load = item_pop && out_valid && !out_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      out_valid <= item_pop || second_valid || (out_valid && !out_pop);
      second_valid <= second_load || (second_valid && !out_pop);
    end
  end

  // first entry
  evb_clock_gate u_first_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(first_load),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_word <= '0;
      out_time_high <= '0;
    end else begin
      out_word <= second_valid ? second_word : new_word;
      out_time_high <= second_valid ? second_time_high : new_time_high;
    end
  end

  // second entry
  evb_clock_gate u_second_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(second_load),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_word <= '0;
      second_time_high <= '0;
    end else begin
      second_word <= new_word;
      second_time_high <= new_time_high;
    end
  end

  assign busy = item_pop || out_valid || preset_valid;

endmodule
