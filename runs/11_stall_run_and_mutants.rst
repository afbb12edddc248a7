Stall run and mutants
=====================

The twelfth bench run, ``+test=stall``, holds each stream in turn on the
``stall`` case until the lanes stop in the batch after four held batch ends,
and then releases it in bursts of one to four requests. The malformed case
gained a ninth kind, an unknown tag type whose filler runs to the next beat,
where a good string tag ends the record. Commit dfaaf56 was run with
``signoff run --only mutants`` and ``--only lock,design,bench`` at both
levels.

Bench
-----

All twelve runs pass at both levels, in 20.4 s of simulation together
against the limit of 40 s. ``make bench`` takes 1.6 s for the stall run.
``make coverage`` gives 97.4% of lines and 99.2% of branches.

.. list-table::
   :header-rows: 1

   * - Condition
     - Reached in the stall run
   * - Spill into a packer's third slot
     - Every stream of every lane, with bytes in 45 of the 48 packers
   * - A short last beat held in the header's first stage while the next
       batch waits at its input
     - Every lane
   * - Two descriptors in the descriptor queue, shifted by a pop
     - Every lane
   * - POS queue full, MATE hold
     - Every lane
   * - Descriptor hold, POS hold
     - No lane

Temporary counters bound to the RTL, kept out of the repository, gave these
figures.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Level
     - All
     - Control
   * - Top
     - 26 of 30 (86.7%)
     - 17 of 20 (85%)
   * - Lane
     - 27 of 30 (90%)
     - 14 of 20 (70%)

The unknown tag check of the walker and the header stage that keeps the
byte count of a held last beat are now caught at the top. The lane no longer
misses its bar, and its pending row is removed.

These survive:

- The third slot's own close and end logic (``rfd_packer.v`` lines 151 to
  184 and the ``slot2_end`` register). The scatter's ready is registered from
  the packers' next state, so appends and batch ends come only while at most
  one slot is closed, and no append shares a cycle with a batch end. Slot 2
  is therefore never the open slot when a word or end closes, and never a
  closed end. No input reaches this logic.
- The spill into the third slot of a POS packer in lanes 0 and 1 at the top.
  The stall run spills into it, but a POS append holds at most 5 bytes, so a
  spill holds at most 4, and a mutant on a higher byte of the slot cannot
  show.
- Bit 29 of the descriptor queue's shift from its third entry into its
  second, which needs three entries. No run holds more than two.
- Lane 2's bank 0 high half decoding MBIST step 0. Each collar keeps its own
  fail bit, and the fail registers are loaded at the end of the run.
- ``~head_pop`` stuck at 0 in the scatter's ``waiting``. It changes only
  which waiting word a bank takes first. The workload and stall runs keep
  the same cycle counts with it, and no figure of the specification moves.
- At the lane level, bit 20 in the POS varint's test for a third byte,
  which shows only when it is the one bit set from bit 14 up, the POS
  history write flag, a header push select bit of bank 1's write queue, a
  collar's write enable register and ``record_near`` in the walker's
  ``run_over``.
