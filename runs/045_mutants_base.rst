Run 045: the mutant draw of the folded RTL
==========================================

With ECO 1 folded into rtl/ (1050435), the top's RTL changed and sign-off
draws its mutants afresh. We ran the mutant check alone on each level, one
after the other, each to its own folder::

    signoff run signoff/acq_top.toml --only mutants -j 4 --out build/signoff/acq_top.mutants14
    signoff run signoff/acq_tile.toml --only mutants -j 4 --out build/signoff/acq_tile.mutants14

The top's six survivors are those that ECO 1's configuration left in runs
041b and 044, as its rows in signoff/pending named them.

Top
---

The check took 1,672 s. Eighteen draws were set aside by rule and drawn
again (RAM pins while idle, unused reads, scan mode). Mutants 4, 14 and 17
were proved equivalent and replaced, and mutant 18 was set aside::

    PASS  mutants      2 of 2 items passed, 1672 s
      all      90 % (at least 85), 27 of 30 caught (3 others proved equivalent, 1 set aside)
      control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

======== ========================================================== =======================
mutant   change                                                     cause
======== ========================================================== =======================
27       bit 0 of a half sum of u_tile_4 correlator 15 (I) inverted no case puts a
                                                                    detection on the
                                                                    correlator
31       bit 0 of a quad sum of u_tile_3 correlator 35 (Q) stuck    the same
         at 0
33       a constant bit inverted in the write of u_tile_6           the same
         correlator 33's Q half sums
98       u_search_control.offset[1] inverted                        no reader of the low
                                                                    offset bits
101      u_tile_5 tree_enable's reset term stuck at 1               extra loads of a clock
                                                                    gate, never used
103      u_sample_buffer.g_bank[1].g_sram[0].read_done stuck at 1   unobservable by the
                                                                    proofs of run 042
======== ========================================================== =======================

Only the four largest local maxima of a search reach the ports, so a fault
inside one correlator shows only where a detection falls on it. The eleven
cases put detections on 60 of the 320 correlators (by the generator's count,
outside the overlapping groups), none of them these three.
The bench allows twelve runs and had eleven, so one new case had to cover
all three.

The correlators case
--------------------

tests/gen_cases.py now writes a case named correlators. One burst, searched
in one bin, carries arrivals at phases 175, 475 and 913. Those phases are
tested by u_tile_4 correlator 15, u_tile_3 correlator 35 and u_tile_6
correlator 33, and the three detections come out in that order. The model
estimates 7,233 cycles, and the run took 0.33 s.

A fault in bit 0 of a sum moves a segment total by at most one a cycle, and
the dump drops six bits, so a record shows the fault only where it carries a
total across a multiple of 64. A stuck bit moves the total by about 64 over
the 128 cycles of a segment and nearly always shows. An inverted bit moves
it by the difference between even and odd sums, so it shows far less often.
Over noise seeds 1300 to 1399 each inverted half-sum bit of the three
correlators stayed hidden in 58 to 71 of the 100 bursts. The generator
therefore computes every quad and half sum of the three correlators from the
model and fails unless bit 0 of each, stuck at 0 or 1, changes a record, and
bit 0 of each half sum of u_tile_4 correlator 15, inverted, does too. Seeds
1345 and 1352 were the only ones from 1300 to 1399 that pass, and the case
uses 1345.

The case passes on the RTL. We first ran it against the mutants with the
mutated simulation that the first check had built (the command of
``mutants/runs/27.log.cmd`` with ``+test=correlators``)::

    mutant 27   ERROR edge 7250: record d02000af00006a15, expected d02000af00006ab6 (line 1)
    mutant 31   ERROR edge 7251: record d06001db00003f26, expected d06001db000040df (line 2)
    mutant 33   ERROR edge 7252: record d0b00391000027bf, expected d0b00391000029fe (line 3)
    none        BENCH PASS

The energies match the model with bit 0 of I half sum 0 inverted for mutant
27 (27,157), and with a Q sum's bit 0 stuck at 0 for mutant 31 (16,166).
Mutant 33's energy (10,175) matches no single-bit fault of the model, so its
constant is not a data bit. It may be the write's address or enable.

With the case as the twelfth run in designs/acq_top.json, the bench and the
mutant check were run again::

    signoff run signoff/acq_top.toml --only design,bench -j 4 --out build/signoff/acq_top.bench14
    PASS  design       14 of 14 items passed
    PASS  bench        15 of 15 items passed, 102 s      (rtl_simulation_s 32.78)

    signoff run signoff/acq_top.toml --only mutants -j 4 --out build/signoff/acq_top.mutants14b
    PASS  mutants      2 of 2 items passed, 1339 s
      all      100 % (at least 85), 30 of 30 caught (3 others proved equivalent, 1 set aside)
      control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The draw is the same, and mutants.csv names test=correlators as the run that
caught 27, 31 and 33.

=============================== ================ ================
figure                          eleven runs      twelve runs
=============================== ================ ================
all mutants caught              27 of 30         30 of 30
control mutants caught          17 of 20         17 of 20
correlators with a detection    60 of 320        63 of 320
bench time, bench-only run                       32.8 s
=============================== ================ ================

Tile
----

The tile's check took 443 s and caught 30 of 30 and 18 of 20. Its survivors
are control mutants 99 (reset_active inverted in despread_enable) and 101
(in_valid stuck at 1 in despread_dump), the two that signoff/pending already
lists with their causes. The tile's bench is unchanged. Its mutants lie in
u_tile_0, where every mutant of the all draw was caught.

Open items
----------

The rows of mutants 27, 31 and 33 are removed. Mutants 98 and 101 stay, now
17 of 20, and 103 is listed for the top, with run 042's proofs.

Not done or not checked
-----------------------

* The cases' README (tests/cases/README.rst) is on the locked list and is
  written by the generator from the first nine cases alone. The new case is
  not in it, and its description stays in the generator.
* The top's bench now has the twelve runs that sign-off allows, so a further
  case needs a run to be merged or dropped.
* The case holds inverted bits only in the half sums of u_tile_4
  correlator 15. An inverted bit in the other two correlators, or in any
  quad sum, may stay hidden.
* No test, proof or harness was written for mutants 98 and 101. Run 042's
  proofs were not run again, and the harness of read_done reads only the
  sample buffer and the feeder, which the fold left as they were.
* Coverage and gate-level simulation were not run with the new case.
