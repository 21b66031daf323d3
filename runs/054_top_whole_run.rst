Run 054: the top's whole sign-off after the tile's port bench
=============================================================

After run 052 had put the tile's whole run into the working build, the
top's whole sign-off ran there (``signoff run signoff/acq_top.toml -j 8``,
commit a87032b, run 050's layouts, final DEF md5 38d841bd). Since run 050
only documents, the pending reasons, the tile's configuration (its port
bench) and the GDS stage's prerequisite had changed. It gave run 050's
result again::

    OPEN  ir           0 of 2 items passed, 1634 s
            fail drop/VDD: 6.9654 % (at most 2), 48.8 mV at u_tile_1 (165.852, 63.99)
            fail drop/VSS: 6.4834 % (at most 2), 45.4 mV at u_tile_0 (168.36, 197.37)
    OPEN  drc          3 of 4 items passed, 3314 s
            fail rule/M4.S.2: 610 of 'Min. horizontal spacing between M4 : 40nm' ...
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN acq_top (not signed off): 28 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults

Setup +33.0 ps, hold +6.6 ps, 500.28 mW, mutants 30 of 30 and 18 of 20
(survivors 98 and 101), coverage 1,375 of 1,379 lines and 836 of 838
branches, the twelve bench runs 35.2 s. The lock check ran here (3 of 3),
since the working checkout lies in the project's folder. The project's own
checks (``make signoff-checks``) were not run again; their figures are run
050's.
