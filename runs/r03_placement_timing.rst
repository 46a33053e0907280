Run 3: placement timing and the group band
==========================================

The placed target is a func WNS of at least -0.42 ns at ss with scan flops,
clock gates, 5% derates and 0.25 ns of uncertainty, before the clock tree.
Three different attempts missed it. The RTL of all figures below is that of
commit 52acdca, except where a row names an RTL attempt.

=============================================  ==========  ==========  ===========
Attempt                                        WNS (ns)    TNS (ns)    Overflow
=============================================  ==========  ==========  ===========
1. first flow, repair_design only              -1.94       -466        7,324
2. RTL: timer strobes one cycle early,         -4.26 to    -871 to     up to
   copies registered in each group (three      -11.05      -1,504      23,210
   variants, on the flow of attempt 3)
3. 190 um band, fanout trees, repair_timing    -2.76       -254        11,815
   at placement
3, after scan stitching (scan stage)           -2.30       -279
=============================================  ==========  ==========  ===========

Paths of the first flow, from a global-route estimate:

==============================================  ===========
Path                                            Slack (ns)
==============================================  ===========
timer ``window_tag`` to the far FIFO entries    -1.78
link capture ``entry0_code`` to ``pair_sum``    -1.37
``link_mask`` to the FIFO entries               -1.27
join ``cell_slot`` to the crossbar              -1.22
``link_word`` port to the timer's tag register  -1.09
threshold read, config to group and back        -0.87
partial sums to the join's module sum           -0.17
==============================================  ===========

The first flow had no timing repair, and its worst path ran from the timer at
the centre through the tag compare to the 64 data flip-flops of a far link's
FIFO, with about 2 mm of wire. Registering the timer's strobes in every group
(attempt 2) moved the worst path inside the group: flat synthesis pulled the
compare cells into the top level, and placement put them about 1.7 mm from
their link. The figures got worse in every variant, so the RTL stays as it was.

Attempt 3 widened the group band to 190 um and fenced each group to its
quarter, which took the placement without repair to zero overflow. Timing
repair at placement brought about 14,000 tracks of overflow back. After the
clock tree and its repair (run 4) the same design reached -0.004 ns at ss,
which shows that most of the placed miss is repair that placement alone does
not do. The target stays open in signoff/pending with -2.30 ns.

Next steps: keep each link's compare and FIFO logic beside its link (a fence
per link capture or hierarchy kept through synthesis), select the threshold
read-back inside each group, which takes about 170 nets per group off the
wing corners, and move the timer's reference tag register to the reference
link's group.
