Run 053: CI with the tile's routed checks after the top's function run
======================================================================

``make ci`` runs two chains side by side. In the first, the function
checks of the tile and then of the top; in the second, both layouts, with
the tile's routed checks (exceptions, constraints and SDC take most of
their time) between the tile's layout and the top's. ce0b285 moved the
tile's routed checks to the end of the first chain, so that the top's
layout would start earlier.

``.ci/run`` in a clean clone of ce0b285, with an empty build folder and an
empty HOME, alone on the machine, passed in 2,764 s::

    tile function (lock, design, bench, coverage, mutants)    646 s
    top function                                             1,214 s
    tile routed checks                                         808 s
    top routed checks                                        1,040 s
    CI PASS
    ci exit 0 after 2764 s

The first chain, now the longest, ran about 2,670 s, and the two routed
checks ran side by side and slowed each other. ``make ci`` of 12fe5b6, in
the earlier order, took 2,562 s alone in run 050. The change was reverted
(5609356). Both benches noted that their runs took over 40 s (tile 42 s,
top 50 s) with both chains busy.
