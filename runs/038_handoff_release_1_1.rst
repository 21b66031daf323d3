Run 038: hand-off views of release 1.1
======================================

We ran ``make handoff`` in the clean clone of run 036 (commit f08ec03, whose
design files are those of 04f0175), once its layouts were built and while
the top's whole sign-off run went on; the views only read the final
layouts. It took 133 s, since the layouts were already there, and every
check of the views passed::

    build/handoff/acq_tile/acq_tile.lef against build/acq_tile/final.def: pass
    build/handoff/acq_top/acq_top.lef against build/acq_top/final.def: pass
    acq_tile ff: 436 port slacks compared, 0 outside 1% or 0.5 ps  pass
    acq_top ss setup: largest difference -1.04 ps at scan_out[1]
    acq_top ss: 327 port slacks compared, 0 outside 1% or 0.5 ps  pass
    acq_top ff setup: largest difference -0.50 ps at scan_out[3]
    acq_top ff: 327 port slacks compared, 0 outside 1% or 0.5 ps  pass
    make handoff exit 0 after 133 s

Release 1.0's top view was 0.57 to 0.62 ps from its layout at three scan
outputs at FF (run 028), over the check's 0.5 ps. On release 1.1's layout
the largest difference at FF is 0.50 ps and every port is within the
tolerance, so that row leaves signoff/pending. The cause found in run 028,
the view writer's margin on its late tables, is still there; it now stays
under 0.5 ps at FF, and at SS under 1% of the port's slack.

Not run here: a make handoff from an empty build folder; run 032 did that
for release 1.0 in 8.3 minutes.
