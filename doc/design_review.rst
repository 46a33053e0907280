Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. A second set of cases (S1 to S6) was
raised later against the plan and the requirements. Each finding below gives
the failing case, its severity, the fix that is now in the specification,
and the bench run or layout run that covers it. Bench runs are named by their
``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With join, prefix and crossbar in cmp, the region always held two
       crossings. A crossing with no survivor but a non-zero module sum either
       lost its header fields or stopped the clock on the next crossing's
       slots.
     - high
     - cmp holds only the two crossbar stages. The join is on the free branch
       behind a local gate, and cmp opens for edges 6 and 7 on the survivor OR
       registered at edge 5.
     - ``sparse``
   * - R2
     - An enable flip-flop clocked at the tap launches 2.7 ns ahead of the
       leaf registers it samples, which breaks the skew limit, and fails hold
       in shift.
     - high
     - Each enable flip-flop sits beside its gate on a free leaf. Only the
       gates' clock pins are on the trunk.
     - per-tap and skew reports after the clock tree; shift hold at ff
   * - R3
     - Release that waited for every unmasked link stalled behind a dead link
       and gave 18 to 20 cycles of latency; a wrong tag blocked its link.
     - high
     - Every group releases at one programmed cycle. A link without its word
       is missing (cells 0, error flag).
     - ``links``, ``latency``
   * - R4
     - A reset of one side of the ring bridge made the other side perform a
       spurious write of 0 to address 0, or replay the last access.
     - high
     - Either reset resets both halves of the bridge through a synchronizer.
       An access in flight is dropped and reported failed. Each reset lasts at
       least 300 ns.
     - ``resets``
   * - R5
     - For ``S`` of 45 to 48 a packet of up to 26 words did not fit in eight
       bank writes a cycle over three cycles.
     - medium
     - The write side takes ``W = ceil((2 + ceil(S/2)) / 3)`` words a cycle.
     - ``full``
   * - R6
     - A group with all links masked stopped all output, and a threshold write
       to it released spurious crossings.
     - high
     - A fully masked group counts as zeros, releases nothing and stays gated.
       All groups release on the same cycle.
     - ``masks``
   * - R7
     - Outer banks flush with the core edge could not be written (west) or
       read (east), since the RW port's address pins face west and the R
       port's face east.
     - high
     - 60 um beside every bank and from the core edge. Pin faces are taken
       from the macro's LEF.
     - floorplan check; global route of the first placement
   * - R8
     - A bwr gate at the centre gave about 5.6 ns of insertion to the far
       banks.
     - high
     - One bwr gate in each wing at the branch point, from one enable flip-flop.
       Every tree is padded at its root and its leaves to one target (P2).
     - insertion and skew reports after the clock tree
   * - R9
     - With a single split at the centre the front-end taps were 0.4 to 0.9 ns
       apart, against 0.2 ns.
     - high
     - The trunk splits again at 1/4 and 3/4, so all front-end taps are one
       trunk length from the centre. The other taps are padded.
     - per-tap report at every corner
   * - R10
     - The crossbar filled 97% of its planned region.
     - high
     - A centre column of 1,592 um with its south 800 um for join, prefix
       and crossbar, and a 100 um group band.
     - placement density map of the first placement
   * - R11
     - About 520 nets from the centre into each wing against about 360 met3
       tracks in the channels first planned.
     - medium
     - The thinner group band leaves 345 um, three channels of about 115 um.
     - global route overflow of the first placement
   * - R12
     - Frame outputs appeared to miss setup at 4 ns of insertion.
     - none
     - Port budgets count from the mean clock arrival at the registers, so the
       insertion cancels.
     - func output timing in sign-off
   * - R13
     - The link capture count was given as four a group.
     - low
     - Six a group, 24 in all.
     - RTL
   * - S1
     - A word whose tag reads two crossings ahead was kept at its FIFO head,
       blocked the link, and was later reported as a valid later crossing.
     - high
     - A word enters its FIFO only inside its six-edge window. Other words are
       discarded and flagged in ``LINK_ERR``. A masked link's FIFO is empty.
     - ``links``, ``masks``
   * - S2
     - A counter that locks to the first valid word after reset can lock to a
       faulty link and never recover.
     - high
     - The timer locks on four consecutive, evenly spaced and counting tags of
       a programmable reference link, and searches again on a register
       command or after four missing reference words.
     - ``lock``
   * - S3
     - A ring-only reset could reach the core half of the bridge after the
       falling request toggle and start a write with cleared fields, or clear
       fields in mid-write.
     - high
     - Held address, data and access type have no reset. The far half's reset
       is synchronized in assertion too, through two stages, and the toggle
       crosses through three, so the reset arrives first.
     - ``resets``
   * - S4
     - A reply ready a few ring cycles after its request collides with the
       next packet being forwarded, and the ring cannot stall.
     - high
     - Every byte passes through a fixed delay of eight ring cycles, and the
       reply is written into the addressed packet's own data and status bytes.
     - ``ring``
   * - S5
     - scan_en also selected the root clocks, so a change between shift and
       capture switched clocks at every flip-flop while scan_en was still
       spreading.
     - high
     - test_mode selects the clocks and stays static during a test. scan_en
       only selects the scan path and opens the gates.
     - shift mode timing; scan shift simulation
   * - S6
     - With more survivors than ``S`` the record count and the truncation flag
       were undefined, and a header could announce records that were never
       written.
     - medium
     - The record count is capped at ``S``. The truncation flag is set
       whenever fewer records are sent than survived.
     - ``full``
   * - P1
     - The first placement found the front end at about 28,000 cells, not
       10,000, in a 100 um group band. Groups 1 and 2 crowded into the corners
       of the centre column and global routing overflowed there (7,324
       tracks), which also takes tracks from R11's channels.
     - high
     - A 190 um band with each group fenced to its quarter. The channels
       narrow to 85.1 um, which the global route of the clock-tree stage
       passed with no overflow.
     - global route overflow of the placement and clock-tree stages
   * - P2
     - The tree builder built the nets below the gates in seven to eleven
       levels of two-way branches at about 0.45 ns each. Insertion reached
       8.0 ns and skew 3.5 ns at ss (run 4), and padding a tree's root with
       buffers spread over the trunk moved the latest tree from 8.4 to
       17.8 ns.
     - high
     - Trees of at most three clkbuf_16 levels built by our own script, the
       local gates at their tap, cells right below each root and in front of
       each early leaf up to one target, and one trunk buffer a run, placed
       at the start of its wire and nearest its point.
     - own clock report on the clock-tree and routed layouts, runs 6 to 9
   * - P3
     - The ring root mux took the clk_scan port in shift, so the ring
       flip-flops shifted at about 2 ns while the core leaves came at 7.8 ns,
       5.8 ns of port skew at ss in the first sign-off run.
     - medium
     - The ring mux takes the core root clock in test mode, fed from the west
       branch point and padded to the core's leaf arrival.
     - sign-off clocks check in shift; the ring pad report of the clock stage
   * - P4
     - The release sign-off misses setup at ss by 0.190 ns
       (build/signoff/full/timing/func/ss_100C_1v60/setup.rpt of the
       release build, run 17).
       Its worst paths cross the die into logic: a link's tag compare and
       error verdict into ``u_config.link_err_q``, group 3's slot ranks
       through the offset adder into ``u_join.cell_slot``, the partial sums
       and group totals through the join's adders. The occupancy compares
       into ``u_packer.head_count`` ran in the cycle after the occupancy was
       loaded (3.7 ns of logic in run 17).
     - high
     - The error verdict is registered in the group, and the group sends
       the slot 2 ranks one slot earlier. The join registers every slot
       value before it adds, and forms the slot 0 and 1 ranks, the survivor
       count and the module sum from its own registers. Only the group
       offsets are still added after the wire, since they are needed one
       edge after the totals arrive. The buffer compares the occupancy with
       the thresholds and the free space as it takes it, one edge ahead of
       the packer. Latency, throughput and the interface are unchanged.
     - all ten bench runs; runs/r11_rtl_paths.rst

Cases not reached by the review and left to the design: masking or unmasking
a whole group mid-traffic, the shift mux switching between two running
clocks, the ring tree in shift, chain balance, and SRAM timing at ss, where
only a typical Liberty exists, so every SRAM timing figure is an estimate.

Review of the clock trees and floorplan of the closure runs
-----------------------------------------------------------

The changes of runs 11 to 17 (pin plan, write staging fences, leaves of 20
sinks, the ring feed in two stages, pad chains) were reviewed against the
requirements alone, with the same rules. Figures marked as estimates rest
on estimated wire lengths or on the typical SRAM Liberty.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 28 14

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - Above the gates the trunk fixes about 2.5 ns at ss, so each tree has
       2.0 ns. A clkbuf_16 costs 0.45 ns only up to about 0.12 pF (450 um
       of met3), and the roots from the read channel to the group band or
       across a wing drive 0.18 to 0.37 pF (0.51 to 0.70 ns, estimate). The
       trees come to 1.5 to 1.8 ns before balancing, so the latest sink
       lands near 4.3 ns, 4.5 ns with the 5% derate, before routing adds its
       spread.
     - high
     - Every gate is cloned among its sinks, once for each root cell, and
       each clone hangs on the nearest of seven taps through a spur buffer
       at the tap. Below a clone the tree has two levels: a root beside it
       driving up to five leaves within 250 um, and leaves of up to 16
       sinks. Insertion at ss fell from 5.13 to 4.59 ns, still 0.09 ns over
       the limit (runs/r14_gate_clones.rst).
     - own clock report, runs 18 to 22
   * - C2
     - The balancing steps are two to three times the assumed values at a
       clkbuf_16 input (clkbuf_8 0.35 ns against 0.2, clkbuf_2 0.26 to
       0.33 ns against 0.12), so a leaf 0.16 ns early stays early or lands
       past the latest. Pre-route spread stays near 0.3 ns, and routing
       adds 0.3 to 0.4 ns.
     - high
     - Balance steps are measured in the timer at the cell's real load, and
       a stage after detailed routing balances every leaf again on the
       routed parasitics and routes the changed nets. Skew at ss fell from
       0.71 to 0.37 ns. The spurs above the clones are still balanced on
       placement estimates only, which leaves 0.35 ns of spread at the gate
       clones at ss.
     - own clock report, runs 20 to 22
   * - C3
     - The dout1 pins allow 0.0276 pF, about 117 um of met3, and the nearest
       free site of an outer bank is in the centre column, 1,284 to 1,479 um
       away. The half cycle of bank 0 leaves about -0.07 ns at 0.81 ns of
       skew (estimate).
     - high
     - Capture registers fenced at the banks were tried in runs 11 and 12
       and filled the read channel (finding C4). They stay free, and the
       ECO buffers the read data: no SRAM read endpoint is among the
       sign-off misses of run 17, and sign-off's electrical group checks
       the dout1 load against the kit's Liberty.
     - sign-off slack and electrical, run 17
   * - C4
     - The read channel carries about 205 nets at a wing's inner edge (192
       read data bits, the read address and the trunk) against 113 met3
       and about 130 met1 tracks, near 85% full wherever the capture
       registers stand (estimate).
     - high
     - The capture registers stay free, so the read data leave the channel
       at the bank rather than run it buffered; run 17 routed with 0
       violations. Selecting per wing is an RTL change that the freeze
       does not allow without a failing report.
     - router DRC, run 17
   * - C5
     - The ring pins lie in the group band, whose west quarter is fe0's
       fence, so the ring logic and the middle stage of its feed have no
       region of their own.
     - medium
     - None: the fences hold only their group's cells and the ring logic
       is placed beside them; sign-off placement passes.
     - sign-off placement
   * - C6
     - Twenty sinks over a 150 x 150 um box need about 500 um of wire,
       0.141 pF on a clkbuf_16, 0.159 ns at tt, over the 150 ps limit
       (estimate).
     - low
     - Not fixed: leaves are bounded by count and span. The sign-off clocks
       group reports every register clock pin at tt.
     - sign-off clocks
   * - C7
     - The channels are 78.62, 85.50 and 91.20 um once the row tops are
       floored to the 6.9 um grid, not 85.1 um each.
     - low
     - The figures of the floorplan section are corrected; the bank rows
       stay where they routed.
     - floorplan check
   * - C8
     - Nine of the 46 port 0 inputs sit on the bank's west edge, and the
       read address pins are split between the read and write sides.
     - low
     - No change: the write fences that would have needed the wider span
       were dropped after run 14.
     - none
   * - L1
     - The ECO took each round's result as it came: run 22 stood at
       -0.203 ns before its fourth round and ended at -1.154 ns after it.
     - high
     - Each round is extracted and judged (setup WNS and TNS at ss, hold
       WNS and TNS at ss and ff, both modes, slew and capacitance pins,
       router, antenna and wiring faults) and kept only if no figure is
       worse than the best layout's; a reverted round leaves the best
       layout in place. The log names each round's verdict and the figures
       that decided it.
     - ``make eco-bad`` (a round made worse is reverted); ECO log of run 31
   * - L2
     - The first round of every run made slack worse while it rerouted up
       to 14,666 nets: its repair moved cells and placed again, and setup
       repair by new buffers routed 1.3 to 1.5 ns below its estimate
       (runs 22, 24, 25, 27).
     - high
     - Rounds repair without moving unchanged cells or placing again, and
       reroute only the nets on cells that they add or change. Setup is
       repaired by sizing and pin swaps; slew first by sizing, then by
       buffers in a design step whose setup a sizing step on its own
       extraction takes up before the round is judged.
     - ECO log of run 31 (nets rerouted and estimate against extraction
       per round)
   * - L3
     - The layout's estimates took the platform's wire capacitance, about
       1.5 times below sign-off's extraction, so the clock stage was 1.3 to
       1.7 ns more hopeful than the route, and die-crossing nets were left
       to repair with buffers of 1.1 to 2.3 ns (runs 17 to 22).
     - high
     - The estimates scale the capacitance by 1.5 (measured 1.49 on 2,939
       nets); a repeater plan from Liberty and the layers' RC sets the
       wire bound (595 um) and the repeater (buf_12 every 850 um); the ECO
       sizes every buffer on a net over 345 um to the plan. Without the
       scale the same flow routed at -2.08 ns (run 26), with it at -0.72
       to -0.83 ns (runs 24 and 25).
     - stage logs of run 31; worst repair buffer at the final stage
   * - L4
     - The ring mux alone drove the ring's roots (370 fF against 340, 1.65
       ns of slew), and shift port skew on clk_scan was 1.554 ns (limit
       1.2) at the ring's registers (run 20).
     - high
     - A clkbuf_16 beside the mux drives the roots. Sign-off's clocks group
       passes on runs 22 and 27, the ring mux's load no longer fails the
       electrical group.
     - ``signoff run --only clocks,electrical`` on runs 22 and 27
   * - L5
     - Three npc.2 errors, each where an o21ai, whose implant reaches its
       right edge, abuts an and2_0, whose implant starts 0.16 um inside its
       left edge (runs 17 and 20).
     - medium
     - and2_0 is barred in synthesis and in every repair; the final stage
       fails on any and2_0 and counts 0. Sign-off's drc group passes with
       no error on run 27's layout.
     - ``signoff run --only drc`` on run 27; final stage log
   * - L6
     - The flow's per-corner views read hold -0.045 ns at tt and -0.037 ns
       at ff at link inputs, from constraints without their driving cells,
       where sign-off found hold met (run 20).
     - low
     - A timing session per corner reads both modes' constraints whole, as
       sign-off does; only the Liberty views drop the driving cells. Hold
       is met at every corner (run 27: +0.238, +0.121 and +0.052 ns).
     - routed slack check on the final stage's timing sessions
   * - L7
     - The clock stage's global route overflowed by 8,227 tracks with no
       split by net class (run 22).
     - medium
     - The clock stage reports its overflow by class. The repair at the
       scaled capacitance adds buffers, and the overflow rose to 21,590
       tracks, the clock nets' share from 150 to 287 tracks (runs 22 and
       25), against the aim of no rise; detailed routing ends with no
       violation. Open: the read channel and the trunk's nets.
     - overflow line of the clock stage
   * - M1
     - Insertion at ss rose from 4.603 ns (run 20) to 4.874 ns (run 31) and
       the spread at the regional gate clones from 0.366 to 0.578 ns, with
       no traced cause.
     - high
     - Both layouts were traced stage by stage (run 20 rebuilt from its
       commit). The trunk and tap stages agree within 0.02 ns, so longer
       clock routing is ruled out. The clock stage had balanced the spurs
       to only 0.34 ns on its estimates, and the routed leaf balance lifted
       every tree to a leaf below the latest, padded clone.
     - ``scripts/clock_trace.tcl`` on runs 20 and 31 (runs/r17)
   * - M2
     - The trunk had no stage budget, and a repeated trunk was proposed to
       bring the tap drivers' outputs to 1.9 ns at ss.
     - medium
     - ``scripts/trunk_budget.py`` plans each trunk stage from the ss
       Liberty and the routed trunk wire. A clkbuf_16 takes about 0.3 ns
       before its load, so a second branch stage costs 0.22 ns more than it
       saves (run 32 agreed). The branch stays one stage; 1.9 ns is out of
       reach with these cells (plan 2.53 ns).
     - trunk budget script in the script checks; run 32
   * - M3
     - Clock nets carried 287 tracks of the clock stage's overflow (run 31)
       and had no routing rule.
     - medium
     - Trunk, tap, spur and pad nets take double width and spacing on met3
       and met4. The clock share fell to 235 tracks and the total to 17,312
       (run 33). Open: the share is not zero, and the clock nets are not
       routed ahead of the signals.
     - overflow lines of the clock stage
   * - M4
     - The clock stage's spur and tree delay cells are chosen on estimates,
       whose routed arrivals scatter by 0.07 ns (sd) at the clones, and the
       routed balance could only add cells below them.
     - high
     - The routed balance trims the pad chains and balances the spurs, the
       trees and then the leaves on the extraction, preferring to resize or
       remove the clock stage's cells. A 5 ps slew margin and a bound of
       its own for cells in front of the sinks let it edit long spurs.
     - clock report at ss, tt and ff on the final layout
   * - M5
     - The regional gates at their taps were proposed if the clones could
       not be balanced.
     - medium
     - Built and judged on the same placement (run 42): 5.18 ns of
       insertion and 0.40 / 0.27 / 0.19 ns of spread at ss / tt / ff,
       against 4.57 ns and 0.28 / 0.17 / 0.11 ns for the clones among their
       sinks (run 39). The clones stay among their sinks.
     - runs/r17, run 42
   * - M6
     - The floorplan check held the placed utilization to 57%, where the
       specification's 54% is the starting figure.
     - medium
     - The check holds the synthesized cells and the banks over the core to
       54% within 2 points and prints the placed figure beside it; a halved
       core fails it. The floorplans of runs 31 and 46 start at 50.9%, so
       the check is open and listed. Run 48's 5.791 mm2 core starts at
       54.0%, but its ECO did not route clean (runs/r18).
     - ``make check-floorplan`` and ``check-floorplan-bad``
   * - M7
     - The equivalence tool does not decide the routed netlist against the RTL.
     - medium
     - The synthesized netlist is proved against the RTL and the routed
       netlist against the synthesized one (scan_en and test_mode at 0),
       each in under two minutes; a netlist with one ring gate changed
       fails the second proof. Both proofs let the reference power up in
       any state, so the chain is not a strict transitive proof.
     - ``make equivalence``, ``equivalence-layout`` and
       ``equivalence-layout-bad`` in CI
   * - M8
     - The ECO's judge passed two layouts that sign-off failed: an SRAM
       address net whose met4 jog the layout tool's antenna check credits
       with the driver's diffusion (run 41), and a scan_en buffer pair at
       2.74 ns of slew that case analysis hid from the timer (run 45).
     - high
     - Every ECO round is judged by OpenROAD's antenna check of its DEF as
       well, and mends each listed pin with a diode and a new route; slew
       and load are counted and sized with the case analysis on scan_en and
       test_mode lifted; a net whose driver has no larger size is routed
       again. Run 46 met every figure in three rounds, and sign-off's
       antenna and electrical groups pass on it.
     - runs/r18, run 46; the diode repair on run 41's layout

Review of the inverting trunk and the 54% outline
-------------------------------------------------

The inverting trunk and the outline at 54% starting utilization changed the
clock and floorplan plan, so the requirements and the changed plan were
reviewed again by working cases, on the clock stage of run 50 and the
layout of run 46. Figures marked as estimates come from placement.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 28 14

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - N1
     - A pad cell in front of an inverting tap driver takes 0.38 ns, not the
       planned 0.21 ns, and lightens the branch. The west and east chains of
       run 50 swung between 0 and 1 cell in every round and ended on a
       count that was never measured, with nothing in the log to show it.
     - high
     - A count that comes round again settles the chain on the tried count
       nearest below the front end, and the clock stage stops if a chain
       still changes in its last round. Run 52 settles both on 0 cells.
     - clock stage log
   * - N2
     - The clock walk started at clk_core only, so the shift clock's way to
       the root mux and the ring's own tree were never checked for
       polarity.
     - medium
     - The clock report's polarity verdict walks clk_core, clk_scan and
       clk_ring and fails any sink, gate clone or root mux test input
       behind an odd number of inverters. The tap report judges the
       polarity of its gate clones and test inputs on the same walk, where
       an inverted clone had shown only as 4 ns of spread. The bad case
       puts a flip-flop, a clone of u_gate_fe1 and the root mux's test
       input each behind an inverter: ``clock-report-bad`` must count and
       name all three, ``handoff-bad`` the clone and the test input.
     - own clock report and tap report at ss, tt and ff;
       ``clock-report-bad`` and ``handoff-bad``
   * - N3
     - Each branch's clkinv_16 drives 0.57 to 0.62 pF at 0.62 to 0.66 ns of
       slew on estimates. Run 46's routed branches came out at 0.97 to 1.18
       times their estimates, which may reach the 0.75 ns limit, and the
       ECO cannot resize a clkinv_16.
     - medium
     - Run 61's west branch drove seven clkinv_16 inputs and reached
       0.77 ns. An inverting tap driver now takes up to 19 spurs, so the
       west branch drives five, at 0.69 ns routed in run 62.
     - sign-off max slew at ss
   * - N4
     - The trunk budget's wire capacitance (0.24 fF/um) is below the routed
       branches' 0.30 to 0.32, and it follows only the rising port edge;
       the falling edge reaches the clones about 0.1 ns later.
     - low
     - The wire figures are fitted to run 46's tap driver outputs, not to
       the branch load. The falling edge serves the SRAM read ports, whose
       high phase at clk1 grows from -0.06 to 0.12 ns (run 46) to 0.09 to
       0.20 ns past half the period (run 50, estimates).
     - sign-off setup and pulse width at the SRAM read ports
   * - N5
     - An inverting tap driver with up to 19 spurs drives up to 0.24 pF.
     - low
     - Its slew is 0.21 to 0.37 ns at ss routed (run 62), near run 46's
       clkbuf_16 drivers with ten spurs (0.35 to 0.43 ns routed).
     - sign-off max slew at ss
   * - N6
     - Less insertion moves the port budgets.
     - medium
     - Inside the block the link and frame delays count from the mean
       register arrival, so they do not move. A chip tree balanced to
       release 1.2's latencies would take up to 0.53 ns of setup from the
       link inputs at ss and up to 0.17 ns of hold from the serializers at
       ff, so the integration notes and the hand-off views give the new
       latencies.
     - sign-off port checks; hand-off views
   * - N7
     - The gate enables are launched at the leaves and checked at the
       clones, which both move.
     - low
     - Nothing below a clone changed; the worst enable hold at ff moves from
       0.58 to 0.53 ns (estimates).
     - sign-off setup and hold at the clones
   * - N8
     - Clock figures from different estimators were compared: the clock
       stage's own estimate gave 3.02 against 3.34 ns at the front end, our
       clock report on the same layouts 3.53 against 3.82 ns.
     - low
     - Runs are compared only stage against stage with one estimator, and
       the targets are judged on extraction.
     - run records 19 and 20
   * - N9
     - A layout equivalence proof across an inverter pair on the clock was
       never run.
     - medium
     - The layout proof passed on run 50's clock stage netlist (79 s) and
       runs on every release netlist.
     - ``make equivalence-layout``
   * - N10
     - A lower outline for 54% (core about 1,170 um high) splits the 255 um
       of channels into 57.9, 64.8 and 62.3 um on the 6.9 um grid; a read
       channel of 64.8 um has about 95 met3 tracks for the trunk, the read
       registers, the tap and spur cells and 192 read bits a wing, against
       125 now.
     - medium
     - The height stays. The core gives its width instead.
     - floorplan check; clock stage and route overflow
   * - N11
     - Taking the width from the centre column (run 48) or from the bank
       spacing moves the pins, and a 25 um gap keeps 54 met2 tracks of 130
       for the spurs and the ring feed that run down between the banks. The
       plan's 60 um was derived for the banks' met3 side pins, not for
       those routes.
     - medium
     - The wings give 200 um: 35 um beside every bank. The centre column
       keeps its 1,590 um, and the pins move with the core, each in its
       planned place. At 25 um one placement left the scan stage's repair
       at -2.91 ns (run 49); at 35 and 44 um two placements met it at +0.36
       ns (run 55). The gaps of run 49 overflowed by 2 to 3 tracks.
     - floorplan check (pins, bank spacing, starting utilization); scan
       stage setup; the release run's route and ECO

Review of the spur trim loads
-----------------------------

The balance's finer spur steps changed the clock plan again, so the
requirements, the changed balance and the step table from the ss Liberty
were reviewed by working cases. The first plan let every spur round narrow a
spur buffer down to clkbuf_2 and add trim loads, and a trial of it on run
57's route gave 0.253 ns of regional spread at the balance (the release's
balance of the same route gave 0.201 ns). Findings T1 to T3 are from that
trial. The plan that landed keeps the spur rounds as they were and adds two
trim rounds after them (run 59).

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 28 14

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - The top is the latest clone with every delay cell and trim taken
       out, but a narrowed spur buffer cannot be widened again. In the
       trial, spur_fe1_26 went from clkbuf_16 to clkbuf_8, routed late and
       set the next round's top at 3.069 ns against 2.976 ns, so every spur
       was aimed 0.09 ns later and the latest leaf rose from 4.224 to 4.375
       ns.
     - high
     - Spur buffers keep the sizes of release 1.3 (clkbuf_16 and
       clkbuf_8). The step table shows why clkbuf_4 and clkbuf_2 are of no
       use on the early spurs: 0.75 to 1.8 ns of slew at their loads. In
       run 59 the top moves from 2.993 to 3.013 ns over the trim rounds.
     - balance log, top of each round
   * - T2
     - A trim adds a pin to its spur net, so the whole net (up to 1,300 um)
       is routed again, which moves the spur by more than the trim's step.
       Routed minus predicted in the trial was -0.146 to +0.109 ns. The
       timer's estimate of a trim itself holds: a clkinv_4 on spur_fe0_2
       gave +22 ps against +20 ps from the Liberty.
     - high
     - Trims are added only after the spur rounds, only to the spurs more
       than 0.1 ns before the top, and nothing else is edited, so the
       other spur nets keep their wires. A second round corrects the first
       round's misses with the same fine steps. Run 59: 19 spurs in round
       1 (misses -0.015 to +0.107 ns), 6 in round 2 (-0.002 to +0.009 ns).
     - balance log; spur report
   * - T3
     - The last round's misses are never measured against the top again.
     - medium
     - The clock report and the tap report measure the final layout at
       every corner, and a miss there fails them.
     - clock report and tap report on the final layout
   * - T4
     - A trim raises the slew at the clone's clock pin, and the clone's own
       delay grows with it at ss (sdlclkp_4, CLK to GCLK: 0.425 ns at 0.27
       ns of slew, 0.539 ns at 0.60), but not at ff. Trees evened at ss can
       then stand apart at ff.
     - medium
     - The tree balance runs after the trims on the ss extraction. Skew at
       tt and ff is measured by the clock report.
     - clock report at ss, tt and ff
   * - T5
     - The 0.6 ns slew bound of the trim rounds applies to predictions, and
       nothing after the balance can repair a spur.
     - medium
     - The spur report gives the routed slew at every clone (worst 0.598
       ns at ss in run 59, on spur_fe0_2), and sign-off checks the 0.75 ns
       limit.
     - spur report; sign-off electrical
   * - T6
     - The balance sets its top and target over all 300 loads of the spur
       nets, while the limit counts the 165 regional clones.
     - medium
     - None. The local gates' clones hang on the same spurs and feed trees
       that the tree balance must reach, so they stay in. The spur report
       gives the regional spread apart.
     - spur report; tap report
   * - T7
     - A trim stands within the spur reach (150 um) of its spur buffer, so
       its stub adds wire that the step table leaves out.
     - low
     - None. The round measures the routed result and the second round
       corrects it.
     - balance log
   * - T8
     - A size edit between a clkbuf_1 trim and a clkinv trim cannot be
       made (their output pins differ), and the trial is dropped with an
       ODB-0046 warning (21 in run 59's log).
     - low
     - None. The trial sees no change and is never kept.
     - balance log
   * - T9
     - A trim is the first cell in this layout with an unconnected output.
       LVS, the structure check and both equivalence proofs had not read
       such a cell.
     - medium
     - Run on the layout with trims.
     - sign-off lvs, structure and equiv; layout equivalence proof
   * - T10
     - The ECO's fallback legalization frees every cell, and trims are
       placed, not fixed, so a trim can move after the balance and its spur
       net be routed again.
     - low
     - The trims' places in the final layout are compared with the
       balance's.
     - run record
   * - T11
     - The enables into clones whose clock moves later lose hold margin.
     - low
     - None. The worst GATE hold at ss keeps about 2 ns, and the hold
       requirement at ff does not grow with the clock slew.
     - ECO hold at ff in both modes; sign-off
   * - T12
     - In shift, clk_scan passes the same spurs and trims, but the balance
       times func alone.
     - low
     - None. The ECO repairs hold in shift at ff, and sign-off times shift.
     - ECO judge; sign-off
   * - T13
     - No report said which spur took which trim, and the spur report
       called every load that is not a clone a trim.
     - low
     - The spur report lists each spur's trims and its other loads apart.
     - spur report
   * - T14
     - The settings cited a run record that did not exist yet, and the
       specification still described the spur buffers of release 1.3.
     - low
     - runs/r22 and the specification's clock section describe the trims.
     - this document set
