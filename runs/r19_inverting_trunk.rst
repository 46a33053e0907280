Runs 50 to 54: an inverting clk_core trunk
==========================================

Release 1.2 missed two clock targets at ss: insertion 4.659 ns against 4.5,
and the regional gate clones 0.249 ns apart against 0.2 (run 46). Every
trunk, tap and spur stage was a clkbuf_16, which takes about 0.29 ns before
its load at ss, and the tap drivers put out the clock at 2.51 to 2.64 ns.
The west and east branches drove 0.42 pF over 1,250 um and reached their tap
drivers with 0.69 ns of slew, which cost those drivers another 0.1 ns.

The plan
--------

``scripts/trunk_budget.py`` now plans the trunk from the port: the port
buffer and root mux (0.53 ns planned, 0.59 ns in run 46), the north run,
the branches, the tap drivers, the spurs, the centre pad chain and the ring
feed, with inverting and non-inverting cells. It follows the edge through
each cell, counts the inversions on every path from clk_core to a gate
clone and from the shift clock to the ring mux's test input, and exits 2 on
an odd count. Its wire figures are fitted to run 46's routed trunk (0.24 fF
and 0.4 ohm per um), which gives the fe tap drivers' output at 2.59 ns
against the measured 2.51 to 2.64.

=================================  =========  =========  ========  ==========
Plan (ss, before pad tuning)       fe driver  side drv.  fe clone  side clone
=================================  =========  =========  ========  ==========
release 1.2, all clkbuf_16         2.589      2.393      3.166     2.876
inverting branch and drivers       2.553      2.350      3.103     2.851
same, drivers of 14 spurs (built)  2.447      2.229      3.002     2.723
inverting branch of two stages     2.436      2.242      3.013     2.722
inverting port buffer and north    2.520      2.324      3.097     2.806
=================================  =========  =========  ========  ==========

A clkinv_16 has a third of a clkbuf_16's intrinsic delay and five times its
input capacitance (0.041 pF). The built plan makes each branch a clkinv_16,
and every tap whose feed is inverted takes a clkinv_16 driver with up to 14
spurs, so that the west branch carries five inverter inputs (fe0 one, fe1
two, the west tap and the ring feed) rather than eight. The centre, fed
straight from the north run, keeps its buffers. The ring feed's first cell
inverts, so the ring mux sees the core clock true in test mode. Inverting
the port buffer and the north run gains little, because the root mux then
drives an inverter input (0.64 ns against 0.32 ns).

Changes
-------

- The clock stage counts the inversions of every trunk net. ``build_pad``
  picks an inverting or a buffering tap driver by its feed, and the stage
  stops if a tap driver or the ring mux would take the inverted clock.
- ``TRUNK_BRANCH_CELL``, ``TAP_DRIVER_INVERTING`` (14 spurs) and
  ``RING_FEED_INVERTING`` in the settings.
- A pad cell in front of an inverting tap driver takes nearly twice its
  planned 0.21 ns, and the west and east chains swung between 0 and 1 cell
  in every round of run 50. A count that comes round again now settles the
  chain on the tried count nearest below the front end, and the stage stops
  if a chain still changes in its last round.
- The clock stage's repair runs without pin swaps. With them, run 50's
  repair rebuilt 741 cones of logic for four gate enables and added 1,700
  cells, and the clock stage's overflow rose to 18,401 tracks.
- Early spurs may take a clkbuf_8 spur buffer, at the clock stage and in
  the routed balance, a step finer than a delay cell. Spurs within 0.06 ns
  of the latest (0.1 ns before) keep their clkbuf_16.
- The clock walk of the own checks counts inversions. The clock report fails
  any sink, gate clone or root mux test input of clk_core, clk_scan or
  clk_ring behind an odd count (verdict ``polarity``); its bad case now
  also puts one flip-flop behind an inverter, which the report finds. The
  clock trace reads each pin at the transition that the rising port edge
  makes there.

Results
-------

All three runs start from run 46's placement. Runs 50 and 51 are the clock
stage alone, run 52 the flow from the floorplan.

================================  ============  ============  ============  ============
Figure (ss)                       run 46        run 50        run 51        run 52
================================  ============  ============  ============  ============
trunk                             clkbuf_16     inverting     branch of     as run 50,
                                                branch and    two           no pin swaps
                                                drivers       inverters
latest front-end clone (est.)     3.340 ns      3.020 ns      3.170 ns      3.020 ns
clock stage insertion             4.800 ns      4.270 ns      4.460 ns      4.330 ns
clock stage spread                0.260 ns      0.220 ns      0.220 ns      0.220 ns
clock stage setup                 +0.142 ns     +0.238 ns     +0.126 ns     +0.139 ns
clock stage overflow              16,849        18,401        17,181        17,760
clock nets' share                 226           243           230           213
setup after route                 -1.010 ns                                 -0.576 ns
route overflow                    17,097                                    16,936
spur spread after the balance     0.256 ns                                  0.212 ns
insertion after the balance       4.742 ns                                  4.495 ns
skew after the balance            0.259 ns                                  0.254 ns
================================  ============  ============  ============  ============

At tt and ff the clock stage of run 52 gave 2.440 and 1.690 ns of insertion,
0.140 and 0.150 ns of spread. The routed layout of run 52 had no router
violation, and its setup after route is 0.43 ns better than run 46's. The
layout equivalence proof passed on the netlist of run 50's clock stage
against the synthesized netlist (79 s), with the inverter pairs on the
clock.

The balance lifts the early trees to the latest (4.475 ns), so the block's
insertion is set by its latest tree, not by the trunk. At the balance the
routed spurs start 0.580 ns apart (the clock stage saw 0.22 ns on its
estimates) and end 0.212 ns apart over all 301 clone clock pins.

Run 52 to the final views
-------------------------

Run 52 went on through the ECO and the final views. Its ECO started at
-0.585 ns (run 46: -0.949) and kept all four rounds: sizing (4,451 nets
routed again), design (629), design (16) and sizing (2), with no router or
strict antenna violation. The second round first stopped on a padding fault
of one cell with every unchanged cell locked (DPL-0033); the ECO now
legalizes such a round once more with every cell free (commit ff7f995), and
the round was kept. Final timing: setup +0.125 ns at ss, hold +0.054 ns at
ff (func), shift hold +0.057 ns at ff. Our clock report on the final
extraction:

======  =========  =========  ===================================
Corner  Insertion  Skew       Spread over the 162 gate clones
======  =========  =========  ===================================
ss      4.423 ns   0.300 ns   0.228 ns (limit 0.2)
tt      2.473 ns   0.249 ns   0.174 ns
ff      1.649 ns   0.197 ns   0.148 ns
======  =========  =========  ===================================

Insertion now passes at every corner; the spread misses at ss only.

Run 53: the balance on OpenROAD's extraction
--------------------------------------------

The clock report read run 52's balanced spurs 0.223 ns apart where the
balance had stopped at 0.212 ns, and a trial with spurs split by their reach
from the tap (run 54, below) read 0.277 ns against the balance's 0.218 ns.
On that trial's balanced layout, with the same constraints in one session,
the layout tool's extraction and OpenROAD's gave these arrivals at ss:

====================================  ==============  ==========
Clock pin                             layout tool's   OpenROAD's
====================================  ==============  ==========
``u_gate_cmp.u_cell_clone_24/CLK``    2.868 ns        2.770 ns
``u_gate_fe1.u_cell_clone_14/CLK``    2.873 ns        2.795 ns
``u_gate_cmp.u_cell_clone_3/CLK``     3.077 ns        3.046 ns
====================================  ==============  ==========

The two differ by 0.03 to 0.1 ns from spur to spur, so the balance aimed at
the wrong spread. It now writes the DEF for each measurement, extracts it
with ``flow/extract.tcl`` in OpenROAD and reads that SPEF. A read without a
name replaces the timer's parasitics at once (1 s), where a second read
under the first name is ignored. Each measurement takes about three minutes,
so the balance of run 53 took 15 minutes on eight threads.

Run 53 balanced run 52's routed layout so: spurs 0.203 ns apart over the 301
clone clock pins, insertion 4.315 ns and skew 0.246 ns. Our clock report on a
new extraction of the result agrees: 0.204 ns over the 162 regional clones,
4.317 ns and 0.246 ns. The earliest clones left are three fe1 clones on one
spur, 0.15 ns early, which no delay cell reaches without passing the top,
and a cmp clone whose spur (spur_fe2_7) reaches clones 189 and 552 um from
the tap, 0.19 ns apart.

Tried and not kept
------------------

- Spurs split by their reach from the tap (run 54): a spur takes only
  clones within 250 um of each other in their distance from the tap. The
  routed spurs started 0.421 ns apart (run 52: 0.580), but the clock stage
  overflowed by 19,454 tracks (17,760) and the route by 19,130 (16,936),
  and the clock report read 0.277 ns at the balance.
- A looser slew bound for spur edits (0.62 ns at the clones rather than the
  register bound of 0.22 ns), so that early spurs could take a clkbuf_8:
  the balance ended at 0.223 ns (run 52: 0.212), since the resized spurs
  came out later than predicted. On the layout tool's extraction.
- A spur target 0.02 ns below the top rather than 0.04: 0.242 ns. A third
  spur round: 0.259 ns. Both on the layout tool's extraction.

Open
----

- The branch nets' slew at ss. On estimates each clkinv_16 branch drives
  0.57 to 0.62 pF at 0.62 to 0.66 ns; run 46's routed branches came out
  between 0.97 and 1.18 times their estimates, so the routed figure may
  approach the 0.75 ns limit. The ECO cannot resize a clkinv_16.
- The plan fits the rising edge of the port. The falling edge reaches the
  clones about 0.1 ns later; the SRAMs' read ports use it.
