Clock of the hierarchy: a dedicated trunk to the tile pins
============================================================

Our clock check reads 384.4 to 446.9 ps of insertion delay and 62.5 ps of
skew over the hierarchy of run 027, against our own limits of 347 ps and
35 ps (``make check-clock LEVEL=acq_top`` on the routed layouts of run 027,
read again on an identical build of the same commit). Run 019 tried three
other trees with wires on M4 and M5. This run asks whether any tree, with
wider wires and fewer stages, can reach the tile pins soon enough for the
limit, and what balancing the eight tiles would cost.

Where the time goes
-------------------

The tiles split into two groups, and the top's own registers spread as
wide as the tiles do:

=================== =============== ==============
registers           insertion, ps   mean, ps
=================== =============== ==============
top's own (8,862)   394.9 to 441.6  411.1
tiles 0 to 3        384.4 to 411.6  395.4
tiles 4 to 7        418.8 to 446.9  430.2
=================== =============== ==============

The top's tree reaches the pins of columns 0 and 1 about 190 ps after the
clock port and columns 2 and 3 about 224 ps after it. The tile's own tree
puts its registers 194 to 220 ps behind its pin. A tile register can meet
347 ps only if the top's tree reaches its pin within about 127 ps. Of the
top's registers, 1,043 read 420 ps or more and 64 read 430 ps or more. The
latest, from 434 to 438 ps, are the configuration registers
(``u_config.seed_a``, ``seed_b`` and ``threshold``).

Trunk
-----

``flow/top/trunk_study.tcl`` takes the clocked top (``8_cts.def``), moves
the eight tile pins off the flow's tree and hangs them on a chain of BUFx24
along the spine, from the clock port to the middle of the tile block, then
on branches of equal length to the four columns. ``make
acq_top-trunk-study`` runs each variant in its own session and estimates
the wires from placement at SS on the layers named. The first two rows
time the flow's own tree in the same way. Under this estimate the flow's
tree reads 40 to 57 ps later than its routed extraction does, so the rows
compare with each other and not with the check.

=========================================== ========= ================
tree to the tile pins (placement estimate)  buffers   tile pins, ps
=========================================== ========= ================
flow's tree, wires on M4 and M5             (tree)    230.6 to 281.1
flow's tree, wires on M6                    (tree)    209.3 to 238.5
trunk, buffer each 90 um, halves, columns   11        317.5 to 318.3
trunk, buffer each 141 um                   3         229.0 to 259.7
trunk, buffer each 141 um, halves           5         258.3 to 259.5
trunk, buffer each 141 um, columns          7         252.2 to 262.0
trunk, one buffer at 280 um                 2         236.2 to 266.6
trunk, buffer each 141 um, wires on M4, M5  3         269.4 to 300.0
=========================================== ========= ================

A BUFx24 costs 42 to 47 ps at SS even when lightly loaded, and the clock
port's driver 24 ps. A 141 um hop of M6 costs 85 ps. The fastest trunk
reaches the farthest tile no sooner than the flow's tree does under the
same wires, and no tree reached any tile pin within 127 ps. With the clock
port at the west edge and the last tile column 396 um east of it, the
insertion limit cannot be met with this floorplan at SS. It would take a
clock entry nearer the tile block's middle, which the pin order does not
allow, and a tile tree with fewer levels.

A balanced trunk (5 buffers) brings the eight pins within 1.2 ps of each
other, but about 20 ps after the flow's latest pin. Extrapolated to the
routed layout, the tiles would sit near 439 to 466 ps, and the top's own
registers would have to move about 36 ps later to stay in the tiles'
window. The skew would then be set by the top's own spread of 47 ps, which
the builder keeps for useful skew on the derotator's paths. Run 019 found
that a tree without useful skew reached the pins 56 ps later again. The
trunk would therefore add up to 30 ps of insertion for a skew that still
misses 35 ps, and the flow keeps its tree.

Result
------

Nothing in the flow changed. Flat timing of the hierarchy passes on run
027's layouts (+9.6 ps setup at SS, +5.4 ps hold at FF), and sign-off's
own clock checks pass at both levels (top port skew 15.3 ps). The
hierarchy clock stays listed in signoff/pending with this cause.

Not checked: no trunk was routed. The figures above are placement
estimates, and only the difference between rows is used.
