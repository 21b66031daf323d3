# Balcony-ACQ

Balcony-ACQ is the direct-sequence burst acquisition engine of a relay
return-link receiver. It captures the 4,096-chip BPSK preamble of each user
burst into one of two ping-pong sample banks, replays it 16 samples per cycle
through a Doppler derotator into 320 correlators on eight hardened tiles,
keeps the best energy of each of 2,048 code phases over up to 64 Doppler bins,
and hands the strongest local peaks to tracking. It is an ASAP7 hard macro
with one 1.44 GHz clock, eight copies of the correlator tile `acq_tile`
(40 correlators each) and 24 SRAMs.

![placed top](doc/acq_top_placed.png)

The placed top (commit 3fa0b75, tiles of 32 correlators): SRAMs and port
logic in the west, the feeder strip, and two rows of four tiles either side
of the broadcast spine.

## Targets and results

The design is **not signed off**. Figures name the run (runs/) and commit
that made them.

| target | limit | measured | run, commit |
|---|---|---|---|
| search of 2,048 phases x 64 bins, burst to last record | 524,288 cycles | 174,529 cycles | testbench workload, 7a3e75b |
| read address to accumulator update, every tile | 13 cycles, equal | 12 in each of 8 tiles (32-correlator placement) | run 005, ecb5ef7 |
| tile cells (planned 35,000) | 70,000 in the limits | 35,758 synthesized | run 006, 182071f |
| top cells, own logic (planned 35,000) | 70,000 in the limits | 33,301 synthesized (32-correlator tiles as black boxes) | top synthesis, 5abefcc |
| tile setup slack at SS, placed | -35 ps (issue bar), 0 at sign-off | +31.7 ps | run 006, 182071f |
| top setup slack at SS, placed | -35 ps (issue bar), 0 at sign-off | +22.8 ps (32-correlator tiles) | run 004, 62e6f39 |
| tile utilization and aspect at start | 68%, about 1:2 | 67.7%, 63.5 x 127.4 um | run 006, 182071f |
| channels between tiles | 10 um at most | 9.94 um, spine 9.72 um | run 005, ecb5ef7 |
| SLVT share | 35% of cells at most | tile 12.6%, top 9.3% | runs 006 and 005 |
| static drop, top share | 2% | 1.22% VDD, 1.26% VSS (estimate, placed) | run 003 |
| static drop, tile share | 1% | not run | |
| setup and hold at SS and FF, routed, both modes | 0 ps | not run | |
| DRC, LVS, antennas | clean | not run | |

## Closed and open

Closed: the specification (doc/plan.rst, doc/interface.rst), the plan review
with a test or run for every finding (doc/design_review.rst), the reference
model (model/), the RTL (rtl/), the self-checking testbench with nine runs
(tb/, tests/cases/), the constraints of both levels and modes
(constraints/), and both levels through placement at full size.

Open: clock trees, routing, GDS and the views of both levels, the whole
sign-off runs, flat timing of the hierarchy, coverage, and the items in
signoff/pending.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, the testbench, the mutants and the function checks
of both levels with the `signoff` command, and both levels through placement
with their early sign-off, floorplan checks and equivalence. The design needs
the machine's `signoff` command, which is the project's sign-off, and the tool
set described in tools/README.rst. `make signoff` rebuilds both levels from a
clean checkout and runs the whole sign-off and the project's own checks
(flow/checks/README.rst).

build/ is a link to a folder under /var/cache, made by hand and never
committed, so a clean checkout and CI begin empty.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, tests/ | testbench, SRAM models, generated cases and the case generator |
| model/ | bit-exact reference model |
| constraints/ | SDC per level and mode |
| flow/, pins/ | floorplan, pin, power grid, placement and back-end scripts, pin order |
| tools/ | tool command lines, the synthesis script and hooks |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, floorplan, integration notes, plan review |
| runs/ | run table and records |
