# Balcony-ACQ

Balcony-ACQ is the direct-sequence burst acquisition engine of a relay
return-link receiver. It captures the 4,096-chip BPSK preamble of each user
burst into one of two ping-pong sample banks, replays it 16 samples per cycle
through a Doppler derotator into 320 correlators on eight hardened tiles,
keeps the best energy of each of 2,048 code phases over up to 64 Doppler bins,
and hands the strongest local peaks to tracking. It is an ASAP7 hard macro
with one 1.44 GHz clock, eight copies of the correlator tile `acq_tile`
(40 correlators each) and 24 SRAMs.

![routed top](doc/acq_top_routed.png)

The routed top without its M8 and M9 mesh (commit b88a981): SRAMs and port
logic in the west, the feeder strip, and two rows of four tiles with the
broadcast buses on M6 over them.

## Targets and results

The design is **not signed off**. The tile's whole sign-off run fails on
gate-level simulation only, and the top has not had a whole run. Every figure
names the run in runs/ and the commit that made it.

| target | limit | measured | run, commit |
|---|---|---|---|
| search of 2,048 phases x 64 bins, burst to last record | 524,288 cycles | 174,531 cycles | 008, c454ad5 |
| read address to accumulator update, every tile | 13 cycles, equal | 12 in every tile (placed netlists) | 012, ab8e3ed |
| tile cells (estimate 35,000) | 70,000 | 36,536 synthesized | 007, 703ea54 |
| top cells, own logic (estimate 35,000) | 70,000 | 34,248 synthesized | 009, 11e7e22 |
| tile setup and hold, routed, SS and FF, both modes | 0 ps | +29.0 ps setup, +7.3 ps hold | 011, 03fd2b6 |
| top setup, global route after the tree | 0 ps | -140.1 ps (scan_in into tiles, derotator multiply) | 009, 11e7e22 |
| top global route overflow | none | 7 gcells | 009, 11e7e22 |
| tile clock skew, insertion | own targets 35 ps, 347 ps | 14.8 ps, 225 ps | 011, 03fd2b6 |
| tile utilization and aspect at start | 68%, about 1:2 | 67.6%, 63.9 x 128.0 um | 007, 703ea54 |
| channels between tiles | 10 um at most | 9.94 um, spine 9.72 um | 005, ecb5ef7 |
| SLVT share | 35% of cells at most | tile 5.3% routed, top 12.2% synthesized | 011, 009 |
| static drop, tile share | 1% | 0.48% (sign-off, workload power 38.4 mW) | 011, 03fd2b6 |
| static drop, top share | 2% | 1.22% VDD, 1.26% VSS (own estimate, placed, 32-correlator tiles) | 003, e0fd460 |
| tile DRC, LVS, router violations | clean | clean, 0 | 011, 03fd2b6 |
| coverage, lines and branches | 90% | tile 98.5%, 97.2%; top 99.7%, 99.8% | 008, c454ad5 |
| mutants caught, all and control | 85%, 70% | tile 30/30, 18/20; top 29/30, 18/20 | 008, c454ad5 |
| equivalence of the last netlist with the RTL | proved | proved at both levels | 010, a1001c6 |

Estimates: the top's drop and every power figure that includes the SRAMs rest
on the specification's SRAM estimates (4 mW per 256x64, 2 mW per 256x32) and
their abstract views.

## Closed and open

Closed: the specification (doc/plan.rst, doc/interface.rst), the plan review
with a test or run for every finding (doc/design_review.rst), the reference
model, the RTL, the self-checking testbench with nine runs, coverage and
mutants at both levels, the constraints of both levels and modes, both levels
through placement at full size, the tile routed to GDS with its views, and
equivalence of both levels' netlists with the RTL.

Open, with their figures in signoff/pending:

- The tile's gate-level runs fail from random and all-ones start states, on
  the synthesized and on the routed netlist alike. The cause is not found.
- The top misses setup by 140 ps after its clock tree. The scan inputs into
  tiles 2 and 3 have too little of their half-period budget left once the
  tiles' own insertion delay is taken off, and the derotator's 8 by 7 product
  and sums at edge 4 take 686 ps at SS. Both need a budget or RTL change.
- The top's whole sign-off run, its IR drop from sign-off (review finding R7),
  flat timing of the hierarchy, the scan shift of the routed top, the hand-off
  views of the top (LEF and Liberty), and `runs/signoff.csv` (no run has been
  recorded yet).
- RTL freeze is not declared.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, the testbench, coverage-free function checks with
mutants at both levels through the `signoff` command, and, side by side, both
levels through placement with equivalence against the RTL, early sign-off and
the floorplan and scan checks. The `signoff` command installed on the machine
is the project's sign-off; the tools of each step are listed in
tools/README.rst. `make acq_tile-final acq_tile-views` routes the tile and
writes its views, and the top's back-end stages are in flow/top.mk. The
project's own checks are described in flow/checks/README.rst.

build/ is a link to a folder under /var/cache, made by hand and never
committed, so a clean checkout and CI begin empty.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, tests/ | testbench, SRAM models, generated cases and their generator |
| model/ | bit-exact reference model |
| constraints/ | SDC per level and mode |
| flow/, pins/ | floorplan, pins, power grid, placement, back end, checks, pin order |
| tools/ | tool command lines, the synthesis script and hooks |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, floorplan, integration notes, plan review |
| runs/ | run table and run records |
