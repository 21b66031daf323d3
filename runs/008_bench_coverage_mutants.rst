Run 008: coverage and mutants of the testbench at both levels
=============================================================

We ran the testbench's coverage and mutant checks for the tile and the top
(``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants
-j 4``), first at 835d029 and again at c454ad5 after the cases were reworked.
Between the two runs the RTL also gained the tile's registered reset
(f291126) and the sample SRAMs' write-enable reset (182071f), so the mutant
draws of the two runs are not identical.

Cause
-----

Coverage passed at both levels from the start. The tile's mutants did not::

    FAIL  mutants      1 of 2 items passed, 663 s
            fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)
            note: survivor 0 (all): rtl/acq_correlator.sv:86: g_correlator[36].u_correlator.dump_clone inverted ...
            note: survivor 25 (all): rtl/acq_correlator.sv:85: g_correlator[7].u_correlator.accumulator_i[3] inverted ...

Eight of the nine survivors sat inside one correlator (local indices 5, 7,
14, 29, 35, 36 and 38). At the tile level a mutant changes the module, so it
is in all eight tiles at once. The top passed its bars (26 of 30), but three
of its four survivors were single correlators too: tile 7 local 1, tile 2
local 22 and tile 6 local 1.

A fault in one correlator changes only the energies of the phases that it
tests, and a search reports no more than its four best local maxima. The old
cases put arrivals on round phases (100, 600, 1,100 and so on), so outside
the overlap of the last two groups the detections fell on 14 of the 40 local
indices (35 of the 320 correlators), mostly 0, 10, 20 and 30. Now they fall
on all 40 (46 correlators).
The ninth tile survivor was bit 16 of the noncoherent sum ring, which no
reported peak reached, since none had a sum of 65,536 or more after two
segments.

Fix
---

The case generator now places arrivals on named correlators (tile, local
index). The four-arrival bursts of stall and random, the detect case and the
workload (now four detections in each of its two searches) walk a plan that
covers every local index and spreads them over the tiles. The single arrivals
of drops and of the reset case's last burst sit on the three correlators that
the top's draw left. The generator fails if a local index carries no
detection. The workload's strongest arrival is at amplitude 110, which sets
bit 16 of its sum after two segments (checked in the generator against the
record's energy).

One top survivor needed more than a peak. Survivor 31 inverts a negation
carry of one lane, which moves that correlator's I total by a few counts per
segment (6, -6 and 12 with the drops case's seeds). That changes the energy
only where the total lies within those few counts of a multiple of 64, so the
drops arrival's carrier was chosen to put two of its three segments there.

We replayed each survivor against the new cases with the saved mutant
simulators (``+signoff_mutant=N``) before committing, and then reran both
levels.

Results
-------

======================== ================= =================
figure                   first run         second run
======================== ================= =================
tile lines               98.5% (127/129)   98.5% (129/131)
tile branches            97.2% (35/36)     97.2% (35/36)
tile mutants, all        21 of 30          30 of 30
tile mutants, control    17 of 20          18 of 20
top lines                99.7% (1329/1333) 99.7% (1331/1335)
top branches             99.8% (837/839)   99.8% (837/839)
top mutants, all         26 of 30          29 of 30
top mutants, control     17 of 20          18 of 20
nine runs, top, sign-off 36.2 s            34.9 s
======================== ================= =================

The bars are 90% for lines and branches, 26 of 30 for all mutants and 14 of
20 for control. In the second run's draw the top caught
``u_broadcast.g_tile[2].stage_b_last`` stuck at 1 (in the workload run),
which had survived the first.

These stay uncovered or uncaught, and no input reaches them:

* ``rtl/acq_noncoherent.sv:44``, the saturation arm of the noncoherent sum.
  Three segments add up to at most 301,056, far below 2^24.
* ``rtl/acq_threshold.sv:79``, the default arm of the threshold sequencer,
  whose 3-bit state never holds the eighth code.
* Top mutant 32, the tally's ``stage1_update`` resetting to 1. It makes one
  stray tally write after reset, and the next search's first bin rewrites
  every phase before anything reads it.
* Top mutant 101, ``u_search_control.offset[1]`` inverted. The offset only
  holds multiples of 16, synthesis keeps no reader of its low bits, and every
  run passes unchanged.
* Top mutant 100 and tile mutant 99, reset terms of clock-gate enables
  (``tree_enable`` and ``despread_enable``). They only open a gate where the
  loaded values are not used, which no functional test can see.
* Tile mutant 101, ``despread_dump`` ignoring ``in_valid``. It shows only for
  bc_dump without bc_valid, which the top never drives.

Each stands in signoff/pending with its figure. We wrote no coverage exclusions,
because both levels pass without them and the exclusions belong in the
sign-off configurations.

Bench timing and reset
----------------------

Before the coverage work the reset case lost its full 64-bin search. The
workload's first burst now carries the proof that a START at E0 + 3 is
searched with every register's reset value, and the reset case ends with a
WRITE at E0 + 3 and a one-bin search. The reset case went from 202,312 to
32,970 cycles. In our own build of the simulator it took 7.9 s before and 1.5
s after, and the nine runs about 30 s before and 23.3 s after (the message of
f2a08a0 gives 32 s for the old set, which was an estimate). Under sign-off
they took 30.6 s in a bench-only run at 835d029 (the earlier figure of 44 s
was not remeasured), 34.9 s in the top's second run, and 39.8 s in the tile's
second run while another full sign-off was running. The last figure is close
to the 40 s budget, so it is listed in signoff/pending.

The bench now holds rst_n low from time zero and releases the first reset
after exactly eight edges. Before that, four-state runs fired
``acq_capture.a_one_capture`` before the first reset::

    ERROR: rtl/acq_capture.sv:190: [ProcAssertFail] concurrent assertion failed

All nine runs pass in the four-state simulator with no assertion.

The bench's own checks
----------------------

Every check of tb/acq_tb.sv was seen to fail once on a planted input, in
scratch copies of cases and of rtl/acq_handoff.sv that were not committed.

=========================================== ==========================================================================
check                                       planted input
=========================================== ==========================================================================
no +test, unreadable case                   no plusarg, a case without expect.hex
records after the zero line                 a zero line inside expect.hex
short reset, no leading RESET               a 5-cycle RESET, a stimulus without its first line
watchdog, run length                        WAIT_RECORDS for nine records, +max_cycles=3000
too many MARKs, marked burst without end    17 MARK entries, a MARK of a tag that is never sent
no END, unknown command                     END removed (short and full-depth file), command 42
record still offered after the last         hof_ready low and no expected records
unexpected, wrong and missing records       one expected tag changed, one energy changed
error limit                                 every stall energy changed (stops after 10)
taken twice                                 queue head that never advances
valid fell, data changed while waiting      output register loaded regardless of hof_ready
valid high in reset                         hof_valid kept through reset while a record waits
unknown valid, unknown data                 hof_valid reset to X, an undriven field in the dropped record (four-state)
=========================================== ==========================================================================

The generator's new reach check was seen to fail on a set without local
index 17, and the N parser on N = 41, on a package without the localparam and
on a missing file.

Not run
-------

Gate-level simulation and the rest of sign-off were not run. The mutant
draws are the default seed only. The reasons given for the survivors are
worked out from the RTL and confirmed only in that every run passes with
them, and none of them was proved. The generator's cases were checked in one
simulator build of our own, the saved mutant simulators, the four-state
simulator and the two sign-off runs.
