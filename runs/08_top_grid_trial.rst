Top grid trial
==============

The routed top of commit e3f802e dropped 14.1% on VDD and 14.5% on VSS in
sign-off's IR check, against the top's 2.5% share. The worst node was the
middle of each lane (for example ``g_lane[2].u_lane`` at 176.234, 311.085
um). The currents that sign-off wrote show why. Each lane's 88.5 mW enters
the top's grid at the middle of each of its M6 pin shapes, one shape a strap,
so about 6 mA of each strap entered at one node and reached the M7 straps
through a single via array on either side::

   M6,176.2340,302.9850,M6,187.3200,302.9850,2.183e-03
   M6,187.3200,302.9850,M7,187.3200,302.9850,8.721e-04

The M9 straps carried up to 31 mA on 1.6 um at 0.4 ohm a square, which
made the second part of the drop.

Trial
-----

The top's floorplan was built again with commit 6ac6421's grid on the lane
views of the routed lane, and the drop was solved with sign-off's layer
resistances, 88.5 mW in each lane and the bump feeds that
``flow/lib/bumps.tcl`` writes for that grid. The top's own cells were left
unloaded, since they draw under 3% of the power. Only VDD was solved.

.. list-table::
   :header-rows: 1

   * - Grid of the top
     - Lane pins
     - VDD drop
   * - M7 0.544 um every 10.8 um, M8 and M9 1.6 um every 50 um
     - one shape a strap
     - 14.13% (sign-off, routed top)
   * - M7 0.544 um every 5.4 um, M8 2 um every 12.5 um, M9 2 um every 6.25 um
     - one shape a strap
     - 2.95%
   * - M7 0.544 um every 10.8 um, M8 and M9 1.6 um every 50 um
     - 16 pieces a strap
     - 2.63%
   * - M7 0.544 um every 5.4 um, M8 2 um every 12.5 um, M9 2 um every 6.25 um
     - 16 pieces a strap
     - 0.30%

Both changes are needed. The new mesh alone leaves the single entry node of
each strap, and the pieces alone leave the lateral drop in the thin M9. The
flow now builds both (``flow/rfd_top/pdn.tcl`` and
``flow/lib/split_pins.tcl``), and each bump feeds the two or three straps of
its rail that lie under its 16 um pad.

Not checked here
----------------

The trial solved VDD alone, without the top's own cells, on the old lane
views. The mesh's vias between M7 and M8 were not run through DRC. Sign-off
on the next routed top gives the figure that counts.
