Sign-off from a clean checkout of 22c1438: five slack items of the lane
=======================================================================

``make signoff`` was run from a clean checkout of commit 22c1438 (the RTL
frozen at 7e0b331, the flow of b2eaeba) on two machines. Both failed the
lane's sign-off (``signoff run signoff/rfd_lane.toml``) on the same
items, none of which the pending list covered then::

  rfd_lane:slack:setup/func/SS: -0.002292 ns (at least 0), u_scatter/g_stream[7].u_packer/slot0_count[0]$_SDFF_PN0_/QN to u_banks/g_bank[3].u_queue/entry_data[0][108]$_DFFE_PP_/D; 1 of 22561 endpoints miss, by 0.002292 ns in all
  rfd_lane:slack:hold/func/FF: -0.008507 ns (at least 0), scan_in[6] to u_banks/g_bank[0].u_queue/entry_address[3][3]$_DFFE_PP_/SI; 3 of 22569 endpoints miss, by 0.01099 ns in all
  rfd_lane:slack:setup/mbist/SS: -0.002292 ns (at least 0), u_scatter/g_stream[7].u_packer/slot0_count[0]$_SDFF_PN0_/QN to u_banks/g_bank[3].u_queue/entry_data[0][108]$_DFFE_PP_/D; 1 of 22561 endpoints miss, by 0.002292 ns in all
  rfd_lane:slack: 2 more items fail

These lines are all that was read of that run. Its logs, databases and
reports are not kept here, so the routed ECO's own figures, the two
further items' names and figures, and the figures of the checks that
passed are not known. No other failing item of the lane was named. The
lane's sign-off comes first in ``make signoff``; nothing was read of the
lane's views, the top's stages and sign-off or the own checks, which
follow it.

What the items are
------------------

Setup at SS misses by 2.3 ps in func and in mbist, which share every
figure of the constraints, on one endpoint: a packer's slot count of
stream 7 into a data bit of bank 3's write queue. The routed ECO
(``ECO=vt``) speeds a path up only by swapping its cells, or the clock
driver of one of its registers, to a faster threshold voltage; it adds and
resizes no cell, and it left this path.

Hold at FF misses by 8.5 ps in func on three endpoints, 11.0 ps in all,
the worst from the scan input ``scan_in[6]`` into the scan input pin of
a flop of bank 0's write queue. A path from a scan input is timed alike
in func, mbist and shift: the input's hold budget is 0 ps in each, and
in func and mbist its setup is false. The two further items are
therefore taken to be hold at FF in mbist and in shift; that is a
reading of the constraints, not of the run. The global-route stage
repairs hold to 10 ps on these paths (``HOLD_SLACK_MARGIN``), and to
35 ps only on paths from the ingest inputs; the routed ECO slows a path
only by threshold swaps and adds no cell.

Read here on a lane built again
------------------------------

``make grt-lane`` with the default ``FLOW_THREADS`` (6), the thread count
that ``make signoff`` uses unless told otherwise, built the lane from
synthesis to its global route on e3c5933, whose flow is that of 22c1438,
in 1 h 14 min. The global route has no overflow (32.36% usage); setup is
-29.4 ps (``u_walker/kind_q[2]`` into a clock gate's enable), hold
-4.0 ps (``ing_valid`` into ``u_ingest/ready_q``), 88,849 cells. A
script in the flow's timing view (both corners loaded, global-route
parasitics) read the worst hold path from each scan input::

  scan_in[2]  10.4 ps    scan_in[5]  18.9 ps    scan_in[1]  62.2 ps
  scan_in[7]  11.3 ps    scan_in[4]  20.8 ps    scan_in[0]  70.2 ps
  scan_in[6]  12.9 ps    scan_in[3]  39.2 ps

Five of the eight keep less than 21 ps at global route, which the
detailed route and the routed ECO must not take away; the ingest inputs,
with 35 ps asked of them, lost 25.4 ps or more between the global route
and the routed layout of runs 28.

This database is not the one of the clean-checkout run: here
``scan_in[6]`` leads to ``u_banks/g_bank[0].u_queue/entry_data[3][122]``,
and the setup path of that run holds 187.7 ps. The layout depends on the
thread count. The tree stage's hold repair put in 2,040 hold buffers at 6
threads, 336 at 8 (runs 29) and 100 at 10 (a start here, stopped after the
tree stage), and the ingest clock gates moved by other numbers of levels
and delay buffers. So a run repeats another only at the same
``FLOW_THREADS``, and the clean-checkout run's thread count is not known
here.

Routed here
~~~~~~~~~~~

``make final-lane FLOW_THREADS=14`` took that global route on: the
detailed route took 1 h 40 min and ended with no violation (33,489,
7,355, 6,297, 234, 15, 15, 5 and 0 after its passes). The routed ECO
(``ECO=vt``) read setup -44.1 ps and hold -3.1 ps before it, swapped 469
cells (189 for setup, 322 for hold) and ended at setup +3.1 ps and hold
-0.8 ps, its hold rounds stopping with 24 paths under 10 ps and no cell
left to swap. ``signoff run signoff/rfd_lane.toml --only
parasitics,slack,electrical -j 12`` on that final database::

  PASS  parasitics   3 of 3 items passed
  PASS  electrical   19 of 19 items passed
  FAIL  slack        51 of 55 items passed
    fail hold/func/FF:  -0.000785 ns, scan_in[6] to u_banks/g_bank[0].u_queue/entry_data[3][122]$_DFFE_PP_/SI; 1 of 22569 endpoints miss
    fail hold/mbist/FF: the same path and figure
    fail hold/shift/FF: the same path and figure, 1 of 33780 endpoints
  figures: setup_slack_ns=0.003094 hold_slack_ns=-0.000785

Setup passes on this layout, so the row for setup had nothing under it
here (signoff failed that row, as it must). Hold misses at FF in func,
mbist and shift alike on one path from a scan input, which bears out the
reading of the constraints above: the scan-input paths are the ones
that the routed ECO leaves.

Listed
------

Both stood in ``signoff/pending`` as misses with these figures, under
``rfd_lane:slack:setup/*/SS`` and ``rfd_lane:slack:hold/*/FF``, until
commit 4ffd05d removed them (runs 31). No run here repeated them: the
lane routed here differs in its layout.
