Run 041: ECO 1 on release 1.1's routed top
==========================================

ECO 1 adds RECORDS to the THRESHOLD register (release 1.2) and repairs the
top's thin flat paths, on release 1.1's routed top, with the tiles, the
SRAMs, the pins and the outline held. The RTL change is eco/eco1/rtl.patch;
``make eco1-final`` builds the ECO from build/acq_top/final.def in the
stages that eco/eco1/README.rst lists. The whole sign-off ran once as
run 041a and was stopped, and again as run 041b after the fix below.

Functional patch
----------------

Two syntheses of nearly equal RTL differ all over the top (the patched one
has 36,317 cells against 36,100, and AO32 cells alone differ by 185), so a
structural comparison of register cones marked 6,513 register inputs as
changed. flow/eco/cone_diff.py compares them by function instead: both
netlists run on the same 4,096 random values of every register output,
macro output and input port, and a register input whose values differ has
a new cone. With the hand-off fix below it found 9 new registers, 22
register inputs with a new cone (detect[1] to detect[3] in the threshold
unit and the hand-off unit's slot, output and skid registers) and 64 gates
to copy; every other net of the new cones was taken from the routed top.
The equivalence checks of the final netlist are the proof, not the
simulation.

=============================== ===========================================
stage                           result
=============================== ===========================================
patch (12_patch.def)            73 cells added, 31 pins rewired, 56 cells
                                without loads swept, 177 nets routed again
scan stitch                     9 flops into the shortest chains, which now
                                hold 3,783 or 3,784 flops with their tiles
repair (13_repair.def)          8 hold buffers on new flop inputs, 22 setup
                                buffers on the new cones' own nets, 56 hold
                                buffers removed and 14 made smaller by the
                                flat-path repair
final.def                       443,219 of the start's fillers back under
                                their names, 459 under new cells, 429 new
=============================== ===========================================

The first two new flops had to go into chains 13 and 15, the only ones one
flop short, and stand 69 and 74 um from the flop before them. The others
sit 0.5 to 19 um from theirs.

Three things were mended on the way, each seen in a stage's report. A new
flop first took its clock from the port net instead of its neighbour's leaf
(hold -275 ps); the patch now never rewires a new flop's clock. General hold
repair spent 63 to 134 buffers on two scan hops that missed by 12 to 15 ps,
so each new flop input now gets single buffers until it keeps 8 ps. The
copied hand-off gate sat midway between its inputs and added 8.5 ps of wire
in front of hof_valid, so new gates now start nearer their outputs, and the
new cones' own cells get setup repair to 29 ps with every other cell and
net held.

The hand-off fix
----------------

Run 041a, the whole sign-off of the first ECO layout at commit e049e85,
failed test=records_write on RTL and on both netlists, and so coverage and
mutants could not run; it was stopped before its DRC ended. Its other
checks passed, with ir open on its 'tool:' row. Release 1.1's
hand-off unit let a dropped record leave its slot for an empty output
register while hof_ready was low, so C3 began a record of its own and C4 was
accepted. The interface and the model keep the record in its slot. The
patch now holds it there until hof_ready has been high for a cycle
(``ready_seen``, one more flop), and all eleven runs pass.

Timing
------

=================================== ================== ==================
figure                              release 1.1        ECO 1
=================================== ================== ==================
top setup, flow's extraction        +29.4 ps           +29.4 ps
top hold, flow's extraction         +6.3 ps            +6.3 ps
flat setup, top only (func SS)      +0.1 ps, word[29]  +19.2 ps, word[45]
flat setup into a tile              +122.7 ps          +122.7 ps
flat setup out of a tile            +171.6 ps          +172.0 ps
flat setup inside a tile            +6.5 ps            +6.5 ps
flat hold, func SS                  +21.4 ps           +21.4 ps
flat hold, func FF                  +3.3 ps            +3.6 ps
=================================== ================== ==================

The worst flat hold paths end at the output hof_data[58] at func FF in both
(+3.3 ps and +3.6 ps), and at func SS on scan inputs inside the tiles (+21.4
ps in both). Paths inside the tiles stay at +6.5 ps (g_correlator[17] half_q[1][5] from
in_code[31], in every tile). The tile is frozen in this ECO, and no change
at the top moves them: they start and end on the tile's own registers. The
flat check's new split by levels fails on release 1.1's hierarchy (top only
+0.1 ps) and passes on the ECO's.

Changes against the start
-------------------------

Sign-off's frozen check in run 041b, against build/acq_top/final.def:

============== ======= ============================================
figure         value   target
============== ======= ============================================
cells_added    103     131 at most
cells_removed  112     192 at most
cells_resized  14      64 at most
cells_moved    0       0
nets_rerouted  401     1,000 at most
============== ======= ============================================

Pins, pin order, ports and outline are unchanged, every start cell that is
not listed under the exceptions is in place, and the clock tree differs
only by the 9 new flops. The 14 resized cells are hold buffers of the
configuration word, BUFx4 made BUFx2 by the flat-path repair, one more than
the same script changed in run 040's session on release 1.1's top alone,
since the ECO's stage times the patched top. (The patch report's header
counted 13 register inputs with a new cone where it listed 22; commit
3dcd9ce corrected the count, and the patch script stayed the same.)

Sign-off
--------

Run 041b is the ECO's whole sign-off with ``--record`` at commit 39d5079,
in the working build folder (101 minutes). It gave SIGNOFF OPEN with 28
checks passed, and open only ``ir`` and ``drc``, the two 'tool:' rows that
release 1.1's top has for the same causes (sign-off 1.6d, tried again here):

.. code-block:: text

   OPEN  ir    drop/VDD: 7.0063 % (at most 2), 49 mV at u_tile_1 (165.852, 63.99)
               drop/VSS: 6.5236 % (at most 2), 45.7 mV at u_tile_0 (168.36, 197.37)
   OPEN  drc   rule/M4.S.2: 572 of 'Min. horizontal spacing between M4 : 40nm'
   PASS  frozen, equiv, rtl, bench (14 of 14), gatesim (22 of 22), coverage, mutants
   SIGNOFF OPEN acq_top_eco1 (not signed off): 28 passed; open: ir, drc

Its clock check reads 28.5 ps of skew and 377 ps of latency at SS, with the
port registers within 8.6 ps of their mean (figures clock_skew_ns,
clock_latency_ns and port_skew_ns).

=================================== ================== ==================
figure                              release 1.1 (036)  ECO 1 (041b)
=================================== ================== ==================
setup, worst of modes and corners   +17.2 ps           +34.4 ps
hold, worst of modes and corners    +6.1 ps            +6.1 ps
power in all (TT, workload)         501.45 mW          501.47 mW
the top's own cells                 50.66 mW           50.68 mW
logic of the hierarchy              324.38 mW          324.40 mW
synthesized cells (top)             36,100             36,317 (patched RTL)
cell area (top)                     7,459 um2          7,461.7 um2
lines, branches covered             99.7%, 99.8%       99.7%, 99.8%
mutants, all and control            90%, 90%           90%, 85%
bench on RTL                        nine runs          eleven runs, 34.0 s
=================================== ================== ==================

The mutant draw of the patched design has survivors 27, 31 and 33 (the
released top's three in the correlators), 98 and 101 as before, and 103,
whose cause signoff/pending gives. Coverage misses the same two arms.

Own checks
----------

``make eco1-checks`` on the same layout: floorplan (19 of 19), SLVT (top
5.2%, hierarchy 13.6%), flat timing (table above), scan shift through all 16
chains, the four-state reset run, latency (12 cycles in every tile), the
cloned sets, the SRAM edges (no marker where the top's M4 takes part) and
the drop with each tile's current on its straps (1.81% VDD and 1.58% VSS at
the cells, 1.92% and 1.59% at the SRAMs) pass. The hierarchy's clock misses
our own limits as in release 1.1 (57.0 ps skew, 396.6 to 453.6 ps), so the
target ends with FAIL on that listed item. The hand-off views of the ECO'd
top pass their checks (``make eco1-check-handoff``: LEF pins and order, 327
port slacks at SS, TT and FF).

CI (``.ci/run`` with an empty HOME in a clean clone of 39d5079, beside run
041b) passed in 47.0 minutes, with the ECO's lock, design and bench checks
and the patched model's tests and case check.

Not run
-------

One clean ``make signoff`` of release 1.2 (release 1.1's two levels and
then the ECO, about five hours on this machine) was not run, because it did
not fit in the time left once the ECO was ready. The ECO's
layout was built twice, in the working build folder and in a second
clone's from the same files, and both wrote the same final.def
(sha256 a4a8fc9ab0ea4a1f...); the GDS files differ only in their time
stamps. ``make handoff`` ran as a whole in the working build folder at commit
39d5079's files and passed every view check of the tile, release 1.1's top
and the ECO'd top. ``make signoff-release`` (the tile's release run, whose
tile is unchanged) was not run again, for the same reason of time. Run
041a's DRC was not waited for, because that run had already failed on its
bench and the layout was to change.
