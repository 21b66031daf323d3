Top: first whole sign-off run on the routed layout
===================================================

The layout of run 016 (flow at commit d944893) was routed, repaired on its
extracted wires and streamed to GDS, and the whole ``signoff run`` of the top
followed, after the tile's own whole run had passed on the same tile GDS::

    SIGNOFF PASS acq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF FAIL acq_top (not signed off): 22 passed; failed: equiv, rtl, crossings, ir, drc, lvs, electrical, record

Timing passed in both modes at every corner (setup +6.0 ps at SS, hold
+0.9 ps at FF), as did the clocks (skew 38.1 ps, latency 419 ps at SS, port
registers within 14.8 ps of their mean), the testbench, coverage (99.7% of
lines, 99.8% of branches), mutants (29 of 30, 18 of 20 control), gate-level
simulation, routing and the power figure (533 mW with the workload's
activity, 307 mW of it in the eight tiles at 38.4 mW each).

Failures, causes and fixes
--------------------------

``equiv`` and ``rtl``::

    fail macros: 16 of 3088 macro inputs differ from the synthesised netlist: u_tile_7/scan_in[0], ...

The layout feeds each tile's scan inputs from the top's chain segment, where
the RTL joins them to the scan_in ports. The tile reads them only with
scan_en high, which the comparison holds low, so the configuration now holds
``u_tile_*/scan_in*`` at 0 on both sides. With that, ``equiv`` passed 6 of 6
items and ``rtl`` 6 of 6, the derotator's undecided registers included.

``crossings``: the shift-mode entry for ``rst_n`` matched nothing, because
shift mode times rst_n as a tester input. It was removed, and the check
passed 3 of 3.

``lvs`` and ``drc`` (``gds/cells``): the top's GDS kept the LEF shapes of
every cell and of the tile, because the merge filled only empty cells. It now
clears every cell that a GDS holds, as the tile's merge does. ``lvs`` then
passed 7 of 7.

``drc`` (rules)::

    fail rule/M6.W.2: 1640 of 'Max. vertical width of M6 : 640nm' at (79.26, 166.86) ...
    fail rule/M4.S.2: 540 of 'Min. horizontal spacing between M4 : 40nm' at (33.95, 157.26) ...
    fail rule/V7.M7.EN.1: 352 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
    fail rule/M4.W.5: 12 of 'Min. horizontal width of M4 : 44nm' at (74.76, 18.06) ...

The M5 to M8 stacks under the 1.6 um M8 straps took whole via arrays, whose
M6 landings were 1.6 um tall. They are now split into single cuts on M6 and
M7 (``-split_cuts``), which leaves no M6 or M7 supply shape wider than
0.054 um. The other three rules were read on the GDS with the LEF-drawn
cells and are judged again on the new GDS in run 018.

``electrical``: 82 pins over the 320 ps slew limit, all of them stage B
data inputs of tiles 6 and 7, fed by column 3's buses (worst 571 ps). The
double-width rule on those buses did not lower their extracted resistance
(16 ohm/um, the same as column 2's plain buses), so it was removed. The
buses run 350 um from the stage A inverters with no repeater, because no
rows lie under them over the tiles. This stays open (see below).

``ir``::

    fail drop/VDD: 7.585 % (at most 2), 53.1 mV at u_tile_6 (396.648, 207.09)
    fail drop/VSS: 8.161 % (at most 2), 57.1 mV at u_tile_6 (396.456, 207.09)

The check gives each tile the 38.4 mW of its own run as one current at one
node at the tile's centre (the voltage file has one row per tile, on M1 at
its centre), so the whole 55 mA of a tile enters the top's grid through the
stacks next to that point. The tile's current really enters over its twelve
M5 supply straps across its 66 by 130 um, and our own estimate, which also
takes each macro as one current, reads about 1% at the tiles with the
platform's resistances. The standard cells' own worst point in the check's
run is 0.683 V, a drop of 2.4%, beside an SRAM near the south edge (49.5,
11.6 um). Both figures stand against the 2% share; the check uses 0.4 ohm
a square on M7 to M9 and 6 to 17 ohm a cut, where our estimate had taken
the platform's far lower values for M8 and M9.

``record``: no figures of the top were recorded yet.

What followed
-------------

* Column 3's buses now get a buffer half way, in rows that the floorplan
  keeps in the north channel between tile columns 1 and 2, level with
  column 3's stage A (36 um of rows, 180 BUFx12f held there in a region).
* The first split of the supply cuts, at 0.08 um, left the landings 26 nm
  apart on M6 and 10 nm on M7 (M6.S.1 and M7.S.2, about 58,000 markers
  each in a sign-off ``drc`` run on that GDS). At 0.16 um they stand 106 and
  90 nm apart, against the deck's 32 and 40 nm.
* M4.S.2 (568 markers) and M4.W.5 (8) stayed in that run. The markers we
  looked at lie within 50 nm of an SRAM's outline (x = 33.95 um, inside the
  east edge of the SRAM from 17.28 to 34.00 um, and x = 74.74 um, the west
  edge of a tally SRAM), where the SRAMs' LEF shapes stand in the GDS,
  because the kit has no layout for them.

The whole run on the layout with these changes is run 018.
