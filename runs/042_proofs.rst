Run 042: proofs for the control survivor 103
============================================

ECO 1's whole sign-off (run 041b) left one new control survivor, 103:
``u_sample_buffer.g_bank[1].g_sram[0].read_done`` stuck at 1, which lets that
read-data register take the SRAM's output in every cycle instead of only after
a read. Run 041 listed it as unobservable by our reading of the RTL, not
proved. This run proves the two rules that the reading rests on, with the
harnesses of formal/ (formal/README.rst), on the working tree that adds them
(no design file changes).

``make proofs`` on this machine, each task in its own folder under
build/formal (the one_user harness as of the commit after bc80343, which
added broken_ready and cover):

============ ============= ======================================== ======= =========
proof        task          result                                   time    expected
============ ============= ======================================== ======= =========
read_done    prove         PASS, k-induction, depth 12              16 s    PASS
read_done    cover         PASS, bank 1 SRAM 0 selected at step 4   2 s     PASS
read_done    broken        FAIL, counterexample at step 4           4 s     FAIL
one_user     prove         PASS, k-induction, depth 20              2 s     PASS
one_user     cover         PASS, capture write at step 2            2 s     PASS
one_user     broken_ready  FAIL, the rule fails at step 3           3 s     FAIL
one_user     broken_bank   UNKNOWN, induction step fails            3 s     UNKNOWN
one_user     eco1          PASS, k-induction, on ECO 1's patched    2 s     PASS
                           RTL
============ ============= ======================================== ======= =========

So, for any SRAM contents and any inputs that keep a_one_user, the feeder
reads every read-data register only in the cycle after it was loaded, and
each of its 16 lanes selects the same bits from registers loaded in every
cycle; and a_one_user holds at the top's wiring of the capture unit and
search control, in release 1.1 and with ECO 1's patch. With the three facts
that formal/README.rst lists as read from the RTL (read_done's one reader,
read_data's one reader, the select stage's load enable), survivor 103 changes
no output of the top. It stays a survivor in sign-off's count, and its row in
signoff/pending now gives the proof.

Seen to fail:

- ``read_done`` broken (the feeder's half from a free input) fails at step
  4, and so does the first form of the lane assertion, in which the SRAM
  stub's output was combinational: read through the harness's hierarchical
  reference it gave the harness a value of its own, and the proof failed at
  step 4 until the stub's output became a register. The harness keeps the
  registered stub, which any SRAM output register matches.
- ``one_user`` broken_ready (search control's bank_ready from a free
  input, the lemmas left out) fails at step 3 on the rule itself.
- ``one_user`` broken_bank (the complement of the search bank) ends UNKNOWN:
  a real counterexample needs a full bank of 2,048 sample words. A bounded
  search of it with ABC's bmc3 reached 730 cycles in 6.5 minutes without an
  answer and was stopped, as was a cover of a write beside a read with a
  depth of 2,080, at step 45 after 52 s. So no trace with a search read was
  produced. The proof's assumptions are reset in the first cycle and scan_en
  low, nothing else, and the cover task reaches a capture write.
- ``make proof-read_done PROOF_TIMEOUT_S=1`` ends each task with exit 124
  and fails the target.

Not proved: a_one_user's own environment beyond the capture unit and search
control is free, so nothing else is assumed; the three facts read from the
RTL; survivors 27, 31, 33, 98 and 101 (no harness was written for them).
