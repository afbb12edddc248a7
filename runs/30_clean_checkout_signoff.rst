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

Listed
------

Both stand in ``signoff/pending`` as misses with these figures, under
``rfd_lane:slack:setup/*/SS`` and ``rfd_lane:slack:hold/*/FF``. The
flow is unchanged, so a run that repeats these items ends the lane's
sign-off open on them, not failed. No run here has repeated them: the
lane's detailed route alone takes about 4 h at 14 threads (runs 28).
