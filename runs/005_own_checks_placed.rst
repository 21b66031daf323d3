Run 005: own checks on the placed levels
========================================

We ran every check of ``flow/checks.mk`` (``make checks``, commit ecb5ef7) on
the placements that were current at the time: the tile of run 001 (32
correlators, 7_detail.def) and the top of run 004. The tile has since moved to
40 correlators, so these figures are for the 32-correlator layouts. The run
found one real miss, unknown SRAM write enables after reset, and confirmed the
12-cycle feed latency in every tile.

Results
-------

=============================== ========================================== ========
check                           figure                                     result
=============================== ========================================== ========
floorplan, tile                 67.7% start utilization, aspect 2.01,      pass
                                212 of 212 pins south, M1 to M5, chains of
                                3,148 and 3,147 flops
floorplan, top                  no rows or cells in halos, 24 of 24 SRAMs  pass
                                facing, 8 of 8 tiles facing the spine,
                                channels 9.94 um, spine 9.72 um
pin order, top                  133 west and 33 south pins in file order   pass
SLVT share                      tile 12.9%, top 9.3%, hierarchy 12.3%      pass
clock, tile                     no clock tree                              fail
clock, hierarchy                no routed netlists                         fail
flat timing                     no routed netlists or SPEF                 fail
scan shift, tile                2 chains, 512 of 512 bits each             pass
scan shift, top                 scan_out tied, chains not stitched         fail
reset from unknown state        16 sample SRAM we_in unknown               MISS
latency                         12 cycles in each of the 8 tiles           pass
=============================== ========================================== ========

The failures of the clock, flat timing and top scan checks are the expected
ones, because neither level has a clock tree or routing yet and the top's
chains are not stitched. Each says so in one line::

    FAIL: no clock tree: clk reaches 6295 sinks through no buffer
    FAIL: build/acq_top/final.v is missing (flat timing needs the routed netlists and their SPEF)
    FAIL: acq_top: scan_out[0] is tied by _59856_, so its chain is not stitched

Unknown write enables after reset
---------------------------------

The reset run holds rst_n low for eight cycles from unknown state and then
sends one burst. From the first edge after release, all 16 sample SRAMs show
an unknown ``we_in``, bank 0 until capture's first write and bank 1 for the
whole run::

    RESET unknown SRAM write enables (we_in) after edge 9:
    RESET   dut.u_sample_buffer.g_bank[0].g_sram[0].u_sram.u_macro.we_in
    ...
    RESET SRAM write enables (we_in)   24 signals, unknown in 2591 of 2592 cycles

The cause is ``pin_write`` in ``acq_sample_buffer``. It has no reset and is
loaded only by a write or a read of its own bank, so it stays unknown until the
bank is first used. ``ce_in`` is known and low meanwhile, so the SRAM does
nothing wrong, but the target is that no control output is unknown after
reset. The fix belongs in the RTL, either a reset on ``pin_write`` or a load
in every cycle. To see that the check then passes, we gated the D input of
both ``pin_write`` flops with the distributed reset in a scratch copy of the
netlist:

=================================== ===================== =====================
signal group                        placed netlist        pin_write reset
=================================== ===================== =====================
hof_valid                           0 unknown cycles      0
res_valid of the tiles              0                     0
SRAM enables (ce_in)                0                     0
SRAM write enables (we_in)          2,591 of 2,592        0
=================================== ===================== =====================

The RTL is not changed here, so the miss stands.

Each check seen to fail
-----------------------

Every script was run once on a bad input in a scratch folder. None of these
inputs is kept.

================ =========================================== ================================================
check            bad input                                   what it printed
================ =========================================== ================================================
floorplan, top   u_tile_1 turned R0, one bank 0 SRAM         SRAMs facing a partner 22 of 24, tiles with pins
                 turned R0                                   toward the spine 7 of 8, MISS
floorplan, tile  res_valid pin moved to the west edge        signal pins on the south edge 211 of 212, MISS
pin order        smp_data[5] and [6] swapped in the list     position 6 holds smp_data[5] where the list has
                                                             smp_data[6], MISS
SLVT share       every tile cell renamed to SLVT             tile 100.0%, hierarchy 88.7%, MISS
clock, tile      scratch clock tree with a 20 ps skew limit  skew 30.6 ps, 20 ps at most, MISS
flat timing      layout netlists with a near-empty SPEF      320,061 drivers without parasitics, worst setup
                                                             -3,192 ps, MISS
scan shift       one tile flop with SE tied low              chain 0: bit 1 came out as x, 0 of 512 bits, MISS
reset            the placed netlist itself                   the miss above
latency          tile 3's bc_valid delayed by one register   u_tile_3 13 cycles against 12, MISS
================ =========================================== ================================================

The scratch clock tree was built on a copy of the tile's placement only to
exercise the script. It read 216.6 to 247.2 ps of insertion and 30.6 ps of
skew with placement estimates, which says nothing yet about the flow's tree.
The top's chain tracing through the tiles was checked on a scratch netlist
whose scan outputs were joined to the tiles' scan outputs (16 chains of 3,147
and 3,148 flops, one of them through an extra inverter, all shifted).

Not checked
-----------

The clock figures, flat timing and the top's scan shift wait for the clock
tree, routing and the top's stitching. The reset run keeps every input known
except the sample data while smp_valid is low, and the SRAM models start with
random contents rather than unknown ones. None of the checks has run on the
40-correlator tile.
