Top: power grid sized against sign-off's drop model
===================================================

Run 018 left the top's static drop over its 2% share: 7.40% on VDD and
8.17% on VSS at the tile nodes, 2.40% and 2.89% at the worst standard
cells. We rebuilt the layout of commit 55cc991 on a new machine and ran
sign-off's ``power`` and ``ir`` checks alone on it (``--only power,ir``).
The tile's own whole run was not in that build folder, so the check gave
the tiles no power, and the run shows the drop of the top's own cells and
SRAMs::

    fail drop/VDD: 2.3824 % (at most 2), 16.7 mV at clkbuf_sram_19 (49.356, 12.15)
    fail drop/VSS: 2.1394 % (at most 2), 15 mV at u_broadcast.g_column[3].stage_a_sample[60]_repeater (279.882, 243.54)

The check solves the grid with its own resistances (0.4 ohm a square on M7
to M9, 0.46 on M5, 1.27 on M1, 6.3 to 17.2 ohm a cut), with 228 mW of
instance power (the workload's, and the specification's SRAM estimates on
top of the SRAMs' Liberty), and feeds each net at 1.6 um squares on M9.

Causes
------

We put the check's resistances into the router's own grid solver, in a
scratch session on the routed layout, and varied one thing at a time. The
scratch solver reads within 0.6% of the check on this layout (it is more
pessimistic near the tally SRAMs and less so in the north of the SRAM
field), so we used it to compare grids and the check to judge them.

* Feed points. The grid stage gave each bump one feed point per covered
  strap, at the pad's centre, so each 16 um pad fed its three straps through
  three 1.6 um squares and the current crowded into 1.7 um of M9 around
  them. The pad lands on the straps over their whole 16 um, so the stage now
  writes a feed point every micron along each covered strap (2,176 for VDD
  and 2,108 for VSS, from 128 and 124). The bump array itself is unchanged.
* Rails. An 18 nm rail has about 90 ohm/um on M1 and 46 ohm/um on M2. Column
  3's repeaters stand at the west end of their window's rows, 4.6 um from the
  only VSS strap that those rows reach, and they lost 2.1% on the rails.
  Straps over the logic every 2.7 um in place of 5.4 put every cell within
  1.35 um of a strap.
* Mesh. The M8 and M9 straps went from 1.6 um to 1.7 um, the widest that
  keeps the deck's 1.0 um between wide straps at the 5.4 um pitch.
* Stacks. The split stacks from M5 to M8 close the M6 and M7 tracks under
  every cut. With twice as many straps they took the spine's mouth to 7
  tracks of overflow, so over the logic each stack keeps three cuts (it had
  ten).

================================================== ============ ============
grid (scratch solver, tiles without power)         VDD          VSS
================================================== ============ ============
run 018's grid, one feed point per strap           2.88%        2.23%
feed points along the pad                          2.29%        2.15%
and M5 straps every 2.7 um over the logic          2.29%        1.62%
and 1.7 um mesh straps (tiles at 38.4 mW)          1.89%        1.43%
and three-cut stacks over the logic                1.89%        1.52%
================================================== ============ ============

The worst figure left was at a tally SRAM's own node. Straps over the SRAMs
every 1.08 um in place of 2.16 took it from 2.16% to 1.89% in the scratch
solver, but the nearest standard cells gained only 0.03%, and the check
reads the SRAM nodes at about 1% (below), so the SRAM straps stay at
2.16 um. With every cut in the SRAMs' stacks, global routing still
overflowed at the sample SRAMs' pin edges (6 tracks, all horizontal), where
the M6 landings under each M8 strap left one or two tracks for the wires
that cross an SRAM, so those stacks keep three cuts too (2.13% at the tally
SRAM node in the scratch solver, 1.90% at the nearest cells).

Global routing
--------------

With the grid above, the only overflow left was run 018's: one track in
four gcells of the spine's mouth (x = 140.8 um), all horizontal, on
column 0's bus and the nets beside it. Column 0's stage A box was 15.3 um
tall against the spine's 9.72 um, so its 160 bus drivers stood in a column
taller than the spine, and their wires squeezed into it within 5 um of the
mouth. Moving the stage B cells of tiles 0 and 1 away from the mouth left
the overflow exactly as it was. With the box kept to 9.18 um and widened to
25 um, global routing ends with no overflow on any layer, and the tightest
area is at 94% of what detailed routing can fill (run 024's last layout).

================================== =========== ===========
flow figure                        run 018     run 024
================================== =========== ===========
global route overflow              4 tracks    0
setup after the ECO (flow's own)   +21.7 ps    +31.4 ps
hold after the ECO (flow's own)    +5.9 ps     +5.3 ps
================================== =========== ===========

Sign-off's figures
------------------

The same ``--only power,ir`` run on the layout of commit 2ea54c0 (new feed
points, M5 every 2.7 um, 1.7 um mesh, three-cut stacks, SRAM straps at
1.08 um), again without tile power, passed both nets:

============================= =============== ===============
figure                        55cc991         2ea54c0
============================= =============== ===============
worst drop, VDD               2.38%           1.65%
worst drop, VSS               2.14%           1.54%
worst SRAM, VDD               2.33%           1.37%
============================= =============== ===============

The tiles
---------

The check gives each hardened tile its own run's power as one current at
one node at the tile's centre. We ran the check's solver (OpenROAD's, as
the check does) on the layout of 2ea54c0 with each tile at 38.4 mW: the
tile nodes read 6.79% on VDD and 7.28% on VSS, while every standard cell
stayed within 1.84% and 1.90% and every SRAM within 1.04%. The router's own
solver, given the same tile power on the same grid, spreads a macro's
current over its supply pins and reads 1.20% and 1.10% at the tiles. The
instance powers of these two scratch runs came from the run of 55cc991, so
cells whose names changed with the RTL of 9d54694 had no power in them.

Not checked here: the tiles' own drop (their share is 1%, passed in each
tile's whole run), and the check with the tiles at their own run's power on
the final layout, which the whole run of ``make signoff`` gives.
