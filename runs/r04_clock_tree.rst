Run 4: clock trunk, tree, routing and final views
=================================================

The flow of commit 6da1c43 (190 um band, fences, sixteen chains, the planned
trunk) was run from synthesis to the GDS in a clean build folder with 8
threads. A first pass on the flow before that commit differed only in the
scan_out port buffers and the trunk net names (setup -1.744 ns and hold
-0.499 ns at ss after routing).

==================  ==========  ==============================================
Stage               Time        Result
==================  ==========  ==============================================
placement           129 s       overflow 11,815; WNS -2.76 ns, TNS -254 ns
scan                7 s         16 chains (15 of 936 or 937, one of 152 on
                                clk_ring), 29 lock-up latches
clock tree          335 s       overflow 0; func setup +0.050 ns at ss, hold
                                +0.100 ns at ff; shift hold +0.030 ns at ff
route               430 s       0 router DRC violations, 0 antenna
                                violations by the router, 9,934 diodes;
                                overflow 12,034 in the first global route
final views, GDS    about 90 s  DEF, netlist, LEF, SDC by mode, SPEF and
                                Liberty by corner, GDS
==================  ==========  ==============================================

Clock figures after the tree:

======  ===================  ==========  ==========  =============
Corner  Arrival at gates     Spread      Insertion   Skew
======  ===================  ==========  ==========  =============
ss      3.12 to 3.31 ns      0.19 ns     8.03 ns     3.47 ns
tt      1.78 to 1.90 ns      0.12 ns     4.54 ns     1.93 ns
ff      1.22 to 1.30 ns      0.08 ns     3.11 ns     1.32 ns
======  ===================  ==========  ==========  =============

These are the flow's own figures. Our clock report on the same DEF, with
the 5% derates, gives a spread of 0.205 ns at ss (limit 0.2), 0.120 at tt and
0.085 at ff, insertion of 8.88, 5.04 and 3.44 ns and skew of 3.92, 2.20 and
1.49 ns. Insertion (limit 4.5 ns)
and skew (limit 0.6 ns) fail. The latest sinks are the join's registers on
the centre free branch, and the earliest the lock-up latches and enable
flip-flops beside the gates.

A first version of the leaf-target step put root buffers on the early trees
and ran again. The latest tree moved from 8.4 to 12.8 and 17.8 ns in three
rounds, because each added buffer drove its whole tree from one point at the
trunk. That step is switched off (``LEAF_TARGET_ROUNDS`` 0) until it is built
from the tree's own latencies.

Timing of the routed design with extracted parasitics:

=====  ======  ============  ============
Mode   Corner  Setup WNS     Hold WNS
=====  ======  ============  ============
func   ss      -1.344 ns     -0.214 ns
func   tt      +1.888 ns     -0.326 ns
func   ff      +2.563 ns     -0.108 ns
shift  ss      +16.403 ns    -0.389 ns
=====  ======  ============  ============

The setup slack at ss fell from +0.050 ns after the tree to -1.344 ns after
routing (TNS -343 ns), and hold fails at every corner, so no ECO was run
yet. The routing stage's global route still reports 12,034 tracks of
overflow at its adjustments, which the detailed router absorbed without a
violation, at the cost of detours on the long paths. The sign-off run on this
layout is recorded in run 5.
