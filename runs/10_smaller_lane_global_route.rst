Smaller lane to global route
============================

The lane's RTL was cut down so that its queues hold only what the credits
and the throughput rule need (design review R20 to R23). The lane of commit
c0bc032 was then taken through synthesis, placement, the clock tree and
global routing with the flow of commit 7e5120f, on 4 threads, to judge its
timing before any RTL freeze. It was not routed in detail.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane before (runs 09)
     - Smaller lane
   * - Scan flops
     - 11,858
     - 10,086
   * - Longest scan chain
     - 1,483
     - 1,261
   * - Cells after the tree and hold repair
     - 84,309
     - 77,115
   * - Cell area after the tree (um2)
     - 11,795
     - 10,673
   * - Hold buffers, tree stage and global route
     - 6,553 and 355
     - 7,197 and 309
   * - Setup WNS at global route, before and after repair (ps)
     - -52.1, +0.6
     - -85.9, +0.03
   * - SLVT share after global route
     - 27.6%
     - 25.7%
   * - M2 use at global route, overflow
     - 39.8%, 0
     - 37.6%, 0

The worst endpoint before repair is the data input of a bank write queue
entry (``u_banks/g_bank[0].u_queue/entry_data[0][49]``). A word pushed in
the cycle now decides its own issue, so the push, the issue and the entry
select lie on one path. The repair at global route sized and buffered the
cells on it until timing was met, and no path was left negative.

Most of the hold buffers still sit on scan inputs, as in runs 05. The
flop count falls by 1,772, but the chains stay over 1,000 flops. This is
the third attempt on the chain length to miss, after halving the packers'
slots or the write queues (which stalled the unit benches) and a shared
pool of packer slots with credits (about 8,600 flops, but about 38 gate
levels on one path, too deep for 1.0 GHz). The chain length stays open with
this figure.

``make scan-shift-lane`` on the tree-stage database shifted a pattern
through all eight chains, and every chain shifted correctly::

   scan: 8 of 8 chains shift correctly, 10086 scan flops on this level
   scan: FAIL 8 chains over the 1000 limit, longest 1261 (chains 0 1 2 3 4 5 6 7)

The placed lane also projects 47.9% utilization after routing in the outline
sized for the larger lane, against 53%, which ``make check-floorplan`` lists
as pending until the outline is derived again.

Mutants
-------

``make mutants-top`` on this RTL caught 26 of 30 mutants (86.7%) and 15 of
20 in control logic (75%), which meets both bars. The survivors have no test
yet that catches them:

- the packers' third slot: ``spill_touch`` stuck at 0 and ``spill_slot ==
  2'd2`` inverted (``rfd_packer.v`` line 131), ``slot2_end`` inverted (line
  211) and the ``2'd2`` case of ``slot2_count_next`` (line 162), which no
  top bench run reaches
- ``~head_pop[s]`` stuck at 0 in the scatter's ``waiting`` (``rfd_scatter.v``
  line 89)
- bit 29 of a descriptor queue entry inverted on its write
- ``tag_bad`` stuck at 0 in the walker's ``tag_error`` (``rfd_walker.v``
  line 426)
- bit 0 of the constant in the collar select ``bist_macro == 2 * b + 1``
  (``rfd_banks.v`` line 269)
- ``take`` stuck at 1 for the header's ``stage1_bytes_q`` (``rfd_header.v``
  line 195), a stage that only delays the beat

Not run here
------------

Detailed routing, extraction, the ECO, the views and sign-off of this lane.
The figures at global route rest on estimated parasitics and on the SRAMs'
typical-only views, so they are estimates.
