Run 5: first sign-off run on the routed design
==============================================

``signoff run`` with every group, on the layout of run 4 (flow of commit
6da1c43) and the bench of commit 6c727cb. Checks that had finished when this
record was written:

=============  ========  =========================================================
Check          Verdict   Lines from the report
=============  ========  =========================================================
lock, size,    pass
design
bench,         pass      bench 15 of 15, coverage 3 of 3
coverage
mutants        open      24 of 30 caught over all modules (bar 26)
placement,     pass      placement 4 of 4, grid 7 of 7, macros 7 of 7,
grid, macros,            parasitics 3 of 3, corners 12 of 12, rtl 6 of 6,
parasitics,              routing 6 of 6, lvs 10 of 10, constrained 19 of 19
corners, rtl,
routing, lvs,
constrained
structure      fail      29 lock-up latches not listed under ``[[allow]]``
gatesim        fail      every run on the final netlist: "scan_out 0406 in
                         functional mode"
power, ir      error     the workload run fails on the final netlist, as gatesim
crossings      fail      ``u_bridge.ring_alive`` reaches scan_out[15]: the ring
                         chain ends on a synchronizer's source
antenna        fail      200 nets, worst clk_ring on met4 at the ring clock mux
                         (ratio 4,167, at most 3,122)
electrical     fail      1,127 pins over 0.75 ns slew at ss, worst on test_mode at
                         the ring clock mux (2.20 ns); clk_ring 493 fF; 370 ports
                         with no buffer
equiv          fail      3,415 registers' next states differ from the
                         synthesized netlist; that netlist was a stale one from
                         a trial RTL left in the build folder (77,022 cells
                         against the layout's 79,997), so this says nothing of
                         the layout; not rerun
slack          fail      setup func ss -1.11 ns (1,151 endpoints, thresh_index to
                         the config read data); hold func ss -0.037 ns (2);
                         hold shift ss -0.53 ns (23, the bridge's held address
                         into the config registers, which in shift share
                         clk_scan); recovery -0.66 ns (10, the core reset into
                         the enable flip-flops); output setup -0.19 ns
                         (scan_out[15])
=============  ========  =========================================================

Fixes that followed in the project before any rerun:

- ``[[allow]]`` lists the lock-up latches (the commit before a5ffc3c).
- The interface gives scan_out no function in functional operation, and the
  bench stops expecting it low (commit a5ffc3c). That was the only mismatch of
  gatesim, power and ir; they were not rerun.
- The scan ports got a positive clk_core budget in func.

Not fixed yet: antennas on long met3 and met4 nets (the router's own count is
0, so repair has to follow sign-off's list), the ring clock mux placed at the
centre with test_mode and clk_ring driven across half the die, shift-mode
hold into the register file, the threshold read path, and the ring chain's
end. clocks failed on port skew (2.07 ns at ss against 0.5) and clock pin slew
at tt (176 ps against 150), and sdc on the scan ports' 0 ns budgets in func,
since changed to 1 ns. The drc check had not finished when this record was
written.
