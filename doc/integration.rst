Cordelia-TCC integration notes
==============================

Cordelia-TCC is placed in the module ASIC as one flat hard block,
``cordelia_tcc``, between the receiver block on its south edge and the
serializers on its north edge, with the register ring entering and leaving on
its west edge. Its logic runs on a regionally gated clk_core trunk, with a
register ring on clk_ring and a scan mode on clk_scan.

Its measured figures are those of run 62, the layout of release 1.5
(commit 0567961, RTL of commit 943f9d3), and of its sign-off. Sections that name run 20 describe
an earlier layout whose power grid run 62 keeps. The figures stand in the
tables of Figures and open items at the end, each beside the run that gave
it. Release 1.2 (run 46, commit
79688b5) has a core 200 um wider, pins at other places and a trunk of
buffers (runs/r19_inverting_trunk.rst, runs/r20_outline.rst,
runs/r21_release_1_3.rst).

Outline
-------

The die is a rectangle with its origin at the south-west corner. Every
coordinate below is in um from that corner.

======================  ==========================================================
Item                    Value
======================  ==========================================================
die                     (0, 0) to (4,770.04, 1,262)
core                    (10.12, 10.88) to (4,759.16, 1,251.2), 4,749.04 x 1,240.32
rows                    unithd site, tap cells every 14 um
starting utilization    54% within 2 points, the synthesized cells and macros on
                        the core area before taps, placement and repair
macros                  twelve sky130_sram_1kbyte_1rw1r_32x256_8, 479.78 x 397.5
                        each (2.289 mm2 in all), in a west and an east wing of
                        two rows of three
signal layers           met1 to met4
supply layers           met1 rails, met4 and met5 straps
======================  ==========================================================

The floorplan and its derivation are given in the specification (section
Floorplan of the Cordelia-TCC specification). The measured areas are in
Figures and open items.

The abstract LEF is written with its obstructions widened to cover every layer
that the block uses, so the chip routes nothing across the block.

Pins
----

Every signal pin has a fixed place, set by the pin plan of the floorplan
script, so that the receiver block, the serializers and the ring neighbours
can be laid out against it. There are 1,042 signal pins: 829 on the south
edge, 193 on the north edge and 20 on the west edge. The east edge has none.
Each pin lies on the die boundary, centred on a routing track of its layer.

.. list-table::
   :header-rows: 1
   :widths: 12 8 45 15 20

   * - Edge
     - Layer
     - Order along the edge
     - Pitch
     - Place
   * - south
     - met2
     - links 0 to 23 from west to east, each as link_valid[k], then
       link_word[32k] to link_word[32k+31]
     - 4.14 um (nine tracks)
     - each link centred in its own 1/24 of the core width
   * - south middle
     - met2
     - scan_in[0] to scan_in[15], scan_en, test_mode, clk_scan, clk_core,
       rst_core_n, scan_out[0] to scan_out[15]
     - 1.38 um (three tracks)
     - clk_core on the met2 track nearest the middle of the core, in the gap
       between links 11 and 12
   * - north
     - met2
     - frame_strobe, then frame_data[0] to frame_data[191], west to east
     - 8.28 um (eighteen tracks)
     - centred on the middle of the core
   * - west
     - met3
     - clk_ring, rst_ring_n, ring_in_strobe, ring_in_data[0] to [7],
       ring_out_strobe, ring_out_data[0] to [7], south to north
     - 5.44 um (eight tracks)
     - from 40.46 um above the south edge

The met2 pins are 0.14 um wide and 0.485 um deep on a track grid of 0.46 um
from 0.23 um. The met3 pins are 0.8 um deep and 0.3 um wide on a track grid of
0.68 um from 0.34 um. The plan puts the end pins of each group at these
places:

=================  =====  ====================
Pin                Edge   Position (um)
=================  =====  ====================
link_valid[0]      south  x = 43.01
link_word[31]      south  x = 175.49
link_valid[23]     south  x = 4,593.79
link_word[767]     south  x = 4,726.27
scan_in[0]         south  x = 2,358.19
clk_core           south  x = 2,384.41
scan_out[15]       south  x = 2,407.87
frame_strobe       north  x = 1,589.99
frame_data[191]    north  x = 3,179.29
clk_ring           west   y = 40.46
ring_out_data[7]   west   y = 143.82
=================  =====  ====================

Release 1.3's core is 200 um narrower than release 1.2's, so the south and
north pins stand at new places in the same order: link 0 moved 4.1 um west,
link 23 196.4 um, the middle group 100.7 um, and the frame pins 100.3 to
100.7 um.
The west pins did not move.

``make handoff`` writes the full tables into ``build/handoff/pins/``, one CSV
file for each edge, read from the final DEF in order along the edge with each
pin's layer, centre and direction. It checks every pin against the plan and
fails on a pin that is missing, on another edge or away from its planned
place.

The layout of run 62 follows the plan: the floorplan check found all 1,042
signal pins at their planned places.

Power
-----

The block has one supply pair, VDD and VSS, in one voltage domain. The cells'
VPWR and VPB pins and the SRAMs' vccd1 pins are joined to VDD, and the cells'
VGND and VNB pins and the SRAMs' vssd1 pins to VSS. There is no other supply.

=====  ===========================  ==========  ==========  ===========
Layer  Straps                       Width (um)  Pitch (um)  Offset (um)
=====  ===========================  ==========  ==========  ===========
met1   rails along the cell rows    0.48
met4   north to south               1.6         55.2        27.6
met5   east to west, to the die     1.6         27.6        13.8
       boundary
=====  ===========================  ==========  ==========  ===========

The grid starts with a VDD strap. Vias join met1 to met4 and met4 to met5.
Over each bank the met5 straps that cross it connect to the bank's own met4
supply pins, within a 2 um halo. The met5 straps are the block's supply pins
and reach its west and east edges, so the chip connects VDD and VSS to them
on met5.

The static IR drop stays within 3% per rail in run 20 (see Figures and open
items). That drop is counted from the met5 pins, so the drop of the chip's
grid up to the pins adds to it.

Clocks
------

=========  ============  ======================  ==============================  ======
Clock      Pin           Period                  Source                          Mode
=========  ============  ======================  ==============================  ======
clk_core   south middle  8.3167 ns (120.24 MHz)  chip PLL                        func
clk_ring   west          100 ns (10 MHz)         ring clock, asynchronous to     func
                                                 clk_core
clk_scan   south middle  40 ns (25 MHz)          tester, only while test_mode    shift
                                                 is 1
=========  ============  ======================  ==============================  ======

The constraints take a setup uncertainty of 0.25 ns on clk_core and clk_scan
and 3.0 ns on clk_ring, and a hold uncertainty of 0.05 ns on each. Each clock
pin drives a clkbuf_8 port buffer.

Both trees start at a root mux. ``u_clk_mux_core`` passes clk_core, or
clk_scan while test_mode is 1. ``u_clk_mux_ring`` passes clk_ring, or while
test_mode is 1 the output of ``u_clk_mux_core``, so in shift both trees run on
clk_scan and the ring flip-flops are balanced with the core leaves. The only
paths between clk_core and clk_ring inside the block are the ring bridge and
the reset synchronizers.

From the root mux the clk_core trunk runs north to the centre of the die, then
east and west in the read channel between the bank rows to branch points at
1/4 and 3/4 of the width. Seven taps stand along the read channel every
eighth of the width, from 1/8 to 7/8. The front-end taps (1/8, 3/8, 5/8 and
7/8) are driven from the branch points and are the latest; the centre and
branch-point taps are padded with delay cells to their arrival. Each branch
is an inverter, and so is every tap driver behind it, so the clock reaches
every clone, sink and the ring mux's test input through an even number of
inversions; the chip sees only the clock pins.

Every clock gate of the block, regional or local, stands as clones among its
sinks, each clone named after its gate (``u_gate_fe0.u_cell_clone_3``). A
clone hangs on the nearest tap through a spur buffer at the tap, drives one
root cell beside it, and the root drives the leaf cells. The spurs are
balanced at the clock stage and again on the routed parasitics, so every
clone sees one clock arrival. clk_ring has a small tree of its own at the
west end. The specification describes both (section Clocks of the
Cordelia-TCC specification).

``make handoff`` writes the per-tap report of the trunk into
``build/handoff/trunk_taps/``, one table for each corner from the routed
layout and that corner's parasitics. It gives the arrival at the clock pin of
every clone of every gate, with its tap, and the spread over the clones of
the seven regional gates against its limit of 0.2 ns.

Port budgets
------------

A budget is the delay outside the block, as minimum and maximum. It counts
from the mean clock arrival at the block's own registers, not from the clock
pin, so the block's insertion delay is not part of it. The chip's clock tree
must therefore bring the registers of the receiver block, the serializers and
the ring neighbours to the same arrival as the block's leaves, or take the
difference from the budget. Every budget holds for a sky130_fd_sc_hd__buf_4
driving each input and 10 fF on each port.

Functional mode (test_mode and scan_en held at 0):

=======================================  ========  ==============  ==============
Ports                                    Clock     Input (ns)      Output (ns)
=======================================  ========  ==============  ==============
link_word[767:0], link_valid[23:0]       clk_core  0.0 to 3.3
frame_data[191:0], frame_strobe          clk_core                  0.0 to 3.7
ring_in_data[7:0], ring_in_strobe        clk_ring  0.0 to 45.0
ring_out_data[7:0], ring_out_strobe      clk_ring                  0.0 to 45.0
scan_in[14:0], scan_out[14:0]            clk_core  0.0 to 1.0      0.0 to 1.0
scan_in[15], scan_out[15]                clk_ring  0.0 to 1.0      0.0 to 1.0
=======================================  ========  ==============  ==============

The scan budgets in functional mode are our own choice, which keeps the ports
timed without an exception. scan_out carries no function in this mode.
rst_core_n and rst_ring_n are asynchronous. Their paths to the reset
synchronizers are bounded to one clk_core period (8.3167 ns) and have no hold
check.

Shift mode (test_mode and scan_en held at 1), all on clk_scan with a fifth of
its period outside the block:

==========================================================  ==============  ==============
Ports                                                       Input (ns)      Output (ns)
==========================================================  ==============  ==============
scan_in[15:0], scan_out[15:0]                               0.0 to 8.0      0.0 to 8.0
rst_core_n, rst_ring_n, link_word, link_valid, ring_in_*    0.0 to 8.0
frame_data, frame_strobe, ring_out_*                                        0.0 to 8.0
==========================================================  ==============  ==============

test_mode and scan_en are held by case analysis in both modes and have no
budget.

Resets
------

Each reset asserts asynchronously and is released synchronously to its own
clock by two flip-flops. Each must last at least 300 ns (three clk_ring
periods) with both clocks running. The interface document gives the full
behaviour (section Resets of the Cordelia-TCC interface).

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Reset
     - Resets
     - While low
     - After release
   * - rst_core_n
     - all clk_core logic: registers to their reset values, the crossing
       timer (unlocked), the buffer (empty), frame_strobe and frame_data to 0,
       the core half of the ring bridge
     - link words are ignored, frame_strobe is 0, a ring access to this block
       reports failed, and the ring keeps forwarding packets
     - link words are taken from the third clk_core edge, and frame_strobe
       first rises within 18 clk_core edges; crossings are released once the
       timer has locked again
   * - rst_ring_n
     - the ring logic: the 8-byte delay line (ring_out_strobe and
       ring_out_data 0), packet framing, the ring half of the bridge; not the
       configuration registers
     - ring input is ignored
     - packets whose byte 0 is sampled from the third clk_ring edge are
       handled

Either reset also resets the other half of the ring bridge, through a
synchronizer in the other domain, and nothing else there. An access whose
byte 4 arrives within 4 clk_ring cycles after either reset rises may report
failed. While test_mode is 1 the reset synchronizers pass both reset ports
straight through.

Note that rst_core_n returns every register to its reset value, with all
links unmasked and every threshold at 0, so slow control must write the
configuration again after each core reset (see Regional gates and slow
control).

Scan
----

The block has sixteen scan chains, chain i from scan_in[i] to scan_out[i].
Chains 0 to 14 hold clk_core flip-flops and chain 15 the clk_ring flip-flops.
The chains are stitched by location within each region, with lock-up latches
(sky130_fd_sc_hd__dlxtn_1) where a chain passes from one gated tree to
another. ``make scan-shift`` lists every chain of the final netlist with its
flip-flop and latch counts and whether it inverts.

A test follows the rules of the specification (section Test of the
Cordelia-TCC specification):

- test_mode is set to 1 before the test and held there. It changes only
  while clk_core, clk_ring and clk_scan are all stopped low.
- With test_mode at 1, clk_scan clocks the clk_core and clk_ring trees and the
  reset synchronizers pass the reset ports straight through.
- scan_en at 1 selects the scan path of every flip-flop and opens every clock
  gate on its SCE pin. It selects no clock, so changing scan_en between shift
  and capture never switches a clock, and capture cycles (scan_en 0) run on
  clk_scan like the shift.

Neither mode times scan_en, which fans out to every flip-flop and gate. The
tester must change it far enough ahead of the next clk_scan edge for its
buffer tree to settle. We have no measured delay of that tree.

Regional gates and slow control
-------------------------------

The clk_core trees start at the clones of the seven regional gates and of the
local gates of the free branches. The block computes every enable from its own pipeline
state, so slow control decides only which front-end groups run, through the
registers of the interface document (section Registers of the Cordelia-TCC
interface).

============  ===============================================  ================================
Region        Runs while                                       Stopped by
============  ===============================================  ================================
fe0 to fe3    any of the group's six links is unmasked, a      masking all six links of the
              threshold write to the group is pending, or any  group
              threshold read is pending
cmp           a crossing has a survivor, for two edges         no write needed; it is stopped
                                                               on crossings without survivors
bwr           a packet is written, in both wings at once       masking all 24 links, or
                                                               leaving the timer unlocked
free          always, behind local gates on wide registers     cannot be stopped
============  ===============================================  ================================

The masks of the groups lie in MASK_LO (0x05) and MASK_HI (0x06), where a 1
masks a link. The threshold registers of a group are listed beside them,
because an access to them opens the group's clock.

=====  ===========  ====================================  ====================
Group  Links        Mask bits to set                      Threshold registers
=====  ===========  ====================================  ====================
fe0    0 to 5       MASK_LO [5:0] (0x003F)                0x40 to 0x4B
fe1    6 to 11      MASK_LO [11:6] (0x0FC0)               0x4C to 0x57
fe2    12 to 17     MASK_LO [15:12] (0xF000) and MASK_HI  0x58 to 0x63
                    [1:0] (0x0003)
fe3    18 to 23     MASK_HI [7:2] (0x00FC)                0x64 to 0x6F
=====  ===========  ====================================  ====================

The reset value of both mask registers is 0, so after every core reset all
four groups run until the masks are written. A new mask holds from the third
release after the write at the latest, and from the first release that uses
it. A fully masked group releases nothing, its cells
count as code 0 and its clock stays off.

A threshold write to a stopped group opens its clock for the write, and a
threshold read opens every stopped group for one cycle. Both close again
afterwards, so slow control can read back and program a stopped group without
waking it for longer.

cmp needs no write. Masked links count as code 0, which never survives, and a
threshold of 127 turns a cell off. bwr runs at every released crossing,
because every crossing writes at least its two header words, so it stops only
when nothing is released: with all 24 links masked (MASK_LO 0xFFFF and
MASK_HI 0x00FF), or while the timer is unlocked (for example with REF_LINK
above 23, which names no link).

Hand-off views
--------------

``make handoff`` takes the final views of the built layout (it runs no layout
stage itself and fails on a missing view) and writes them into
``build/handoff/views/``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - the merged layout with the standard cells and the SRAM macros
   * - LEF
     - the abstract, with its obstructions widened over every layer used
   * - Liberty, ss, tt and ff
     - timing models at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each
       from that corner's parasitics and the functional constraints; the
       SRAM arcs inside them are estimates
   * - netlist
     - Verilog of the final layout without fill and tap cells, with the
       antenna diodes and the scan chains
   * - SPEF
     - parasitics for each of the three corners (maximum, nominal and
       minimum RC)
   * - SDC
     - the constraints of the func and shift modes, as written by the final
       stage
   * - FILES.txt
     - the list of the files in the folder with their sizes and checksums

The Liberty views model the functional mode only. Shift timing rests on the
netlist, the SPEF and the shift SDC.

The SRAM has a Liberty view for the typical corner only, which stands in at
every corner. Every figure that rests on the banks is therefore an estimate:
the SRAM read timing in the Liberty views and in the timing figures below,
and the bank power of 5 mW each that the IR analysis takes.

Figures and open items
----------------------

These are the figures of run 62 (RTL of commit 943f9d3) and of its
sign-off with ``--record`` (runs/r23_release_1_5.rst).

Layout and power:

=======================================  =====================================  ======================
Figure                                   Value                                  Run
=======================================  =====================================  ======================
die area                                 6.020 mm2 (limit 6.36 mm2)             floorplan
core area                                5.890 mm2                              floorplan
starting utilization                     53.0% (planned 54% within 2 points)    floorplan check, run 62
utilization after placement              59.0%                                  floorplan check, run 62
synthesized cells                        79,972                                 sign-off of run 62
cell area after the tree and the ECO     1.248 mm2                              sign-off of run 62
power, bench workload                    277.2 mW (estimate for the banks)      sign-off of run 62
static IR drop                           0.06%, at 5 mW for each bank           sign-off of run 62
                                         (estimate)
router DRC violations                    0                                      run 62
sign-off DRC and LVS                     no violation                           sign-off of run 62
=======================================  =====================================  ======================

Timing on the extracted layout:

=======================================  =====================================  ======================
Figure                                   Value                                  Run
=======================================  =====================================  ======================
setup slack, worst                       +0.170 ns                              sign-off of run 62
hold slack, worst                        +0.055 ns                              sign-off of run 62
hold, recovery and removal               met in both modes at ss, tt and ff     sign-off of run 62
port skew, clock slew                    met in both modes                      sign-off of run 62
slew, worst pin                          0.747 ns at ss (limit 0.75 ns), at     own measurement, run 62
                                         u_buffer.centre_q[284] D
=======================================  =====================================  ======================

Clock, from our clock report on the routed layout with each corner's
extraction, with the 5% derates:

=======================================  ==========  ==========  ==========  ==========
Figure                                   Limit       ss          tt          ff
=======================================  ==========  ==========  ==========  ==========
clk_core insertion                       4.5 ns      4.375 ns    2.439 ns    1.653 ns
clk_core skew                            0.6 ns      0.284 ns    0.228 ns    0.209 ns
spread at the regional gate clones       0.2 ns      0.155 ns    0.154 ns    0.150 ns
=======================================  ==========  ==========  ==========  ==========

All three rows are from run 62. The stage budget of the latest path is given
in the specification (section Insertion budget). The insertion is 0.07 ns
more at ss than release 1.4's (0.05 at tt, 0.04 at ff), so a chip tree
balanced to release 1.4's latencies should be checked again: the port
budgets count from the block's mean register arrival, which moves by about
as much.

No target of the block is open. The hand-off's trunk tap report passes at
ss, tt and ff. The clock nets carry 19 trim loads, clock inverters whose
outputs are left open (``clock_balance_trim_*``). They must stay as they
are in any later edit of the block, because the gate clone spread rests
on them.

