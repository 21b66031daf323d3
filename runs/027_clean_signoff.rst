Both levels: make signoff from a clean checkout
===============================================

We cloned the repository into an empty folder at commit c89f101, with an
empty build folder, and ran ``make signoff``: both levels from synthesis to
GDS, the tile's whole sign-off run, then the top's. The tile's run failed on
``record`` alone, because runs/signoff.csv still held the tile's synthesized
cells from before the RTL change of 9d54694 (36,536 against 35,572)::

    fail synth_cells: 35572, recorded as 36536 (within 731)
    SIGNOFF FAIL acq_tile (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's run then failed ``routing`` on three markers at one stub of an
unused SRAM output (run 026), where a wire of another net ended 32 nm past
the stub on the same track::

    fail rules/Lef58EolKeepOut/M4: 3 in .../routing/violations.txt: _08998_ and _13176_ at 69.808 18.576 um, ...

We stopped that run after ``ir`` (its other 23 checks had passed), put an
M4 obstruction over each stub's end-of-line zone (a660b5d, sign-off's
``routing`` check alone then passed on that layout), recorded the tile's new
cell count (a6a6166), and pulled both into the clean checkout. Only the
top's stages from global routing on were built again, because no input of
the others had changed. Then came the tile's whole run with ``--release``,
the top's whole run with ``--record``, and the project's own checks
(``make signoff-checks``), all in that checkout and its build folder.

The verdicts, in the clean checkout at a660b5d (runs/signoff.csv recorded
by the top's run and committed after it)::

    SIGNOFF PASS acq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN acq_top (not signed off): 27 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

The tile's run was made with ``--release`` and passed every release bar.
The top's two open items are the rows of signoff/pending whose reasons start
with "tool:":

``ir``::

    fail drop/VDD: 6.8573 % (at most 2), 48 mV at u_tile_2 (244.152, 206.28)
    fail drop/VSS: 7.3493 % (at most 2), 51.4 mV at u_tile_7 (395.16, 66.96)

These are the nodes at which the check puts each tile's 55 mA. In its
voltage files every standard cell is within 1.85% (VDD) and 1.64% (VSS),
and every SRAM within 1.90% and 1.58%. ``make acq_top-ir``, with the tiles'
current spread over their straps, passes::

    VDD  standard cell   12.99 mV   1.86%  within  FILLER_49_1310 (72.954, 15.390)
    VDD  SRAM            13.30 mV   1.90%  within  u_tally.g_bank\[3\].u_sram.u_macro (56.884, 23.328)
    VDD  tile strap       9.27 mV   1.32%  within  u_tile_2.strap_VDD_7_41 (252.252, 231.157)
    VSS  standard cell   11.45 mV   1.64%  within  clkbuf_leaf_101_clk (94.068, 16.200)
    VSS  tile strap       9.75 mV   1.39%  within  u_tile_1.strap_VSS_6_52 (171.060, 18.550)
    PASS: static drop within 2% on VDD and VSS

``drc``::

    fail rule/M4.S.2: 612 of 'Min. horizontal spacing between M4 : 40nm' at (33.95, 156.68) in acq_top, ...

These are the gaps inside the SRAMs' abstract (run 026). ``make
check-sram-edges`` on the same GDS finds 712 of them and no marker in which
the top's M4 takes part.

Figures
-------

============================================ ================= =================
figure                                       acq_tile          acq_top
============================================ ================= =================
setup slack (func SS), hold slack (FF)       +16.2, +7.5 ps    +26.0, +6.2 ps
clock latency, skew, port registers          184, 24.8, 15.4   374, 40.1, 15.3 ps
cells synthesized, placed                    35,572, 40,163    37,055, 48,718
die                                          65.664 x 129.600  430.704 x 273.240
power at the workload's activity             38.8 mW           538.1 mW in all
static drop (check's worst node)             0.45%             7.35% (tile node)
coverage, lines and branches                 98.6%, 97.4%      99.7%, 99.8%
mutants caught, all and control              100%, 90%         96.7%, 90%
DRC beyond a stock block's, router, LVS      0, 0, clean       612 (M4.S.2), 0, clean
testbench on RTL (nine runs)                 42.3 s (027a)     35.4 s
============================================ ================= =================

The hierarchy has 370,022 placed cells (48,718 in the top and 40,163 in each
of the eight tiles), against the specification's estimate of 315,000.

Own checks
----------

The project's own checks ran on the same build (the list of ``make
signoff-checks``, one at a time, and ``make acq_top-ir`` after the top's
power run):

============================= ================================================= ======
check                         figure                                            result
============================= ================================================= ======
floorplan, both levels        tile 67.7% start, aspect 2.01; top channels       pass
                              9.94 um, spine 9.72 um, 24 SRAMs facing
SLVT share                    tile 11.4%, top 5.4%, hierarchy 10.6%             pass
clock, tile                   insertion 193.7 to 220.4 ps, skew 26.7 ps         pass
clock, hierarchy              insertion 384.4 to 446.9 ps, skew 62.5 ps         miss
                              (own limits 347 ps and 35 ps)
flat timing, both modes       func SS setup +9.6 ps, hold +5.4 ps at FF         pass
scan shift                    2 tile chains of 3,916 and 3,917, 16 top chains   pass
                              of 4,468 and 4,469 through their tiles
reset                         hof_valid, res_valid and SRAM enables known       pass
latency                       12 cycles in every tile (read at edge 2,099,      pass
                              update at 2,110)
cloned sets                   six sets of the top and two of the tile reported; fail
                              the tile's input sample set gave no result
SRAM edges                    712 gaps of the abstract, none of the top's       pass
drop, tiles spread            1.86% VDD, 1.64% VSS                              pass
hand-off views                built; Liberty of the top 0.6 ps off at three     miss
                              scan outputs at FF
============================= ================================================= ======

The latency simulation of the routed netlists printed, for each tile::

    LATENCY u_tile_0 12 cycles (read at edge 2099, update at edge 2110)
    ...
    LATENCY u_tile_7 12 cycles (read at edge 2099, update at edge 2110)

Not run here: CI (``make ci``) on this layout, and the top with
``--release``, which needs nothing open. ``make handoff`` ran in the same
build and wrote every view; its Liberty check missed as in the table above.
