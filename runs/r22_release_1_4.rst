Runs 59 and 60: trim loads on the spurs, release 1.4
====================================================

Release 1.3 (run 57) missed one target: the clk_core arrivals at the 165
regional gate clones spanned 0.206 ns at ss against 0.2 ns. The earliest
clones sat on spurs with no delay cell in front, and the smallest step the
balance had, an added clkbuf_8, would have taken them past the top. Release
1.4 gives the balance steps of a few picoseconds: trim loads, the input of a
clock cell hung on a spur net with its output left open.

Run 59 is the clock balance on run 57's routed layout with the trim rounds,
carried through the ECO and the final stage. Its stages up to the route are
run 57's, copied with their checksums, so the make rerun started at the
balance (``flow/balance_settings.tcl`` feeds the balance alone). The
checksum files name the synthesized netlist by its absolute path, which was
changed to the new checkout's by hand; no input of those stages changed
since run 57, and run 60 rebuilt them from nothing to the same route. Its own
checks and a sign-off with ``--record`` ran on that build. Run 60 is the
release run from a clean checkout with an empty build folder.

The spread before
-----------------

``scripts/spur_report.tcl`` lists every spur with its cells, its load and
length, and each clone's arrival and slew. Its tables of run 57's and run
59's final layouts at ss, every clone grouped by spur, are
runs/r22_spurs_run57_ss.txt and runs/r22_spurs_run59_ss.txt. On run 57's
layout the spurs that held the floor and the top were:

================  =========  =====  ==========  ==============  ==========
Spur              Driver     um     Load (pF)   Clones (ns)     Slew (ns)
================  =========  =====  ==========  ==============  ==========
spur_fe0_2        clkbuf_8   1,002  0.164       2.829 to 2.831  0.440
spur_fe1_1        clkbuf_16  927    0.188       2.837 to 2.840  0.305
spur_fe2_1        clkbuf_16  1,015  0.215       2.842 to 2.843  0.346
spur_fe1_4        clkbuf_16  1,031  0.205       2.857 to 2.865  0.334
spur_west_2       clkbuf_16  1,279  0.226       2.864 to 2.867  0.370
spur_fe1_5        clkbuf_16  743    0.166       3.028 to 3.033  0.274
spur_fe1_6        clkbuf_16  687    0.154       3.032           0.263
spur_fe2_15       clkbuf_16  977    0.215       3.032 to 3.036  0.356
================  =========  =====  ==========  ==============  ==========

spur_fe1_24 (2.821 ns) drives only clones of u_join's local gate, which the
limit does not count. The first five spurs have no delay cell in front.

Steps from the Liberty
----------------------

``scripts/spur_steps.py`` reads the ss Liberty at each early spur's measured
load and input slew, with the spur lumped at its driver. Its table for every
spur more than 0.17 ns early on run 57's layout is
runs/r22_spur_steps_run57.txt, in short:

================  ===========  ===========  ===========  ==============  ==============
Spur              to clkbuf_8  to clkbuf_4  to clkbuf_2  +clkinv_4       +clkinv_16
================  ===========  ===========  ===========  ==============  ==============
spur_fe0_2        (is one)     +0.237 ns,   +0.580 ns,   +0.020 ns       +0.074 ns
                               0.76 slew    1.35 slew
spur_fe1_1        +0.139 ns    +0.411 ns,   +0.808 ns,   +0.011 ns       +0.042 ns
                               0.86 slew    1.55 slew
spur_fe2_1        +0.160 ns    +0.469 ns,   +0.932 ns,   +0.011 ns       +0.042 ns
                               0.98 slew    1.77 slew
================  ===========  ===========  ===========  ==============  ==============

A trim adds about 1.0 ps per fF behind a clkbuf_16 and 1.8 ps per fF behind
a clkbuf_8 (2 to 38 fF from clkbuf_1 to clkinv_16). The narrower spur
buffers give 0.75 to 1.8 ns of slew at these loads, so they are not used.
The timer's estimate of a trim holds on the extraction: a clkinv_4 on
spur_fe0_2 moved its clones by +22 ps against +20 ps from the table, and
back to the base value when taken off.

A first plan let every spur round narrow a spur buffer to clkbuf_2 and add
trims. Its trial on run 57's route ended at 0.253 ns of regional spread at
the balance: a narrowed spur that routed late became the top for good, and
112 spur nets laid again moved by -0.146 to +0.109 ns (design review, T1
and T2). The plan that landed keeps the spur rounds of release 1.3 and adds
two rounds of trims alone, for the spurs more than 0.1 ns before the top.

Run 59
------

Balance log, excerpt::

  balance trim round 1: top 3.011 ns (spur_fe2_5), target 2.971 ns, 19 early and 4 late, 19 to change
  balance trim round 1: routed minus predicted latest sink over 19 units: mean +0.024 ns, -0.015 (spur_fe1_24) to +0.107 ns (spur_centre_6)
  balance trim round 2: 0 delay cells added, 0 removed, 2 cells resized, 2 trim loads added, 5 removed
  balance trim round 2: routed minus predicted latest sink over 6 units: mean +0.002 ns, -0.002 (spur_fe1_4) to +0.009 ns (spur_west_5)
  balance trim: 38 trim loads on spur nets
  balance spurs after: 300 clone clock pins from 2.907 to 3.021 ns, spread 0.114 ns at ss

The 38 trims stand on 18 spurs: 21 clkinv_16, 10 clkinv_8, 3 clkinv_4, 3
clkinv_2 and 1 clkinv_1. The final layout has all 38 at the places that the
balance gave them, and the netlist lists each with its input alone
(``clock_balance_trim_25 (.A(spur_centre_20_net))``).

The same spurs on the final layouts at ss:

================  =========================  ==============  ==========  ==============  ==========
Spur              Trims, run 59              Run 57 (ns)     Slew        Run 59 (ns)     Slew
================  =========================  ==============  ==========  ==============  ==========
spur_fe0_2        clkinv_16, clkinv_2        2.829 to 2.831  0.440       2.911 to 2.913  0.569
spur_fe1_1        clkinv_16                  2.837 to 2.840  0.305       2.979 to 2.987  0.503
spur_fe2_1        clkinv_8 x3, clkinv_4      2.842 to 2.843  0.346       3.017 to 3.018  0.552
spur_fe1_4        clkinv_8, clkinv_2,        2.857 to 2.865  0.334       2.973 to 2.977  0.506
                  clkinv_1
spur_west_2       clkinv_16 x2               2.864 to 2.867  0.370       2.963 to 2.970  0.492
spur_centre_28    none                       2.917 to 2.939  0.489       2.907 to 2.928  0.479
spur_centre_21    none                       2.911 to 2.935  0.200       2.909 to 2.933  0.199
spur_fe2_5        none                       2.996 to 3.006  0.563       3.021 to 3.034  0.601
spur_fe2_2        none                       3.022 to 3.029  0.299       3.023 to 3.030  0.299
spur_fe2_15       none                       3.032 to 3.036  0.356       3.024 to 3.026  0.358
================  =========================  ==============  ==========  ==============  ==========

The floor is now held by spur_centre_28 and spur_centre_21, which sit inside
the trim window, and the top by spur_fe2_5, whose clkbuf_8 sets the
balance's top. The worst clone slew is 0.601 ns at ss, on spur_fe2_5,
which has no trim.

ECO rounds (setup func at ss, hold at ff, on the flow's extraction):

=====  =======================  =========  ==========  ==========  =========  =========
Round  Kind (nets routed)       Setup ss   Hold ff     Shift hold  Slew pins  Load pins
=====  =======================  =========  ==========  ==========  =========  =========
start  balance                  -0.461     -0.027      -0.025      2,319      95
1      sizing (4,073)           +0.059     +0.045      +0.050      571        24
2      design and sizing (494)  +0.065     +0.059      +0.065      7          0
3      design and sizing (20)   +0.065     +0.059      +0.065      0          0
=====  =======================  =========  ==========  ==========  =========  =========

All three rounds were kept, and round 3 met every figure with no router,
antenna or wiring fault. The ECO starts 0.043 ns lower than run 57's, since
the balance's top, and with it the tree top, rose by 0.02 to 0.04 ns.

Final timing on the flow's extraction, each corner in a session of its own:

======  ===============  ==============  ================  ===============
Corner  func setup (ns)  func hold (ns)  shift setup (ns)  shift hold (ns)
======  ===============  ==============  ================  ===============
ss      +0.065           +0.185          +16.021           +0.192
tt      +1.887           +0.109          +17.741           +0.113
ff      +2.640           +0.062          +18.489           +0.065
======  ===============  ==============  ================  ===============

Our clock report and the hand-off's tap report on the final layout, each
corner with its own extraction:

======  =========  =========  ================================  ===========
Corner  Insertion  Skew       Spread over the 165 gate clones   Run 57
======  =========  =========  ================================  ===========
ss      4.302 ns   0.297 ns   0.127 ns                          0.206 ns
tt      2.386 ns   0.238 ns   0.164 ns                          0.173 ns
ff      1.610 ns   0.217 ns   0.152 ns                          0.156 ns
======  =========  =========  ================================  ===========

Every clone, sink and test input passes an even number of inverters at
every corner, in both reports. The other own checks pass: gated share 96.9%
(13,935 of 14,385), all 16 chains shift (longest 959), the four-state reset
run and the reset report.

Sign-off
--------

Run 59's record run (``signoff run signoff/cordelia_tcc.toml --record``,
sign-off 1.6d), excerpt::

  PASS  structure    7 of 7 items passed, 89 s
  PASS  equiv        6 of 6 items passed, 376 s
  PASS  electrical   19 of 19 items passed, 661 s
  PASS  slack        48 of 48 items passed, 670 s
  PASS  lvs          10 of 10 items passed, 1589 s
  PASS  drc          3 of 3 items passed, 2424 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS cordelia_tcc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The structure check, LVS and the equivalence proof pass with the 38 trims,
whose outputs connect to nothing. Our layout equivalence proof (``make
equivalence-layout``) gave EQUIVALENT in 61 s. It lets off every cell of the
layout netlist that only loads a net (20,520 cells, the trims among them),
so a trim can neither fail nor help the proof.

Its figures against run 57's: setup +0.064 ns (+0.072), hold +0.063 ns at
ff (+0.047), shift hold +0.065 ns (+0.050), power 277.2 mW (276.4), of which
the clock takes 54.4 mW, cell area 1.2516 mm2 (1.2505), 10.97 m of wire,
IR drop 0.08%, 0 router and DRC violations. Sign-off's worst slew is 0.42
ns at ss, at a bank's address pin. Its slew figure leaves out the gate
clones' clock pins, where our spur report gives up to 0.601 ns at ss (limit
0.75 ns, run 57: 0.563 ns, both on spur_fe2_5, which has no trim).


Run 60, the release run of commit 7993e4b (``make signoff
SIGNOFF_ARGS=--release`` from a clean checkout with an empty build folder),
excerpt::

  PASS  equiv        6 of 6 items passed, 314 s
  PASS  electrical   19 of 19 items passed, 551 s
  PASS  slack        48 of 48 items passed, 557 s
  PASS  lvs          10 of 10 items passed, 1310 s
  PASS  drc          3 of 3 items passed, 2065 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS cordelia_tcc: 30 passed; not applicable: frozen, rebuilt, levels, faults
  make signoff: 7 of 7 parts passed, 0 failed

Run 60's balance log, final DEF and netlist are byte for byte run 59's. Its
own parts are the clock report (spread 0.127, 0.164 and 0.152 ns at ss, tt
and ff), the gated share, the scan shift, the four-state reset run, the
reset report and the hand-off with its tap report at every corner, and all
pass.

Local ``.ci/run`` on a clean clone of commit 77438be, whose flow and checks
are those of the release commit, with an empty build folder and an empty
HOME: 24 passed, 0 open and listed, 0 failed. The clock report is now a
plain pass there.

Polarity bad cases
------------------

The clock report's bad layout now also inverts one gate clone
(u_gate_fe1.u_cell_clone_1) and the root mux's test input, and the tap
report has a polarity verdict of its own (design review, N2). On the bad
layout::

  FAIL polarity ss_100C_1v60: 81 sinks, 1 gate clones and 1 test inputs behind an odd number of inverters, 80 of the sinks below an inverted gate clone
  FAIL polarity ss_100C_1v60: 1 gate clones and 1 test inputs behind an odd number of inverters

The first line is the clock report's, the second the tap report's. Both
reports name the inverted clone and test input. Run against the previous
report scripts, the two bad targets failed, since those scripts did not
count the clone and the test input apart.

What stays open
---------------

- The ECO's start, -0.461 ns against the aim of -0.3 ns, and its three
  rounds against the aim of two.
- The clock stage's clock-net overflow, 248 tracks, against none (run 57's
  clock stage, unchanged).
- Sign-off's record and release cannot share a run, so run 60 compares
  with the record written by run 59.
- A size edit between a clkbuf_1 trim and a clkinv trim cannot be made, and
  its trials leave ODB-0046 warnings in the balance log (design review, T8).
