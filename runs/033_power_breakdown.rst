Run 033: where release 1.0's power goes
=======================================

Sign-off gives release 1.0 (run 031) 38.77 mW per tile and 538.07 mW for the
top at TT and the workload's activity, but it splits them only into clock,
sequential, combinational and macro power. We wrote ``make power-breakdown``
(``flow/checks/power_breakdown.py``) to split each level further, from the
files of sign-off's own power run and the DEF that run read, and ran it on
both levels of run 031's build::

    make power-breakdown LEVEL=acq_top \
        POWER_SIGNOFF_acq_tile=<run 031 build>/signoff/acq_tile \
        POWER_SIGNOFF_acq_top=<run 031 build>/signoff/acq_top \
        CHECK_TILE_LEF=<run 031 build>/acq_tile/views/acq_tile.lef

    power acq_tile: instances 38.769 mW, blocks 0.000 mW, estimates 0.000 mW, in all 38.769 mW against sign-off's 38.769 mW (+0.0000%)
    clock network: 431 buffers and inverters, 24 of 24 gates, 7833 register and 0 macro clock pins, 6.000 mW
    power acq_top: instances 147.910 mW, blocks 310.156 mW, estimates 80.000 mW, in all 538.066 mW against sign-off's 538.066 mW (-0.0000%)
    clock network: 376 buffers and inverters, 5 of 5 gates, 8838 register and 32 macro clock pins, 7.123 mW

Both levels take 25 s together. The traced clock network and our groups
add up to sign-off's own split to the microwatt:

====================== ============== ============ ============== ============
figure, mW             tile, sign-off tile, ours   top, sign-off  top, ours
====================== ============== ============ ============== ============
clock                  6.000          6.000        7.123          7.123
sequential             16.004         16.004       21.387         21.387
combinational          16.765         16.765       22.366         22.367
macros                 0              0            487.189        487.189
in all                 38.769         38.769       538.066        538.066
====================== ============== ============ ============== ============

Here "ours" is the clock tree with the gates, the registers, and the logic
with the buffers outside the tree. For the top, the macros are the eight
tiles at their own run's figure, the SRAMs' Liberty power and the SRAM
estimates.

The top
-------

============================================ =======
part                                         mW
============================================ =======
8 x acq_tile, own run                        310.156
16 x fakeram_256x64, Liberty                 64.912
8 x fakeram7_256x32, Liberty                 32.121
16 x fakeram_256x64, estimate                64.000
8 x fakeram7_256x32, estimate                16.000
the top's own cells                          50.877
in all                                       538.066
logic of the hierarchy (all less the SRAMs)  361.033
============================================ =======

A third of the total (177.0 mW) is the SRAMs, and all of it rests on the
kit's placeholder Liberty and the requirements' estimates. Every 256x64
reads 3.885 mW of internal power, whatever its activity, so these figures
say nothing about what the SRAMs would draw. The rest is logic, and 86% of
it is in the tiles.

The logic of the hierarchy by group, with each tile at its own run's split:

================================= ======= ======= =====
group                             cells   mW      %
================================= ======= ======= =====
registers                           71502 149.422  27.8
logic                              177844  93.485  17.4
clock tree buffers and inverters     3824  53.349   9.9
buffers and inverters: synthesis    67241  32.869   6.1
buffers and inverters: rebuffer     16209  20.728   3.9
buffers and inverters: input         1443   3.804   0.7
buffers and inverters: hold         30781   3.628   0.7
clock gates                           197   1.778   0.3
buffers and inverters: RTL            180   1.376   0.3
other buffers and inverters           801   0.594   0.1
SRAMs, Liberty and estimates           24 177.033  32.9
in all                                    538.066 100.0
================================= ======= ======= =====

The "RTL" buffers are the broadcast's instantiated stage A repeaters.

The tile
--------

================================ ====== ====== =====
group                            cells  mW     %
================================ ====== ====== =====
registers                          7833 16.004  41.3
logic                             19944 10.775  27.8
clock tree buffers and inverters    431  5.779  14.9
buffers and inverters: synthesis   7169  3.380   8.7
buffers and inverters: rebuffer    1095  1.679   4.3
buffers and inverters: input        170  0.475   1.2
buffers and inverters: hold        3457  0.403   1.0
clock gates                          24  0.222   0.6
others (output, load_slew)           40  0.053   0.1
fill and taps                     65617  0.000   0.0
================================ ====== ====== =====

The registers are 41% of the tile and 12.3 mW of them are the correlators.
Their data are busy, so the power is not wasted on holding:

======================================= ==== ===== =================
register                                bits mW    toggles per cycle
======================================= ==== ===== =================
g_correlator.u_correlator.quad_i         960 3.130            0.4866
g_correlator.u_correlator.quad_q         960 3.127            0.4866
bc_sample_clone                          640 2.445            0.4819
g_correlator.u_correlator.accumulator_i  720 1.602            0.2094
g_correlator.u_correlator.accumulator_q  720 1.600            0.2093
g_correlator.u_correlator.sum_i          320 1.026            0.4859
g_correlator.u_correlator.sum_q          320 1.012            0.4859
u_noncoherent.sums                       960 0.633            0.0404
g_group.bc_code_clone                    115 0.445            0.4856
======================================= ==== ===== =================

By how often a register's output changes (toggles per clock cycle), with
the share of each band whose clock pin pulses in at least 90% of the
cycles:

================= ================ ============== ================ ==============
toggles per cycle tile, registers  tile, mW       top, registers   top, mW
                  (clocked 90%)    (clocked 90%)  (clocked 90%)    (clocked 90%)
================= ================ ============== ================ ==============
below 0.001       1344 (19)        0.401 (0.036)  2238 (1933)      3.454 (3.453)
0.001 to 0.01     379 (15)         0.108 (0.026)  453 (453)        0.806 (0.806)
0.01 to 0.05      515 (53)         0.397 (0.098)  181 (181)        0.326 (0.326)
0.05 to 0.2       1719 (890)       2.295 (1.607)  1284 (1284)      2.626 (2.626)
0.2 and above     3876 (3876)      12.803         4682 (4682)      14.175
================= ================ ============== ================ ==============

The tile's gates already do their work. The tile's quiet registers (the
960 ``u_noncoherent.results`` among them) sit behind gates that open in
0.3% to 31% of the cycles. The tree, accumulate and despread gates are open
in 97.4% of the workload's cycles.

What the figures point to
-------------------------

Registers clocked every cycle that hold their value are a small item. In
the tile they come to 0.036 mW. At the top, 1,933 registers are clocked in
90% of the cycles or more and toggle below 0.001 per cycle, for 3.45 mW, or
1.79 uW each. The largest are ``u_handoff.queue_data`` (256 bits, 0.454 mW),
``u_tally.g_bank.sram_write_data`` (184 bits, 0.327 mW) and
``u_code_generator.first_window`` (168 bits, 0.292 mW). Gating all of them
would save at most those 3.45 mW, less the gates' own power, which is 0.6%
of the top.

Those idle registers do give the cost of a clock pin. A register that never
changes still takes 1.79 uW at 1.44 GHz. Its scan input can toggle too, so
the clock pin alone takes at most that. A correlator register that toggles
in half the cycles takes about 3.26 uW (``quad_i``, 3.130 mW over 960 bits),
so roughly half of a busy register's power goes to its clock pin. Together
with the tree (5.78 mW) and the gates (0.22 mW), up to about 40% of the
tile follows the clock rather than the data. This split is our estimate
from the figures above and was not measured per pin.

The clock tree is 14.9% of the tile and 53.3 mW over the hierarchy. It has
no SLVT cells. Of the tile's 5.78 mW, 3.17 mW is switching of the tree's
nets and the register clock pins they drive, and 2.60 mW is the buffers'
internal power.

The buffer trees outside the clock come to 63.0 mW over the hierarchy. In
the tile, 6,012 of them (2.34 mW) are driven straight by a register output.
The kit's scan flop (SDFH) has only a QN output, so synthesis puts an
inverter after many registers. Another 2,357 (2.19 mW) are driven by other
buffers or inverters, so they are the inner stages of buffer trees. At the
top the rebuffer cells are the largest buffer group (7,449 cells, 7.30 mW),
and 8,233 buffers driven by other buffers take 8.44 mW.

The cloned sets are busy registers (0.48 toggles per cycle), so each copy
costs about as much as its original:

============================================ ==== ===== =============================
set                                          bits mW    copies beyond one per bit, mW
============================================ ==== ===== =============================
tile, input sample (``bc_sample_clone``)      640 2.445 1.956 (4 of 5)
tile, input code (``g_group.bc_code_clone``)  115 0.445 0.294 (76 of 115)
tile, dump enable (``dump_clone``)             40 0.074 0.072 (39 of 40)
top, stage A sample                           512 1.542 1.157 (3 of 4)
top, stage B sample                          1024 3.094 2.707 (7 of 8)
============================================ ==== ===== =============================

The tile's extra copies come to 2.32 mW, or 18.6 mW over eight tiles,
counted at each copy's share of its set. Merging them is no free saving.
The table of cloned sets in the floorplan document (Top floorplan, power
grid and back end, section Cloned fanouts) puts the merged sets at -828.2 to
-24,616.4 ps of slack in the tile and -228.5 ps at the top's stage B, so a
merge would need buffer trees, whose power was not estimated.

SLVT cells are 4,565 of the tile's logic cells (4.71 mW) and 2,607 of the
top's (2.38 mW). At TT they leak 26.3 uW and 27.1 uW, five to eight times as
much per cell as the LVT cells, but the whole leakage of a tile is 63 uW. A
swap back to LVT would save well under 0.1 mW per tile at this corner.

What failed and what was not measured
-------------------------------------

The script was seen to fail on four bad copies of the tile's inputs, each
run through ``make power-breakdown`` with ``POWER_SIGNOFF_acq_tile`` pointing
at the copy:

========================================= ==============================================================
bad input                                 result
========================================= ==============================================================
one register raised by 0.05 mW            FAIL: the sum differs from sign-off's power_mw by +0.129%,
                                          more than 0.1%
a tab turned into a space in one row      FAIL: ...instances.tsv:5001: unparsed line 'FILLER_137_294 ...'
a stray line in the activity file         FAIL: ...activity.tcl:101: unparsed line 'set ::so::activity(broken) {1 0.5}'
no instance file                          FAIL: ...instances.tsv: No such file or directory
========================================= ==============================================================

All figures are at TT and at the workload's activity from a simulation
without cell delays, so glitch power is not in them, and no other corner
or workload was run. The tiles in the top count with the tile's own run,
on the tile's own workload, and not with the activity that each of the
eight tiles sees in the top's run. The SRAM figures are estimates, as said
above. The power of each pin of a cell is not in sign-off's instance file,
so the clock pin's share of a register is only bounded. No change was made
to the design or the flow, so none of the savings above was tried, and the
buffers that a merged clone set would need were not estimated.
