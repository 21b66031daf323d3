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

The routed top without its M8 and M9 mesh (run 018, commit 114035e): SRAMs
and port logic in the west, the feeder strip, and two rows of four tiles with
the broadcast buses on M6 over them.

## Targets and results

The design is **not signed off**. The tile's whole sign-off run passes
(SIGNOFF PASS). The top's whole run (run 018) passes timing in both modes at
every corner, the electrical limits, the clocks, equivalence, LVS, the
testbench, coverage, mutants and gate-level simulation, and fails on the
static drop and on DRC markers at the SRAMs' abstract shapes (see "Closed
and open"). Every figure names the run in runs/ and the commit of the
design it was measured on.

| target | limit | measured | run, commit |
|---|---|---|---|
| search of 2,048 phases x 64 bins, burst to last record | 524,288 cycles | 174,531 cycles | 018, 114035e |
| read address to accumulator update, every tile | 13 cycles, equal | 12 in every tile, routed netlists | 018, 114035e |
| cells of all levels (estimate 315,000 placed) | | 328,158 synthesized, eight tiles and the top | 018, 114035e |
| tile cells (estimate 35,000) | 70,000 | 36,536 synthesized | 011, 03fd2b6 |
| top cells, own logic (estimate 35,000) | 70,000 | 35,911 synthesized | 018, 114035e |
| tile setup and hold, routed, SS and FF, both modes | 0 ps | +29.0 ps setup, +7.3 ps hold | 011, 03fd2b6 |
| top setup and hold, routed, SS and FF, both modes | 0 ps | +24.3 ps setup, +6.0 ps hold | 018, 114035e |
| flat timing of the hierarchy, both modes and corners | 0 ps | +0.4 ps setup (func SS), +5.3 ps hold (FF) | 018, 114035e |
| top placed timing (trial bar) | -35 ps | -2.6 ps | 016, d944893 |
| top global route overflow | none | 4 tracks, detailed route clean | 018, 114035e |
| slew, capacitance and fanout | Liberty's | met at both levels | 011, 018 |
| clock skew and insertion, each level (sign-off) | port registers within 30 ps of the mean | tile 14.8 ps, 225 ps; top 39.0 ps, 399 ps, port registers within 16.8 ps | 011, 018 |
| clock across the hierarchy (own limits 35 ps, 347 ps) | own | 59.5 ps skew, 425 to 485 ps insertion (miss) | 018, 114035e |
| SLVT share | 35% of cells at most | tile 5.3%, top 6.0%, hierarchy 5.4% | 018, 114035e |
| tile utilization and aspect at start | 68%, about 1:2 | 67.6%, 63.9 x 128.0 um | 007, 703ea54 |
| channels between tiles | 10 um at most | 9.94 um, spine 9.72 um | 018, 114035e |
| static drop, tile share | 1% | 0.48% (workload power 38.4 mW) | 011, 03fd2b6 |
| static drop, top share | 2% | 7.4% VDD and 8.2% VSS at the tiles, 2.4% and 2.9% at the worst cells (miss) | 018, 114035e |
| DRC, LVS, router violations | clean | tile clean; top LVS clean, router 0, DRC 644 markers at the SRAMs' outlines | 011, 018 |
| coverage, lines and branches | 90% | tile 98.5%, 97.2%; top 99.7%, 99.8% | 008, 018 |
| mutants caught, all and control | 85%, 70% | tile 30/30, 18/20; top 29/30, 18/20 | 008, 018 |
| equivalence of the routed netlist with the RTL | proved | proved at both levels (sign-off) | 011, 018 |
| scan shift through every chain, routed | all | 2 tile chains, 16 top chains through their tiles | 018, 114035e |
| control outputs known after the shortest reset | all | hof_valid, res_valid and the SRAM enables known | 018, 114035e |
| power, workload activity | | tile 38.4 mW, top 534 mW in all | 011, 018 |

Estimates: the power and drop figures rest on the specification's SRAM
estimates (4 mW per 256x64, 2 mW per 256x32) and the SRAMs' abstract views,
and paths into the SRAMs on their typical-only timing views.

## Closed and open

Closed: the specification (doc/plan.rst, doc/interface.rst), the plan review
with a test or run for every finding (doc/design_review.rst), the reference
model, the RTL, the self-checking testbench with nine runs, coverage and
mutants at both levels, the constraints of both levels and modes, both levels
routed to GDS at full size with their LEF and Liberty views, the tile's whole
sign-off, timing and the electrical limits of the top, equivalence of both
levels' routed netlists with the RTL, the scan chains, the reset and latency
simulations of the routed netlists, flat timing of the hierarchy, and the
report of every cloned set (runs 015 and 018).

RTL freeze is declared at commit d944893. rtl/ has not changed since, and a
later RTL change needs a reason from a report, a review or a failing test,
written in its commit.

Open, each with its figure and cause in signoff/pending:

- The top's static drop (runs 017 and 018). The check gives each tile its
  55 mA at one point, and reads 7.4% there. The standard cells read 2.4% on
  VDD beside the tally SRAMs and 2.9% on VSS in the repeater window of
  column 3, which the grid reaches through two stacks only.
- DRC of the top at the SRAMs' outlines, where their LEF shapes stand in for
  the layout that the kit does not have.
- The clock of the whole hierarchy against our own limits of 35 ps skew and
  347 ps insertion, which were set for one level.
- Global route of the top leaves 4 tracks of overflow before detailed
  routing, which routes clean.
- Coverage and mutant survivors that no input reaches, and the testbench's
  time under sign-off, which is near its 40 s budget.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

CI took 25.1 minutes on a clean clone (run 013).

It runs the model's tests, and `signoff run --only lock,design,bench,coverage,mutants`
at both levels beside both levels' flows at full size through detailed
routing, with the sign-off command's constraint, routing and timing checks
on each routed level, equivalence of each routed netlist with the RTL,
early sign-off on the placed layouts, and the floorplan and scan checks.
The installed `signoff` command is the project's sign-off, and the project
needs it. `make signoff` rebuilds both levels from a clean checkout to GDS,
runs the whole sign-off of the tile and then of the top, and runs the
project's own checks (flow/checks/README.rst). The tools of each step and
their versions are listed in tools/README.rst.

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
