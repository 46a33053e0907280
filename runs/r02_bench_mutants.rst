Run 2: first bench, coverage and mutant draw
============================================

The ten bench runs were taken through sign-off's function checks on the RTL
of commit 52acdca with the bench of commit 6c727cb
(``signoff run ... --only lock,design,bench,mutants,coverage``).

==============================  =========================================
Check                           Result
==============================  =========================================
design                          pass
bench                           pass, ten runs
coverage                        pass (lines and branches at least 90%)
mutants, all modules            23 of 30 caught, bar 26: fail
mutants, control logic          pass
cycles per crossing             3
empty-buffer latency            15 cycles (limit 18)
==============================  =========================================

Before this run the bench failed one check in every run: the first
frame_strobe after a core reset came 16 edges after rst_core_n rose, where
the bench allowed 9. The interface had said only "from the end of a core
reset". The cadence passes the reset synchronizer and the fixed pipeline
behind the crossing timer, so the interface now bounds the first strobe to 18
edges, and the bench checks that bound.

Survivors over all modules:

- tcc_buffer, the cap of incoming words at ``W`` with one bit of ``W``
  inverted;
- tcc_packer, ``valid_6`` without its reset;
- the top, ``en_fe_q[1]`` stuck at 1 (group 1's clock always on);
- tcc_crossbar, a code bit stuck at 1 for a group-2 cell in slot 39 and a
  group-3 cell in slot 35, slots that the bench's survivor patterns did not
  reach from those groups;
- tcc_config, the threshold step compare that times ``access_done``;
- tcc_link_capture, ``busy`` with ``entry1_valid`` inverted, which only moves
  the group's clock request.

Each gets a better test. The mutant check stays in signoff/pending until it
passes.

Better tests
------------

The bench was extended without new runs: a slot sweep in ``full`` that puts
a survivor of every cell into every record slot with every code bit at both
values (3,480 pairs at ``S = 48``, with an empty buffer so no cap applies),
threshold writes and read-backs of every pair with other accesses between in
``ring``, also with all groups gated, and a third pass of core resets in
``resets`` around bad-address accesses. On the RTL of commit a5ffc3c the
second draw gave 25 of 30 over all modules (bar 26) and 20 of 20 in control
logic. The ten runs take about 8 s together in Verilator.

The five survivors left change no port under the interface's rules, by our
reasoning; none was proven by the tool:

- tcc_buffer, the cap at ``W`` with one bit inverted gives 11 for 9 only when
  a packet is longer than ``W``, and the read count is six either way;
- tcc_packer, ``valid_6`` without reset loads the reset-forced
  ``cross_valid`` at the first edge inside any legal reset;
- tcc_config, the threshold step compare leaves the group's wake on and
  repeats a done pulse about 70 core cycles before any next access can come;
- the top's ``en_fe_q[1]`` stuck at 1 and tcc_link_capture's ``busy`` only add
  clock edges to a fully masked group, whose inputs are then ignored; the one
  difference falls in the two crossings after an unmask, where the interface
  allows the old or the new mask.

The mutant check stays in signoff/pending.

Third draw
----------

The first sign-off run (run 5) drew 24 of 30 over all modules and 75% in
control logic, with new survivors in the bridge's reply, the held bad address
and the threshold write enables. The bench now requires a failed reply when
the core is in reset at byte 4 or enters it before the next ring edge, reads
every threshold pair back with the groups gated and running around writes to
other pairs, and meets core resets with threshold accesses and bad addresses.
On the frozen RTL of commit d520880 with the bench of commit 23e943e:

==============================  ===================  =================
Draw                            All modules          Control logic
==============================  ===================  =================
run 5 (commit 6da1c43)          24 of 30, 80%        75%
frozen RTL, before the tests    26 of 30             20 of 20
frozen RTL, with the tests      26 of 30, 86.7%      20 of 20, 100%
==============================  ===================  =================

The bars pass, so the mutant row left signoff/pending. Four survivors remain:
the cap constant, ``valid_6`` without reset and the two clock requests of a
masked group, for the reasons given above. The crossbar slot-39 mutant and
the held bad address are each caught by one run only. The ten runs take
about 12 s together in Verilator and 51 s in the simulator.
