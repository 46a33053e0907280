Sign-off of run 20
==================

``make signoff SIGNOFF_ARGS=--record`` ran on the build of run 20 (flow of
commit 37322b1, RTL of commit 9dd5b77). The stages were up to date, so it
ran the whole sign-off, our own checks on the final layout and the
hand-off. It was not a clean checkout, and no run with the release bars
followed. The record run wrote runs/signoff.csv.

::

  SIGNOFF FAIL cordelia_tcc (not signed off): 25 passed; failed: slack, clocks;
    open: drc, electrical; not applicable: frozen, rebuilt, levels, faults, record
  figures: synth_cells=81527 cell_area_um2=1.1955e+06 power_mw=274.13
    setup_slack_ns=0.06027 hold_slack_ns=0.055375 timed_endpoints=69598
  make signoff: 3 of 6 parts passed, 3 failed

=====================  =============================================================
Group or part          Result
=====================  =============================================================
slack                  setup +0.060 ns and hold +0.055 ns, both modes, ss, tt and ff;
                       the group failed only because signoff/pending still held a
                       slack row, which is now removed
clocks                 port skew in shift at ss on clk_scan 1.554 ns (limit 1.2 ns)
                       at the ring's registers
electrical             the ring clock mux drives the ring's roots: 370 fF (limit
                       340 fF) and 1.65 ns of slew at ss
drc                    three npc.2 spacing errors, each beside an and2_0
bench, coverage,       pass: 3 cycles a crossing, 15 cycles of latency
mutants, equiv, rtl,
lvs, routing, ir,
power, antenna and
the rest
clock_report           insertion 4.603 ns at ss, spread 0.366 ns at ss and 0.224 ns at
                       tt; skew passes at every corner
gated_share            96.9%
scan_shift, reset_x    pass, all 16 chains shift
handoff                views and pin tables collected; the tap report fails the
                       spread at ss and tt
=====================  =============================================================

The ring's failures share one cause. Run 20 moved the ring's roots among
their leaves, where the ring mux alone drove them, so the ring clock came
1.55 ns late in shift and its slew broke the limit. Runs 21 and 22 put a
clkbuf_16 beside the mux; sign-off has not yet judged a layout with it. The
npc.2 errors sit beside and2_0 cells in placed logic, as run 17's one did,
not beside the clock stage's new cells, which now keep a free site.

Not run: a clean checkout, the release bars, and the reset report in
``make signoff``, which the landed commit adds (it passed by hand on run 21:
worst recovery +3.001 ns at ss, worst removal +0.113 ns at ff at the ring's
registers, every region passing).
