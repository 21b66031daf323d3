Run 044: release 1.2, make signoff from a clean clone
=====================================================

We cloned commit 0b41e46 into an empty folder, linked its build folder to
an empty one and ran ``make signoff``, as a new user would. It rebuilt
release 1.1's tile and top and then ECO 1 on the routed top in 15 minutes,
ran the three whole sign-offs one after another with ``--record``, and then
the own checks of release 1.1's hierarchy and of the hierarchy with the
ECO'd top. The whole target took 4 hours 37 minutes (05:27 to 10:05 by the clock). ``make handoff`` followed in the
same clone while the ECO's sign-off ran its last checks.

Layouts
-------

Every layout equals the one that the README's earlier figures come from:

============== ======================================= =====================
layout         this run                                earlier
============== ======================================= =====================
tile           final.def md5 114049a3                  run 036, the same
top            final.def md5 5874958c                  run 036, the same
ECO 1's top    final.def sha256 a4a8fc9ab0ea4a1f...    run 041b, the same
============== ======================================= =====================

The GDS files differ from the earlier ones only in their time stamps.
runs/signoff.csv in the clone was unchanged after the tile's and the top's
recording runs, so their figures equal release 1.1's.

Sign-off
--------

::

    SIGNOFF PASS acq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN acq_top (not signed off): 27 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN acq_top_eco1 (not signed off): 28 passed; open: ir, drc; not applicable: antenna, rebuilt, faults, record

The top's ``ir`` and ``drc`` items, and the ECO's, are the 'tool:' rows,
tried again on sign-off 1.6d with the same figures:

::

    fail drop/VDD: 7.0063 % (at most 2), 49 mV at u_tile_1 (165.852, 63.99)
    fail drop/VSS: 6.5236 % (at most 2), 45.7 mV at u_tile_0 (168.36, 197.37)
    rule/M4.S.2: 572 of 'Min. horizontal spacing between M4 : 40nm' at (88.61, 174.16) in acq_top, ...

The three runs took 58, 83 and 98 minutes, and the own checks 24. Every
figure of the tile and of release 1.1's top equals run 036's, and every
figure of the ECO'd top equals run 041b's, except the bench's own time:

=================================== ============ ============ ============
figure                              tile         top (1.1)    ECO 1's top
=================================== ============ ============ ============
setup, worst of modes and corners   +13.0 ps     +17.2 ps     +34.4 ps
hold, worst of modes and corners    +8.2 ps      +6.1 ps      +6.1 ps
power (TT, workload)                34.215 mW    501.45 mW    501.47 mW
clock skew, latency (SS)            24.7, 178 ps 28.3, 377 ps 28.5, 377 ps
lines, branches covered             98.6, 97.4%  99.7, 99.8%  99.7, 99.8%
mutants, all and control            100, 90%     90, 90%      90, 85%
bench on RTL (rtl_simulation_s)     26.1 s       22.9 s       25.4 s
frozen check                        n/a          n/a          pass: 103
                                                              added, 112
                                                              removed, 14
                                                              resized, 0
                                                              moved, 401
                                                              nets
=================================== ============ ============ ============

The mutant survivors are those of runs 036 and 041b (tile 99 and 101; top
27, 31, 33, 98 and 101; ECO 27, 31, 33, 98, 101 and 103). The logic of the
hierarchy is 324.40 mW with the ECO'd top (501.47 mW less 177.07 mW of
SRAM power, as in run 041), within the 325 mW target.

Own checks
----------

``make signoff`` then ran the own checks of release 1.1's hierarchy and of
the hierarchy with the ECO'd top, and ended with FAIL on three listed
items:

================================== ============================== ==============================
check                              release 1.1's hierarchy        with ECO 1's top
================================== ============================== ==============================
clock of the hierarchy (own 35 ps, 57.4 ps, 396.2 to 453.6 ps     57.0 ps, 396.6 to 453.6 ps
347 ps)                            (MISS, listed)                 (MISS, listed)
flat setup, top paths (+9.6 ps)    +0.1 ps at word[29] (MISS,     +19.2 ps at word[45]
                                   listed)
flat setup into, out of a tile     +122.7 ps, +171.6 ps           +122.7 ps, +172.0 ps
flat setup inside a tile           +6.5 ps (reported)             +6.5 ps (reported)
flat hold, func FF                 +3.3 ps                        +3.6 ps
scan shift                         2 tile chains, 16 top chains   16 top chains (3,783 to 3,784)
four-state reset, latency          pass, 12 cycles in every tile  pass, 12 cycles in every tile
own drop (cells, VDD and VSS)      1.81%, 1.58%                   1.81%, 1.58%
SRAM edges, floorplan, SLVT,       pass                           pass
clones
================================== ============================== ==============================

These are the figures of runs 036, 040 and 041, on the same layouts.

Hand-off
--------

``make handoff`` in the same clone (7 minutes, the layouts up to date)
wrote the views of the tile, release 1.1's top and the ECO'd top and passed
every view check: the LEF pins against each DEF, the pin order of both tops'
edges, and 436 port slacks of the tile and 327 of each top at SS, TT and FF
within 1% or 0.5 ps of the layout. Each corner's Liberty view is written in
a session of its own (flow/tile/timing_view.tcl reads one corner's
libraries), and the tile's views give different clock-to-output delays at
each corner (272 ps at SS, 194 ps at TT, 152 ps at FF for the first table
entry), so no fast view carries the slow corner's delays.

Release run
-----------

``make signoff-release THREADS=8`` then ran the tile's whole sign-off with
the release bars in the same clone (57 minutes, beside the own checks and
the hand-off views), comparing its figures with the record that the run
above had written:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS acq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Not run: a whole CI run at a commit with ``make proofs`` (``make ci-model``
passed on this machine, run 042), and no release run of either top, which
have open items.
