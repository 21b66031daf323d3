Top floorplan, power grid and back end
======================================

The top is a block of about 420 um by 261 um. Its west third holds the port
registers, the 24 SRAMs and the logic that feeds the tiles, and its east two
thirds hold the eight correlator tiles in two rows of four. A 9.7 um spine runs
east between the two tile rows and carries the broadcast to every tile. The
numbers below come from the floorplan stage (``flow/top/floorplan.py``), which
derives them from the SRAM and tile LEFs and from the synthesized area, so
they move when the tile does. They are those of run 036, the layout of
release 1.1, whose tile is 63.072 um by 123.660 um with its pins on the south
edge. Release 1.0 (runs 027 and 031) is given where the text compares.

.. image:: acq_top_routed.png
   :width: 100%

The picture is the routed top of release 1.1 without its M8 and M9 mesh,
made by ``make acq_top-picture``. Drawn again from a copy of run 036's
layout, it matches the committed picture pixel for pixel. The broadcast
buses show as the light blue bands of M6 over the tile rows on either side
of the spine.

Outline
-------

From west to east the core is cut into four strips. The height is set by the
tile rows. The widths are those of run 036.

================ ========= =====================================================
strip            width um  holds
================ ========= =====================================================
port strip       15.12     port registers, configuration and capture logic
SRAM field       88.13     16 sample SRAMs, 8 tally SRAMs and their channels
feeder strip     30.67     lane pipeline, derotators, stage A of the broadcast
tile block       282.10    4 tile columns 73.01 um apart, 9.94 um channels
================ ========= =====================================================

The core is 416.02 um by 257.04 um and the die 420.34 um by 261.36 um, with
2.16 um between core and die on every side. The height is two tiles and the
spine (2 x 123.66 + 9.72). Release 1.0's taller and wider tile gave a die of
430.70 um by 273.24 um. The spine takes the largest whole number of row
pairs under 10 um, because the specification holds every channel between
tiles to 10 um at most. The tile columns are spaced on the 0.432 um grid,
rounded down, which leaves 9.94 um between them.

The feeder strip is at least 30 um wide, enough for stage A at the west end of
the spine and for the 16 lane pipelines next to it. The stage widens it only
where the synthesized area at 60% would not fit the other strips and
channels. With the 36,100 synthesized cells (5,293 um2) of run 036 it does
not, and the stage gives it 30.24 um. The core width is then rounded up to
the 0.432 um grid and the tile columns are placed from the east edge, so the
0.43 um of rounding falls to the feeder strip. The macros take 71% of the
core, so the logic is sparse. The synthesized cells fill 17.4% of the
30,492 um2 left around the macros, and the 48,560 placed cells (7,459 um2)
fill 24% (run 036). In release 1.0 the same figures were 37,055
synthesized cells, 16.5% of 32,538 um2, and 48,718 placed cells (run 031).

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

The height that the SRAMs leave is split between two horizontal channels,
one above bank 1 and one below it. The 22.46 um channel between the banks
holds the capture and search control logic. Its south edge is 16.1 um north
of the spine, whose mouth is level with the north row of bank 1. The
22.37 um channel under bank 1 holds the tally, threshold and hand-off logic
near the hof pins. Both heights follow the tile's height (28.37 and
28.32 um with release 1.0's tile). Rows keep 1.08 um from every macro, and
the 1.08 um gaps inside a bank hold no rows.

Tiles and spine
---------------

Tile ``T`` stands in column ``T / 2``, with even tiles in the north row. The
tile's pins are on its south edge, so the north row stands unturned (R0) and
the south row is mirrored about the x axis (MX), which turns both rows' pins
to the spine. The floorplan stage reads the pin edge from the tile's LEF and
mirrors whichever row would face away from the spine.

The channels between tiles carry only wires and hold no rows, with one
exception. The north channel between columns 1 and 2 keeps 36 um of rows
level with column 3's stage A, where each of column 3's 180 bus nets gets a
BUFx12f half way to its tiles. Those buses run about 350 um, and without the
repeaters their far ends saw up to 571 ps of slew against the 320 ps limit
(run 017). The spine holds
28 rows. Stage B of each tile is held in a region along the tile's pin edge,
as deep as half density needs for its 160 registers (2.97 um including the
1.08 um halo), so the middle of the spine stays open for the result path and
for repair buffers.

Stage A has 180 registers for each tile column. Each column's registers and
their bus drivers are held in a box 15 um wide at the east edge of the
feeder strip, as tall as 40% density needs (15.3 um), because at half
density the repair's sizing filled a box to its last site. Every box stands
level with the tile row that its bus crosses: column 1 at 0.35 and column 3
at 0.70 of the tile height above the spine, column 2 at 0.35 and column 0
at 0.70 below it. Until release 2.0 column 0's box was centred on the spine,
0.54 um short of its height, so that its bus entered the spine as a band of
the spine's own height. Its 160 nets then shared the spine's mouth with the
results on their way west, and global routing ended a track or two over
there, in release 1.1, with ECO 1 and with release 2.0's spare cells (runs
036, 043 and 047). Its buses now cross tile 1 like the others, about 90 um
longer, which we estimate at 0.8 mW more from their wire at the
workload's activity (not measured apart). The inverter after each stage A register (SDFH has only QN) is the bus
driver. It is held in the same box, sized to INVx8, and its net to stage B is
kept from repair, so the bus leaves the box on M6 over a tile row and drops
on M7 into the spine at its own column. A net of up to 250 um over a tile
has no rows under it, and repair would otherwise put its buffers into the
spine's mouth, which then overflows (run 009). Column 3's repeaters and the
nets beyond them are kept the same way.

Pins
----

The pin order is described in "Pin order of acq_top". The sample bus sits in
the north half of the west edge and the hand-off port in the south half, each
bus centred in its half with its pins 1.08 um apart. clk and rst_n sit on the
spine's centre line. On the south edge every chain's scan_in and scan_out sit
side by side, with scan_en in the middle, centred on the east edge of the SRAM
field.

Power grid
----------

The top carries power on M8 and M9 and joins the rails, the SRAM pins and the
tiles' M5 supply pins from there.

======== ============= ============ ============================================
layer    width um      pitch um     use
======== ============= ============ ============================================
M1, M2   0.018         row          rails on every row
M5       0.12          2.7 per net  straps over the logic, from the rails to M8
M5       0.12          2.16 per net straps over each SRAM, across its M4 pins
M8       1.7           5.4 per net  mesh, horizontal
M9       1.7           5.4 per net  mesh, vertical, and the block's supply pins
======== ============= ============ ============================================

The straps of the two nets alternate, 2.7 um apart on M8 and M9, with the
deck's 1.0 um between wide straps, so 1.7 um is the widest strap at this
pitch. Stacks from M5 to M8 use a cut pitch of 0.078 um and the M8 to M9
vias 0.114 um, which the deck's via spacing needs. Over the logic and the
SRAMs the stacks from M5 to M8 are split into single cuts on M6 and M7,
0.16 um apart, each with a landing of its own. A whole via array under a
wide M8 strap would leave an M6 landing as tall as the strap, and the deck
allows 0.64 um (run 017). Each landing closes the M6 and M7 tracks it sits
on, so over the logic a stack keeps three cuts and over a tile two, which
leaves the spine and the tile rows the M6 tracks of the buses. Over the
SRAMs the stacks keep three cuts as well, because with every cut global
routing overflowed at the sample SRAMs' pin edges (run 024).

The rails decide the spacing of the M5 straps. An 18 nm rail has about
90 ohm/um on M1 and 46 ohm/um on M2 in sign-off's resistances, and column
3's repeaters, 4.6 um from the one strap that their rows reached, lost 2.1%
on their rails alone at a 5.4 um pitch (run 024). At 2.7 um no cell is more
than 1.35 um from a strap.

The unused read-data bits 30 and 31 of each tally SRAM get an M4 stub of
0.072 um in the global route stage, so that the SRAM's 24 nm pin does not
stand alone under the deck's 44 nm width.

Bumps and static drop
---------------------

The block sits under a 40 um bump array, VDD and VSS alternating in a
checkerboard from a VDD bump at (20, 20) um. On this die that is 39 bumps for
VDD and 38 for VSS, and each net's nearest bumps are 56.6 um apart on the
diagonal. Each bump has a 16 um pad, which lands on the M9 straps of its net
that it covers over their whole 16 um. The grid stage writes the pads
(``bumps_VDD.vsrc``, ``bumps_VSS.vsrc``) and a feed point every micron along
each covered strap in sign-off's form (``power_sources.toml``) into the
top's reports, which the top's sign-off configuration includes. Run 036 has
1,878 points for VDD and 1,862 for VSS. The pads of the north row, centred
at y = 260 um, now reach past the ends of the M9 straps at the shorter die's
edge and feed 8 points a strap in place of 17, so release 1.0 had 2,108 a
net.

The top's share of the static drop is 2% of the supply, 14 mV at 0.7 V.
The grid carries these loads, which are the workload's power in the
sign-off power checks of release 1.1 (501.5 mW in all). The tile's figure
is its own whole run of run 036, and the top's come from sign-off's power
check run alone on a copy of run 036's build with that tile run beside it.

=================== ======== ======= ==========================================
load                mW       mA      basis
=================== ======== ======= ==========================================
24 SRAMs            177      253     their Liberty's own 97.1 mW, and the
                                     specification's estimates (4 mW a 256x64,
                                     2 mW a 256x32) added
8 tiles             274      391     34.2 mW each, the tile's own sign-off run
top logic           51       72      the workload's activity on the routed top
=================== ======== ======= ==========================================

Release 1.0 drew 538.1 mW, with 38.8 mW in each tile (runs 027 and 031).

The SRAM field is the densest load, about 250 mA on 24,000 um2, fed by about
ten bumps of each net, so 25 to 30 mA a bump. Sign-off's check uses 0.4 ohm
a square on M7 to M9, which makes the mesh of one net 0.4 x 5.4 / 1.7 =
1.27 ohm a square in each direction. Around a pad the drop grows with the
logarithm of the distance, and with the current taken in at one 1.6 um
point of each strap the first few microns of M9 cost about as much as the
rest of the path, which is why the feed points now run along the pad
(run 024). Away from the pads the mesh, the three-cut stacks and the rails
share the rest of the budget.

Sign-off's check gives each hardened tile its own run's power as one
current at one node at the tile's centre. There the figure is the spreading
drop of 49 mA around a point of the tile's M5 straps, 7.01% on VDD and
6.52% on VSS on release 1.1's layout (6.86% and 7.35% with 55 mA in
release 1.0, run 027), where the tile really draws its current over its
straps, eleven of VDD and twelve of VSS. The check was run alone on a copy
of run 036's build for these figures. We do not size the grid for that
node. Our own check (``make acq_top-ir``) solves the same grid with the
check's resistances and feed points and spreads each tile's current over
its M5 straps. On the same copy it reads 1.81% on VDD and 1.58% on VSS at
the cells and 1.92% and 1.59% at the SRAMs, within the top's 2% (1.86% and
1.64% at the cells in release 1.0, run 027).

Scan chains
-----------

The sixteen chains are stitched by location after global placement
(``flow/top/scan_stitch.tcl``). The top's scan flops are cut by x into 32
slices, and chain ``c`` owns slice ``c`` from the west and slice ``31 - c``,
so chain 0 takes the westmost and the eastmost slice and chain 15 the two in
the middle. Chain ``c`` starts at its scan_in pin, walks the west half of its
western slice, crosses its eastern slice towards tile ``c / 2``, runs through
that tile's chain ``c mod 2``, and comes back through the east half of its
western slice to its scan_out pin. The walks turn round at the flops nearest
the two pins, so both port paths are short.

The scan ports get half the period in functional mode. In the first layouts
each chain entered its tile straight from a pin under the tile column, and
the wires to the north tiles crossed a tile row with about 110 ps left, where
no buffer can stand (-98.6 ps placed, run 016). Now every long hop runs from
flop to flop, or between a flop and a tile pin, with a whole period. The
tile gives its chain 0 the odd flop, so the top's odd chains take the
leftover flops first, which keeps all sixteen within one flop of each other.
Neither stage of the reset synchronizer may end a chain.

Clock tree
----------

Each tile builds its own tree from its clk pin, which sits in the middle of
the tile's south edge. A BUFx24 root stands at the pin and drives a trunk up
the middle of the tile, its long axis, on M4 and M5. The trunk has a tap in
each of six bands about 21 um tall, and each tap clocks the free registers
and the clock gates of its band. Placement leaves the 24 clock gates in one
heap beside their enable logic, up to 90 um from their registers (run 019),
so they are moved to the middle of the registers they clock. A gate of more
than 200 registers becomes an ICGx8DC and the others ICGx4.

The trees behind the gates are built first and the trees below the taps
after them, so each tap's tree sees the delay behind its gates and holds its
free registers back to match. The tree builder does not balance one tap
against another, and the far end of the trunk arrives later than the near
end. The band next to the pin takes the deepest gated trees, the
noncoherent sum and result gates of 960 registers each, which makes up much
of that. The rest is evened out by sizing each tap in turn, from BUFx2 to
BUFx24, to the size that leaves the least spread between the taps' mean
arrivals.

Below the gates and the taps the builder clusters the leaves, up to 64
registers within 50 um each, from BUFx4, BUFx8, BUFx12f and BUFx16f. Its
own clusters were mostly BUFx12f leaves of about 30 registers. On release
1.0's placement the larger clusters took the tree from 431 to 348 buffers
and its power from 6.0 to 5.4 mW (run 035).

============================= ================== ================== ================== ==================
routed tile, SS               stock tree (018)   own trunk (019)    release 1.0 (027)  release 1.1 (036)
============================= ================== ================== ================== ==================
insertion delay               238.9 to 255.1 ps  196.2 to 217.6 ps  193.7 to 220.4 ps  182.6 to 210.3 ps
mean insertion delay          248.4 ps           207.5 ps           204.5 ps           198.7 ps
skew                          16.2 ps            21.4 ps            26.7 ps            27.7 ps
buffers and inverters                                               431                346
registers                                                           7,833              6,461
============================= ================== ================== ================== ==================

The first two columns are on the RTL before the rewrite of run 020. All
four are our clock check (``make check-clock LEVEL=acq_tile``) on the routed
tile, the last one on a copy of run 036's build. Each release has 24 clock
gates. Release 1.1 has 1,372 registers fewer, from the half sums and from
the single sample and code registers.

The top's clock enters at the middle of the west edge, on the spine's centre
line. Its tree is built by the tree builder from LVT buffers (BUFx24 at the
root, BUFx4 to BUFx16f below), with the clock wires estimated on M4 and M5,
the layers its trunks are held to, so that they keep clear of the M6 tracks
of the buses. The tiles' clk pins are sinks with the tile's own insertion
delay from its Liberty view (191.9 ps for a sharp edge at the slow corner
in run 036, 201.5 ps in release 1.0), and the tree reaches them that much
earlier than the top's registers, so that the tiles' registers and the
top's are clocked together. The builder's report of run 036 counts 285
buffers in the top's tree, against 352 in release 1.0, besides the 24
buffers that hang the SRAMs on it.

Our clock check of the whole hierarchy (``make check-clock LEVEL=acq_top``)
on the routed layouts of run 036 reads these late arrivals at SS:

========================= ========== ===================== ====================
registers                 count      insertion delay       mean
========================= ========== ===================== ====================
top's own                 8,862      396.2 to 447.1 ps     414.6 ps
tiles 0 and 1 (column 0)  6,461 each 425.7 to 453.6 ps     441.8 to 441.9 ps
tiles 2 and 3 (column 1)  6,461 each 424.3 to 452.1 ps     440.4 ps
tiles 4 and 5 (column 2)  6,461 each 412.9 to 440.7 ps     429.0 ps
tiles 6 and 7 (column 3)  6,461 each 417.1 to 445.0 ps     433.2 to 433.4 ps
all                       60,550     396.2 to 453.6 ps     433.0 ps
========================= ========== ===================== ====================

That is 57.4 ps of skew, against our own limits of 347 ps of insertion delay
and 35 ps of skew, and the miss is listed in signoff/pending. Every tile's
mean lies 14 to 27 ps after that of the top's own registers, and the tiles
of columns 0 and 1 come 7 to 13 ps after those of columns 2 and 3. In
release 1.0 the same check read 384.4 to 446.9 ps and 62.5 ps of skew over
71,526 registers (run 027), with columns 2 and 3 about 35 ps after columns
0 and 1, because the tree builder may spend up to 35 ps of skew where it
helps setup. We have not traced why the order of the columns turned round
in release 1.1.
Sign-off's clock check, run alone on a copy of run 036's build, measured
376.5 ps of latency and 28.3 ps of skew over the top's own registers, with
the port registers within 8.5 ps of their mean (374 ps, 40.1 ps and
15.3 ps in release 1.0, run 027).
With registers near 430 ps of latency, the 5% derates cost up to about 43 ps
on every path whose clocks part early in the tree.

The other trees were tried in run 019. Without the skew allowance the eight
pins came within 9 ps of each other at the tree stage, but the top's
registers came about 35 ps later. The builder's hops of 100 to 150 um on M4
and M5 cost 60 to 85 ps each, and we found no tree that reaches the east
tiles much sooner than 200 ps, so with the tile's own 198.7 ps (run 036) the
hierarchy stays near 400 ps or above. A spine of our own along the centre
line, with a tap a column, brought the eight pins within 2 ps of each
other, but 75 to 120 ps later than the builder's tree, so it is not used.

Run 029 looked at the limit itself on the layout of run 027. The tree
reaches the pins of columns 0 and 1 about 190 ps after the clock port and
those of columns 2 and 3 about 224 ps after it, and the tile's registers sit
194 to 220 ps behind its pin, so a tile register meets 347 ps only if its
pin is reached within about 127 ps. No tree of runs 019 and 029 came near
that, including a chain of BUFx24 along the spine, because a BUFx24 costs
42 to 47 ps at SS and the last tile column is 396 um from the clock port.
The insertion limit therefore cannot be met with this floorplan, and the
flow keeps the builder's tree. In release 1.1 the tile's registers sit 183
to 210 ps behind its pin, so the pin would have to be reached within about
137 ps, and the last column's pin is 387 um from the clock port, which
leaves the same conclusion.

The 24 SRAMs are taken off the clock net before the tree is built, so that
the tree builder does not give them a tree of their own. Each is then hung
on the register tree next to the leaf that clocks most of the registers
within two cells of its pins, through a BUFx12f of its own fed from that
leaf's parent net, since its 25 fF clock pin would slow a whole leaf.

After the tree the constraints are read again, so the port budgets count from
the tree's mean arrival, and setup and hold are repaired in four scenes:
functional mode and scan shift, each at the slow and the fast corner. Hold in
the shift scenes is what pads the scan paths between neighbouring flops.
Hold repair may take setup slack, and a last setup pass wins it back (run
016).

Cloned fanouts
--------------

The broadcast registers and the accumulators' dump enable are cloned in the
RTL, so that no register drives more than a tile's share of its loads.
``make check-clones`` reports each cloned set on a routed layout: the worst
setup slack of the set's paths as routed (extracted), and with the copies
merged back into one register in a scratch session and repaired as the
clock tree stage repairs a placed net, which shows what the cloning buys.
The merged figures are placement estimates.

Release 1.0's tile also held five group copies of its input sample register
and two or three overlapping copies of each code window bit. Run 034 merged
and repaired every set of release 1.0, and each of the 168 sets of the tile
and 344 of the top met setup as one register, the tile's sample and code
sets at +12.8 ps. The tile's sample and code copies were removed in release
1.1 because they met setup as one repaired register, and one sample
register and one code register now feed all 40 correlators. Their paths are
now ordinary paths of the tile, whose worst setup slack after the ECO is
+10.3 ps in the flow's own timing (run 036). The tile keeps only the dump
enable copies, and the top's sets are unchanged.

========================= ================= ========= ========= ================= ========= =========
set                       copies, 1.0       routed    merged    copies, 1.1       routed    merged
========================= ================= ========= ========= ================= ========= =========
top, stage A sample       128 sets of 4     +216.0 ps +192.7 ps 128 sets of 4     +258.6 ps +193.7 ps
top, stage A code         24 sets of 2      +332.3 ps +209.2 ps 24 sets of 2      +259.0 ps +147.4 ps
top, stage A flags        4 sets of 4       +213.6 ps +211.2 ps 4 sets of 4       +226.3 ps +171.0 ps
top, stage B sample       128 sets of 8     +162.1 ps +90.6 ps  128 sets of 8     +317.1 ps +187.3 ps
top, stage B code         56 sets of 2      +325.7 ps +223.7 ps 56 sets of 2      +212.1 ps +155.8 ps
top, stage B flags        4 sets of 8       +125.1 ps +184.4 ps 4 sets of 8       +133.4 ps +78.2 ps
tile, input sample        128 sets of 5     +9.8 ps   +12.8 ps  one register
tile, input code          39 sets of 2, 3   +13.3 ps  +12.8 ps  one register
tile, dump enable         1 set of 40       +223.0 ps +247.5 ps 1 set of 40       +174.0 ps +202.3 ps
========================= ================= ========= ========= ================= ========= =========

Release 1.0's columns are the layout of run 031 (identical to run 027's),
with its merged figures from run 034, and release 1.1's are run 036's own
checks. Every set of release 1.1 again meets setup as one repaired register.
The merged figures are placement estimates after a repair that also sizes
cells on paths outside the set (run 034), so they compare only roughly with
the routed ones, and a difference of a few tens of picoseconds says little.
The merged sets were not routed.

Routing and the final layout
----------------------------

Signals route on M2 to M7 and the clock trunks on M4 and M5. The global
route takes half of M2's capacity and 30% of M3's away for the cells' own
pins, and 20% of the layers above. Its congestion map
(``groute_congestion.ppm`` in the top's reports) is drawn from the router's
own demand and capacity. From run 024 to release 1.0 global routing ended
with no overflow, and in run 027 its fullest layer was M3 at 16.5% of its
capacity. In run 036 (release 1.1) it ended with two gcell edges over their
adjusted capacity by one track each, in the spine between tiles 0 and 1,
among the nets of column 0's stage A sample bus. Since column 0's box moved
below the spine, global routing ends with no overflow again, also when the
finished top is routed again from scratch (``make acq_top-groute``, run
047).

The detailed route and the antenna check follow (the kit's LEF gives no
antenna rules), then an ECO on the extracted wires and fillers of both
flavours. The ECO mends hold first and then repairs setup to a margin of
8 ps, so that the setup pass wins back what the hold buffers take, and it
routes the touched nets again. In run 036 the ECO left +29.3 ps of setup and
+6.3 ps of hold in its own timing (+26.2 and +6.4 ps in release 1.0).

The tile's ECO does the same repair with 8 ps of hold margin and then
recovers threshold voltage. It swaps each SLVT cell for its LVT twin, in
rounds from 100 ps of slack down to 20 ps, and swaps back any cell of a
round that leaves a path under 10 ps on the extracted wires. The twins share
footprint and pins, so no wire changes, and the stage stops if a slew or
capacitance limit is broken. In run 036 it moved 5,029 of the tile's 10,574
SLVT cells to LVT (3,247 of them in the 60 ps round), and setup in its own
timing fell from +20.8 to +10.3 ps, with hold at +8.8 ps. The cells that
stay SLVT lie mostly on the first stage's adder paths, which carry the most
activity, so the gain in power is small (34.75 to 34.61 mW by the flow's
estimate, run 035).

Every unused tally SRAM output stub has an M4 obstruction over its
end-of-line zone, so that no wire of another net ends within the deck's
spacing of it. The router's own report of run 036 still ends with 32 M4
markers (16 end-of-line and 16 shorts), as in release 1.0, each between one
stub and its own obstruction, which abuts the stub's end at y = 18.0 to
18.6 um. The obstruction is no metal and is not drawn in the GDS. Sign-off's
routing check of release 1.0's layout read no violation, and its DRC had no
marker at the stubs, only the SRAM abstracts' own gaps 0.5 um below them
(run 027).

The final stage writes the DEF, the netlist, the SPEF and an abstract LEF,
and the GDS is merged from the kit's cell layouts and the tile's own GDS.
Every cell that a GDS holds is cleared of the shapes that the DEF reader drew
from its LEF before that GDS fills it. The SRAMs have no layout in the kit
and stay as their LEF's shapes, which sign-off treats as black boxes. The
top's own pins are copied from the pin datatype to the drawn one, where the
deck looks for metal.

What is not covered yet
-----------------------

The drop and power figures rest on the SRAMs' estimates and abstract views,
so they are estimates. The routed top's open items are in signoff/pending.
