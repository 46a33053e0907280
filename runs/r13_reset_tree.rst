Core reset tree
===============

The core reset leaves the synchronizer ``u_rst_sync_core`` through its
test-mode bypass mux (``_6828_``, a mux2_1, on net ``_5718_``) and reaches
4,303 asynchronous reset pins of clk_core flip-flops over the whole die. The
mux stands at the middle of the south edge, beside the ``rst_core_n`` pin, so
the farthest pins are about 2,500 um away. The ring reset below
``u_rst_sync_ring`` reaches 105 pins on the 100 ns clk_ring.

Cause
-----

Placement left the core reset to repair under the flow's fanout limit of
24. Timing-driven global placement had already put 419 buffers on the net,
and every repair after it added more. On the placed layout of run 17 the net
had 453 buffers and its deepest pins sat 13 buffers below the mux, and on
the final layout 617 buffers and 32. The worst recovery path at sign-off of
run 17 passed 26 buffers after the mux, 6.7 ns from its output to the pin:

::

  4.7963 ^ u_rst_sync_core.stage[1]$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
  5.7197 ^ _6828_/X (sky130_fd_sc_hd__mux2_1)
  5.9313 ^ load_slew38232/X (sky130_fd_sc_hd__buf_6)
  ...
  12.4467 ^ rebuffer27555/X (sky130_fd_sc_hd__buf_4)
  12.4502 ^ g_group[3].u_group.threshold[166]$_DFFE_PP0P_/RESET_B (sky130_fd_sc_hd__sdfrtp_2)
  0.2601   slack (MET)

Fix
---

``flow/reset_tree.tcl`` builds the tree right after global placement,
before repair. It finds the net below the synchronizer by its reset pins,
takes the placement's buffers off it, and groups the pins by location into
leaves, mids, branches and trunks, each level from the one below by cuts
across the longer side of the set. The roots stand beside the driver. The
branches and trunks are then moved to the middle of the box around their
driver and their loads, so that the long runs from the middle of the die
come in even hops. Each cell whose loads see more than 0.5 ns of slew at ss
takes the next larger size, and the driver is sized with them. The tree and
its driver are dont_touch, and with leaves of at most 24 pins repair finds no
fanout to mend on them. The levels are set in ``flow/settings.tcl``.

The tree of the flow's seed at placement:

========  =====  ======  ===========  ===============  ==================
Level     Cells  Fanout  Span (um)    Cells used       Load slew at ss
========  =====  ======  ===========  ===============  ==================
driver    1      2                    mux2_1           0.402 ns
root      2      2       at driver    buf_16           0.342 ns
trunk     4      2       2,500        buf_16           0.350 ns
branch    8      4       1,000        buf_16           0.366 ns
mid       32     8       600          31 buf_8, buf_12 0.488 ns
leaf      254    24      200          buf_8            0.402 ns
========  =====  ======  ===========  ===============  ==================

Legalization moved the tree cells by 2.5 um on average and by 14.4 um at
most (``reset_core_branch_8``), none by more than 20 um. Building the tree
takes about 2.4 s.

The first tree had buf_8 above the mids and moved every cell above the
leaves toward its driver in one pass. Repair's noise estimate then gave four
of its nets a glitch of over 0.6 of the supply, the worst 0.67 on a root net
reaching 910 um, and could not mend them on dont_touch nets. Cells of buf_16
above the mids, and four passes of the moves over the branches and trunks
alone, cleared them on the flow's seed.

The ring reset was checked and left to repair. On the final layout of the
new run it has 7 buffers in 2 levels, at most 0.72 ns from its mux, and
+95 ns of recovery slack at ss.

Results at placement
--------------------

The tree is the flow of commit fbcb3f2. Both runs used 4 threads, from the
same netlist and floorplan. The run before the change reproduced the place
log of run 17 line for line. Reset figures are from
``scripts/reset_report.tcl`` on the placed DEF with ideal clocks and wires
estimated from placement. The timing figures are the place stage's own,
after its global route. The stage without the tree took 95 s in a later run
on the shared machine, so the difference in stage time is the machine's
load, not the 2.4 s of the tree.

==============================  ====================  ====================
Figure                          Before                With the tree
==============================  ====================  ====================
Buffers on the core reset       453                   300
Levels to the deepest pin       13                    5
Mux output to pins at ss        1.21 to 5.34 ns       1.82 to 2.38 ns
Worst pin slew at ss            0.393 ns              0.403 ns
Worst recovery at ss            +1.680 ns (u_join)    +4.357 ns (g_group[0])
Worst core removal at ff        +0.449 ns (u_join)    +0.825 ns (u_join)
Setup WNS, TNS, func at ss      -1.556 ns, -102.1 ns  -2.303 ns, -357.3 ns
Hold WNS, func at ss            +0.321 ns             +0.307 ns
Global route overflow           3,530 tracks          3,842 tracks
Components                      156,939               156,838
Cell area                       3,371,338 um2         3,372,423 um2
Place stage                     72 s                  90 s
==============================  ====================  ====================

Recovery at ss and removal at ff by region:

============  ==========  ==========  ==========  ==========
Region        Recovery    Recovery    Removal     Removal
              before      after       before      after
============  ==========  ==========  ==========  ==========
g_group[0]    +1.868      +4.357      +0.930      +0.985
g_group[1]    +2.274      +4.542      +0.653      +0.923
g_group[2]    +3.132      +4.508      +0.564      +0.952
g_group[3]    +2.698      +4.548      +0.919      +0.969
u_join        +1.680      +4.481      +0.450      +0.825
u_packer      +3.754      +4.815      +0.872      +0.896
u_buffer      +2.076      +4.485      +0.699      +0.863
u_frame       +1.755      +4.562      +1.064      +0.902
u_config      +3.354      +4.610      +0.453      +0.896
others        +1.928      +4.539      +0.103      +0.103
============  ==========  ==========  ==========  ==========

Slacks are in ns. The removal of others is a ring flip-flop in both runs.
u_crossbar holds 2,856 flip-flops and no reset pin, as its RTL has none.

The place log of the new run ends with:

::

  reset tree reset_core: 300 cells in 5 levels, 1.821 to 2.497 ns from the driver output to the loads at ss
  fanout tree reset _5718_: 4303 loads, 300 buffers in 6 levels, widest net 24 loads
  reset tree reset_core places: 300 cells, mean move 2.5 um, 0 moved over 20 um, worst 14.4 um (reset_core_branch_8)
  timing func at ss: setup WNS -2.303 ns, TNS -357.339 ns

Placed setup slack
------------------

The placed setup figures are worse with the tree. The worst path is a link
tag path of group 0, where two inv_1 cells of the repair take 1.8 and 2.3 ns
once the global route is known. Run 17 is limited at placement by the same
kind of path in group 3. To see how much of that is the tree, we ran a
control in which the placement's buffers are taken off the core reset and
the net is handed back to repair as before, and three placement seeds of
each:

====  ====================  ====================  ====================
Seed  Before                Net handed back       With the tree
====  ====================  ====================  ====================
1     -1.556 ns, -102.1 ns  -2.604 ns, -445.3 ns  -2.303 ns, -357.3 ns
2     -1.989 ns, -120.9 ns  -2.019 ns, -108.8 ns  -1.871 ns, -225.2 ns
3     -3.974 ns, -37.2 ns   -1.249 ns, -114.3 ns  -5.035 ns, -38.7 ns
====  ====================  ====================  ====================

The control changes nothing but the order in which repair meets the net,
and it moves the placed WNS by up to 2.7 ns, so these runs cannot tell
whether the tree costs placed slack. The placed WNS is tracked as
``placed_setup_func`` in signoff/pending, and the tree does not bring it
nearer its target.

Later stages
------------

Beyond the placement, both flows were run to the GDS with 4 threads. The run
before the change reproduced run 17 exactly. Reset figures are from the
report on the final DEF with each corner's extraction and propagated clocks.

==============================  ====================  ====================
Figure                          Run 17                With the tree
==============================  ====================  ====================
Clock stage, setup func at ss   +0.241 ns             +0.305 ns
Routed, setup func at ss        -0.895 ns, -37.0 ns   -0.984 ns, -22.5 ns
Router DRC, antenna faults      0, 0                  0, 0
Final, setup and hold at ss     +0.041, +0.403 ns     +0.041, +0.220 ns
Corner views, hold ss, tt, ff   +0.091, +0.075,       -0.070, +0.026,
                                +0.028 ns             +0.008 ns
Buffers on the core reset       617, 32 levels        300, 5 levels
Mux output to pins at ss        1.29 to 7.71 ns       2.06 to 2.83 ns
Worst recovery at ss            +0.067 ns             +3.386 ns
                                (g_group[2])          (g_group[0])
Worst core removal at ff        +0.375 ns (u_join)    +0.793 ns (u_join)
Worst pin slew at ss            0.453 ns              0.496 ns
Components                      543,008               543,999
==============================  ====================  ====================

The tree went through the scan, clock, route and ECO stages untouched. At
the final extraction its own nets are slower than the placement estimate:
the inputs of the trunks, mids and leaves see up to 0.55, 0.56 and 0.60 ns
at ss, above the 0.5 ns aim and below the 0.75 ns limit.

The hold miss of -0.070 ns at ss in the flow's corner view is the input
path from ``link_word[508]`` to ``g_group[2].u_group.u_link_3.in_tag[0]``,
whose clock comes 0.75 ns after the mean arrival that the port delay counts
from. It is not on the reset. Run 17 ended at +0.091 ns in the same view.

Reset report
------------

``make reset-report`` runs the report at ss and at ff on ``RESET_DEF``.
``make reset-report-bad`` cuts the buffer above the first reset pin of
g_group[1] from its driver in a copy of the placed DEF and must fail that
region alone. On the new layout:

::

  bad_reset_tree: reset_core_leaf_84 (sky130_fd_sc_hd__buf_8, 24 loads) cut from its driver
  FAIL recovery g_group[1] ss_100C_1v60: 24 of 352 reset pins have no recovery check, ...

On the layout of run 17 it cut ``rebuffer27743`` and failed 32 pins of
g_group[1]. A region list with ``u_configs`` in place of ``u_config`` failed
with ``no flip-flops match u_configs``. The report's first version failed
the final layout of run 17 at ff, because a hold delay cell on
``rst_core_n`` hid the port from it. The synchronizer's own reset pins, whose
removal the constraints cut, are now traced through such cells.

Not checked
-----------

- Sign-off was not run on the new layout, so its slack, electrical and DRC
  items are unknown, the hold miss at ss among them.
- The netlist was not proven equal to the RTL, and the scan shift and
  four-state reset runs were not repeated on it.
- The noise estimate still gives two branch nets 0.63 of the supply on
  placement seed 2, none on seeds 1 and 3.
- Removal at tt, and the reset in shift mode, where ``test_mode`` passes
  ``rst_core_n`` through the bypass, are not reported.
- The report's slacks use the flow's constraints and extraction. Sign-off
  gave the worst recovery path of run 17 +0.260 ns where the report gives
  +0.081 ns on the same endpoint.
