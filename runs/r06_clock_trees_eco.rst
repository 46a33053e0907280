Runs 6 to 9: clock trees by script, the routed ECO and the constraint reading
=============================================================================

Run 4 left clk_core at 8.03 ns of insertion and 3.47 ns of skew at ss (our
clock report: 8.88 and 3.92 ns), and the first sign-off run (run 5) failed
setup, shift hold, recovery, port skew, slew, antennas and crossings. These
runs took the frozen RTL of commit d520880 through the whole flow four
times, each from synthesis to the GDS in 15 to 25 minutes with 8 threads.

Clock trees
-----------

The flow report of run 4 showed where the time went at ss:

::

   u_clk_mux_core.u_cell/X   0.69     trunk_north_2/X   1.61
   trunk_west_2/X            2.73     trunk_fe0_1/X     3.11  (fe0 tap)
   u_gate_cmp.u_cell/GCLK    3.52     clkbuf_leaf_14_free_root_centre_net  5.18
   u_join.u_lgate_join.u_cell/GCLK  12.62 - 8.32 = 4.30, join leaves 7.30

Two causes:

- The trunk had five buffers from the root mux to a front-end tap, each
  placed at the end of its wire. One buffer a run, placed at the start of
  the wire that it drives, brought the taps from 3.1 to 2.0 ns (2.25 ns with
  the clock port buffer that sign-off asks for).
- The tree builder built the nets below the gates with seven to eleven
  levels of two-way branches, about 0.45 ns each, so a tree took 2.2 to
  3.7 ns below its gate. With a larger buffer distance, fewer cell sizes,
  ``-no_timing`` and no tree balance the trees still took seven or eight
  levels and up to 2.8 ns (dev runs at 300, 500, 800 and 1,000 um).

The trees are now built by ``flow/cts.tcl`` in at most three levels of
clkbuf_16, described in the specification. A first version with only a root
cell at the middle of the tree gave 0.88 ns in the root stage of the join
tree, whose cell drove six long wires, so the root cells now stand at the
gate and share those wires. Sparse trees (bank write staging, free wings)
spread 0.6 to 0.8 ns within themselves, which the leaf step evens out with
clkbuf_2 cells in front of early leaves.

The local gates stand at their tap on the padded net, so every gate of the
block starts its tree at one arrival. The first pad cell of each chain is
sized to bring its gate within 0.03 to 0.07 ns of the front-end gates.

Constraints read with their scenes
----------------------------------

The port budgets use the mean clock arrival of their own mode, which the
helper finds only in that mode's scenes. Every stage read both SDC files
before the scenes existed, so the shift budgets counted from an ideal clock
edge while the registers saw about 5 ns of tree. The routed shift hold then
read -4.4 ns (scan_in[15] to a bridge register), and the tree stage's hold
repair had put eight delay cells, about 6.5 ns, on rst_core_n. Each SDC is
now read again with its mode current once its scenes exist.

ECO on the routed layout
------------------------

``flow/eco.tcl`` repairs slew, setup and hold with extracted parasitics (ss
at maximum RC, ff at minimum RC), keeps the cells it left alone locked while
legalizing, takes up the wires of every net on a new, resized or moved cell
and routes them again. Within one session the timer kept the first
extraction after the repair: the round reported -0.001 ns, and a fresh
session on the same layout read -0.306 ns. Each round therefore runs in a
session of its own, two rounds in all.

Figures
-------

Flow figures at ss unless stated; setup and hold are func.

===  ============  ==========  ==========  =========  =========  ==================
Run  Stage         Setup WNS   Setup TNS   Hold       Insertion  Skew
===  ============  ==========  ==========  =========  =========  ==================
4    clock tree    +0.050                  +0.10 ff   8.03       3.47
4    route         -1.344      -343        -0.214
6    clock tree    +0.076                  +0.10 ff   4.83       0.37 (tt 0.20)
6    route         -0.991      -69.1       +0.286
6    ECO round 1   -0.306      -1.11       +0.427
6    final         -0.042      -0.063      +0.426
7    final         +0.038      0           +0.390     4.86       0.42
===  ============  ==========  ==========  =========  =========  ==================

Run 6 used an ECO margin of 0 ns; run 7 aims 0.05 ns past setup and hold and
built the ring's tree the same way, which brought the ring flip-flops in
shift from 5.19 to 4.62-4.67 ns against a core middle of 4.65 ns.

Our clock report on the clock-tree DEF of run 6, with the 5% derates:

======  ============  ==========  ==========
Corner  Gate spread   Insertion   Skew
======  ============  ==========  ==========
ss      0.105 ns      5.138 ns    0.557 ns
tt      0.052 ns      2.894 ns    0.329 ns
ff      0.058 ns      1.970 ns    0.239 ns
======  ============  ==========  ==========

Insertion at ss misses the 4.5 ns limit; skew and gate spread pass at every
corner. Three attempts are recorded: the tree builder (run 4, 8.03 ns), the
tree builder with fewer levels (dev runs, at best 2.8 ns below the gates and
6.7 ns in all) and our own trees (runs 6 and 7, 4.83 to 4.86 ns in the flow,
5.14 ns in our report). What is left is 2.25 ns to the taps (port buffer,
mux and three trunk runs of 0.4 to 0.6 ns), 0.36 ns in the gate, three tree
levels and the padding up to the bank-write trees, whose staging registers
the placer spreads between the packer and the banks.

A quick sign-off of run 6 (``--only slack,electrical,clocks,antenna,
crossings,sdc,structure``) passed every hold item, recovery and structure,
and failed setup at ss by -0.086 ns on five endpoints, slew on the scan_en
tree (3.7 ns at the clock gates' SCE pins), three link_valid ports whose
buffer repair had removed, 205 antenna nets and the ring chain's scan_out.
Runs 8 and 9 answer each: the ECO margin, a slew repair of the scan_en and
test_mode trees with their case analysis lifted, port buffers put back in the
ECO beside their pins, the platform LEF views that sign-off reads (the kit's
cell LEF gives the diode pin a gate area, which lowered every ratio the router
checked), and clk_ring budgets for the ring chain's scan ports. Run 8 put
517 port buffers back with no place given, counting antenna diodes as logic,
and ended at -0.29 ns; run 9 counts inverters, delay cells and diodes as
sign-off does, places the buffers at the pin, runs three ECO rounds, and
places every trunk cell at the free sites nearest its point, which brought
the tap spread at ss from 0.16 to 0.05 ns in the flow. Run 9's sign-off is
recorded in r07_signoff.rst.
