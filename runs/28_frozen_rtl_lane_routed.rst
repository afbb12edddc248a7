Lane of the frozen RTL routed, timing sign-off open by 3.7 and 9.7 ps
=====================================================================

The lane of the RTL frozen at 7e0b331 was taken from its global route
(runs 27) through detailed routing, extraction, the routed ECO
(``ECO=vt``) and the final stages with the flow of 7c0ba23. Sign-off's
timing groups were run on the result; the whole sign-off, the lane's
views from the routed database and everything at the top that rests on
them are still to be run.

Detailed route
--------------

``make final-lane FLOW_THREADS=14`` on commit 65ca999, alone on the
machine: the detailed route took 3 h 59 min (peak 33.7 GB) and ended
with no violation. Violations after each pass::

  pass 0   36307     pass 3   329     pass 6 (guides)     3
  pass 1    7812     pass 4    50     pass 7 (guides)     3
  pass 2    6962     pass 5 (guides) 4   pass 8 (stubborn)  0

The first three passes match the unfinished route of runs 27 (36,307,
7,812, and 7,327 at 40% of the third pass).

Routed ECO
----------

The ECO (``ECO=vt``, 5 min) reads the extracted parasitics into both
corners with no mode named, as the log of the filler stage shows::

  eco: before setup -46.1 ps, hold -16.0 ps
  eco: slew round 1, 0 nets over 304.0, 0 drivers swapped faster
  eco: setup round 12, 1 paths under 5 ps, 1 cells swapped faster
  eco: hold round 6, 54 paths under 10 ps, 0 cells swapped slower
  eco: 283 cells swapped by threshold voltage (0 for slew, 101 for setup, 224 for hold), 80311 nets keep their wires
  vt_swap: 24914 SLVT of 83150 cells (30.0%), 22450 allowed
  vt_swap: 21914 SLVT of 83150 cells (26.4%) after 3000 trades
  eco: after, with the routed parasitics setup -3.7 ps, hold -8.9 ps

The setup rounds stopped at their limit of twelve while each still
swapped a cell, and the hold rounds stopped with nothing left to swap:
the worst hold path, ``ing_data[113]`` into
``u_ingest/tail_data_q[113]``, runs through four hold buffers that are
already RVT, the slowest threshold.

Sign-off's timing groups
------------------------

``signoff run signoff/rfd_lane.toml --only parasitics,slack,electrical -j 6``
on the final database (10 min)::

  PASS  electrical   19 of 19 items passed
  PASS  parasitics   3 of 3 items passed
  FAIL  slack        49 of 54 items passed
    fail setup/func/SS: -0.003673 ns, u_scatter/g_stream[1].u_packer/slot0_end$_SDFF_PN0_/QN to u_banks/g_bank[0].u_queue/entry_data[0][83]$_DFFE_PP_/D; 1 of 22561 endpoints miss
    fail hold/func/FF: -0.00967 ns, ing_data[113] to u_ingest/tail_data_q[113]$_DFFE_PP_/D; 3 of 22569 endpoints miss, by 0.01057 ns in all
    (the same two misses in mbist, and the hold miss in shift)

Sign-off agrees with the ECO's view to a picosecond. A session that
loads one corner alone reads -17.9 ps of setup at SS on
``ing_data[44]``: the input budgets count from the register nearest the
mean arrival at every loaded corner, and with one corner loaded that is
another register, 25.4 ps later at SS.

The three hold misses are ``tail_data_q[113]`` (-9.7 ps),
``head_data_q[113]`` (-0.6 ps) and
``u_banks/g_bank[2].u_queue/entry_address[3][0]`` at its scan input
(-0.3 ps). A probe on the final database, in the ECO's timing view,
swapped cells by hand without changing the flow:

- the three LVT buffers between the ingest clock gate's tree and
  ``tail_data_q[113]`` (``port_skew_4511399``, ``port_skew_2911383``,
  ``clkbuf_4_15_0_u_ingest/_0736_``) to SLVT: hold -8.9 to -4.2 ps, their
  five registers keeping 38.2 ps of setup;
- then the buffer ahead of that clock gate (``u_ingest/ingest_skew_211404``)
  to SLVT: hold -1.3 ps, but the 138 registers behind the gate keep only
  1.3 ps of setup and 6.0 ps of hold;
- ``tail_data_q[113]`` itself as LVT or SLVT: hold worse (-7.5, -5.4 ps);
- the launching leaf buffer of the setup miss (``clkbuf_leaf_116_core_clk_regs``)
  to SLVT: setup -3.67 to -3.66 ps, since other registers launch into
  the same endpoint.

So threshold swaps alone do not close the hold miss on
``tail_data_q[113]``; a delay on that input net, or a later capture
clock for its bit alone, is needed.

Own checks
----------

``make cells-lane CELLS_STAGE=6_final``: 83,150 cells, 26,776 LVT
(32.2%), 34,460 RVT (41.4%), 21,914 SLVT (26.4%).

``make check-routed-lane``::

  check: lane: 83150 cells, 11400 um2 of cells, 5969 um2 of macros, 31508 um2 of core
  check: FAIL check_routed_lane_utilization: utilization 55.1%, target 53.0% within 1.5 points
  check: PASS check_routed_lane_slvt: SLVT 21914 of 83150 cells, 26.4%, limit 28.0%

The repairs of the frozen RTL and its hold buffers take the lane from
78,793 cells (53.2%, runs 21) to 83,150 in the same outline, 0.6 points
over the band.

.. image:: lane_frozen_rtl_routed.png
   :alt: The lane of this run after its final stages, cells coloured by unit (flow/lib/dump_placement.tcl and flow/lib/picture.py on 6_final.odb)

Top
---

The top's detailed route on its global route of runs 27 (the first step
of ``make route-top``, run alone at 8 threads; the lane's LEF is
unchanged) started when the lane's route ended, beside the lane's ECO, its
final stages and the probes. It took 1 h 22 min (peak 23.2 GB) and ended
with no violation (7,939, 1,075, 713, 17, 4, 4 and 0 after its passes).
The top's ECO, which reads the lane's views, waits for the lane's timing,
so the top has a detailed route and nothing after it.

Not run
-------

The lane's whole sign-off, its views from the routed database, the top's
extraction, ECO, final stages and sign-off, flat timing, ``make
mbist-netlist``, the scan shift checks, ``make handoff`` and the release.
