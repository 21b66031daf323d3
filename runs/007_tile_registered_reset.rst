Run 007: the tile with its reset registered at the port
=======================================================

Run 001 found rst_n going from the tile's pin straight into clock gate
enables and synchronous resets, through about a dozen cells after its 250 ps
budget. The RTL now registers rst_n at the port like every other input
(f291126). We ran the tile again through detailed placement at 703ea54, in a
clean checkout of that commit, to see what the register changed.

========================== ======================== ========================
figure                     run 006                  run 007
========================== ======================== ========================
synthesized cells          35,758                   36,536
synthesized area           5,478.9 um2              5,531.1 um2
core                       63.504 x 127.440 (67.7%) 63.936 x 127.980 (67.6%)
worst setup slack (SS)     +31.7 ps                 +23.4 ps
total negative slack       0                        0
SLVT share after placement 12.6%                    12.2%
cells placed               36,606                   37,304
cell area placed           6,078 um2                6,148 um2
scan chains                3,916 / 3,916            3,917 / 3,916
========================== ======================== ========================

No port path is among the worst any more. The worst three are inside the
correlators::

    g_correlator[39] sum_i[0]      -> dump_i[11]          23.4 ps
    g_correlator[39] sum_i[0]      -> accumulator_i[17]   23.9 ps
    g_group[3] bc_code_clone[5]    -> g_correlator[30] quad_i[1][5]  24.3 ps

The same accumulate paths were the worst in run 006, and we did not look
further into the 8 ps between the two runs. The outline grew by one 0.432 um step in width and one
row pair in height, because the area grew by 1%.

The early sign-off (``make acq_tile-early``) passed placement, sdc,
constrained and exceptions in both modes. The lock check does not apply in a
separate checkout and was run in the project's own folder instead, where it
passes.

Open points
-----------

* The reset register makes 7,833 flops, an odd count, so the two chains
  differ by one flop again (3,917 and 3,916).
* Hold, the clock tree and routing were not part of this run.
