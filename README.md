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

The routed top without its M8 and M9 mesh (run 027, commit a660b5d): SRAMs
and port logic in the west, the feeder strip, and two rows of four tiles with
the broadcast buses on M6 over them.

## Targets and results

The tile is signed off: its whole sign-off run from a clean checkout gives
SIGNOFF PASS, also with the release bars (run 027). The top is **not signed
off**: its whole run gives SIGNOFF OPEN, with 27 checks passed and two items
open, `ir` and `drc`, which signoff/pending lists as faults of the check (see
"Closed and open"). The project's own checks pass, except the clock of the
whole hierarchy against our own limits, which this floorplan cannot meet
(run 029), and a 0.6 ps difference of the top's Liberty view at three scan
outputs, which comes from how the view writer builds its tables (run 028).

Every figure below comes from run 031, one `make signoff` from a clean
checkout of commit 1a4a1bf (runs/031_clean_signoff.rst), unless the row
names another run. Its layouts are identical to those of run 027, made at
a660b5d, whose design files are those of release 1.0.

| target | limit | measured | run |
|---|---|---|---|
| search of 2,048 phases x 64 bins, first read to last record | 196,608 cycles | 174,531 cycles | 031 |
| read address to accumulator update, every tile | 13 cycles, equal | 12 in every tile, routed netlists | 031 |
| placed cells of all levels (estimate 315,000) | | 370,022 (48,718 in the top, 40,163 in each tile) | 031 |
| tile cells (estimate 35,000) | 70,000 synthesized | 35,572 synthesized, 40,163 placed | 031 |
| top cells, own logic (estimate 35,000) | 70,000 synthesized | 37,055 synthesized, 48,718 placed | 031 |
| tile outline | 8,605 um2 | 8,510 um2 (65.664 x 129.600 um) | 031 |
| top outline | 118,630 um2 | 117,686 um2 (430.704 x 273.240 um) | 031 |
| tile setup and hold, SS and FF, both modes | 0 ps | +16.2 ps setup, +7.5 ps hold | 031 |
| top setup and hold, SS and FF, both modes | 0 ps | +26.0 ps setup, +6.2 ps hold | 031 |
| flat timing of the hierarchy, both modes and corners | 0 ps | +9.6 ps setup (func SS), +5.4 ps hold (FF) | 031 |
| top global route overflow | none | none | 031 |
| slew, capacitance and fanout | Liberty's | met at both levels | 031 |
| clock, each level (sign-off) | port registers within 30 ps of the mean | tile 24.8 ps skew, 184 ps latency, port registers within 15.4 ps; top 40.1 ps skew, 374 ps latency, port registers within 15.3 ps | 031 |
| clock across the hierarchy (own limits 35 ps, 347 ps) | own | 62.5 ps skew, 384 to 447 ps insertion (miss) | 031 |
| SLVT share | 35% of cells | tile 11.4%, top 5.4%, hierarchy 10.6% | 031 |
| channels between tiles | 10 um | 9.94 um, spine 9.72 um | 031 |
| static drop, tile share | 1% | 0.45% (38.8 mW) | 031 |
| static drop, top share | 2% | cells 1.85% VDD, 1.64% VSS and SRAMs 1.90%, 1.58% in the check's files; the check's tile nodes 6.86%, 7.35% (open); own check with the tiles' current spread 1.86%, 1.64% | 031 |
| DRC, LVS, router violations | clean | tile clean; top LVS clean, router 0 in sign-off's check (the router's own report lists 32 markers between the unused-output stubs and their keep-out obstructions, which are not metal), DRC 612 markers of M4.S.2 inside the SRAMs' abstract (open) | 031, 026 |
| coverage, lines and branches | 90% | tile 98.6%, 97.4%; top 99.7%, 99.8% | 031 |
| mutants caught, all and control | 85%, 70% | tile 100%, 90%; top 96.7%, 90% | 031 |
| equivalence of the routed netlist with the RTL | proved | both levels (sign-off) | 031 |
| scan shift through every chain, routed | all | 2 tile chains, 16 top chains through their tiles | 031 |
| control outputs known after the shortest reset | all | hof_valid, res_valid and the SRAM enables known | 031 |
| power, workload activity | | tile 38.8 mW, top 538 mW in all | 031 |
| testbench, nine runs on RTL | 40 s | 22.3 s at a load of about 4 (42.3 s in run 027, on a busier machine) | 031 |

Estimates: the power and drop figures rest on the specification's SRAM
estimates (4 mW per 256x64, 2 mW per 256x32) and the SRAMs' abstract views,
and paths into the SRAMs on their typical-only timing views.

## Closed and open

Closed: the specification (doc/plan.rst, doc/interface.rst), the plan review
with a test or run for every finding (doc/design_review.rst), the reference
model, the RTL, the self-checking testbench with nine runs, coverage and
mutants at both levels, the constraints of both levels and modes, both levels
routed to GDS at full size, the tile's whole sign-off with the release bars,
every check of the top's whole run but `ir` and `drc` (timing in both modes
at every corner, electrical limits, clocks, equivalence, LVS, routing,
power, gate-level simulation), global routing of the top with no overflow,
the hand-off views of both levels (`make handoff`), flat timing of the
hierarchy, the scan chains, the reset and per-tile latency simulations of the
routed netlists, the cloned-set report of every set (run 028), our own drop
check of the top with the tiles' current on their straps (runs 023, 024,
031), and CI on the final layout (run 030).

Open, each with its figure and cause in signoff/pending:

- Sign-off's `ir` on the top (a fault of the check). It puts each tile's
  55 mA at one node at the tile's centre and reads 6.86% (VDD) and 7.35%
  (VSS) there. Every cell and SRAM is within 2% in its own files, and our
  check `make acq_top-ir`, which spreads each tile's current over its M5
  straps, passes at 1.86% and 1.64%. The second figure is ours, not the
  check's.
- Sign-off's `drc` on the top (a fault of the check). It reads the kit's
  SRAM abstract as metal, and 612 markers of M4.S.2 lie between a signal pin
  and the same SRAM's supply row, 24 nm apart in the kit's LEF. Our check
  `make check-sram-edges` finds no marker in which the top's M4 takes part
  (run 026).
- The clock of the whole hierarchy against our own limits of 35 ps skew and
  347 ps insertion: 62.5 ps and 384 to 447 ps (run 031). The tile's
  registers sit 194 to 220 ps behind its pin, and no tree reaches the tile
  pins, up to 396 um from the clock port, within the 127 ps that the limit
  leaves (runs 019 and 029). Flat timing of the hierarchy passes.
- The top's Liberty view, 0.6 ps from the layout at three scan outputs at
  FF, over the check's 0.5 ps (runs 027 and 032). The model writer raises its late
  tables by their interpolation error, so the view errs late (run 028).
- 32 markers in the router's own report of the top, each between an
  unused SRAM output's stub and the obstruction that keeps its end-of-line
  zone free. Neither is other metal, and sign-off's routing and DRC read
  nothing there (run 027).
- Coverage and mutant survivors that no input reaches, and the testbench's
  time, which follows the machine's load: 22.3 s in run 031, up to 46.8 s on
  a busy machine against sign-off's 40 s budget (runs 021, 031).

RTL freeze was declared at commit d944893. rtl/ changed once since, at
9d54694, because the equivalence proof could let an x of the reference match
any value (run 020). Ports, registers, cycle behaviour and latency stayed
the same. A later RTL change needs a reason from a report, a review or a
failing test, written in its commit.

## Release 1.0

Release 1.0 is the commit tagged v1.0. Its design files are those of
a660b5d, on which run 027 made both levels from a clean checkout; the
commits after it add records, documents and the recorded figures. In that
checkout the tile's whole run with `--release` gave SIGNOFF PASS, the top's
whole run gave SIGNOFF OPEN, so the top had no `--release` run, and `make
handoff` wrote every view of both levels from that build. The top is not
signed off, because sign-off's drop and DRC checks stay open on the two
faults listed above, and the release goes ahead from its routed database as
it stands.

No design file has changed since. Run 031 made the same layouts again from a
clean checkout of 1a4a1bf with the same verdicts, and `make handoff` built
the same views from a clean checkout (run 032).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

CI passed in 52.0 minutes from a clean clone with an empty HOME at 44fdf7f,
on the final layout and a busy machine (run 030).

It runs the model's tests, and `signoff run --only lock,design,bench,coverage,mutants`
at both levels beside both levels' flows at full size through detailed
routing, with the sign-off command's constraint, routing and timing checks
on each routed level, equivalence of each routed netlist with the RTL,
early sign-off on the placed layouts, and the floorplan and scan checks.

The installed `signoff` command is the project's sign-off, and the project
needs it. `make signoff` rebuilds both levels from a clean checkout to GDS,
runs the whole sign-off of the tile and then of the top, and runs the
project's own checks (flow/checks/README.rst), among them `make acq_top-ir`,
our drop check of the top, which stands in for sign-off's `ir` check at the
tile nodes, and `make check-sram-edges`, which stands in for its `drc` check
at the SRAMs' abstract pins. `make handoff` writes the hand-off views of both
levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode)
into build/handoff/ and checks them against their layouts. It builds both
layouts first, as `make signoff` does, and from a clean checkout it took
8.3 minutes (run 032). The tools of each
step and their versions are listed in tools/README.rst.

build/ is a link to a folder under /var/cache, made by hand and never
committed, so a clean checkout and CI begin empty.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, tests/ | testbench, SRAM models, generated cases and their generator |
| model/ | bit-exact reference model |
| constraints/ | SDC per level and mode |
| flow/, pins/ | floorplan, pins, power grid, placement, back end, checks, pin order, hand-off views |
| tools/ | tool command lines, the synthesis script and hooks |
| signoff/ | sign-off configuration, the locked limits and the open items |
| doc/ | specification, interface, floorplan, integration notes, plan review |
| runs/ | run table and run records |
