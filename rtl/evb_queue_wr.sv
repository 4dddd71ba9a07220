// Queue writer. A pending hit whose queue is empty and has no refill in
// flight goes straight into its head buffer when that has a free entry.
// Every other pending hit asks for the single SRAM write port, which is
// granted round robin, and a full queue makes the hit wait.
module evb_queue_wr
  import evb_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              rst_n,
  input  logic [LINKS_PER_PART-1:0]         enable,
  input  logic [LINKS_PER_PART-1:0]         pending_valid,
  input  logic [PAYLOAD_BITS:0]             pending_item [LINKS_PER_PART],
  input  logic [LINKS_PER_PART-1:0]         queue_empty,
  input  logic [LINKS_PER_PART-1:0]         queue_full,
  input  logic [LINKS_PER_PART-1:0]         refill_in_flight,
  input  logic [$clog2(HEAD_DEPTH+1)-1:0]   head_count [LINKS_PER_PART],
  output logic [LINKS_PER_PART-1:0]         bypass,
  output logic [LINKS_PER_PART-1:0]         pending_taken,
  output logic                              write_valid,
  output logic [LINKS_PER_PART-1:0]         write_grant,
  output logic [PAYLOAD_BITS:0]             write_item,
  output logic                              wake
);

  localparam int COUNT_BITS = $clog2(HEAD_DEPTH + 1);

  logic [LINKS_PER_PART-1:0] request;
  logic [LINKS_PER_PART-1:0] after_last;
  logic [LINKS_PER_PART-1:0] upper_request;
  logic [LINKS_PER_PART-1:0] pick_from;
  logic [2:0] last_link;
  logic [2:0] write_link;

  // bypass or queue write
  always_comb begin
    for (int link = 0; link < LINKS_PER_PART; link++) begin
      bypass[link] = enable[link] && pending_valid[link] && queue_empty[link]
                     && !refill_in_flight[link] && head_count[link] < COUNT_BITS'(HEAD_DEPTH);
      request[link] = enable[link] && pending_valid[link] && !bypass[link] && !queue_full[link];
    end
  end

  // Round robin, starting after the last link served. The grant is one-hot
  // (lowest request bit by x & -x), which keeps the SRAM address shallow.
  always_comb begin
    for (int link = 0; link < LINKS_PER_PART; link++) begin
      after_last[link] = 3'(link) > last_link;
    end
  end

  assign upper_request = request & after_last;
  assign pick_from = |upper_request ? upper_request : request;
  assign write_grant = pick_from & (~pick_from + 1'b1);
  assign write_valid = |request;

  always_comb begin
    write_link = '0;
    write_item = '0;
    for (int link = 0; link < LINKS_PER_PART; link++) begin
      write_link = write_link | ({3{write_grant[link]}} & 3'(link));
      write_item = write_item | ({(PAYLOAD_BITS + 1){write_grant[link]}} & pending_item[link]);
    end
  end

  assign pending_taken = bypass | write_grant;
  assign wake = write_valid || |bypass;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_link <= '0;
    end else if (write_valid) begin
      last_link <= write_link;
    end
  end

endmodule
