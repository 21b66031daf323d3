Top timing: derotator pipeline, scan chains and hold at the tree
==================================================================

The 40-correlator top placed at -98.6 ps, over the -35 ps bar for placed
timing, with two kinds of failing path (run 009):

* ``scan_in[4:7]`` into tiles 2 and 3, from pins under the tile column
  across the south tile to the tile pins at the spine, with about 110 ps
  left of the half-period port budget.
* The derotator's 8 by 7 products at edge 4 (``lane_sine`` to
  ``q_sine[13]``), 686 ps of Booth select and adder at SS.

Derotator
---------

Each sample is now split into its signed upper and unsigned lower four bits,
and edge 4 registers eight 4 by 7 products. At first edge 5 added the four
terms of each sum in full, and those 16-bit sums came out as ripple adders
that missed by up to 40 ps after the tree::

    u_feeder.g_lane[15].u_derotator.q_cosine_upper[1] -> upper_q[6]   -40.7 (VIOLATED)

Edge 5 now adds bits 8 to 0 and bits 15 to 9 of each sum as two separate
parts and registers the carry between them (0 to 3), and edge 6 joins the
parts, rounds and saturates. The latency is unchanged. A lane was run
against the rounding formula of the specification for every table entry and
every pair of samples from -127 to +127 (16.6 million cases, an exhaustive
run outside the repository) with no difference, and the testbench passes
(``signoff run --only bench``, 12 of 12 items).

Synthesis now also counts the constraints' 5% late derate in its estimate of
the top. On its own that did not move the sums (CTS slack -40.7 ps before,
-38.4 ps after), and it added cells, so it is kept only because the estimate
otherwise ignores a derate that every later stage applies.

Scan chains
-----------

Every chain now starts and ends among the top's own flops, next to its two
ports, which sit together on the south edge under the SRAM field (see
``doc/floorplan.rst``, "Scan chains"). The long hops run from flop to flop
or between a flop and a tile pin, with a whole period. The worst scan path
after the tree is a tile input with 0.9 ps to spare::

    u_tile_6/scan_in[1] (acq_tile)        987.8  986.9    0.9 (MET)

The first attempt left the scan pins under the tile columns, so the chains
began 300 um from their pins (-120 ps). With the new chains the stage A
boxes, which had been sized before their drivers became INVx8, ran at 71 to
77% density and detailed placement failed (DPL-0036); they are now sized
with the drivers.

Buses and hold
--------------

All three long bus columns at double width overflowed M6 over tile column 0
by 817 tracks. Only column 3 needs the double width for its slew, and with
it alone global routing left 53 tracks, then 39.

On the layout with the split sums the hold pass at the tree was taken back
whole, because the setup it cost could not be won back, which left the
sample inputs (-53 ps at SS), the tally SRAMs' address pins (-49 ps at FF)
and the reset synchronizer in shift mode (-73 ps) unrepaired. Hold repair
may now take setup slack, and the last setup pass wins it back.

Results
-------

Slack at SS and FF, both modes, from the flow's own reports (placement:
estimated wires and ideal clocks; the tree: estimated wires; global route:
wires from the global routes).

=========================================== ======== ======== ======== ======== ========
layout                                      placed   tree     global   global   overflow
                                            setup    setup    setup    hold     tracks
=========================================== ======== ======== ======== ======== ========
run 009 netlist (commit 4a69f6d)            -98.6 ps
split products, new chains (7fdaa34)        -18.5 ps -40.7 ps -39.8 ps -23.4 ps 1,193
plus synthesis derate, column 3 wide        -36.3 ps -38.4 ps -34.1 ps -26.4 ps 53
plus split sums                             -2.6 ps  +0.9 ps  +5.0 ps  -67.0 ps 50
plus hold repair taking setup (d944893)     -2.6 ps  -0.5 ps  -6.4 ps  -7.4 ps  39
=========================================== ======== ======== ======== ======== ========

The top's cells went from 34,248 to 35,943 synthesized (8,838 registers, 7.5%
SLVT). Placed timing is now within the -35 ps bar at both levels (the tile
placed at +23.4 ps in run 007). The routed top and its sign-off follow in
run 017.
