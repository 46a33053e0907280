# SPUR TRIM LOADS
# A trim load is a clock cell whose input hangs on a spur net and whose
# output is left open. Its input capacitance (2 to 38 fF) slows the spur
# through the spur buffer's output resistance, about 1 ps per fF behind a
# clkbuf_16 and 1.8 behind a clkbuf_8 at ss, which is finer than any delay
# cell (0.22 ns). They are added after the spur rounds, to the spurs that
# those rounds left more than the window before the top, and nothing else is
# edited then, so that the other spur nets keep their wires.
set SPUR_TRIM_LOADS {
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4
  sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
}
set SPUR_TRIM_WINDOW 0.1
set SPUR_TRIM_SLACK 0.04
set SPUR_TRIM_ROUNDS 2
set SPUR_TRIM_COST 0.002
# A clone's clock pin takes up to 0.56 ns of slew at ss behind a clkbuf_8
# spur (run 57), against sign-off's limit of 0.75 ns.
set SPUR_TRIM_MAX_SLEW 0.6
