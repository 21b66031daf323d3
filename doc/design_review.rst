Plan review
===========

The plan was reviewed twice before design work, each time against the
requirements alone, by working concrete cases through it. Every finding below
had a failing case against the plan as first written. The fix is now part of
the specification, and each finding names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 25 25

   * - finding
     - severity
     - failing case against the first plan
     - fix
     - test or run
   * - R1
     - serious
     - With ``acc = dump ? sum : acc + sum``, the last cycle's sum of a segment went into the next segment, and after a search into the next burst.
     - The dump register takes ``acc + sum`` and the accumulator restarts.
     - Every bench run compares energies bit for bit with the model. test=workload runs two searches back to back.
   * - R2
     - serious
     - A registered hof_ready lets tracking take each record twice while it holds ready high.
     - hof_ready drives the output and skid load enables directly.
     - The bench's protocol checks in every run, with ready high (test=workload) and toggling (test=stall).
   * - R3
     - serious
     - The 10 um spine has 156 M6 tracks for about 1,360 bus wires.
     - Buses run on M6 over the tile rows and drop on M7 into the spine.
     - Top global route with its congestion map. The spine's mouth overflowed by 513 tracks, then by 7 with the buses over the tile rows (run 009), and by 4 on the routed top of run 018. Since column 0's stage A box was kept to the spine's height there has been no overflow (runs 024 and 027), and the final layout's fullest layer is M3 at 16.5% (run 027).
   * - R4
     - serious
     - At N = 17 group 1 starts on SRAM 2, which the lane select cannot form.
     - CORRELATORS is even only, and odd values fail elaboration.
     - Model test of every even N from 16 to 40. The tile's elaboration check.
   * - R5
     - serious
     - A long hof_ready stall overflows any finite queue and loses a tag silently.
     - One slot keeps a dropped record with a saturating count.
     - test=stall, with more than 255 drops in a row.
   * - R6
     - serious
     - A START right after reset, or with a bin count of 0, scans tally words never written. A count of 100 stores bin 64 as bin 0 and overruns the burst time.
     - Reset values for every register, the bin count clamped to 1 to 64, clock gates enabled in reset.
     - test=workload (a START at E0 + 3 searched with every reset value, and counts 64 and 100), test=reset (a WRITE at E0 + 3), test=nodetect (counts 0 and 1), and the four-state run with no unknown control output.
   * - R7
     - moderate
     - The SRAM field draws 5.7 W/mm2 and the tiles half the power, which the top's drop must include.
     - The grid over the SRAMs is sized for it, and the top's drop uses each tile's own power.
     - Drop of the routed top with each tile's own power and the SRAM estimates. On the grid of run 018 sign-off's check read 2.0% to 2.3% at the SRAMs and 2.4% on VDD beside the tally SRAMs, and our own check with each tile's current on its straps read 2.40% on VDD and 3.00% on VSS (run 023). On the final grid, with each tile's 38.8 mW, our own check reads 1.86% on VDD and 1.64% on VSS at the cells and 1.90% and 1.58% at the SRAMs, within the top's 2% (run 027). Sign-off's check agrees at the cells and SRAMs but reads 6.86% and 7.35% at the node where it puts each tile's whole current, which signoff/pending lists as a fault of the check.
   * - R8
     - minor
     - 4,550 um2 of cells in a 60 x 120 um tile is 63%, not 68%.
     - The tile outline is derived from the synthesized area.
     - Floorplan check in CI (utilization and aspect). The final tile starts at 67.7% with an aspect of 2.01 (run 027).
   * - S1
     - serious
     - A START during a capture either strands the first bank or loses its tag.
     - The START is dropped and the capture carries on.
     - test=drops
   * - S2
     - serious
     - Search 2 can write the tally 135 cycles after search 1's last update, long before the 2,048-phase scan is done.
     - Search control waits for the scan to finish before the next search starts.
     - test=stall and test=drops (a full bank waits).
   * - S3
     - moderate
     - The four largest energies of one arrival are its peak and its half-chip neighbours, so weaker arrivals are not reported.
     - Only local maxima are ranked.
     - Model test of the three-peak case, and test=detect.
   * - S4
     - serious
     - A WRITE during a capture stores its two words as samples and shifts the rest of the burst by eight half chips.
     - Headers and WRITE data words are never stored or counted.
     - test=config
   * - S5
     - moderate
     - Correlator 255 starts with 255 samples of zero code, so its first segment is 896.5 chips and its energy 92% of the best.
     - The replay starts at ``S + 8N`` with a preloaded code window, so every segment is 1,024 chips.
     - Model tests of the pass arithmetic, and every bench run's bit-exact energies.
   * - S6
     - moderate
     - A merged dropped record carries one tag for several lost STARTs, so tracking cannot name them.
     - The record carries the first tag and the count, and no START is accepted while it waits, so its tags are consecutive.
     - test=stall

The S5 fix changed the plan's pass arithmetic (the sample and code offsets and
the preload of the code window) and removed the tile's code-enable port,
because every correlator now sees valid code in every cycle. The change was
checked the same way, by the worked example in the specification ("Rates and
search arithmetic") and by model tests that recompute the alignment, the
sample range and the phase coverage for every even N.

Until ECO 1 no later change altered the architecture, so the first table ends
at S6. The RTL was rewritten without x after the freeze (run 020). Its next
values now come from ``always_comb`` blocks and the tile's read-out is padded
with zeros, but the ports, registers, cycle behaviour and latency are as
before. The new synthesized netlists of both levels were proved equal to the
old RTL wherever it gave a value. The tile's own clock
trunk (run 019), the top's new grid and feed points (run 024), the M4 stubs
on unused SRAM outputs (run 026) and the M4 obstructions over their ends
(run 027) change how the layout meets the plan, not the plan.

ECO 1 review
------------

ECO 1 (release 1.2) adds RECORDS to the THRESHOLD register. Its changed
sections of the specification, the interface description, the integration
notes and the model notes were reviewed against the requirements and the
changed text alone. We worked these cases through them: RECORDS of 0 to 3, a
WRITE of RECORDS during a capture and during a search, more detections than
RECORDS allows, a search with no detection, a dropped record that waits while
a capped search sends, reset, a WRITE that sets the threshold only,
back-to-back STARTs with different RECORDS, and the last, rank and detection
fields of each record. Apart from the findings below, every case gave one
outcome that agrees across the four documents, and all but one agree with
the RTL patch. The dropped record that waits while a capped search sends did
not. test=records_write failed on it with the first ECO RTL (runs 039 and
041a), because release 1.1's hand-off unit let the record leave its slot
while hof_ready was low. The patch then kept the dropped record in its slot
until hof_ready had been high, and the case passed from run 041b on. That
rule was later taken out again (977a51f, run 050), because a receiver that
raises hof_ready only while a record is offered then never got one. The
record now leaves its slot for the output whatever hof_ready is, and
records_write's expected records were generated again from the model.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 25 25

   * - finding
     - severity
     - failing case against the changed text
     - fix
     - test or run
   * - E1
     - moderate
     - Release 1.1 ignores bits 17:16 of THRESHOLD, so its software may set them. A driver that writes 0x0001_0800 gets up to four records from release 1.1 and one from release 1.2, against the integration notes' statement that software written for release 1.1 leaves these bits at 0.
     - The integration notes say that such software keeps release 1.1's behaviour only if it writes bits 17:16 as 0, and that it must be checked for this, with the example.
     - Release 1.1's nine bench runs on the ECO'd netlist, whose THRESHOLD words (0x0400 to 0x4000) all leave bits 17:16 at 0. test=records writes a THRESHOLD word with bits 17:16 at 1 and bits 63:18 set, and passes on the ECO'd RTL with that search capped at one record (run 039).
   * - E2
     - minor
     - The integration notes send a record for each of "its up to RECORDS largest maxima", which at RECORDS = 0 reads as none, where the interface gives four.
     - The notes use ``R``, which is RECORDS, or four where RECORDS is 0.
     - Release 1.1's nine bench runs on the ECO'd netlist, all at RECORDS = 0, with four detections a burst in test=workload, test=stall and test=random.
   * - E3
     - minor
     - The model notes take release 1.2's expected records from the copy that ``make eco1-src`` makes, but the copy holds ``tests/*.py`` without ``tests/cases/``. Its case check compares the regenerated cases with a folder that is not there. ``gen_cases.py --check`` in the copy (RTL patch only) reports 19 files differ and exits 1, where the same check in the project passes.
     - The model patch makes the copy's generator read and write the project's ``tests/cases/``, run from the project root, so the RECORDS cases are checked beside release 1.1's.
     - The patched test_model.py (test_cases_are_current) on the copy, run from the project root, failed once with one record of records/expect.hex changed and passed again when it was restored (run 039); CI runs the copy's model tests and case check.

Release 2.0 review
------------------

Release 2.0 folds ECO 1 into the RTL, retires ECO 1's patched copy and its
targets, and puts spare cells into both levels for a later change in the
metal layers alone. The spare-cell plan (specification, sections Spare cells
and Port budgets), the scripts that carry it out and the retirement were
reviewed against the requirements and the changed text alone. The review
mapped ECO 1's gates onto the spare types, recomputed the reach and the
power from the kit's Liberty, traced a used spare flop's pins, and ran
``make proofs`` and ``make -n`` of every target that named ECO 1. It found
that a spare flop can be put to use by rewiring its D and QN alone, and that
a rewired gate leaves its tie cell driving the rest of its group.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 25 25

   * - finding
     - severity
     - failing case against the changed text
     - fix
     - test or run
   * - B1
     - serious
     - The plan took about 1.5 spare gates for each of ECO 1's gates, 96 in all. Mapped onto INV, NAND2, NOR2, AOI22 and OAI22, an AO32 takes 4, an OA331 7, an OA211 or AO221 3, and ECO 1's 40 most common gates take 94. Its enabled and gated flops each need an AOI22 and an inverter in front of D. The change needs about 150 spare gates, or 30 groups, not 19.
     - The specification gives the mapped count (about 150 gates, 9 flops, 30 buffers, about 30 groups) and shows that the five units that ECO 1 changed have 31 groups within reach. A larger change takes groups from further away.
     - Run 047: groups within 20 um of each unit's registers on the placed top.
   * - B2
     - serious
     - The reach took 2.6 ps per fF, the slope of INVx2 and BUFx2. The spare x1 gates take about 5 ps per fF at SS, so wire costs about 0.85 ps per um, and splitting an AO32 adds 15 to 23 ps. The 19 ps budget then allows about 11 um, not 21.
     - The reach stays 20 um, set by the top's 2% area bound, and the specification says what it costs (up to about 55 ps a spare gate) and that nine in ten of the changed units' register inputs have more slack than that.
     - Run 047: setup slack of the five units' register inputs on the routed top.
   * - B3
     - serious
     - Repair moved the tile's tie cells and the gates behind them toward their pins although they were held (RSZ moves in the clock-tree stage). One group's gates ended 32 um from its flop, and the check, which measured to the flop, passed.
     - The spare cells are fixed in place once detailed placement has made them legal, and the check measures a register's distance to the farthest cell of its nearest group.
     - The check failed on the tile built before the fix (26.30 um, 540 registers over 20 um) and passes on the rebuilt layouts (run 047).
   * - B4
     - serious
     - The ECO stages left in flow/eco/ take fillers out, add cells, sweep dead logic and resize, so a change made with them cannot pass a frozen check that keeps every cell in place. None of them maps a change onto spare cells.
     - None in release 2.0. The metal-only stage (a patch mapped onto spare_N cells, rewired, and routed with every other wire held) is written with the next change, which is the first to use the spares. flow/eco/ stays for a change that must add cells.
     - None yet. The next change's own frozen check.
   * - B5
     - minor
     - The floorplan check asks every spare input to sit on its group's tie net, so a spare put to use fails it as if broken.
     - None in release 2.0, where no spare is used. The next change makes the check count used spares apart.
     - None yet.
   * - B6
     - minor
     - The plan ruled out a spare clock gate because a gate with its enable tied high hides its registers from the flow, but a spare gate would be tied low with nothing behind it.
     - The specification now gives the real reasons: about 2 uW for a clocked gate, and a spare flop with an AOI22 load-enable mux makes a gated register. A change that adds a gate must take its enable from logic.
     - None needed beyond B1's count.
   * - B7
     - minor
     - The plan took 0.5 uW for a clocked spare flop. Its Liberty gives about 1.25 uW at TT, and run 033 measured 1.79 uW for an idle register with a toggling scan input, so 315 flops take 0.4 to 0.6 mW of the 0.60 mW margin.
     - The specification gives the range and names run 033's idle-register clock gating as the lever if the margin is exceeded.
     - Runs 047 and 048: the top's own cells at 52.06 mW before the clock gating and 50.47 mW after it, and the hierarchy's logic against 325 mW.
   * - B8
     - minor
     - The plan said every path from an input keeps 25 ps of hold, but the script leaves loads with little setup to the repair, and one build ended with two paths below 25 ps. Its 30 ps setup guard was below a BUFx2's SS delay plus the flat check's 9.6 ps.
     - The specification says the margin applies where the load has 40 ps of setup, the guard is 40 ps, and the stage prints the paths left below.
     - Flat timing of the hierarchy, hold at FF in both modes (run 047).
   * - B9
     - minor
     - The plan said hold repair leaves the configuration word's load enable alone, but the enable's own hold was padded on smp_valid's path, which all 64 bits share.
     - The specification says the enable pays for its own hold on smp_valid's path, and gives the flat setup of the top's paths.
     - Flat timing of the hierarchy at func SS, top paths (run 047).
   * - B10
     - minor
     - The plan cited a run record of the layout figures before it was written, and the top's group count changed between builds (121 and 123).
     - Run 047 gives the figures of the layout that release 2.0 is built from.
     - Run 047.
   * - B11
     - minor
     - The model notes, the check notes, the tool notes, the integration notes, the README and two pending rows still described ECO 1's patched copy and its retired targets.
     - Those files describe release 2.0, and release 1.2's history names its commit and runs.
     - grep for eco1 outside runs/.
   * - B12
     - minor
     - doc/acq_top_eco1.png stayed in the repository after its generator was removed.
     - The picture is removed; it stays in release 1.2's commit with its generator.
     - None.
