# Balcony-ACQ

Balcony-ACQ is the direct-sequence burst acquisition engine of a relay
return-link receiver. It captures the 4,096-chip BPSK preamble of each user
burst into one of two ping-pong sample banks, replays it 16 samples per cycle
through a Doppler derotator into 320 correlators on eight hardened tiles,
keeps the best energy of each of 2,048 code phases over up to 64 Doppler bins,
and hands the strongest local peaks to tracking. It is an ASAP7 hard macro
with one 1.44 GHz clock, eight copies of the correlator tile `acq_tile`
(40 correlators each) and 24 SRAMs. Both levels carry groups of spare cells
for later changes in the metal layers alone.

![routed top](doc/acq_top_routed.png) ![tile with its spare groups](doc/acq_tile_spares.png)

Left, the routed top of release 2.0 without its M8 and M9 mesh: SRAMs and
port logic in the west, the feeder strip with the four stage A boxes level
with the tile rows, and two rows of four tiles with the broadcast buses on
M6 over them. Right, the tile's cells with its 22 spare groups in green.
Both come from the layouts of run 050 at commit 985b4c4.

## Releases

| release | commit | design files | verdicts | runs |
|---|---|---|---|---|
| 1.0 | 1a4a1bf | a660b5d | acq_tile SIGNOFF PASS, also with `--release`; acq_top SIGNOFF OPEN (`ir`, `drc`, both faults of the check) | 027, 031 |
| 1.1 | f08ec03 | 06c65aa | acq_tile SIGNOFF PASS, also with `--release`; acq_top SIGNOFF OPEN (`ir`, `drc`, the same faults of the check) | 036, 037, 038 |
| 1.2 (ECO 1 on 1.1) | 0b41e46 | 1ddf78c | acq_tile SIGNOFF PASS, also with `--release`; acq_top SIGNOFF OPEN and acq_top_eco1 SIGNOFF OPEN (`ir`, `drc`, the same faults of the check alone) | 039 to 044 |
| 2.0 (new base) | 985b4c4 | 977a51f | acq_tile SIGNOFF PASS, also with `--release`; acq_top SIGNOFF OPEN (`ir:drop/VDD`, `ir:drop/VSS`, `drc:rule/M4.S.2`, the faults of the check alone) | 045 to 050 |

A release is named by the commit that its whole runs were made from, from
a clean checkout. The commit of its design files is the last one that
changed the RTL, the constraints or the layout flow; the commits after it
change how the runs are called, records and documents. Release 1.0's
whole runs were made at a660b5d (run 027) and 1a4a1bf (run 031, a clean
repeat with identical layouts), release 1.1's at f08ec03 (run 036), and
release 1.2's at 0b41e46 (run 044, `make signoff` in a clean clone, 4 hours
37 minutes), and release 2.0's at 985b4c4 (run 050, `make signoff` in a clean
clone, 2 hours). Release 1.2 stays buildable from its own commit:
`git checkout 0b41e46` and `make signoff` rebuild release 1.1's tile and
top and ECO 1's top to the same final.def as run 041b, and its verdicts rest
on run 044, because the locked files follow later work.

Release 2.0 is a new base. ECO 1 is folded into the RTL (1050435), so that
the RECORDS field is part of every build, and ECO 1's
patched copy and its targets left the main line. Both levels are built
again by the flow at the same clock, constraints, pins and pin order, with
spare cell groups, and with the causes of release 1.2's layout items fixed
in the flow: the configuration word's hold delay, the global-route overflow
at the spine's mouth and the router's markers at the SRAM stubs (runs 046
and 047). The top's seldom-loaded registers are clock gated (c8c5f84),
because the spares and the rebuilt top left the logic of the hierarchy only
0.3 mW below 325 mW before the tile's recovery to 14 ps, which costs about
0.6 mW more. Before it was recorded, the hand-off was mended so that no
record waits for hof_ready before it is offered (977a51f, with the
ready_follows_valid case), which replaces ECO 1's rule that a dropped record
leaves its slot only after hof_ready was high, and scan_en is timed in scan shift at both levels
(8f5722a). Its figures below come from run 050.

## Targets and results

In run 050 (`make signoff` of 985b4c4 in a clean clone) the tile's whole
sign-off gives SIGNOFF PASS (26 passed, the lock check N/A outside the
project's folder) and the top's gives SIGNOFF OPEN (26 passed), open on the
check's three items at the tile nodes and in the SRAM abstract alone. The
top's whole run of a87032b in the working build (run 054, the same layouts)
gave the same verdict with the lock check included (28 passed), and the
tile's of c197d38 SIGNOFF PASS with 28 passed (run 052). The project's own
checks pass on the hierarchy but the clock of the hierarchy against our own
limits, listed below. Release 1.2's figures come from run 044 (commit
0b41e46), its column showing the ECO'd top and the hierarchy with it.

| target | limit | release 2.0 (run 050) | release 1.2 (run 044) |
|---|---|---|---|
| logic power of the hierarchy, workload activity | 325 mW (10% below 1.0) | 323.24 mW (met) | 324.40 mW (met) |
| tile power |  | 34.01 mW | 34.22 mW |
| top power in all, SRAMs included |  | 500.28 mW | 501.47 mW |
| search of 2,048 phases x 64 bins, from the edge that samples the last word to the one that hands off the last of four records (the limit counts from the first read, which comes later) | 196,608 cycles | 174,531 cycles | 174,531 cycles |
| read address to accumulator update, every tile | 13 cycles, equal | 12 in every tile | 12 in every tile |
| placed cells of all levels (estimate 315,000), spares included | | 348,158 (51,094 in the top, 37,133 in each tile) | 345,791 |
| tile cells (estimate 35,000) | 70,000 synthesized | 32,626 synthesized | 32,626 synthesized |
| tile outline | 8,605 um2 | 7,799 um2 (63.072 x 123.660 um) | 7,799 um2 |
| top outline | 118,630 um2 | 109,859 um2 (420.336 x 261.360 um) | 109,859 um2 |
| tile setup and hold, SS and FF, both modes | 0 ps | +18.4 ps, +4.8 ps | +13.0 ps, +8.2 ps |
| top setup and hold, SS and FF, both modes | 0 ps | +33.0 ps, +6.6 ps | +34.4 ps, +6.1 ps |
| scan_en in scan shift, each level | timed, 0 ps | tile +3,861 ps, top +4,190 ps at SS (worst shift setup); the top's view times no tile's scan_en pin | not timed (held by case analysis) |
| flat timing of the hierarchy, func SS setup | +9.6 ps for top paths and paths into or out of a tile (own) | top paths +24.4 ps, into a tile +123.0 ps, out of one +153.0 ps; inside the tiles +6.0 ps | top paths +19.2 ps, into +122.7 ps, out of +172.0 ps; inside +6.5 ps |
| flat timing of the hierarchy, hold at FF | 0 ps, no worse than 1.2 | +6.7 ps | +3.6 ps |
| top global route overflow | none | none, in the flow and routed again from scratch | 4 gcell edges from scratch |
| router markers at the SRAM stubs | none | 0 | 32 |
| slew, capacitance and fanout | Liberty's | met at both levels | met |
| clock, each level (sign-off) | port registers within 30 ps of the mean | tile: port registers within 14.9 ps; top port registers within 23.2 ps | top 28.5 ps skew, 377 ps latency, port registers within 8.6 ps |
| clock across the hierarchy (own limits 35 ps, 347 ps) | own | 51.3 ps, 407 to 458 ps (miss) | 57.0 ps, 397 to 454 ps (miss) |
| SLVT share | 35% of cells | tile 16.2%, top 5.4%, hierarchy 14.6% | top 5.2%, hierarchy 13.6% |
| static drop, tile share | 1% | 0.50% | 0.53% |
| static drop, top share | 2% | cells 1.70% VDD, SRAMs 1.90%, VSS 1.57% (own check); tile nodes 6.97%, 6.48% (open) | cells 1.81% VDD, 1.58% VSS (own check); tile nodes 7.01%, 6.52% (open) |
| DRC, LVS | clean | tile clean; top LVS clean, sign-off's routing check 0, DRC 610 M4.S.2 inside the SRAM abstract (open), none elsewhere on the die (own check) | LVS clean, DRC 572 M4.S.2 inside the SRAM abstract (open) |
| coverage, lines and branches | 90% | tile 98.6%, 97.4%; top 99.7%, 99.8% (1,375 of 1,379, 836 of 838) | top 99.7%, 99.8% |
| mutants caught, all and control | 85%, 70% | tile 100%, 90% (100%, 95% with the port bench, run 052); top 100%, 90% (18 of 20 control) | top 90%, 85% |
| equivalence of the routed netlist with the RTL | proved | both levels, spares included (sign-off's check and our own) | both |
| scan shift through every chain, routed | all | 2 tile chains, 16 top chains of 3,799 or 3,800 flops with their tiles | 16 top chains |
| testbench, twelve runs on RTL | 40 s | 35.7 s in the top's whole run | eleven runs, 25.4 s |

Flat timing of the hierarchy counts the port budgets from the top's own
registers since ebd403c, as the top's sign-off does. Release 1.2's figures
came from the register nearest the mean of all registers, tiles included,
which on release 2.0's layout reads -15.6 ps on top paths and -12.4 ps of
hold at FF, because that register moved by 69 ps at FF between two builds
of the tile (run 047).

## Spare cells

The spares are listed apart from the function's cells and count toward no
size figure. Each group holds a tie-low cell, a scan flop on an ungated
leaf of the clock tree and stitched into a chain, two INVx2, NAND2x1,
NOR2x1, AOI22x1, OAI22x1, BUFx2 and BUFx4, with every input on the tie and
every gate output open (doc/plan.rst, section Spare cells).

| level | groups | cells | area | farthest register from a group | own limits |
|---|---|---|---|---|---|
| tile | 22 | 220 (22 flops) | 25.7 um2, 0.45% of 5,740 um2 | 18.79 um | 20 um, 2% |
| top | 83 | 830 (83 flops) | 96.8 um2, 1.24% of 7,819 um2 | 18.66 um | 20 um, 2% |
| hierarchy | 259 | 2,590 (259 flops) | 302.4 um2 | | |

## Power

Sign-off's power check runs the workload on the routed netlist and reports
at TT. The top's figure adds each tile at its own run's power, each SRAM's
Liberty power (about 4.06 mW per fakeram_256x64 and 4.0 mW per
fakeram7_256x32, almost all clock energy) and the specification's
estimates (4 mW per 256x64, 2 mW per 256x32) on top. So the 24 SRAMs count
about 177 mW, where the estimates alone give 80 mW. This errs high for
power and drop and is left as it is. The logic of the hierarchy is the top's
figure less both SRAM shares.

| part | release 2.0 (run 050) | release 1.2 (runs 041b, 044) |
|---|---|---|
| 8 x acq_tile | 272.07 mW | 273.72 mW |
| the top's own cells | 51.17 mW | 50.68 mW |
| logic of the hierarchy | 323.24 mW (met) | 324.40 mW (met) |
| SRAMs, Liberty and estimates | 177.04 mW | 177.07 mW |
| top in all | 500.28 mW | 501.47 mW |

The spares, the input-hold buffers and column 0's longer buses took the
top's own cells to 52.06 mW (run 047), which would have left the hierarchy
at about 324.7 mW with a tile that the later threshold recovery to 14 ps
makes about 0.08 mW dearer. The top's seldom-loaded registers are therefore clock
gated (c8c5f84, with run 033's report as its reason), which brought the
top's own cells to 50.47 mW in run 048 (51.17 mW in run 050, with four more
spare groups and the layout built again).

`make power-breakdown` splits a sign-off power run by cell group, register
and activity, and `make power-estimate` reads a new layout's power at the
workload's activity before a whole run.

## Closed and open

Closed: the specification (doc/plan.rst, doc/interface.rst) with the
spare-cell plan, the plan review with a test or run for every finding
(doc/design_review.rst, with ECO 1's review and release 2.0's), the
reference model, the RTL with ECO 1 folded in and the hand-off mended so
that no record waits for hof_ready, the self-checking testbench with twelve
runs (ready_follows_valid among them, which fails on the hand-off before
977a51f), the tile's port bench, which fails on a tile that takes a dump in
a cycle without bc_valid, coverage and mutants at both levels, the
constraints of both levels and modes with scan_en timed in scan shift, both
levels routed to GDS at full size with their spare groups, release 2.0
recorded from a clean `make signoff` (run 050) with the tile's whole
sign-off and every check of the top's whole run but those listed below,
flat timing of the hierarchy in both modes, the scan chains, the reset and
per-tile latency simulations of the routed netlists, the cloned-set report,
the global route without overflow, the proofs of formal/ (run 042), the
top's GDS stage, which now has the tile's GDS as a prerequisite and so
never writes empty tile cells, and for release 1.2 everything that run 044
recorded.

Open, each with its figure and cause in signoff/pending:

- Sign-off's `ir` on the top, items drop/VDD and drop/VSS (a fault of the
  check). It puts each tile's current at one node at the tile's centre and
  reads 6.97% (VDD) and 6.48% (VSS) there. Our check `make acq_top-ir`,
  which spreads each tile's current over its M5 straps, passes at 1.90% and
  1.57% on the same layout (run 050). Run 051 ran the item again with the
  installed sign-off and read the same 6.97% and 6.48%. The check takes each
  tile's power from the tile's whole run in build/signoff/acq_tile, and
  where that run is missing it counts the tiles as 0 mW, notes it and
  passes (228.21 mW and 1.90% in run 051), so the top's `power` and `ir`
  count only after the tile's whole run, as `make signoff` orders them.
- Sign-off's `drc` on the top, rule M4.S.2 (a fault of the check). It reads
  the kit's SRAM abstract as metal, and 610 markers (on the windows that its
  deck ran) lie between a signal pin and the same SRAM's supply row, 24 nm
  apart in the kit's LEF. The pending row waives every M4.S.2 marker on the
  top, so our check `make check-sram-edges` stands in for the whole die: it
  runs the rule over the whole top GDS with the tiles' layouts and the SRAMs'
  LEF pins, sets apart only the 712 gaps that one SRAM's abstract makes by
  itself, and found no other marker on run 050's GDS (1e47c57, run by hand
  there, since `make signoff` of 985b4c4 ran the earlier check that looks
  only beside the SRAMs). It does not see the SRAMs' real internal metal,
  which the kit lacks, and checks no other M4 rule, which sign-off reports
  without a waiver. Run 051 ran the check again on run 050's GDS and read
  the same 610 markers. The pending rows name these three items alone, so
  any other rule or item fails the run.
- The clock of the whole hierarchy against our own limits of 35 ps skew and
  347 ps insertion: 51.3 ps and 407 to 458 ps (70.8 ps in run 048, 57.0 ps
  in release 1.2). No tree reaches the tile pins, up to 396 um from the
  clock port, within the time that the limit leaves (runs 019 and 029).
- Control mutants that no input can reveal: 98 and 101 at the top, 99 in
  the tile. Run 050's draw proved its mutant 103 (the fault of the listed
  survivor 103) equivalent. Coverage that no input reaches (the noncoherent
  sum's saturation arm, the threshold sequencer's default arm).
- Tile mutant 101 (despread_dump ignoring in_valid) shows only for bc_dump
  in a cycle with bc_valid at 0, which the tile's ports allow and the tile
  ignores, but which the top never drives, and the tile's testbench runs the
  tile inside the top. The tile's port bench (tb/acq_tile_ports_tb.sv, an
  extra bench of the tile's sign-off) drives that input and catches it (run
  052), but sign-off counts an extra bench only outside a release, so the
  mutant still survives the bench that binds there.
- scan_en's run from the top's port to each tile's scan_en pin is timed
  only by the tile's own shift budget and by flat timing in shift mode,
  because the tile's Liberty view, written in functional mode, has no
  scan_en arc. The macro's own views have none either (doc/integration.rst,
  section Port budgets).
- The locked tests/cases/stall/expect.hex lists its dropped record first,
  where the engine hands it off third. The testbench matches each tag's
  records in order, so the run passes, and the case generator's check
  accepts that one file's order between tags and prints that it does.
- The reference model judges each START at its own word, not over the two
  edges in which a dropped record that is about to form already counts as
  waiting, and records of different tags formed close together can leave in
  another order in the model than in the engine. No case depends on either.
  Ready mode 4 takes every offered record at the next edge, so under it the
  output stage never holds two records. The full stage is run with
  hof_ready held low (in stall it holds two records when hof_ready rises,
  run 050).
- The testbench's time, which follows the machine's load: the twelve runs
  took 35.7 s in the top's whole run of run 050 and the tile's nine 27.5 s,
  against 40 s (up to 46.8 s on a busy machine in run 021). In CI, with
  both chains busy, sign-off noted 42 s for the tile's runs and 50 s for
  the top's (run 053).
- The locked unit benches of tb/unit no longer build since the clock gating,
  because their file lists lack the clock-gate wrapper; with it added on a
  copy, all five pass, the hand-off's bench also on the mended unit (run
  050). No make target or CI step runs them.

RTL freeze was declared at commit d944893. rtl/ changed at 9d54694, because
the equivalence proof could let an x of the reference match any value (run
020), for release 1.1 at f71775e, 1533496 and e17b5cc, each with its reason
from the power report of run 033, for release 2.0 at 1050435 (ECO 1's
patches, applied exactly) and at c8c5f84 (clock gates on the top's
seldom-loaded registers, with run 033's report as its reason). Ports, cycle
behaviour and latency stayed the same each time. Then it changed at 977a51f,
because the hand-off could hang for a tracking block that raises hof_ready
only while hof_valid is 1. That change alters when dropped records leave
their slot, as "Balcony-ACQ interface" states it, and nothing else.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

CI passed in 41.4 minutes at 0d2dc79. `.ci/run` in a clean clone of
c197d38 with an empty build folder passed in 52.5 minutes on seven cores
beside another run (run 052), and `make ci` in a clean clone of 12fe5b6 in
42.7 minutes alone (run 050). With the tile's routed checks moved behind
the top's function run, `.ci/run` took 46.1 minutes alone (ce0b285, run
053), so that order was dropped. The aim is 30 minutes.

It runs the model's tests, the proofs of formal/ (`make proofs`, about
30 s), `signoff run --only lock,design,bench,coverage,mutants` at both
levels beside both levels' flows at full size through detailed routing,
with the sign-off command's constraint, routing and timing checks on each
routed level, equivalence of each routed netlist with the RTL, early
sign-off on the placed layouts, and the floorplan and scan checks, spare
groups included.

The installed `signoff` command is the project's sign-off, and the project
needs it. `make signoff` rebuilds both levels from a clean checkout to GDS,
runs the whole sign-off of the tile and then of the top, each recording its
figures in runs/signoff.csv, and runs the project's own checks on the
hierarchy (flow/checks/README.rst), among them `make acq_top-ir`, our drop
check of the top, which stands in for sign-off's `ir` items at the tile
nodes, `make check-sram-edges`, which stands in for its `drc` rule M4.S.2 over
the whole die, and `make acq_top-groute`, the top's global route
from scratch. `make signoff-release` then runs the tile's whole sign-off
with the release bars. `make handoff` writes the hand-off views of both
levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode)
into build/handoff/ and checks them against their layouts. `make eco-final
ECO=NAME` builds a functional change from the patches in eco/NAME/ on the
routed top (flow/eco.mk). The tools of each step and their versions are
listed in tools/README.rst.

build/ is a link to a folder under /var/cache, made by hand and never
committed, so a clean checkout and CI begin empty.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, tests/ | testbench, the tile's port bench, SRAM models, generated cases and their generator |
| model/ | bit-exact reference model |
| constraints/ | SDC per level and mode |
| flow/, pins/ | floorplan, pins, power grid, placement, spare cells, back end, ECO stages, checks, pin order, hand-off views, power estimate |
| tools/ | tool command lines, the synthesis script and hooks |
| signoff/ | sign-off configuration, the locked limits and the open items |
| doc/ | specification, interface, floorplan, integration notes, plan review |
| runs/ | run table and run records |
| formal/ | property proofs of the top's control and their harnesses |
