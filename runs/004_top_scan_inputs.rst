Top pins: scan inputs under their tile columns
==============================================

After run 003 the tightest port path of the placed top was a scan input in
functional mode, where the limits give the scan ports half the period. All 33
scan ports sat under the feeder strip, so ``scan_in[13]`` ran along the whole
spine to tile 6::

    u_tile_6/scan_in[1] (acq_tile)        624.6  601.3   23.3 (MET)

Each chain starts in tile ``c / 2``, so the scan inputs now sit under the
middle of their tile column and reach the tile pins across the south tile,
while the scan outputs and scan_en stay under the feeder strip. The worst
scan input path is now::

    u_tile_2/scan_in[0] (acq_tile)        620.1  580.3   39.8 (MET)

Most of what is left is the port delay (347 ps), the tile's own 53 ps of
setup at its scan input, and the first buffer, which can only stand in the
spine because the tile rows hold no cell rows.

================== ========== ========= ========= ============== =========
run                setup WNS  setup TNS hold WNS  scan input     VDD drop
================== ========== ========= ========= ============== =========
003                +12.5 ps   0         +10.6 ps  +23.3 ps       1.06%
004                +22.8 ps   0         +10.8 ps  +39.8 ps       1.22%
================== ========== ========= ========= ============== =========

The drop estimate moved with the new placement of the feeder logic, not with
the pins, and stays under the 2% share. As in run 002, timing is at the slow
corner with ideal clocks, the chains are not stitched, and nothing was
routed.
