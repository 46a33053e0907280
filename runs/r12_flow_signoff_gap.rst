Run 17 re-timed: the flow's final setup against sign-off's
==========================================================

On the layout of run 17 the final stage read +0.041 ns of setup slack in
func at ss, and sign-off read -0.190 ns on the same DEF. The ECO rounds
close against the flow's own view, so this gap decides whether a layout
that the flow calls met signs off. We timed sign-off's 20 worst setup paths
(func, ss, same start and end points) in two OpenROAD sessions:

- the flow's view, as ``flow/final.tcl`` builds it: the platform LEFs and
  the run-17 DEF, the ss cell Liberty, the run-time SRAM Liberty, func.sdc
  read for its mode and read again once the scene exists, and the flow's
  SPEF ``cordelia_tcc.ss_100C_1v60.spef``;
- sign-off's view, from its ``sta.tcl`` run by hand in our build folder:
  the kit's SRAM Liberty, sign-off's ``final.odb`` and its own SPEF, the
  same SDC, propagated clocks and on-chip variation.

Each session gave its own figure back (+0.0417 and -0.1899 ns). The same
flow-view script in the router's timer gave +0.0412 ns.

Cause
-----

Swapping the SPEF alone moves the whole gap. The flow's view with
sign-off's SPEF gives sign-off's 20 slacks to the last digit, and sign-off's
view with the flow's SPEF gives the flow's. Libraries, the SRAM views (the
run-time copy differs only by the three 0.04 ns ``max_transition`` lines),
the derates (0.95 and 1.05, 0.90 and 1.10 on the SRAM, from the one SDC),
the 0.25 ns uncertainty, pessimism removal and the setup checks add
nothing.

Stage by stage, sign-off minus flow, in ns (positive is later):

==================  ==========  ===============
Term                Path 1      Mean of the 20
==================  ==========  ===============
launch clock        +0.130      +0.142
data cells          +0.093      -0.025
data wires          +0.038      +0.026
capture clock       +0.001      +0.009
CRPR                +0.001      +0.001
setup time          0.000       0.000
uncertainty         0.000       0.000
slack               -0.259      -0.133
==================  ==========  ===============

Most of it is the launch clock. The launch and capture trees part at
``trunk_north_1``: the launch side runs on the long trunk nets to the
front-end taps (``trunk_west_1``, ``trunk_east_1``, ``trunk_fe*_1``) and the
tree roots, and the capture side of all 20 goes through the short
``pad_centre`` chain. Sign-off's extraction makes the long nets heavier and
the short ones lighter. On the 32 nets of path 1:

=========================  =================  =================  ===============
Nets of path 1             C flow / sign-off  Coupling C         R flow / sign-off
=========================  =================  =================  ===============
11 nets of 50 fF or more   1,558 / 1,724 fF   720 / 875 fF       3,407 / 3,709 ohm
21 shorter nets            180 / 164 fF       55 / 65 fF         2,202 / 2,267 ohm
trunk_west_1               342 / 365 fF       152 / 168 fF       436 / 506 ohm
trunk_fe0_1                106 / 125 fF       60 / 87 fF         174 / 182 ohm
clock_tree_21_root_4       210 / 228 fF       91 / 102 fF        379 / 427 ohm
=========================  =================  =================  ===============

Over the whole design the router's SPEF holds 2,447 pF against 2,370 pF
(ground 1,336 against 1,179, coupling 1,111 against 1,191). Two causes:

- Cut resistance. The router's extraction takes each cut layer's resistance
  from the database, where the platform's ``setRC.tcl`` (``set_layer_rc
  -via``) has left its estimate values: via3 0.377 ohm and via4 0.0058 ohm
  against the kit's 3.41 and 0.38 ohm, which sign-off sets before it
  extracts. The router's extraction with the kit's values moved setup by
  9 ps at the worst slack and 12 ps on average ("Kit cuts" below).
- The extractor. With the same rules file
  (``rules.openrcx.sky130A.max.calibre``) the router misses coupling to a
  part of the neighbours of a long wire: ``trunk_fe3_1`` couples to 35 nets
  for 54 fF there and to 51 nets for 84 fF in OpenRCX. Its reach and
  context options left the trunk nets' capacitance unchanged, and its older
  engine versions lowered it by 1 to 3%. This is the other 0.22 ns.

Fix
---

The ECO rounds and the final views now read parasitics that OpenROAD
extracts, as sign-off does. ``flow/extract.tcl`` reads a stage's DEF, gives
each cut layer the RESISTANCE of the kit's technology LEF
(``set_kit_cut_resistance`` in ``flow/settings.tcl``) and writes one
corner's SPEF. ``tools/pnr_route.mk`` runs it before each ECO round on the
round's starting DEF (max and min RC) and before the final session on
``5_eco.def`` (all three corners), one single-threaded session a corner,
side by side. ``flow/eco.tcl`` and ``flow/final.tcl`` read those files and
stop if one is missing or older than its DEF. Fill adds no signal metal, so
the extraction of ``5_eco.def`` is that of the final DEF (the per-net totals
were the same). Each extraction step takes about 95 s, about 8 minutes a
flow run, where the router took 5 s a corner. The final stage now also
takes its thread count from ``NUM_CORES``.

Test on run 17: ``flow/extract.tcl`` on ``5_eco.def`` gave per-net
capacitance and resistance equal to sign-off's SPEF at ss, tt and ff. The
final stage, run in the router with 4 threads on a copy of run 17, then
read::

   timing func at ss, extracted: setup WNS -0.190 ns, TNS -0.803 ns, hold WNS 0.331 ns

against sign-off's -0.190 ns, 0.80 ns in all and +0.328 ns. On the 20 paths
(slack in ns, "Before" and "After" in the router's timer, "Kit cuts" the
router's extraction with the kit's cut values, in OpenROAD):

====  ===================================  ===================================  ======  ========  ======  ========  =====================
Path  Start                                End                                  Before  Kit cuts  After   Sign-off  After - sign-off (ps)
====  ===================================  ===================================  ======  ========  ======  ========  =====================
1     g[0].u_link_1.in_tag[3]              u_config.link_err_q[1]               +0.070  +0.057    -0.190  -0.190    +0.0
2     g[3].slot_rank[11]                   u_join.cell_slot[636]                +0.056  +0.044    -0.148  -0.148    +0.2
3     g[3].slot_rank[16]                   u_join.cell_slot[643]                +0.071  +0.057    -0.122  -0.121    -1.0
4     g[3].slot_rank[30]                   u_join.cell_slot[664]                +0.108  +0.088    -0.087  -0.085    -1.8
5     g[3].slot_rank[11]                   u_join.cell_slot[635]                +0.118  +0.106    -0.070  -0.070    +0.2
6     u_buffer.u_bank_1.u_macro/dout1[12]  u_buffer.g_capture[1].capture_q[12]  +0.144  +0.131    -0.054  -0.052    -2.3
7     g[0].slot_sum[6]                     u_join.cross_sum[17]                 +0.092  +0.076    -0.034  -0.032    -1.9
8     link_word[703]                       u_timer.watched_tag[3]               +0.049  +0.033    -0.024  -0.028    +3.8
9     scan_lockup_1_1                      u_buffer.g_read[1].address_q[2]      +0.114  +0.107    -0.018  -0.018    +0.3
10    g[3].slot_rank[18]                   u_join.cell_slot[641]                +0.119  +0.114    -0.019  -0.018    -1.6
11    g[0].slot_sum[6]                     u_join.cross_sum[21]                 +0.071  +0.056    -0.019  -0.017    -1.7
12    g[0].slot_count[1]                   u_join.survivors[5]                  +0.081  +0.068    -0.012  -0.013    +0.2
13    link_word[702]                       u_timer.watched_tag[2]               +0.095  +0.083    -0.006  -0.009    +3.3
14    g[3].link_missing[3]                 u_timer.window_tag[1]                +0.053  +0.043    +0.001  +0.002    -0.9
15    g[3].slot_rank[30]                   u_join.cell_slot[663]                +0.204  +0.183    +0.001  +0.003    -1.7
16    g[3].link_missing[3]                 u_timer.window_tag[0]                +0.137  +0.128    +0.009  +0.009    -0.4
17    g[3].link_missing[3]                 u_timer.window_tag[3]                +0.105  +0.095    +0.014  +0.015    -0.6
18    g[3].slot_rank[22]                   u_join.cell_slot[650]                +0.079  +0.075    +0.019  +0.020    -1.2
19    g[0].slot_sum[6]                     u_join.cross_sum[13]                 +0.121  +0.106    +0.022  +0.024    -1.7
20    g[3].slot_sum[13]                    u_join.cross_sum[23]                 +0.065  +0.058    +0.023  +0.025    -1.4
====  ===================================  ===================================  ======  ========  ======  ========  =====================

The widest difference after the change is 3.8 ps, on the two link input
ports. The ECO setup margin stays 0.05 ns, for the new wires that a round
estimates. Run 17 itself still misses by 0.190 ns, now in the flow's view
as well, so the next layout needs ECO rounds that see it.

The checks were seen to fail: ``flow/eco.tcl`` on a missing and on a
back-dated ``eco_max.spef``, ``flow/extract.tcl`` on an unknown corner and,
through the make recipe, on a missing DEF (the partial SPEFs were removed),
and ``set_kit_cut_resistance`` on the platform's technology LEF, which has
no cut resistance.

Not checked
-----------

- The ECO rounds were not run with the new parasitics, so no new layout
  exists, and whether the rounds close at sign-off is open. The extraction
  lines of the ECO recipe ran only as ``make -n`` printed them; the final
  recipe's ran as printed.
- The routing stage's own report still reads the router's extraction and so
  stays about 0.2 ns better than sign-off. Estimates inside a round keep the
  platform's via values.
- Hold at ff, setup at tt and the shift mode were not compared path by path.
  The Liberty views of each corner and the GDS were not made again.
