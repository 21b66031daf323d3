Run 035: power recovery on the tile, change by change
=====================================================

Run 033 split release 1.0's power. The logic of the hierarchy is 361.0 mW,
of which the eight tiles are 310.2 mW, and the tile's registers (16.0 mW of
its 38.77 mW) are its largest share. Almost all of them are busy: the quad
sums, the sample copies and the accumulators toggle 0.2 to 0.5 times a
cycle, and the tile's clock gates already stop the quiet ones. So we looked
for registers, buffers and clock cells that the tile does not need, judged
each idea with ``make power-estimate`` after the tree, and took every layout
that looked right through sign-off's own power check (``signoff run
signoff/acq_tile.toml --only power``, 48 to 50 minutes each, most of it the
workload on the routed netlist).

``make power-estimate`` reads a layout, takes the activity of each pin by
name from an earlier sign-off power run, and adds up the power by cell group.
On release 1.0's routed tile it reads 39.20 mW against sign-off's 38.77 mW,
and on the tile of layout C it reads 34.753 mW against 34.754 mW. Gates that
synthesis names anew get OpenSTA's propagated activity, which overstates
them (53 mW of logic in place of 11 mW when only ports and registers were
named), so after an RTL change only the registers and the clock tree compare
well, and each RTL change was judged by sign-off's power check.

Changes taken
-------------

Tile power from sign-off's power check at TT and the workload's activity,
in mW. Each row adds to the one above it, but for the first two, which were
built side by side.

====================================== ===== ===== ========== ============= ======
layout                                 power clock sequential combinational run
====================================== ===== ===== ========== ============= ======
release 1.0                            38.77 6.00  16.00      16.76         031
clustered tree, one sample register    36.40 4.85  14.24      17.32         035 E
clustered tree, half sums              37.39 4.67  13.08      19.64         035 A
both, layout B                         35.38 4.37  11.53      19.48         035 B
one code register, layout C            34.75 4.61  11.76      18.38         035 C
threshold recovery, layout D           34.22 4.61  11.76      17.85         036
====================================== ===== ===== ========== ============= ======

- Clock tree leaf clusters. The tree builder gave the tile 431 buffers,
  most of them BUFx12f leaves of about 30 registers. Clusters of up to 64
  registers within 50 um need 348, and the tree's power at the tree stage fell
  from 6.03 to 5.40 mW (estimate on release 1.0's placement, worst setup
  12.8 to 15.4 ps). Smaller leaf cells (BUFx4 to BUFx8, no BUFx12f) went the
  other way: 761 buffers and 7.84 mW. The same clusters at the top took its
  tree from 376 to 229 buffers but added repair buffers, and the top's
  estimate rose from 53.17 to 53.53 mW, so the top keeps its tree.
- Half sums. The quad registers (1,920 bits, 6.26 mW) become two seven-bit
  half sums a correlator (1,120 bits). Registers fall by 2.7 mW, but the
  first stage's extra adder and the SLVT cells it needs add 1.7 mW of logic,
  so the tile gains 1.0 mW.
- One sample register and one code register. The five group copies of the
  samples (640 bits) and of the code window (115 bits) are merged, as run
  034 showed both sets meeting setup as one repaired register. The sample
  merge gains 1.6 to 2.0 mW, although about 300 repair buffers more now
  carry the samples across the tile (rebuffer power 1.68 to 3.83 mW). The
  code merge gains 0.62 mW.
- Threshold recovery. After the half sums the tile held 10,574 SLVT cells
  (29% of its cells, 12.2 mW). The ECO stage now swaps each SLVT cell for
  its LVT twin where setup keeps 10 ps on the extracted wires. 5,029 cells
  go over, and setup on the flow's extraction falls from 20.8 to 10.3 ps.
  The flow's estimate gave 0.14 mW for it, and sign-off's power check of
  the same layout in run 036 gave 0.54 mW (34.75 to 34.22 mW), mostly in
  the logic and the buffers. The cells that stay SLVT are the busy ones on
  the first stage's adder paths.

Sign-off's slack check of layout C read +26.6 ps setup and +8.2 ps hold at
the tile (release 1.0: +16.2 and +7.5 ps), and that of layout D +13.0 ps
setup and +8.2 ps hold. The top built on layout C's tile read +33.0 ps and
+3.7 ps (release 1.0: +26.0 and +6.2 ps).

Changes tried and left out
--------------------------

- ``repair_timing -recover_power`` resized nothing after the tree, and on
  the routed tile it inserted 102 buffers and took 5 ps of setup. The
  threshold recovery above is our own script for that reason.
- The top's clock clusters, as above.

Not tried: clock gates for the top's 1,933 registers that are clocked every
cycle and hold their value (3.45 mW at most, run 033), because each needs an
RTL gate with a test enable and the top's tree and scan stitching take them
in, and one stage A sample register at the top, because the stage A boxes
and bus drivers of the top's placement are built around one copy per
column. The accumulators hold 18 bits where the specification's segments
need 16, and the width stays as the specification gives it.

What limits the target
----------------------

The tile's remaining 34.2 mW is the correlators' datapath: registers
clocked in 97% of the cycles and toggling 0.2 to 0.5 times a cycle, the
despread and adder logic, and the buffer trees that carry each sample and
code bit to 40 correlators. With the top's own cells near release 1.0's
50.9 mW, the logic of the hierarchy comes to about 8 x 34.2 + 51 = 325 mW
by these figures, right at the target of 325 mW (10% below release 1.0's
361.0 mW). Release 1.1's run (run 036) gives the measured figure.

Not checked here: equivalence, the bench, coverage and mutants of the new
RTL, and the own checks; release 1.1's whole run covers them.
