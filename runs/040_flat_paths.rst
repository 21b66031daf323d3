Run 040: thin flat setup paths of release 1.1 and their ECO 1 repair
=====================================================================

Release 1.1's flat timing of the hierarchy passed with only +0.1 ps of setup
at func SS, on the path from the input smp_valid into u_config.word. ECO 1
must bring every top path and every path into or out of a tile to +9.6 ps
or more (release 1.0's figure), with hold no worse at any corner. The tiles,
the SRAMs and the tile's own paths stay frozen, and so do the constraints.

We copied the working build folder's tile and top into our own build and
ran the flat check's loading (both routed netlists, each with its own SPEF)
in a scratch session that reports more paths. The repair is
flow/top/eco1_flat.tcl. We tested it in a scratch session of the router
on release 1.1's routed top (build/acq_top/final.def), set up as the top's
ECO stage is, then routed incrementally, ran the final stage's script on
the result and ran ``make check-flat-timing`` on the netlist and SPEF that
it wrote.

Paths of release 1.1
--------------------

At func SS, 114 endpoints lie below +9.6 ps. 96 of them are inside a tile,
namely twelve paths repeated in each of the eight tiles. The other 18 are
top paths from smp_valid into a bit of u_config.word. No path into or out
of a tile comes close. The worst such path into a tile is a scan path at
+122.7 ps, and the worst out of a tile is at +171.6 ps.

============================== ============================================= ========= ==============
start                          end                                           slack     crosses
============================== ============================================= ========= ==============
smp_valid                      u_config.word[29]                             +0.1 ps   top only
smp_valid                      u_config.word[7]                              +0.3 ps   top only
smp_valid                      u_config.word[30]                             +0.9 ps   top only
smp_valid                      u_config.word[14]                             +1.7 ps   top only
smp_valid                      u_config.word[22], [15]                       +3.0 ps   top only
smp_valid                      u_config.word[17]                             +4.2 ps   top only
smp_valid                      u_config.word[20], [37], [27]                 +5.8 ps   top only
                                                                             to +5.9
smp_valid                      u_config.word[16], [19], [21]                 +6.3 ps   top only
                                                                             to +6.7
u_tile_*/in_code[31]           u_tile_*/g_correlator[17]...half_q[1][5]      +6.5 ps   inside a tile
smp_valid                      u_config.word[47]                             +7.4 ps   top only
u_tile_*/in_sample[34]         u_tile_*/g_correlator[37]...half_i[0][5]      +7.9 ps   inside a tile
smp_valid                      u_config.word[18], [53], [52], [31]           +8.0 ps   top only
                                                                             to +9.0
hof_ready                      u_handoff.skid_valid                          +9.9 ps   top only
============================== ============================================= ========= ==============

Hold is thinnest at FF, with the same paths in both modes. Every one of them
is a top path.

============================================= ============================================= ========= ==========
start                                         end                                           slack     crosses
============================================= ============================================= ========= ==========
u_handoff.hof_data[58]                        hof_data[58] (output)                         +3.3 ps   top only
u_handoff.hof_data[59]                        hof_data[59] (output)                         +3.4 ps   top only
u_handoff.hof_data[56]                        hof_data[56] (output)                         +3.6 ps   top only
u_handoff.hof_data[7]                         hof_data[7] (output)                          +4.3 ps   top only
u_broadcast.g_column[0].stage_a_sample[112]   u_broadcast.g_column[0].stage_a_code[4] (SI)  +5.3 ps   top only
============================================= ============================================= ========= ==========

Cause
-----

Each bit of the configuration word is loaded through an AO32 cell. A1 takes
the inverted load enable from smp_valid, A2 and A3 take the bit's own output,
B1 takes the sample bit smp_data[i] and B2 the enable. After the AO32, the
flow's hold repair left a chain of four to six buffers in front of the
register. For word[29] the chain holds four BUFx2 and two BUFx4 cells. They
add 146 ps to the setup path at SS and 65.5 ps at FF::

    smp_valid (in)                 710.6   hold29, rebuffer83, rebuffer86, _41112_,
    _41162_/Y (AO32x1_ASAP7_75t_L) 877.7   rebuffer2257, rebuffer2258
    hold1320/Y (BUFx4_ASAP7_75t_L) 1024.6  hold1316 to hold1320
    slack (MET)                      0.1

Only the path through B1 needs that padding. The sample bus has a 0 ps
minimum input delay, counted from the mean clock arrival, and in the top
alone this register's clock arrives 48 ps after that reference at FF. We
timed word[29] in the top alone at FF through each input of its AO32:

======== ============== ===================== ==================
input    start          hold with the chain   setup at SS
======== ============== ===================== ==================
B1       smp_data[29]   +26.5 ps              +134.7 ps
A1       smp_valid      +82.3 ps              +29.4 ps
B2       smp_valid      +73.2 ps              +38.4 ps
A2       word[29]       +102.9 ps             +377.7 ps
======== ============== ===================== ==================

The chain therefore pads the sample bit 26.5 ps more than its hold needs,
and the late enable from smp_valid pays the whole chain in setup. The flat
figure is about 29 ps worse than the top alone (+29.4 ps on the same path)
because the flat input budget counts from the mean arrival of every
register, tiles included. That reference was 427.3 ps at SS, against
393.1 ps in the top alone.

Fix
---

flow/top/eco1_flat.tcl finds the hold buffers between each of the 64 AO32
cells and its register. For each bit it removes the buffers with the largest
setup delay first, while the bit's worst hold slack over all four scenes,
less the removed buffers' hold delays, stays at 10 ps or more. Where no
whole buffer can go, each BUFx4 of the chain is changed to a BUFx2 and kept
only if the timer still reads 10 ps of hold. The floor stays above the top's
worst hold of +6.3 ps.

The script removed 56 buffers (33 BUFx2, 23 BUFx4) and changed 13 BUFx4 to
BUFx2 cells, 4.75 um2 and 0.38 um2 less cell area. It adds no cells, so it
places nothing. Every start cell that it removes or resizes is printed on a
line of its own, such as::

    eco1_flat removed: hold1320 BUFx4_ASAP7_75t_L none
    eco1_flat resized: hold1416 BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L

We also considered moving the whole chain from the AO32 output to B1, which
would take all 146 ps off the enable path. That would rewire cells of the
routed top and leave the B2 path of word[29] at +7.7 ps of hold. Trimming
already clears the target by 7 ps or more.

Results
-------

Flat timing by ``make check-flat-timing`` (release 1.1 as built, and after
the script, the incremental route and the final stage):

======== ========================= ============================================ =========================== ======================
scene    setup before              setup after                                  hold before                 hold after
======== ========================= ============================================ =========================== ======================
func SS  +0.1 ps (word[29])        +6.5 ps (tile in_code[31] to half_q[1][5])   +21.4 ps (tile scan path)   +21.4 ps (same)
func FF  +134.3 ps (skid_valid)    +134.3 ps (same)                             +3.3 ps (hof_data[58])      +3.3 ps (same)
shift SS +4,585.7 ps (word[29])    +4,602.4 ps (word[47])                       +21.4 ps (tile scan path)   +21.4 ps (same)
shift FF +4,739.5 ps (word[0])     +4,750.0 ps (word[0])                        +3.3 ps (hof_data[58])      +3.3 ps (same)
======== ========================= ============================================ =========================== ======================

After the repair no top or boundary path lies below +9.6 ps at func SS. The
worst top path is hof_ready to u_handoff.skid_valid at +9.9 ps, which the
script does not touch. The worst bit of the word reads +16.8 ps
(word[47], +7.4 ps before). What remains below +9.6 ps lies inside the
tiles, which are frozen.

In the top alone, with the ECO stage's extraction and all four scenes in
one session, worst setup stays +29.4 ps (now a path inside u_feeder) and
worst hold stays +6.3 ps. The word's paths changed as follows:

==================================== ============ ============
word paths                           before       after
==================================== ============ ============
setup, top alone, func SS            +29.4 ps     +46.1 ps
hold, top alone, FF                  +16.1 ps     +9.6 ps
setup, flat, func SS                 +0.1 ps      +16.8 ps
hold, flat, func FF                  +35.2 ps     +28.8 ps
==================================== ============ ============

Misses and what was not run
---------------------------

Our first test wrote the SPEF in the ECO session itself, after the stage's
RC settings. The flat check on that SPEF read hold at +0.5 ps on
hof_data[58]. The clock latencies that we compared came out 4 to 7 ps
away from release 1.1's, on nets that the script never touched. Writing the SPEF with
the final stage's script, as the flow does, gave release 1.1's clock
figures again. The ECO stage must take its SPEF from the final stage in the
same way.

The script estimates the hold cost of a removed buffer from the delays
before removal. word[18] ended at +9.6 ps of hold in the top alone, so the
estimate was 0.4 ps short of the 10 ps floor.

The router left 32 violations after the incremental route, and its report
is identical to that of release 1.1's own ECO stage. The test ran on
release 1.1's top without the RECORDS patch of ECO 1. Sign-off's slack and
electrical checks, the equivalence checker and the simulations were not run
on the result.
