Top: own static drop check with the tiles' current on their straps
=====================================================================

Sign-off's drop check gives each tile its whole power as one current at a
node in the tile's centre. On the routed top of run 018 that node read 7.40%
on VDD and 8.17% on VSS, far above anything else on the die, although a tile
draws its 55 mA over all twelve M5 straps of each net. ``make acq_top-ir``
now solves the same grid as the check and puts the tile's current where it
really enters, so we can see the top's own drop at the tiles.

How the check works
-------------------

The check reads the final top and solves each net in OpenROAD with
sign-off's resistances (0.38 to 1.268 ohm a square, 6.3 to 17.2 ohm a cut),
set on the technology's layers. The M9 pins of each net become plain straps, and the
feed points of ``power_sources.toml`` become the net's pin, one 1.6 um box
each (128 for VDD, 124 for VSS). The top's cells and SRAMs take their power
from the top's power run (``power/instances.tsv``), and each SRAM also takes
the specification's estimate of 4 mW (256x64) or 2 mW (256x32) on top of its
Liberty power, as sign-off does.

Each tile's power comes from the tile's own power run and the layout that
run exported. flow/top/tile_currents.py shares every cell's power between
the two straps of each net beside it, in inverse proportion to the distance,
and sums it in pieces of strap 2.16 um tall (eight rows), which gives 720
pieces a net and 38.356 mW in all. The session places a small instance with
one M5 pin on each piece of every tile, with that piece's power, and the
tile instance itself takes none. ``IR_MODE=lumped`` gives the tile instance
its whole power instead, which is what sign-off does.

The check reports the worst standard cell, SRAM and tile strap of each net
and fails with a ``FAIL:`` line and exit 1 when any of them is over the
top's share of the drop, 2% of 0.7 V (14 mV). A run takes about 290 s and
2.6 GB.

Solver
------

The router's own ``analyze_power_grid`` did not reproduce sign-off on the
same grid, powers and feed points. It built 449,442 resistors where OpenROAD
built 1,098,945, and its voltages stood up to 5.96 mV from sign-off's (mean
0.92 mV), with the worst VDD drop at 2.88% against 2.38%. It gave the same
result with the feed points as pins and as a ``-vsrc`` file. The step
therefore runs in OpenROAD (tools/README.rst).

Comparison with sign-off
------------------------

Sign-off's ``--only power,ir`` run on this layout gave the tiles 0 W, since
no run of the tile lay under build/signoff. We ran the tile's power alone
(``--only power``, 2,705 s, 38.356 mW) into build/signoff/acq_tile, and a
second top run still gave the tiles 0 W from that PARTIAL run, so we stopped
it. The lumped mode was therefore compared in two ways:

* with the tiles at 0 W, against the voltage files of sign-off's run on the
  same layout and the same ``instances.tsv``;
* with the tiles at 38.356 mW, against the figures that sign-off printed in
  run 018. The grid script has not changed since that run's commit
  (114035e), and the top's power table is the same.

================================== ========================== ==========================
figure                             sign-off                   own, lumped
================================== ========================== ==========================
tiles at 0 W, every pin            567,420 pins a net         0.000 mV apart on VDD and VSS
tiles at 0 W, VDD                  2.38%, 16.7 mV             2.38%, 16.7 mV
tiles at 0 W, VSS                  2.14%, 15.0 mV             2.14%, 15.0 mV
tiles at 38.4 mW, VDD at u_tile_6  7.3953%, 51.8 mV           7.396%, 51.77 mV
tiles at 38.4 mW, VSS at u_tile_6  8.1653%, 57.2 mV           8.166%, 57.16 mV
worst cell, VDD                    2.40% at (49.2, 12.2)      2.40% at (49.248, 12.150)
worst cell, VSS                    2.89% at (279.9, 238.7)    2.89% at (279.882, 238.680)
SRAMs                              2.0% to 2.3%               2.02% (VSS) and 2.35% (VDD)
================================== ========================== ==========================

We take the comparison as holding within 0.01 percentage points, the
precision that sign-off prints. The 0 W case is exact at every pin.

Figures on the routed top
-------------------------

``make acq_top-ir`` with the tiles spread::

    VDD  standard cell   16.80 mV   2.40%  over    FILLER_36_871 (49.248, 12.150)
    VDD  SRAM            16.43 mV   2.35%  over    u_tally.g_bank\[3\].u_sram.u_macro (56.884, 23.328)
    VDD  tile strap      14.78 mV   2.11%  over    u_tile_2.strap_VDD_7_38 (252.684, 225.041)
    VSS  standard cell   20.99 mV   3.00%  over    u_broadcast.g_column\[3\].stage_a_sample\[104\]_repeater (279.882, 238.680)
    VSS  SRAM            14.17 mV   2.02%  over    u_tally.g_bank\[0\].u_sram.u_macro (21.460, 22.944)
    VSS  tile strap      13.90 mV   1.99%  within  u_tile_0.strap_VSS_5_12 (165.660, 169.098)

============== ===================== ======================
part           lumped (as sign-off)  spread (own check)
============== ===================== ======================
tiles, VDD     7.40%                 2.11%
tiles, VSS     8.17%                 1.99%
cells, VDD     2.40%                 2.40%
cells, VSS     2.89%                 3.00%
SRAMs, VDD     2.35%                 2.35%
SRAMs, VSS     2.02%                 2.02%
============== ===================== ======================

With the current on the straps, the tiles come down to about the share,
and the top's drop is set by the same two places as before: the cells
beside the tally SRAMs at the south edge on VDD, and column 3's repeater
window on VSS, which the grid reaches through only two M5-to-M8 stacks. The
check fails on this layout, so it stands in signoff/pending as
``acq_top-ir``.

Bad input
---------

A copy of the layout with the M5-to-M8 stacks over u_tile_6 removed, except
for those within 11 um of its south edge (2,112 shapes removed, 192 kept),
was checked with the same inputs::

    VDD  tile strap     1273.28 mV  181.90%  over    u_tile_6.strap_VDD_7_59 (404.748, 270.322)
    VSS  tile strap     1237.34 mV  176.76%  over    u_tile_6.strap_VSS_7_59 (404.556, 270.322)
    FAIL: static drop over 2%: ... VDD 181.90% at tile strap u_tile_6.strap_VDD_7_59; ...

The whole tile's current then runs up to 120 um along its straps to the
remaining stacks. The solver is linear, so the figure is far beyond a real
supply. The copy was made in the build folder and not kept.

Not checked
-----------

Sign-off's figures with the tiles' power come from run 018's printed lines,
not from voltage files of this layout, because its top run here took no
tile power. The share between two straps is a model of the tile's rails,
and the tile's own grid up to its straps belongs to the tile's 1% share and
is not in these figures. The check is not part of CI or of ``make
signoff``, and it needs both levels' power runs (``build/signoff/LEVEL``)
before it can run.
