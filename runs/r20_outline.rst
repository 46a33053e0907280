Run 49: the 54% outline from the wings
======================================

The floorplan started at 50.9%, below the specification's 54% within 2
points, and run 48's 54% core, 280 um narrower in the centre column, routed
but left its ECO with shorts and antenna faults (runs/r18_release_1_2.rst).
Run 49 takes the same 280 um from the bank spacing in the wings instead,
gives the input port nets diodes in the route stage, and goes through the
ECO with every round kept. It was built in a folder of its own from this
branch, on six threads, with the synthesized netlist and views of release
1.2.

Where the room is
-----------------

The clock stage's congestion reports of runs 46 and 48 put all of the
overflow in the centre column and in the read channel beside the inner
banks' read pins. The wings carry none outside the read channel, neither in
the channels above and below the bank rows, where the placement density is
2 to 20%, nor in the 60 um gaps between the banks, which hold no rows at
all. Run 48 took the 280 um
out of the one region that was full. Its centre column lost 18% of its
vertical tracks, and the vertical overflow of the clock stage rose from
2,489 to 15,396 tracks.

The specification's 60 um beside each bank comes from R7 of the design
review. The RW port's address, chip select and write enable pins face west
and the R port's address and chip select face east, all on met3, and banks
flush with the core edge could not be reached. Those pins need a channel,
not 60 um of one.

Changes
-------

- ``MACRO_SPACING`` is 25 um instead of 60. The eight gaps of the two wings
  give the 280 um, and the die becomes 4,690 x 1,262 um with the core at
  (10.12, 10.88) to (4,679.12, 1,251.2), 5.791 mm2. The centre column keeps
  its 1,590 um. The halos follow the spacing, so the rows are still cut
  across each whole gap. The bank rows keep their 6.9 um top grid and the
  pin plan its rules, with the pins placed from the new core.
- The route stage gives each input port's first cell a
  sky130_fd_sc_hd__diode_2 beside its input pin before the global route.
  Run 49 got 839, each legalized within 6 um of its place while every
  other cell was locked. Hold repair turns most port buffers into delay cells with small
  gates (414 clkdlybuf4s50_1 in run 48) up to 470 um from their pins, and
  the bridges that the router lays on such nets are lost when the ECO routes
  them again. A diode stays on its net through any later route and resize,
  and it leaves the clock stage's placement as it was, which moving the
  buffers to their pins would not. The stage also took 8 threads whatever
  it was given. It now takes ``NUM_CORES``, and ``ROUTE_THREADS`` follows
  ``PNR_THREADS``.
- The ECO locked every cell whose master its repair had left alone, even
  where the repair had moved it. In run 49's first round a nor2_1 was
  pushed one row up against a tie cell and locked there, and the padding
  check failed the round before it was routed. A cell is now locked only if
  its master and its place are unchanged.
- The floorplan check follows a scan chain from its port through buffers
  and inverter pairs. Chain 0 starts at a read capture register 2 mm from
  scan_in[0], and the scan stage's repair put an inverter pair and six
  buffers on the way, so the check counted 15 chains. ``make
  check-floorplan-bad`` now looks for the halved core of this outline, 2.896
  mm2, and fails the broken floorplan on all four faults.

We left the placement density at the mouth of the read channel as it was.
Within 100 x 60 um of the centre cells the placed and clock cells take 50%
of the area in run 49 (216 cells), against 52% in run 46 (212 cells), whose
ECO routed clean, and 53% in run 48 (447 cells). With the mouth as full as
in run 46, we found nothing there for a blockage to mend, and the ECO bore
that out.

Figures
-------

=====================================  ==============  ==============  ==============
Figure                                 run 46          run 48          run 49
=====================================  ==============  ==============  ==============
die (um)                               4,970 x 1,262   4,690 x 1,262   4,690 x 1,262
bank spacing, centre column (um)       60, 1,591       60, 1,310       25, 1,590
starting utilization                   50.9% (fails)   54.0%           54.0%
placed utilization (after scan)        56.9%           59.8%           60.1%
placement overflow                     9,757           19,019          9,239
setup after scan, ss                   +0.419 ns       +0.396 ns       -2.910 ns
clock stage overflow (clock share)     16,849 (226)    31,615 (546)    19,296 (280)
clock stage insertion, skew at ss      4.800, 0.530    4.710, 0.510    4.580, 0.360
gate clone spread at ss, clock stage   0.260 ns        0.220 ns        0.210 ns
setup at the clock stage, ss           +0.142 ns       +0.001 ns       -0.200 ns
route overflow                         17,097          32,984          19,491
setup after route, ss                  -1.010 ns       -0.188 ns       -1.001 ns
router violations after route          0               0               0
spur spread after the balance          0.256 ns        0.225 ns        0.229 ns
insertion after the balance            4.742 ns        4.581 ns        4.781 ns
ECO rounds kept                        3 of 3          0 of 2          4 of 4
setup, hold ff after the ECO           +0.056, +0.054  stopped         +0.051, +0.052
=====================================  ==============  ==============  ==============

The floorplan check of run 49::

  PASS core: core 4669.00 x 1240.32 um at (10.12, 10.88)
  PASS start_utilization: 54.0% of the core at the floorplan (cells 0.836 mm2,
       macros 2.289 mm2, core 5.791 mm2, 44628 tap and fill cells left out)
  placed utilization: 60.1% of the core after placement (cells 1.195 mm2 with
       the tap cells, macros 2.289 mm2), for information
  PASS bank_spacing: 25 um beside every bank and from the core edge
  PASS scan_chains: 16 chains start at the 16 scan_in ports, planned 16
  floorplan check: 0 failed

The clock stage's overflow by class::

  overflow cts signal: 31707 nets cross 11575 of the edges, which are over by
       19296 tracks; share 19016 tracks
  overflow cts clock: 524 nets cross 2455 of the edges, which are over by 4455
       tracks; share 280 tracks

The overflow has the shape of run 46's: the centre column north of the
crossbar, under the frame pins, and the read channel beside the inner banks.
The 25 um gaps between the banks overflow by 2 tracks at the clock stage and
3 at the route, and the rest of the wings by none outside the read channel.
The clock stage's overflow in tracks, split at the centre column's edges,
follows.

==========  ===========  =================  ===========  =================
Run         Wings        of it in the read  Centre       of it in the read
                         channel                         channel
==========  ===========  =================  ===========  =================
46          4,698        4,690              12,151       1,287
48          4,454        3,737              27,161       5,617
49          3,459        3,451              15,837       2,139
==========  ===========  =================  ===========  =================

So the centre column carries 3,700 tracks more than in run 46 although it
is as wide, about a quarter of them in its part of the read channel.

ECO
---

The first ECO run failed its first round on the padding check (the locked
nor2_1 above). With that mended, every round was kept. Setup is func at ss,
hold func at ff, and the antenna column is OpenROAD's strict check.

=====  ========================  ======  ========  ========  =====  =====  ====  =======  ====
Round  Kind                      Nets    Setup ss  Hold ff   Slew   Load   DRC   Antenna  Kept
=====  ========================  ======  ========  ========  =====  =====  ====  =======  ====
start  balance                           -0.990    +0.001    3,753  98     0     0
1      sizing                    5,293   +0.019    +0.051    764    23     0     0        yes
2      design and sizing         507     +0.051    +0.052    6      0      0     0        yes
3      design and sizing         4       +0.048    +0.052    6      0      0     0        yes
4      sizing                    2       +0.051    +0.052    6      0      0     0        yes
=====  ========================  ======  ========  ========  =====  =====  ====  =======  ====

The result, 5_eco_4, holds shift setup at +16.431 ns and hold at +0.055 ns
(ff), with no wiring fault. The rounds laid 380 of the 824 input port nets
again, 366 of them with a port diode, and the strict check found no antenna
violation in any round, where run 48's first round left 77 port nets over
the limit.

The six slew pins that stay are the loads of ``trunk_east_1_net``, the
east trunk run to the tap drivers of fe2 and fe3 and to pad_east_1: 0.79 ns
at ss against 0.75. The balanced layout had them at 0.731 ns. Round 1's
detailed route laid the net again as its neighbours changed, with 94 um of
met2 instead of 44 and 328 um of met4 instead of 378, and the ECO cannot
mend it, since the driver is a clkbuf_16 and the net is dont_touch. Run 46
ended at 0.740 ns on the same pins, so the east trunk had 0.01 ns to spare
there too. The west trunk stays at 0.68 ns.

Run times on six threads: floorplan 2 s, power grid 1 s, placement 90 s,
scan 46 s, clock tree 359 s, route 220 s, balance 383 s, ECO 1,386 s
(the start's extraction and judge 153 s, the rounds 284, 368, 289 and 155 s
with their extractions, and 29 to 36 s for each judge).

Run 56: the outline with the inverting trunk
--------------------------------------------

While run 49 ran, main took the inverting clk_core trunk of runs 50 to 52
(runs/r19_inverting_trunk.rst) and an ECO fallback for the padding failure
that run 52 met, commit ff7f995. Run 56 is this branch merged with main at
that commit, built from the same netlist on six threads. The merge holds one
conflict, in the table of runs/README.rst. The two ECO changes merge
cleanly, since this branch locks no moved cell and main's fallback only acts
if the check still fails.

=====================================  ==============  ==============
Figure                                 run 52          run 56
=====================================  ==============  ==============
die (um)                               4,970 x 1,262   4,690 x 1,262
setup after scan, ss                   not recorded    -2.910 ns
clock stage overflow (clock share)     17,760          18,827 (245)
clock stage insertion at ss            4.330 ns        4.410 ns
gate clone spread at ss, clock stage   0.220 ns        0.270 ns
setup at the clock stage, ss           +0.139 ns       -0.852 ns
route overflow                         16,936          19,324
setup after route, ss                  -0.576 ns       -0.967 ns
spur spread after the balance          0.212 ns        0.232 ns
insertion after the balance            4.495 ns        4.546 ns
=====================================  ==============  ==============

The route had no violation and no antenna fault. The ECO kept its first
round only and ended at -0.268 ns (TNS -3.43 ns) with 757 slew pins and 21
load pins, 0 router violations and no strict antenna net:

=====  ========================  ======  ========  ========  =====  =====  ====
Round  Kind                      Nets    Setup ss  TNS ss    Slew   Load   Kept
=====  ========================  ======  ========  ========  =====  =====  ====
start  balance                           -0.918    -11.64    2,883  95
1      sizing                    4,785   -0.268    -3.43     757    21     yes
2      design and sizing         517     -0.239    -3.62     7      0      no
3      design and sizing         517     -0.239    -3.62     7      0      no
4      sizing                    196     -0.247    -3.80     657    21     no
=====  ========================  ======  ========  ========  =====  =====  ====

Rounds 2 and 3 were the same round from the same layout, and each lost
0.19 ns of TNS while it gained 0.03 ns of WNS and mended 750 slew pins, so
the guard reverted both. The paths that stay are the ones that the scan
stage left behind: u_timer.window_tag[1] to the head_due registers of group
3, through the chain of seven buffers along the top of the group band
(load_slew85142 to load_slew85162), which the ECO sized up to buf_12 and
buf_16 but could not take apart. In run 49 the clock tree's skew covered
them. The outline is therefore not ready to merge with the inverting trunk
until the scan stage's repair leaves that chain out.

What failed or was not checked
------------------------------

- The scan stage's setup repair stopped at -2.910 ns (TNS -735 ns), where
  runs 46 and 48 met setup at +0.4 ns. Its own table reached +0.276 ns at
  iteration 30 and then gave -2.909 ns on 462 ends in the row final, with
  33 more buffers. The worst paths run from the timer to group 3 through a
  chain of seven buf_2 and buf_4 buffers along the top of the group band,
  3.3 ns in all. The clock stage's repair took it to -0.200 ns (one config
  read path from group 3), and the route to -1.001 ns, as in run 46. We have
  not found what the repair's last step does there.
- The clock stage leaves 13 nets over the 850 um pitch (longest 1,237 um),
  where runs 46 and 48 left none.
- The east trunk's six slew pins, above. They would fail sign-off's
  electrical check at ss. The trunk belongs to the clock work, which is
  changing it, so we left it alone.
- Sign-off and the final views were not run. The specification, the
  integration notes and the README still give the 4,970 um outline and the
  60 um spacing.
