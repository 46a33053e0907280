Cordelia-TCC specification
==========================

Cordelia-TCC is the trigger concentrator of the calorimeter module ASIC. Every
40.08 MHz bunch crossing it takes the 24 link words of the module's twelve
readout chips, keeps the trigger cells above their thresholds, packs them as
16-bit records into a buffer of twelve SRAM banks and sends a 192-bit frame to
the serializers. It is one flat sky130hd block, ``cordelia_tcc``, with its
logic on clk_core at 120.24 MHz (8.3167 ns), so a crossing is exactly three
cycles. A byte-wide register ring on clk_ring (10 MHz) configures it.

What is seen at the ports and registers is specified in the interface
document (``interface.rst``). This document covers how the block is built:
pipeline, sizes, clocking, floorplan and test.

The RTL is frozen at commit d520880. A later RTL change needs a reason from a
report, a review or a failing test, and is recorded in runs/. The setup misses
of the release sign-off led to the path fixes of runs/r11_rtl_paths.rst (commit
9dd5b77), which keep the latency and the interface. At commit 943f9d3 the
link FIFO and the crossing timer were brought to the interface's window and
lock rules (runs/r23_release_1_5.rst). Release 1.5 (commit 0567961) carries
this RTL.

Pipeline
--------

The pipeline is fixed by the crossing timer. Nothing stalls, and every
released crossing passes each stage in a known cycle.

We count edges from edge 0, the clk_core edge that samples the last link word
of a crossing, with the release delay set so that this word is due at
``R(n) + D``.

====  ================================================  ===================
Edge  Stage                                             Place
====  ================================================  ===================
0     link input register                               group band
1     FIFO write; the heads are the crossing's words    group band
2     threshold slot 0 (8 cells a group) to the         group band, centre
      centre, with the slot 1 ranks within the slot
3     threshold slot 1, with the group total and the    group band, centre
      slot 2 ranks
4     threshold slot 2, with the partial sum; group     group band, centre
      offsets; slot 0 and 1 ranks at the centre
5     global prefix (offset plus rank), survivor        centre
      count, partial sums registered, cmp enable
6     crossbar stage 1, four partial crossbars;         centre (cmp)
      module sum in the join (free branch)
7     crossbar stage 2, four-way OR                     centre (cmp)
8     packer: caps, header, record words                centre
9     bank write staging                                bank channel (bwr)
10    SRAM write, RW port                               bank
11    SRAM read address latched, R port                 bank
12    read data register at the bank                    bank channel
13    read data at the centre                           centre
14    frame assembly                                    centre, north
15    frame_data register                               north edge
====  ================================================  ===================

The empty-buffer latency is therefore 15 cycles against the requirement of
18. The frame slot of a crossing is a fixed offset from its release, so the
wait for it is part of the table and does not depend on the links.

Units
~~~~~

- ``tcc_link_capture`` (24 instances): the link's input register and a
  two-entry FIFO of tagged words. A word enters only inside its six-edge
  window and only if no entry holds its tag, so the entries hold at most the
  next two crossings, in either order, since a word of the far crossing can
  come first. Each entry is compared with the tag of the next pop, and a pop
  takes the due entry, whichever it is. No word stays once its crossing has
  left, so the FIFO can neither block nor overflow. Masked links and an
  unlocked timer keep it empty.
- ``tcc_crossing_timer``: the lock search on the reference link, the crossing
  tag and phase, the release strobe at ``R(n) + D + 2`` and the frame slot
  strobes. The number of the reference link is registered beside the watched
  word, so that a lock takes the link whose word completed it.
- ``tcc_group`` (4 instances): six link captures, the group's 24 threshold
  registers with a read register for one pair, the comparisons, the in-group
  survivor ranks and the partial module sum. All 24 cells are compared at
  release, because the group's survivor total must reach the centre by edge 3
  for the offsets to be ready at edge 5. The results then go straight to the centre in three slots of
  eight cells (edges 2, 3 and 4). Slot 0 also carries the ranks of the slot 1
  cells within their slot, slot 1 the group total and the ranks of the slot 2
  cells within the group, and slot 2 the partial sum. A link error is
  registered in the group before it travels to the register file.
- ``tcc_join``: takes every slot value into a register of its own before it
  is used, except the group totals, from which it forms the group offsets at
  edge 4. It counts the ranks of slots 0 and 1 at edge 4 from the registered
  survivors, adds the offsets at edge 5, adds the partial sums to the 25-bit
  module sum at edge 6, and holds the header fields. It sees every released
  crossing, so it is on the free branch behind a local gate.
- ``tcc_crossbar``: the prefix-sum scatter network. Each survivor's global
  prefix count is its slot. In stage 1 each group's 24 inputs are decoded
  one-hot into all ``S`` slots (input ``i`` reaches slots 0 to
  ``min(i, S - 1)``); stage 2 ORs the four partial results.
- ``tcc_packer``: applies the record cap and builds the packet, two header
  words and ``ceil(k / 2)`` record words, written ``W`` words a cycle over the
  three cycles of the crossing. The comparisons of the occupancy with
  ``OCC_T1``, ``OCC_T2`` and the free space come from the buffer, registered
  with the occupancy itself.
- ``tcc_buffer``: the circular buffer of 3,072 words, word ``w`` in bank
  ``w mod 12`` at row ``(w / 12) mod 256``. Consecutive words lie in distinct
  banks, so the ``W`` words of a write cycle and the six words of a frame
  each take one port of distinct banks. Writes use the RW port, reads the R
  port, and the read of a frame slot never touches a word written in the same
  cycle. The occupancy arithmetic is spread over the three cycles of a frame
  slot. The distances of the next level to ``OCC_T1``, ``OCC_T2`` and the
  full buffer are registered at every edge, each kept only within the range
  that a packet length can tell apart (0 to 32 for the thresholds, 0 to 63
  for the free space). They change only one edge after the occupancy is
  taken, and the next occupancy comes at least two edges later. Where the
  occupancy is taken, they are compared with the incoming packet length, and
  the packer selects the cap one edge later.
- ``tcc_frame``: six words a slot into the frame_data register, padded with
  idle words, and frame_strobe.
- ``tcc_ring``, ``tcc_ring_bridge``, ``tcc_config``: the ring engine, the
  crossing of register accesses into clk_core and back, and the register
  file.
- Wrappers: ``tcc_clock_gate`` (sky130_fd_sc_hd__sdlclkp_4),
  ``tcc_clock_mux``, ``tcc_sync``, ``tcc_reset_sync`` and ``tcc_sram``
  (sky130_sram_1kbyte_1rw1r_32x256_8).

Register access
~~~~~~~~~~~~~~~

A ring access enters clk_core through the bridge, whose request toggle passes
a three-flop synchronizer. ``tcc_config`` answers every register but the
thresholds in the cycle after the request. The threshold registers stand in
the four groups, about 2 mm from the centre for the outer ones, so a threshold
read is pipelined and only register-to-register hops cross the die. Counted
from edge ``A``, the clk_core edge that takes the request:

=====  =================================================================
Edge   Threshold read
=====  =================================================================
A      pair index registered, wake requested for all four groups
A + 1  fe enables set, so every group clock passes the next edge
A + 2  each group's read register loads the addressed pair, or 0 when the
       pair is in another group
A + 3  the OR of the four read registers into the read data register,
       access done
A + 4  acknowledge toggle
=====  =================================================================

All four groups are woken, because a group whose clock is off would otherwise
keep the pair of an earlier access in its read register and spoil the OR. A
read register loads at every edge of its group clock, so its value depends on
the addressed pair alone. A threshold write wakes only its own group and is
done at ``A + 2``.

The reply deadline keeps a wide margin. The request toggle leaves the ring
half at the first clk_ring edge after byte 4, and edge ``A`` is the fourth
clk_core edge after it, or the fifth when the synchronizer resolves late, so
at most five clk_core periods later. The acknowledge toggle of a threshold
read therefore comes at most ``9 x 8.32 = 75`` ns after that clk_ring edge and
is sampled at the next one, 25 ns later. After the ring half's three-flop
synchronizer the reply is ready at the fifth clk_ring edge after byte 4, which
keeps the round trip of at most five clk_ring cycles given in the interface
document. The merge at the sixth edge would still take the reply if the
toggle came up to ``200 - 75 = 125`` ns later.

Sizes
~~~~~

``S`` is the number of record slots, set at synthesis within 12 to 48 to bring
the block nearest 83,000 cells. It is set to 48, the top of the range: the
first synthesis gave 75,668 cells at ``S = 40`` and 79,997 at ``S = 48`` (run 1
in runs/). The crossbar came out at about half of its first estimate, because
the address half of every record is a constant for each crossbar input and
reduces to an encoder. The planned size is therefore about 80,000 cells.

A packet is at most ``2 + ceil(S / 2)`` words (26 at ``S = 48``), written over
one crossing at ``W = ceil((2 + ceil(S/2)) / 3)`` words a cycle (9 at
``S = 48``, 8 at ``S = 40``).

=====================  =========  ===========
Unit at ``S = 48``     Cells      Flip-flops
=====================  =========  ===========
tcc_crossbar           30,647     2,856
tcc_group (four)       28,851     5,412
tcc_packer             7,498      1,382
tcc_join               7,189      2,625
tcc_buffer             3,567      1,502
tcc_frame              2,172      387
others                 1,615      373
total                  81,539     14,537
=====================  =========  ===========

The table is the synthesis of the RTL with the path fixes of
runs/r11_rtl_paths.rst. The frozen RTL (commit d520880) gave 80,115 cells and
14,256 flip-flops in 3.020 mm2 of cell area, and the fixed RTL takes
3.034 mm2. The threshold read registers added 56 flip-flops to the groups
since run 1, and the path fixes added 281: registered link errors in the
groups, the rank, count and partial sum registers of the join, and the cap
decisions of the buffer, less the packer's half lengths. The units' cell
counts move by up to 4% between syntheses of nearly equal RTL, since logic
is optimised across their borders and sized for the estimated wires.

The output carries six words a crossing. A packet of more than six words
therefore adds to the occupancy, and under sustained load the occupancy
thresholds cut the record count until the average packet is six words. The
input never waits.

The free space of 3,072 words is never short of a header. A crossing writes
at most ``len`` words with ``len`` no more than the free space it sees, and
every slot reads six words while at least six are stored. The free space seen
by the next crossing is then at least ``free - len + 6 >= 6``.

Clocks
------

clk_core enters at the middle of the south edge and passes the root clock mux
``u_clk_mux_core``, which selects clk_scan while test_mode is 1. It runs north
to the die centre as a trunk, where it splits east and west to branch points
at 1/4 and 3/4 of the width. Seven taps stand along the read channel, one
every eighth of the width from 1/8 to 7/8:

=============  =====================  ==============================================
Tap            Place                  Driven by
=============  =====================  ==============================================
fe0, fe1       1/8, 3/8               tap drivers at the west branch point
fe2, fe3       5/8, 7/8               tap drivers at the east branch point
west, east     1/4, 3/4               delay cells and tap drivers at the branch point
centre         1/2                    delay cells and tap drivers at the centre
=============  =====================  ==============================================

The north run has one clkbuf_16 at its start. Each branch is a single
clkinv_16 at the centre, and every tap fed by a branch has clkinv_16 tap
drivers, up to 19 spur buffers each, so that the clock reaches every spur
true. The centre's tap drivers are clkbuf_16 with up to 10 spur buffers. A
clkinv_16 takes a third of a clkbuf_16's intrinsic delay but loads its
driver with 0.041 pF, five times as much, so only the stages that drive the
long branch and tap runs invert (``scripts/trunk_budget.py``). The four
front-end taps are the latest taps of the trunk, so the other three are
delayed by buffer cells to the same arrival. Every path from clk_core or
clk_scan to a gate clone, a sink or the ring mux's test input passes an even
number of inverters, which the clock stage and our clock report check.

Every clock gate of clk_core, regional or local, and the root of every free
branch, stands as clones among its sinks. A clone drives one root cell beside
it, the root cell drives up to five leaf cells within 250 um, and a leaf cell
drives up to 16 sinks within 150 um, all clkbuf_16. A clkbuf_16 takes about
0.45 ns at the slow corner up to about 0.12 pF, which sets these fanouts and
spans. Sinks are grouped at their pins by halving each set along its longer
side until a group is small and close enough, and a clone is named after its
gate (``u_gate_fe0.u_cell_clone_3``).

Each clone hangs on the nearest tap through a spur buffer (clkbuf_16) that
stands at the tap and drives the wire out to up to three clones within
400 um. No spur runs more than about 620 um along the die. The spurs are
brought to one arrival by delay cells at the tap, in front of each spur
buffer, and by the size of the cell next to the spur buffer, so that every
clone sees the same clock arrival. An early spur may take a clkbuf_8 as its
spur buffer, a step finer than a delay cell; the latest spurs keep their
clkbuf_16. The finest steps are trim loads: the input of a clkbuf_1 or of a
clkinv_1 to clkinv_16 hung on the spur net with its output left open. Each
adds 2 to 38 fF, which delays the spur by about 1 ps per fF behind a
clkbuf_16 and 1.8 ps per fF behind a clkbuf_8 at ss. The narrower spur
buffers (clkbuf_4, clkbuf_2) are not used, because on the long early spurs
they would give 0.75 to 1.8 ns of slew at ss. Below the clones, each tree is delayed by
delay cells right below its clone up to the 90th percentile of the trees'
latest sinks, and early leaf cells by small delay cells in front of them.
The trunk, tap, spur and pad nets take a routing rule of double width and
spacing on met3 and met4. After detailed routing, on the extraction at ss,
the spurs are balanced by their delay cells, the last cells of the centre and
branch pad chains are trimmed against the front-end taps, the spurs are
balanced again, the spurs still more than 0.1 ns before the top take trim
loads in two rounds that change nothing else, then the trees are balanced by
the cells below their clones, and last the leaves. Each step prefers
resizing or removing the clock stage's cells to adding new ones. A trim load
is marked dont_touch like every cell of the balance, so that the repair
leaves it in place, and it appears in the netlist with its output pin
unconnected.

Regional gates
~~~~~~~~~~~~~~

============  ================================================  =========================================
Region        Contents                                          Enable
============  ================================================  =========================================
fe0 to fe3    link capture, thresholds, comparators and         any of the group's links unmasked, a
              partial sums of links ``6g`` to ``6g + 5``        threshold write to the group pending, or
                                                                a threshold read pending
cmp           the two crossbar register stages only             OR of the crossing's survivor bits,
                                                                registered at edge 5, open for edges 6, 7
bwr           bank write staging and the SRAMs' clk0 pins,      a packet is being written
              one gate in each wing from one enable flop
free          join, packer, read capture, frame, config,        local gates on the wide registers
              timer, pointers, enable flops, SRAM clk1 pins
============  ================================================  =========================================

Each enable is computed from pipeline state two cycles ahead and registered one
cycle ahead in one flip-flop. That flip-flop drives the GATE pins of all
clones of its gate through buffered wires, with no logic between them and no
timing exception. The clones' clock pins sit at the end of the spurs, so the
enable path loses the insertion below the gates.

In shift the gates are opened by scan_en on their SCE pins.

Insertion budget
~~~~~~~~~~~~~~~~

The budget below is the stage budget of the worst-insertion path at ss, with
the 5% late derate of the constraints in every stage, as our clock report
measures insertion. The trunk stages are planned from the ss Liberty and
wire figures fitted to the routed trunk by ``scripts/trunk_budget.py``. The
right-hand column is the latest sink of run 62 (runs/), from the routed
layout with its extraction at ss, which reaches its tap through the west
branch and a fe1 tap driver, whose spur carries one pad cell.

=================================  ===============  ========================
Stage at ss, 1.60 V, 100 C         Budget           As built (run 62)
=================================  ===============  ========================
clock port, buffer and root mux    0.6 ns           0.60 ns
trunk north (clkbuf_16)            0.56 ns          0.51 ns
trunk branch (clkinv_16)           0.75 ns          0.69 ns
tap driver and run (clkinv_16)     0.58 ns          0.54 ns (fe1 tap)
spur, with its delay cells         0.6 ns           0.77 ns (one cell)
gate clone                         0.4 ns           0.37 ns
cells below the clone              0.15 ns          0.43 ns
root and leaf cells                0.7 ns           0.46 ns
insertion (limit 4.5 ns)           4.34 ns          4.38 ns
skew (limit 0.6 ns)                                 0.28 ns
spread at the gate clones (0.2)                     0.16 ns
=================================  ===============  ========================

At tt the same layout gives 2.44 ns of insertion, 0.23 ns of skew and
0.15 ns of spread, and at ff 1.65, 0.21 and 0.15 ns. The branch and tap
driver stages of the front-end taps take 1.23 ns where release 1.2's
clkbuf_16 stages took 1.55 ns (run 46). The latest sinks sit
below clones whose spurs and trees carry delay cells, so the balance, not
the trunk, sets the top. The early spurs that have no delay cell to resize
are brought up by 19 trim loads on 11 spurs (run 62), and the earliest
regional clone stands 0.16 ns before the latest at ss.

The enable of a gate is launched at the leaf clock, about 4.2 ns, and checked
at the clones' clock pins, about 2.9 ns, one period later. It keeps about
``8.32 - 1.3 - 0.25`` less its own delay and wire, near 6.8 ns.

clk_ring has a small tree of its own at the west end behind its own root mux,
``u_clk_mux_ring``. In test mode that mux takes the output of
``u_clk_mux_core`` rather than the clk_scan port, so in shift the ring
flip-flops are clocked from the core trunk and the layout balances them with
the core leaves. In functional mode it passes clk_ring.
The only crossings between the domains are the ring bridge (toggle request
and acknowledge through three-flop synchronizers, held address and data),
the reset synchronizers and each reset synchronized into the other domain for
the bridge.

Floorplan
---------

The core is 4,749 x 1,240 um, long axis east to west, between the receiver
block on the south edge and the serializers on the north. The synthesized
cells (0.836 mm2) and the banks (2.289 mm2) fill 53.0% of its 5.890 mm2 at
the floorplan, within the 54% +-2 points that the floorplan check holds.

- Group band: the south 190 um, fe0 to fe3 from west to east, each fenced
  to the quarter under the pins of its six links. The front end came out at
  about 28,000 cells (4 x 72,000 um2 with about 20% for repair), and at about
  37% density over 4,950 um it needed 190 um. Without the fences, groups 1 and
  2 crowded into the corners of the centre column and global routing
  overflowed there at every band height tried (160 to 250 um).
- Bank wings: three banks a row and two rows on each side of the centre
  column. Every bank has 35 um on both sides, so a wing is
  ``3 x 479.78 + 4 x 35 = 1,579`` um wide and its outer banks stand 35 um in
  from the core edge. The gaps carry the routes to the banks' met3 side
  pins and hold no rows. They were 60 um up to release 1.2, which left the
  core at 50.9%; at 25 um the scan stage's repair of one placement stopped
  at -2.91 ns (runs/r20_outline.rst).
- The lower row is unflipped. Its write pins face south into a write channel
  above the group band and its read data faces north into the shared read
  channel. The upper row is mirrored about x, so its read data faces south
  into the read channel and its write pins face a write channel on the north
  edge. The three channels share the ``1,240.32 - 190 - 2 x 397.5 = 255.3`` um
  left. Each bank row's top edge stands 0.8 um above a multiple of 6.9 um,
  which lowers both rows, so the channels are 78.6 um (south), 85.5 um
  (read) and 91.2 um (north).
- Centre column: ``4,749 - 2 x 1,579 = 1,590`` um wide above the group band.
  The join, prefix and crossbar take its south 800 um, the packer and frame
  builder its north 240 um, under the frame pins.
- The trunk runs east and west in the read channel. The ring logic and its
  pins sit at the west end.
- The 32 read data registers of each bank are fixed in the read channel at
  the bank's read pins, 6 um from its edge, before placement. Read data
  leaves the SRAM after the falling edge, so only this short wire has half a
  period, and the wire to the centre has a full one.
- Power: met1 rails, met4 straps north to south, met5 straps east to west over
  the macros, block supply pins on met5. Signals and clocks route on met1 to
  met4.

Every signal pin has a set place, so the neighbours can be laid out against
it. The pin plan of the floorplan script gives each pin its edge and its
place on the routing track grid, and the floorplan check holds the layout to
it.

========  =====  ================================================  ===========
Edge      Layer  Order                                             Pitch
========  =====  ================================================  ===========
south     met2   link 0 to 23 west to east, each in its 1/24       4.14 um
                 of the edge: link_valid, then link_word bits
                 0 to 31 of that link
south     met2   at the middle, west to east: scan_in 0 to 15      1.38 um
                 scan_en, test_mode, clk_scan, clk_core on the
                 track nearest the middle, rst_core_n,
                 scan_out 0 to 15
north     met2   frame_strobe, then frame_data bits 0 to 191       8.28 um
                 centred on the middle
west      met3   from 40.46 um, south to north: clk_ring           5.44 um
                 rst_ring_n, ring_in_strobe, ring_in_data 0
                 to 7, ring_out_strobe, ring_out_data 0 to 7
========  =====  ================================================  ===========

We plan the outline for a starting utilization of 54% within 2 points, which
counts the synthesized cells and the twelve banks (0.191 mm2 each) on the
6.14 mm2 core before taps, placement and repair. The floorplan check holds
the floorplan to that figure and reports the placed figure beside it. Repair
adds buffers after the floorplan, more and larger ones since the estimates
take the wire capacitance that sign-off extracts, and the stitched placement
of run 31 stands at 56.9% (1.20 mm2 of placed cells with the taps). The
floorplan of run 31 starts at 50.9% (0.836 mm2 of cells with their scan
twins), below the planned range, so the check fails on it.

Long nets and closure
---------------------

The layout's estimates take each layer's capacitance at 1.5 times the
platform's value. On run 23's routed layout, sign-off's extraction at
maximum RC gave 2,939 sampled signal nets 1.49 times the wire capacitance of
the placement estimate; with the platform's values, the clock stage's
estimate was 1.3 to 1.7 ns of setup slack more hopeful than the routed
layout.

Long nets follow a repeater plan that scripts/repeater_plan.py writes into
flow/repeater_plan.tcl from the slow corner's Liberty (1.60 V, 100 C) and
the layers' resistance and scaled capacitance. For each cell and layer the
pitch is the longest wire that the cell drives, into the next such cell,
within the slew bound (0.5 ns for signals, 0.35 ns for clocks); the stage
delay and slew are those of that wire. The plan's signal repeater is the
buf_12 on met3 at 850 um, the fastest per mm below 10 fF of input; buf_16
is about 12% faster per mm but loads the logic cell that drives it.

=========  =====  ===============  ==========  ===============  ================  =========  =================
Cell       Layer  Slew bound (ns)  Pitch (um)  Slew limit (um)  Stage delay (ns)  Slew (ns)  Delay per mm (ns)
=========  =====  ===============  ==========  ===============  ================  =========  =================
buf_4      met2   0.50             540         540              0.719             0.497      1.331
buf_4      met3   0.50             345         345              0.705             0.499      2.044
buf_4      met4   0.50             500         500              0.705             0.499      1.411
buf_6      met2   0.50             750         750              0.692             0.499      0.923
buf_6      met3   0.50             480         480              0.661             0.498      1.378
buf_6      met4   0.50             695         695              0.662             0.497      0.953
buf_8      met2   0.50             915         915              0.697             0.499      0.762
buf_8      met3   0.50             595         595              0.654             0.497      1.100
buf_8      met4   0.50             865         865              0.658             0.498      0.761
buf_12     met2   0.50             1215        1215             0.730             0.498      0.601
buf_12     met3   0.50             850         850              0.675             0.500      0.794
buf_12     met4   0.50             1230        1230             0.680             0.499      0.552
buf_16     met2   0.50             1300        1300             0.725             0.500      0.557
buf_16     met3   0.50             945         945              0.663             0.498      0.702
buf_16     met4   0.50             1370        1370             0.671             0.499      0.490
clkbuf_8   met2   0.35             600         600              0.588             0.349      0.979
clkbuf_8   met3   0.35             385         385              0.569             0.350      1.478
clkbuf_8   met4   0.35             555         555              0.568             0.348      1.023
clkbuf_16  met2   0.35             955         955              0.612             0.349      0.641
clkbuf_16  met3   0.35             655         655              0.574             0.349      0.877
clkbuf_16  met4   0.35             950         950              0.578             0.350      0.608
=========  =====  ===============  ==========  ===============  ================  =========  =================

Repair puts repeaters on every wire longer than the buf_8 pitch (595 um),
and after each repair of placement, scan, clock tree and ECO, a net that
still spans more than the plan's pitch (850 um from its driver to its
farthest load) is driven by the plan's repeater: a smaller buffer or
inverter is resized, and any other driver gets the repeater beside it. No
buffer below size 4 therefore drives a wire over the pitch.

The timing ECO on the routed layout runs in guarded rounds. Each round
starts from the best layout so far, on parasitics that sign-off's extractor
writes from it at maximum and minimum RC. A sizing round first sizes every
buffer on a net over 345 um (the buf_4 pitch) to the plan and steps up the
drivers of nets over their slew limit, in up to four passes, then resizes
cells and swaps pins for setup and adds hold buffers; the nets keep their
extracted routes. A design round is two steps, judged at its end: the same
sizing, a repair of slew and load by buffers for what sizing could not mend,
then a sizing step on that step's own extraction, which takes up the setup
that the new routes lost. Neither kind moves the cells that it leaves alone
or places again, each routes only the nets on the cells that it added or
changed, and each notes the slack that it foresees on the paths that it
repairs. The routed result is extracted again and judged: setup WNS and TNS
at ss and hold WNS and TNS at ss and ff, in both modes, the pins over their
slew and capacitance limits with scan_en and test_mode free of their case
analysis (sign-off judges those nets' slew too), the router's violations,
antenna violations by the layout tool's check and by OpenROAD's check of the
DEF (which credits only diffusion joined below a gate's own metal), and
wiring faults. Each round gives every pin that OpenROAD's check lists a
diode beside it and routes its net again, and routes again every net over
its slew limit whose driver has no larger size. The round is kept only if no figure is worse than the best
layout's (a WNS or TNS by more than 1 ps, a count at all); otherwise it is
reverted and the next round starts from the best layout. The rounds are
sizing, design, design and sizing, and end early when the best layout meets
every figure. A round with setup repair by new buffers re-laid the worst
paths and routed them 1.3 to 1.5 ns below its estimate (runs 24, 25 and 27),
so none is among them.

Test
----

Every flip-flop is replaced by its scan twin (sdfrtp, sdfstp or sdfxtp) after the
floorplan, and sixteen chains are stitched by location within each region
after the first placement, one of them for the clk_ring flip-flops, with
lock-up latches where a chain leaves one gated tree for another. No chain
ends on the first stage of a synchronizer.

test_mode selects clk_scan at the core root mux and the core root's output at
the ring root mux, so both trees run on clk_scan. It also bypasses the reset
synchronizers. It is static during a test and changes only with all clocks
stopped. scan_en selects the scan path and opens every clock gate, and selects
no clock, so a change of scan_en between shift and capture never switches a
clock. Capture cycles run on clk_scan.
