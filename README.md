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

The routed top of release 1.1 without its M8 and M9 mesh (run 036, design
files of commit 06c65aa): SRAMs and port logic in the west, the feeder
strip, and two rows of four tiles with the broadcast buses on M6 over them.

## Releases

| release | commit | design files | verdicts | runs |
|---|---|---|---|---|
| 1.0 | 1a4a1bf | a660b5d | acq_tile SIGNOFF PASS, also with `--release`; acq_top SIGNOFF OPEN (`ir`, `drc`, both faults of the check) | 027, 031 |
| 1.1 | f08ec03 | 06c65aa | acq_tile SIGNOFF PASS, also with `--release`; acq_top SIGNOFF OPEN (`ir`, `drc`, the same faults of the check) | 036, 037, 038 |
| 1.2 (ECO 1 on 1.1) | 0b41e46 | 1ddf78c | acq_tile SIGNOFF PASS, also with `--release`; acq_top SIGNOFF OPEN and acq_top_eco1 SIGNOFF OPEN (`ir`, `drc`, the same faults of the check alone) | 039 to 044 |

A release is named by the commit that its whole runs were made from. The
commit of its design files is the last one that changed the RTL, the
constraints or the layout flow; the commits after it change how the runs
are called, records and documents. Release
1.0's README spoke of a tag, which the repository does not carry, and its
table named 928d1c5, the last commit of its notes. Its whole runs were made
at a660b5d (run 027) and 1a4a1bf (run 031, a clean repeat with identical
layouts), and its figures below come from run 031. Before release 1.1, runs/signoff.csv held an earlier layout's
figures for the tile (setup 29.0 ps, 8,601.73 um2, 38.36 mW) because only
the top's run recorded; since release 1.1 `make signoff` records both
levels, and the rows are release 1.1's.

Release 1.1 brings the logic power of the hierarchy down at the same clock,
workload and limits (runs 033 to 036). Its design files are those of commit
06c65aa, the last to change its layout flow (the tile's threshold recovery).
Run 036 cloned commit 04f0175, which changed only flow/signoff.mk after
it, into an empty folder and ran `make signoff`, whose first attempt stopped at the tile, because sign-off refuses
`--release` beside `--record` in one run. Commit f08ec03 changed
flow/signoff.mk alone, the clone moved to it, and `make signoff` ran again
on the layouts already built (no stage input had changed), then `make
signoff-release`. `make handoff` ran in the same clone (run 038) and CI on
04f0175 (run 037).

Release 1.2 is ECO 1, a functional change made on release 1.1's routed top
as a block owner makes one after release. The THRESHOLD register gains
RECORDS in bits 17:16, which caps the detection records of a search at 1 to
3 (0 means four), and the hand-off unit now keeps a dropped record in its
slot until hof_ready has been high, as the interface says (a fault of
release 1.1 that the ECO's new case found). The tiles, the SRAMs, the pins
and the outline are those of release 1.1. Release 1.1's RTL, testbench,
cases, constraints and flow stay as they are, and the change is a set of
patches in eco/eco1/ that `make eco1-final` applies to a copy, resynthesizes
and copies into the routed top (eco/eco1/README.rst). The same round repairs
the top's thin flat paths. Release 1.2 is recorded from run 044: `make
signoff` in a clean clone of commit 0b41e46 with an empty build folder
(4 hours 37 minutes). It rebuilt release 1.1's tile and top to the same DEF files as
run 036 and ECO 1 to the same final.def as run 041b, gave the tile SIGNOFF
PASS, release 1.1's top SIGNOFF OPEN and the ECO'd top SIGNOFF OPEN, each
open only on the two 'tool:' rows, and ran the own checks of both
hierarchies. `make
handoff` passed every view check in the same clone, and `make
signoff-release` gave the tile SIGNOFF PASS with the release bars.
The design files are those of 1ddf78c, whose last change was a header
comment of the ECO's placement script. The commits after 0b41e46 change
documents, records, the two own checks `make proofs` (run 042) and `make
eco1-groute` (run 043), the patch report's count line in
flow/eco/cone_diff.py (the patch script it writes stays the same) and a
reason string in signoff/acq_top_eco1.toml; none changes the RTL, the
constraints or a layout.

![ECO 1](doc/acq_top_eco1.png)

The ECO's area of the routed top: its 103 added cells in green among the
west SRAMs and port logic (run 041b's layout).

## Targets and results

The tile is signed off: its whole run gives SIGNOFF PASS, also with the
release bars. The top is **not signed off**, neither release 1.1's nor the
ECO'd top of release 1.2: each whole run gives SIGNOFF OPEN, with 27 and 28
checks passed and two items open, `ir` and `drc`, which signoff/pending
lists as faults of the check, as in release 1.0. The project's own checks
pass, except the clock of the whole hierarchy against our own limits,
which this floorplan cannot meet (run 029), and, on release 1.1's
hierarchy, flat timing, which since ECO 1's round asks +9.6 ps of top
paths where release 1.1 has +0.1 ps. So `make signoff` ends with FAIL on
these listed items (run 044).

Every release 1.1 figure comes from run 036, made at commit f08ec03 on the
design files of 06c65aa, unless the row names another run; run 044 gave
the same figures on the same layouts. Release 1.0's come from run 031.
Release 1.2's come from run 044 (commit 0b41e46), whose ECO layout and
sign-off figures equal run 041b's but for the bench's time; its column shows
the ECO'd top and the hierarchy with it, and the tile is release 1.1's.
ECO 1's own sign-off gives SIGNOFF OPEN on the same two 'tool:' rows as
release 1.1's top, with 28 checks passed, the frozen check among them.

| target | limit | release 1.2 (ECO 1) | release 1.1 | release 1.0 |
|---|---|---|---|---|
| logic power of the hierarchy, workload activity | 325 mW (10% below 1.0) | 324.40 mW (met) | 324.38 mW (met) | 361.0 mW (run 033) |
| tile power |  | as 1.1 | 34.22 mW | 38.77 mW |
| top power in all, SRAMs included |  | 501.47 mW | 501.45 mW | 538.07 mW |
| search of 2,048 phases x 64 bins, first read to last record | 196,608 cycles | 174,531 cycles | 174,531 cycles | 174,531 cycles |
| read address to accumulator update, every tile | 13 cycles, equal | 12 in every tile | 12 in every tile | 12 in every tile |
| placed cells of all levels (estimate 315,000) |  | 345,791 (48,551 in the top) | 345,800 (48,560 in the top, 37,155 in each tile) | 370,022 |
| tile cells (estimate 35,000) | 70,000 synthesized | as 1.1 | 32,626 synthesized | 35,572 synthesized |
| tile outline | 8,605 um2 | as 1.1 | 7,799 um2 (63.072 x 123.660 um) | 8,510 um2 |
| top outline | 118,630 um2 | as 1.1 (frozen check) | 109,859 um2 (420.336 x 261.360 um) | 117,686 um2 |
| tile setup and hold, SS and FF, both modes | 0 ps | as 1.1 | +13.0 ps, +8.2 ps | +16.2 ps, +7.5 ps |
| top setup and hold, SS and FF, both modes | 0 ps | +34.4 ps, +6.1 ps | +17.2 ps, +6.1 ps | +26.0 ps, +6.2 ps |
| flat timing of the hierarchy, both modes and corners | 0 ps | +6.5 ps setup inside the tiles; top paths +19.2 ps, into a tile +122.7 ps, out of one +172.0 ps; +3.6 ps hold | +0.1 ps setup (func SS, the configuration bus input; a miss against the +9.6 ps that the check asks of top paths since ECO 1), +3.3 ps hold (FF) | +9.6 ps, +5.4 ps |
| top global route overflow | none | 4 gcell edges (5 tracks) over adjusted capacity in the spine when routed again from scratch (run 043; release 1.1's top 2 by the same measure) | 2 gcell edges one track over their adjusted capacity, in the spine, both with free tracks | none |
| slew, capacitance and fanout | Liberty's | met | met at both levels | met at both levels |
| clock, each level (sign-off) | port registers within 30 ps of the mean | top 28.5 ps skew, 377 ps latency, port registers within 8.6 ps | tile 24.7 ps skew, 178 ps latency, port registers within 7.1 ps; top 28.3 ps skew, 377 ps latency, port registers within 8.5 ps | tile 24.8 ps, 184 ps, 15.4 ps; top 40.1 ps, 374 ps, 15.3 ps |
| clock across the hierarchy (own limits 35 ps, 347 ps) | own | 57.0 ps, 397 to 454 ps (miss) | 57.4 ps, 396 to 454 ps (miss) | 62.5 ps, 384 to 447 ps (miss) |
| SLVT share | 35% of cells | top 5.2%, hierarchy 13.6% | tile 14.9%, top 5.2%, hierarchy 13.6% | tile 11.4%, top 5.4%, hierarchy 10.6% |
| static drop, tile share | 1% | as 1.1 | 0.53% | 0.45% |
| static drop, top share | 2% | cells 1.81% VDD, 1.58% VSS (own check); tile nodes 7.01%, 6.52% (open) | cells 1.81% VDD, 1.58% VSS (own check); tile nodes 7.01%, 6.52% (open) | cells 1.86%, 1.64% (own check); tile nodes 6.86%, 7.35% (open) |
| DRC, LVS, router violations | clean | LVS clean, sign-off's routing check 0, DRC 572 M4.S.2 inside the SRAM abstract (open) | tile clean; top LVS clean, router 0 in sign-off's check, DRC 572 M4.S.2 inside the SRAM abstract (open) | tile clean; top 612 M4.S.2 in the SRAM abstract (open) |
| coverage, lines and branches | 90% | top 99.7%, 99.8% (patched RTL) | tile 98.6%, 97.4%; top 99.7%, 99.8% | tile 98.6%, 97.4%; top 99.7%, 99.8% |
| mutants caught, all and control | 85%, 70% | top 90%, 85% | tile 100%, 90%; top 90%, 90% | tile 100%, 90%; top 96.7%, 90% |
| equivalence of the routed netlist with the RTL | proved | final netlist with the resynthesized one and with the patched RTL | both levels | both levels |
| scan shift through every chain, routed | all | 16 top chains of 3,783 or 3,784 flops with their tiles | 2 tile chains, 16 top chains through their tiles | all |
| testbench, nine runs on RTL | 40 s | eleven runs, 25.4 s (run 044; 34.0 s in run 041b) | 30.0 s (tile), 37.4 s (top), on a busy machine | 22.3 s |

The power target is met: the logic of the hierarchy is 324.38 mW, 10.2%
below release 1.0's 361.03 mW, at the same clock, workload, uncertainty,
derates, SLVT limit, drop shares and latency. Each tile is 34.22 mW (a
share of 273.72 mW), and the top's own cells 50.66 mW. The margin is
0.6 mW.

Estimates: the power and drop figures rest on the SRAMs' Liberty and the
specification's SRAM estimates (see below), and paths into the SRAMs on
their typical-only timing views.

## Power

Sign-off's power check runs the workload on the routed netlist and reports
at TT. The top's figure adds each tile at its own run's power, each SRAM's
Liberty power (about 4.06 mW per fakeram_256x64 and 4.0 mW per
fakeram7_256x32, almost all clock energy) and the specification's
estimates (4 mW per 256x64, 2 mW per 256x32) on top. So the 24 SRAMs count
about 177 mW, where the estimates alone give 80 mW. This errs high for
power and drop and is left as it is. The logic of the hierarchy is the top's
figure less both SRAM shares.

| part | release 1.0 (runs 031, 033) | release 1.1 (runs 036, 044) | release 1.2 (runs 041b, 044) |
|---|---|---|---|
| 8 x acq_tile | 310.16 mW | 273.72 mW | 273.72 mW |
| the top's own cells | 50.88 mW | 50.66 mW | 50.68 mW |
| logic of the hierarchy | 361.03 mW | 324.38 mW (met) | 324.40 mW (met) |
| SRAMs, Liberty | 97.03 mW | 97.07 mW | 97.07 mW |
| SRAMs, estimates | 80.00 mW | 80.00 mW | 80.00 mW |
| top in all | 538.07 mW | 501.45 mW | 501.47 mW |

In the tile, the clock tree went from 6.00 to 4.61 mW, the registers from
16.00 to 11.76 mW and the logic with its buffers from 16.76 to 17.85 mW
(runs 033 and 036). The changes, each with its power and slack before and
after, are in runs 035 and 036: leaf clusters in the tile's clock tree, two
half sums in place of four quad sums in each correlator, one sample and
one code register in place of five copies, and a threshold recovery in the
tile's ECO that swaps SLVT cells to LVT where setup keeps 10 ps.
`make power-breakdown` splits a sign-off power run by cell group, register
and activity, and `make power-estimate` reads a new layout's power at the
workload's activity before a whole run.

## Closed and open

Closed: the specification (doc/plan.rst, doc/interface.rst), the plan review
with a test or run for every finding (doc/design_review.rst, with ECO 1's
review), the reference
model, the RTL, the self-checking testbench with nine runs, coverage and
mutants at both levels, the constraints of both levels and modes, both levels
routed to GDS at full size, the tile's whole sign-off with the release bars,
every check of the top's whole run but those listed below, the hand-off
views of both levels (`make handoff`, run 038), flat timing of the
hierarchy, the scan chains, the reset and per-tile latency simulations of
the routed netlists, the cloned-set report with each merged set repaired
(run 034), the power split of both releases (runs 033, 036), our own drop
check of the top with the tiles' current on their straps, CI on release
1.1's design files (run 037), and for release 1.2 the ECO built on release
1.1's routed top with its frozen check, equivalence, bench, coverage,
mutants, own checks but the listed clock of the hierarchy, and hand-off views
(runs 039 to 041, and run 044 from a clean clone).

Open, each with its figure and cause in signoff/pending:

- Sign-off's `ir` on the top (a fault of the check). It puts each tile's
  current at one node at the tile's centre and reads 7.01% (VDD) and 6.52%
  (VSS) there. Our check `make acq_top-ir`, which spreads each tile's
  current over its M5 straps, passes at 1.81% and 1.58% on the same layout.
- The same two items on ECO 1's top (rows acq_top_eco1:ir and
  acq_top_eco1:drc, the same figures, `make eco1-ir` standing in for the
  first), with its coverage and mutant rows as the released top's.
- Sign-off's `drc` on the top (a fault of the check). It reads the kit's
  SRAM abstract as metal, and 572 markers of M4.S.2 (612 in release 1.0)
  lie between a signal pin and the same SRAM's supply row, 24 nm apart in
  the kit's LEF. Our check `make check-sram-edges` finds no marker in which
  the top's M4 takes part.
- The clock of the whole hierarchy against our own limits of 35 ps skew and
  347 ps insertion: 57.4 ps and 396 to 454 ps. No tree reaches the tile
  pins, up to 396 um from the clock port, within the time that the limit
  leaves (runs 019 and 029). The same on ECO 1's hierarchy (57.0 ps,
  397 to 454 ps).
- Flat timing's setup margin of release 1.1: +0.1 ps at the configuration
  register behind the sample bus input, where the hold buffers that its
  0 ps minimum input delay needs take the setup time. ECO 1 trims those
  chains, and release 1.2's top paths keep +19.2 ps. Paths inside the
  frozen tiles stay at +6.5 ps in both releases, which only the tile can
  mend.
- The top's global route ends with 2 gcell edges one track over their
  adjusted capacity in the spine, with free tracks on both (none in release
  1.0). Routed again from scratch (run 043), ECO 1's top has 4 such edges
  in the same spine mouth, crossed by release 1.1's broadcast buses.
  Detailed routing and sign-off's routing check are clean there.
- 32 markers in the router's own report of the top, each between an
  unused SRAM output's stub and the obstruction that keeps its end-of-line
  zone free; sign-off's routing and DRC read nothing there.
- Mutant survivors that the locked testbench cannot catch (three of the
  top's new draw lie in one correlator's half or quad sums), coverage that
  no input reaches, and the testbench's time, which follows the machine's
  load (30.0 s in run 036 beside CI; up to 46.8 s on a busy machine against
  40 s in run 021; ECO 1's eleven runs 34.0 s in run 041b). ECO 1's draw
  adds survivor 103 in the sample buffer, which no input can reveal: `make
  proofs` proves the two rules that this rests on (run 042, formal/), and
  three facts of the RTL around them are read, not proved. The ECO's bench
  has no room for a run that sweeps peaks over every correlator.

RTL freeze was declared at commit d944893. rtl/ changed at 9d54694, because
the equivalence proof could let an x of the reference match any value (run
020), and for release 1.1 at f71775e, 1533496 and e17b5cc, each with its
reason from the power report of run 033 in its commit. Ports, cycle
behaviour and latency stayed the same each time. A later RTL change needs a
reason from a report, a review or a failing test, written in its commit.
Release 1.2 leaves rtl/ as it is: its RTL change is eco/eco1/rtl.patch,
whose hand-off part answers the failing run test=records_write (run 041a).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

CI passed in 47.0 minutes from a clean clone with an empty HOME at 39d5079
beside ECO 1's whole sign-off on the same machine (run 041), and in 52.5
minutes at 04f0175 (run 037). `make proofs` and the global route from
scratch came later; `make ci-model`, which now runs the proofs, passed on
this machine at bc80343 (run 042), and no whole CI run with them is
recorded yet.

It runs the model's tests (as released and with ECO 1's patch), `signoff
run --only lock,design,bench` on ECO 1, `signoff run --only
lock,design,bench,coverage,mutants` at both levels beside both levels' flows at full size through detailed
routing, with the sign-off command's constraint, routing and timing checks
on each routed level, equivalence of each routed netlist with the RTL,
early sign-off on the placed layouts, the floorplan and scan checks, and
`make proofs`, two property proofs of the top's control (formal/README.rst;
about 30 s, run 042).

The installed `signoff` command is the project's sign-off, and the project
needs it. `make signoff` rebuilds both levels from a clean checkout to GDS,
runs the whole sign-off of the tile and then of the top, builds ECO 1 from
the routed top and runs its whole sign-off (signoff/acq_top_eco1.toml),
each recording its figures in runs/signoff.csv, and runs the project's own
checks on both hierarchies
(flow/checks/README.rst), among them `make acq_top-ir`, our drop check of
the top, which stands in for sign-off's `ir` check at the tile nodes, and
`make check-sram-edges`, which stands in for its `drc` check at the SRAMs'
abstract pins. `make signoff-release` then runs the tile's whole sign-off
with the release bars, which compares its figures with the record. `make
handoff` writes the hand-off views of both levels and of the ECO'd top (GDS, LEF, Liberty at SS,
TT and FF, netlist, SPEF, SDC of each mode) into build/handoff/ and checks
them against their layouts. It builds both layouts first, as `make signoff`
does; from a clean checkout it took 8.3 minutes for release 1.0 (run 032).
The tools of each step and their versions are listed in tools/README.rst.

build/ is a link to a folder under /var/cache, made by hand and never
committed, so a clean checkout and CI begin empty.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, tests/ | testbench, SRAM models, generated cases and their generator |
| model/ | bit-exact reference model |
| constraints/ | SDC per level and mode |
| flow/, pins/ | floorplan, pins, power grid, placement, back end, checks, pin order, hand-off views, power estimate |
| tools/ | tool command lines, the synthesis script and hooks |
| signoff/ | sign-off configuration, the locked limits and the open items |
| doc/ | specification, interface, floorplan, integration notes, plan review |
| runs/ | run table and run records |
| formal/ | property proofs of the top's control and their harnesses |
