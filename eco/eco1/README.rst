ECO 1 patches
=============

ECO 1 adds RECORDS to bits 17:16 of the THRESHOLD register, so a search
sends at most RECORDS records (four where RECORDS is 0). Release 1.1 stays as
it is, and the change is carried by patches that ``make eco1-src`` applies,
in name order, to a copy of rtl/, tb/, model/ and ``tests/*.py`` in
build/acq_top_eco1/src/.

=========== =================================================================
patch       content
=========== =================================================================
rtl.patch   the RECORDS field, its copy per bank and per search, the cap
            in the threshold unit, and the hand-off fix that keeps a
            dropped record in its slot until hof_ready has been high
model.patch the same field in the reference model, its unit tests in
            test_model.py, and the two cases below in gen_cases.py
=========== =================================================================

The testbench is unchanged. The ECO's design description runs the nine
released cases and the two below.

Cases
-----

The two cases are generated into tests/cases/ by the patched generator, with
fixed seeds, beside the released ones. They are run from the project root,
because the copy under build/ has no tests/cases/ of its own:

.. code-block:: console

   $ make eco1-src
   $ python3 build/acq_top_eco1/src/tests/gen_cases.py
   $ python3 build/acq_top_eco1/src/tests/gen_cases.py --check
   $ python3 -m pytest -q build/acq_top_eco1/src/tests/test_model.py

The patched model with RECORDS at 0 writes the released cases and their
README byte for byte, and ``--check`` then covers all eleven folders. The
released ``python3 tests/gen_cases.py --check`` compares only the nine
folders that it writes, so it passes whatever the two new folders hold.

Both cases search one bin, and every burst but one holds four arrivals that
pass the threshold, so each RECORDS below four drops some detections. The
cycle count is the model's estimate of the run's length.

.. list-table::
   :header-rows: 1
   :widths: 12 60 8 10

   * - case
     - content
     - records
     - cycles
   * - records
     - Bursts B0 to B3 with RECORDS 1, 2, 3 and 0, hof_ready high. The first THRESHOLD word has bits 63:18 set, which must be ignored. The WRITEs of RECORDS 3 and 0 come while B1 and B2 are searched, and those searches keep RECORDS 2 and 3.
     - 10
     - 22,729
   * - records_write
     - C0 (RECORDS 2, four detections) with a WRITE of RECORDS 1 during its capture, and a WRITE of RECORDS 3 during its search. Then hof_ready low while C0 and C1 (RECORDS 3, two detections) are searched. C2 and C3 are dropped during C1's capture and C4 while their record waits, so one dropped record (tag C2, count 3) is expected ahead of the four search records once hof_ready rises.
     - 5
     - 17,227

Note that the testbench matches records per tag, so it checks neither that
the dropped record leaves first nor the order between tags.

records_write first failed on its dropped record (run 039), on the
RECORDS patch and on release 1.1's RTL alike: the hand-off unit let a
dropped record leave its slot for an empty output register while hof_ready
was low, so C3 started a record of its own and C4 was accepted. The
interface and the model keep the record in its slot, so rtl.patch now
mends the hand-off unit too, and both cases pass (run 041).

Layout
------

``make eco1-final`` builds the ECO from release 1.1's routed top, and
``make eco1-checks`` and ``make eco1-handoff-views`` follow it; ``make
signoff`` and ``make handoff`` call them. The stages, each saving a DEF in
build/acq_top_eco1/:

=============== ==============================================================
stage           what it does
=============== ==============================================================
1_synth.v       synthesis of the patched RTL, as for the top
patch.tcl       flow/eco/cone_diff.py: the registers whose next state differs
                from release 1.1's netlist, found by simulating both
                netlists on the same random register values, and the gates of
                their new cones that the routed top lacks
12_patch.def    the patch applied to the routed top, the old cones swept, the
                new cells placed beside their pins with every start cell
                locked, the new flops stitched into the shortest chains, and
                an incremental route
13_repair.def   hold into the new flops, setup of the new cones' own cells,
                the flat-path repair (flow/top/eco1_flat.tcl), and an
                incremental route
final.def       the start's fillers back under their own names, fill in the
                gaps, netlist, SPEF and abstract; then final.gds
=============== ==============================================================

The random simulation only chooses what to copy. The equivalence checks of
the final netlist with the resynthesized one and with the patched RTL are
the proof.
