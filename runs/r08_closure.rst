Runs 11 to 17: closing the sign-off misses of run 9
===================================================

These runs took the findings of the sign-off of run 9 one class at a time.
All start from the frozen RTL of commit d520880. Runs 11 to 16 were stopped
or not adopted, and run 17 (flow of commit e39fda0) is the layout of the
release.

What changed in every run
-------------------------

- Pins: every signal pin is placed by the pin plan of the floorplan script
  (links 0 to 23 west to east, each with its valid and then word bits 0 to
  31; the clock, reset, test and scan pins at the south middle with clk_core
  on the middle track; frame_strobe and frame_data 0 to 191 on the north;
  the ring ports on the west). The floorplan check compares each pin with the
  plan and fails on a moved pin and on two swapped pins.
- Clock trees: leaves of 20 sinks, a single leaf only within 150 um, the
  ring's shift clock run south in two stages, and the last cell of each pad
  chain a clkbuf_16.
- ECO: a repair buffer slower than 0.9 ns at the start of a round is taken
  out so that the round lays its net again, and new and resized cells keep a
  site free on each side, as the tie cells do.
- Scan: a hop longer than 60 um is driven by a buffer beside the previous
  flip-flop.

Run 11: fences in open strips
-----------------------------

The write staging registers and the read capture registers of each bank
were fenced beside the bank's port 0 and port 1 pins, and the channel
blockages left a 24 um strip open along every bank edge.

- Placement first read -6.87 ns: a read capture register of bank 8 drove
  the centre column through a chain of inverters that ran to x = 1,809 um
  and back to the bank (``rebuffer9029``, inv_1, 6.65 ns). The repair puts a
  new buffer into the group of its driver, so the bank fence held the chain's
  buffers at the bank while its net ran to the centre. The bank fences now
  keep only their flip-flops and the gates that drive the bank.
- Placement then reached -3.42 ns with no overflow, but join and frame logic
  had filled the open strips: the join flip-flops spread from x = 411 to
  4,948 um (1,692 to 3,184 in run 9), and the join tree's latest sink rose to
  5.16 ns at the clock-tree stage against 4.43. Detailed routing started from
  212,937 violations, almost all in the read channel (y 650 to 800 um), where
  the capture registers' 384 outputs and their repair buffers ran to the
  centre. The run was stopped.

Run 12: fences only
-------------------

The blockages now cover the channels except the fence boxes. Placement read
-2.37 ns with 10,716 tracks of overflow, tightest at the read pins of bank 5
(124%). The clock stage stopped on an overlap of the first pad cell with its
regional gate after the pad trim had widened it; the trim now places the
cell again.

Run 13: capture free, read address fenced
-----------------------------------------

Placement -3.37 ns (8,360 tracks), -2.48 ns after scan. At the clock stage
the trees reached 4.82 ns of insertion and 0.45 ns of skew at ss on the
placement's estimates, with setup met (+0.242 ns), but overflow rose to
21,005 tracks, tightest at the centre tap (133%), where a root span of
600 um had put many root cells of the 22 gates of that tap. Detailed routing
went from 53,971 violations to 455 and then rose again (529 at the ninth
iteration), so the run was stopped. Run 14 goes back to one root span for a
whole tree, drops the read address fence and keeps the write fences.

Run 14: write staging fences only
---------------------------------

Run 14 kept the pin plan, the leaves of 20, the ring feed, the scan buffers
and the ECO changes, and of the bank fences only the write staging fences,
with one root span for a whole tree as in run 9.

- Placement -1.99 ns with 1,297 tracks of overflow (run 9: -1.65 ns and
  3,263), and -1.67 ns after scan stitching (run 9: -3.11 ns). The buffers
  on long scan hops took the stitching cost away.
- Clock stage: insertion 4.61 ns and skew 0.44 ns at ss on the placement's
  estimates (run 9: 4.94 and 0.46), 3,159 tracks of overflow (6,946), setup
  +0.244 ns. The bank-write trees stayed the latest (4.40 and 4.44 ns
  before the leaf target).
- Routing: 0 violations, 0 antenna violations, -1.201 ns. The first ECO round
  took out 15 repair buffers over 0.9 ns and, with a free site on each side
  of every new and resized cell, routed 18,919 nets again. It ended at
  -2.329 ns with 9 antenna violations, so the run was stopped.

Run 15: no bank fences
----------------------

The same flow without the write fences, run beside run 14.

- Placement -1.56 ns (3,530 tracks), -1.73 ns after scan. Clock stage
  insertion 4.68 ns, skew 0.46 ns, 5,606 tracks.
- Routing 0 violations, -0.803 ns. The ECO rounds went to -1.761, -0.681
  and then, in the final extraction, +0.040 ns setup and +0.238 ns hold at
  ss in func. The final stage first stopped on one repair buffer of 0.941 ns
  against a bound of 0.9 ns. A buffer at the 0.75 ns slew limit takes under
  1 ns, so the bound is 1.2 ns, and the final stage then passed.
- Own clock report, routed and extracted: insertion 5.369 ns, skew 0.919 ns
  and gate spread 0.257 ns at ss (limit 0.2; run 9: 0.10), 2.888, 0.443 and
  0.128 ns at tt. The centre tap arrived 170 ps before the front-end gates.
  The last pad cell had become a clkbuf_16, and the pad chains were tuned
  on placement estimates that its routed load no longer followed, so the
  pad chains went back to clkbuf_4 cells.


Runs 16 and 17: the pad chains of run 9
---------------------------------------

Run 16 is run 15 with the pad chains of run 9. Placement, scan and the
clock stage repeat run 15 (-1.56 and -1.73 ns; at the clock stage
insertion 4.68 ns and skew 0.44 ns estimated, gate spread 0.06 ns). Routing gave 0 violations and
-0.895 ns, but the three ECO rounds went to -1.538, -0.634 and -0.871 ns at
the final extraction, on a logic path of the packer (``occupancy_q`` to
``head_count``, 8.4 ns of logic) that the rounds kept rebuffering. Each
first round routed about 15,000 nets again, because the free site beside
every resized cell moved its neighbours.

Run 17 pads only the new cells and adds a fourth ECO round, from the routed
layout of run 16.

==============================  ============  ============  ============
Figure, func at ss              Run 9         Run 16        Run 17
==============================  ============  ============  ============
placement WNS                   -1.65 ns      -1.56 ns      -1.56 ns
after scan stitching            -3.11 ns      -1.73 ns      -1.73 ns
overflow at placement           3,263         3,530         3,530
overflow at the clock stage     6,946         5,556         5,556
after routing                   -0.831 ns     -0.895 ns     -0.895 ns
ECO rounds                      -0.935,       -1.538,       -1.540,
                                -1.004,       -0.634,       -0.391,
                                final -0.241  final -0.871  -0.004,
                                                            final +0.041
hold at the final extraction    +0.399 ns     +0.402 ns     +0.403 ns
router DRC, antenna             0, 1          0, 0          0, 0
==============================  ============  ============  ============

Own checks on run 17 (routed layout, each corner's extraction): clock
report ss insertion 5.129 ns, skew 0.707 ns, gate spread 0.202 ns (tt
2.745, 0.338, 0.081; ff 1.777, 0.220, 0.049), gated share 96.9% (13,661 of
14,104), all 16 chains shift, and the final netlist is proven equal to the
RTL. The gate spread misses 0.2 ns by 2 ps: the west taps come 0.1 ns after
the east ones on the routed trunk, and the centre pad, tuned on the
placement's estimates, 0.11 ns before the mean.

Sign-off groups on run 17
-------------------------

``signoff run --only slack,electrical,clocks,antenna`` and ``--only drc``,
each with its own folder, on the layout of run 17:

- antenna passes, so its row left signoff/pending.
- slack: setup func ss -0.190 ns on 13 of 29,070 endpoints (0.80 ns in
  all), from the link tag of group 0 to the link error register of the
  configuration and into the join's slot registers. Every hold, recovery
  and removal item passes. No SRAM read endpoint misses.
- electrical: 14 pins over the 0.75 ns slew at ss in both modes, all middle
  cells of the east bank-write tree (worst ``clock_tree_18_mid_5/A``,
  1.024 ns), behind a root that drives 0.40 pF across the wing.
