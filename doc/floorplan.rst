Top floorplan, power grid and back end
======================================

The top is a 432.4 um by 274.3 um block. Its west third holds the port
registers, the 24 SRAMs and the logic that feeds the tiles, and its east two
thirds hold the eight correlator tiles in two rows of four. A 9.7 um spine runs
east between the two tile rows and carries the broadcast to every tile. The
numbers below come from the floorplan stage (``flow/top/floorplan.py``), which
derives them from the SRAM and tile LEFs and from the synthesized area, so
they move when the tile does. They are given here for the routed tile of 40
correlators, 66.10 um by 130.14 um with its pins on the south edge.

.. image:: acq_top_routed.png
   :width: 100%

The picture is the routed top without its M8 and M9 mesh, made by ``make
acq_top-picture``. The broadcast buses show as the light blue bands of M6
over the tile rows on either side of the spine.

Outline
-------

From west to east the core is cut into four strips. The height is set by the
tile rows.

================ ========= =====================================================
strip            width um  holds
================ ========= =====================================================
port strip       15.55     port registers, configuration and capture logic
SRAM field       88.13     16 sample SRAMs, 8 tally SRAMs and their channels
feeder strip     30.24     lane pipeline, derotators, stage A of the broadcast
tile block       294.19    4 tile columns 76.03 um apart, 9.94 um channels
================ ========= =====================================================

The core is 428.11 um by 270.00 um, with 2.16 um between core and die on
every side. The height is two tiles and the spine (2 x 130.14 + 9.72). The
spine takes the largest whole number of row pairs under 10 um, because the
specification holds every channel between tiles to 10 um at most. The tile
columns are spaced on the 0.432 um grid, rounded down, which leaves 9.94 um
between them.

The feeder strip is at least 30 um wide, enough for stage A at the west end of
the spine and for the 16 lane pipelines next to it. The stage widens it only
where the synthesized area at 60% would not fit the other strips and
channels. With 34,248 cells (5,037 um2) it does not. The macros take 72% of
the core, so the logic is sparse: the synthesized cells fill 15% of the
32,732 um2 left around the macros.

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

Between the rows there are three horizontal channels. The 28.90 um channel
between the banks is level with the spine and holds the capture and search
control logic, and the 28.90 um channel under bank 1 holds the tally,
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
as deep as half density needs for its 160 registers (2.97 um including the
1.08 um halo), so the middle of the spine stays open for the result path and
for repair buffers.

Stage A has 180 registers for each tile column. Each column's registers are
held in a box 15 um wide at the east edge of the feeder strip, as tall as half
density needs (8.7 um). Column 0's box is centred on the spine. The others
stand level with the tile row that their bus crosses: column 1 at 0.35 and
column 3 at 0.70 of the tile height above the spine, column 2 at 0.35 below
it. The inverter after each stage A register (SDFH has only QN) is the bus
driver. It is held in the same box, sized to INVx8, and its net to stage B is
kept from repair, so the bus leaves the box on M6 over a tile row and drops
on M7 into the spine at its own column. A net of up to 250 um over a tile
has no rows under it, and repair would otherwise put its buffers into the
spine's mouth, which then overflows (run 009).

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
over the tiles. On the first tile the grid touched 153 of the 1,822 M6 tracks
over a tile, and the taller tile keeps that share.

Bumps and static drop
---------------------

The block sits under a 40 um bump array, VDD and VSS alternating in a
checkerboard from a VDD bump at (20, 20) um. On this die that is 39 bumps for
VDD and 38 for VSS, and each net's nearest bumps are 56.6 um apart on the
diagonal. Each bump
has a 16 um pad, which feeds the M9 straps of its net that it covers. The grid
stage writes the pads (``bumps_VDD.vsrc``, ``bumps_VSS.vsrc``) and their feed
points on M9 in sign-off's form (``power_sources.toml``, 128 points for VDD
and 124 for VSS) into the top's reports, which the top's sign-off
configuration includes.

The top's share of the static drop is 2% of the supply, 14 mV at 0.7 V. Our
estimate counts the following loads, all of them estimates:

=================== ======== ===================================================
load                mW       basis
=================== ======== ===================================================
16 sample SRAMs     64       4 mW each, the specification's estimate
8 tally SRAMs       16       2 mW each, the specification's estimate
8 tiles             136      2 W/mm2 over 66.1 x 130.1 um, until the tile's power
top logic           143      default activity, slow-corner Liberty, routed top
total               359      513 mA at 0.7 V
=================== ======== ===================================================

With these loads on the routed top, the drop estimate (``make acq_top-ir``)
reads 2.74% on VDD and 3.03% on VSS, over the share. The worst points lie in
the SRAM field and the feeder strip (2.0% to 2.7% in every 40 um square west
of the tiles), while the tile block stays near 0.5%. On the placed 32-correlator
top, before the clock tree and its repairs, the top's own logic drew 55 mW at
the same default activity and the drop read 1.22%. The logic figure has grown
2.6 times with the tree, the hold buffers and the wider code bus, and it rests
on a default activity rather than the workload's, so sign-off's drop check,
with the workload's activity, decides whether the grid over the west third
must be made denser. On the 32-correlator placement a 60 um array read 2.19%,
so 40 um is the widest pitch that can fit. The first grid, a 10.8 um mesh with two cut rows
in every stack, read 3.08% at 40 um, and still 2.5% at 20 um. That showed the
drop was in the stacks under the dense feeder and channel logic rather than
in the mesh, and the full cut arrays off the tiles and the 5.4 um mesh fixed
it.

Scan chains
-----------

The sixteen chains are stitched by location after global placement, by the
tile's stitch script with the top's settings. Chain ``c`` leaves tile
``c / 2`` by that tile's ``scan_out[c mod 2]`` and then runs through two
slices of top flops, cut by x, one from each end of the block: chain 0 takes
the westmost and the eastmost slice, chain 15 the two in the middle. The
slice farther from the chain's ``scan_out`` pin comes first, and each slice is
walked in eight columns towards that pin, so every chain ends near its pin
under the feeder strip. With one slice per chain the eastern chains ended
among the stage B registers, up to 300 um from their pins, and missed the
functional-mode output budget. The tile gives its chain 0 the odd flop, so the
top's odd chains take the leftover flops first. On the 40-correlator top that
is 512 or 513 top flops a chain, and every chain is 4,429 flops long within
one. Neither stage of the reset synchronizer may end a chain.

Clock tree
----------

The clock enters at the middle of the west edge, on the spine's centre line.
The tree is built from LVT buffers (BUFx24 at the root, BUFx4 to BUFx16f
below), with the clock wires estimated on M4 and M5, the layers its trunks
are held to, so that the trunks keep clear of the M6 tracks of the buses.

The tiles' clk pins are sinks with the tile's own insertion delay from its
Liberty view (200 to 270 ps at the slow corner and 125 to 160 ps at the fast
one, by the clock's slew), and the tree reaches them that much earlier than
the top's registers. This sets the top's latency:

============================== ============ ============
sinks                          slow corner  fast corner
============================== ============ ============
tile clk pins                  about 205 ps about 130 ps
tile registers (with insertion) 418 ps      269 ps
top registers and SRAMs        up to 572 ps up to 401 ps
============================== ============ ============

The figures include the 5% derates. The tree builder reports 34.4 ps of
skew among the top's registers before routing, inside its bound of 35 ps,
which may be spent on the derotators' multiply paths. With registers near
500 ps of latency, the derates cost about 50 ps on every path whose clocks
part early in the tree.

The 24 SRAMs are taken off the clock net before the tree is built, so that
the tree builder does not give them a tree of their own. Each is then hung
on the register tree next to the leaf that clocks most of the registers
within two cells of its pins, through a BUFx12f of its own fed from that
leaf's parent net, since its 25 fF clock pin would slow a whole leaf.

After the tree the constraints are read again, so the port budgets count from
the tree's mean arrival, and setup and hold are repaired in four scenes:
functional mode and scan shift, each at the slow and the fast corner. Hold in
the shift scenes is what pads the scan paths between neighbouring flops
(3,008 hold buffers on the 40-correlator top).

Routing and the final layout
----------------------------

Signals route on M2 to M7 and the clock trunks on M4 and M5. The global
route keeps half of M2's capacity and 70% of M3's for the cells' own pins and
80% of the layers above. Its congestion map (``groute_congestion.ppm`` in the
top's reports) is drawn from the router's own demand and capacity. The
detailed route and the antenna check follow (the kit's LEF gives no antenna
rules), then an ECO on the extracted wires that repairs setup and the ends
that miss hold and routes the touched nets again, then fillers of both
flavours. The final stage writes the DEF, the netlist, the SPEF and an
abstract LEF, and the GDS is merged from the kit's cell layouts and the tile's
own GDS. The SRAMs have no layout in the kit and stay as their LEF's pin
shapes, which sign-off treats as black boxes. The top's own pins are copied
from the pin datatype to the drawn one, where the deck looks for metal.

What is not covered yet
-----------------------

The drop figures rest on the SRAMs' estimates, the tiles' planned power
density and default activity, so they are estimates. Sign-off's own drop
check, with each tile's power from its own run and the workload's activity,
has not been run on the top. The routed top's timing, electrical and clock
figures and its open items are in run 011 and in signoff/pending.
