// Types and helpers shared by the testbench and the reference model
package evb_tb_pkg;

  localparam int LINKS = 32;
  localparam int PARTS = 4;
  localparam int BINS_PER_CYCLE = 147;
  localparam int HALF_WRAP = 1 << 19;

  localparam logic [7:0] K_IDLE = 8'hBC;
  localparam logic [7:0] K_CFG_ADDR = 8'hC0;
  localparam logic [7:0] K_CFG_DATA0 = 8'hC1;
  localparam logic [7:0] K_CFG_DATA1 = 8'hC2;
  localparam logic [7:0] K_CFG_DATA2 = 8'hC3;
  localparam logic [7:0] K_CFG_DATA3 = 8'hC4;
  localparam logic [7:0] K_STATUS = 8'hC8;
  localparam logic [7:0] K_CLEAR = 8'hC9;

  localparam logic [7:0] REG_LINK_OFFSET = 8'h00;
  localparam logic [7:0] REG_LINK_ENABLE = 8'h20;
  localparam logic [7:0] REG_SILENT_LIMIT = 8'h24;
  localparam logic [7:0] REG_WINDOW_K = 8'h30;
  localparam logic [7:0] REG_STALL_BOUND = 8'h31;
  localparam logic [7:0] REG_TIMEOUT_GAP = 8'h32;
  localparam logic [7:0] REG_EPOCH_PRESET = 8'h33;

  localparam int DUMP_WORDS = 4 * 33 + 6;

  // One merged item as the model sees it
  typedef struct {
    logic [55:0] payload;       // hit bits 63:8, corrected stamp on top
    logic [4:0]  link;
    logic        crc;
    logic        optional;      // may be flushed or dropped instead of delivered
    logic        grouped;       // optional items of one flush: once one is missing, the rest are too
    logic [5:0]  group;
    logic [31:0] word_time;     // cycle in which the last word was at the pins
    logic [31:0] merge_time;
    logic [31:0] dut_time;      // estimate of the cycle the design's merge passes it, at most one a cycle
    logic        eligible;      // oldest of all heads on arrival, for the latency figure
    logic        floating;      // first item of a link that did not hold the merge: its place is open
    logic [5:0]  float_id;
    logic [31:0] firm_before;   // items merged before it that are not optional
  } item_t;

  // The functions stay out of line, because the model calls them in many
  // loops and inlining them there makes the simulator's code several times larger.

  // CRC-8, polynomial 0x07, initial value 0, MSB first
  function automatic logic [7:0] crc8(input logic [55:0] data);
    /*verilator no_inline_task*/
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int i = 55; i >= 0; i--) begin
      feedback = crc[7] ^ data[i];
      crc = {crc[6:0], 1'b0};
      if (feedback)
        crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  function automatic logic [63:0] make_hit(input logic [19:0] stamp, input logic [9:0] chip,
                                           input logic [4:0] channel, input logic [8:0] amplitude,
                                           input logic timeout, input logic [10:0] monitor);
    /*verilator no_inline_task*/
    logic [55:0] body;
    body = {stamp, chip, channel, amplitude, timeout, monitor};
    return {body, crc8(body)};
  endfunction

  function automatic logic crc_good(input logic [63:0] hit);
    /*verilator no_inline_task*/
    return crc8(hit[63:8]) == hit[7:0];
  endfunction

  // a is older than b
  function automatic logic older(input logic [19:0] a, input logic [19:0] b);
    /*verilator no_inline_task*/
    logic [19:0] diff;
    diff = b - a;
    return diff != 0 && diff < 20'(HALF_WRAP);
  endfunction

  function automatic logic goes_first(input logic [19:0] stamp_a, input int link_a,
                                      input logic [19:0] stamp_b, input int link_b);
    /*verilator no_inline_task*/
    if (older(stamp_a, stamp_b))
      return 1'b1;
    if (older(stamp_b, stamp_a))
      return 1'b0;
    return link_a < link_b;
  endfunction

  function automatic logic [31:0] sat_add(input logic [31:0] value, input int step);
    /*verilator no_inline_task*/
    longint sum;
    sum = longint'(value) + step;
    return sum > 65535 ? 32'd65535 : 32'(sum);
  endfunction

  function automatic string word_text(input logic [63:0] word);
    /*verilator no_inline_task*/
    case (word[63:62])
      2'b00: return $sformatf("hit(link %0d time %0h chip %0h fields %0h late %0b crc %0b timeout %0b)",
                              word[59:55], word[54:25], word[24:15], word[14:1], word[61], word[60], word[0]);
      2'b01: return $sformatf("header(loss %0b k %0d start %0h)", word[61], word[60:56], word[47:0]);
      2'b10: return $sformatf("trailer(truncated %0b k %0d count %0d window %0h)",
                              word[61], word[60:56], word[51:36], word[35:0]);
      default: return $sformatf("status(source %0d address %0h request %0d value %0h)",
                                word[61:59], word[55:48], word[47:40], word[31:0]);
    endcase
  endfunction

endpackage
