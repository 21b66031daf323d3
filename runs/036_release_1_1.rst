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

When this record was first written, the top's run had passed every check
that had ended but ``ir``, which is open on the fault of the check listed
in signoff/pending (7.01% on VDD and 6.52% on VSS at the tile nodes), while
``mutants`` and ``drc`` were still running. The own checks and the tile's
release run follow the top's run.
