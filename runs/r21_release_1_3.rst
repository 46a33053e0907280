Runs 57 and 58: release 1.3
============================

Release 1.3 brings the inverting clk_core trunk and the balance on
OpenROAD's extraction (runs/r19_inverting_trunk.rst) together with the 53%
outline and the input port diodes (runs/r20_outline.rst). Run 57 built the
flow of commit 0bf6888 from a clean checkout with an empty build folder on
eight threads; its own checks and a full sign-off with ``--record`` ran on
that build. Run 58 is the release run of commit 31b5b7d, which adds the
record, the CI's clock report on the final layout and documents to 0bf6888
and changes no input of any stage, again from a clean checkout with an empty
build folder.

Sign-off records its figures only in a run of its own: ``make signoff
SIGNOFF_ARGS="--release --record"`` stopped at once with ``SIGNOFF ERROR: CI
and releases compare figures with the record; write it in a run of your
own``. So run 57 wrote the record (``signoff run ... --record``), the record
was committed, and run 58 signed off with ``--release`` alone.

Flow of run 57
--------------

================================  ==============  ==============
Figure (ss unless stated)         run 46          run 57
================================  ==============  ==============
die (um)                          4,970 x 1,262   4,770.04 x 1,262
starting utilization              50.9% (fails)   53.0%
placed utilization                56.9%           59.1%
placement overflow                9,757           8,793
setup after scan                  +0.419 ns       +0.363 ns
clock stage insertion (est.)      4.800 ns        4.310 ns
clock stage overflow (clock)      16,849 (226)    18,294 (248)
setup after route                 -1.010 ns       -0.266 ns
route overflow                    17,097          19,097
router violations after route     0               0
input port diodes                 none            836
insertion after the balance       4.742 ns        4.224 ns
spur spread after the balance     0.256 ns        0.214 ns
ECO start                         -0.949 ns       -0.418 ns
================================  ==============  ==============

The balance of run 57 reads OpenROAD's extraction, so its figures compare
with the clock report's; run 46's balance read the layout tool's.

ECO rounds of run 57 (setup func at ss, hold func at ff, on the flow's
extraction; slew and load pins with the case analysis on scan_en and
test_mode lifted):

=====  =======================  =========  ==========  =========  =========  =======
Round  Kind (nets routed)       Setup ss   Hold ff     Slew pins  Load pins  Kept
=====  =======================  =========  ==========  =========  =========  =======
start  balance                  -0.418     -0.028      2,312      95
1      sizing (4,020)           +0.072     +0.042      584        24         yes
2      design and sizing (588)  +0.072     +0.051      4          0          yes
3      design and sizing (8)    +0.072     +0.051      0          0          yes
=====  =======================  =========  ==========  =========  =========  =======

Round 2 left four pins over the slew limit on one scan_en net into the
u_lgate_join clones (0.809 ns at ss); round 3 routed it again. Round 3 met
every figure, with no router, antenna or wiring fault.

Final timing on the flow's extraction, each corner in a session of its own:

======  ===============  ==============  ================  ===============
Corner  func setup (ns)  func hold (ns)  shift setup (ns)  shift hold (ns)
======  ===============  ==============  ================  ===============
ss      +0.072           +0.161          +16.028           +0.168
tt      +1.876           +0.109          +17.731           +0.113
ff      +2.622           +0.047          +18.471           +0.050
======  ===============  ==============  ================  ===============

Our clock report on the final layout, each corner with its own extraction:

======  =========  =========  ===================================
Corner  Insertion  Skew       Spread over the 165 gate clones
======  =========  =========  ===================================
ss      4.243 ns   0.264 ns   0.206 ns (limit 0.2)
tt      2.372 ns   0.228 ns   0.173 ns
ff      1.609 ns   0.215 ns   0.156 ns
======  =========  =========  ===================================

The clones of this layout are 165, three more than run 46's, since the
clones follow the sinks' places. Every clone, sink and test input passes
an even number of inverters at every corner. The latest sink's path (stage
by stage in the specification, section Insertion budget) takes 1.76 ns to
the tap driver input and 2.27 ns to its output, against 1.86 and 2.64 ns
in run 46.

Trunk, planned against measured (ss):

=================================  =========  ===========
Stage                              Plan       Run 57
=================================  =========  ===========
clock port, buffer and root mux    0.53 ns    0.58 ns
trunk north (clkbuf_16)            0.56 ns    0.51 ns
trunk branch (clkinv_16)           0.75 ns    0.66 ns
tap driver and run (clkinv_16)     0.54 ns    0.52 ns
spur (clkbuf_16)                   0.56 ns    0.39 ns
=================================  =========  ===========

The other own checks of run 57: gated share 96.9% (13,935 of 14,385), all
16 chains shift (longest 959), the four-state reset run and the reset
report pass. The hand-off collected the views and pin tables (1,042 pins
at their planned places) and fails on the ss spread in its tap report.

The spread
----------

The earliest clones are on spurs with no delay cell in front (spur_fe0_2,
already a clkbuf_8, and spur_fe1_1 and spur_fe2_1, clkbuf_16), about 0.2 ns
before the latest. An added clkbuf_8 would take them 0.02 ns past the top,
which the balance's cost refuses by 0.001 ns. Two more attempts on the
balance of this and run 52's routed layouts, both on OpenROAD's extraction:
a third spur round (run 57's route: 0.214 ns, the same as two), and a cost
of one, not four, for each ns past the top (run 52's route: 0.225 ns, against
0.203 ns). Neither was kept.

Sign-off
--------

Run 57's record run (``signoff run signoff/cordelia_tcc.toml --record``,
sign-off 1.6d), excerpt::

  PASS  antenna      1 of 1 items passed, 402 s
  PASS  electrical   19 of 19 items passed, 788 s
  PASS  slack        48 of 48 items passed, 797 s
  PASS  lvs          10 of 10 items passed, 1880 s
  PASS  drc          3 of 3 items passed, 3116 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS cordelia_tcc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures: 81,345 synthesized cells, cell area 1.251 mm2, core 5.890 mm2,
die 6.020 mm2 (4,770.04 x 1,262 um), setup +0.072 ns (func, ss), hold
+0.047 ns (func, ff), shift hold +0.050 ns (ff), power 276.4 mW, IR drop
0.08%, worst slew 0.44 ns at ss at a bank's address pin, 10.97 m of wire,
0 router and DRC violations.

Run 58, the release run (``make signoff SIGNOFF_ARGS=--release``), excerpt::

  PASS  electrical   19 of 19 items passed, 622 s
  PASS  slack        48 of 48 items passed, 630 s
  PASS  lvs          10 of 10 items passed, 1428 s
  PASS  drc          3 of 3 items passed, 2366 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS cordelia_tcc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Run 58's final DEF is byte for byte run 57's, and so are its stage figures;
the record check passed on every figure. Its own parts: the clock report
fails at ss on the spread (listed as clock_targets), the gated share, the
scan shift, the four-state reset run and the reset report pass, and the
hand-off collected the views and pin tables (1,042 pins at their planned
places) and fails on the ss spread in its tap report.

Local ``.ci/run`` on a clean clone of commit 1bae8ae, whose flow and checks
are those of the release commit: 23 passed, 1 open and listed
(clock_report, clock_targets), 0 failed. CI now runs the clock report on the
final layout with its extraction.

What stays open
---------------

- The spread at the gate clones at ss, 0.206 ns against 0.2 ns
  (clock_targets in signoff/pending, with every attempt).
- The ECO's start, -0.418 ns against the aim of -0.3 ns, and the clock
  stage's clock-net overflow, 248 tracks, against none.
- Sign-off's record and release cannot share a run, so the release run
  compares with a record written by run 57, not by itself.
