Run 032: hand-off views from a clean checkout
=============================================

In run 027, ``make handoff`` ran in the build that ``make signoff`` had
just made, so the layouts already existed. Here we ran ``make handoff``
alone in a clean clone with an empty build folder, as the chip team would.

First run, at de1edee
---------------------

The views were built, but the top's Liberty views missed at every port and
the tile's at all 436 of its port slacks::

    MISS: bc_code[0] setup: 464.71 ps in the layout, 341.09 ps in the view
    MISS: bc_code[0] hold: -115.78 ps in the layout, 34.32 ps in the view
    acq_tile ss: 436 port slacks compared, 436 outside 1% or 0.5 ps  MISS

The cause is in the makefiles. The rule that writes the tile's Liberty from
its routed layout and SPEF is defined only when ``build/acq_tile/final.def``
exists when make starts. In one call from an empty build it does not, so
the tile's views came from the rule for the placed tile (no SPEF, estimated
wires), and the top was then placed, clocked and routed against those
views. Its ``final.def`` differed from the signed-off one (md5 9e6caa80
against 9ca18f6b), while the tile's was identical. The check of the views
caught it, which also shows that check failing on a bad view.

Fix
---

``make handoff`` now runs three make calls in turn: ``make signoff-build``
(the tile to GDS, its routed views, then the top to GDS), the views, and
their checks. The integration notes say that a single ``make acq_top-final``
from a clean checkout uses the tile's placed views.

Second run, at 3fa7caf
----------------------

In a new clean clone, ``make handoff`` took 8.3 minutes and built every
view of both levels. Both layouts are identical to those of run 027
(``final.def`` md5 ee77e482 for the tile and 9ca18f6b for the top). The
checks gave the same results as in run 027:

============================ ============================================
check                        result
============================ ============================================
``check-lef``                pass at both levels
``check-lef-pin-order``      pass (133 west, 33 south)
``check-liberty-ports``      tile pass at SS, TT and FF (at most 0.30 ps)
                             top pass at SS and TT, miss at FF on
                             scan_out[1], [2] and [11] (0.57 to 0.62 ps),
                             the listed miss traced in run 028
============================ ============================================

The make call ends with exit 2 because of that listed miss. Views built:
GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF, and the SDC of each mode,
for each level.

Not checked: the views were not read into any other tool than our own
checks.
