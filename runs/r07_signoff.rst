Run 9 sign-off: the frozen RTL on its own clock trees
=====================================================

``signoff run ... --record`` with every group, on the layout of run 9 (flow of
commit 274065a, frozen RTL of commit d520880, bench of commit 23e943e).

=============  ========  =========================================================
Check          Verdict   Lines from the report
=============  ========  =========================================================
lock, size,    pass      79,431 of 166,000 cells; bench 15 of 15; coverage 3 of 3
design,                  (lines 99.5%, branches 98.8%); mutants 26 of 30 over
structure,               all modules, 20 of 20 in control logic; structure 7 of
bench,                   7 with the 29 lock-up latches listed
coverage,
mutants
equiv          pass      every register of the routed netlist proved against the
                         synthesized netlist of the same RTL (scan_en = 0)
gatesim,       pass      ten runs on the final netlist; workload activity for
power, ir                power; static drop within 3% per rail
crossings      pass      the ring chain's scan ports now count from clk_ring
placement,     pass      placement 4 of 4, grid 7 of 7, macros 7 of 7,
grid, macros,            parasitics 3 of 3, corners 12 of 12, rtl 6 of 6,
parasitics,              routing 6 of 6, lvs 10 of 10, constrained 19 of 19,
corners, rtl,            sdc 22 of 22, exceptions 3 of 3
routing, lvs,
constrained,
sdc,
exceptions
antenna        fail      1 net: ``ring_feed_south_1_net`` on met4 at pad_ring_1/A
                         (ratio 4,944, at most 3,872), a 700 um run of the ring's
                         shift clock
electrical     fail      32 pins over the 0.75 ns slew at ss and one over its
                         capacitance (266 fF, at most 199), all on one buffer
                         chain that the last ECO round added (load_slew85627 to
                         85629)
slack          fail      setup func ss -0.293 ns on 6 of 29,069 endpoints (TNS
                         -0.43 ns), SRAM bank 1 read data into its capture
                         register; every hold, recovery and removal item passes,
                         at every corner in both modes
clocks         fail      clock pin slew at tt 311 ps at ``scan_lockup_0_0``
                         (limit 150), 671 of 14,285 pins over; port skew passes
                         at every corner in both modes
drc            fail      2 npc.2 spacing errors, at (1811.56, 431.36) and
                         (1702.54, 197.33); density not checked
=============  ========  =========================================================

The verdict line was ``SIGNOFF FAIL``, because gatesim, equiv, crossings,
power and ir passed under rows of the earlier pending list, which sign-off
then asks to remove, and drc had no row. Those rows are gone and drc has its
own, so every miss of this run now stands in signoff/pending. The whole run
took 74 minutes, DRC alone about 30. Figures recorded in runs/signoff.csv:
80,103 synthesized cells, 1.158 mm2 of cells in a 6.139 mm2 core, 262.8 mW
for the workload, setup slack -0.293 ns and hold slack +0.056 ns.

Against run 5 the antenna count fell from 200 nets to 1 once the layout read
the LEF views that sign-off reads, and slack from 1,151 failing endpoints and
failing holds in both modes to six setup endpoints at ss. The clock pin slews
over 150 ps come from leaf cells driving 32 sinks (0.155 to 0.18 ns at tt) and
from two free-branch trees of seven and eight SRAM clock pins spread over a
wing on one leaf cell (0.34 and 0.37 ns).

Run 10 (not adopted)
--------------------

Run 10 took 20 sinks a leaf, kept a single leaf cell only within its 150 um
span, split the ring's shift clock run in two and added a fourth ECO round.
Clock pin slew at tt then exceeded 150 ps on only five leaf cells, each with
one sink (worst 0.184 ns, our own reading with OpenROAD on the extracted
layout). But from the first ECO round on, one SRAM read path (bank 2 into its
capture register) stayed at -2.0 ns through a buffer of the ECO's slew repair
that took 2.27 ns, and the final extraction read -2.00 ns. The same kind of
buffer chain is the electrical miss of run 9. Run 10 was not run through
sign-off, and the flow stays at run 9. The next step is to keep the ECO's
slew buffers beside their loads and route their nets first, and then take the
leaf size of run 10.

A leaf target 0.05 ns below the latest leaf, in place of 0.15 ns, was tried
in a build of its own: skew at ss rose from 0.81 to 1.02 ns on the routed
layout, so it was dropped.

Our own checks on the same layout: clock report on the routed and extracted
layout at ss insertion 5.41 ns, skew 0.81 ns, gate spread 0.10 ns (tt 2.93,
0.43, 0.06; ff 1.90, 0.29, 0.04); gated share 96.9% (13,661 of 14,104).
