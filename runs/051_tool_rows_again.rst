Run 051: the check's ir and drc rows tried again
================================================

Release 2.0's top stays open on three rows whose reason starts with
"tool:" (signoff/pending). Sign-off's help was revised after its version
1.2, so each row was run again with the installed signoff 1.6d on run 050's
layouts (commit 985b4c4; the ir run in run 050's clean clone, the drc run in
the working checkout at aa5ac01, whose design files are the same). Nothing in the design or the flow's output changed: the working
build's final DEF of the top (md5 38d841bd) and of the tile (ce4c7c31) are
run 050's.

ir
--

The first attempt ran ``signoff run signoff/acq_top.toml --only power,ir``
in the working checkout, whose build folder held no whole run of the tile.
Both checks passed, but only because the tiles counted nothing::

    PASS  power        3 of 3 items passed, 557 s
            note: the power of fakeram_256x64, fakeram7_256x32, acq_tile is only what Liberty and power.macro_mw state, if anything, ...
    PASS  ir           2 of 2 items passed, 1117 s
    figures: power_mw=228.21

power/instances.tsv gave each of the eight tiles 0 W, and the drop of 1.90%
was the top's cells and SRAMs alone. The check takes a hardened tile's power
from the tile's own whole run in build/signoff/acq_tile, and without that
run it goes on with none and says so only in a note. That pass is not
counted. ``make signoff`` runs the tile's whole sign-off ahead of the top's,
so its top run always has the tile's figure.

The same command in the clean clone of run 050, whose build folder holds the
tile's whole run, gave the figures of run 050 again::

    PASS  power        3 of 3 items passed, 645 s
            note: each acq_tile counts with the 34.01 mW of its own run
    OPEN  ir           0 of 2 items passed, 1150 s
            fail drop/VDD: 6.9654 % (at most 2), 48.8 mV at u_tile_1 (165.852, 63.99)
            fail drop/VSS: 6.4834 % (at most 2), 45.4 mV at u_tile_0 (168.36, 197.37)
    figures: power_mw=500.28

The worst nodes are still at the tiles' centres, where the check puts each
tile's whole current, so both ir rows stay open with their reason, and
``make acq_top-ir`` stands in as before (run 050: 1.90% VDD, 1.57% VSS).

drc
---

``signoff run signoff/acq_top.toml --only drc`` on run 050's GDS (md5
fab530d1) gave run 050's result again, on the same 233 of 1,161 windows::

    OPEN  drc          3 of 4 items passed, 3161 s
            fail rule/M4.S.2: 610 of 'Min. horizontal spacing between M4 : 40nm' at (44.52, 174.16) in acq_top, ...

The first markers lie at the west SRAM column's edge pins, as before, so
the row stays open and ``make check-sram-edges`` stands in for the whole
die (run 050: no marker besides the 712 abstract gaps).

What was not run
----------------

No layout, bench, mutant or timing check was run, because no design file
changed. The top's GDS stage now has the tile's GDS as a prerequisite
(c9d9176). In the working build, which had run 050's layouts,
``make build/acq_top/final.gds THREADS=6`` ran three stages again
(7_detail, 8_cts and final, whose stamps did not match their inputs and
settings) and wrote the same final DEF (md5 38d841bd), so the GDS stage
found its inputs unchanged. In an empty build, ``make -n`` showed
the tile's GDS stage ahead of the top's, where the earlier rule had passed
acq_tile to the list of cells that may stay empty.
