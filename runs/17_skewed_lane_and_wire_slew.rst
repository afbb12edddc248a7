The lane with its ingest registers clocked earlier, and slew on the wire
=========================================================================

The lane of the frozen RTL was routed again from its tree-stage build with
the ingest skew step of runs 16 (``FLOW_VARIANT=skew``, ``RFD_INGEST_SKEW=1``,
flow of commit f90b47f to the global route, fee7ec5 and d2dc5ec after it).
The two electrical misses of the lane of runs 16 were read again on that
lane's routed database, and the threshold-voltage ECO gained two steps for
them. Figures are the flow's unless a sign-off run is named.

Ingest skew and detailed routing
--------------------------------

In the tree stage ``flow/lib/ingest_skew.tcl`` moved both ingest clock
gates three levels up the tree, behind two delay buffers each::

  ingest_skew: u_ingest/_1339_ (134 ingest registers of 134) up 3 levels, 2 delay buffers: slow 541.6 -> 479.2 ps (all registers 507.3), fast 328.3 -> 287.4 ps (all registers 303.5)
  ingest_skew: u_ingest/_1340_ (134 ingest registers of 134) up 3 levels, 2 delay buffers: slow 545.6 -> 482.5 ps (all registers 507.3), fast 329.5 -> 289.8 ps (all registers 303.5)

At global route the lane read +9.2 ps of hold and -1.4 ps of setup, against
-29.5 and -6.8 ps for the lane of runs 16, with no overflow. Detailed
routing at 14 threads (``make route-lane FLOW_VARIANT=skew FLOW_THREADS=14``)
took 2 h 35 min and 32.0 GB, and left 24,255, 6,364, 5,232, 165, 4, 1, 1
and 0 violations after its eight passes; 598,554 um of wire and 912,145
vias. On the extracted layout, before the ECO, setup was -22.6 ps at SS
on 25 endpoints and hold -1.4 ps at FF. The setup misses are no longer on
the ingest inputs: the worst runs from ``u_scatter/g_stream[6].u_packer``
through four placement buffers of a bank-select net (``place7053`` to
``place7050``, 375 ps together) into ``u_banks/g_bank[0].u_queue``, whose
registers are clocked 77 ps before the packer's.

Slew on the wire
----------------

The lane of runs 16 had 22 pins over the slew limit at SS (worst 0.339 ns),
all on ``u_banks/g_bank[3].u_queue/net6096``, and 8 register clock pins over
60 ps at TT (65.0 ps), all on one leaf of ``u_banks/g_bank[0].u_queue``. A
scratch session on its routed database with the sign-off parasitics (not
committed) found both on the wire:

- ``net6096`` is driven by an SLVT ``BUFx24`` with 95 fF of load: 27.9 ps at
  its output, 339.4 ps at ``_4086_/A2`` after 112.9 ps of wire delay. Its
  SPEF holds 313 resistors, 9.94 kOhm in all, over 20.6 fF of wire for 100
  loads in a 24.5 x 11.9 um box. The placement estimate had read 132 ps.
  A faster driver cannot mend it, and the threshold-voltage ECO had
  already made it SLVT.
- The clock leaf ``clknet_4_10__leaf_u_banks/g_bank[0].u_queue/_2436_``
  drives eight registers that lie within 7 um, from a ``BUFx12`` that the
  tree put 45 um away: 19.4 ps at its output and 65.0 ps at the registers
  at TT; at SS 31.9 and 69.6 ps. No other leaf of the lane gained more
  than 23.2 ps on its wire at SS.

The ECO (``flow/lib/eco_vt.tcl``, ``flow/lib/eco_split.tcl``) now first
swaps the driver of every net whose slew is over 95% of the limit to a
faster twin, then splits each net still over it into groups of at most 24
loads by place, each behind a ``BUFx6f`` at its centre, and moves each clock
driver whose leaf gains more than 30 ps on its wire at SS to the centre of
its registers. The split and moved cells are legalised with every other
cell locked, their nets lose their wires and are routed again, and the
threshold-voltage rounds for setup and hold follow. On this lane::

  eco: slew round 1, 5 nets over 304.0, 5 drivers swapped faster
  eco: slew round 2, 3 nets over 304.0, 0 drivers swapped faster
  eco: clock leaf clknet_4_10__leaf_u_banks\/g_bank\[0\].u_queue\/_2436_ gains 31.0 ps on its wire (30.6 to 61.6), its driver moves
  eco: clock leaf clknet_4_10__leaf_u_banks\/g_bank\[0\].u_queue\/_2437_ gains 52.5 ps on its wire (29.5 to 82.0), its driver moves
  eco: clock leaf clknet_4_14__leaf_u_banks\/g_bank\[2\].u_queue\/_2436_ gains 30.9 ps on its wire (23.5 to 54.4), its driver moves
  eco: u_banks/g_bank\[3\].u_queue/net6096 split into 5 groups of up to 20 loads
  eco: u_header/net8189 split into 3 groups of up to 21 loads
  eco: u_scatter/g_stream\[1\].u_packer/net7175 split into 4 groups of up to 20 loads
  eco: 12 split buffers put in
  eco: 3 clock drivers moved

Its detailed route was not incremental in practice. The first pass ran
over the whole lane for 40 minutes and then stopped on two scan-enable pins
of untouched flops without an access point (DRT-1231); their nets lost
their wires and the route began again, with 5,138 violations after its
first pass and 4,909 after its second, when a third pin without access
(``u_walker/queue_q[1][5]``, SI) came up. The run was stopped there, 1 h 40
min into the stage. The ECO's global route is run afresh before the split,
which gives every net a new guide; keeping the routed database's own
guides is the next thing to try. The moved drivers' clock nets were also
not among the nets that lost their wires, since only signal nets were
taken; the ECO now takes clock nets too (commit d2dc5ec).

The split and the move are therefore a mode of their own, ``ECO=wire``
(commit 3631a6e), and ``ECO=vt`` keeps every wire again, as in runs 16. The
lane was finished with ``ECO=vt``.

The lane finished and signed off
--------------------------------

With ``ECO=vt`` the stage swapped 207 cells (5 drivers for slew, 30 cells
for setup, 194 for hold) and kept every wire: setup -22.6 to +5.7 ps, hold
-1.4 to +0.9 ps on the flow's extraction; 3 nets stayed over 95% of the slew
limit. After the GDS the lane became the base lane (the lane of runs 16 is
kept outside the repository), its views were written one corner a session
(``make views-lane``), and the full sign-off run gave::

  SIGNOFF FAIL rfd_lane (not signed off): 25 passed; failed: slack; open: clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults
          fail pending/setup/*: nothing fails under the pending row rfd_lane:slack:setup/*: remove the row
          fail pending/hold/*: nothing fails under the pending row rfd_lane:slack:hold/*: remove the row
          fail slew/func/TT: 78.145 ps (at most 60), u_banks/g_bank[0].u_queue/entry_address[1][3]$_DFFE_PP_/CLK; 8 of 10086 pins over
          fail slew/func/TT: 13 pins over; worst u_banks/g_bank[3].u_queue/_4426_/C 0.3257 ns (at most 0.32)

The slack group failed only on the two pending rows of runs 16, which are
removed: setup and hold now pass in every mode and corner, and ``signoff
run --only slack`` with the rows removed passes the group
(``setup_slack_ns=0.005748 hold_slack_ns=0.000929``). The flow and sign-off
agree within 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Lane of runs 16
     - Lane of runs 17
   * - Setup at SS, func and mbist
     - -5.7 ps (3 ingest endpoints)
     - +5.7 ps
   * - Hold at FF, every mode
     - -16.4 ps (26 ingest endpoints)
     - +0.9 ps
   * - Slew over 0.32 ns
     - 22 pins at SS, 31 at TT, 48 at FF (0.3394 ns at SS)
     - none at SS, 13 at TT, 21 at FF (0.3478 ns at FF), same net
   * - Clock slew at TT (limit 60 ps)
     - 64.96 ps, 8 pins
     - 78.15 ps, 8 pins, a neighbouring leaf
   * - Cells, utilization, SLVT
     - 77,268, 52.6%, 25.8%
     - 76,899, 52.5%, 25.9%
   * - Router violations, DRC, LVS, IR drop
     - 0, 0, clean, 0.32%
     - 0, 0, clean, 0.32%

Every other group passed: lock, placement, size, structure, grid, design,
crossings, equivalence, bench, coverage (97.7% lines, 98.3% branches),
macros, RTL, LVS, parasitics, corners, exceptions, constraints, SDC,
routing, DRC, mutants (90% and 75%), gate-level simulation, power
(87.2 mW), IR drop (2.25 mV) and goals (die 32,409 um2). The own checks on
the final database: ``make check-routed-lane`` utilization 52.5%, SLVT
25.9%; ``make check-sram-lane`` every SRAM side at 258.0 ps or more (bank 0 low half, read side);
``make cells-lane CELLS_STAGE=6_final`` 76,899 cells (10,086 flops, 470
clock gates, 45,735 logic, 11,231 buffers and inverters, 6,527 hold
buffers, 2,850 clock tree, 3,966 taps); ``make scan-shift-lane`` shifts all
8 chains and fails on their length (1,261 against 1,000, the listed miss).

MBIST on the routed netlists
----------------------------

``make mbist-netlist`` (commit d2dc5ec) writes the netlists of both levels
from their databases, models the cells from the Liberty files, builds the
top testbench on them with Verilator and runs ``mbist`` and ``stuck`` at
the 1 ns core clock. The stuck macro is named by its netlist path, and a
probe lists which SRAM models took the stuck bit. On the top's global-route
netlist of this run with the final netlist of this run's lane in every
lane (the same figures came from the lane of runs 16)::

  mbist-netlist: mbist: MBIST_CYCLES 23079, ports closed 23078 cycles, limit 30000
  mbist-netlist: mbist: PASS, MBIST_CYCLES 23079
  mbist-netlist: stuck: failing macro g_lane[3].u_lane/u_banks/g_bank[2].u_sram_hi/u_macro (fail bit 32, MBIST_FAIL1 bit 0)
  mbist-netlist: stuck: PASS, MBIST_CYCLES 23079

``make mbist-netlist-bad`` sticks that macro in the ``mbist`` run and sees
the check fail on it. The RTL bench gives the same 23,079 cycles. Verilator
is two-state, so unknowns are not judged here; the four-state reset check
covers them at reset. The top's netlist is not its final one: the top has
not been routed in the frozen outline.

The top
-------

The top was taken again from synthesis on the routed lane's views of runs
16 (its constraints had changed after its tree stage) at 2 threads: at
global route setup -1.4 ps, hold +9.8 ps, no overflow, 25,573 cells, 677
slew buffers from the global-route repair. Its detailed route was started
when the lane's ECO ended, beside the lane's finishing steps, sign-off and
the netlist MBIST build, and the memory guard stopped it 18 minutes in,
with 2.3 GB left on the machine. It has not been routed in the frozen
outline.

Not run
-------

``ECO=wire`` to its end, the top's route, views, GDS and sign-off, flat
timing, ``make handoff`` and ``make mbist-netlist`` on the final top.

CI
--

A clean clone of bc9aac6 run with ``CI=true`` and an empty HOME
(``.ci/run``, with the netlist MBIST run and a sign-off run beside it)
passed 19 of 19 steps in 926 s, EXIT 0. Later commits change only this
record and the integration notes.
