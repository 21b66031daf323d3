Run 025: rst_n in the Liberty port check
=========================================

Run 022 left one miss in ``check-liberty-ports``. The top's views gave
``rst_n`` 250 to 382 ps more setup slack than the routed layout, because the
constraints bound the pin with ``set_max_delay 694.4 -ignore_clock_latency``
and a Liberty setup arc to ``clk`` always counts the insertion delay to the
synchronizer. No view can carry that bound, so the check compared two
different quantities.

Cause
-----

We timed the SS path on the routed top in a scratch session, once with the
committed bound and once with the option dropped::

             172.86   data arrival time
     694.40  694.40   max_delay
     -14.17  680.23   library setup time
             507.37   slack (MET)

       2.34 1076.00 ^ u_reset_sync.first_stage$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -21.00 1055.00   clock uncertainty
     -14.17 1040.83   library setup time
             867.97   slack (MET)

With the latency counted the capture edge moves by the 381.6 ps of clock tree
to the first synchronizer stage, and the timer also applies the 21 ps of
setup uncertainty, which it leaves out together with the latency. The view's
888.97 ps is the first figure plus the insertion delay, because the wrapper
session read the bound with the option too.

Fix
---

For each port that a ``set_max_delay`` or ``set_min_delay`` with
``-ignore_clock_latency`` names, the check now runs a second pair of
sessions, on the layout and on the view, with a copy of the SDC without that
option, and compares the port there. The layout's slack against the bound as
constrained is printed beside it. Every other port is compared as before.
The tile's SDC has no such bound, so its check runs as before.

We ran ``make handoff`` in a checkout of e3b24fa, whose stage inputs match
the copied baseline build of 55cc991, with the check's three files of
1367d00. Every stage was up to date, the three checks of the views ran, and
the whole target took 52 seconds with 4 threads. The top's lines::

    acq_top ss rst_n setup: 867.97 ps in the view and 867.97 ps in the layout with the clock latency counted, 507.37 ps in the layout against its own bound
    acq_top ss: 327 port slacks compared, 0 outside 1% or 0.5 ps  pass
    acq_top tt rst_n setup: 843.88 ps in the view and 843.88 ps in the layout with the clock latency counted, 567.11 ps in the layout against its own bound
    acq_top tt: 327 port slacks compared, 0 outside 1% or 0.5 ps  pass
    acq_top ff rst_n setup: 826.00 ps in the view and 826.00 ps in the layout with the clock latency counted, 596.71 ps in the layout against its own bound
    acq_top ff: 327 port slacks compared, 0 outside 1% or 0.5 ps  pass

The LEF and pin-order checks passed as in run 022, and the tile's Liberty
check passed at every corner with at most 0.29 ps of difference. Apart from
``rst_n``, the top's largest difference was -0.61 ps of setup at
``hof_data[55]`` at SS, within its 1% of 243 ps. The same views gave that
figure in run 022 too, where the 0.45 ps quoted for the other ports was the
largest hold difference.

Before and after
----------------

====== ================================== =======================================
corner run 022, view against layout       run 025, both with the latency counted
====== ================================== =======================================
SS     888.97 against 507.37 ps, miss     867.97 against 867.97 ps, pass
TT     864.88 against 567.11 ps, miss     843.88 against 843.88 ps, pass
FF     847.00 against 596.71 ps, miss     826.00 against 826.00 ps, pass
====== ================================== =======================================

The pending row ``acq_top-view-rst_n`` is removed.

The check seen to fail
----------------------

Both bad inputs were run with ``CHECK_VIEW_CORNERS=ss`` and a view folder in
build/checks/bad, none of them kept:

======================================= ==================================================================
bad input                               what it printed
======================================= ==================================================================
the top's TT view as its SS view        ``acq_top ss: 327 port slacks compared, 325 outside 1% or 0.5 ps
                                        MISS``, the script's exit 1
the SS view, ``rst_n`` raised 381.6 ps  ``MISS: rst_n setup: 867.97 ps in the layout with the latency
                                        counted, 486.37 ps in the view``, ``327 port slacks compared, 1
                                        outside 1% or 0.5 ps  MISS``, the script's exit 1
======================================= ==================================================================

In the second view both setup tables of ``rst_n`` were raised by 381.6 ps,
so that its arc leaves the insertion delay out. It gives 507.37 ps with the
bound as constrained, which is the layout's own figure. Run 022's
comparison, run on the same session outputs, passed it (``327 port slacks
compared, 0 outside 1% or 0.5 ps  pass``), so the old check could not tell a
view that drops the insertion delay from a right one.

SRAM edges on the same top
--------------------------

``check-sram-edges`` on the same build's top GDS took 12 seconds and
failed::

    24 SRAMs: 712 markers between shapes of a kit abstract alone, 16 where the top's M4 takes part
    FAIL: 16 M4 width or spacing markers at the SRAMs' edges involve the top's own wires

All 16 are width markers at pins of the 256x32 tally SRAMs, in pairs at
y = 18.05 and 18.58 um.

Not checked
-----------

The ``rst_n`` path holds five buffers from the hold repair (``hold613`` to
``hold617``, 150 ps of its 173 ps). Functional mode has no hold check on
``rst_n``, and we did not trace which mode's check they were inserted for.
Hold on ``rst_n`` is compared only as absent on both sides. Scan shift mode
is not compared, because the views are written from functional mode.

A first attempt in a checkout of 34e2cc9 rebuilt both levels from synthesis,
because the RTL has changed since 55cc991. The tile reached its views, and
the top stopped at detailed placement, one site short at 78.2% utilization.
That build was discarded and the baseline copied again.
