Run 006: the tile at 40 correlators
===================================

The first synthesis at 32 correlators (run 001) gave 28,876 cells, well under
the specification's estimate of 35,000 a tile. We synthesized the tile at 38
and 40 correlators in a scratch folder with the project's synthesis script and
constraints, then set CORRELATORS to the size nearest the estimate and carried
it through placement with ``make acq_tile-views`` at commit 182071f.

================ ========= ============= ==========
correlators      cells     area um2      SLVT share
================ ========= ============= ==========
32 (run 001)     28,876    4,417.5       12.9%
38               34,009    not recorded  11.5%
40               35,758    5,478.9       10.5%
================ ========= ============= ==========

Forty correlators is the nearest to 35,000, so acq_pkg now sets 40 and the
cases were regenerated. A search of 64 bins takes 7 groups of 320 phases,
172,032 cycles of passes, and the testbench's workload measured 174,529 cycles
against the specification's limit of 524,288.

Placement
---------

The floorplan stage derived a 63.504 x 127.440 um core (67.7%) and a
65.664 x 129.600 um die from 5,478.9 um2 of cells. After the scan swap, taps
and repair the placer reported 75.1% utilization.

========================== =========================
figure                     value
========================== =========================
worst setup slack (SS)     +31.7 ps, TNS 0
cells placed               36,606
cell area                  6,078 um2
SLVT share                 12.6% (4,599 of 36,606)
scan chains                3,916 and 3,916 flops
========================== =========================

The worst path is still a correlator's 18-bit accumulate into its dump
register (g_correlator[5]: sum_i[0] to dump_i[11], 604.8 ps of 673.4). Hold
was not reported by this stage, and no clock tree exists yet, so both wait for
the clock tree run. The top has not been placed against these views yet.
