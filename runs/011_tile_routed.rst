Run 011: the tile routed to GDS
===============================

This is the first run of the tile past placement. The new stages in
flow/tile.mk build the clock tree, route on M2 to M5, run a hold ECO on the
extracted wires, fill the rows and write the netlist, the SPEF, the GDS and
the routed views (abstract LEF and Liberty at SS, TT and FF). We ran
``make acq_tile-final acq_tile-views`` on the placement of run 007 and then
the tile's sign-off, at commit 03fd2b6 for the layout and d52ddff for the
records. The routed picture is doc/acq_tile_routed.png.

Clock tree
----------

The tree uses LVT buffers only (BUFx16f at the root, BUFx4 to BUFx12f below),
is estimated on M4 and M5, and is bounded to 20 ps of skew. It has 418
buffers for 7,833 registers behind 24 clock gates. The tree builder reported
236.8 to 247.4 ps of latency and 10.6 ps of skew at SS, and the project's
clock check on the routed layout with its SPEF gives::

    insertion delay: 238.9 to 255.1 ps, mean 248.4 ps over 7833 registers, 347 ps at most  pass
    skew (latest minus earliest arrival): 16.2 ps, 35 ps at most  pass

After the tree the SDC is read again, so the port budgets count from the
tree's mean arrival, and setup is repaired at SS and hold at both corners and
in both modes with 8 ps of margin. Hold took 2,964 buffers. The worst hold
paths before the repair were scan inputs (SI), where one flop's output feeds
the next directly, at -34.9 ps.

Global route
------------

The first layer adjustments (M2 0.5, M3 0.3, M4 and M5 0.2) left two gcell
edges near the south pins two tracks over the adjusted capacity. Usage was
only 35%, so we gave M2 back some capacity (0.4), which left one edge on M4,
and then M4 and M5 too (0.15), which left one edge on M2. Every run reported
that those edges still had free tracks, so no edge was short of real tracks,
and we stopped adjusting there. The congestion report of the kept setting:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              114772         34429           30.00%             1 /  0 /  1
    M3              273012         96164           35.22%             0 /  0 /  0
    M4              247410         96380           38.96%             0 /  0 /  0
    M5              236455         61618           26.06%             0 /  0 /  0
    Total           871649        288591           33.11%             1 /  0 /  1

Setup on the global routes was +12.7 ps and hold +0.3 ps, so we went on to
the detailed route.

Detailed route and ECO
----------------------

The router finished with no violations. The kit's LEF has no antenna rules,
so the antenna check found nothing and nothing was repaired. On the extracted
wires setup was +24.3 ps, but hold at FF had fallen to +0.9 ps on the
bc_code input registers. The ECO stage repaired hold back to its 8 ps margin
with 709 buffers, moved only the new cells and routed the 705 touched nets
again, again with no violations.

The first GDS failed DRC and LVS because the merge kept the LEF shapes that
the DEF reader draws for each cell (131 cells differed from their library).
The tile now streams with its own script (flow/tile/gds.py), which replaces
those shapes with the kit's layouts, and both checks pass.

Results
-------

============================ ===================== =========================
figure                       run 007 (placed)      run 011 (routed)
============================ ===================== =========================
worst setup slack (SS)       +23.4 ps, ideal clock +29.0 ps (sign-off)
worst hold slack (FF)        not timed             +7.3 ps (sign-off)
clock latency, skew          none                  225 ps mean, 14.8 ps
cells placed                 37,304                41,367
cell area                    6,148 um2             6,400 um2
utilization                  75%                   78.7%
SLVT share                   12.2%                 5.3% (2,205 cells)
router violations            none yet              0
wire length                  none yet              163,396 um (M2 to M5)
power, static drop           none yet              38.4 mW, 0.48% (1% limit)
============================ ===================== =========================

The SLVT share fell because the first setup repair after the tree changed
the flavour of 3,151 cells where the paths had room.

Sign-off runs
-------------

We ran the tile's whole sign-off three times on this layout. The first run
failed DRC and LVS on the GDS described above, and gatesim on the synthesized
and the routed netlist alike. Every test stopped at 2,000 ns from the random
and all-ones start states on the result collector's a_one_tile assertion,
which was judged before the bench's first reset had acted. We listed it as
pending, and the bench then turned its assertions on only after that reset
(3fbaeb5). The second run, with the new GDS and that bench, passed gatesim
too, and failed only because the pending row no longer covered a miss. It
wrote the figures to runs/signoff.csv (``--record``). We removed the row and
started the third run on the same layout for the top's levels check.

The second run gave these lines (hold is the worst of all modes and corners,
at FF)::

    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  bench        12 of 12 items passed
    FAIL  gatesim      18 of 19 items passed
            fail pending/*: nothing fails under the pending row acq_tile:gatesim: remove the row
    figures: setup_slack_ns=0.028999 hold_slack_ns=0.007325 clock_skew_ns=0.01484 port_skew_ns=0.00321

Open points
-----------

* The top's flat timing is 4 to 6 ps worse in hold than the tile alone, so
  the 7.3 ps at FF leaves 1 to 3 ps. Flat timing of the two routed levels has
  not been run yet.
* ASAP7 has one set of extraction rules, so one SPEF serves all corners.
* The deck checked 36 of the die's 98 windows, as sign-off does by default.
