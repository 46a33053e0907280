Runs 23 to 31: release 1.1, a guarded ECO and estimates at extracted capacitance
==================================================================================

Run 20's layout met setup and hold at sign-off, but the flow of the landed
commit did not rebuild it: run 22 ended its fourth ECO round at -1.154 ns,
after a round that had stood at -0.047 ns. Sign-off also failed the ring's
clock and found three npc.2 errors. These runs make the ECO guarded and
incremental, bring the layout's estimates to sign-off's extraction, hold
long nets to a repeater plan, and take the ring's clock, npc.2 and the flow
views' hold to their causes. All figures are at ss (1.60 V, 100 C) unless a
corner is named; setup and hold are func unless shift is named. Every run
from 24 on used the netlist with and2_0 barred (81,357 cells at ``S = 48``).

Causes found
------------

- **npc.2.** On run 20's layout each error sits where an o21ai_0 or o21ai_1,
  whose implant reaches its right edge, abuts an and2_0, whose implant
  starts 0.16 um inside its left edge: _5175_ and u_bridge._056_ at
  x 1808.26 um, u_buffer._4055_ and u_buffer._4012_ at 1878.64 um,
  u_packer._06802_ and u_packer._10932_ at 2046.08 um. The markers are the
  two implant edges, 0.16 um apart. and2_0 is barred in synthesis and in
  every repair; the final stage counts 0 and fails on any. Sign-off's drc
  group passes on run 27's layout with no error.
- **Ring clock.** With the clkbuf_16 beside the ring mux (runs 21 on),
  ``signoff run --only clocks,electrical`` on run 22 and on run 27 passes
  every clocks item; the only failure of the group was the pending row,
  under which nothing failed any more.
- **Flow views' hold.** The per-corner Liberty views drop set_driving_cell,
  and their sessions printed the hold of those stripped constraints. A
  timing session per corner now reads both modes' constraints whole.
- **Estimates.** The platform's layer capacitances were fitted to an
  extraction that reads less than the kit's calibrated rules. On run 23's
  routed layout, 2,939 sampled signal nets had 1.49 times the placement
  estimate's wire capacitance at maximum RC (1.36 to 1.53 by length). The
  clock stage was therefore 1.3 to 1.7 ns more hopeful than the route.
- **ECO churn.** Run 22's first round rerouted 14,666 nets: its repair moved
  cells and placed again. A round with setup repair by new buffers re-laid
  the worst paths and routed them 1.3 to 1.5 ns below its own estimate
  (runs 24, 25, 27), because new nets in the crowded centre route longer
  than their estimate.

Runs
----

===  ==========================================  ==========  ==========  ==========  ============
Run  Change                                      After scan  Clock ovfl  Routed      After ECO
===  ==========================================  ==========  ==========  ==========  ============
23   long-net rule at 345 um on every driver     -0.710 *    10,504      -1.475      not run
24   capacitance x1.5 everywhere, rule 850 um    +0.341      12,823      -0.831      full round
                                                                                     reverted
25   as 24, placer on platform values            +0.419      21,590      -0.715      sizing kept,
                                                                                     +0.062
26   as 25 without the scale                     +0.368      10,686      -2.076      not run
27   rounds sizing, design, sizing               +0.419      21,590      -0.715      +0.063, 1,499
                                                                                     slew pins
28   long-net buffers sized in the ECO           same        same        same        +0.070, 743
29   slew sizing, design round in two steps      same        same        same        +0.066, 6
31   dont_touch lifted on slow reset nets        +0.419      21,590      -0.715      +0.066, 0
===  ==========================================  ==========  ==========  ==========  ============

\* run 23's figure is after placement; its scan stage was not read. "Clock
ovfl" is the clock stage's global route overflow in tracks; "Routed" the
setup WNS (ns) after detailed routing on the router's extraction with the
kit's maximum rules; the ECO figures are on sign-off's extractor. Runs 27
to 31 share every stage up to the ECO with run 25, to the picosecond (a
rerun of run 24's stages at six threads also matched run 24 exactly). Run 30
was run 29 with a corrected judge message and was stopped at its last
round.

Run 23 applied the plan's rule to every driver of a net over the buf_4
pitch: 7,230 drivers resized and 702 repeaters added at placement alone,
the clock stage's overflow up from 8,227 (run 22) to 10,504 tracks and the
routed miss from 0.99 to 1.48 ns. The rule now holds at the plan's 850 um
in placement, and the ECO sizes the buffers of nets over 345 um.

Run 26 against run 24 is the case for the scaled capacitance: the same
flow routed at -2.076 ns and -190 ns TNS without it, at -0.831 ns and
-12.0 ns with it. Run 25 against run 24 keeps the timing-driven placer on
the platform's values: routed at -0.715 ns and -3.76 ns TNS, but the clock
stage's overflow rose to 21,590 tracks, against 12,823.

Run 31: the layout of release 1.1
---------------------------------

Flow of commit ede9ff4 (the release commit adds only the record and the
documents)::

  timing func at ss: setup WNS 0.419 ns, TNS 0.000 ns            (after scan)
  timing func at ss: setup WNS 0.101 ns, TNS 0.000 ns            (clock stage)
  global route overflow: 21590 tracks on 17060 gcell edges       (clock stage)
  overflow cts clock: 588 nets cross 2320 of the edges, which are over by
    4179 tracks; share 287 tracks
  timing func at ss after route: setup WNS -0.715 ns, TNS -3.758 ns
  detailed route violations: 0, antenna violations 0, wiring faults 0
  balance after: insertion 4.764 ns, skew 0.257 ns at ss
  balance after: func at ss setup WNS -0.772 ns, TNS -6.177 ns

ECO, from the judge of each layout on sign-off's extractor::

  5_balance  setup -0.698 ns, TNS -6.016 ns, hold ff +0.012 ns, 1,624 slew pins, 1 cap pin
  round 1    sizing: 889 long-net buffers to the plan, 127 slew drivers up a size;
             4,242 nets rerouted; setup -0.086 ns, TNS -0.144 ns, 428 slew pins, kept
  round 2    design: 655 nets rerouted (two reset nets released), then sizing on its
             own extraction, 107 nets; setup +0.066 ns, hold ff +0.051 ns, 0 slew
             and 0 capacitance pins, kept
  eco: 2 rounds, 2 kept, 0 reverted, result 5_eco_2

The paths that a round repaired routed at most 0.006 ns below the slack that
the round foresaw (30 paths in round 1, 4 in round 2). Some came out up to
1.09 ns above it: a resized cell's nets lose their extracted parasitics in
the round's session, and their estimate at met1 resistance is pessimistic
for long nets on met3 and met4 (the likely cause; not traced net by net).

Final stage, each corner in a session of its own with the whole
constraints::

  final: 0 and2_0 cells
  final: worst repair buffer max_length42092 (sky130_fd_sc_hd__clkbuf_4) 0.846 ns at ss
  timing func at ss_100C_1v60: setup WNS 0.066 ns, hold WNS 0.237 ns
  timing shift at ss_100C_1v60: setup WNS 16.185 ns, hold WNS 0.243 ns
  timing func at tt_025C_1v80: setup WNS 1.927 ns, hold WNS 0.122 ns
  timing shift at tt_025C_1v80: setup WNS 17.781 ns, hold WNS 0.126 ns
  timing func at ff_n40C_1v95: setup WNS 2.636 ns, hold WNS 0.051 ns
  timing shift at ff_n40C_1v95: setup WNS 18.485 ns, hold WNS 0.053 ns

Design area 3,605,962 um2 with macros, 59% of the core (cells and macros);
die 4,970 x 1,262 um (6,272,140 um2).

Sign-off of run 31
------------------

``make signoff SIGNOFF_ARGS=--record`` on the build of run 31 (commit
33bfe43), which wrote runs/signoff.csv::

  PASS  slack        48 of 48 items passed
  PASS  clocks       13 of 13 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  FAIL  electrical   19 of 20 items passed
        fail pending/*: nothing fails under the pending row cordelia_tcc:electrical: remove the row
  figures: synth_cells=81345 cell_area_um2=1.2595e+06 power_mw=281.1
    setup_slack_ns=0.065968 hold_slack_ns=0.051338 timed_endpoints=69614
  SIGNOFF FAIL cordelia_tcc (not signed off): 28 passed; failed: electrical;
    not applicable: frozen, rebuilt, levels, faults, record

Every check of the layout passed; the one failure was the pending row of
the electrical group, under which nothing failed any more, and the row is
removed for the release. Own clock report on the same layout, each corner
on its own extraction:

======  =========  =========  =========================================
Corner  Insertion  Skew       Spread over the 162 regional gate clones
======  =========  =========  =========================================
ss      4.874 ns   0.374 ns   0.578 ns
tt      2.647 ns   0.229 ns   0.275 ns
ff      1.729 ns   0.143 ns   0.179 ns
======  =========  =========  =========================================

Insertion at ss and the spread at ss and tt miss (limits 4.5 and 0.2 ns);
both rose from run 20 (4.603 and 0.366 ns at ss), which is not yet traced.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit
5d5531e with an empty build folder rebuilt every stage from synthesis; the
ECO chose 5_eco_2 again and the final setup was +0.066 ns, as in run 31::

  PASS  slack        48 of 48 items passed
  PASS  electrical   19 of 19 items passed
  PASS  drc          3 of 3 items passed, 2837 s
  PASS  record       17 of 17 items passed
  figures: synth_cells=81345 cell_area_um2=1.2595e+06 power_mw=281.1
    setup_slack_ns=0.065968 hold_slack_ns=0.051338 timed_endpoints=69614
  SIGNOFF PASS cordelia_tcc: 30 passed; not applicable: frozen, rebuilt, levels, faults

What stays open
---------------

- The clock trunk's targets (insertion 4.874 ns at ss, the spread of
  0.578 ns at ss and 0.275 ns at tt at the gate clones) are the next
  release's job.
- The clock stage's overflow rose from 8,227 tracks (run 22) to 21,590, and
  the clock nets' share from 150 to 287 tracks, against the aim of no
  rise: the repair at the scaled capacitance adds buffers, and the placer on
  the platform's values crowds the centre. Detailed routing ends with no
  violation; the read channel and the trunk's nets are the next release's.
- The ECO started at -0.698 ns, not at -0.3 ns or better.
