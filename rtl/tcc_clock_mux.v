// Root clock select between the functional clock and the scan clock.
module tcc_clock_mux (
  input  wire clk_func,
  input  wire clk_test,
  input  wire select_test,
  output wire clk_out
);

  sky130_fd_sc_hd__mux2_4 u_cell (
    .A0 (clk_func),
    .A1 (clk_test),
    .S  (select_test),
    .X  (clk_out)
  );

endmodule
