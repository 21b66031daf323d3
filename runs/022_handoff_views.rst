Run 022: hand-off views of both levels and their checks
=======================================================

We ran ``make handoff`` once, at commit e3b24fa (ab564df after a rebase,
with the same scripts), on a copy of the build of commit 55cc991 in which
both levels had been routed to GDS. Every stage from synthesis to the GDS
was up to date, so the layouts are those of 55cc991. The RTL has changed on
the main branch since (9d54694), so these views are not those of its head.
The run wrote the top's three Liberty views and both levels' SDC, copied the
other views into ``build/handoff/``, and ran the three new checks. It took
1 minute 22 seconds with 4 threads.

Views
-----

================================== ========================================================= =========
view                               database                                                  commit
================================== ========================================================= =========
acq_tile.gds                       build/acq_tile/final.gds                                  55cc991
acq_tile.lef                       build/acq_tile/final.def                                  55cc991
acq_tile_ss.lib, _tt.lib, _ff.lib  build/acq_tile/final.def and final.spef                   55cc991
acq_tile.v, acq_tile.spef          the tile's final stage                                    55cc991
acq_tile.func.sdc, .shift.sdc      build/acq_tile/final.def and final.spef, at SS            ab564df
acq_top.gds                        build/acq_top/final.gds, with the tile's GDS              55cc991
acq_top.lef                        build/acq_top/final.def, written by the final stage       55cc991
acq_top_ss.lib, _tt.lib, _ff.lib   build/acq_top/final.def and final.spef, one session each  ab564df
acq_top.v, acq_top.spef            the top's final stage                                     55cc991
acq_top.func.sdc, .shift.sdc       build/acq_top/final.def and final.spef, at SS             ab564df
================================== ========================================================= =========

The top's Liberty views were written by the unchanged view rule of the top,
with the tile's view of the same corner. ASAP7 has one set of extraction
rules, so each level has one SPEF. As a readback, the top's hand-off SDC of
each mode gave the same worst slack at SS on the routed top as the committed
constraints (+19.69 ps setup and +21.24 ps hold in functional mode, +4,605.29
ps setup and +21.24 ps hold in shift).

Checks
------

======================================= ==================================================== ======
check                                   result                                               status
======================================= ==================================================== ======
``check-lef LEVEL=acq_tile``            66.096 x 130.140 um, 220 pins south, VDD and VSS     pass
                                        12 straps each on M5, obstructions M1 to M5
``check-lef LEVEL=acq_top``             432.432 x 274.320 um, 133 pins west, 33 south,       pass
                                        VDD and VSS 79 straps each on M9, obstructions
                                        M1 to M9
``check-lef-pin-order``                 west 133 and south 33 LEF pins in file order         pass
``check-liberty-ports LEVEL=acq_tile``  436 port slacks at each corner, largest difference   pass
                                        0.29 ps
``check-liberty-ports LEVEL=acq_top``   327 port slacks at each corner, 326 within 0.45 ps,  miss
                                        rst_n setup outside at every corner
======================================= ==================================================== ======

The Liberty check times each port's worst setup and hold path twice, on the
routed layout with its SPEF and on a wrapper that holds only the view, both
with the SDC that the view was written from and a propagated clock. Both
sessions count the port budgets from the ``clk`` pin, because the view's arcs
do. That frame moves every slack by the insertion delay (``hof_data[0]``
reads -243.42 ps of setup at SS), which is no timing miss, since the block's
own budgets count from the mean clock arrival. The top's miss::

    acq_top ss setup: largest difference +381.60 ps at rst_n
    MISS: rst_n setup: 507.37 ps in the layout, 888.97 ps in the view
    MISS: rst_n setup: 567.11 ps in the layout, 864.88 ps in the view
    MISS: rst_n setup: 596.71 ps in the layout, 847.00 ps in the view

The constraints bound ``rst_n`` to one period with the clock latency left
out. The view can only give the pin a setup arc to ``clk``, and that arc
counts the insertion delay to the synchronizer, which is the difference. No
change to the view script can express that bound in Liberty, so the miss is
listed in signoff/pending, and the integration notes tell the chip team the
figure.

The checks seen to fail
-----------------------

Each check was run on a bad input in build/checks/bad, none of them kept:

================================================ ==================================================================================
bad input                                        what it printed
================================================ ==================================================================================
top LEF, ``hof_valid`` on M5, width 432.540 um   ``MISS: size 432.540 x 274.320 um against the die's 432.432 x 274.320 um``,
                                                 ``MISS: hof_valid is on M4 at (0.120, 37.068) in the DEF, and at M5
                                                 (0.000, 37.056) in the LEF``, exit 1
top LEF, ``smp_data[0]`` and ``[1]`` swapped     ``west edge: 133 LEF pins against 133 listed, position 1 holds smp_data[1]
                                                 where pins/acq_top.west.txt has smp_data[0]  MISS``, exit 1
the top's TT view in place of its SS view        ``acq_top ss: 327 port slacks compared, 325 outside 1% or 0.5 ps  MISS``, exit 1
================================================ ==================================================================================

We first tried a view written from the SDC with its driving cells kept, the
fault that writing the views from an SDC without them is meant to avoid. At
SS it came out byte for byte equal to the run's view, so the router's model
writer does not count the driving cell here, and that input could not show
the check failing. The corner swap was used instead.

Ideal clock against the block's budgets
---------------------------------------

In scratch sessions on the same databases, not part of ``make handoff``, we
timed the SS views with an ideal clock against the layouts with the budgets
counted from the mean clock arrival, as the flow times them:

======= ======================== ========================
level   setup, view minus layout hold, view minus layout
======= ======================== ========================
tile    +29.2 to +30.1 ps        +22.7 to +36.6 ps
top     +50.3 to +53.5 ps        +27.1 to +76.8 ps
======= ======================== ========================

With an ideal clock the view moves its registers by its clock tree path (380.2
and 453.4 ps at SS for the top), while the block's own figures launch and
capture at one register with the 5% derates on its clock path. The
integration notes advise a propagated clock.

Before and after
----------------

====================== ======================================== ========================================
item                   before                                   after
====================== ======================================== ========================================
one target             views spread over several targets        ``make handoff`` into build/handoff
top Liberty            not in the baseline build                SS, TT and FF, one session each
SDC per mode           committed, with the sign-off lookup      written from the layout, reference named
checks of the views    none                                     LEF, pin order, Liberty ports
====================== ======================================== ========================================

Not checked
-----------

The GDS copies were not opened, and no DRC or LVS was run on them. The
LEFs have no antenna figures, and the top's M9 obstruction covers its supply
pins. Whether a chip router reaches those pins through it was not tried.
The Liberty check covers functional mode only, because the views are written
from that mode. The tile's views came from the baseline build and were not
written again in this run.
