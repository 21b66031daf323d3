Run 013: CI through detailed routing
====================================

CI now takes both levels through detailed routing. The tile goes to its
final layout, GDS and routed views, and the top to its final layout. Each
routed level is held to the sign-off checks that cover the conditions CI has
to stop on, its routed netlist is proved equal to the RTL, and coverage has
joined the function checks. ``make signoff`` (flow/signoff.mk) rebuilds both
levels to GDS and runs the whole sign-off of the tile and then the top, and
then our own checks on the routed layouts.

We ran ``HOME=$(mktemp -d) .ci/run`` three times in a clean clone with an
empty build folder. The first run failed for lack of memory (below), the
second passed in 28.6 minutes, and the third, with the steps in two fixed
chains (commit 258f35d), passed in 25.1 minutes.

Steps
-----

CI runs two chains of make steps side by side, with four threads each (the
routers included). The top's function run needs the bump feed points that
its grid stage writes, so it waits for that stage. In these runs the grid
was ready about two minutes before the tile's function run ended.

=============================================== ======== ==========
step                                            chain    time (s)
=============================================== ======== ==========
apt and pip, model tests, generated cases       function 13
tile: lock, design, bench, coverage, mutants    function 332
top: lock, design, bench, coverage, mutants     function 1,161
tile placement                                  layout   27
tile early sign-off on the placement            layout   80
tile clock tree to GDS                          layout   74
tile routed views                               layout   11
top synthesis to power grid                     layout   29
tile routed netlist against the RTL             layout   25
tile routed checks                              layout   381
top placement                                   layout   26
top early sign-off on the placement             layout   100
top clock tree to final layout                  layout   92
top routed netlist against the RTL              layout   22
top routed checks                               layout   483
floorplan and scan checks, placed               layout   6
=============================================== ======== ==========

The layout chain ends after 22.7 minutes, and the top's mutants set the
length of the whole run. The routed checks are ``signoff run --only
constrained,sdc,exceptions,macros,grid,routing,slack`` on each level's
``final.def``. Both passed, with these figures::

    acq_tile  setup_slack_ns=0.028999 hold_slack_ns=0.007325 router_violations=0
    acq_top   setup_slack_ns=0.005987 hold_slack_ns=0.000856 router_violations=0

Where each condition is caught
------------------------------

The sign-off command has a check for every condition that CI must stop on,
so the project adds no check of its own for them. A failing check that
signoff/pending lists gives OPEN and exit 0, and any other failure gives
SIGNOFF FAIL and exit 1. We showed each condition once in the clone, on the
routed layouts of 258f35d, with the CI target narrowed to the one check
(``make -o ci-equiv-LEVEL ci-routed-LEVEL CI_ROUTED=... CI_OUT=...``). None
of the bad inputs was committed.

=========================== ================ ========================================= ================================================
condition                   check            bad input                                 what failed
=========================== ================ ========================================= ================================================
unconstrained endpoint      constrained      tile output delays on ``res_energy*``     ``output_delay/func``: res_valid, scan_out[0],
                                             only                                      scan_out[1] have no set_output_delay
unmatched constraint        sdc, exceptions  tile false path from port ``res_ready``   ``port 'res_ready' not found``, and the
                                                                                       exception matches no path
illegal macro               macros           u_tile_1 moved onto u_tile_0 in the       ``overlap: u_tile_0 and u_tile_1``
                                             top's DEF
unconnected supply          grid             one VDD rail of the tile removed (y =     ``connected/VDD``: 475 pins and shapes cut off
                                             64.53 um, M1, M2 and via)
unrouted net                routing          wires of tile net ``_00001_`` removed     ``opens``: 1 of 47369 signal nets open
router DRC violation        routing          an M4 wire of ``_00001_`` copied into     ``rules/Short/M4``, ``rules/Lef58EolKeepOut/M4``
                                             ``_00002_``                               and ``shorts``
unlisted negative slack     slack            tile output delay 550 ps instead of 350   ``output_setup/func/SS``: -98.6 ps
=========================== ================ ========================================= ================================================

With the two slack items of the last case listed in signoff/pending, the
same run gave ``OPEN slack`` and ``SIGNOFF PARTIAL`` with exit 0. We saw the
same on a real miss at f9059be, where the top's routed setup slack was
-95.3 ps (``scan_in[7]`` to ``u_tile_3/scan_in[1]``). Without a row the run
failed, and with a row in a scratch copy of the list it passed as open. The
top now meets setup, so no row was added.

Each routed check run fails on a tool that cannot finish as well. In the
first CI run the machine ran out of memory while another whole sign-off was
running on it, the kernel stopped the router's checker, and the top's run
failed::

    ERROR routing      5 of 6 items passed, 249 s
            error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 112 STEP 2428 ;; ...
    SIGNOFF FAIL acq_top (not signed off): 6 passed; failed: routing; ...

The same check passed when it was run again alone (374 s).

Equivalence of the routed top
-----------------------------

flow/equiv.mk compares ``final.v`` when it is newer than the placement, and
CI now also stops when it would compare anything else. In the CI run both
levels printed ``comparing build/LEVEL/final.v with the RTL``. With the
tile's placement touched after its routing, the CI step stopped::

    FAIL: acq_tile equivalence would read build/equiv/acq_tile/placed.v, not build/acq_tile/final.v

The routed top of 3444af4 failed::

    Found difference for PO: u_tile_1.scan_in[1] (index 0)
    Verdict: NOT-EQUIVALENT (exit 1)

Since 7fdaa34 the layout feeds each tile's ``scan_in`` from a chain segment
of the top, while the RTL takes it from the ``scan_in`` ports. The checker
compares the tiles at their pins, so it saw a difference that the tile
ignores while ``scan_en`` is low. The comparison now ties these 16 pins to 0
in the reference and in the netlist (flow/checks/tie_pins.py, through
``EQUIV_TIED_PINS``). A wrong pin name stops the tie with an error.

=================== ================================ ===============
netlist             before the tie                   after
=================== ================================ ===============
acq_top, final.v    differs at u_tile_1.scan_in[1]   equal, 21 s
acq_tile, final.v   equal, 23 s                      equal, 24 s
=================== ================================ ===============

make signoff
------------

We ran ``make signoff`` once in the same clone at 2ef3ae6, from an empty
build folder, with four threads for sign-off and eight for the routers. It
took 98 minutes and failed at the top. The build took 4.7 minutes, the
tile's whole run 34.8, the top's 56.5, and our own checks 2.

============================ ================= ====================================================
run                          result            what failed
============================ ================= ====================================================
acq_tile, whole sign-off     SIGNOFF PASS      nothing (27 passed)
acq_top, whole sign-off      SIGNOFF FAIL      ir, drc, record
check-floorplan, both levels pass              nothing
check-slvt                   pass              nothing (5.4% over the hierarchy)
check-clock, acq_tile        pass              nothing
check-clock, acq_top         MISS              insertion 425.4 to 484.9 ps, skew 59.5 ps
check-flat-timing            pass              nothing (worst setup 0.4 ps, hold 5.3 ps)
check-scan, both levels      pass              nothing
check-reset-x                pass              nothing
check-latency                pass              nothing (12 cycles in every tile)
============================ ================= ====================================================

The top's failures, which are the next work, were these::

    fail drop/VDD: 7.3953 % (at most 2), 51.8 mV at u_tile_6 (396.648, 207.09)
    fail drop/VSS: 8.1653 % (at most 2), 57.2 mV at u_tile_6 (396.456, 207.09)
    fail rule/M4.S.2: 632 of 'Min. horizontal spacing between M4 : 40nm' at (44.54, 157.26) in acq_top, ...
    fail rule/M4.W.5: 12 of 'Min. horizontal width of M4 : 44nm' at (74.74, 18.06) in acq_top, ...
    error run: runs/signoff.csv has no row for acq_top: run once with --record, and commit it

The top's other figures were +24.3 ps setup, +6.0 ps hold, no router
violations and 534 mW. We did not analyse these failures here.

Not checked
-----------

* The unconstrained case covered output ports without a delay, and not a
  register without a clock.
* The tile has no macros, so its macro check is not applicable.
* The routed checks repeat the constraint checks of the early run on the
  routed netlist. They finish last in each routed run, so dropping them
  would shorten the layout chain but not CI, which waits for the top's
  mutants.
* The demonstrations ran one check each. The full routed check set ran on
  the good layouts only.
