Run 021: where the testbench's time goes
========================================

Sign-off's bench check builds tb/acq_tb.sv with the whole top, runs the nine
cases side by side and adds up their times against a budget of 40 s. We ran
``signoff run signoff/LEVEL.toml --only lock,design,bench`` seven times at
55cc991 on a machine of 15 cores that other work was also using, and
profiled the sign-off build's own executable outside sign-off. The bench was
not changed, because its own code turned out to cost under 1% of the time.

Sign-off figures
----------------

Every run passed all nine cases. The sum is the figure ``rtl_simulation_s``
of the bench check, which the check prints when it is over the budget::

    PASS  bench        12 of 12 items passed, 104 s
            note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow

======= ===================== ============ ==========
level   load, start and end   nine runs    workload
======= ===================== ============ ==========
tile    3.2 and 6.2           41.8 s       27.7 s
tile    6.5 and 10.1          46.8 s       31.8 s
tile    8.7 and 8.3           26.6 s       17.2 s
tile    6.7 and 6.8           33.0 s       21.2 s
top     10.1 and 8.7          39.7 s       26.1 s
top     8.3 and 6.7           27.8 s       18.8 s
top     4.6 and 8.6           40.8 s       31.4 s
======= ===================== ============ ==========

The load is the one-minute average. During the first six runs we also had
jobs of our own going, the top's synthesis during the first and one to four
profiling or build processes during the next five. The eight short runs end
within two seconds, so for most of the check the workload runs alone, and
its time follows the load of the machine. Run one at a time with the same
executable at a load of about 6.6, the nine took 25.0 s, 17.7 s of it in the
workload.

Cause
-----

The nine runs simulate 549,330 cycles, 353,119 of them in the workload,
whose two 64-bin searches take 174,531 and 174,528 cycles. We counted
instructions with callgrind on the first 20,000 cycles of the workload
(``+max_cycles``), nearly all of them search cycles:

============================================== ============
part                                           instructions
============================================== ============
the eight tiles                                85.4%
trigger evaluation of the gated clocks         4.9%
the simulator's region dispatch                4.5%
the rest of the top and the SRAM models        3.9%
start-up, with the case files                  0.7%
the bench's clock, stimulus and monitor        0.6%
============================================== ============

A search cycle costs about 275,000 instructions, so the workload alone is
close to 97 billion. An idle cycle is not much cheaper. A stripped bench that
only clocked the top for 20,000 cycles after reset took 215,000 instructions
a cycle, because the despread terms and quad sums of the 320 correlators are
combinational from the broadcast sample registers. These load on every
clock, so the simulator evaluates every correlator in every cycle, whether
its clock gates are open or not.

Nothing on the bench side is large enough to matter. The per-cycle
stimulus waits on the falling edge inside a task. The same stripped bench
with its inputs driven from an ``always @(negedge clk)`` block instead took
4,293.6 million instructions against 4,304.8 million (0.26% less). Loading
the case files takes about 25 million instructions per run, which is 0.03%
of the workload. The project sets no waveform or coverage option, the bench
prints a few lines per run and makes no model calls.

The sign-off build compiles at ``-O1``. An ``-O2`` build of the same
generated sources ran the workload in 18.5 and 19.0 s, against 21.0 and
24.7 s for the sign-off executable, taken in turn on the same machine at a
load of 4 to 7.

Outcome
-------

The budget cannot be met with room from tb/ alone. Even with the eight short
runs removed, the workload took 17 to 32 s under sign-off. What would move
the figure lies outside the bench:

* fewer cycles outside the searches in the eight short cases (196,211
  cycles, which cost nearly as much per cycle as searching), from the case
  generator
* a cheaper cycle for the simulator, with the correlators' despread logic
  evaluated only when its clock gate is open, which is an RTL change
* a higher optimization level of the sign-off build, which the project
  does not set

The bench-time row of signoff/pending carries these figures.

Not run
-------

A first run of the top stopped at once with SIGNOFF ERROR, because our build
folder lacked the bump feed points that the top's grid stage writes. We
copied them from the baseline build and did not count that run.

Coverage and mutants were not rerun, because no bench, model or case file
changed. Gate-level simulation was not run. The instruction counts come from
the tile's sign-off build at 55cc991 and from scratch copies outside the
repository, and the timings are single samples on a shared machine.
