Run 031: make signoff from a clean checkout, with every own check reporting
=============================================================================

Runs 028 to 030 fixed the clone report and traced the last own-check
misses without touching a design file. We cloned the repository at
1a4a1bf into an empty folder, with an empty build folder, and ran ``make
signoff`` once: both levels from synthesis to GDS, the tile's whole
sign-off run, the top's whole run with ``--record`` (now part of ``make
signoff``), and the project's own checks. It took 165.7 minutes, at a load
of about 4 to 6 on 15 cores.

Both layouts are identical to those of run 027 (``final.def`` md5 ee77e482
for the tile and 9ca18f6b for the top), so every figure below repeats run
027's. The top's ``--record`` wrote the same figures, and runs/signoff.csv
did not change.

Verdicts
--------

::

    SIGNOFF PASS acq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN acq_top (not signed off): 27 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

The top's two open items are the rows of signoff/pending whose reasons start
with "tool:", tried again here on sign-off 1.6d with the same result::

    fail drop/VDD: 6.8573 % (at most 2), 48 mV at u_tile_2 (244.152, 206.28)
    fail drop/VSS: 7.3493 % (at most 2), 51.4 mV at u_tile_7 (395.16, 66.96)
    fail rule/M4.S.2: 612 of 'Min. horizontal spacing between M4 : 40nm' at (33.95, 156.68) in acq_top, ...

Their own checks passed on the same build::

    24 SRAMs: 712 markers between shapes of a kit abstract alone, 0 where the top's M4 takes part
    VDD  standard cell   12.99 mV   1.86%  within  FILLER_49_1310 (72.954, 15.390)
    VSS  standard cell   11.45 mV   1.64%  within  clkbuf_leaf_101_clk (94.068, 16.200)
    PASS: static drop within 2% on VDD and VSS

``make signoff`` ended with ``make signoff: FAIL`` and exit 2, because one
own check misses: the clock of the whole hierarchy against our own limits,
the row acq_top-clock-hierarchy of signoff/pending (runs 019 and 029).

Figures
-------

============================================ ================= =================
figure                                       acq_tile          acq_top
============================================ ================= =================
setup slack (func SS), hold slack (FF)       +16.2, +7.5 ps    +26.0, +6.2 ps
clock latency, skew, port registers          184, 24.8, 15.4   374, 40.1, 15.3 ps
cells synthesized, placed                    35,572, 40,163    37,055, 48,718
power at the workload's activity             38.8 mW           538.1 mW in all
static drop (check's worst node)             0.45%             7.35% (tile node)
coverage, lines and branches                 98.6%, 97.4%      99.7%, 99.8%
mutants caught, all and control              100%, 90%         96.7%, 90%
testbench on RTL (nine runs)                 22.3 s            25.4 s
============================================ ================= =================

The testbench took 42.3 s and 35.4 s in run 027, on a busier machine, with
the same bench and RTL.

Own checks
----------

============================= ================================================= ======
check                         figure                                            result
============================= ================================================= ======
floorplan, both levels        tile 15 of 15, top 19 of 19 figures met           pass
SLVT share                    tile 11.4%, top 5.4%, hierarchy 10.6%             pass
clock, tile                   insertion 193.7 to 220.4 ps, skew 26.7 ps         pass
clock, hierarchy              insertion 384.4 to 446.9 ps, skew 62.5 ps         miss
                              (own limits 347 ps and 35 ps)
flat timing, both modes       func SS setup +9.6 ps, hold +5.4 ps at FF         pass
scan shift                    2 tile chains, 16 top chains                      pass
reset                         control outputs known after reset                 pass
latency                       12 cycles in every tile (read at edge 2,099,      pass
                              update at edge 2,110)
cloned sets                   three sets of the tile, six of the top            pass
SRAM edges                    712 gaps of the abstract, none of the top's       pass
drop, tiles spread            1.86% VDD, 1.64% VSS                              pass
============================= ================================================= ======

The tile's input sample set, which gave no result in run 027, reported
+9.8 ps extracted, +12.5 ps estimated and -828.2 ps merged, as in run 028.

Not run here: the tile with ``--release`` (it passed in run 027 on the same
layout), ``make handoff`` (run 032 built it from its own clean checkout)
and CI (run 030).
