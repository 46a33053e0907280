Runs 18 to 22: gate clones, routed balance and the read registers at their banks
================================================================================

Release 1.0 (run 17) missed insertion (5.129 ns), skew (0.707 ns) and the
gate spread (0.202 ns) at ss, and its setup at sign-off (-0.190 ns). The
review found the insertion miss structural: each regional gate stood at its
tap in the read channel and drove a three-level tree across a quarter of the
die or a whole wing, its root up to 0.40 pF. These runs rebuild the tree
below the trunk and close the routed timing at sign-off's extraction.

Clock figures are from our clock report on the routed layout, each corner
from its own extraction, with the 5% late derate of the constraints.

Run 18: gate clones
-------------------

Every gate of clk_core, regional and local, and every free-branch root is
cloned near its sinks, once for each root cell. The clone drives one root
beside it, the root up to six leaves within 250 um, a leaf up to 20 sinks
within 150 um. Each clone hangs on the nearest of seven taps through a spur
buffer that stands at the tap. Spurs are balanced by delay cells at the
tap, trees and leaves up to the 90th percentile of the block, and sinks are
grouped at their pins (an SRAM centre is 200 um from its clock pin, and a
leaf placed there was legalized 235 um away). The flow now also times the
ECO and the final views on sign-off's extraction (runs/r12).

::

  clock cts at ss: insertion 4.180 ns, skew 0.310 ns over 14157 sinks
  timing func at ss: setup WNS 0.071 ns, TNS 0.000 ns          (clock stage)
  timing func at ss, extracted: setup WNS -0.165 ns, TNS -0.358 ns
  fail setup/func/ss_100C_1v60: -0.16555 ns, u_buffer.u_bank_2.u_macro/dout1[12]
       to u_buffer.g_capture[2].capture_q[12]$_DFF_P_/D; 4 of 29271 endpoints miss
  PASS  clocks       13 of 13 items passed

Insertion fell from 5.129 to 4.749 ns and skew from 0.707 to 0.615 ns, and
sign-off's slack now equals the flow's. The spread over the 131 regional
gate clones rose to 0.358 ns: long spurs came about 0.18 ns later once
routed and short ones 0.16 ns earlier. The one setup miss was a read path of
bank 2 whose read data register stood 1.8 mm away, through a repair buffer of
1.26 ns that sign-off's electrical check also failed. The spur nets, which
were dont_touch, kept two antenna violations. This was judged on
``signoff run --only slack,electrical,clocks``.

Run 19: RTL path fixes, lighter trees
-------------------------------------

The RTL of commit 9dd5b77 registers the die crossings of runs/r11. The tap
drivers of the front-end taps moved to the branch points, so that the runs
out to the taps need no trunk buffer of their own; roots take five leaves and
leaves 16 sinks; the ring's roots stand among their leaves; spur nets are
released for the antenna repair.

Placement met its target (-0.238 ns against -0.42 ns) but read -1.39 ns after
scan stitching, which had no repair. The clock stage gave 4.05 ns of
insertion (estimate) and +0.341 ns. The ECO then diverged: -1.089 ns before
its first round and -2.728 ns after it, on the read paths of banks 7 and 8
(``load_slew78981``, buf_2 driving 0.39 pF in 2.03 ns). Their read data
registers had landed 2.5 mm from the banks, west of the centre. The run was
stopped in the third round.

Run 20: read registers at their banks, reset tree, routed leaf balance
----------------------------------------------------------------------

- The 384 read data registers stand in the read channel at their bank's read
  pins, as the pipeline plans.
- The core reset is a buffer tree built by script (runs/r13).
- Scan stitching is followed by repair.
- Repair puts repeaters on wires over 600 um.
- A balance stage after routing brings every leaf to the latest on the
  routed parasitics.

======================  ==============  ==============  ==============
Stage                   Run 17          Run 18          Run 20
======================  ==============  ==============  ==============
placed WNS, after scan  -1.56, -1.73    -1.56, -1.73    -0.99, +0.506
clock stage setup       (n/a)           +0.071          +0.208
overflow, clock stage   5,556           6,280           8,104
ECO rounds from         -0.895          -0.590          -0.821
final setup, hold ss    +0.041, +0.403  -0.165, +0.333  +0.061, +0.110
insertion ss, tt, ff    5.129, 2.745,   4.749, 2.599,   4.603, 2.503,
                        1.777           1.697           1.637
skew ss, tt, ff         0.707, 0.338,   0.615, 0.387,   0.367, 0.224,
                        0.220           0.242           0.155
gate spread ss, tt, ff  0.202, 0.081,   0.358, 0.238,   0.366, 0.224,
                        0.049           0.147           0.141
======================  ==============  ==============  ==============

Run 17's final setup is the router's extraction; runs 18 and 20 are on
sign-off's. Skew now passes at every corner. Insertion misses by 0.10 ns at
ss on a path through a clkbuf_8 spur buffer that the spur trim chose: on its
routed 0.23 pF spur it gave 0.60 ns of slew, and the clone behind it took
0.51 ns. The ECO's first round again left buf_2 repair cells at up to 2.3 ns,
which the later rounds took out. Overflow at the clock stage rose to 8,104
tracks along the read channel, where the front-end tap drivers ran four
620 um runs side by side; detailed routing still finished with no violation.

Run 21: spur buffers stay clkbuf_16, ring driver
------------------------------------------------

The spur trim may no longer pick a clkbuf_8, tap drivers take up to 16
spurs, the ring's roots hang on a clkbuf_16 beside the ring mux (run 20's
mux drove 370 fF at 1.65 ns of slew), and the ECO repairs with no buffer
smaller than size 4.

::

  clock cts at ss: insertion 4.040 ns, skew 0.310 ns over 14438 sinks
  tap cts at ss: 173 regional gate clones from 2.810 to 2.970 ns, spread 0.160 ns
  global route overflow: 8121 tracks on 5630 gcell edges
  balance after: insertion 4.453 ns, skew 0.277 ns at ss over 14438 sinks
  timing before 5_eco_1 func at ss: setup WNS -0.684 ns, TNS -31.105 ns
  timing before 5_eco   func at ss: setup WNS -0.191 ns, TNS -0.191 ns
  timing func at ss, extracted: setup WNS -0.376 ns, TNS -0.725 ns, hold WNS 0.225 ns

Insertion at ss is 4.594 ns, skew 0.372 ns and the spread 0.351 ns; at tt
2.503, 0.232 and 0.209 ns; at ff 1.635, 0.156 and 0.122 ns. The latest path
runs through the east branch net (0.40 pF, 0.75 ns), a tap driver at 0.61 ns
input slew (0.78 ns), a spur delay cell that the clock stage added on its
estimate (0.36 ns) and the spur (0.48 ns) before its clone. The spurs are
balanced on placement estimates only, so on the routed layout a spur that
was padded can be the latest and one that was not the earliest.

The fourth ECO round started at -0.191 ns on one endpoint and ended at
-0.376 ns on three, in the bank write address logic of the buffer
(``u_buffer.group_1`` to ``u_buffer.g_stage[5].addr_q[0]``): the round's
repair estimates missed its rerouted nets by about 0.4 ns. The first round
of every run makes the slack worse (run 20: -0.821 to -0.881 ns, run 21:
-0.684 to -1.233 ns) while it reroutes up to 11,000 nets; the later rounds
recover.

Run 22: tap drivers of ten, every ECO buffer
--------------------------------------------

Run 21's tap drivers of 16 spurs were slower (0.78 ns at 0.21 pF) and left
the overflow as it was, and its ECO bar on buffers under size 4 left 62 pins
over the slew limit at sign-off against three in run 20. Both went back; the
ring driver and the clkbuf_16 spurs stayed. This is the flow of the landed
commit.

::

  clock cts at ss: insertion 4.120 ns, skew 0.440 ns over 14438 sinks
  timing before 5_eco_1 func at ss: setup WNS -1.267 ns, TNS -33.962 ns
  timing before 5_eco_3 func at ss: setup WNS -0.047 ns, TNS -0.047 ns
  timing before 5_eco   func at ss: setup WNS -0.203 ns, TNS -0.203 ns
  timing func at ss, extracted: setup WNS -1.154 ns, TNS -1.154 ns, hold WNS 0.275 ns

The fourth round took out a repair buffer of 2.24 ns on the path from a read
data register of bank 7 to ``u_buffer.centre_q[253]`` and laid the net again
with a buf_4 and a buf_2 of 1.12 and 1.33 ns (``wire99913``,
``load_slew99915``), and no round followed. The ECO's repair of long routed
nets is the limit of closure now: each round's result on a rerouted long net
is up to 1 ns away from its estimate, and the last round's result is taken
as it comes.

Layout of record
----------------

Run 20 (flow of commit 37322b1, RTL of commit 9dd5b77) is the best routed
layout of this job: its setup and hold meet at sign-off's extraction, and its
misses are the ring driver that runs 21 and 22 add, insertion by 0.10 ns and
the spread at the clones. The full sign-off and our own checks were run on
it (runs/r15_signoff.rst). The flow of the landed commit adds runs 21 and 22
and does not reproduce run 20's ECO result.

Insertion targets: three attempts in this job
---------------------------------------------

=========================================  ===========  ====================
Attempt                                    Run          Insertion at ss
=========================================  ===========  ====================
gate clones on spurs, two-level trees      18           4.749 ns
tap drivers at the branch points, lighter  20           4.603 ns
roots and leaves, routed leaf balance
spur buffers clkbuf_16 only                21           4.594 ns
=========================================  ===========  ====================

Skew now passes at every corner. Insertion misses the 4.5 ns limit by 0.09 ns
and the spread at ss and tt misses 0.2 ns. What is left is the trunk above
the taps (2.54 ns to the tap drivers' outputs on the latest path, of which
1.53 ns is the east branch run and its tap driver) and the spur balance on
estimates. A balance of the spurs on the routed parasitics, as the leaves
already have, and a second buffer on each branch run are the next steps.

Not checked
-----------

- Run 19 was stopped in its ECO, so it has no final figures.
- Run 18 was judged by ``signoff run --only slack,electrical,clocks`` and run
  21 by ``--only electrical``; run 22 by the flow's extraction only.
- The overflow at the clock stage (8,104 tracks in run 20, along the read
  channel, on the trunk and tap driver nets among others) was not brought to
  zero before detailed routing. Detailed routing
  finished with no violation and no antenna violation in runs 20 and 21.
