Testbench and mutants
=====================

The top-level testbench (``tb/rfd_top_tb.sv``) was run by ``signoff run
signoff/rfd_top.toml --only lock,design,bench`` on a clean clone of commit
0172824, at eight lanes. Every run passed, in 58 s including the
Verilator build::

   PASS  bench        14 of 14 items passed, 58 s
   figures: bench_cycles=1372 bench_cycles_per_record=24.12
   bench_rule_excess_cycles=-1 bench_drain_latency_cycles=6 bench_mbist_cycles=23079

At six lanes (commit 9b47196, ``make bench``) the ten runs passed in 12.2 s
together, with 24.18 cycles per record, a rule excess of -1, a drain
latency of 6 and an MBIST run of 23,079 cycles. The reference model counts
24.16 rule cycles a record on the same records.

The mutants of the same clone (``--only mutants``, 7 minutes) missed both
bars::

   fail all: 80 % (at least 85), 24 of 30 caught
   fail control: 65 % (at least 70), 13 of 20 caught

The survivors showed where the bench was thin. A mutant lives in one
instance, while each malformed kind went to one lane only, only one macro
was ever stuck, and the backpressure run filled every stream at once, so
that no single full stream was seen. Five survivors are of this kind (a
stream's ready stuck high, its clear lost, a lane's macro select bit stuck,
a collar decoding the wrong macro, the unknown tag check lost in one lane).
The others are a response data register loaded while its response is not
valid (which no output specifies), a collar register's reset value, two
packer slot cases, a walker segment bit and a descriptor queue data bit.
Second run
----------

The bench then gave every lane every malformed kind, added a run that
sticks a bit in every macro (``+test=stuck_all``) and filled one stream at
a time in the backpressure run. The eleven runs pass in 16.3 s. The CI dry
run of commit 9f1c410, at six lanes, met both bars (the draw changed with
``LANES``)::

   PASS  mutants      2 of 2 items passed, 598 s

with 26 of 30 and 16 of 20 control mutants caught. Eight survive, and each
is listed here as a weakness of the bench:

- ``rfd_scatter.v:85``, ``~head_pop[s]`` stuck at 0 in lane 0's scatter
- bit 29 of lane 3's descriptor queue data (a bit of ``desc_qual`` or
  ``desc_tags`` that no case reaches with a set bit)
- ``rfd_packer.v:123`` and ``:147``, three mutants of the third slot's spill
  in single packers of lanes 0, 1 and 4
- ``rfd_packer.v:190``, ``slot2_end`` inverted in lane 0's TAGS packer
- ``rfd_walker.v:426``, ``tag_bad`` stuck at 0 in lane 5: the bad tag is
  still flagged later as a tag overrun, so the error bit is set anyway
- ``rfd_banks.v:256``, lane 2's bank 0 high half decoding MBIST step 0 in
  place of 1. Both macros are then tested in step 0 and each keeps its own
  fail bit, so no register shows it. No bench run can see this mutant, and
  the MBIST design cannot detect such a select fault either.
