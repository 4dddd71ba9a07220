// Head buffer of one link, HEAD_DEPTH entries in flops with the oldest hit
// always in entry 0, where the leaf merge node reads it. A pop shifts the
// entries down, and a load goes to the first free entry after the shift.
// Disabling the link empties the buffer and reports how many hits it held.
// An empty buffer counts as closed until its link holds the merge.
module evb_head_buf
  import evb_pkg::*;
#(
  parameter logic [2:0] LINK = 3'd0
) (
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          enable,
  input  logic                          holds,
  input  logic                          load,
  input  logic [PAYLOAD_BITS:0]         load_item,
  input  logic                          pop,
  output logic                          out_valid,
  output logic [PART_ITEM_BITS-1:0]     out_item,
  output logic                          out_closed,
  output logic [$clog2(HEAD_DEPTH+1)-1:0] count,
  output logic [$clog2(HEAD_DEPTH+1)-1:0] flushed,
  output logic                          wake
);

  localparam int COUNT_BITS = $clog2(HEAD_DEPTH + 1);

  logic [HEAD_DEPTH-1:0] valid;
  logic [PAYLOAD_BITS:0] entry [HEAD_DEPTH];
  logic [HEAD_DEPTH-1:0] valid_above;
  logic [HEAD_DEPTH-1:0] valid_below;
  logic [HEAD_DEPTH-1:0] shift_in;
  logic [HEAD_DEPTH-1:0] load_here;

  // neighbours of each entry
  always_comb begin
    for (int index = 0; index < HEAD_DEPTH; index++) begin
      valid_above[index] = (index + 1 < HEAD_DEPTH) ? valid[(index + 1) % HEAD_DEPTH] : 1'b0;
      valid_below[index] = (index == 0) ? 1'b1 : valid[(index + HEAD_DEPTH - 1) % HEAD_DEPTH];
    end
  end

  // Entry loads. The data choice rests on registered valid bits alone, so
  // the late pop from the leaf merge node only reaches the enables.
  always_comb begin
    for (int index = 0; index < HEAD_DEPTH; index++) begin
      shift_in[index] = pop && valid_above[index];
      load_here[index] = load && (pop ? valid[index] && !valid_above[index]
                                      : !valid[index] && valid_below[index]);
    end
  end

  // Entry gates. Each gate opens on a superset of its entry's loads that
  // leaves out the pop, because the pop arrives too late for a gate enable.
  // The pop still chooses between load and hold at the entry.
  for (genvar index = 0; index < HEAD_DEPTH; index++) begin : g_entry
    logic entry_clk;

    evb_clock_gate u_entry_gate (
      .clk(core_clk),
      .rst_n(rst_n),
      .enable(valid_above[index] || load),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry[index] <= '0;
      end else if (load_here[index] || shift_in[index]) begin
        entry[index] <= valid_above[index] ? entry[(index + 1) % HEAD_DEPTH] : load_item;
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (!enable) begin
      valid <= '0;
    end else if (pop && !load) begin
      valid <= valid_above;
    end else if (load && !pop) begin
      valid <= valid | valid_below;
    end
  end

  // occupancy
  always_comb begin
    count = '0;
    for (int index = 0; index < HEAD_DEPTH; index++) begin
      count = count + COUNT_BITS'(valid[index]);
    end
  end

  assign flushed = enable ? '0 : count;

  // A disabled link shows no head, so its hits are flushed rather than popped.
  assign out_valid = valid[0] && enable;
  assign out_item = {entry[0][PAYLOAD_BITS:1], LINK, entry[0][0]};
  assign out_closed = !(enable && holds) && !valid[0];
  assign wake = !enable && valid[0];

  // Loads are qualified by the link enable upstream, so a closed leaf stays empty.
  assert property (@(posedge core_clk) disable iff (!rst_n) !(load && !enable));
  assert property (@(posedge core_clk) disable iff (!rst_n) !(pop && !out_valid));
  assert property (@(posedge core_clk) disable iff (!rst_n) !(load && !pop && valid[HEAD_DEPTH-1]));

endmodule
