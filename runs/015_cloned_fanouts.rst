Run 015: slack of the cloned fanouts
====================================

The RTL copies three kinds of register so that no one flop drives a whole
level: the broadcast's stage A (one copy per tile column) and stage B (one
per tile) at the top, the tile's input registers of the samples and the code
(one per group of eight correlators), and the dump enable (one per
correlator). We ran ``make check-clones`` (flow/checks/clone_slack.tcl,
commit 563215b) on the routed tile and the routed top of run 014, at SS in
functional mode, with the tile as its SS Liberty view at the top.

For each group the check gives the worst setup slack of every path into or
out of the copies as built, on the level's SPEF and again on placement
estimates. It then merges every set in the session's copy of the layout: the
copy nearest the middle of the set's loads takes all the loads, the other
copies and every buffer and inverter behind the copies are removed, and the
slack is estimated from placement again with no repair. So the merged figure
is that of one unbuffered register per bit, and it should be compared with
the estimated figure as built.

Results
-------

================== ============ ============== ============== ============== ===============
group              sets         loads merged   as built,      as built,      merged,
                                               SPEF           estimate       estimate
================== ============ ============== ============== ============== ===============
tile input sample  128 of 5     15,096         +33.4 ps       +24.0 ps       -853.4 ps
tile input code    39 of 2, 3   9,858          +22.9 ps       +21.3 ps       -1,119.8 ps
dump enable        1 of 40      4,133          +226.9 ps      +228.5 ps      -147,746.5 ps
stage A sample     128 of 4     1,152          +211.5 ps      +175.5 ps      +119.4 ps
stage A code       24 of 2      72             +344.3 ps      +310.0 ps      +130.8 ps
stage A flags      4 of 4       20             +80.1 ps       +5.5 ps        +72.0 ps
stage B sample     128 of 8     1,130          +211.5 ps      +197.3 ps      -298.3 ps
stage B code       56 of 2      274            +323.9 ps      +254.7 ps      +96.5 ps
stage B flags      4 of 8       36             +102.1 ps      +81.3 ps       -29.1 ps
================== ============ ============== ============== ============== ===============

A set is the group of copies of one bit. A code chip is copied only where
two column or group windows overlap, so 16 of the tile's 115 code registers,
144 of the 192 stage A code registers and 112 of the 224 stage B code
registers are single and not counted. Every copy met setup as built, so the
check passed at both levels.

What the merged figures say
---------------------------

In the tile the copies are needed. One input register per sample bit would
drive about 118 loads across 40 correlators and miss by 0.85 ns, and one per code
chip by 1.1 ns. The merged dump enable is one SDFHx1 with 1,975 loads on its
QN and 2,159 behind one INVxp67::

    1975 1167.8 14391.1 5924.8 6195.5 ^ g_correlator[18].u_correlator.dump_clone$_SDFF_PP1_/QN (SDFHx1_ASAP7_75t_L)
    2159 1155.8    0.0 141308.7 147504.2 v clone_merge_inverter_1/Y (INVxp67_ASAP7_75t_L)

Those loads are 1,168 fF, far beyond the cell tables, so the figure is an
extrapolation and says only that one register cannot serve.

At the top, stage B is needed. A single stage B register beside tile 4
drives all eight tiles' pins through one INVx1 at 700 ps of slew and misses
by 298 ps, and the merged flags miss by 29 ps. Stage A is not needed for
setup on these estimates. With column 0's copy driving the stage B copies of
all four columns through one INVx2, the samples keep +119.4 ps and the code
+130.8 ps. The merged stage A flags read better than built (+72.0 against
+5.5 ps) because the worst path as built was the reset into column 3's
``stage_a_valid`` through nine buffers, and the merge removed that copy.

The estimate and the SPEF part most on the top's flags (+5.5 against
+80.1 ps), on that reset path. We did not analyse the difference, and the
merged figures rest on the same estimate.

The check seen to fail
----------------------

The check was run on bad inputs in build/checks/scratch, none of them kept:

======================================== ==================================================================
bad input                                what it printed
======================================== ==================================================================
the tile's constraints at 600 ps         tile input sample ... extracted -61.0 ps, estimated -70.4 ps ... MISS
the tile with its dump copies renamed    FAIL: no register of dump enable (...) in acq_tile
a SPEF path that does not exist          FAIL: ... missing.spef is missing
a group that the level does not have     FAIL: no clone group window in acq_tile
======================================== ==================================================================

Not checked
-----------

The merged layouts are not routed, so no merged figure comes from
extraction, and none was timed at FF, for hold or in shift mode. A merged
set keeps the size of the kept copy's first inverter (INVx2 for stage A
sample bit 84, INVx1 in stage B), and no larger driver was tried. Each group was merged alone, with the other groups as built.
