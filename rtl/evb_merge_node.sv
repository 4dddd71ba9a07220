// Two-to-one merge node with a two-entry output buffer. Each cycle in which
// the buffer has a free entry and both children are valid or closed, the
// older child head moves into the buffer. The pops to the children depend
// only on registered state, so no combinational path runs through the tree
// and a node popped every cycle still passes one item a cycle.
module evb_merge_node #(
  parameter int WIDTH = 60
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             left_valid,
  input  logic [WIDTH-1:0] left_item,
  input  logic             left_closed,
  output logic             left_pop,
  input  logic             right_valid,
  input  logic [WIDTH-1:0] right_item,
  input  logic             right_closed,
  output logic             right_pop,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_item,
  output logic             out_closed,
  input  logic             out_pop,
  output logic             moving
);

  localparam int STAMP_BITS = 20;

  logic [STAMP_BITS-1:0] left_stamp;
  logic [STAMP_BITS-1:0] right_stamp;
  logic low_borrow;
  logic low_equal;
  logic left_first;
  logic take_left;
  logic second_valid;
  logic [WIDTH-1:0] second_item;
  logic [WIDTH-1:0] chosen_item;
  logic head_load;
  logic second_load;
  logic buffer_empty_next;

  // Left goes first when (right - left) mod 2^20 is at most 2^19. The top bit
  // of that difference is built from a compare of the low bits, which is
  // shallower than the subtraction.
  assign left_stamp = left_item[WIDTH-1 -: STAMP_BITS];
  assign right_stamp = right_item[WIDTH-1 -: STAMP_BITS];
  assign low_borrow = right_stamp[STAMP_BITS-2:0] < left_stamp[STAMP_BITS-2:0];
  assign low_equal = right_stamp[STAMP_BITS-2:0] == left_stamp[STAMP_BITS-2:0];
  assign left_first = (right_stamp[STAMP_BITS-1] ^ left_stamp[STAMP_BITS-1]) == low_borrow || low_equal;

  // move decision
  assign moving = !second_valid
                  && (left_valid || left_closed)
                  && (right_valid || right_closed)
                  && (left_valid || right_valid);
  assign take_left = left_valid && (!right_valid || left_first);
  assign left_pop = moving && take_left;
  assign right_pop = moving && !take_left;
  assign chosen_item = take_left ? left_item : right_item;

  // buffer entry loads
  assign head_load = (moving && (!out_valid || out_pop)) || (out_pop && second_valid);
  assign second_load = moving && out_valid && !out_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      out_valid <= moving || second_valid || (out_valid && !out_pop);
      second_valid <= second_load || (second_valid && !out_pop);
    end
  end

  // Entry gates. They open on supersets of the loads that leave out the
  // parent's pop, which arrives too late for a gate enable. The pop still
  // chooses between load and hold at the entries.
  logic head_clk;
  logic second_clk;

  evb_clock_gate u_head_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(moving || second_valid),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  evb_clock_gate u_second_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(moving && out_valid),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_item <= '0;
    end else if (head_load) begin
      out_item <= second_valid ? second_item : chosen_item;
    end
  end

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_item <= '0;
    end else if (second_load) begin
      second_item <= chosen_item;
    end
  end

  // closed once both children are closed and the buffer has drained
  assign buffer_empty_next = !second_valid && (!out_valid || out_pop) && !moving;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_closed <= 1'b0;
    end else begin
      out_closed <= left_closed && right_closed && buffer_empty_next;
    end
  end

endmodule
