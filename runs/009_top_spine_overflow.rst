Top global route: the broadcast buses filled the spine's mouth
================================================================

The first full flow of the 40-correlator top (tile views from the routed
tile, 66.10 x 130.14 um) reached global routing with 513 gcells of overflow,
all of it within 100 um of the west end of the spine::

    M2   638027  80389  12.60%  3 / 0 / 202
    M4   944884 153734  16.27%  2 / 0 /  94
    M6  2372729 221070   9.32%  2 / 0 / 117
    M7  2465334 168839   6.85%  0 / 2 / 100
    Tightest area (152.8, 142.5) (155.0, 144.8) um: 111% of what detailed routing can fill

The congestion report named stage A's sample and code nets 469 times among
the sources of the overflowing gcells. Placing stage A in four boxes, each level with the tile
row that its column's bus should cross, changed nothing (563 gcells). A
count of the cells in the first 104 um of the spine gave the cause: 2,810
cells, 1,550 of them buffers on the stage A to stage B nets. These nets run
up to 250 um over the tiles, where there are no rows, so timing-driven
placement and the repairs put every buffer they wanted into the spine,
the only rows on the way, and the wires followed them into its mouth.

Fix
---

The inverter between each stage A register and its bus (SDFH has only QN)
is now held in the stage A box, sized to INVx8 and its net kept from repair,
so each bus leaves its box on M6 over a tile row and drops into the spine
at its own column. A strong buffer after the inverter was tried first and
left 212 gcells, because the inverter behind it still sat in the spine.

The picture shows the router's fill before (left, stage A boxes only) and
after (right). Over the macros the router counts its blockages as use, so
they read orange everywhere. The cone of red and white in the spine is gone,
and the buses now show as bands over the tile rows.

.. image:: 009_top_congestion.png
   :width: 100%

==================================== ========= ========== ========= ==========
run                                  overflow  setup WNS  setup TNS hold WNS
==================================== ========= ========== ========= ==========
one stage A region                   513       -114.5 ps  -6879 ps  -27.2 ps
stage A boxes by tile row            563       -108.5 ps  -5627 ps  -32.6 ps
plus a buffer after each register    212       -123.9 ps  -6330 ps  -25.2 ps
bus inverters held in the boxes      7         -140.1 ps  -3197 ps  -10.5 ps
==================================== ========= ========== ========= ==========

Timing is on the global routes, both modes at both corners, after the tree.
The first row was built with a skew bound of 25 ps, the others with 35 ps
that the tree may spend on the multiply paths.
The 7 gcells left lie in one column of the spine beside tile 0's pins
(x = 143.6 um), each over by one or two tracks.

What still fails
----------------

The worst paths are of two kinds, and neither moved with the buses:

* ``scan_in[4:7]`` into tiles 2 and 3 (-140 ps), and ``scan_in[1]`` and
  ``[3]`` (-57 ps). The port gets half the period after the top's mean clock
  arrival (about 500 ps at the slow corner), while the tile's clk pin is
  reached about 240 ps earlier, its own insertion delay, and the tile's view
  wants the data only 60 ps after its pin's edge. The path has about 80 ps
  for 130 um over a tile row, where no buffer can stand.
* The derotators' multiply at edge 4 (``lane_sine`` to ``q_sine[13]``,
  -87 ps): 686 ps of logic at the slow corner, an 8 by 7 product and its
  sums in one cycle.

Both are budget or RTL matters, listed in signoff/pending. The top's tree
places its registers near 500 ps of latency, because the tiles' pins must be
reached about 240 ps ahead of them, and the 5% derates on that latency cost
about 50 ps on every path whose clocks part early in the tree.
