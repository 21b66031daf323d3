Run 036: release 1.1, make signoff from a clean clone
=====================================================

We cloned commit 04f0175, release 1.1's design files, into an empty
folder with an empty build folder and ran ``make signoff``. Both levels
built to GDS in 13 minutes. The tile's whole run then stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make signoff`` at 04f0175 gave the tile ``--record`` and ``--release`` in
one run, which sign-off refuses. We stopped the top's run that followed,
since its levels check reads the tile's run. Commit f08ec03 changes
flow/signoff.mk alone: ``make signoff`` records both levels, and ``make
signoff-release`` runs the tile's release run afterwards. The clone moved
to f08ec03 and ran ``make signoff`` and then ``make signoff-release``. No
stage input had changed, so every layout stage reported up to date and the
layouts are those built at 04f0175. Their DEF files equal those of run
035's layout D, md5 114049a3 (tile) and 5874958c (top).

Tile
----

::

    figures: ... synth_cells=32626 die_area_um2=7799.5 core_area_um2=7400.8 cell_area_um2=5734.2 wire_length_um=1.6315e+05 power_mw=34.215 period_ns=0.6944 setup_slack_ns=0.013035 hold_slack_ns=0.008158 timed_endpoints=25938 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS acq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The record check is left out of a ``--record`` run. Clock skew 24.7 ps,
latency 178 ps, port registers within 7.1 ps of the mean; drop 0.53% on
VDD and 0.40% on VSS; mutants 100% and 90%, the survivors 99 and 101 of
release 1.0; coverage 98.6% of lines and 97.4% of branches; the testbench's
nine runs 30.0 s beside CI.

Power
-----

The top's power check gives its own cells 50.66 mW and the SRAMs' Liberty
97.07 mW in power/instances.tsv. With each tile at 34.215 mW:

===================================== ============ ============
part                                  release 1.0  release 1.1
===================================== ============ ============
8 x acq_tile                          310.16 mW    273.72 mW
the top's own cells                   50.88 mW     50.66 mW
logic of the hierarchy                361.03 mW    324.38 mW
SRAMs, Liberty                        97.03 mW     97.07 mW
SRAMs, estimates                      80.00 mW     80.00 mW
top in all                            538.07 mW    501.45 mW
===================================== ============ ============

The logic of the hierarchy is 10.2% below release 1.0's, within the
target of 325 mW by 0.6 mW.

Top
---

::

    fail drop/VDD: 7.0063 % (at most 2), 49 mV at u_tile_1 (165.852, 63.99) [open: tool: ...]
    fail drop/VSS: 6.5236 % (at most 2), 45.7 mV at u_tile_0 (168.36, 197.37) [open: tool: ...]
    fail rule/M4.S.2: 572 of 'Min. horizontal spacing between M4 : 40nm' at (88.61, 174.16) in acq_top, ... [open: tool: ...]
    figures: ... synth_cells=36100 die_area_um2=1.0986e+05 core_area_um2=1.0693e+05 cell_area_um2=7459.3 wire_length_um=5.019e+05 power_mw=501.45 period_ns=0.6944 setup_slack_ns=0.01715 hold_slack_ns=0.006109 timed_endpoints=41588 exceptions=4 excepted_endpoints=2 max_delays_ns=0.6944
    SIGNOFF OPEN acq_top (not signed off): 27 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

The top's nine runs took 37.4 s on RTL in this run (figure
rtl_simulation_s of its report, read later for the README).

The verdicts are those of release 1.0 at both levels: the tile passes, and
the top is open on the same two rows whose reasons start with "tool:",
tried again here on sign-off 1.6d. The top's clock: skew 28.3 ps, latency
377 ps, port registers within 8.5 ps of their mean (release 1.0: 40.1 ps,
374 ps, 15.3 ps). Mutants 90% and 90% (three new survivors in the half and
quad sums, listed), coverage 99.7% of lines and 99.8% of branches.

Own checks
----------

All pass but the hierarchy clock against our own limits, as in release 1.0,
so ``make signoff`` ended with FAIL and exit 2 after 10,746 s::

    insertion delay: 396.2 to 453.6 ps, mean 433.0 ps over 60550 registers, 347 ps at most  MISS
    skew (latest minus earliest arrival): 57.4 ps, 35 ps at most  MISS
    flat func  ss worst setup     0.1 ps, worst hold    21.4 ps  pass
    flat func  ff worst setup   134.3 ps, worst hold     3.3 ps  pass
    read address to accumulator update: 12 cycles, equal in every tile and 13 at most: pass
    SLVT share of hierarchy (top and 8 tiles)     13.6% (46880 of 345800 cells)  35% at most  pass
    24 SRAMs: 712 markers between shapes of a kit abstract alone, 0 where the top's M4 takes part
    VDD  standard cell   12.68 mV   1.81%  within  clkbuf_leaf_182_clk (51.192, 8.910)
    VSS  standard cell   11.08 mV   1.58%  within  hold2201 (93.123, 19.980)
    PASS: static drop within 2% on VDD and VSS

Scan shift passes through the tile's 2 chains and the top's 16 chains
(3,782 to 3,783 flops each), control outputs are known after the shortest
reset, and every cloned set of both levels reports. Flat setup is thin:
+0.1 ps at u_config.word, behind the sample bus input smp_valid, where five
hold buffers pad the 0 ps minimum input delay (release 1.0's worst flat path
was a tile path at +9.6 ps). It is listed in signoff/pending.

Tile release run
----------------

``make signoff-release`` then ran the tile's whole sign-off with the release
bars, which compares its figures with the record that the first run wrote.
It took 3,884 s::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS acq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
