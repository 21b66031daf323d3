Run 014: own checks on the routed layouts
=========================================

We ran every own check (``make checks``, scripts at commit 563215b) on the
routed tile and the routed top. The tile is the layout of run 011, whose
clock figures it repeats to the tenth of a picosecond. The top is the first
routed top with the split derotator sums and the chains that start and end
among the top's own flops (run 016, flow at d944893). Every check now takes
``final.def``, ``final.v`` and ``final.spef`` of a level that has them, and
the hierarchy checks read the tile's netlist and SPEF at each of the eight
instance paths. The whole run took 1 min 52 s with four threads.

Results
-------

========================= ============================================ ===================================================== ======
check                     tile                                         top or hierarchy                                      result
========================= ============================================ ===================================================== ======
floorplan                 67.6% start utilization, aspect 2.00,        no rows or cells in halos, 24 of 24 SRAMs facing,     pass
                          220 of 220 pins south, routes on M1 to M5    8 of 8 tiles facing the spine, channels 9.94 um,
                                                                       spine 9.72 um, routes on M1 to M7
pin order                                                              133 west and 33 south pins in file order              pass
SLVT share                5.3% (2,205 of 41,367)                       top 5.9% (2,810 of 47,484), hierarchy 5.4%            pass
clock, insertion          238.9 to 255.1 ps                            451.7 to 508.4 ps, limit 347 ps                       MISS
clock, skew               16.2 ps                                      56.7 ps, limit 35 ps                                  MISS
flat timing, func SS                                                   setup -6.0 ps, hold +7.6 ps                           MISS
flat timing, func FF                                                   setup +155.0 ps, hold -0.4 ps                         MISS
flat timing, shift SS                                                  setup +4,579.6 ps, hold +7.6 ps                       pass
flat timing, shift FF                                                  setup +4,764.4 ps, hold -0.4 ps                       MISS
scan shift                2 chains (3,917 and 3,916), 512 of 512 bits  16 chains of 4,468 and 4,469 through their tiles,    pass
                                                                       512 of 512 bits each
unknown after reset                                                    0 cycles unknown in 5,992 for the 48 SRAM enables,    pass
                                                                       the 8 res_valid and hof_valid
latency                                                                12 cycles in each of the 8 tiles                      pass
========================= ============================================ ===================================================== ======

Every driver with a load had parasitics from the SPEF at both levels and in
all four flat sessions. The cloned fanouts are in run 015.

Clock across the hierarchy
--------------------------

The clock check of the hierarchy misses both of our own clock limits::

    own registers    8862 registers, insertion 451.7 to 508.4 ps, mean 466.4 ps
    u_tile_0         7833 registers, insertion 463.9 to 480.1 ps, mean 473.3 ps
    u_tile_6         7833 registers, insertion 485.6 to 501.8 ps, mean 495.1 ps
    insertion delay: 451.7 to 508.4 ps, mean 480.8 ps over 71526 registers, 347 ps at most  MISS
    skew (latest minus earliest arrival): 56.7 ps, 35 ps at most  MISS

The insertion delay is what the top's tree is built for. It reaches the tile
clk pins about 240 ps before the top's registers, so that the tiles'
registers, behind their own 248 ps tree, land with the top's. The floorplan
document plans up to 572 ps for the top's registers, so a limit of 347 ps,
half the period, cannot hold across the hierarchy with this tree. The skew
lies within the top's own registers (451.7 to 508.4 ps), and tiles 4 to 7
in the two east columns sit about 20 ps later than tiles 0 to 3. Either the
limits are stated for one level, or the top's tree must change. Neither is
decided here.

Flat timing
-----------

The three misses are port paths whose budget counts from the mean clock
arrival, plus one scan shift path of the top's own:

=========== ======================================================= ========= ============
session     worst path                                              flat      top alone
=========== ======================================================= ========= ============
func SS     smp_valid to ``u_config.word[42]`` D (setup)            -6.0 ps   +6.9 ps
func FF     scan_in[2] to ``u_handoff.hof_data[51]`` SI (hold)     -0.4 ps   +6.1 ps
func FF     ``read_data[404]`` to ``read_data[407]`` SI (hold)      -0.4 ps   -0.4 ps
=========== ======================================================= ========= ============

In the flat session the constraints' reference pin is chosen over all
71,526 registers, the tiles' among them. At SS it has 472.1 ps of latency,
where the top alone (tile as its SS Liberty view, same SPEF) counts from
459.2 ps, so every input budget ends 12.9 ps later and smp_valid's path to
the configuration word misses by 6.0 ps. At FF the reference moves the other
way (265.1 ps flat, 271.6 ps alone), and the hold of the new chain 2 entry at
``hof_data[51]`` loses 6.5 ps. The third path is a hold miss of the top
alone at FF, on two neighbouring sample read registers whose clocks are
49.7 ps apart. The top's ECO reported +2.1 ps of hold with all four scenes
loaded, and the one-corner session sees -0.4 ps. The shift sessions show the
same two hold paths, since shift and functional mode share them.

Whether the port budgets of the hierarchy should count from the top's own
registers, as the specification's "mean clock arrival at the port
registers" reads, or from all registers, as the constraints compute it in a
flat session, is open. We did not change the reference, so the check stands
as a miss.

Unknown outputs after reset
---------------------------

The synthesis log of the top warned that the gates can carry an unknown
value to the tally's SRAM enables where the RTL has a value (the line is in
tools/logs/014_own_checks_routed.txt). ``sram_enable`` and ``sram_write``
have a reset, but the registers that choose between the tally's write arms
(``selected_word``, ``read_word`` and the pipeline's phase, bin and energy
registers) have none. The first run lasted 2,600 cycles, and its tally SRAMs were
enabled only from cycle 2,550, in the first bin, where no stored word is
compared. We lengthened the run to 6,000 cycles so that it covers the first
two passes of the second bin, where each result is compared with the word
read back (2,888 cycles with a tally SRAM enabled). No enable, write enable,
``res_valid`` or ``hof_valid`` was unknown in any cycle after the shortest
reset::

    RESET SRAM enables (ce_in)         24 signals, unknown in 0 of 5992 cycles
    RESET SRAM write enables (we_in)   24 signals, unknown in 0 of 5992 cycles
    control outputs known after reset: pass

So the routed netlist keeps the enables known for this burst. The run keeps
every input known except the sample data while smp_valid is low, and the
SRAM models start with random contents, so a case with unknown read data
from a tally SRAM is not covered.

Fixes to the scripts
--------------------

* The hierarchy clock check linked the design flat, and the tile's SPEF
  could not be read at an instance path (the reader's error is kept in
  tools/logs). It now links the tiles as modules, as flat timing does.
* Flat timing counted every driver without parasitics, which on the tile
  includes seven full adder carry outputs with no load and no wire, so it
  would have failed on every routed tile. ``annotation.tcl`` now counts only
  drivers with a load, and the clock and clone checks use it too.
* The tile's clock check estimated parasitics when the SPEF named in
  checks.mk was missing. It now fails.
* The floorplan check now also holds the routed signal and clock wires to
  the level's top layer.
* The defaults in ``flow/checks.mk`` take the routed layout of a level where
  it exists, and ``check-placed`` names the placed DEFs for CI.

Each changed check was run once on a bad input in build/checks/scratch:

================= ================================================ ===================================================
check             bad input                                        what it printed
================= ================================================ ===================================================
floorplan, tile   one M4 route of the tile moved to M6             routed signal layers M1 to M6, M5 at most, MISS
clock, tile       the tile's SPEF without its first 20 nets        drivers with loads but no parasitics: 20, FAIL
clock, tile       a SPEF path that does not exist                  FAIL: ... missing.spef is missing
================= ================================================ ===================================================

Not checked
-----------

No clock figure is taken for the top alone, only for the hierarchy, which
includes the top's registers. The reset run does not drive unknown inputs
other than the sample data. No own check reads the GDS.
