Run 010: each level's last netlist against its RTL
===================================================

We added ``make acq_tile-equiv`` and ``make acq_top-equiv`` (flow/equiv.mk,
hook in tools/) and ran them at full size with four threads. Each compares
the level's last netlist with the RTL of designs/LEVEL.json after eight
cycles of ``rst_n`` low, with ``scan_en`` held at 0 and ``scan_out`` left
out on both sides. At the top the eight tiles and the 24 SRAMs are compared
at their pins. Every netlist we had was proved equal.

Results
-------

=========== ============================================ ============ ======== =======
level       netlist                                      cells        result   time
=========== ============================================ ============ ======== =======
acq_tile    routed, final.v                              41,367       equal    33 s
acq_tile    placed, written from 7_detail.def            37,304       equal    35 s
acq_top     placed, written from 7_detail.def            41,716       equal    22 s
acq_top     routed, final.v                              45,863       equal    23 s
=========== ============================================ ============ ======== =======

The cell counts include the clock trees and repair buffers, and at the top
the 32 macros. The placed netlists also hold tap cells (1,424 in the tile,
8,596 at the top), which the check drops because they have no function. We
also placed both levels in a clean copy of 6f7a1f1 with these targets added,
as CI does, and both passed there (36 s and 25 s). The hook ends each run
with one line of its own::

    PASS: acq_tile equals its RTL (33 s)
    PASS: acq_top equals its RTL (23 s)

The checker's own verdict lines are kept in tools/logs/010_equivalence.txt.

Note that run 020 later removed every x from both references and made the
hook fail on any x finding, so the setting described below, under which an
x matched any value, is no longer used.

Getting to a proof
------------------

The first tile runs gave no answer. The reference written from the RTL holds
x values in two places. The noncoherent read-out can index past its 40
results (the read index never does, because it wraps at 39 after reset), and
the if/else-if chains become multiplexers whose default arm is x. With x
taken as a free value that the netlist must follow for every choice, the
checker found no relation between the registers and stopped after 915 s.
Pairing the registers one to one by name failed on the same x in the
read-out, and pairing cannot be combined with the fix. The fix was to let an x of the reference stand for any value whenever the
reference's findings name one, which the hook now does and reports. The
same placed tile then passed in 35 s.

The top's first run used the synthesis stages as hints, as for the tile.
Those files instantiate acq_tile without defining it, so the checker read
none of them and ran out of its 600 s budget. The hook now copies the stages
with the black-box ports appended, and the top passed in 22 s.

============================== ======================= ============
run                            before                  after
============================== ======================= ============
tile, placed netlist           no answer after 915 s   equal, 35 s
top, placed netlist            no answer after 600 s   equal, 22 s
============================== ======================= ============

A bad input
-----------

In a scratch copy of the placed tile netlist we turned one AND2x2
(``_44867_``) into an OR2x2 and ran the target on it
(``EQUIV_NETLIST_acq_tile=...``). It failed after 244 s with a difference
at ``res_energy[20]``::

    FAIL: acq_tile differs from its RTL (244 s), see .../check/checker.out

The checker's list of suspect cells did not name the changed gate, so the
counterexample and not the suspect list should be used to locate a fault.

Not checked
-----------

* An x in the RTL is not checked. Both known sources are unreachable by
  reading, but a new one would pass silently, so the hook prints every x
  finding.
* Only functional mode is compared. The shift path is covered by the scan
  shift simulation (``check-scan``), not here.
* Behaviour before the first reset, and with a reset shorter than eight
  cycles, is not compared.
* The top takes the tile as a black box, so the hierarchy is equal to the
  RTL only together with the tile's own check on the same tile.
* The bad input was tried on the tile only. The top's failing case was the
  missing hints, not a changed gate.
* Synthesis packs its stages with gzip beyond 400 MiB in all or 60 MiB in
  one file. Such stages would be copied without the box ports, and the top
  would lose its hints (the top's stages are 47 MB today).
