Top placement: stage B regions closed the spine
================================================

The first full-size placement of the top, with the tile's views from its first
run (59.18 x 116.64 um), ended at -78.3 ps of setup slack at the slow corner,
against the -35 ps that the placed top should reach. Timing was read after
detailed placement with ideal clocks, 5% derates and 21 ps of uncertainty,
scan flops in place and scan_en at 0.

Every failing path was in the result collector or on a scan input to a far
tile::

    -78.3 u_collector.read_active   -> u_collector.res_read[6]
    -76.1 u_collector.read_active   -> u_collector.res_read[2]
    -73.6 u_collector.read_tile[0]  -> u_collector.read_tile[2]
    -57.1 u_collector.read_active   -> u_collector.read_tile[1]
    -37.9 u_collector.bus_energy[96] -> u_collector.upd_energy[0]
    -33.7 scan_in[13]               -> u_tile_6

The collector's few control flops drive res_read at every tile's pins, so the
placer pulls them along the spine. Stage B of each tile was held in a region
of half the spine's height across the tile's width, and the detailed placer
keeps every other cell out of a region. The spine was therefore closed to the
collector and to repair buffers, and the collector's flops were pushed out by
tens of microns (res_read[6] ended at x = 133.5 um, in the feeder strip,
about 180 um from tile 6). The worst path then crossed most of the die through an
AO32x1 into a 21 fF wire (280 ps of slew).

Fix
---

Stage B now takes only the rows that half density needs along each tile's
pin edge (3.24 um with the halo), which leaves the middle 12 rows of the spine
open. Setup repair also runs a second time after legalizing. The collector's
control path is still long: its read counter and res_read decode drive wires
across the whole tile block within one cycle. A res_read register per tile
column in the spine would take it off the critical list, but that is an RTL
change to the collector and was not made.

================================ ========== =========
run                              setup WNS  setup TNS
================================ ========== =========
half-spine stage B regions       -78.3 ps   -412 ps
band regions, repair twice       +3.2 ps    0
after the 5.4 um grid (current)  +12.5 ps   0
================================ ========== =========

The current run is at commit 1687b16 with the top's RTL of that commit and
the tile's first views: 33,279 cells synthesized, 43,834 placed (taps
excluded, 9.6% of them SLVT), 5,816 um2 in global placement over 16,444 um2
of rows, final overflow 0.095.

Not checked
-----------

The top was run stage by stage with the Makefile's settings, not through
make, since make would have rebuilt the tile while it was being changed. Its
scan chains are not stitched yet (8,070 scan inputs without a driver in the
early sign-off run below). Hold was read only at the slow corner with ideal
clocks (+10.6 ps, at the tally SRAMs' write data). The clock tree, the fast
corner, global routing and congestion were not run.

The early sign-off run on this placement (``signoff run signoff/acq_top.toml
--early build/acq_top/7_detail.def``) stops before the constraint checks::

    ERROR sdc          error run: a macro's lib has no entry for TT, typical or typical

because the tile has no typical-corner view yet. With a typical view of the
tile made by the tile's own timing-view script in a scratch configuration, the
same run passed lock, placement (taps), exceptions, constrained and sdc, and
ended SIGNOFF PARTIAL, the best verdict of an early run.
