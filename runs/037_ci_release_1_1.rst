Run 037: CI on release 1.1's design files
=========================================

We cloned commit 04f0175 into an empty folder and ran ``.ci/run`` with an
empty HOME, beside run 036's first attempt at ``make signoff`` on the same
machine. CI passed in 3,149 s (52.5 minutes)::

    ci: acq_tile-final took 326 s
    ci: acq_top-early took 291 s
    ci: build/acq_top/final.def took 250 s
    PASS: acq_tile equals its RTL (36 s)
    PASS: acq_top equals its RTL (32 s)
    CI PASS

The function checks on the new RTL gave these figures:

===================== ============================ ============================
check                 acq_tile                     acq_top
===================== ============================ ============================
mutants, all          100% (30 of 30)              90% (27 of 30)
mutants, control      90% (18 of 20)               90% (18 of 20)
coverage, lines       98.6% (136 of 138)           99.7% (1,380 of 1,384)
coverage, branches    97.4% (38 of 39)             99.8% (843 of 845)
===================== ============================ ============================

Release 1.0's top caught 29 of 30 of its own draw. The new RTL changes the
draw, and three of its mutants (27, 31 and 33) fall in the half and quad
sums of one correlator of 320 each and change no output of the nine runs.
The testbench is locked, so they are listed in signoff/pending with the
test that would catch them, and no test was added. The tile's survivors (99
and 101, control) are those of release 1.0.

Only the checks that CI runs were run here. The whole sign-off of both
levels is run 036.
