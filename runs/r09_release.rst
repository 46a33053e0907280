Release 1.0: sign-off of run 17 from a clean checkout
=====================================================

Release 1.0 is the layout of run 17: flow of commit e39fda0 and frozen RTL
of commit d520880. A clean clone of commit 794fc6f (whose later commits add
only records and documents) built every stage with ``make signoff`` in an
empty build folder and an empty HOME. It reproduced run 17 exactly: clock
stage insertion 4.680 ns and skew 0.440 ns, final extraction +0.041 ns setup
and +0.403 ns hold at ss in func. Sign-off then ran with the release bars,
``make signoff SIGNOFF_ARGS=--release``.

Verdict
-------

``SIGNOFF FAIL cordelia_tcc (not signed off): 25 passed; failed: drc,
slack, electrical, record``

===========  ==============================================================
Check        Lines from the report
===========  ==============================================================
slack        setup func ss -0.190 ns, ``g_group[0].u_group.u_link_1.in_tag[3]``
             to ``u_config.link_err_q[1]``; 13 of 29,070 endpoints miss,
             by 0.80 ns in all; hold +0.061 ns; 47 of 48 items pass
electrical   14 pins over the 0.75 ns slew at ss in both modes, worst
             ``clock_tree_18_mid_5/A`` 1.024 ns
drc          1 npc.2 error at (1985.44, 197.33); density not checked
record       excepted endpoints 370 against 368 recorded, wire length
             10.78 m against 11.01 m recorded (run 9's record)
===========  ==============================================================

Under the release bars an open item fails, so slack, electrical and drc
fail although signoff/pending lists each of them. The record check compares
with runs/signoff.csv, which still holds the figures of run 9. Sign-off
takes ``--record`` only in a run of its own. A record run of run 17 was
started first and was killed by the kernel for memory at the power step,
while a DRC run of groups and the landing checks ran beside it, so the
record was not rewritten.

Passed (25): size, design, structure, bench, equiv, coverage, antenna,
gatesim, mutants, grid, macros, placement, crossings, power, parasitics,
corners, rtl, ir, routing, exceptions, constrained, clocks, sdc, lvs and
the pending list. Lock, frozen, rebuilt, levels and faults do not apply;
lock compares nothing in a clone outside the project's workspace.

Figures: 80,103 synthesized cells, die 6.272 mm2, core 6.139 mm2, cells
1.151 mm2, 266.5 mW for the workload, setup slack -0.190 ns, hold slack
+0.061 ns, 67,397 timed endpoints, 11 exceptions.

Own checks of the same run
--------------------------

=============  =======  ====================================================
Part           Verdict  Figure
=============  =======  ====================================================
clock report   FAIL     ss insertion 5.129 ns, skew 0.707 ns, gate spread
                        0.202 ns; tt 2.745, 0.338, 0.081 ns; ff 1.777,
                        0.220, 0.049 ns (listed as clock_targets)
gated share    PASS     13,661 of 14,104, 96.9%
scan shift     PASS     16 chains, longest 941
reset run      PASS     no control output unknown after reset
hand-off       FAIL     views collected; trunk report fails its spread at
                        ss (0.202 ns), and the pin tables were then not
                        written
=============  =======  ====================================================

``make handoff-pins`` on the same build afterwards found all 1,042 signal
pins at their planned places. ``make signoff`` now runs the hand-off's parts
past a failed one, so the pin tables are written too.

Not run: a ``--record`` run of run 17, and the release bars on a record of
run 17.
