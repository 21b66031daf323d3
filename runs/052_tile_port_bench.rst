Run 052: the tile's port bench, and the tile's whole sign-off with it
=====================================================================

Tile mutant 101 (despread_dump ignoring in_valid, rtl/acq_tile.sv line 84)
survived every earlier draw. It changes the tile only where bc_dump comes in
a cycle with bc_valid at 0, which the tile's port table allows and the tile
must ignore, but the tile's sign-off bench runs the tile inside the top,
which never drives that input. The new port bench (tb/acq_tile_ports_tb.sv,
942fde4) drives the tile alone. Three passes of three 128-cycle segments
are checked against results computed from the specification's formula, and
two of them are then run again with ignored cycles (bc_dump, bc_first and
bc_last raised, random data) around every dump and at random, whose
results must match. It is an extra bench of the tile's sign-off, with
seeds 1 and 2.

Before it went in, it passed for seeds 1 to 3 on the RTL in both
simulators and failed on a copy of the RTL carrying the mutant::

    cycle 2152: pass 0 correlator 0 with idle cycles: 45, clean run 19
    ...
    seed 1, 5 passes, 2902 cycles, 80 errors
    BENCH FAIL

Sign-off's function checks of the tile with the new bench
(``--only bench,coverage,mutants``) and then its whole run in the working
build (commit c197d38, the layouts of run 050, final DEF md5 ce4c7c31)
gave::

    PASS  coverage     3 of 3 items passed, 1455 s
    PASS  mutants      2 of 2 items passed, 1819 s
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS acq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

========================== ================== ===================
figure                     run 050            run 052
========================== ================== ===================
mutants, all               30 of 30           30 of 30
mutants, control           18 of 20           19 of 20 (18 of 20
                                              by the design's own
                                              bench)
survivors                  99, 101            99
coverage, lines/branches   136/138, 38/39     136/138, 38/39
setup, hold                +18.4, +4.8 ps     +18.4, +4.8 ps
power                      34.01 mW           34.01 mW
========================== ================== ===================

Sign-off counts an extra bench only outside a release, so at a release the
mutant survives again, and its pending row says so. The extra bench's
runs are not among the bench check's items; they count for coverage and
mutants alone.

CI
--

``.ci/run`` in a clean clone of c197d38 with an empty build folder and an
empty HOME passed in 3,147 s (CI PASS). It ran on seven cores beside the
tile's whole run, which had the other eight, so the time is not
comparable with run 050's 2,562 s.

What was not run
----------------

The top's whole sign-off was not run again, since no design file, no
constraint and no input of its configuration changed. The release run of
the tile (``--release``) was not repeated; it ignores the extra bench.
