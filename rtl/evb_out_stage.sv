// Output stage from the spine to the south pins. A two-entry buffer takes
// words from the FIFO head, and next to the pins the next word and the word
// shown last cycle wait side by side. The top sees out_ready only through its
// port register, one cycle late, so the pins show the last word again when it
// was not taken, and the next word otherwise.
module evb_out_stage (
  input  logic        clk,
  input  logic        spine_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [63:0] in_word,
  output logic        in_accept,
  output logic [63:0] out_data,
  input  logic        out_ready,
  output logic        out_valid,
  output logic        busy
);

  logic ready_seen;
  logic ready_clk;
  logic first_valid;
  logic [63:0] first_word;
  logic second_valid;
  logic [63:0] second_word;
  logic next_valid;
  logic [63:0] next_word;
  logic shown_valid;
  logic [63:0] shown_word;
  logic take;
  logic first_pop;
  logic first_load;
  logic second_load;
  logic hold;
  logic next_free;
  logic shown_load;
  logic next_load;
  logic shown_clk;
  logic next_clk;
  logic first_clk;
  logic second_clk;

  // out_ready port register
  evb_clock_gate u_ready_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(out_ready != ready_seen),
    .test_enable(scan_en),
    .gated_clk(ready_clk)
  );

  always_ff @(posedge ready_clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= out_ready;
    end
  end

  // Pins. While next_valid is low the next word equals the shown word, so
  // the select is only the hold.
  assign hold = shown_valid && !ready_seen;
  assign out_valid = hold || next_valid;
  assign out_data = hold ? shown_word : next_word;

  always_ff @(posedge spine_clk or negedge rst_n) begin
    if (!rst_n) begin
      shown_valid <= 1'b0;
    end else begin
      shown_valid <= out_valid;
    end
  end

  // shown word
  assign shown_load = !hold && next_valid;

  evb_clock_gate u_shown_gate (
    .clk(spine_clk),
    .rst_n(rst_n),
    .enable(shown_load),
    .test_enable(scan_en),
    .gated_clk(shown_clk)
  );

  always_ff @(posedge shown_clk or negedge rst_n) begin
    if (!rst_n) begin
      shown_word <= '0;
    end else begin
      shown_word <= next_word;
    end
  end

  // next word
  assign next_free = !next_valid || !hold;

  always_ff @(posedge spine_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (next_free) begin
      next_valid <= first_valid;
    end
  end

  assign next_load = next_free && first_valid;

  evb_clock_gate u_next_gate (
    .clk(spine_clk),
    .rst_n(rst_n),
    .enable(next_load),
    .test_enable(scan_en),
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_word <= '0;
    end else begin
      next_word <= first_word;
    end
  end

  // two-entry buffer at the spine
  assign in_accept = !second_valid;
  assign take = in_valid && in_accept;
  assign first_pop = first_valid && next_free;
  assign first_load = take ? (!first_valid || first_pop) : (first_pop && second_valid);
  assign second_load = take && first_valid && !first_pop;

  always_ff @(posedge spine_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= take || second_valid || (first_valid && !first_pop);
      second_valid <= second_load || (second_valid && !first_pop);
    end
  end

  // buffer entries
  evb_clock_gate u_first_gate (
    .clk(spine_clk),
    .rst_n(rst_n),
    .enable(first_load),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_word <= '0;
    end else begin
      first_word <= second_valid ? second_word : in_word;
    end
  end

  evb_clock_gate u_second_gate (
    .clk(spine_clk),
    .rst_n(rst_n),
    .enable(second_load),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_word <= '0;
    end else begin
      second_word <= in_word;
    end
  end

  assign busy = first_valid || second_valid || next_valid || shown_valid;

endmodule
