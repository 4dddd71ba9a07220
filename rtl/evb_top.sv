module evb_top
  import evb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out,
  input  logic [511:0] link_data,
  input  logic [31:0]  link_k,
  input  logic [31:0]  link_valid,
  output logic [63:0]  out_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [7:0]   status_flags
);

  logic [3:0] part_scan_out [4];

  for (genvar p = 0; p < 4; p++) begin : g_part
    evb_part u_part (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(scan_in[4*p +: 4]),
      .scan_out(part_scan_out[p]),
      .link_data(link_data[128*p +: 128]),
      .link_k(link_k[8*p +: 8]),
      .link_valid(link_valid[8*p +: 8]),
      .strm_data(),
      .strm_valid(),
      .strm_ready(1'b0),
      .strm_closed(),
      .cfg_valid(1'b0),
      .cfg_addr(8'd0),
      .cfg_wdata(32'd0),
      .stat_valid(1'b0),
      .stat_addr(8'd0),
      .stat_data(),
      .stat_flags()
    );
  end

  assign scan_out = '0;
  assign out_data = '0;
  assign out_valid = 1'b0;
  assign status_flags = '0;

endmodule
