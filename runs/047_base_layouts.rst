Run 047: release 2.0's layouts, with spare cells, built by the flow
===================================================================

Release 2.0 builds release 1.2's function (ECO 1 folded into rtl/ at
1050435) with the flow at the same clock, constraints, pins and targets,
and adds spare cell groups to both levels. We built both levels eight times
in one build folder, each time from the stage that a change touched, and
judged each change at global route, with the flat timing check of the
hierarchy and with the floorplan check on the routed layouts. The whole
sign-off runs of the result are run 048.

Starting point
--------------

The folded RTL built by release 1.1's flow gave the top +13.0 ps of setup
and +6.5 ps of hold at the flow's own extraction, 2 gcell edges over
capacity at the end of global routing, both in the spine's mouth, and the
32 markers at the unused SRAM outputs that run 046 mended.

Builds
------

=================================== =========== ========= ========= ======== ========= ============
build                               groups      global    flat top  flat     flat hold flow top
                                    tile / top  route     paths     inside   FF        setup, hold
=================================== =========== ========= ========= ======== ========= ============
folded RTL, release 1.1's flow      none        2 edges   not run   not run  not run   +13.0, +6.5
spares, word held in hold repair    24 / 123    not read  +20.4     +2.9     -2.9      +21.2, +7.2
input paths keep 25 ps of hold      24 / 123    0         +29.7     -0.1     +5.1      +32.2, +5.3
spares fixed once legal             24 / 122    1 edge    +18.0     +0.4     +5.1      +18.9, +5.8
fewer groups in the spine           22 / 83     3 edges   +23.5     -0.6     +2.7      +23.3, +2.7
8 um keep-out at the spine's mouth  22 / 81     8 edges   not run   not run  not run   +21.5, +3.2
column 0's stage A over tile 1      22 / 85     0         +28.8     -0.6     +6.7      +28.1, +7.6
second INVx2, tile recovery 14 ps,  22 / 79     0         +16.0     +10.4    +6.6      +22.1, +6.7
top registers clock gated
=================================== =========== ========= ========= ======== ========= ============

The flat figures are func SS setup and func FF hold from ``make
check-flat-timing``. The top paths include paths from and to the top's
ports. Up to the seventh build the check counted the port budgets from all
registers, on the last from the top's own (below). The flow's figures are
the top's routed ECO stage, at its own extraction. "not read" means that
build's log was overwritten before we read its last global-route figure.

What each build showed
----------------------

Spare flops with open clocks. The floorplan check, extended for the spares,
failed the first layouts on every spare flop's CLK: the insertion skipped
pins of type CLOCK. The flops now hang on clk like every register.

Configuration word. In release 1.1, hold repair put four to six buffers
between each bit's AO32 and its register, which the late load enable from
smp_valid then paid in setup (run 040). Holding those nets during hold
repair put the buffers on the sample bit's branch in front of the AO32, and
the worst top path in flat timing went from +0.1 ps to +20.4 ps. The
enable's own hold is still paid on smp_valid's path.

Hold of input paths. Flat timing then read -2.9 ps of hold on those bits
at FF, where the top alone had +13.7 ps. The flat check's reference for the
port budgets was a tile register 16.6 ps ahead of the top's own reference.
flow/top/input_hold.tcl keeps 25 ps of hold on every path from an input
whose load has 40 ps of setup, which brought flat hold to +5.1 ps.

Spare gates away from their flops. The plan review (finding B3) found a
tile group's gates 32 um from its flop after repair had moved its tie cell.
The spares are now fixed once legal, and the reach check measures to every
cell of a group. On the layout before the fix it read 26.30 um, with 540
registers over 20 um.

Spine mouth. With 123 top groups, 28 of them in the spine (the spine lay on
a row edge of the group grid and got two rows of groups), and later with a
group at the mouth itself, global routing ended 1 to 3 edges over in the
spine's mouth. Odd rows and the greedy choice of rectangles cut the top to
79 to 85 groups. A keep-out of 8 um at the mouth only moved the overflow to
where stage B began (8 edges). The cause was the mouth itself: column 0's
160 buses entered the spine there beside the results on their way west. Its
stage A box now stands 0.7 of a tile height below the spine, like column 3
above it, and its buses run over tile 1 on M6. Global routing has ended
with no overflow since, and so did ``make acq_top-groute`` from scratch.

Paths inside the tiles. Flat timing read -0.6 ps on a correlator's half sum
in one tile, where the tile alone read +7.5 ps on the same SPEF. The
despread AND3 before it took 10.7 ps more in the hierarchy because its
inputs switch together there (timed one by one, it read +6 ps and more),
and the SPEF that the final stage writes reads about 7 ps worse than the
ECO stage's own extraction. A threshold recovery to 14 ps instead of 10
gave +6.4 ps, and 18 ps gave +12.3 ps, for about 0.08 and 0.15 mW more a
tile by ``make power-estimate`` on one activity. We took 14 ps.

Power. Sign-off's power check of the top as built in the seventh row
(column 0 moved, no gating) gave its own cells 52.06 mW against 50.68 mW in
release 1.2, and a tile of the second row 34.08 mW, so the hierarchy stood
at about 324.7 mW. The longer column 0 buses (160 nets, about 90 um each,
switching about every other cycle) and the clocked spare flops account for
most of it. The top's seldom-loaded registers were gated (c8c5f84, reason
from run 033), about 1.74 mW by estimate. The figures with the gating are
in run 048.

Flat reference. On the last build, flat timing with the port budgets
counted from all registers read -15.6 ps (hof_ready into skid_valid) and
-12.4 ps of hold (hof_data outputs). The register that the constraints pick
as reference, the one nearest the mean of all registers at the corner, was
now a tile register at 282.0 ps at FF, where the build before had one at
212.7 ps. The top's own sign-off counts the budgets from the top's
registers, and the flat check now does too (ebd403c). Given the functional
constraints without their port delays, it stops with "FAIL: no port delays
in the constraints".

Results
-------

Own checks on the last build, with the tile as it was before the ECO stage
repaired its two slew violations (0708ce8); run 048 has the figures of the
repaired tile:

======================================== ============================= ===================
check                                    release 2.0, run 047          release 1.2, run 044
======================================== ============================= ===================
flat top paths, func SS                  +16.0 ps                      +19.2 ps (ECO)
flat into / out of a tile                +135.3 / +100.8 ps            +122.7 / +172.0 ps
flat inside a tile                       +10.4 ps                      +6.5 ps
flat hold, FF                            +6.6 ps                       +3.6 ps
global route, flow / from scratch        0 / 0 edges                   4 edges (scratch)
router markers                           0                             32
spare groups, tile / top                 22 / 79                       none
farthest register from a group           18.79 / 19.71 um              none
spare area share                         0.45% / 1.20%                 none
SLVT share, tile / top / hierarchy       15.7% / 5.2% / 14.2%          14.9% / 5.2% / 13.6%
latency, every tile                      12 cycles                     12 cycles
clock of the hierarchy                   70.8 ps, 371 to 442 ps        57.0 ps, 397 to 454 ps
======================================== ============================= ===================

The scan chains shift at both levels (2 tile chains of 3,241 and 3,242
flops, 16 top chains of 3,799 to 3,800 with their tiles), and every control
output is known after the shortest reset.

Not run or not met
------------------

The hierarchy's clock skew grew from 57.0 to 70.8 ps against our own limit
of 35 ps and stays listed. The first build's last global-route figure was
not read. The power figures of the middle builds rest on one sign-off power
run each and on the flow's estimate, not on whole runs.
