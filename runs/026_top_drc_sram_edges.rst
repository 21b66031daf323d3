Top: the DRC markers at the SRAMs' pin edges
=============================================

Run 018's ``drc`` check failed on two rules at the SRAMs' outlines, on a
sample of 247 of the die's 1,232 windows::

    fail rule/M4.S.2: 632 of 'Min. horizontal spacing between M4 : 40nm' at (44.54, 157.26) ...
    fail rule/M4.W.5: 12 of 'Min. horizontal width of M4 : 44nm' at (74.74, 18.06) ...

The kit has no layout for its SRAMs, so sign-off judges each SRAM by its LEF
shapes. We read the top's layout back with the SRAMs' LEF pins drawn as M4
and ran the two rules around every SRAM (``flow/checks/sram_edge_drc.py``).

The shapes
----------

M4.S.2 lies between two shapes of one SRAM's abstract. Every signal pin of
both SRAMs is a 24 nm square at the macro's edge (x = 0 to 0.024 um in the
LEF), and the M4 supply rows start at x = 0.048 um. Where a pin shares a
track with a supply row, the two stand 24 nm apart, under the deck's 40 nm.
That is 35 pins of each fakeram_256x64 (rd_out[0], rd_out[4], rd_out[8] and
so on) and 19 of each fakeram7_256x32, 712 gaps on the die. Run 018's first
marker is one of them: the pin of a sample SRAM at x = 44.496 to 44.520 um
and the same SRAM's VDD row from x = 44.544 um, at y = 157.248 um. The top's
wire ends on the pin (from x = 44.256 um) and takes no part. The gap is the
same whether or not the pin has a wire, and nothing in the top can widen
it, so sign-off will report it on any layout that uses these SRAM views.

M4.W.5 lies at rd_out[30] and rd_out[31] of each tally SRAM. The tally keeps
30 of the SRAM's 32 bits, so those two outputs have no wire, and their
24 nm pins stand alone under the deck's 44 nm width. Run 018's marker at
(74.74, 18.06) is rd_out[30] of the tally SRAM at x = 74.736 um. Every other
pin is widened by the wire that reaches it along M4.

Fix and check
-------------

The global route stage now gives each unused SRAM output an M4 stub of its
own net, 0.072 um out into the channel (0.0023 um2 with the pin, over the
layer's 0.002 um2 minimum area). A first attempt blocked M5 over every pin
column, on the guess that the lone pins were reached by a via from M5; that
was wrong, and it overflowed global routing beside the sample SRAMs, so it
was removed.

``make check-sram-edges`` runs the width and spacing rules on the SRAM's
own pins alone and on the pins merged with the top's M4, in a 0.5 um band
around each SRAM, and fails on any marker in which the top's M4 takes part:

==================================== ============== ==============
layout                               kit abstract   top's M4
==================================== ============== ==============
55cc991 (as run 018)                 712            16 (fail)
ba354fc (stubs)                      712            0 (pass)
==================================== ============== ==============

The 16 on the first layout are the two unused pins of each tally SRAM, so
the check was seen to fail on the layout that had the fault.

Sign-off's ``drc`` check alone (``--only drc``) on the layout of ba354fc,
with the stubs, on 247 of 1,232 windows::

    fail rule/M4.S.2: 624 of 'Min. horizontal spacing between M4 : 40nm' at (33.95, 156.68) in acq_top, (33.98, 156.68) in acq_top, (44.54, 156.68) in acq_top and 621 more; stock blocks have none
    note: 124693 markers lie in 12 rules that stock blocks break too, and are not judged

M4.W.5 is gone, and M4.S.2 is the only rule beyond a stock block's. Its
markers stand at the gaps of the SRAMs' abstract that the own check counts
apart. The item is open in signoff/pending as a fault of the check, since it
judges two shapes of one black-box abstract that the design cannot change.
