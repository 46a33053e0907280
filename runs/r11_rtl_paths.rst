Path fixes in the RTL after the release sign-off
================================================

The release sign-off of run 17 misses setup in func at ss by 0.190 ns on 13
endpoints, and placement of the same RTL reads -1.56 ns against a target of
-0.42 ns. The setup report of that sign-off
(``/var/cache/cordelia/release/build/signoff/full/timing/func/ss_100C_1v60/setup.rpt``)
names the two worst paths, and both cross the die into logic:

.. code-block:: text

   Startpoint: g_group[0].u_group.u_link_1.in_tag[3]$_DFF_P_
   Endpoint: u_config.link_err_q[1]$_DFF_PP0_
     ... _6645_/Y (sky130_fd_sc_hd__xnor2_4) ... _7224_/X (sky130_fd_sc_hd__and3_4)
                                       -0.1899   slack (VIOLATED)
   Startpoint: g_group[3].u_group.slot_rank[11]$_DFF_PP0_
   Endpoint: u_join.cell_slot[636]$_DFFE_PP0P_
     0.9581    8.8184 v u_join._04260_/COUT (sky130_fd_sc_hd__fa_2)
     0.8168    9.6352 v u_join._04262_/COUT (sky130_fd_sc_hd__fa_2)
                                       -0.1484   slack (VIOLATED)

We fixed these and the other crossings of the same kind in the RTL. The
latency stays at 15 cycles, a crossing still takes three cycles, and no
port or register changes. No timing exception was added.

Cause and fix
-------------

- **Link errors.** A capture's ``link_error`` was combinational (the tag
  compares, ``judged & ~accept``) and ran from the group band to the
  register file in the centre. The group now registers it, together with
  the missing-link bit, and only that flip-flop drives the long wire. A
  LINK_ERR bit is therefore set one edge later than before. The interface
  gives no edge for it ("Any other valid word on an unmasked link is
  discarded, and sets the link's bit in LINK_ERR"), and its rule that a bit
  set in the cycle of a clearing write stays set still holds. The same
  compare also fed the link's own FIFO. With the long wire gone, the placed
  worst path of the old RTL (``u_link_4.in_tag`` to ``head_due`` in group 3,
  -1.56 ns) reads +1.24 ns.
- **Slot ranks.** The join added the group offset to the slot 2 ranks in
  the cycle in which they arrived from the group. The group knows those
  ranks one edge earlier, so they now leave with slot 1, and the join
  registers them before the offset is added at edge 5. The rank lanes of
  slot 0 carry the ranks of the slot 1 cells within their slot, and the join
  counts the slot 0 and slot 1 ranks at edge 4 from survivors it has already
  registered. The bus between group and join keeps its width.
- **Module sum and survivor count.** The join added the four partial sums
  (23 bits each) and the four group totals right after the crossing. The
  partial sums now enter registers of their own at edge 5 and are added at
  edge 6, one edge before the packer takes the sum into its header.
  The survivor count of the crossing is taken at edge 5 from the last offset
  and the registered count of group 3.
- **Occupancy into the cap.** The packer compared ``occupancy_q`` with
  ``OCC_T1``, ``OCC_T2`` and the free space in the cycle after the buffer
  loaded it. The buffer now registers, at every edge, the distances of the
  next level to the two thresholds and to the full buffer, held within the
  range that a packet length can tell apart. Where it takes the occupancy
  it compares them with the incoming length, and the packer only selects
  among four candidates. The thresholds are read up to two edges earlier
  than before, which the interface allows: "OCC_T1, OCC_LIM1, OCC_T2 and
  OCC_LIM2 written while crossings are packed: a crossing packed within two
  crossings of the write may use the old values".

Other crossings with logic
--------------------------

We timed the routed layout of run 17 again from its sign-off database and
extraction at ss and read the worst path of each of the first 25 endpoint
groups. Logic counts every cell on the path but buffers and inverters, and
the wire run is the distance from cell to cell along the path.

================================================  =====  ========  ======  ==========================================
Path                                              Logic  Wire run  Slack   Cause, and what was done
================================================  =====  ========  ======  ==========================================
``in_tag`` to ``u_config.link_err_q``             2.6    3.9 mm    -0.19   combinational error verdict; fixed
group 3 ``slot_rank`` to ``u_join.cell_slot``     4.1    1.8 mm    -0.15   offset adder after the wire; fixed
group 0 ``slot_sum`` to ``u_join.cross_sum``      5.2    1.6 mm    -0.03   four-way 25-bit add after the wire; fixed
group 0 ``slot_count`` to ``u_join.survivors``    5.1    1.6 mm    -0.01   four-way count add after the wire; fixed
                                                                           for the survivor count, the offsets stay
group 3 ``link_missing`` to ``u_timer``           3.1    2.2 mm    +0.00   24-way select on the reference link,
(``window_tag``, ``release_tag``)                                          miss count and unlock in one cycle; open
group 0 ``released`` to                           3.2    2.9 mm    +0.37   OR of four groups, then a 12-bit
``u_timer.release_count``                                                  increment; open
``u_timer.window_tag`` to a group 3 ``head_due``  3.7    2.7 mm    +0.26   window tag from the centre into every
                                                                           capture's compare; open
``link_word`` port to ``u_timer.watched_tag``     2.1    3.1 mm    -0.03   24-way select on the reference link; under
                                                                           3 ns, open
================================================  =====  ========  ======  ==========================================

Logic and slack are in ns.

The group offsets cannot take a register without a cycle of latency: the
group totals are known at edge 3 and the offsets must be ready at edge 4.
Without the survivor count the worst of them is a three-way add (4.3 ns of
logic, +1.11 ns placed). The timer paths would move the unlock, or need
copies of the timer in the groups, which run 3 tried and rejected, so they
stay open.

Results
-------

Both sides were built here with the same tools and settings, and the
frozen RTL gave run 17's cell count and placed figure again. WNS and TNS are
the flow's own figures at ss. The path slacks and failing endpoints come
from a second global route of each placement, whose WNS reads -1.66 ns
before and -0.83 ns after (the latter on a read capture of bank 7, timed by
the typical SRAM Liberty), so their differences count and not their level.

=============================================  ===================  ===================
Figure                                         Frozen RTL, d520880  Fixed RTL
=============================================  ===================  ===================
cells, flip-flops at ``S = 48``                80,115, 14,256       81,539, 14,537
cell area after synthesis                      3.020 mm2            3.034 mm2
placed setup func ss, WNS and TNS              -1.556 ns, -102 ns   -0.238 ns, -2.98 ns
placed hold func ss                            +0.321 ns            +0.259 ns
endpoints below 0 (second global route)        166                  12
placed slack into ``u_join.cell_slot[636]``    -0.50 ns             +0.79 ns
placed slack into the survivor count           -0.20 ns             +1.22 ns
placed slack into ``u_join.cross_sum[17]``     +0.01 ns             +0.69 ns
placed slack into ``u_packer.head_count``      +0.73 ns             +2.00 ns
link error register to ``link_err_q[1]``       (no register)        +5.34 ns
bench, the simulator and Verilator             10 and 10 pass       10 and 10 pass
latency, cycles per crossing                   15, 3                15, 3
mutants, all and control logic                 26 of 30, 20 of 20   27 of 30, 20 of 20
coverage, lines and branches                   99.53%, 98.77%       99.56%, 98.85%
netlist proven equal to the RTL                routed, run 17       synthesized, 82 s
=============================================  ===================  ===================

The mutant and coverage figures are sign-off's own (``--only
lock,design,bench,mutants,coverage``), the release's from run 17. Of the 30
mutants drawn on the fixed RTL, one is proven equivalent and three survive,
the three of runs/r10_surviving_mutants.rst (``valid_6`` without reset,
``en_fe_q[1]`` held at 1, group 0's ``u_link_3.busy``). A first version of
the buffer change loaded the distances only where the level is taken, and
its draw left a fourth survivor, that enable held at 1, which changes no
port. The distances are now registered at every edge. Five faults put into
the new logic by hand (free space one high, a threshold compare off by one,
slot 1 ranks without the slot 0 total, the module sum taken one edge early,
a link error bit that never clears) each failed at least one bench run.

The unit cell counts moved by up to 4% between two syntheses of nearly
equal RTL, while the cell area moved by 0.5% in all, so the area is the
steadier figure.

Not checked
-----------

- Clock tree, routing, the timing ECO and sign-off were not run on the
  fixed RTL, so the routed slack of these paths is not known. Placement
  also shows recovery of -0.07 ns on a few join registers, from the reset
  tree of the placement, which the clock-tree stage has handled so far.
- Equivalence was proven on the synthesized netlist only. The scan stage and
  the routed netlist were not checked.
- The bench ran with seed 1, as ``make sim`` does, and tb/ is unchanged.
- The mutant patches of ``make mutant-proofs`` still apply, two of them at
  a line offset. The proofs were not rerun.
