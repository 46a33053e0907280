Runs 61 to 63: link FIFO and lock mended, release 1.5
=====================================================

Two RTL faults broke the interface's rules on crossing windows and locking.

- Each link FIFO kept its two entries in arrival order and compared only the
  first with the window tag. The windows of crossings n and n + 1 overlap
  for three edges, so a word of n + 1 can arrive before the word of n. The
  word of n then missed its pop, stayed at the head and took the link out
  until a relock, and every 16th crossing carried its stale cells with no
  link error.
- The crossing timer sampled the watched word under the REF_LINK of its
  edge, but loaded the locked reference from REF_LINK one edge later. A
  write at the lock edge locked on one link and counted another as missing,
  so the timer unlocked after four releases.

Commit 943f9d3 gives each entry its own due flag, pops whichever entry is
due, and writes a new word into a free entry. It registers the link number
beside the watched word and loads the locked reference from it. The bench
gained two runs, ``link_order`` and ``ref_write`` (commits b7d363d and
c2f6c34), both written from the interface document. The model already kept
words by crossing. For a REF_LINK write near a lock it now follows both
outcomes that the rule allows.

Bench
-----

The bench on each RTL, in the simulator and in Verilator:

==================  =================  ==================  ==================
RTL                 Ten earlier runs   link_order          ref_write
==================  =================  ==================  ==================
e2d9fe5 (faulty)    pass               fail, 623 (624)     fail, 971 (971)
                                       mismatches          mismatches
943f9d3 (mended)    pass               pass                pass
==================  =================  ==================  ==================

Figures in parentheses are Verilator's. On the faulty RTL, ``link_order``
fails at every ``RELEASE_DELAY`` for the extra word and for the swapped pair
alone. ``ref_write`` fails only in the two trials whose lock falls on the
write's edge A. There the design locks on link a's timing, takes link c as
the reference and drops crossings after four releases. The ten earlier runs
pass on the faulty RTL too, which is why the faults were not seen.

``make signoff-bench`` on the mended RTL and the new bench passed lock,
design, bench (17 items), coverage and mutants. The four survivors are the
mutants of runs/r10_surviving_mutants.rst under new numbers (0, 6, 10 and
28). The patch of the last, ``tests/cases/mutant_link3_busy.patch``, was
rebased on the new capture outputs.

Synthesis gives 79,984 cells at ``S = 48``, where the old RTL gave 81,357
with the same script (sign-off counts 79,972 and 81,345). The entries no
longer shift, so the 2:1 muxes in front of each first entry are gone. ``S``
is already at its top, so the planned size is corrected to about 80,000.

Run 61
------

Run 61 is the flow on the mended RTL with release 1.4's settings. Its first
clock balance stopped in the second spur round on a padding check:

.. code-block:: text

   [WARNING DPL-0011] Padding check failed (1).
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The cell was a delay cell of the first round, clock_balance_24. A cell
resized in the second round had filled the free site beside it without
overlapping it, so the legalizer had left it where it was. Commit 1ac70a7
handles this as the ECO does: it legalizes again with every cell free and
checks again. Run 61 then passed the balance with the same fallback
(``balance spur round 2: the placement check failed with the unchanged
cells locked (DPL-0033), legalized again with every cell free``).

The ECO started at -0.225 ns, within the aim of -0.3 ns. It ended with
setup at +0.078 ns and hold at ff at +0.056 ns. Seven pins stayed over the
slew limit through four rounds. They were the inputs of the west branch's
seven clkinv_16 loads. Sign-off's electrical check on run 61 failed on them:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 527 s
           fail slew/func/ss_100C_1v60: 7 pins over; worst tap_driver_fe0_2/A 0.7747 ns (at most 0.75), tap_driver_fe1_1/A 0.7746 ns (at most 0.75)

The layout of the new RTL has 182 regional gate clones, 17 more than run
59's, and tap fe1 has 37 spurs. At 14 spurs a driver it took three
inverting tap drivers. With two for fe0, one for the west tap and the ring
feed, the west branch drove seven clkinv_16 inputs (0.25 to 0.29 pF) over
1,190 um of trunk. Design review N3 had named this risk, since the ECO
cannot resize a clkinv_16. Commit 31f34c2 lets an inverting tap driver take
up to 19 spurs. The tap driver count drops to two at fe1 and one at fe0 and
fe2.

=====================================  ============  ============
Clock stage, placement estimates, ss   Run 61 (14)   Run 62 (19)
=====================================  ============  ============
west branch, loads and worst slew      7, 0.667 ns   5, 0.588 ns
east branch, loads and worst slew      4, 0.544 ns   3, 0.468 ns
tap nets, worst slew                   0.30 to 0.33  0.28 to 0.33
=====================================  ============  ============

On the routed layout of run 62 the west branch comes to 0.69 ns at ss on
the flow's extraction (run 61: 0.77 ns).

Run 62
------

Run 62 is a clean checkout of commit 31f34c2 with an empty build folder,
carried through ``make final``. The figures below are from its logs.

=============================  =============  =============
Stage, func at ss              Run 61         Run 62
=============================  =============  =============
after global placement         -2.497 ns      -2.497 ns
after scan and its repair      +0.223 ns      +0.223 ns
clock stage overflow (clock)   16,174 (284)   15,834 (261)
route overflow                 16,266         15,613
after route                    -0.254 ns      +0.014 ns
spur spread after the balance  0.117 ns       0.153 ns
ECO start                      -0.225 ns      -0.041 ns
final setup and hold (ff)      +0.078,        +0.171,
                               +0.056 ns      +0.055 ns
pins over their slew limit     7              0
=============================  =============  =============

The ECO rounds of run 62, on the flow's extraction:

=====  =======================  =========  ==========  ==========  =========  =========
Round  Kind (nets routed)       Setup ss   Hold ff     Shift hold  Slew pins  Load pins
=====  =======================  =========  ==========  ==========  =========  =========
start  balance                  -0.041     -0.016      -0.019      2,620      112
1      sizing (3,857)           +0.134     +0.046      +0.054      601        33
2      design and sizing (492)  +0.171     +0.052      +0.060      2          0
3      design and sizing (9)    +0.171     +0.052      +0.060      0          0
4      sizing (0)               +0.171     +0.052      +0.060      0          0
=====  =======================  =========  ==========  ==========  =========  =========

Round 3 met every timing and electrical figure. Round 4 ran, and changed
nothing, because the judge still counted one wiring fault: a met1 loop on
reset_core_leaf_105_net, which the balance's routing left. The router
counts no violation for it, and the net is neither open nor shorted. The
aim of two rounds is missed: three rounds did the work, and a fourth ran
for the loop.

Our clock report and the hand-off's tap report on the final layout, each
corner with its own extraction:

======  =========  =========  ================================  ===========
Corner  Insertion  Skew       Spread over the 182 gate clones   Run 59
======  =========  =========  ================================  ===========
ss      4.375 ns   0.284 ns   0.155 ns                          0.127 ns
tt      2.439 ns   0.228 ns   0.154 ns                          0.164 ns
ff      1.653 ns   0.209 ns   0.150 ns                          0.152 ns
======  =========  =========  ================================  ===========

The spur and trim rounds brought the 314 clone clock pins from 0.383 to
0.153 ns at the balance, with 19 trims on 11 spurs (10 clkinv_16, 4
clkinv_8, 2 clkinv_4, 1 clkinv_2 and 2 clkinv_1). The spread at ss is
0.155 ns, 0.028 ns more than run 59's. The earliest spurs are clkbuf_8 spurs
of the centre tap with no delay cell in front (spur_centre_27 at 2.997 ns),
less than 0.1 ns below the balance's target of 3.082 ns, where the trim
rounds leave a spur alone. The worst clone clock pin slew is
0.608 ns at ss, on spur_centre_9, and the latest sink's path is given stage
by stage in the specification (section Insertion budget).

The spur report's table of every spur at ss is runs/r23_spurs_run62_ss.txt.
The other own checks pass: gated share 96.8% (13,959 of 14,414), all 16
chains shift (longest 961), the four-state reset run, the reset report at
ss and ff, the hand-off (views, tap report at every corner and pin tables)
and the layout equivalence proof (EQUIVALENT in 96 s, with 21,133 load-only
cells let off, the 19 trims among them). ``make signoff`` ended with ``make
signoff: 7 of 7 parts passed, 0 failed``.

Sign-off
--------

Run 62's record run (``make signoff SIGNOFF_ARGS=--record``, sign-off
1.6d), excerpt:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 123 s
   PASS  bench        17 of 17 items passed, 170 s
   PASS  mutants      2 of 2 items passed, 444 s
   PASS  equiv        6 of 6 items passed, 447 s
   PASS  electrical   19 of 19 items passed, 938 s
   PASS  slack        48 of 48 items passed, 944 s
   PASS  routing      6 of 6 items passed, 1918 s
   PASS  lvs          10 of 10 items passed, 2137 s
   PASS  drc          3 of 3 items passed, 3365 s
   SIGNOFF PASS cordelia_tcc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

======  ===============  ==============  ================  ===============
Corner  func setup (ns)  func hold (ns)  shift setup (ns)  shift hold (ns)
======  ===============  ==============  ================  ===============
ss      +0.170           +0.256          +16.226           +0.263
tt      +1.966           +0.112          +17.819           +0.116
ff      +2.683           +0.055          +18.531           +0.058
======  ===============  ==============  ================  ===============

Its figures against run 59's: setup +0.170 ns (+0.064), hold +0.055 ns at
ff (+0.063), power 277.2 mW (277.2), of which the clock takes 54.7 mW (54.4),
cell area 1.2478 mm2 (1.2516), 11.02 m of wire (10.97), IR drop 0.06%
(0.08%), 0 router and DRC violations.

Sign-off's electrical check passes. The worst pin that it names, 0.503 ns
at bank 6's addr0[6], is the worst of the SRAM address pins that it lists
against their own 0.04 ns limit, not the worst pin of the layout. Our own
run of OpenROAD on the final DEF with its ss extraction and the func
constraints gives 0.747 ns at the D pin of u_buffer.centre_q[284] (limit
0.75 ns), the same with scan_en and test_mode free. The west branch's tap
driver inputs reach 0.69 ns and the clone clock pins 0.608 ns.

Run 63
------

Run 63 is run 62's checkout fast-forwarded to the release commit 0567961,
which changes documents, records and ``scripts/trunk_budget.py``, none of
them an input of the flow, so ``make signoff SIGNOFF_ARGS=--release``
rebuilt nothing and went straight to sign-off. Excerpt:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 557 s
   PASS  electrical   19 of 19 items passed, 984 s
   PASS  slack        48 of 48 items passed, 990 s
   PASS  lvs          10 of 10 items passed, 2127 s
   PASS  drc          3 of 3 items passed, 3252 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cordelia_tcc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its own parts passed as in run 62 (``make signoff: 7 of 7 parts passed, 0
failed``).

Local CI
--------

``.ci/run`` on a clean clone of 0567961 with an empty build folder and an
empty HOME ended ``23 passed, 0 open and listed, 1 failed``. Its final DEF
is byte for byte run 62's. The failed step was the layout proof's bad case:
synthesis of the mended RTL numbers the ring's cells anew, so the gate that
the case changes by name was no longer an a21o_1 and the changed copy equalled
the netlist. Commit de726e7 names the gate in front of stage 1 of the delay
line anew (u_ring._146_). On run 62's netlist the case then ends
NOT-EQUIVALENT (exit 1) after 19 s, as it must. The whole ``.ci/run`` was not
run again after that commit.

What is open
------------

- The ECO took three working rounds, with a fourth for the wiring loop,
  against the aim of two. Its start, -0.041 ns, meets the aim of -0.3 ns.
- The clock stage's clock-net overflow is 261 tracks, against the aim of
  none.
- The wiring loop on reset_core_leaf_105_net stands in the final layout.
- The scripts of no earlier ECO or metal change are needed: the layout is
  built from the RTL by the flow alone.
