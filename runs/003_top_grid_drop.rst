Top grid: the drop sat in the via stacks
========================================

The top's first grid was a 10.8 um M8 and M9 mesh per net (1.6 um straps),
M5 straps at 5.4 um over the logic, and stacks from M5 to M8 held to two rows
of cuts everywhere, to spare the M6 tracks over the tiles. Fed from a 40 um
bump checkerboard with 16 um pads, the drop estimate on the placed top read::

    Net              : VDD
    Total power      : 2.48e-01 W
    Worstcase IR drop: 2.15e-02 V
    Percentage drop  : 3.08 %

against the top's share of 2%. The worst points were standard cells in the
channel between the two sample banks and in the feeder strip, where the
derotators sit, not far from any bump. Moving the bumps closer showed where
the drop was:

============= =========
bump pitch    VDD drop
============= =========
20 um         2.53%
30 um         2.85%
40 um         3.08%
60 um         5.80%
============= =========

Even a 20 um array left 2.5%, so most of the drop was between the mesh and
the rails, in the narrow stacks under the dense logic.

Fix
---

The stacks now take full cut arrays everywhere except over the tiles, and the
mesh is 5.4 um per net. Over the tiles the stacks keep two rows of cuts, and
the grid touches 153 of the 1,822 M6 tracks over a tile.

====================================== ========= =========
grid (40 um bumps)                     VDD drop  VSS drop
====================================== ========= =========
10.8 um mesh, two cut rows everywhere  3.08%     3.06%
10.8 um mesh, full arrays off tiles    2.04%
5.4 um mesh, full arrays off tiles     1.06%     1.16%
same, 60 um bumps                      2.19%
====================================== ========= =========

The 40 um array stays, with about half the share to spare for a tile that
draws more than the planned density.

Not checked
-----------

The loads are estimates: the specification's SRAM figures, 14 mW per tile
from the plan's 2 W/mm2, and the top's own cells at default activity with the
slow-corner Liberty (about 55 mW). The analysis is the router's own drop
estimate (``make acq_top-ir``) with the extraction rules' M8 and M9
resistance, not sign-off's drop check, which needs a routed top, each tile's
power from its own run and the workload's activity. The intermediate rows of
the second table were measured on a scratch copy of the grid script.
