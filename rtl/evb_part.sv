module evb_part
  import evb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [127:0] link_data,
  input  logic [7:0]   link_k,
  input  logic [7:0]   link_valid,
  output logic [63:0]  strm_data,
  output logic         strm_valid,
  input  logic         strm_ready,
  output logic         strm_closed,
  input  logic         cfg_valid,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  input  logic         stat_valid,
  input  logic [7:0]   stat_addr,
  output logic [31:0]  stat_data,
  output logic [3:0]   stat_flags
);

  assign scan_out = '0;
  assign strm_data = '0;
  assign strm_valid = 1'b0;
  assign strm_closed = 1'b0;
  assign stat_data = '0;
  assign stat_flags = '0;

endmodule
