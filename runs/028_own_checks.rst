Own checks: the tile's clone report and the top's FF view
=========================================================

Both checks ran on run 027's routed tile and top, from a copy of its clean
build. No layout or view was rebuilt.

Clone report of the tile's input sample set
-------------------------------------------

``make check-clones LEVEL=acq_tile`` stopped on the sample set in run 027.
The scratch session that merges the copies connected a pin of an instance
it had already destroyed (the line is in tools/logs/028_own_checks.txt). We
printed each load that the merge was about to connect again and found one:
``bc_sample_clone[2][120]/SI``, a load of ``bc_sample_clone[3][120]``, which
was the copy kept for that bit. The scan chain runs from one copy of the bit
into another, so the kept copy's scan successor was a copy that the merge
removes. The script dropped the scan successors of the removed copies but
kept every load of the kept one, that pin included.

The merge now drops every load that sits on a copy it removes. The other
sets had no such chain and give the same figures as in run 027.

The figures are the worst setup slack extracted, estimated and merged.

===================== ================= ============= ===================================
set                   copies            run 027       run 028
===================== ================= ============= ===================================
tile, input sample    128 sets of 5     no result     +9.8 ps, +12.5 ps, -828.2 ps
tile, input code      39 sets of 2-3    the same      +13.3 ps, +12.5 ps, -2358.2 ps
tile, dump enable     1 set of 40       the same      +223.0 ps, +162.9 ps, -24616.4 ps
top, all six sets     2 to 8 each       reported      the same figures as run 027
===================== ================= ============= ===================================

::

    clones acq_tile tile input sample  128 sets of 5 copies, 640 registers; worst setup slack extracted +9.8 ps, estimated +12.5 ps, merged -828.2 ps; merged: 15100 loads on 128 registers, 512 copies removed  pass
    clones acq_top stage B sample    128 sets of 8 copies, 1024 registers; worst setup slack extracted +162.1 ps, estimated +66.9 ps, merged -228.5 ps; merged: 1135 loads on 128 registers, 896 copies removed  pass

A group that the script does not know still fails the check::

    $ make check-clones LEVEL=acq_tile CLONE_GROUPS_acq_tile="sample nonesuch"
    FAIL: no clone group nonesuch in acq_tile

The row acq_tile-clone-report left signoff/pending.

The top's Liberty view at FF
----------------------------

``make check-liberty-ports LEVEL=acq_top`` gives the same result as in
run 027::

    MISS: scan_out[11] setup: -47.89 ps in the layout, -48.46 ps in the view
    MISS: scan_out[1] setup: -46.33 ps in the layout, -46.95 ps in the view
    MISS: scan_out[2] setup: -50.35 ps in the layout, -50.93 ps in the view
    acq_top ff: 327 port slacks compared, 3 outside 1% or 0.5 ps  MISS

Both sessions put 10.59 fF on ``scan_out[1]`` (10 fF of load and 0.59 fF of
wire) with a clock slew of 0, and the slew at the port agrees within
0.1 ps. Only the arrival differs, 373.15 ps in the view against 372.53 ps in
the layout. Both sides apply the same 5% late derate to
it, and the view's tables are written without it.

The difference is the same at every load, so it does not come from the
last cell. With the derates at 1, the layout gives 342.67 ps at 0.59 fF and
355.86 ps at 11.52 fF, and the view's late table has 343.31 and 356.50 ps
there. It stands 0.64 to 0.65 ps above the layout at all 20 of its points,
at every clock slew, while its early table matches the layout within
0.01 ps. We then timed the layout on the full grid that the view's
transition tables use (clock slews of 0, 5, 10, 20, 40, 80, 160 and
297.4 ps, loads from 0.59 to 92.16 fF). Linear interpolation between the
points that the view kept falls short of the layout by 0.64 ps at most
(clock slew 40 ps, 5.76 fF). The late table is that grid raised by the
largest shortfall:

============== ====== ============================ ==========================
port           edge   late table above layout at   largest interpolation
                      its own points               shortfall on the grid
============== ====== ============================ ==========================
scan_out[1]    rise   0.637 to 0.646 ps            0.641 ps
scan_out[1]    fall   0.552 to 0.562 ps            0.557 ps
scan_out[11]   rise   0.609 to 0.619 ps            0.614 ps
scan_out[11]   fall   0.540 to 0.549 ps            0.545 ps
hof_data[24]   rise   0.260 to 0.270 ps            0.265 ps
hof_data[24]   fall   0.307 to 0.317 ps            0.312 ps
============== ====== ============================ ==========================

Every output of the top carries this margin, 0.26 to 0.64 ps at FF at a
clock slew of 0. The scan outputs have the largest, and at about -47 ps
of slack their 1% is under 0.5 ps, so three of them miss. The check's hold
figures come from the early tables, which match at their points, and differ
by 0.25 ps at most at 10.59 fF, between those points.

We wrote the view again in scratch sessions with the derates at 1, without
the reference register, without the output load, without case analysis and
with an 80 ps transition limit on ``clk``. The tables came out the same
each time. The router's writer has no option for its points, and our flow
gives it nothing that changes them, so the margin is a property of the view
as written. It errs on the safe side for setup, and widening the check's
tolerance for it would also hide a real error, so the row
acq_top-view-scan-out-ff stays in signoff/pending with the cause.

Not checked
-----------

The grid was timed at FF only. At SS the check reads up to 0.98 ps at
``scan_out[1]``, within 1% of that slack, and we take it to have the same
cause without having timed the grid. The tile's views differ by at most
0.3 ps and were not traced. ``make handoff`` and sign-off were not run,
since no view or layout changed. The grid of the writer is inferred from its
transition tables, and its choice of points is not documented, so the
mechanism rests on the agreement in the table above.
