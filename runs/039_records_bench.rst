Run 039: testbench cases of ECO 1 (RECORDS)
===========================================

ECO 1 adds RECORDS to THRESHOLD bits 17:16. We patched the reference model
for it (eco/eco1/model.patch), generated two new cases with the patched
generator, and added them to the ECO's design description after the nine
released runs. The testbench needed no change. The runs were made in a copy
of release 1.1's build with ``make eco1-src`` and then
``signoff run signoff/acq_top_eco1.toml --only design,bench -j 4``.

With RECORDS at 0 the patched model writes the nine released cases and their
README byte for byte, and the released model's tests and
``tests/gen_cases.py --check`` still pass on the unpatched tree.

What the cases cover
--------------------

Both cases search one bin. Each burst named below holds four arrivals that
pass the threshold, except C1, which holds two.

================================================ ============= =================
item                                             case          bursts
================================================ ============= =================
RECORDS 1, 2, 3 and 0 (four)                     records       B0, B1, B2, B3
more detections than RECORDS allows              both          B0 to B2, C0
fewer detections than RECORDS                    records_write C1
THRESHOLD word with bits 63:18 set               records       B0
WRITE of RECORDS during a capture                records_write C0
WRITE of RECORDS during a search                 both          B1, B2, C0
dropped record waiting while capped searches     records_write C0, C1, C2
send (hof_ready low)
================================================ ============= =================

Results
-------

On the ECO'd RTL the records run passes and records_write fails::

    PASS  design       14 of 14 items passed, 11 s
    OPEN  bench        13 of 14 items passed, 61 s
            fail run/test=records_write: BENCH FAIL, ...

    ERROR edge 17223: record c218000000000001, expected c218000000000003 (line 1)
    ERROR edge 17224: unexpected record c318000000000001
    records: 6 received, 5 expected, 4 matched

The four search records of records_write match, so the capped search of C0
(RECORDS 2 kept across the WRITE during its capture) and the two detections
of C1 under RECORDS 3 behave as specified. The miss is the dropped record.
The case expects one record for C2 with count 3 (C2 and C3 dropped during
C1's capture, C4 while the record waits). The RTL sends C2 and C3 as two
records of count 1 and accepts C4, whose capture never ends. By our reading
of the hand-off unit's RTL, the slot is unloaded whenever the skid register
is empty, whatever hof_ready is. With hof_ready low and the output register
empty, C2's record goes into the output register at once, and C3's into the
skid register a cycle later, so the slot is empty when C4 comes. Release
1.1's RTL does the same (below), so this lies in release 1.1's hand-off unit,
not in RECORDS. The interface description says that a START while a dropped
record waits is dropped and counted into it, and the model keeps the record
in its slot until hof_ready allows it to leave. The documents and the model
must say which is meant before the case or the RTL changes. The run stays in
and is listed in signoff/pending.

Release 1.1
-----------

To show that the cases see the change, a scratch design description naming
rtl/ and tb/ of release 1.1, with only the two new runs, was run with
``--only bench`` to its own folder. It was not committed. Both runs fail::

    fail run/test=records: BENCH FAIL
    ERROR edge 7250: record b02000c800006546, expected b03000c800006546 (line 1)
    ERROR edge 7251: unexpected record b0600231000045ec
    records: 13 received, 10 expected, 3 matched

    fail run/test=records_write: BENCH FAIL
    ERROR edge 17226: record c060015100003f02, expected c070015100003f02 (line 3)
    ERROR edge 17227: unexpected record c0a002ba000026b3
    records: 8 received, 5 expected, 3 matched

Release 1.1 sends four records for every burst, so the last flag sits on
rank 3 and the ranks past RECORDS arrive unexpected. records also shows the
knock-on effect on the stimulus: B0's four records end its wait for three
records early, so B3's START falls in B2's capture and is dropped.

=================== ===================================== ===================
run                 release 1.1 RTL                       ECO'd RTL
=================== ===================================== ===================
records             fail, 3 of 10 matched, 13 received    pass, 10 of 10
records_write       fail, 3 of 5 matched, 8 received      fail, 4 of 5 matched
                                                          (dropped record)
=================== ===================================== ===================

Run times
---------

Times are Verilator's wall times from the run logs, at a load of 4 to 5 on 15
cores. records_write stops with $stop after its failure and prints no wall
time, so it was timed alone from its command file.

=================== ============= ============= =============
runs                nine released records       records_write
=================== ============= ============= =============
first ECO run       40.9 s        1.55 s        0.84 s alone
second ECO run      31.1 s        1.16 s        1.04 s alone
=================== ============= ============= =============

The two new runs add about 2.2 to 2.4 s. The nine released runs alone took
37.3 s on the same RTL just before (sign-off's figure rtl_simulation_s). In
the first ECO run sign-off noted "the runs took 42 s in all; over 40 s makes
gatesim and mutants slow". The model estimates 22,729 cycles for records and
17,227 for records_write.

Case checks
-----------

The released ``python3 tests/gen_cases.py --check`` does not see the new
folders. It compares only the files that it writes, and prints "cases up to
date" with records/expect.hex altered and records_write removed. The patched
check run from the project root
(``python3 build/acq_top_eco1/src/tests/gen_cases.py --check``) reports
``differs: records/expect.hex`` and both files of records_write, and exits 1.
The patched test_cases_are_current failed once with one record of
records/expect.hex changed and passed again with the file restored. The
smallest fix that keeps the released generator is for CI's model step to run
``make eco1-src``, then the patched test_model.py and the patched
``gen_cases.py --check`` of the copy, beside the released ones. CI was not
changed here.

Not run or not checked
----------------------

* Coverage, mutants, gate-level simulation and the lock check of the ECO'd
  design, and any netlist.
* The order between tags. The testbench matches records per tag, so neither
  case checks that the dropped record leaves ahead of the search records.
* A search with no detection under RECORDS 1 to 3, which only the model's
  unit tests cover.
* A reset that returns RECORDS to 0. No case or unit test writes RECORDS and
  then resets.
