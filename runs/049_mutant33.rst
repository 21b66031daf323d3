Run 049: the top's survivor 33 after the clock gating
======================================================

The clock gates of c8c5f84 changed the top's RTL, so sign-off drew the top's
mutants afresh (``build/signoff/acq_top.mutants_gated``). That draw caught 29
of 30 and 17 of 20 control mutants. Its one new survivor is mutant 33::

    survivor 33 (all): rtl/acq_correlator.sv:42: u_tile_0.in_code[31] stuck at 0 in
    'quad_q[quad] = term_q[4*quad] + ...', in the logic of
    u_tile_0.g_correlator[18].u_correlator.quad_q

Correlator i of a tile takes code bits 39 - i + lane, so in_code[31] is lane
10 of correlator 18. The mutant drops the carry that lane 10 adds into Q quad
sum 2 when its code bit negates the sample. That takes about 64 off every
segment's Q total, which nearly always changes the energy. It survived for the
reason given in run 045: no case put a detection on u_tile_0 correlator 18.

The fix
-------

The bench already holds the twelve runs that sign-off allows, so the
correlators case was extended rather than a case added. Its burst gets a
fourth arrival at phase 978 (amplitude 24), which u_tile_0 correlator 18
tests. The four detections come out in the order of their amplitudes, at
phases 175, 475, 913 and 978.

The generator's fault check now also computes, for each of the four
correlators, the energy with the carry of each lane into its I or Q quad sum
stuck at 0 or 1, and fails if any of them leaves the record unchanged. The
faults that it held before stay as they were. With the fourth arrival the
noise seed 1345 no longer passes, because the first correlator hides its Q
half sums inverted. Over seeds 1300 to 1699, 14 passed, and the case uses
1326. No carry fault stayed hidden in any of the 1,600 correlator trials. The
failures were almost all inverted half-sum bits of the first correlator, plus
four stuck sum bits. With the carry change zeroed in a scratch copy of the
generator, the check failed as it should::

    correlator (4, 15) at phase 175 hides ['I carry 0 stuck at 0', 'I carry 1 stuck at 0', ...

Detections now fall on 64 of the 320 correlators, counted by the generator
over all fourteen cases. Run 045 counted 63.

What ran
--------

``python3 tests/gen_cases.py --check`` reported the cases up to date. Only
the correlators case changed, and it now has 4 records and 7,234 cycles.
``python3 -m pytest -q tests/test_model.py`` passed 72 tests, and
``signoff lock`` passed.

Before the sign-off runs, we replayed the case on the mutated simulation
that the gated draw had built (its bench with ``+test=correlators``)::

    mutant 33   ERROR edge 7253: record d0f003d200001ab3, expected d0f003d2000019d8 (line 4)
    none        BENCH PASS

Record 4 carries 6,835 where the model gives 6,616. The model's Q carry of
lane 10 stuck at 0 gives 6,835. So do Q quad 2 or 3 stuck at 0 and the Q
carries of lanes 4, 5, 8, 9 and 11, so the energy alone does not pin the lane.

::

    signoff run signoff/acq_top.toml --only design,bench -j 4 --out build/signoff/acq_top.bench33
    PASS  design       14 of 14 items passed, 52 s
    PASS  bench        15 of 15 items passed, 97 s      (rtl_simulation_s 27.50)

    signoff run signoff/acq_top.toml --only mutants -j 4 --out build/signoff/acq_top.mutants33
    PASS  mutants      2 of 2 items passed, 1346 s
      all      100 % (at least 85), 30 of 30 caught (3 others proved equivalent, 1 set aside)
      control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The draw is the same
as the gated one, mutant by mutant. mutants.csv names test=correlators as the
run that caught mutant 33, with the same error line as above. The control
survivors are still 98, 101 and 103.

================================ ============== ==============
figure                           before         after
================================ ============== ==============
all mutants caught               29 of 30       30 of 30
control mutants caught           17 of 20       17 of 20
survivors                        33, 98, 101,   98, 101, 103
                                 103
correlators with a detection     63 of 320      64 of 320
bench simulation time            32.8 s         27.5 s
================================ ============== ==============

The figures before are those of the gated draw, except the bench time,
which run 045 measured. The correlators run took 0.33 s there and 0.30 s
here, and no other case changed, so the difference most likely comes from the
load on the machine.

Not done or not checked
-----------------------

* Mutants 27, 31 and 33 of the earlier draw were not simulated again. That
  draw is gone, and only the generator's model of their faults still holds
  for the three correlators.
* The carry faults are checked in the model only. Among the gate-level
  mutants, only in_code[31] of u_tile_0 correlator 18 was seen to fail the
  bench.
* Inverted bits in the quad sums of all four correlators, and in the half
  sums of all but u_tile_4 correlator 15, may still stay hidden.
* The tile's mutant check, coverage and gate-level simulation were not run
  with the changed case.
* The cases' README is locked and still leaves the correlators case out.
