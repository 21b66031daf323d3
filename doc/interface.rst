Balcony-ACQ interface
=====================

This is what the channelizer, tracking and a test engineer see of the engine:
its ports, its configuration registers, the records it sends, and what it does
wherever two requests meet. All timing is in cycles of ``clk`` (694.4 ps). A
signal is sampled at a rising edge, and "cycle c" is the clock period that
ends with the edge that samples it.

This description is of release 2.0.

Ports
-----

========== === ===== ==============================================================
port       dir width use
========== === ===== ==============================================================
clk        in  1     compute clock, 1.44 GHz
rst_n      in  1     asynchronous reset, active low, synchronized inside
smp_data   in  64    sample or configuration word from the channelizer
smp_valid  in  1     smp_data holds a word this cycle
hof_data   out 64    hand-off record to tracking
hof_valid  out 1     hof_data holds a record
hof_ready  in  1     tracking takes the record at this edge
scan_en    in  1     scan shift enable (0 in functional mode)
scan_in    in  16    scan chain inputs
scan_out   out 16    scan chain outputs
========== === ===== ==============================================================

The sample bus has no ready. Every word with smp_valid at 1 is taken unless the
engine is in reset. The hand-off port is a valid/ready interface: a record
moves at an edge where hof_valid and hof_ready are both 1. Once hof_valid is 1,
it and hof_data stay unchanged until that edge. hof_valid and hof_data come
straight from registers and never depend on hof_ready in the same cycle.

Sample words
------------

A word carries four samples, the earliest in bits 15:0. Each sample has I in
its low byte and Q in its high byte, two's complement, within -127 to +127.
A sample of -128 never comes from the channelizer, which is what makes the
packet header below unambiguous.

Configuration packets
---------------------

A word whose bits 63:16 are ``48'h8080_8080_8080`` is a packet header, with an
opcode in bits 15:8 and an argument in bits 7:0.

====== ====== =================================================================
opcode name   action
====== ====== =================================================================
0x01   WRITE  the next word with smp_valid is written into register ARG,
              whatever its value (even a header pattern)
0x02   START  starts the capture of a burst with tag ARG
other         ignored
====== ====== =================================================================

Headers and the data word of a WRITE are never stored as samples or counted
among a capture's words. A WRITE to an unknown register address consumes its
data word and changes nothing. A WRITE's new value is seen by the first START
after its data word, even in the next cycle.

Registers
---------

======= ========== ======= ====================================================
address name       bits    meaning and reset value
======= ========== ======= ====================================================
0x00    CODE_SEED  12:0    seed of LFSR A, reset 13'h0001
                   28:16   seed of LFSR B, reset 13'h0001
0x01    DOPPLER    23:0    DOPPLER_START, phase increment of bin 0 per sample
                           (a 24-bit fraction of a cycle, two's complement),
                           reset 24'hFE_0000 (-32 steps)
                   47:24   DOPPLER_STEP, increment between bins, reset 24'h00_1000
                           (about 5.5 kHz)
                   54:48   BINS, number of bins, reset 64
0x02    THRESHOLD  15:0    detection threshold as a multiple of the mean, 8.8
                           unsigned, reset 16'h0800 (8.0)
                   17:16   RECORDS, the most records a search sends, 1 to 3,
                           where 0 means 4, reset 2'd0
======= ========== ======= ====================================================

Other bits are ignored. Every START keeps its own copy of all three registers,
so a WRITE during a capture or a search changes only later bursts. BINS is
clamped when the copy is taken: 0 searches one bin, and values above 64 search
64.

Every WRITE to THRESHOLD sets both fields, so a new threshold must be
written together with the RECORDS that is wanted. A WRITE of the threshold
with bits 17:16 at 0 returns RECORDS to 0 (four records).

Hand-off records
----------------

======= ==============================================================
bits    field
======= ==============================================================
63:56   burst tag
55:54   rank (0 is the best, and 0 in a dropped record)
53      detection (0 in a dropped record)
52      last record of this burst (1 in a dropped record)
51      dropped record
50:43   zero
42:32   phase in half chips (0 to 2,047), zero in a dropped record
31:30   zero
29:24   Doppler bin (0 to 63), zero in a dropped record
23:0    energy (for a dropped record: bits 23:8 zero, bits 7:0 the lost count)
======= ==============================================================

In what follows, ``R`` is the RECORDS value of a START's copy, read as 4 where
RECORDS is 0. Every START ends in exactly one of two outcomes:

* It is searched. The search sends one to ``R`` records with its tag, rank 0
  first. If its best local maximum passes the threshold, one record goes out
  for each of the up to ``R`` largest local maxima that pass, with the
  detection flag set. Otherwise one record goes out for the best local
  maximum with the detection flag clear. The last record has ``last`` set.
* It is dropped. It is then counted in a dropped record, whose tag is the
  first dropped START's and whose count (saturating at 255) says how many
  consecutive STARTs it stands for, this one included.

Records of one search leave in rank order. A dropped record leaves ahead of
search records that are still waiting. Otherwise records leave in the order
they were formed.

``R`` is 4 after reset. Because the maxima are ranked by energy, the ones
that pass are always the top ranks, and ranks ``R`` to 3 are never sent. A
dropped record is not a search record, so ``R`` does not apply to it.
Example: a search with RECORDS = 2 whose three largest maxima pass sends
ranks 0 and 1 with the detection flag set and ``last`` on rank 1. Rank 2 is
not sent. With RECORDS = 1 and no maximum passing, the search still sends its
one record for rank 0 with the detection flag clear.

Where requests meet
-------------------

================================== ============================================
case                               outcome
================================== ============================================
START while a capture is running   dropped, and the capture carries on
START with no free bank            dropped
START while a dropped record       dropped, and counted into the waiting record
waits in its slot                  unless that record leaves its slot at the
                                   edge that counts the drop (see below)
WRITE during a capture             takes effect for later STARTs, and its two
                                   words are not stored
WRITE during a search              takes effect for later STARTs only
unknown opcode during a capture    ignored, and not stored
burst full while a search runs     waits in its bank until the search and its
                                   scan are done
hof_ready low                      one record is offered and one waits behind
                                   it, the rest wait in the queue and the
                                   slot. Once the queue is full, the scan of
                                   the finished search waits, so the next
                                   search waits too, and new STARTs are
                                   dropped as banks fill
WRITE of RECORDS during a capture  takes effect for later STARTs. The burst
                                   being captured keeps the RECORDS of its own
                                   START
WRITE of RECORDS during a search   takes effect for later STARTs only. The
                                   running search, and a burst that waits in
                                   its bank, keep the RECORDS of their STARTs
more passing maxima than ``R``     the ``R`` largest are sent, rank ``R - 1``
                                   with ``last`` set, and the others are not
                                   sent
drop while a capped search sends   the dropped record leaves ahead of the
                                   search records still waiting, and does not
                                   count toward ``R``
reset                              see below
================================== ============================================

Records go to the output without waiting for hof_ready. The output holds
at most two records, the one offered on hof_data and one behind it, and a
record leaves the queue or the slot at every edge at which the output does
not hold two, the slot ahead of the queue.

A START is accepted exactly when no capture is in progress, a bank is free
and no dropped record waits in its slot. A START whose header is sampled at
edge ``e`` is judged in the cycle that ends with edge ``e + 1``. If it is
dropped, it is counted at edge ``e + 2``,
into the dropped record that waits in the slot, or it starts a new record
there if the slot is empty or its record leaves at that same edge. A dropped
record waits from the edge that ends the cycle in which its first START is
judged until the edge at which it leaves its slot, and every START judged
while one waits is dropped. A record formed at edge ``f`` leaves its slot at
edge ``f + 1``, unless the output then holds two records, in which case it
leaves at the first edge after a record is taken.

For a record that leaves its slot at edge ``u``, the STARTs whose headers are
sampled at edges ``u - 2`` and ``u - 1`` are judged while it waits, so they
are dropped, but they are counted at edges ``u`` and ``u + 1``, into a new
record. That record leaves at edge ``u + 1`` if the output has room, so with
the output free each of the two forms a record of its own. A START whose
header is sampled at edge ``u``, with no START at the two edges before, is
judged with the slot empty and can be accepted.

A dropped record that has left its slot waits only at the output, on
hof_data or behind the record offered there. It does not hold back the
acceptance of a START, and later drops start a new record in the slot. So
with hof_ready low and one record offered, the next dropped record moves
behind it, and every drop after that is counted into the one record in the
slot. Example: with the output empty and hof_ready held low, STARTs with
tags 21 to 26 whose headers come at six consecutive edges during a capture
give three records. Tag 21 (count 1) is offered, tag 22 (count 1) waits
behind it, and tags 23 to 26 (count 4) wait in the slot.

Reset
-----

Reset is asynchronous at the pin and synchronized inside. The clock must run
while rst_n is low, and rst_n must stay low for at least eight cycles. A reset
aborts whatever is running: captures, searches, scans and queued records are
lost without a record, both banks become free, and the registers return to
their reset values. If F0 is the first edge at which the synchronizer samples
rst_n low, hof_valid is cleared by edge F0 + 3, so it is 0 when sampled at
edge F0 + 4 and later until a new record is formed. A record offered at edge
F0 + 3 can still be taken there.

Let E0 be the first rising edge at which the synchronizer samples rst_n high.
Words presented at edges up to and including E0 + 2 are ignored. The first word
that can be taken is the one sampled at edge E0 + 3. A START there is accepted
and its burst is searched with the reset values of the registers.

Throughput
----------

A burst searched with B bins, with the engine idle when its capture ends and
hof_ready held high, hands off its last record ``B * G * 384 + 2,495 + K``
cycles after its last word, counted from the edge that samples the last word
to the edge that hands off the last record, where ``G = ceil(2048 / 8N)`` and
``K`` is the number of records that the search sends. At N = 40 (the design's
size, G = 7), 64 bins and four records that is 174,531 cycles, as the
testbench's workload case measures it, within one preamble time of 524,288
cycles, so the engine keeps pace with back-to-back bursts.
