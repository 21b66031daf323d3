Run 048: whole sign-off of release 2.0's tile and top, and the own checks
=========================================================================

We ran the whole sign-off of the tile and then of the top on the layouts of
run 047's last build, each with ``--record``, and the project's own checks
of the hierarchy, as ``make signoff`` does, but in the working build folder
and not from a clean checkout. The tile's layout is that of commit 0708ce8,
the top's that of the RTL of c8c5f84 built at 0708ce8, and the cases those
of c86597b. This is not release 2.0's record, which must come from one
clean ``make signoff`` of its commit::

    signoff run signoff/acq_tile.toml -j 6 --out build/signoff/acq_tile --record
    signoff run signoff/acq_top.toml -j 6 --out build/signoff/acq_top --record

The tile
--------

The first whole run of the tile (the layout before 0708ce8) failed its
electrical check on one net::

    FAIL  electrical   11 of 13 items passed, 390 s
      fail slew/func/SS: 2 pins over; worst rebuffer1053/A 0.3399 ns (at most 0.32), _47893_/Y 0.3399 ns (at most 0.32)

Setup repair at the tree stage had put a CKINVDCx16 rebuffer (9 fF of
input) behind synthesis's INVxp33, and no later stage looked at slew. The
routed ECO stage now repairs slew and capacitance whenever there is a
violation (0708ce8). The second whole run passed::

    SIGNOFF PASS acq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top
-------

The top's whole run is open on the two items of the check's faults alone,
each under its narrowed row::

    OPEN  ir           0 of 2 items passed, 2008 s
      fail drop/VDD: 6.984 % (at most 2), 48.9 mV at u_tile_1 (165.852, 63.99) [open: tool: ...]
      fail drop/VSS: 6.5003 % (at most 2), 45.5 mV at u_tile_0 (168.36, 197.37) [open: tool: ...]
    OPEN  drc          3 of 4 items passed, 3902 s
      fail rule/M4.S.2: 576 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
    SIGNOFF OPEN acq_top (not signed off): 27 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

Its mutant check drew the gated RTL's mutants and caught 30 of 30 and 17 of
20, the survivors being the three listed control mutants (98, 101, 103), as
in run 049.

================================== ===================== =====================
figure                             release 2.0, run 048  release 1.2, run 044
================================== ===================== =====================
tile setup, hold (sign-off)        +16.8 ps, +4.4 ps     +13.0 ps, +8.2 ps
top setup, hold (sign-off)         +19.0 ps, +6.4 ps     +34.4 ps, +6.1 ps
tile power                         34.10 mW              34.22 mW
top's own cells                    50.47 mW              50.68 mW
logic of the hierarchy             323.23 mW             324.40 mW
top in all, SRAMs included         500.14 mW             501.47 mW
tile cells placed / cell area      37,178 / 5,744 um2    37,155 / 5,734 um2
top cells placed / cell area       50,096 / 7,687 um2    48,551 / 7,462 um2
top port registers from the mean   14.2 ps               8.6 ps
top coverage, lines / branches     99.7% / 99.8%         99.7% / 99.8%
top mutants, all / control         100% / 85%            90% / 85%
tile static drop (sign-off)        0.54% VDD, 0.43% VSS  0.53%
top drop at the tile nodes         6.98% / 6.50% (open)  7.01% / 6.52% (open)
top drop, own check (spread)       1.90% / 1.57%         1.81% / 1.58%
top DRC, M4.S.2 in the SRAM LEF    576 (open)            572 (open)
twelve bench runs on RTL           30.7 s (top's run)    eleven, 25.4 s
================================== ===================== =====================

The logic of the hierarchy is the top's 500.14 mW less the SRAMs' 176.90 mW
(Liberty and estimates). Release 1.2's cells count no spares; release
2.0's include 220 spare cells a tile and 790 at the top.

Own checks
----------

The own checks ran on the same layouts, one target at a time as ``make
signoff-checks`` does, and all passed but the clock of the hierarchy:

========================================= =====================================
check                                     result
========================================= =====================================
floorplan and scan targets, tile / top    20 of 20 / 24 of 24 figures
SLVT share, tile / top / hierarchy        15.7% / 5.2% / 14.2%
clock of the tile (own limits)            25.8 ps skew, 181.9 to 207.7 ps
clock of the hierarchy (own limits)       70.8 ps skew, 371.4 to 442.2 ps (miss)
flat timing, func SS                      top +16.0 ps, into +135.3 ps, out of
                                          +100.8 ps, inside +10.4 ps
flat timing, hold at FF                   +6.6 ps
scan shift                                2 tile chains, 16 top chains
control outputs after reset               known
read address to accumulator update        12 cycles in every tile
cloned sets                               every set meets setup as one register
SRAM edges (stands in for M4.S.2)         0 markers with the top's M4
top drop, spread (stands in for ir)       1.90% VDD, 1.57% VSS
global route from scratch                 0 edges over capacity
========================================= =====================================

What failed or was not run
--------------------------

The equivalence checker proved both routed netlists, spares included, equal
to the RTL (``make acq_tile-equiv``, 28 s, and ``make acq_top-equiv``, 26 s,
with scan_en held at 0), as CI does after routing.

``make signoff-release`` then ran the tile's whole sign-off with the release
bars, which compares its figures with those that the first run recorded::

    SIGNOFF PASS acq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``make handoff`` then wrote both levels' views in the same build and passed
every view check: the LEF pins against the DEFs and the pin order, and 436
tile and 327 top port slacks at SS, TT and FF, none outside 1% or 0.5 ps of
the layout's.

The tile's first whole run failed on slew, as above. The clock of the
hierarchy misses our own limits, more than in release 1.2 (57.0 ps), and
stays listed. A clean ``make signoff`` of the commit was not run, and
neither was CI on release 2.0's commits. The own checks read the repaired tile, and their flat figures
equal those of run 047's last build, whose tile had not yet been repaired.
