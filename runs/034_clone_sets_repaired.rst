Run 034: cloned sets merged and repaired
========================================

Until now the clone check compared each group of copies as built with the
same sets merged into one register and left unbuffered. That figure only
showed what an unbuffered net of thousands of loads does (-24,585 ps for the
tile's dump enable), not what the copies buy over a register that the flow
repairs. The check now repairs the merged sets in the same scratch session
as the clock tree stage repairs any placed net. It removes the fillers,
legalizes, estimates parasitics from placement and runs repair_design and
``repair_timing -setup`` with that stage's cell lists and the clock tree as
built, legalizes again and reports the worst setup slack through the kept
registers. It also sets the routing layers and the clock wire values of the
clock tree stage before any estimate (commit ef3f7cd).

We ran ``make check-clones`` for both levels on release 1.0, the routed
layouts of run 031 copied from its build, at SS in functional mode with the
tile's SS view at the top. The tile took 1 minute and the top 3 minutes on
4 threads. An earlier version of the script, which differed only in how it
checked the slew limits, gave the same figures for all nine groups.

Results
-------

"Routed" is the worst slack through the copies as built, on the level's
SPEF. The other figures are placement estimates. "As built, repaired" comes
from a scratch copy of the script with the merge left out, so the same
repair ran on the layout with its copies. Buffers are those that
repair_design inserted on the merged sets, and the area is the change of
cell area against the layout as built, fillers excluded. The same repair
without a merge changed it by -9.7 um2 in the tile and -7.0 um2 at the top.

===== ================== ================ ============ ============ ============ ========= ======== ===========
level set                copies           merged, not  merged and   as built,    routed,   buffers  cell area
                                          repaired     repaired     repaired     as built
===== ================== ================ ============ ============ ============ ========= ======== ===========
tile  input sample       128 sets of 5    -798.9 ps    +12.8 ps     +19.8 ps     +9.8 ps   408      -210.5 um2
tile  input code         39 sets of 2, 3  -2,340.6 ps  +12.8 ps     +20.2 ps     +13.3 ps  260      -50.7 um2
tile  dump enable        1 set of 40      -24,585.0 ps +247.5 ps    +227.9 ps    +223.0 ps 94       -18.3 um2
top   stage A sample     128 sets of 4    +52.3 ps     +192.7 ps    +172.6 ps    +216.0 ps 686      -377.8 um2
top   stage A code       24 sets of 2     +116.2 ps    +209.2 ps    +263.1 ps    +332.3 ps 87       -30.9 um2
top   stage A flags      4 sets of 4      +151.4 ps    +211.2 ps    +79.3 ps     +213.6 ps 12       +18.9 um2
top   stage B sample     128 sets of 8    -163.4 ps    +90.6 ps     +144.9 ps    +162.1 ps 586      -512.0 um2
top   stage B code       56 sets of 2     +84.4 ps     +223.7 ps    +255.1 ps    +325.7 ps 26       -12.7 um2
top   stage B flags      4 sets of 8      +11.1 ps     +184.4 ps    +153.7 ps    +125.1 ps 20       +20.7 um2
===== ================== ================ ============ ============ ============ ========= ======== ===========

Two lines of the check::

    clones acq_tile tile input sample  128 sets of 5 copies, 640 registers; worst setup slack extracted +9.8 ps, estimated +12.8 ps, repaired +12.8 ps; merged: 15100 loads on 128 registers, 512 copies removed, cell area -210.5 um2 after repair, 128 of 128 sets meet setup as one register  pass
    clones acq_top stage B sample    128 sets of 8 copies, 1024 registers; worst setup slack extracted +162.1 ps, estimated +139.0 ps, repaired +90.6 ps; merged: 1135 loads on 128 registers, 896 copies removed, cell area -512.0 um2 after repair, 128 of 128 sets meet setup as one register  pass

The unrepaired merge of run 031 read -828.2, -2,358.2 and -24,616.4 ps in
the tile and -228.5 ps at stage B sample. Our unrepaired figures differ a
little because the merged cells are now legalized first and the estimate
uses the clock tree stage's layers. The same settings moved the estimate as
built, most at stage B sample (+66.9 ps in run 031, +139.0 ps now, against
+162.1 ps routed).

Which sets need their copies
----------------------------

Every one of the 168 sets in the tile and 344 at the top meets setup as one
repaired register on these estimates, so by setup at SS all nine groups are
candidates for fewer copies. None of them needs its copies on this measure.

The margins differ a lot. The tile's input sample and code sets come out at
+12.8 ps, which is the tile's own worst slack after the repair. The path
runs from the merged register through two of the repair's buffers (82 ps)
and a chain of full adders into a correlator's ``quad_i`` register. With the copies and the same repair the
tile keeps +19.8 and +20.2 ps, so one register per bit costs the tile about
7 ps at its critical endpoint. As built, the estimate of these two sets
read 3.0 and 3.4 ps above extraction. At the top, stage B sample loses the most, from +144.9 to
+90.6 ps, on the buffered wire from one stage B register to the pins of
the tiles. The dump enable, stage A sample and both flag groups read
better merged than with their copies, because the repair also sizes cells
on unrelated paths (1,456 to 10,430 cells in each session). A difference of
a few tens of picoseconds between the two repaired columns therefore says
little.

Merging saves cell area in every group but the top's flags, most at stage B
sample (about 505 um2 beyond the repair's own -7.0 um2) and the tile's
sample set (about 200 um2 in each of the eight tiles). Run 033 found the
copies beyond one per bit at 2.32 mW a tile and 3.86 mW at the top's sample
stages, and the buffer trees above would take part of that back. Their
power was not estimated.

The check seen to fail
----------------------

======================================================== ============================================================
bad input                                                what the check printed (make exit 2)
======================================================== ============================================================
a group the tile does not have                           ``FAIL: no clone group window in acq_tile``
(``CLONE_GROUPS_acq_tile="dump window"``)
a SPEF that does not exist                               ``FAIL: build/acq_tile/missing.spef is missing``
(``CHECK_SPEF_acq_tile=build/acq_tile/missing.spef``)
a scratch copy of the script with repair_design and      ``FAIL: dump enable: 1550 pins of the repaired sets``
repair_timing left out, tile dump enable                 ``over a slew, load or fanout limit, such as _67934_/A ...``
======================================================== ============================================================

Not checked
-----------

The merged and repaired sets were not routed or extracted, so their figures
are placement estimates, which at the top read up to 82 ps below
extraction as built. Only setup in functional mode at SS was timed. Hold at
FF, scan shift, congestion of the new buffer trees and the power of those
trees were not checked. The merge leaves the removed copies' scan
successors open, so no merged layout was run through the scan, latency or
equivalence checks. The merge keeps the pipeline depth of every path, but
the balance of the broadcast stages in the latency target was not measured
on a merged layout. The "as built, repaired" column comes from a scratch
copy of the check that is not kept. No layout, RTL or flow setting changed,
so sign-off was not run.
