// Integrated clock gate. The test enable keeps every flop clocked in scan
// shift, and the clock also runs while the level is in reset, so that every
// flop behind a gate sees its reset at a clock edge in simulation too.
module evb_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .CLK(clk),
    .GATE(enable || !rst_n),
    .SCE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
