--- a/model/acq_model.py
+++ b/model/acq_model.py
@@ -176,6 +176,7 @@
     doppler_step: int = 0x00_1000
     bins: int = 64
     threshold: int = 0x0800
+    records: int = 0
 
     def write(self, address, value):
         if address == REG_CODE_SEED:
@@ -186,12 +187,12 @@
                            doppler_step=(value >> 24) & PHASE_MASK,
                            bins=(value >> 48) & 0x7F)
         if address == REG_THRESHOLD:
-            return replace(self, threshold=value & 0xFFFF)
+            return replace(self, threshold=value & 0xFFFF, records=(value >> 16) & 3)
         return self
 
     def snapshot(self, tag):
         return Snapshot(tag, self.seed_a, self.seed_b, self.doppler_start, self.doppler_step,
-                        clamp_bins(self.bins), self.threshold)
+                        clamp_bins(self.bins), self.threshold, record_limit(self.records))
 
 
 @dataclass(frozen=True)
@@ -203,6 +204,12 @@
     doppler_step: int
     bins: int
     threshold: int
+    records: int = TOP_RECORDS
+
+
+def record_limit(records):
+    # RECORDS 0 stands for four, which keeps the reset value at release 1.1's behaviour.
+    return records & 3 or TOP_RECORDS
 
 
 def code_seed_value(seed_a, seed_b):
@@ -213,6 +220,10 @@
     return (start & PHASE_MASK) | (step & PHASE_MASK) << 24 | (bins & 0x7F) << 48
 
 
+def threshold_value(threshold, records=0):
+    return (threshold & 0xFFFF) | (records & 3) << 16
+
+
 def header(opcode, argument):
     return HEADER_PATTERN << 16 | (opcode & 0xFF) << 8 | (argument & 0xFF)
 
@@ -348,10 +359,10 @@
     return sorted((int(phase) for phase in candidates), key=lambda phase: (-int(energy[phase]), phase))[:TOP_RECORDS]
 
 
-def scan_records(tag, threshold, energy, best_bin):
+def scan_records(tag, threshold, energy, best_bin, records=TOP_RECORDS):
     mean = int(np.sum(energy, dtype=np.int64)) // PHASES
     candidates = ranked_candidates(energy)
-    detections = [phase for phase in candidates if int(energy[phase]) * 256 > threshold * mean]
+    detections = [phase for phase in candidates if int(energy[phase]) * 256 > threshold * mean][:records]
     if not detections:
         phase = candidates[0]
         return [Record(tag=tag, phase=phase, bin=int(best_bin[phase]), energy=int(energy[phase]))]
@@ -367,7 +378,7 @@
     sample_i, sample_q = unpack_samples(words)
     energies = pass_energies(sample_i, sample_q, snapshot, correlators)
     best, best_bin = tally(energies, correlators)
-    return scan_records(snapshot.tag, snapshot.threshold, best, best_bin)
+    return scan_records(snapshot.tag, snapshot.threshold, best, best_bin, snapshot.records)
 
 
 # Event-level engine
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -17,7 +17,8 @@
 import acq_model as model  # noqa: E402
 
 PACKAGE = ROOT / "rtl" / "acq_pkg.sv"
-CASES_DIR = ROOT / "tests" / "cases"
+# The ECO's copy of this script runs under build/, so the cases are found from the project root.
+CASES_DIR = Path("tests") / "cases"
 COMMAND = "python3 tests/gen_cases.py"
 
 
@@ -154,10 +155,10 @@
     return [details for _, event_kind, details in engine.events if event_kind == kind]
 
 
-def config_values(seed_a, seed_b, start, step, bins, threshold=0x0800):
+def config_values(seed_a, seed_b, start, step, bins, threshold=0x0800, records=0):
     return [(model.REG_CODE_SEED, model.code_seed_value(seed_a, seed_b)),
             (model.REG_DOPPLER, model.doppler_value(start, step, bins)),
-            (model.REG_THRESHOLD, threshold)]
+            (model.REG_THRESHOLD, model.threshold_value(threshold, records))]
 
 
 def configure(stimulus, values):
@@ -176,8 +177,8 @@
     expect(found == phases_and_bins, f"tag {tag:#04x}: detections {found}, wanted {phases_and_bins}")
 
 
-def direct_search(words, tag, seed_a, seed_b, start, step, bins, threshold=0x0800):
-    config = model.Config(seed_a, seed_b, start, step, bins, threshold)
+def direct_search(words, tag, seed_a, seed_b, start, step, bins, threshold=0x0800, records=0):
+    config = model.Config(seed_a, seed_b, start, step, bins, threshold, records)
     return model.search(words, config.snapshot(tag), CORRELATORS)
 
 
@@ -666,6 +667,136 @@
                  small_case, random_case]
 
 
+# ECO 1 cases: RECORDS in the THRESHOLD register
+
+def expect_capped(engine, tag, words, seeds, doppler, limit):
+    """The burst's records are the first RECORDS detections of an uncapped search, the last with last set."""
+    full = [record for record in direct_search(words, tag, *seeds, *doppler) if record.detection]
+    wanted = full[:model.record_limit(limit)]
+    expect(len(full) > 0, f"tag {tag:#04x} has no detection to cap")
+    found = records_of(engine, tag)
+    expect([(record.phase, record.bin, record.energy) for record in found]
+           == [(record.phase, record.bin, record.energy) for record in wanted],
+           f"tag {tag:#04x}: records {[str(record) for record in found]}, wanted the first {len(wanted)} of "
+           f"{[str(record) for record in full]}")
+    expect([(record.rank, record.detection, record.last) for record in found]
+           == [(rank, True, rank == len(wanted) - 1) for rank in range(len(wanted))],
+           f"tag {tag:#04x}: ranks or flags of {[str(record) for record in found]}")
+    return len(full)
+
+
+def records_case():
+    stimulus = Stimulus()
+    seeds = (0x05A3, 0x1E21)
+    doppler = (0x00_1800, 0x00_1000, 1)
+    limits = {0xB0: 1, 0xB1: 2, 0xB2: 3, 0xB3: 0}
+    phases = {tag: target_phases(planned(40 + 4 * index, 4)) for index, tag in enumerate(limits)}
+    words = {tag: four_arrivals(*seeds, doppler[0], phases[tag], 1000 + tag) for tag in limits}
+    values = config_values(*seeds, *doppler, records=limits[0xB0])
+
+    stimulus.reset()
+    stimulus.ready(model.READY_HIGH)
+    configure(stimulus, values[:2])
+
+    # Every bit of the THRESHOLD word above RECORDS is set, and must be ignored.
+    stimulus.write(model.REG_THRESHOLD, values[2][1] | 0xFFFF_FFFF_FFFC_0000)
+    stimulus.start(0xB0)
+    stimulus.words(words[0xB0])
+    stimulus.write(model.REG_THRESHOLD, model.threshold_value(0x0800, limits[0xB1]))
+    stimulus.start(0xB1)
+    stimulus.words(words[0xB1])
+    stimulus.wait_records(1)
+    stimulus.idle(200)
+    stimulus.write(model.REG_THRESHOLD, model.threshold_value(0x0800, limits[0xB2]))
+    stimulus.start(0xB2)
+    stimulus.words(words[0xB2])
+    stimulus.wait_records(3)
+    stimulus.idle(200)
+    stimulus.write(model.REG_THRESHOLD, model.threshold_value(0x0800, limits[0xB3]))
+    stimulus.start(0xB3)
+    stimulus.words(words[0xB3])
+    stimulus.end()
+
+    def checks(engine):
+        for tag, limit in limits.items():
+            found = expect_capped(engine, tag, words[tag], seeds, doppler, limit)
+            expect(found == 4, f"tag {tag:#04x} has {found} detections, wanted four")
+        writes = events_of(engine, "write")
+        expect([write["during"] for write in writes[4:6]] == ["search", "search"],
+               f"the RECORDS 3 and 0 writes did not land during searches: {writes[4:6]}")
+        expect(len(engine.delivered) == 10, f"{len(engine.delivered)} records, wanted 10")
+
+    return Case("records", "RECORDS 1, 2, 3 and 0 (four) on four bursts of four detections each (1 bin), "
+                "hof_ready high. The first THRESHOLD word has every bit above RECORDS set. The WRITEs of RECORDS 3 "
+                "and 0 come during the search of a burst with RECORDS 2 and 3, which keeps its own.",
+                stimulus, [checks])
+
+
+def records_write_case():
+    stimulus = Stimulus()
+    seeds = (0x1C07, 0x0A5A)
+    doppler = (0xFF_C000, 0x00_1000, 1)
+    first_phases = target_phases(planned(56, 4))
+    second_phases = target_phases(planned(60, 2))
+    first = four_arrivals(*seeds, doppler[0], first_phases, 1100)
+    second = burst_words(*seeds, [Arrival(second_phases[0], doppler[0], 44.0),
+                                  Arrival(second_phases[1], doppler[0], 30.0, carrier=1.7)],
+                         noise=20.0, seed=1101)
+
+    stimulus.reset()
+    stimulus.ready(model.READY_HIGH)
+    configure(stimulus, config_values(*seeds, *doppler, records=2))
+    stimulus.start(0xC0)
+    stimulus.words(first[:1000])
+    stimulus.write(model.REG_THRESHOLD, model.threshold_value(0x0800, 1))
+    stimulus.words(first[1000:])
+    stimulus.idle(1000)
+
+    # hof_ready falls, so the dropped record of C2 waits in its slot while both capped searches fill the queue.
+    stimulus.ready(model.READY_LOW)
+    stimulus.write(model.REG_THRESHOLD, model.threshold_value(0x0800, 3))
+    stimulus.start(0xC1)
+    stimulus.words(second[:500])
+    stimulus.start(0xC2)
+    stimulus.start(0xC3)
+    stimulus.words(second[500:])
+    stimulus.idle(12000)
+    stimulus.start(0xC4)
+    stimulus.idle(100)
+    stimulus.ready(model.READY_HIGH)
+    stimulus.end()
+
+    def checks(engine):
+        found = expect_capped(engine, 0xC0, first, seeds, doppler, 2)
+        expect(found == 4, f"tag C0 has {found} detections, wanted four")
+        found = expect_capped(engine, 0xC1, second, seeds, doppler, 3)
+        expect(found == 2, f"tag C1 has {found} detections, wanted two")
+        expect(records_of(engine, 0xC2, dropped=True) == [model.dropped_record(0xC2, 3)],
+               "C2, C3 and C4 must share one dropped record")
+        starts = {event["tag"]: event.get("reason") for event in events_of(engine, "start")}
+        expect(starts == {0xC0: None, 0xC1: None, 0xC2: "capture running", 0xC3: "capture running",
+                          0xC4: "dropped record waiting"}, f"drop reasons {starts}")
+        writes = events_of(engine, "write")
+        expect([write["during"] for write in writes[3:5]] == ["capture", "search"],
+               f"the RECORDS writes did not land during the capture and the search: {writes[3:5]}")
+
+        # The dropped record waits while both searches put their records into the queue, and leaves first.
+        first_delivery = engine.delivered[0][0]
+        scans = [cycle for cycle, kind, _ in engine.events if kind == "scan done"]
+        expect(len(scans) == 2 and scans[-1] < first_delivery, "both scans must end before hof_ready rises")
+        expect(engine.delivered[0][1].dropped, "the dropped record must leave first")
+
+    return Case("records_write", "WRITEs of RECORDS during a capture (RECORDS 2 kept) and during the "
+                "search (RECORDS 3 for the next START), 1 bin. hof_ready low while both searches send, four "
+                "detections capped at two and two detections under RECORDS 3, and a dropped record that "
+                "waits meanwhile (tag C2, count 3: two STARTs during the capture and one while it waits).",
+                stimulus, [checks])
+
+
+# Written beside the released cases, and left out of their README and correlator reach
+ECO_CASE_BUILDERS = [records_case, records_write_case]
+
+
 # Checking and writing
 
 def outcome(engine):
@@ -778,6 +909,13 @@
     print(f"detections on {len(reported)} correlators")
     (output / "README.rst").write_text(readme_text(rows, reported))
 
+    for builder in ECO_CASE_BUILDERS:
+        case = builder()
+        engine = run_case(case, cache)
+        write_case(output / case.name, case, engine)
+        print(f"{case.name:10s} {len(case.stimulus.entries):6d} entries {len(engine.delivered):3d} records"
+              f" {engine.now:8d} cycles (ECO 1)")
+
 
 def compare(generated, committed):
     differences = []
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -263,6 +263,36 @@
     assert model.ranked_candidates(energy) == [0, 1000, 2047]
 
 
+def four_peaks():
+    energy = three_peaks()
+    energy[1099:1102] = [500, 2_000, 500]
+    return energy
+
+
+@pytest.mark.parametrize("records, sent", [(1, 1), (2, 2), (3, 3), (0, 4)])
+def test_records_caps_detections(records, sent):
+    records_out = model.scan_records(0x10, 0x0800, four_peaks(), np.zeros(2048, dtype=np.int64),
+                                     model.record_limit(records))
+    assert [(record.phase, record.rank, record.detection, record.last) for record in records_out] == [
+        (phase, rank, True, rank == sent - 1) for rank, phase in enumerate([700, 1500, 300, 1100][:sent])]
+
+
+@pytest.mark.parametrize("records", range(4))
+def test_records_above_detections(records):
+    records_out = model.scan_records(0x10, 0x0800, three_peaks(), np.zeros(2048, dtype=np.int64),
+                                     model.record_limit(records))
+    sent = min(model.record_limit(records), 3)
+    assert [(record.rank, record.last) for record in records_out] == [(rank, rank == sent - 1)
+                                                                      for rank in range(sent)]
+
+
+@pytest.mark.parametrize("records", range(4))
+def test_records_without_detection(records):
+    snapshot = model.Config(0x0321, 0x1F00, 0x10_0000, 0x1000, 2, records=records).snapshot(0x20)
+    records_out = model.search(noise_words(5), snapshot)
+    assert [(record.rank, record.detection, record.last) for record in records_out] == [(0, False, True)]
+
+
 def test_no_detection_gives_one_record():
     snapshot = model.Config(0x0321, 0x1F00, 0x10_0000, 0x1000, 2).snapshot(0x20)
     records = model.search(noise_words(5), snapshot)
@@ -297,6 +327,27 @@
         assert engine.banks[0].snapshot.bins == clamped
 
 
+@pytest.mark.parametrize("records", range(4))
+def test_threshold_write_sets_records(records):
+    engine = model.Engine()
+    assert engine.config.records == 0
+    value = 0xFFFF_FFFF_FFFC_0000 | model.threshold_value(0x0A80, records)
+    feed(engine, [model.header(model.OP_WRITE, model.REG_THRESHOLD), value, model.header(model.OP_START, 3)])
+    assert (engine.config.threshold, engine.config.records) == (0x0A80, records)
+    assert engine.banks[0].snapshot.records == (records or 4)
+
+
+def test_records_copy_taken_at_start():
+    engine = model.Engine()
+    edge = feed(engine, [model.header(model.OP_WRITE, model.REG_THRESHOLD), model.threshold_value(0x0800, 1),
+                         model.header(model.OP_START, 1)] + [0] * 100)
+    edge = feed(engine, [model.header(model.OP_WRITE, model.REG_THRESHOLD), model.threshold_value(0x0800, 3)]
+                + [0] * 1948, edge)
+    assert engine.banks[0].state == "full"
+    feed(engine, [model.header(model.OP_START, 2)], edge)
+    assert [bank.snapshot.records for bank in engine.banks] == [1, 3]
+
+
 def test_write_data_is_never_a_command():
     engine = model.Engine()
     feed(engine, [model.header(model.OP_WRITE, 0x05), model.header(model.OP_START, 9),
