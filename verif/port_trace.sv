// Port trace of the testbench's design: the testbench runs unchanged below
// this wrapper, which writes one line a clock cycle with the block's output
// pins and, where the partition is the design under change, every
// partition's output pins. Values are sampled at the rising edge, before the
// registers load; the testbench drives its inputs at the falling edge.
// Used by verif/mutant_trace.py to compare a mutant with the unmutated design.
module evb_port_trace;
  evb_tb tb ();

  int     trace_fd;
  longint trace_cycle;

  initial begin
    string path;
    if (!$value$plusargs("trace_file=%s", path))
      path = "ports.trace";
    trace_fd = $fopen(path, "w");
    if (trace_fd == 0)
      $fatal(1, "port trace: cannot write %s", path);
    trace_cycle = 0;
  end

  always @(posedge tb.clk) begin
    $fwrite(trace_fd, "%0d rst_n=%b out_valid=%b out_data=%h status_flags=%h scan_out=%h",
            trace_cycle, tb.rst_n, tb.dut.out_valid, tb.dut.out_data, tb.dut.status_flags,
            tb.dut.scan_out);
`ifdef TRACE_PARTITION_PORTS
    $fwrite(trace_fd, " | p0 %b%b%b %h %h %h %h", tb.dut.u_part0.strm_valid,
            tb.dut.u_part0.strm_closed, tb.dut.u_part0.strm_waiting, tb.dut.u_part0.strm_data,
            tb.dut.u_part0.stat_data, tb.dut.u_part0.stat_flags, tb.dut.u_part0.scan_out);
    $fwrite(trace_fd, " | p1 %b%b%b %h %h %h %h", tb.dut.u_part1.strm_valid,
            tb.dut.u_part1.strm_closed, tb.dut.u_part1.strm_waiting, tb.dut.u_part1.strm_data,
            tb.dut.u_part1.stat_data, tb.dut.u_part1.stat_flags, tb.dut.u_part1.scan_out);
    $fwrite(trace_fd, " | p2 %b%b%b %h %h %h %h", tb.dut.u_part2.strm_valid,
            tb.dut.u_part2.strm_closed, tb.dut.u_part2.strm_waiting, tb.dut.u_part2.strm_data,
            tb.dut.u_part2.stat_data, tb.dut.u_part2.stat_flags, tb.dut.u_part2.scan_out);
    $fwrite(trace_fd, " | p3 %b%b%b %h %h %h %h", tb.dut.u_part3.strm_valid,
            tb.dut.u_part3.strm_closed, tb.dut.u_part3.strm_waiting, tb.dut.u_part3.strm_data,
            tb.dut.u_part3.stat_data, tb.dut.u_part3.stat_flags, tb.dut.u_part3.scan_out);
`endif
    $fwrite(trace_fd, "\n");
    trace_cycle++;
  end

  final $fclose(trace_fd);
endmodule
