Surviving mutants: one proof, three open
========================================

Sign-off's mutant draw on the frozen RTL (commit d520880, bench of commit
23e943e) caught 26 of 30 mutants over all modules and 20 of 20 in control
logic at the start of this work. We took each of the four survivors as an RTL patch and asked whether it
changes any port. One is proven to change none. Two change a port, but only in
ways that the interface allows, so no test written from it can catch them. The
fourth is still undecided.

The draw
--------

``signoff run ... --only lock,design,bench,mutants`` took 4 min 23 s (mutants
262 s, bench 93 s, design 36 s) and named the survivors:

.. code-block:: text

   survivor 0 (all): rtl/tcc_buffer.v:90: bit 1 of a constant inverted in '(incoming > W) ? W : incoming', in the logic of u_buffer.incoming_ready (Yosys's $mux, pin B, bit 1 of 5)
   survivor 6 (all): rtl/tcc_packer.v:61: u_packer.valid_6 is never reset
   survivor 9 (all): rtl/cordelia_tcc.v:100: en_fe_q[1] stuck at 1 (Yosys's $aldff, pin Q, bit 1 of 4)
   survivor 27 (all): rtl/tcc_link_capture.v:93: g_group[0].u_group.u_link_3.entry1_valid inverted in 'entry0_valid | entry1_valid', in the logic of g_group[0].u_group.u_link_3.busy

==  ==========================  =============================  ==================================
#   Mutant                      Patch in tests/cases/          Result
==  ==========================  =============================  ==================================
0   buffer cap ``W`` = 9 read   ``mutant_buffer_cap.patch``    proven equivalent in 15 s
    as 11
6   ``valid_6`` without reset   ``mutant_valid6_reset.patch``  undecided in seven runs
9   group 1 gate enable held    ``mutant_fe1_enable.patch``    port difference in simulation
    at 1
27  group 0 ``busy`` always 1   ``mutant_link3_busy.patch``    port difference in simulation
==  ==========================  =============================  ==================================

How a mutant is judged
----------------------

``make mutant-proof-NAME`` copies the RTL, applies
``tests/cases/mutant_NAME.patch``, synthesizes the copy as the flow does and
proves that netlist against the unchanged RTL. Both designs start with
rst_core_n and rst_ring_n held low together, and every input stays free after
that, test_mode and scan_en included. Only a proof counts. A difference, or no
answer within the 900 s budget, fails the target. The synthesis proves each of
its own steps, so a proof of the netlist also holds for the mutated RTL.
``make mutant-proofs`` runs the proven mutants. ``make mutant-proof-bad`` runs
``tests/cases/mutant_bad_frame_reset.patch``, a frame output register without
its reset, and passes only when a difference is found. It found one at
frame_data bit 103 after 80 s. The tool's verdict lines are kept in the tools
notes (Mutant proofs, Verdicts).

Mutant 0, the buffer cap
------------------------

At ``S = 48`` the cap ``W`` is 9 and the mutant reads it as 11. The cap only
acts when more than 9 words come in, and then the ready sum is 6 or more with
either value, so the slot takes 6 words in both designs. The check proved this
in 15 s on 4 threads over 983 compare points, and the whole target took 32 s.
A stricter run that pairs every register and needs no reset passed on the
same netlist in 12 s.

Mutant 6, ``valid_6`` without reset
-----------------------------------

The check pairs the two ``valid_6`` registers and finds that only their clear
pin differs, but it finds no relation between the designs that closes the
proof. After a core reset that catches ``valid_6`` high, the mutant opens the
header clock gate at the next edge and loads the header registers once more.
They are loaded again before the packet register reads them, which the check
would have to learn as more than a set of equal registers.

===========================================================  ======  =======
Run (full design unless stated)                              Result  Time
===========================================================  ======  =======
no reset named, test_mode and scan_en at 0                   none    615 s
from reset, test_mode and scan_en at 0                       budget  1,060 s
as above, unset registers of both designs equal at power-up  budget  1,066 s
``make mutant-proof-valid6_reset``, every input free         budget  704 s
as above, reset held over edges of every clock               budget  659 s
reset synchronizer, join and packer alone, from reset        budget  819 s
as above, unset registers chosen after reset                 budget  835 s
===========================================================  ======  =======

"None" means that the search ended without a relation, and "budget" that it
ran out of time. No run found a difference at a port. The smaller block
(12,546 cells) held test_mode and scan_en at 0 and took the mutated RTL
lowered gate by gate by Yosys, and its second run also read the clock gates
as plain enables. Its wrapper and the lowering were made in a scratch folder
and not kept.

A test cannot settle this mutant either. In the functional mode the reset
synchronizer holds the core in reset for two clk_core edges after rst_core_n
rises, and ``valid_6`` loads the cleared ``cross_valid`` at the first of them.
In test mode rst_core_n reaches the registers directly, so only a core reset
with no clk_scan edge in it could leave ``valid_6`` high after the reset. We
read the interface (Resets: each reset lasts at least 300 ns with both clocks
running) as ruling that out, so the bench does not try it. That case was not
simulated.

Mutants 9 and 27, clock requests of a masked group
--------------------------------------------------

Both keep a group's clock running while all its links are masked. Mutant 9
does it for group 1 through the enable flip-flop, and mutant 27 for group 0
through link 3's ``busy``, which then reads 1 whatever the FIFO holds. On the
RTL the gate of an unmasked group opens two edges after the mask register
changes, so a word sampled at the edge in between is lost and its link is
reported missing. The mutants sample that word.

We ran the masks run of the bench (seed 1) in Verilator on the RTL and on each
mutant, in a scratch copy of the bench that prints every frame and every
change of the mask and error registers. All 2,236 frames were the same in the
three runs, and every run passed. The write that unmasks links 0 to 15 takes
effect at clk_core edge 6,073, and four edges later the RTL sets the error
bits of all 16 links, where mutant 9 sets all but link 7. The ``LINK_ERR``
read at the end of the run shows it:

=========  ============  ==============
RTL        ``LINK_ERR``  Bit not set
=========  ============  ==============
unchanged  0x23FFFF
mutant 9   0x23FF7F      link 7
mutant 27  0x23FFFB      link 2
=========  ============  ==============

Both mutants change a port, so neither can be proven. The interface (Crossing
timing and lock) lets the releases within two crossings of a mask write use
the old or the new mask and lets a newly unmasked link be reported missing
once, and the bench's model accepts both readings. Catching these mutants
would take a tighter rule for the first crossings after an unmask, not a
bench change. ``make mutant-proof-fe1_enable`` and ``make
mutant-proof-link3_busy`` ran out of their budget after 668 s and 642 s with
no difference found. The difference needs a lock, a released crossing and a
mask write over the ring, which is likely deeper than the search reaches.

The draw again
--------------

The same sign-off groups, run again at the end with no change to the RTL or
the bench, took 3 min 57 s (mutants 236 s, bench 97 s, design 30 s). This time
sign-off's own proof settled mutant 0 and redrew it, and the new mutant
(``rtl/tcc_link_capture.v:43``, bit 0 of the constant in ``window_tag +
4'd1``) was caught by the latency run.

==================  ==================  ============  ==========================
Draw                All modules         Control       Survivors
==================  ==================  ============  ==========================
first               26 of 30, 86.7%     20 of 20      0, 6, 9, 27
again, at the end   27 of 30, 90.0%     20 of 20      6, 9, 27
==================  ==================  ============  ==========================

What stays open
---------------

* Three survivors remain in the draw: 6, 9 and 27.
* Sign-off's own proof of mutant 0 is not repeatable here. It left an empty
  log in the first draw and passed in 0.83 s in the second, on the same RTL
  and bench.
* Mutant 6 is undecided. A proof needs the check to accept a relation between
  the header registers of the two designs, which we could not give it.
* Mutants 9 and 27 stay survivors unless the interface rule on unmasks is
  tightened, and the RTL would then have to change too.
* No test was added to the bench. The mutants were simulated in Verilator only,
  and only the masks run was compared.
