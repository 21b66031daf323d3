Run 012: feed latency of the 40-correlator layouts
==================================================

We ran ``make check-latency`` at commit ab8e3ed on netlists written from the
placed top (build/acq_top/7_detail.def, 40-correlator tiles) and the placed
tile (build/acq_tile/7_detail.def), with the kit's cell models and the
project's SRAM models, in the four-state simulator. The check watches the
1,440 accumulator registers of each tile and counts the edges from the first
read address of a pass at the SRAM pins to their first update.

::

    LATENCY u_tile_0 12 cycles (read at edge 2099, update at edge 2110)
    ...
    LATENCY u_tile_7 12 cycles (read at edge 2099, update at edge 2110)
    read address to accumulator update: 12 cycles, equal in every tile and 13 at most: pass

The latency is the specification's 12 cycles in all eight tiles, as in run 005
at 32 correlators. The routed netlists were not simulated, because the top's
routed layout had not been taken as final yet.
