Integration notes
=================

Balcony-ACQ reaches the chip as one ASAP7 hard macro, ``acq_top``. It
contains eight placed copies of the hardened correlator tile ``acq_tile``
and 24 SRAM macros, and the receiver places twelve of them, one per beam
channel. These notes are for the chip team that places, powers, clocks and
times the macro. What the ports do is specified in the interface
description, and the floorplan and grid are derived in "Top floorplan, power
grid and back end". The current release is 2.0, recorded from a clean
``make signoff`` of commit 985b4c4 (run 050), with its hand-off views
written and checked by ``make handoff`` in the same clone. Both levels are
laid out again with spare cells (section Release 2.0). Figures that this
text does not name with run 047, 048 or 050 are those of run 036, the
layouts of release 1.1 (commit 04f0175), and are not yet read again from
release 2.0's files. They were read from both levels' reports and from the views of
that build. ``make handoff`` in the same clone wrote the views of both
levels from those layouts and checked them (run 038); the figures of the
views below were first read from a copy of that build, made with the same
make targets, and run 038's view checks gave the same results. Release 1.0
(runs 027 and 031) is given where the text compares, and figures of earlier
runs only where they explain a choice.

Outline and pins
----------------

The macro has its origin at the lower left corner and is placed R0, with
the wide ports on the west edge where the channelizer abuts it. MY would
turn that edge away from the channelizer, and MX would reverse the pin order
along it. Signals are routed on M1 to M7, and the LEF blocks M1 to M9 over
the whole outline, so the chip's wires must go round the macro. The supply
pins are on M9, under that obstruction.

======= ====== ==== ===========================================================
edge    layer  pins content, in order along the edge
======= ====== ==== ===========================================================
west    M4     133  ``smp_data[0]`` to ``smp_data[63]`` and ``smp_valid`` in the
                    north half, ``clk`` and ``rst_n`` on the centre line,
                    ``hof_data[0]`` to ``hof_data[63]``, ``hof_valid`` and
                    ``hof_ready`` in the south half
south   M5     33   ``scan_in[c]`` and ``scan_out[c]`` side by side in chain
                    order, with ``scan_en`` in the middle
======= ====== ==== ===========================================================

Pins of one band stand 1.08 um apart on average, each centred on an M4 track
(1.056 um and 1.104 um apart in turn in the LEF of run 036). The north and
east edges have no pins. The LEF of run 036 has 166 signal pins (85 inputs
and 81 outputs) and holds the order of the pin-order files.

The macro is 420.336 um wide and 261.360 um tall (run 036). It was
430.704 um by 273.240 um in release 1.0 and 432.432 um by 274.320 um in
run 022, because it follows the tile, so the outline must always be taken
from the LEF of the layout that is handed over. The tile's LEF (63.072 um by
123.660 um in run 036, 65.664 um by 129.600 um in release 1.0) has its 220
signal pins on M3 along its south edge and its supply pins on M5 straps,
eleven of VDD and twelve of VSS.

Pin order
---------

The order along both edges is kept in two committed files, and the layout
places the pins from them alone:

======================= ==========================================
file                    edge and direction
======================= ==========================================
pins/acq_top.west.txt   west edge, north to south, in three bands
pins/acq_top.south.txt  south edge, west to east
======================= ==========================================

We wrote the order from the neighbours' port lists as the interface
description gives them, since no netlist of either neighbour was available.
The channelizer's side is its 64-bit sample word, bit 0 first, and then its
valid. The tracking side is the hand-off record, bit 0 first, then its valid
and its ready. The neighbours must mirror this order on their facing edges,
so that no wire of these buses crosses another. If their own port lists
order the bits differently, the files change and the top is laid out again.
Two checks hold the layout to the files: ``make check-pin-order`` reads the
top's DEF, and ``make check-lef-pin-order`` reads the LEF that the chip
receives.

Power
-----

The supply pins are the macro's M9 straps of VDD and VSS, 1.7 um wide, each
net's straps 5.4 um apart with the other net's halfway between (77 straps of
each net in the LEF of run 036). An M8 mesh of the same pitch lies
under them. Stacks join it to M5 straps, which run 2.7 um apart for each net
over the logic and 2.16 um apart over each SRAM, and to the tiles' own M5
straps. The chip must connect every M9 strap.

The drop analysis assumes the bump array that the grid script
(``flow/top/pdn.tcl``) writes. The bumps stand on a 40 um grid over the
whole macro, VDD and VSS alternating in a checkerboard that starts with a
VDD bump at (20, 20) um from the macro's origin, which gives 39 VDD and 38
VSS bumps on this outline. Each bump has a 16 um pad, which lands on every
M9 strap of its own net that it covers, and the analysis feeds each such
strap at a point every micron along the pad, 1,878 points for VDD and
1,862 for VSS in run 036. The grid stage writes the pads and the feed points into the top's
reports (``bumps_VDD.vsrc``, ``bumps_VSS.vsrc`` and ``power_sources.toml``).
A chip whose bumps sit elsewhere, or further apart, needs a new drop
analysis.

The static drop limit is 3% of the supply on each rail, counted from the
bump pads to the cells. Inside the macro it is shared as 1% for the tile and
2% for the top, because the drops of the two levels add. That leaves no
share of the 3% to the chip. The drop from the supply to the bump pads
(package, bumps and any redistribution layer) is the chip's own budget, on
top of the 3%.

Sign-off's power figure of the top, 501.45 mW at the workload on release
1.1's layout, counts each tile with the 34.22 mW of the tile's own whole
run of run 036, and run 036's own top run gave the same figure. Release 1.0 drew 538.07 mW with 38.77 mW a tile (run 031).

The figure counts the SRAMs from two sources. Each SRAM first gets the
power of its Liberty model, which is almost all clock energy, about 4.06 mW
for each fakeram_256x64 and 4.0 mW for each fakeram7_256x32 in the run's
instance file. Sign-off then adds the specification's estimates of 4 mW and
2 mW per SRAM on top of it. So the 24 SRAMs make about 177 mW of the
501.45 mW, where the estimates alone would give 80 mW. This errs high for
power and for the drop computed from it, and we leave it as it is.

Sign-off's drop check gives each tile its whole power as one current at a
node in the tile's centre. That node reads 7.01% on VDD and 6.52% on VSS on
release 1.1's layout (6.86% and 7.35% in release 1.0, run 027), although
the tile draws its 49 mA over all its M5 straps. Our own
check (``make acq_top-ir``) solves the same grid with sign-off's resistances, feed
points and instance powers, and spreads each tile's current over its straps
by its cells' powers. With each tile at one node instead, it gives sign-off's
voltages (run 023). On release 1.1's layout, with both checks run on a copy
of run 036's build and the tile's power from its own run of run 036:

================= ================================ ================================
worst drop        own check, tiles on their        sign-off's check, tiles at one
                  straps (``make acq_top-ir``)     node
================= ================================ ================================
cells, VDD        1.81%                            1.81%
cells, VSS        1.58%                            1.59%
SRAMs, VDD        1.92%                            1.92%
SRAMs, VSS        1.59%                            1.59%
tiles, VDD        1.44% (straps)                   7.01% (node)
tiles, VSS        1.40% (straps)                   6.52% (node)
================= ================================ ================================

In release 1.0 the own check read 1.86% and 1.64% at the cells and 1.32%
and 1.39% at the tile straps (run 027).

The chip's own grid and bumps take the rest of the 3% budget, 1% in each
tile included.

Clock
-----

``clk`` runs at 1.44 GHz (694.4 ps) in functional mode and 100 MHz in scan
shift. The macro builds its own tree from the ``clk`` pin to its registers
and to the tiles, so the chip's tree treats the pin as one sink. That sink
has an insertion delay of its own, which the top's Liberty views give as
their clock tree paths. For a rising edge with an ideal slew on the pin
(run 036, with release 1.0 for comparison):

====== =================== =================== ===================
corner min clock tree, ps  max clock tree, ps  release 1.0, ps
====== =================== =================== ===================
SS     344.5               411.6               324.8 to 405.4
TT     270.6               331.4               251.4 to 322.6
FF     228.7               288.9               209.6 to 279.5
====== =================== =================== ===================

The earliest register is about 20 ps later than in release 1.0 and the
latest about 6 to 9 ps later. Both releases are well below the views of
run 022 (380.2 and 453.4 ps at SS), which still held the tile's stock tree. Our clock check reads later
arrivals on the same layout (396.2 to 453.6 ps over the registers at SS in
run 036),
because it times with the constraints' late derate and their driving cell on
``clk``. We have not traced how much of the difference each accounts for.

The chip's tree should reach ``clk`` earlier than the neighbours' registers
by about the macro's insertion delay, so that the channelizer's and
tracking's registers are clocked together with the macro's port registers.
The views' tables also give the delay for slower edges on the pin.

Port budgets
------------

Every budget counts from the mean clock arrival at the macro's registers.
The SDC of each mode names the register nearest that mean as its reference
pin (``u_feeder.g_lane[6].lane_sample[1]`` in both modes of run 036, and
``u_code_generator.first_window[135]`` in release 1.0).

============================== ================ ================ ==========================================
ports                          functional mode  scan shift       note
============================== ================ ================ ==========================================
``smp_data``, ``smp_valid``    280 ps input     5,000 ps input   registered at the pin
``hof_data``, ``hof_valid``    345 ps output    5,000 ps output  from registers, never from hof_ready
``hof_ready``                  345 ps input     5,000 ps input   drives the output and skid load enables
``scan_en``, ``scan_in``       347.2 ps input   5,000 ps input   scan_en is held at 0 in functional mode and timed in scan shift
``scan_out``                   347.2 ps output  5,000 ps output
``rst_n``                      694.4 ps at most 5,000 ps input   asynchronous, no hold check
============================== ================ ================ ==========================================

The minimum input and output delays are 0 ps in both modes. In scan shift
``scan_en`` is timed to every scan flop's SE pin and every clock gate's test
enable at both levels. The tile's Liberty views are written in functional
mode and carry no ``scan_en`` arc, so at the top the run to each tile's
``scan_en`` pin is held by the tile's own shift budget and by flat timing
of the hierarchy in shift mode, not by a path of the top's view. The
macro's own Liberty views are written in functional mode as well, so the
chip must hold ``scan_en`` to the 5,000 ps of the shift mode's SDC, which
no arc of the views checks. In
functional mode ``rst_n`` is bounded to one period from the pin to the synchronizer,
with the clock latency left out. How much of it the chip has is given under
Views, because the Liberty arc of ``rst_n`` cannot carry that bound.

The Liberty views' arcs count from the ``clk`` pin, so the chip's timing
with a propagated clock needs no correction. With an ideal clock, the timer
moves the macro's registers by the clock tree path. In run 022 the top's SS
view then read 50 to 53 ps more setup slack and 27 to 77 ps more hold slack
at its ports than the macro's own figures, which launch and capture at one
register with the derates on its clock path. That comparison was made in
scratch sessions outside ``make handoff``. It was not repeated on the views
of release 1.0 or 1.1, and no run record gives a reason, so no current
figure exists. Time the macro with a propagated clock, or keep at least
that much margin.

Scan
----

Scan is full and mux-D, with 16 chains from ``scan_in[c]`` to
``scan_out[c]``. Chain ``c`` starts among the top's flops, runs through chain
``c mod 2`` of tile ``c / 2`` and returns to the top's flops. ``scan_en``
selects shift and is also the test enable of every clock gate. The kit's
scan flop has only an inverted output, so the data invert at every flop, and
the patterns must follow each chain's parity. The chain lengths of run 036,
from the stitch stages' reports of both levels:

========================== ========= ========== ========== ======
chains                     top flops tile chain tile flops total
========================== ========= ========== ========== ======
0, 2, 4, 6, 8, 10, 12, 14  552       0          3,231      3,783
1, 3, 5, 7, 9, 11          553       1          3,230      3,783
13, 15                     552       1          3,230      3,782
========================== ========= ========== ========== ======

At 100 MHz one load of a 3,783-flop chain takes 37.8 us. Release 1.0's
chains held 4,469 flops, because its tile had 7,833 registers against
6,461. The stitch stage writes the flops of every chain in order into
``build/acq_top/reports/scan_chains.txt``. In run 036 our scan shift
simulation of the routed netlists shifted 512 bits through each of the
sixteen chains and saw every one at ``scan_out``, inverted on the chains of
3,783 flops and not inverted on chains 13 and 15. In release 2.0 the chains
also hold the spare flops, so their lengths and parities must be taken from
that build's reports.

Reset
-----

``rst_n`` is asynchronous and active low, and a two-stage synchronizer inside
the macro takes it. The clock must run while it is low, and it must stay low
for at least eight cycles, which covers the synchronizer, the distribution
register and the three stages to the tiles. The first sample word that can be
taken is the one sampled at the third edge after the synchronizer first
samples ``rst_n`` high.

SRAMs
-----

The 24 SRAMs are the kit's generated models (16 of 256x64 and 8 of 256x32),
which come with a typical corner only and with no layout. Their timing arcs
get 10% of early and late derate in every mode, twice the logic's, to stand
in for the slow and fast corners. Their power is the specification's
estimate, 4 mW for each 256x64 and 2 mW for each 256x32, added to the
models' own figures. Every timing, power or drop figure that involves them is
therefore an estimate. The GDS holds only their LEF shapes, so the chip's
DRC and LVS must treat them as black boxes.

The kit's SRAM abstracts break the deck's M4 spacing inside themselves. Each
signal pin is a 24 nm square at the macro's edge, and where it shares a track
with an M4 supply row the two stand 24 nm apart, under the deck's 40 nm.
Our check finds 712 such gaps on the die, sign-off's DRC reported 610 M4.S.2
markers on the windows that its deck ran in release 2.0 (run 050), and a DRC
of the chip will report them with any layout that uses these abstracts. The
two unused read-data pins of each tally SRAM get an M4 stub, so that they do
not stand alone under the deck's width. ``make check-sram-edges`` runs the
same spacing rule over the whole top GDS with the tiles' layouts, sets apart
only the gaps that one abstract makes by itself, and found no other marker
on release 2.0's GDS (run 050).

Views
-----

``make handoff`` builds both layouts as ``make signoff`` does, writes every
view of both levels from them into ``build/handoff/acq_top/`` and
``build/handoff/acq_tile/``, and then checks them. The targets in the table
below build single views in a build where the tile is already routed. From
a clean checkout, a single call of ``make acq_top-final`` builds the top on
the tile's placed views, so use ``make handoff`` or ``make signoff-build``
first. Nothing built is committed. ``make signoff`` builds both
layouts and the tile's views but not the top's, so the views of a signed-off
layout come from ``make handoff`` on the same build.

=============== ================================ ========================================
view            file in build/handoff/LEVEL/     made by
=============== ================================ ========================================
layout          LEVEL.gds                        ``make acq_tile-final``, ``acq_top-final``
abstract        LEVEL.lef                        ``make acq_tile-views``, ``acq_top-views``
timing          LEVEL_ss.lib, _tt.lib, _ff.lib   ``make acq_tile-views``, ``acq_top-views``
routed netlist  LEVEL.v                          ``make acq_tile-final``, ``acq_top-final``
parasitics      LEVEL.spef                       ``make acq_tile-final``, ``acq_top-final``
constraints     LEVEL.func.sdc, LEVEL.shift.sdc  ``make handoff``
=============== ================================ ========================================

Each corner's Liberty view is written in a session of its own, from the
functional SDC without its driving cells, so that a driving cell on the
clock port cannot be counted into every arc. In run 022 a view written with
them came out the same, but the rule stays for other versions of the router.
The views of run 036 carry the corners SS (0.63 V, 100 C), TT (0.70 V,
25 C) and FF (0.77 V, 0 C), and each of the top's views was written with the
tile's view of the same corner. ASAP7 has one set of extraction rules, so
one SPEF serves every corner. The SDC of each mode is written from the
routed layout at SS with the reference register named, so it reads without
the lookup that the committed constraints use. The top's netlist
instantiates ``acq_tile``, whose own netlist, SPEF and views stand beside it.
The pin-order files are committed in ``pins/``.

The views are checked against the layouts they came from. The LEF and
Liberty checks take the level as ``LEVEL=acq_tile`` or ``LEVEL=acq_top``.

================================ ===================================================== ===============================
check                            what it compares                                      run 036
================================ ===================================================== ===============================
``make check-lef``               outline, signal pins with their layer, place and      pass at both levels
                                 edge, supply pins and obstructions, LEF against DEF
``make check-lef-pin-order``     the top's LEF pins on the west and south edges        pass
                                 against the pin-order files
``make check-liberty-ports``     worst setup and hold slack of every port, Liberty     tile pass at every corner
                                 view against the routed layout, at SS, TT and FF,     (at most 0.25 ps), top pass at
                                 within 1% or 0.5 ps                                   every corner (at most 1.04 ps)
================================ ===================================================== ===============================

The run 036 column comes from the copy of its build that holds the top's
views. In release 1.0 the top missed at FF, where three scan outputs read
0.57 to 0.62 ps less setup slack in the view (runs 027 and 028).

The clock-to-output arcs of the views are slightly late for setup, because
the router's model writer keeps fewer load and clock-slew points than it
timed and raises each late table by the largest interpolation shortfall at
the points it left out. At the top's outputs that was 0.26 to 0.64 ps at FF
and up to 0.98 ps at SS in release 1.0, and the early arcs are not raised
(run 028). In run 036 the largest difference is 1.04 ps at SS
(``scan_out[1]``), 0.74 ps at TT and 0.50 ps at FF, all within the
tolerance.

The ``rst_n`` arc of the top's views counts the macro's own clock insertion
delay, because a Liberty setup arc to ``clk`` always does. Our bound on
``rst_n`` leaves it out, so timed with the view the pin shows about the
insertion delay more setup slack than the macro was built to (346.5 ps at SS,
273.2 ps at TT and 231.4 ps at FF in run 036). The check therefore compares
``rst_n`` with the latency counted on both sides, and there the view and the
layout agree within 0.01 ps at every corner (run 036).

The bound that the macro was closed against is one period (694.4 ps) from
the ``rst_n`` pin to the first synchronizer stage, with the clock latency
left out, so that a change of ``rst_n`` is seen within one cycle. Inside the
macro the path takes 192.2 ps of it at SS, with the flop's setup time
included, 131.9 ps at TT and 100.9 ps at FF (run 036, against 173.5 ps at
SS in release 1.0). To keep the whole path from the chip's reset register
within that cycle, the chip's part must stay within 502.2 ps at SS, timed without clock latency, for example with a
``set_max_delay -ignore_clock_latency`` of its own to the macro's ``rst_n``
pin. The view's arc alone would accept a path longer by about the insertion
delay.

Record cap and dropped records
------------------------------

Release 1.2 added one field for tracking, and release 2.0 keeps it. RECORDS,
in bits 17:16 of the THRESHOLD register (address 0x02), caps the records of
a search at 1 to 3, where 0 means four. RECORDS is 0 after reset. It shares
its register with the threshold, so software sets both in one WRITE and must
write the threshold with the RECORDS it wants. Release 1.1 ignores bits
17:16, so software written for it may set them. It keeps release 1.1's
behaviour only if it writes them as 0, and must be checked for this before
it runs on release 1.2 or 2.0. A THRESHOLD word of 0x0001_0800, for
example, allows four records in release 1.1 and one in releases 1.2 and
2.0. A new value applies from the next accepted START, and a burst already
being captured, searched or waiting in its bank keeps the value of its own
START.

A search whose best local maximum passes the threshold sends one record for
each of its largest maxima that pass, up to ``R`` of them, where ``R`` is
RECORDS, or four where RECORDS is 0. Rank 0 goes first, and ``last`` is set
on the final record sent. Tracking should therefore end a burst on the
``last`` flag, not on a count of four. A search without a detection still
sends its one record. The exact rules are in "Balcony-ACQ interface",
sections Registers, Hand-off records and Where requests meet.

Every record is offered without waiting for hof_ready, so tracking may raise
hof_ready only while hof_valid is 1. The output holds one offered record and
one behind it. While hof_ready stays low, a dropped record that forms with
room at the output moves there at once, and the drops after that are counted
into one record in the slot, with the count of all STARTs lost meanwhile.
Tracking therefore sees up to three dropped records for one stall, each
with its first tag and its count (saturating at 255), and every START is
answered once, by its search's records or in the count of one dropped record.

Release 2.0
-----------

Release 2.0 builds both levels from RTL that holds ECO 1, so the record cap
is in every build, and its hand-off offers every record without waiting for
hof_ready (section Record cap and dropped records). There is no ECO variant
of the top and no second set of views any more. The ports, the pins, the
pin order, the clock, the modes and the port budgets are those of release
1.2, and scan_en is now timed in scan shift (section Port budgets). Inside the top, hold repair now keeps 25 ps of hold on the
paths from the inputs where their loads have setup to spare ("Balcony-ACQ
specification", section Port budgets).

Both levels were placed and routed again, so every hand-off file is new. The
GDS, the LEF, the netlists, the SPEF, the Liberty views and the SDC of both
levels come from release 2.0's layouts, and ``make handoff`` writes them into
the same folders under the same names as before (section Views). The
pin-order files are unchanged, and the LEF pin-order check holds the new
abstract to them. The outline, the clock tree paths, the port arcs and the
scan chain lengths must be read from the new files. A chip built on the
views of release 1.1 or 1.2 takes release 2.0's in their place.

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells, so that a later fix can be made in
the metal layers alone. The cells of group N are named by their role:

================== ====================== ===================================
instance           cell                   connection
================== ====================== ===================================
``spare_N_tie``    TIELOx1_ASAP7_75t_L    drives ``spare_N_low``
``spare_N_flop``   SDFHx1_ASAP7_75t_L     D on ``spare_N_low``, clock, scan
                                          enable and scan chain as any flop
``spare_N_inv_a``  INVx2_ASAP7_75t_L      input on ``spare_N_low``, output
                                          open
``spare_N_inv_b``  INVx2_ASAP7_75t_L      the same
``spare_N_nand``   NAND2x1_ASAP7_75t_L    the same
``spare_N_nor``    NOR2x1_ASAP7_75t_L     the same
``spare_N_aoi``    AOI22x1_ASAP7_75t_L    the same
``spare_N_oai``    OAI22x1_ASAP7_75t_L    the same
``spare_N_buf2``   BUFx2_ASAP7_75t_L      the same
``spare_N_buf4``   BUFx4_ASAP7_75t_L      the same
================== ====================== ===================================

Every tile holds 22 groups (``u_tile_K/spare_0_tie`` to ``spare_21_buf4`` in
the hierarchy), and the top holds 83, in the west strip, the feeder, the
SRAM channels and the spine (run 050). The groups are spread so that every
register has all cells of one group within 20 um, which the floorplan check
measures. The global placement stage of each level writes every group's
number and centre into ``build/LEVEL/reports/spares.txt``, and the cells
stay fixed in place from detailed placement on. How the mix and the reach
were chosen is in "Balcony-ACQ specification", section Spare cells.

The spare cells are not part of the function. No port or register of the
design reads a spare gate, and the spare flop's QN drives only the scan path
to the next flop of its chain. The flops are clocked from ungated leaves of
the tree, so they draw clock power in every cycle, and they shift with the
rest of their chain. Scan patterns must therefore count them, and a chip's
netlist checks will find the open outputs of the spare gates, which are
intended.

Release 1.2
-----------

Release 1.2 was ECO 1 on release 1.1's routed top. It kept the pins, the pin
order and the outline of release 1.1, and left the tiles and the SRAMs
unchanged (sign-off's frozen check, run 041b). Its views passed their checks
on the ECO's layout: the LEF's pins and pin order, and 327 port slacks at
each corner within 1% or 0.5 ps of the layout (run 041). It stays buildable
from its own commit, 0b41e46, where ``make signoff`` rebuilds run 041b's
layout of the top, as run 044 did from a clean clone.

What is not signed off
----------------------

Release 1.0 has a signed-off tile: its whole run from a clean checkout gave
SIGNOFF PASS with the release bars (run 027). Its top does not: its whole
run gave SIGNOFF OPEN on two items that ``signoff/pending`` lists as faults
of the check, with our own checks standing in (run 027):

* the static drop at the node where the check puts each tile's whole
  current (6.86% and 7.35%), while every cell and SRAM is within the 2%
  share,
* the M4 spacing markers inside the SRAM abstracts (612 in run 027, traced
  in run 026).

Run 031 repeated both whole runs from a clean checkout on identical layouts
with the same verdicts.

Release 1.1's tile gives SIGNOFF PASS in its whole run of run 036, and the
tile's release run followed. The top's whole run gives SIGNOFF OPEN on the
same two items: the drop at the tiles' nodes (7.01% and 6.52%) with every
cell and SRAM within 2%, and 572 M4 spacing markers inside the SRAM
abstracts. In run 036 our own checks passed but for one. The clock of the
whole hierarchy misses our own insertion and skew limits (396.2 to 453.6 ps
and 57.4 ps against 347 ps and 35 ps), which this floorplan cannot meet (run
029). Our drop check (``make acq_top-ir``) passes at 1.81% and 1.58% at the
cells. Flat timing of the hierarchy passed the check's limit of 0 ps, with
+0.1 ps of setup at SS in functional mode (+9.6 ps in release 1.0) and +3.3
ps of hold at FF. Since ECO 1's round the check also holds top paths and
paths into or out of a tile to +9.6 ps at func SS, and on release 1.1's
layout it ends MISS there (runs 040 and 041, row
``hierarchy-flat-setup-margin`` of ``signoff/pending``). The read address to
accumulator update takes 12 cycles in every tile. The router's own markers
at the unused SRAM output stubs stay, and so does the testbench's run time,
which nears its 40 s budget on a busy machine (37.4 s in the top's bench
check of run 036). The top's Liberty view now agrees with the layout at FF,
where it missed by 0.6 ps at three scan outputs in release 1.0 (runs 027 and
028).

Release 1.2 (ECO 1) is not signed off either. The ECO's whole run gave
SIGNOFF OPEN with 28 checks passed, open only on ``ir`` and ``drc`` (runs
041b and 044). These are the items of ``signoff/pending`` whose reasons
start with "tool:", with release 1.1's causes and figures (7.01% and 6.52% at the
tiles' nodes, 572 M4 spacing markers), because the ECO keeps release 1.1's
grid, tiles and SRAMs. Our drop check on the ECO'd top stood in for the
drop (1.81% and 1.58% at the cells), and the SRAM edge check on the ECO's
GDS for the markers (run 041). Our own checks of the hierarchy with the
ECO'd top passed but for the clock, which misses our own limits as in
release 1.1 (396.6 to 453.6 ps and 57.0 ps). Flat timing passed the
check's +9.6 ps for top and boundary paths, which release 1.1's layout
misses, with top-only paths at +19.2 ps, and paths into and out of a tile at
+122.7 ps and +172.0 ps. Paths inside the tiles stay at +6.5 ps, below
release 1.0's +9.6 ps. The check reports them without that limit, since the
tiles are frozen and only the tile itself can mend them.

Routed globally from scratch, the ECO'd top leaves 4 gcell edges over
capacity in the spine's west mouth, against 2 on release 1.1's top routed
the same way (run 043). The nets that cross the ECO'd top's edges have the
same pins and wires in both layouts. The mutant draw of the patched design
leaves survivors 27, 31 and 33, each in one correlator, and such a change
shows at the ports only when a search's four largest maxima fall on that
correlator's phases. It also leaves the new control survivor 103, which the
proofs of run 042 show to change no output of the top, with three facts read
from the RTL rather than proved. A clean ``make signoff`` of release 1.2
(run 044) rebuilt the same layouts and gave the same verdicts and figures.

Release 2.0 is recorded from run 050, a clean ``make signoff`` of
985b4c4: the tile's whole run gave SIGNOFF PASS, also with the release
bars, and the top's SIGNOFF OPEN on the check's three items at the tile
nodes and in the SRAM abstract alone.

Until these close, the views are those of the best routed layout, and
figures taken from them are not sign-off figures.
