Top: whole sign-off and own checks on the routed layout
========================================================

The layout of commit 114035e (run 017's fixes: column 3's repeaters, split
supply cuts at 0.16 um, no double-width buses, ECO margins) was rebuilt from
synthesis to GDS, and the whole ``signoff run`` of the top followed with
``--record``, after the tile's own whole run had passed on the same tile
GDS. The run read signoff/pending as it stood before the rows for ``ir`` and
``drc`` were added, so its verdict is FAIL rather than OPEN::

    SIGNOFF FAIL acq_top (not signed off): 27 passed; failed: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

The flow's own extraction after the ECO read +21.7 ps setup and +5.9 ps hold,
and global routing left 4 tracks of overflow, which detailed routing cleared.

Sign-off figures
----------------

=================================== ==================================
figure                              run 018
=================================== ==================================
setup slack, func SS                +24.3 ps
hold slack, FF (both modes)         +6.0 ps
clock skew, latency (top registers) 39.0 ps, 399 ps at SS
port registers from their mean      16.8 ps
clock slew                          38.0 ps
power, workload activity            534.2 mW (483.9 mW in macros)
cells: synthesized, placed          35,911 and 48,382; 328,158 all levels
wire length, router violations      521,805 um, 0
coverage, lines and branches        99.7%, 99.8%
mutants, all and control            96.7%, 90.0%
drop, VDD and VSS                   7.40%, 8.17%
DRC markers judged                  644
=================================== ==================================

The column 3 repeaters cleared the slew limit: ``electrical`` passed 13 of 13
items, where run 017 had 82 pins over. ``equiv``, ``rtl``, ``crossings`` and
``lvs`` passed with the fixes of run 017.

``ir``::

    fail drop/VDD: 7.3953 % (at most 2), 51.8 mV at u_tile_6 (396.648, 207.09)
    fail drop/VSS: 8.1653 % (at most 2), 57.2 mV at u_tile_6 (396.456, 207.09)

The eight tiles read 6.6% to 8.2%, each a single current at its centre (run
017 explains why). In the check's voltage files the worst standard cells
read 2.40% on VDD (beside the tally SRAMs at the south edge, 49.2, 12.2 um)
and 2.89% on VSS (in column 3's repeater window, 279.9, 238.7 um), and the
SRAMs 2.0% to 2.3%. The repeater window reaches the M8 mesh through two
stacks only, since the grid does not join M5 to M8 in the channels between
tiles elsewhere. Our own estimate on this layout reads 2.39% on VDD and
5.19% on VSS, the worst in that window too.

``drc``::

    fail rule/M4.S.2: 632 of 'Min. horizontal spacing between M4 : 40nm' at (44.54, 157.26) ...
    fail rule/M4.W.5: 12 of 'Min. horizontal width of M4 : 44nm' at (74.74, 18.06) ...

The split cuts left no M6 or M7 marker. The two M4 rules remain, at the
SRAMs' outlines (run 017), on a sample of 247 of the die's 1,232 windows.

Own checks
----------

``make checks`` on the routed tile and top of this layout (scripts at commit
2ef3ae6):

========================= ======================================================== ======
check                     figure                                                    result
========================= ======================================================== ======
floorplan, tile           67.6% start, aspect 2.00, 220 pins south, M1 to M5        pass
floorplan, top            halos clear, 24 SRAMs and 8 tiles facing, channels        pass
                          9.94 um, spine 9.72 um, 16 chains of 4,468 and 4,469
                          through their own tiles, none ending on a synchronizer
pin order                 133 west and 33 south pins in file order                  pass
SLVT share                tile 5.3%, top 6.0%, hierarchy 5.4%                       pass
clock, tile               insertion 238.9 to 255.1 ps, skew 16.2 ps                 pass
clock, hierarchy          insertion 425.4 to 484.9 ps, skew 59.5 ps (own limits     miss
                          347 ps and 35 ps)
flat timing, func SS      setup +0.4 ps, hold +21.2 ps                              pass
flat timing, func FF      setup +144.7 ps, hold +5.3 ps                             pass
flat timing, shift        setup +4,586.0 ps (SS), hold +5.3 ps (FF)                 pass
scan shift                2 tile chains, 16 top chains through their tiles          pass
reset, four states        control outputs known after the shortest reset           pass
latency                   12 cycles in each of the 8 tiles                          pass
========================= ======================================================== ======

The cloned sets, with the worst setup slack through the copies as built
(extracted) and with each set merged into one unbuffered register
(placement estimate, no repair):

=================== ================ =========== ===========
group               sets x copies    as built    merged
=================== ================ =========== ===========
tile input sample   128 x 5          +33.4 ps    -853.4 ps
tile input code     39 x 2 to 3      +22.9 ps    -1,119.8 ps
tile dump enable    1 x 40           +226.9 ps   -147,746 ps
stage A sample      128 x 4          +138.3 ps   +105.4 ps
stage A code        24 x 2           +364.1 ps   +125.4 ps
stage A flags       4 x 4            +152.7 ps   +168.1 ps
stage B sample      128 x 8          +196.3 ps   -281.8 ps
stage B code        56 x 2           +346.3 ps   +54.6 ps
stage B flags       4 x 8            +144.9 ps   -51.8 ps
=================== ================ =========== ===========

The merged dump enable puts 1,168 fF on one register, far past the cell's
tables, so its figure only says that it cannot work (run 015). Stage A's
copies are not needed for setup on these estimates. Hold, the fast corner
and shift mode were not timed for the merged sets.
