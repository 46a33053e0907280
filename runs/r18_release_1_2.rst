Run 46: the ECO judges slew and antennas as sign-off does; release 1.2
======================================================================

Sign-off failed the two layouts of the clock work on checks that the ECO
had passed: run 41 on one antenna, run 45 on a slew pair
(runs/r17_clock_rise.rst). Both came from the ECO's judge, which saw less
than sign-off. This record gives the two causes, the changes to the ECO
(commits 0568d2e and 79688b5), and run 46, the release run of release 1.2.
All timing is on the flow's own extraction; sign-off's figures are named as
such.

Two things the judge did not see
--------------------------------

**The antenna.** Run 41 failed sign-off's antenna check on ``net62916``, a
clkinv_8 driving ``u_buffer.u_bank_1.u_macro/addr1[0]``, 250 um away. The
bank's address pin is on met4. The route reaches it from met3 through a
via3 at the pin, and on the way takes a 33 um met4 jog that joins the
driver's met3 at one end and the pin's met3 at the other. Sign-off's check
(OpenROAD) lists no met3 ratio for this pin and judges the jog's side area
against 400, the limit with no diffusion: 896 on a gate area of 0.06. The
layout tool's own check counts the clkinv_8 output's diffusion (2.09) for
the same piece and allows 3,436. The route's and the ECO's repairs use that
check, so they never saw the net. Sign-off passed run 45 on antennas only
because its routes came out differently.

**The slew.** Run 45 failed sign-off's electrical check at every corner on
a pair of buffers in the scan_en tree: ``load_slew112915/X`` 2.64 ns and
``load_slew112916/A`` 2.74 ns at ss (limit 0.75), 1.06 ns at ff. The net
between them joins two cells 70 um apart, but its route runs 1.4 mm of wire
round a crowded part of the centre column, 0.345 pF. Both modes hold scan_en
and test_mode by case analysis, so the timer gives their buffer trees no
slew, and the judge counted none. The ECO lifts that case analysis for its
repair_design, but the judge and the slew sizing did not. Two more pins
sign-off counted at ss (an or2_4 in the crossbar at 1.05 ns, with its load)
were seen by the judge, but the sizing had no larger or2 to choose.

Changes
-------

- ``flow/antenna_check.tcl`` runs OpenROAD's antenna check on a DEF and
  writes its report and count. The check's report must list as many nets
  as it counts. ``tools/eco_rounds.sh`` runs it beside the two extractions
  of every round. The judge adds ``antenna_nets_strict``, and the guard
  compares it as it does the other counts, so a round that adds a strict
  antenna violation is reverted.
- Each round gives every pin in the strict report of its start layout a
  sky130_fd_sc_hd__diode_2 beside it, 2 um outside the bank for a bank pin,
  and routes the net again, so that the diode joins the pin's own lower
  metal.
- The judge counts slew and load pins with the case analysis on scan_en and
  test_mode lifted, as sign-off's electrical check judges them. The slew
  sizing lifts it too.
- A net over its slew limit whose driver has no larger size in its family
  is routed again in that round.

The diode repair was tried on run 41's final layout (one sizing round
forced from it, with run 41's views): the strict check found ``net62916``,
the round added one diode and routed one net, the strict count went from 1
to 0, and every other figure stayed as it was. Run 46 had no strict
antenna violation at any round, so the repair did not act in it.

Run 46
------

Flow of commit 79688b5, built from a clean checkout of that commit with an
empty build folder by ``make signoff SIGNOFF_ARGS=--release``. Every stage up
to the balance is the flow of run 45 and gave the same figures (route
setup -1.010 ns; clock stage overflow 16,849 tracks, clock share 226; route
overflow 17,097). The ECO's judge of the balanced layout now counts 3,103
slew pins and 104 load pins (1,839 and 1 with the case analysis on):

=====  =======================  =========  ==========  =========  =========  =======
Round  Kind                     Setup ss   Hold ff     Slew pins  Load pins  Kept
=====  =======================  =========  ==========  =========  =========  =======
start  balance                  -0.949     -0.006      3,103      104
1      sizing (4,356 nets)      +0.063     +0.054      826        30         yes
2      design and sizing (684)  +0.055     +0.054      5          0          yes
3      design and sizing (37)   +0.056     +0.054      0          0          yes
=====  =======================  =========  ==========  =========  =========  =======

Round 3 met every figure (strict antennas 0, router violations 0), so the
fourth round did not run. The first round's sizing routed 62 nets again
whose driver had no larger size, and the second round's 4.

Final timing on the flow's extraction, each corner in a session of its own:

======  ===============  ==============  ================  ===============
Corner  func setup (ns)  func hold (ns)  shift setup (ns)  shift hold (ns)
======  ===============  ==============  ================  ===============
ss      +0.056           +0.239          +16.161           +0.246
tt      +1.881           +0.116          +17.735           +0.120
ff      +2.595           +0.055          +18.444           +0.058
======  ===============  ==============  ================  ===============

Sign-off of the release run
---------------------------

``make signoff SIGNOFF_ARGS=--release`` on the same clean checkout (sign-off
1.6d), excerpt::

  PASS  antenna      1 of 1 items passed, 750 s
  PASS  electrical   19 of 19 items passed, 753 s
  PASS  slack        48 of 48 items passed, 771 s
  PASS  lvs          10 of 10 items passed, 1789 s
  PASS  drc          3 of 3 items passed, 2836 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS cordelia_tcc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off's worst slew is now 0.49 ns at ss, at a bank's address pin. Its
figures: 81,345 synthesized cells, setup +0.056 ns and hold +0.236 ns (func,
ss), hold +0.055 ns (func, ff), shift setup +16.160 ns and hold +0.058 ns
(ff), 279 mW, IR drop 0.07%, 0 router and DRC violations, die 4,970 x 1,262
um. The record check compares these with runs/signoff.csv, which holds run
31's record, and passed within its tolerances; the file was not rewritten.

Our own checks, run by the same ``make signoff`` on run 46:

======  =========  =========  ===================================
Corner  Insertion  Skew       Spread over the 162 gate clones
======  =========  =========  ===================================
ss      4.659 ns   0.320 ns   0.249 ns
tt      2.551 ns   0.197 ns   0.159 ns
ff      1.686 ns   0.140 ns   0.102 ns
======  =========  =========  ===================================

Insertion and spread at ss miss (limits 4.5 and 0.2 ns); every other
clock figure is met. Gated share 96.9% (13,935 of 14,385), all 16 chains
shift (longest 959), the four-state reset run and the reset report
(recovery at ss, removal at ff, every region) pass. The hand-off part
collected the views again and fails on the ss spread in its tap report
(trunk taps: 1 of 3 corners failed, ss); its pin tables pass, 1,042 signal pins at their planned places.

Run 47: finer spur cells
------------------------

Two balances from run 46's routed layout, each in its own folder, let the
spur balance resize spur buffers down to clkbuf_8 (47a), and the tree balance
as well (47b), for steps finer than the 0.24 ns of a whole delay cell. The
spurs came out 0.234 ns apart at the clock balance (run 46: 0.256), but the
top rose to 3.506 ns (3.490), and insertion at the balance to 4.760 ns
(4.742) in both. That is less than a quarter of the spread to be gained and
a loss of insertion, so they did not go on to the ECO and the settings
stay.

Run 48: the core at 54% starting utilization
--------------------------------------------

The floorplan starts at 50.9% because the core was sized from the plan's
estimate of 3.3 mm2 of cells and banks; the synthesized cells and banks are
3.125 mm2. Run 48 tried the core that holds them at 54%: the die 280 um
narrower (4,690 x 1,262 um, core 4,669 x 1,240.32 um, 5.791 mm2), the wings
of banks at their places from the core's edges, so that only the centre
column shrank. It was built through the ECO in its own folder from main's
flow with only the two outline settings changed, on six threads.

================================  ==============  ==============
Figure                            run 46          run 48
================================  ==============  ==============
starting utilization              50.9%           54.0% (passes)
setup after scan, ss              +0.419 ns       +0.396 ns
clock stage overflow (clock)      16,849 (226)    31,615 (546)
clock stage insertion, ss         4.800 ns        4.710 ns
route overflow                    17,097          32,984
setup after route, ss             -1.010 ns       -0.188 ns
detailed route violations         0               0
spur spread after the balance     0.256 ns        0.225 ns
insertion after the balance       4.742 ns        4.581 ns
================================  ==============  ==============

Shorter wires gave a much better start to the ECO (-0.19 ns, against the aim
of -0.3 ns), but the ECO could not route its changes in the narrower centre:
round 1 (sizing, 3,655 nets routed again, 11 minutes) met setup at +0.057 ns
and hold at +0.054 ns, but its detailed route stopped at 16 violations, with
2 wiring faults and 303 nets over an antenna limit, and round 2 (design,
3,905 nets, 21 minutes) at 14 violations, 1 wiring fault and 65 antenna
nets. The guard reverted both, and the run was stopped there as not
converging. Fifteen of round 1's sixteen violations are shorts, all between
x = 2,300 and 2,460 um and y = 665 and 726 um, where the centre column meets
the read channel. Of its 303 antenna nets, 77 are link and scan input port
nets, whose routes from the pin to the port buffer were laid again without
a diode or a bridge (side-area ratios of 900 to 1,900 against 400). The outline stays 4,970 um wide. What a 54% core needs is an
ECO that routes in the crowded centre: fewer nets routed again in a round,
or room kept for the ECO's cells in the centre column.

What stays open
---------------

- clk_core insertion at ss, 4.659 ns against 4.5, and the spread at the
  gate clones at ss, 0.249 ns against 0.2 (clock_targets in
  signoff/pending, with every attempt). tt and ff meet every clock target.
- The floorplan's starting utilization, 50.9% against 54% within 2 points
  (start_utilization). Run 48's 54% core routed and balanced better but its
  ECO rounds did not route clean.
- The ECO's start, -0.949 ns against the aim of -0.3 ns, and the clock
  stage's overflow, 16,849 tracks with a clock share of 226, against no
  clock overflow.
- The strict antenna check gives each pin a diode but does not check the
  new route before the round is judged; a round that adds a violation is
  reverted, not mended in the same round.
