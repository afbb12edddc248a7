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
The bench gains the tests for the first group in the next runs.
