Top floorplan and power grid
============================

The top is a 404.8 um by 247.3 um block. Its west third holds the port
registers, the 24 SRAMs and the logic that feeds the tiles, and its east two
thirds hold the eight correlator tiles in two rows of four. A 9.7 um spine runs
east between the two tile rows and carries the broadcast to every tile. The
numbers below come from the floorplan stage (``flow/top/floorplan.py``), which
derives them from the SRAM and tile LEFs and from the synthesized area, so
they move when the tile does. They are given here for the tile of the first
tile run, 59.18 um by 116.64 um with its pins on the south edge.

.. image:: acq_top_placed.png
   :width: 100%

The picture is the placed top, made by ``make acq_top-picture``.

Outline
-------

From west to east the core is cut into four strips. The height is set by the
tile rows.

================ ========= =====================================================
strip            width um  holds
================ ========= =====================================================
port strip       15.12     port registers, configuration and capture logic
SRAM field       88.13     16 sample SRAMs, 8 tally SRAMs and their channels
feeder strip     30.67     lane pipeline, derotators, stage A of the broadcast
tile block       266.54    4 tile columns 69.12 um apart, 9.94 um channels
================ ========= =====================================================

The core is 400.46 um by 243.00 um, with 2.16 um between core and die on
every side. The height is two tiles and the spine (2 x 116.64 + 9.72). The
spine takes the largest whole number of row pairs under 10 um, because the
specification holds every channel between tiles to 10 um at most. The tile
columns are spaced on the 0.432 um grid, rounded down, which leaves 9.94 um
between them.

The feeder strip is at least 30 um wide, enough for stage A at the west end of
the spine and for the 16 lane pipelines next to it. The stage widens it only
where the synthesized area at 60% would not fit the other strips and
channels. With 33,279 cells (4,911 um2) it does not. The macros take 68% of
the core, so the logic is sparse: global placement put 5,816 um2 of cells
into 16,444 um2 of rows.

SRAM field
----------

Every SRAM has its pins on its west edge (M4), so the SRAMs stand in pairs
whose pin edges face a shared channel, the west one mirrored (MY). The sample
SRAMs form four columns and four rows. Bank 0 takes the two north rows and
bank 1 the two below, with SRAM ``s`` of a bank in column ``s mod 4`` and
SRAMs ``s`` and ``s + 4`` one above the other, because the lane select picks
one of those two. Columns 0 and 1 face one channel and columns 2 and 3 the
other, so all four SRAMs that feed a lane group meet in one channel, where
their read-data registers and lane select sit.

The tally SRAMs stand in one row at the south edge of the core, in four pairs
with a 5.03 um channel each. A tally SRAM has 75 pins on its 42 um edge
against 140 on a sample SRAM, and the tally logic sits in the channel above
the row. The tally pairs set the field width at 88.13 um. The sample columns
spread to the same width, which gives their two channels 10.50 um each.

Between the rows there are three horizontal channels. The 15.41 um channel
between the banks is level with the spine and holds the capture and search
control logic, and the 15.36 um channel under bank 1 holds the tally,
threshold and hand-off logic near the hof pins. Rows keep 1.08 um from every
macro, and the 1.08 um gaps inside a bank hold no rows.

Tiles and spine
---------------

Tile ``T`` stands in column ``T / 2``, with even tiles in the north row. The
tile's pins are on its south edge, so the north row stands unturned (R0) and
the south row is mirrored about the x axis (MX), which turns both rows' pins
to the spine. The floorplan stage reads the pin edge from the tile's LEF and
mirrors whichever row would face away from the spine.

The channels between tiles carry only wires and hold no rows. The spine holds
28 rows. Stage B of each tile is held in a region along the tile's pin edge,
as deep as half density needs for its 156 registers (3.24 um including the
1.08 um halo), so the middle of the spine stays open for the result path and
for repair buffers. Stage A, 688 registers for the four columns, is held in a
15 um by 33 um region at the east edge of the feeder strip, centred on the
spine.

Pins
----

The pin order is described in "Pin order of acq_top". The sample bus sits in
the north half of the west edge and the hand-off port in the south half, each
bus centred in its half with its pins 1.08 um apart. clk and rst_n sit on the
spine's centre line. On the south edge the scan outputs and scan_en sit under
the feeder strip and each chain's input under the tile column it enters.

Power grid
----------

The top carries power on M8 and M9 and joins the rails, the SRAM pins and the
tiles' M5 supply pins from there.

======== ============= ============ ============================================
layer    width um      pitch um     use
======== ============= ============ ============================================
M1, M2   0.018         row          rails on every row
M5       0.12          5.4 per net  straps over the logic, from the rails to M8
M5       0.12          2.16 per net straps over each SRAM, across its M4 pins
M8       1.6           5.4 per net  mesh, horizontal
M9       1.6           5.4 per net  mesh, vertical, and the block's supply pins
======== ============= ============ ============================================

The straps of the two nets alternate, 2.7 um apart. Stacks from M5 to M8 use
a cut pitch of 0.078 um and the M8 to M9 vias 0.114 um, which the deck's via
spacing needs. Over the logic and the SRAMs the stacks take full cut arrays.
Over a tile each stack keeps two rows of cuts, because its M6 landing pads
close the M6 tracks they touch and the broadcast and result buses run on M6
over the tiles. The grid touches 153 of the 1,822 M6 tracks over a tile,
which leaves about 3,340 over both rows for about 1,400 bus wires.

Bumps and static drop
---------------------

The block sits under a 40 um bump array, VDD and VSS alternating in a
checkerboard from a VDD bump at (20, 20) um. On this die that is 30 bumps per
net, and each net's nearest bumps are 56.6 um apart on the diagonal. Each bump
has a 16 um pad, which feeds the M9 straps of its net that it covers. The grid
stage writes the pads (``bumps_VDD.vsrc``, ``bumps_VSS.vsrc``) and their feed
points on M9 in sign-off's form (``power_sources.toml``, 96 points for VDD and
99 for VSS) into the top's reports.

The top's share of the static drop is 2% of the supply, 14 mV at 0.7 V. Our
estimate counts the following loads, all of them estimates:

=================== ======== ===================================================
load                mW       basis
=================== ======== ===================================================
16 sample SRAMs     64       4 mW each, the specification's estimate
8 tally SRAMs       16       2 mW each, the specification's estimate
8 tiles             112      2 W/mm2 over 59.2 x 116.6 um, until the tile's power
top logic           55       default activity, slow-corner Liberty
total               247      353 mA at 0.7 V
=================== ======== ===================================================

With these loads on the placed top, the drop estimate (``make acq_top-ir``)
reads 1.22% on VDD and 1.26% on VSS. It moves by about 0.2 points from one
placement to the next, with the density of the feeder logic. The same grid fed from a 60 um array
read 2.19%, over the share, so 40 um is about the widest pitch that fits with
room for a higher tile power. The first grid, a 10.8 um mesh with two cut rows
in every stack, read 3.08% at 40 um, and still 2.5% at 20 um. That showed the
drop was in the stacks under the dense feeder and channel logic rather than
in the mesh, and the full cut arrays off the tiles and the 5.4 um mesh fixed
it.

What is not covered yet
-----------------------

These figures rest on the SRAMs' estimates, the tiles' planned power density
and default activity, so they are estimates. Sign-off's own drop check, with
each tile's power from its own run and the workload's activity, has not been
run on the top. The grid's spacing rules are checked only by the router's
checker and the deck, after routing, which the top has not reached. Global
routing congestion over the tile rows is not judged yet either.
