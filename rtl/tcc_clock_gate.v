// Integrated clock gate with scan override, one per gated region or register group.
module tcc_clock_gate (
  input  wire clk,
  input  wire enable,       // registered one cycle ahead of the gated edge
  input  wire scan_enable,  // forces the gate open during shift
  output wire gclk
);

  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_enable),
    .GCLK (gclk)
  );

endmodule
