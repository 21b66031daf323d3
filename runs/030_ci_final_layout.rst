Run 030: CI on the final layout
===============================

CI had last been timed at 258f35d (run 013), before the tile's own clock
trunk, the top's new grid and the M4 stubs. We ran ``HOME=$(mktemp -d)
.ci/run`` once in a clean clone of 44fdf7f with an empty build folder. Its
design files are those of a660b5d, so it builds the layouts of run 027. It
passed in 52.0 minutes (wall) and 265.6 CPU minutes, with ``CI PASS`` as its
last line and exit 0.

The machine was not quiet. A sign-off run of the top's drop and DRC checks
on six cores, and other jobs on up to eight more, ran beside it for most of
the hour, at a load of 10 to 17 on 15 cores. The figure is therefore an
upper bound for this machine, and the steps below are not comparable one by
one with run 013's.

=============================================== ======== ==========
step                                            chain    time (s)
=============================================== ======== ==========
tile: bench, coverage and mutants checks        function 123, 138, 613
top: bench, coverage and mutants checks         function 148, 165, 1,751
tile placement                                  layout   58
tile early sign-off on the placement            layout   158
tile clock tree to GDS                          layout   282
tile routed views                               layout   29
top synthesis to power grid                     layout   65
tile routed netlist against the RTL             layout   43
top placement                                   layout   69
top early sign-off on the placement             layout   262
top clock tree to final layout                  layout   293
top routed netlist against the RTL              layout   31
floorplan and scan checks, placed               layout   14
=============================================== ======== ==========

The times of the checks are those that sign-off prints at each check's end,
counted from the start of its run. The top's mutants again set the length
of the whole run. The routed checks (``signoff run --only
constrained,sdc,exceptions,macros,grid,routing,slack``) passed at both
levels with the figures of run 027::

    acq_tile  setup_slack_ns=0.016239 hold_slack_ns=0.007478
    acq_top   setup_slack_ns=0.026047 hold_slack_ns=0.006215

The mutant draws caught the same as in run 027, with the survivors that
signoff/pending lists (for example survivor 101 at the top, the
``reset_active`` term of ``u_tile_5.tree_enable`` stuck at 1).

Not checked: CI was not run on a quiet machine, so its time without other
load is not known. The bad inputs of run 013, which showed each stop
condition once, were not repeated on this layout.
