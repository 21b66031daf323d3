Integration notes
=================

Balcony-ACQ is delivered as one ASAP7 hard macro, ``acq_top``, which contains
eight copies of the hardened correlator tile ``acq_tile`` and 24 SRAM macros.
The receiver places twelve of them, one per beam channel. This page is for the
chip team that places, powers, clocks and times the macro. The behaviour at
the ports is in the interface description (doc/interface.rst), and the
floorplan and grid are derived in doc/floorplan.rst.

Deliverables
------------

``make`` builds every view from the checkout. None of them is committed.

=============== ================================================== ================
view            file                                               target
=============== ================================================== ================
GDS             build/acq_top/final.gds, build/acq_tile/final.gds  ``make signoff``
LEF abstract    build/acq_top/views/acq_top.lef, and the tile's    ``make signoff``
Liberty         one file per corner (SS, TT, FF) beside the LEF    ``make signoff``
netlist         build/LEVEL/final.v                                ``make signoff``
parasitics      build/LEVEL/final.spef                             ``make signoff``
constraints     constraints/LEVEL.func.sdc and LEVEL.shift.sdc     committed
pin order       pins/acq_top.west.txt, pins/acq_top.south.txt      committed
=============== ================================================== ================

The README says which of these the latest sign-off run reached and which are
still open.

Placement
---------

The macro is about 405 um wide and 247 um tall, in R0 or MY. Its wide ports
(the sample bus and the hand-off port) are on the west edge, so the
channelizer must abut that edge and the tracking block's wires arrive there.
The scan ports are on the south edge. Signals use M1 to M7, and the macro
blocks those layers over its whole area. Power is on M8 and M9.

Power
-----

The supply pins are the M9 straps of VDD and VSS. The grid was sized for a
40 um bump checkerboard (doc/floorplan.rst, "Bumps and static drop"), with
each net's bumps 56.6 um apart on the diagonal. The macro's share of the 3%
static drop budget is 2% at the top and 1% inside each tile, because the drops
add. A coarser bump pitch than 40 um needs a new drop analysis. Power figures
that rest on the SRAMs' estimates (4 mW per 256x64, 2 mW per 256x32) are
estimates.

Clock and reset
---------------

``clk`` runs at 1.44 GHz (694.4 ps) in functional mode and 100 MHz in scan
shift. The macro balances its own tree from the ``clk`` pin, so the chip's
tree should deliver one edge to that pin. ``rst_n`` is asynchronous, active
low, and synchronized inside. The clock must run while it is low, and it must
stay low for at least eight cycles.

Timing budgets
--------------

The port budgets assume the channelizer's output registers abut the west edge
and tracking sits across the die:

============== ======================= =========================================
port           budget                  note
============== ======================= =========================================
smp_data,      280 ps input delay      registered at the port
smp_valid
hof_data,      345 ps output delay     from registers, never from hof_ready
hof_valid
hof_ready      345 ps input delay      drives the output and skid load enables
                                       directly, about 328 ps for that tree
scan_*         half the shift period   scan_en is 0 in functional mode
============== ======================= =========================================

Every budget counts from the mean clock arrival at the macro's port
registers.

Test
----

Scan is full and mux-D, with 16 chains from ``scan_in[c]`` to
``scan_out[c]``, each through one chain of a tile and an equal segment of top
flops. ``scan_en`` selects shift and is also every clock gate's test enable.
The chains invert along the way, because the kit's scan flops have only an
inverted output. The chain lengths and the inversion of each are written by
the stitch stage into build/acq_top/reports/scan_chains.txt.
