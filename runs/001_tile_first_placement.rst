Run 001: first tile placement
=============================

The tile went from synthesis to detailed placement at full size
(CORRELATORS = 32) for the first time. The run fixed the tile's outline and
showed that placed timing has room at the slow corner, so the top can be
floorplanned against these views.

The tile's own RTL (acq_tile, acq_correlator, acq_squarer, acq_noncoherent)
was not yet committed. The run used the working copies with these SHA-256
prefixes: acq_tile.sv e93a593b5c8d, acq_correlator.sv 9358509c3541,
acq_squarer.sv b50c63ce1072, acq_noncoherent.sv 698a1bf0eacd. The flow was
at 223dea1.

Synthesis and outline
---------------------

Synthesis gave 28,876 cells, 6,295 of them registers, and 4,417.5 um2 of
cells, against the plan's estimate of 35,000 cells and 4,550 um2. At 68% and
1:2 the outline is derived as follows:

    width = sqrt(4417.5 / 0.68 / 2) = 56.99 um, rounded up to 57.024 (132 x 0.432)
    height = 2 x 56.99 = 113.98 um, rounded up to 114.480 (212 rows)

so the core is 57.024 x 114.480 um (67.7%), and with 1.08 um on every side
the die is 59.184 x 116.640 um. The 212 pins sit on M3 along the south edge,
seven tracks (0.252 um) apart.

The scan swap replaced every flop (6,160 DFFHQNx1 LVT, 131 DFFHQNx1 SLVT,
4 DFFHQNx2 SLVT). With the scan flops and the taps the placer saw 75.1% of
the core in use, and 74.7% after legalization.

Placed timing
-------------

Timing is at SS with ideal clocks, 5% derates, 21 ps setup uncertainty and the
plan's port budgets (250 ps in, 350 ps out).

========================== ==============
figure                     value
========================== ==============
worst setup slack (SS)     +25.5 ps
total negative slack       0
worst hold slack (FF)      -0.1 ps
SLVT share                 12.9% (3,788 of 29,320)
cells placed               29,320
cell area                  4,878 um2
scan chains                3,148 and 3,147 flops
========================== ==============

The worst paths are the accumulator adds and the reset input::

    g_correlator[12].u_correlator.sum_q[0] -> accumulator_q[17]    25.5 ps
    rst_n (port)                           -> u_noncoherent.res_energy[17]  27.5 ps
    g_group[0].bc_code_clone[5]            -> g_correlator[6] quad_q[1][5]  29.7 ps

rst_n is not registered at the tile's port. It reaches the clock gate enables
and the synchronous resets of the squarer and the noncoherent sums straight
from the pin, through about a dozen cells after its 250 ps budget. It holds
timing now, but it is the only input that does not meet the plan's rule that
the tile registers every input, and it will be the first port path to suffer
once clock latency is counted.

The early sign-off run (``make acq_tile-early``) passed lock, placement (taps),
sdc, constrained and exceptions in both modes.

Open points
-----------

* 6,295 flops do not split into two chains of equal length. The chains
  differ by one flop, which the top must allow for when it balances its 16
  chains, unless the RTL gains or loses a register.
* Hold was read with ideal clocks and no tree. It is no hold result.
* Clock tree, routing and the SPEF-based views are not run yet, so the
  views in build/acq_tile/views rest on placement estimates.
