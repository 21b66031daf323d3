Balcony-ACQ specification
=========================

Balcony-ACQ finds the code phase and Doppler offset of each user burst on one
beam channel of the relay return-link receiver. It captures the 4,096-chip
BPSK preamble of a burst into one of two sample banks, replays it 16 samples
per cycle through a derotator, correlates it in 320 correlators spread over
eight identical tiles, keeps the best energy of every code phase over up to 64
Doppler bins, and hands the strongest peaks to tracking. The receiver carries
twelve of these engines. Each is an ASAP7 hard macro with one compute clock of
1.44 GHz.

This document is the specification. What is visible at the ports and
registers, including every case where requests meet, is in "Balcony-ACQ
interface". The findings of the plan review and their tests are in "Plan
review". It describes release 2.0.

Rates and search arithmetic
---------------------------

The channelizer sends 8-bit I/Q at 22.5 Msample/s (two samples per chip at
11.25 Mchip/s), four samples to a 64-bit word. Our clock is 64 times the sample
rate, 1.44 GHz (694.4 ps), so a word arrives at most every 256 cycles. The
capture unit can still take a word every cycle, which the testbench uses to
fill a bank quickly.

A preamble is 8,192 samples (2,048 words), exactly one bank of eight 256x64
SRAMs. Word ``w`` of a burst lives in SRAM ``w mod 8`` of its bank, row
``w / 8``.

A hypothesis is a code phase ``tau`` in half chips (0 to 2,047, so the burst
start is searched over 1,024 chips) and a Doppler bin ``b``. The correlator for
``tau`` integrates 6,144 samples (3,072 chips) in three coherent segments of
2,048 samples (1,024 chips) and adds the three energies.

``N`` is the number of correlators per tile (``CORRELATORS`` in ``acq_pkg``,
40, legal only at even values from 16 to 40). One pass tests ``8N`` adjacent
phases at one bin and lasts 6,144 / 16 = 384 cycles. A search runs
``G = ceil(2048 / 8N)`` groups for each of ``B`` bins, bins outside and groups
inside, so it takes ``B * G * 384`` cycles of passes. At N = 32 and B = 64 that
is 196,608 cycles (137 us) against 524,288 cycles for one preamble, and at
N = 40 (G = 7) it is 172,032 cycles (119 us). At N = 16 it is 393,216 cycles
and still keeps pace with back-to-back bursts.

N sets the size. The first syntheses of the tile gave 28,876 cells at N = 32
(run 001), and 34,009 at N = 38 and 35,758 at N = 40 (run 006), against the
estimate of 35,000 cells per tile, so N is 40. On the final layouts the tile
synthesizes to 35,572 cells and the top to 37,055, against the top's
estimate of 35,000 (run 027).

Group ``g`` covers phases ``S = min(8N * g, 2048 - 8N)`` to ``S + 8N - 1``.
The last group is pulled back where ``8N`` does not divide 2,048, so it
repeats a few phases of the one before it, and no phase reaches 2,048. In
cycle ``t`` (0 to 383) of a pass, lane ``l`` (0 to 15) carries sample

    n = S + 8N + 16t + l

and correlator ``j`` (0 to 8N - 1, tile ``j / N``, local index ``i = j mod N``)
tests ``tau = S + j`` with code half chip

    h = n - tau = 8N + 16t + l - j

Because the replay starts ``8N`` samples after ``S``, ``h`` runs from 1 to
``8N + 6143`` and every correlator sees valid code in every cycle. Each of its
three segments is a full 1,024 chips, and one dump serves all 8N correlators
(320 at N = 40). The last sample read is ``S + 8N + 6143``, at most 8,191. The
first word read in a pass is ``(S + 8N) / 4``, a multiple of four because N is
even, so a cycle always reads SRAMs 0 to 3 or 4 to 7 of one row.

Example at N = 32: group 3 has S = 768, reads samples 1,024 to 7,167 (words
256 to 1,791), and correlator 40 (tile 1, local 8) tests phase 808 with code
half chips 216 to 6,359.

Spreading code
--------------

The code chip ``k`` (``k = 0`` is the first chip of the preamble) is
``a(k) xor b(k)``, where ``a`` and ``b`` are the outputs of two 13-bit
Fibonacci LFSRs loaded with the burst's seeds. Each register shifts right. Its
output is bit 0, and the new bit 12 is the XOR of the feedback taps:

======== =============== =========================
register taps            polynomial
======== =============== =========================
A        bits 0, 1, 3, 4 x^13 + x^4 + x^3 + x + 1
B        bits 0, 1, 6, 7 x^13 + x^7 + x^6 + x + 1
======== =============== =========================

``a(0)`` is bit 0 of seed A before any shift. Both polynomials are primitive
(period 8,191). A seed of zero stays zero, which is legal but makes a poor
code. A chip bit of 0 means +1 and a bit of 1 means -1. Half chips ``2k`` and
``2k + 1`` carry chip ``k``.

The code window holds ``8N + 15`` half chips. In cycle ``t`` its element ``k``
is half chip ``16t + 1 + k``. Correlator ``j`` in lane ``l`` uses element
``8N - 1 - j + l``. Tile ``T`` receives elements ``N(7 - T)`` to
``N(7 - T) + N + 14`` as ``bc_code``, and its local correlator ``i`` in lane
``l`` uses ``bc_code[N - 1 - i + l]``.

The window is the same at the start of every pass, because ``h`` does not
depend on the group. The code generator therefore runs the two LFSRs once at
the start of a search for ``4N + 8`` chips (``N/2 + 1`` cycles at eight chips
per cycle), keeps that first window and the LFSR states after it, and reloads
both at the start of every pass. In each later cycle the window moves by 16
half chips and eight new chips enter.

Feeder and derotation
---------------------

The feeder reads four words per cycle, selects them into 16 lanes, and removes
the Doppler hypothesis of the pass. Sample ``m`` of a word (0 to 3, the
earliest in bits 15:0) has I in bits ``16m + 7 : 16m`` and Q in bits
``16m + 15 : 16m + 8``, both two's complement and limited to -127 to +127 by
the channelizer.

The phase increment of bin ``b`` is ``f = (DOPPLER_START + b * DOPPLER_STEP)
mod 2^24`` per sample. Lane ``l`` in cycle ``t`` of a pass is rotated by

    phi = (f * (16t + l)) mod 2^24

so the phase starts at zero in every pass. A constant phase within a pass
cancels in the energy, so this loses nothing. The top eight bits of ``phi``
index two 256-entry tables of 7-bit signed values:

    C[k] = round(63 * cos(2 pi k / 256)),  S[k] = round(63 * sin(2 pi k / 256))

(rounded half away from zero, so every entry lies in -63 to +63). The table in
the RTL is generated from this formula by ``model/trig_table.py``. With
``c = C[phi[23:16]]`` and ``s = S[phi[23:16]]``:

    yI = I * c + Q * s
    yQ = Q * c - I * s

Each result is divided by 1,024, rounded half away from zero
(``sign(y) * floor((|y| + 512) / 1024)``) and saturated to -7 to +7. The
symmetric range keeps the despreader's negation inside four bits. A full-scale
input of 127 maps to about 7.8 before saturation. Example: I = 100, Q = -20,
phi = 0 gives yI = 6,300, which rounds to 6, and yQ = -1,260, which rounds to -1.

Feed pipeline
-------------

The latency from the sample-buffer read address to the accumulator update is
12 cycles in every tile, against the limit of 13. The spare cycle is kept for
closure. The netlist simulation of the routed layouts of run 027 measured 12
cycles in each of the eight tiles. The code window and the pass flags travel
through matching stages, so the code for sample ``n`` reaches every tile in
the same cycle as the sample.

==== =========================================================== =========================
edge stage                                                        place
==== =========================================================== =========================
0    read address register                                        feeder, beside the SRAM pins
1    SRAM takes the address                                       sample buffer
2    read data register                                           beside each SRAM
3    lane select (SRAMs 0 to 3 or 4 to 7 into 16 lanes)           feeder
4    eight short products (sample halves times c and s)           feeder
5    the two sums, cut to the bits that rounding needs            feeder
6    rounding, saturation, feeder output register                 feeder east edge
7    broadcast stage A, one copy per tile column                  top, west end of the spine
8    broadcast stage B, one copy per tile                         top, spine beside each tile
9    tile input register, one copy for all correlators            tile
10   despread, quad sums and the two half sums of eight lanes     tile
11   lane sum of the two halves                                   tile
12   accumulator add with its dump mux                            tile
==== =========================================================== =========================

A sample whose read address is at the SRAM pins in cycle ``a`` is on the tile
ports in cycle ``a + 8`` and updates the accumulators at the edge that ends
cycle ``a + 11``.

Correlator tile
---------------

Each tile holds N correlators, one shared squarer, the noncoherent sums and a
result buffer. The tile registers every input at its ports.

========== === ========= ===================================================
port       dir width     use
========== === ========= ===================================================
clk        in  1         compute clock
rst_n      in  1         reset, active low, synchronous, at least four
                         cycles. A pass may begin in the first cycle after
                         rst_n rises
bc_sample  in  128       16 derotated samples, lane ``l`` in bits
                         ``8l + 7 : 8l`` with I in the low four bits and Q in
                         the high four, each two's complement from -7 to +7
bc_code    in  N + 15    code window slice. Local correlator ``i`` in lane
                         ``l`` uses bit ``N - 1 - i + l``, and a 1 negates
bc_valid   in  1         a sample cycle. While it is 0 the tile ignores
                         bc_sample, bc_code, bc_dump, bc_first and bc_last
bc_dump    in  1         last sample cycle of a segment
bc_first   in  1         the dump ends the first segment of a pass, read only
                         in the cycle of bc_dump
bc_last    in  1         the dump ends the last segment of a pass, read only
                         in the cycle of bc_dump
res_read   in  1         starts a read-out of the results
res_energy out 24        result of one correlator per cycle, 0 otherwise
res_valid  out 1         res_energy holds a result
scan_en    in  1         scan shift enable
scan_in    in  2         scan chain inputs
scan_out   out 2         scan chain outputs
========== === ========= ===================================================

A pass has one or more segments, each of at most 1,170 sample cycles, so
that the 18-bit accumulators cannot overflow. A pass of one segment carries
bc_first and bc_last on the same dump. The top's passes have three segments
of 128 cycles.

Correlator ``i`` negates lane ``l``'s I and Q where its code bit is 1, adds the
16 lanes (each sum lies in -112 to +112), and adds the sum into an 18-bit
accumulator for I and one for Q. ``bc_dump`` marks the last sample cycle of a
segment. In that cycle the dump register takes ``acc + sum``, the whole
segment, and the accumulator restarts at zero, so no sum crosses from one
segment, pass or search into the next. The add and its dump mux stay in one
cycle. After reset the accumulators are at a segment start.

The squarer then takes one correlator per cycle. It drops six LSBs of each
dump value by an arithmetic shift, squares both and adds them:

    e = (D_I >>> 6)^2 + (D_Q >>> 6)^2

The noncoherent sum of a correlator is ``e`` after the dump with bc_first,
``sat24(nc + e)`` after each later dump, and the result ``sat24(nc + e)``
after the dump with bc_last, which goes into the result buffer. ``sat24``
saturates at 2^24 - 1. In the top's segments of 128 cycles the largest
segment sum is 128 cycles of 112, so ``|D| <= 14,336``, ``e <= 100,352`` and
the three-segment total stays far below the saturation point. Longer
segments, or passes of more segments, can reach it.

The results of a pass are all in the result buffer ``N + 16`` cycles after the
cycle in which ``bc_valid``, ``bc_dump`` and ``bc_last`` were on the tile
ports. They stay unchanged until ``N + 4`` cycles after the cycle in which
the next pass's bc_dump with bc_last is on the ports (``384 + N + 4`` cycles
with the top's passes).
``res_read`` in cycle ``r`` gives ``res_valid`` in cycles ``r + 2`` to
``r + N + 1``, with the results of correlators 0 to N - 1 in order on
``res_energy``. Both outputs are zero in every other cycle, so the top can OR
the eight tiles' result buses. A ``res_read`` in cycles ``r + 1`` to
``r + N - 1`` is ignored, and one in cycle ``r + N`` or later starts the next
read-out. Dumps must come at least N clock cycles apart, because the squarer
needs N cycles for one dump. A bc_dump in a cycle without bc_valid is not a
dump and counts for nothing. The top's dumps come every 128 cycles.

Result collection and tally
---------------------------

The result collector reads the tiles one after another in phase order. For a
pass whose last read address was at the SRAM pins in cycle ``a``, search
control pulses ``collect_start`` in cycle ``a + N + 23``, the collector raises
``res_read`` of tile ``T`` in cycle ``a + N + 24 + T * N``, and the results
arrive two cycles later, one per cycle. Result ``j`` of the pass belongs to
phase ``S + j``. The last tile's read-out ends in cycle ``a + 9N + 25``. The
next pass's results can change no earlier than cycle ``a + N + 396``, which
leaves 51 cycles at N = 40.

The tally keeps, for every phase ``p``, the best energy over the bins searched
so far and its bin, in eight 256x32 SRAMs (phase ``p`` in SRAM ``p mod 8``,
row ``p / 8``, word ``{2'b00, bin[5:0], energy[23:0]}``). In the first bin of
a search the result is written without a read, so no clear is needed after
reset. In later bins the stored word is read and replaced only if the new
energy is strictly greater, so on a tie the earlier bin stays. Consecutive
phases fall in different SRAMs, so each SRAM sees at most one read and one
write in any eight cycles. The repeated phases of a pulled-back last group
get a second, different result, because its segments and derotation phase start
elsewhere. In bin 0 the later pass's result stays, and in later bins both are
compared under the same rule. At N = 40 the last group starts at 1,728
and repeats phases 1,728 to 1,919 of group 5. At N = 32 no group is pulled
back.

Threshold and hand-off records
------------------------------

After the last update of a search is written, the threshold unit scans the
tally once, one phase per cycle in ascending order (2,048 cycles). It forms the
sum of all energies and keeps the four largest local maxima. Phase ``p`` is a
local maximum if ``E[p] > E[p-1]`` and ``E[p] >= E[p+1]``, where a missing
neighbour (at phases 0 and 2,047) is ignored. Ranking only local maxima keeps
the half-amplitude neighbours of one strong peak from displacing weaker peaks
elsewhere. The first occurrence of the largest energy is always a local
maximum, so there is at least one candidate. Among equal energies the lower
phase ranks first.

With ``mean = floor(sum / 2048)`` and the 8.8 threshold ``T``, candidate ``k``
is a detection if

    E_k * 256 > T * mean

The search sends one record for each of its first ``R`` detections, best
first, the last with its ``last`` flag set. ``R`` is the RECORDS field of the
search's snapshot (1 to 3, and 4 where RECORDS is 0). The candidates are
ranked by energy, so the detections are always the top ranks, and
detections of ranks ``R`` to 3 are not sent. If the best candidate is not a
detection, the search sends one record for that candidate with the detection
flag clear. So a search sends one to ``R`` records.

The cap ``R`` keeps the records of a search below four for beams on which
tracking has fewer channels free. The scan still keeps the four largest local
maxima, and the cap acts only when the detections are judged. ``R`` is 4
after reset.
For example, with RECORDS = 2 and three detections, ranks 0 and 1 are sent
with the detection flag set and ``last`` on rank 1, and rank 2 is not sent.

The record layout:

======= ==============================================================
bits    field
======= ==============================================================
63:56   burst tag
55:54   rank (0 is the best)
53      detection
52      last record of this burst
51      dropped record
50:43   zero
42:32   phase in half chips
31:30   zero
29:24   bin
23:0    energy (for a dropped record: bits 7:0 hold the lost count)
======= ==============================================================

A dropped record has rank 0, detection 0, last 1 and dropped 1, the tag of the
first START that it reports, and the number of STARTs that it reports in bits
7:0, saturating at 255. Tags are expected to increase by one per START, so
tracking can name every lost burst from the first tag and the count.

The hand-off unit holds a four-entry queue for search records, one slot for a
dropped record, and a registered output with a skid buffer behind it. A
record moves from the slot or the queue whenever the skid buffer is empty,
the slot first, into the output register or, while the output offers a
record that is not taken, into the skid buffer. No record waits for
hof_ready before it is offered. Search records of one burst leave in rank
order. While a dropped record waits in its slot, every further START is
dropped, and each drop that reaches the slot before the record leaves is
counted into it, which keeps its tags consecutive. A dropped
record that has left its slot waits only in the output or skid register, and
later drops then start a new record in the slot. hof_ready drives the load
enables of the output and skid registers directly, because a ready
registered first would let tracking take a record twice. "Balcony-ACQ
interface", section Where requests meet, gives the cycles at which a drop
is counted and a record leaves its slot.

Capture, banks and search control
---------------------------------

Configuration packets share the sample bus ("Balcony-ACQ interface" gives the
word formats and registers). A START is accepted exactly when no capture is
in progress, a bank is free and no dropped record waits in its slot. A
dropped record waits from the edge that ends the cycle in which its first
START is judged until the edge at which it leaves its slot. An accepted START takes a snapshot of the
configuration registers for its bank (seeds, Doppler start and step, clamped
bin count, threshold, RECORDS and tag),
and the next 2,048 sample words are written into the lowest-numbered free
bank. Packet headers and the data word of a WRITE are never stored or
counted. Any other START is dropped.

Each bank is free, capturing, full or searched. Search control starts a search
when it is idle and a bank is full, taking banks in the order their captures
ended. A search preloads the code window, runs its passes back to back with no
gap, and frees its bank as soon as the last read address of the last pass has
been issued. It then waits for the threshold unit to finish its scan and hand
its last record to the hand-off queue (``scan_done``) before the next search
may start, so no search writes the tally while the previous one is being
scanned. A burst that waits meanwhile stays in its bank.

Besides the ``B * G * 384`` cycles of passes, a search spends cycles on the
preload, the read-out, the tally pipeline and the scan. "Balcony-ACQ
interface", section Throughput, gives the time from a burst's last word to its
last record. The specification's limit is one preamble time, 524,288 cycles.

Reset
-----

rst_n is asynchronous at the pin, active low, and goes through a two-stage
synchronizer (``acq_synchronizer``) and one distribution register before the
top's units see it. The tiles receive it through further pipeline registers.
Every other flop has a synchronous reset or none, because ASAP7's scan flops
have no asynchronous reset. Reset clears every valid, state and counter,
frees both banks, empties the record queue and sets the configuration
registers to their reset values. SRAM contents are never assumed after reset.

The clock must run while rst_n is low. rst_n must stay low for at least eight
cycles. Its longest internal path is the two synchronizer stages, the
distribution register and three pipeline stages to the tiles, so an eight-cycle
pulse reaches every flop, and the tile needs four cycles of asserted reset to
return its squarer and read-out to idle. Clock gates are enabled during reset,
so the reset reaches every gated flop.

Clock, modes and test
---------------------

There is one clock, ``clk``. The modes are ``func`` (694.4 ps, scan_en at 0)
and ``shift`` (10 ns, scan_en at 1 from the tester). The shift constraints
leave scan_en free, so that its own paths to the scan flops and the clock
gates' test enables are timed against its budget. Scan is full and mux-D. Each tile has two
chains. Top chain ``c`` runs from ``scan_in[c]`` through chain ``c mod 2`` of
tile ``c / 2`` and then through a segment of top flops to ``scan_out[c]``, so
the 16 top chains have equal length. No chain ends on a synchronizer stage.
``acq_clock_gate`` (the ICG cell) gates the squarer, noncoherent and result
registers, the configuration and snapshot registers, and each tile's datapath
between searches. It also gates the top's registers that load seldom: the hand-off queue, the code generator's first window, the
threshold unit's slots, product, bar and record registers, and each tally
bank's read register. Its test enable is scan_en.

LVT is the base flavour. SLVT is used only where timing needs it, on at most
35% of cells.

Port budgets
------------

At the top, sample and configuration inputs have 280 ps of input delay, and
the hand-off outputs and hof_ready 345 ps, against the mean clock arrival at
the port registers. Every input and output is registered at the port, except
hof_ready, which drives the hof output and skid registers' load enables
directly (about 328 ps for its enable tree after the 21 ps uncertainty). Scan
ports get half of the 10 ns shift period.

The tile's inputs come from the stage B registers in the spine beside its
pins, and its outputs go to the result collector's OR tree. The tile is timed
with 250 ps of input delay on every input and 350 ps of output delay on
res_energy and res_valid, both against its mean clock arrival. That leaves the
top 423 ps for the clock-to-output of stage B and the drop into the tile, and
323 ps for the result bus's run to the collector. Flat timing of the whole
hierarchy checks both sides together.

The input budgets have a hold side too, with 0 ps of minimum input delay. At
the top alone they count from the mean arrival of the top's registers, but in
flat timing of the hierarchy from that of all registers, which the tiles'
dominate. At FF the tiles' registers are clocked earlier than the top's, and
in release 2.0's first layout the flat reference stood 16.6 ps ahead of the
top's own, so a sample bit with 13.7 ps of hold at the top alone had -2.9 ps
in the hierarchy (run 047). The top's flow therefore gives every path from
an input 25 ps of hold where its load has 40 ps of setup to spare, the rest
of its paths keeping the repair's own margin, and prints the paths left
below. Each bit of the configuration word loads through a gate that takes
both the sample bit and the late load enable from smp_valid. Hold delay goes
in front of that gate, never after it, so the sample bit's delay sits on its
own branch and the enable pays only for its own hold, on smp_valid's path.
Release 2.0's flat check reads +29.7 ps of setup on the worst top path and
more on the word's (run 047).

Levels and floorplan
--------------------

=========== ========= ================= ===========
level       module    instances         signoff name
=========== ========= ================= ===========
tile        acq_tile  u_tile_0 to 7     acq_tile
top         acq_top   one               acq_top
=========== ========= ================= ===========

The tile is hardened once and placed eight times. It is logic only, routed on
M1 to M5 with its supply pins on M5, at 68% starting utilization and an aspect
of about 1:2 (taller than wide), with its pins on the south edge. Its outline
is derived from the synthesized cell area. The estimate of 35,000 cells at
about 0.13 um2 each is 4,550 um2 of cells, so at 68% the core is about 58 um
wide and 116 um tall. The floorplan stage replaces it with the figure from
each synthesis and records the outline in its run. The final tile is
65.664 um by 129.600 um, at 67.7% starting utilization and an aspect of 2.01
(run 027).

The top routes signals on M1 to M7 and carries power on M8 and M9. The wide
interfaces sit on the west edge in the channelizer's and the tracking block's
pin order (``pins/``), smp_* in the north half and hof_* in the south half.
The sample SRAMs stand in columns west of the feeder, bank 0 north and bank 1
south, with their pin edges facing shared logic channels. The tally SRAMs sit
south-west near the threshold and hand-off logic, so the 345 ps output budget
leaves the hof registers close to their pins. The feeder is a strip between
the SRAMs and the tiles, level with the spine. The eight tiles stand in two
rows of four with 10 um channels. The tile's pins are on its south edge, so
the north row stands unturned (R0) and the south row is mirrored (MX), which
turns both rows' pins to the spine between them. The broadcast and result buses run
east and west on M6 over the tile rows, which the tiles leave free, and drop
on M7 into the spine, whose 10 um hold only the stage B copies and the drops
to each tile's pins.

Power
-----

The static drop budget of 3% per rail is shared as 1% in the tile and 2% at
the top, because the drops add. The SRAM estimates are 4 mW per 256x64 and
2 mW per 256x32 (80 mW in all). Figures that rest on these estimates, or on
the SRAMs' abstract views, are estimates. The top's drop is judged with each
tile's power from the tile's own run, fed from the pads of a 40 um bump
array. Every M9 strap that a pad covers is fed at a point every micron along
the pad. Sign-off's check puts each tile's whole current at one node in the
tile's centre, where it reads 6.86% on VDD and 7.35% on VSS (run 027),
although the tile draws that current over all its M5 straps. We therefore
also run our own check, which spreads each tile's current over its straps by
its cells' powers. On the final layout it reads 1.86% on VDD and 1.64% on
VSS at the top's cells, and sign-off's check reads 0.45% in the tile
(run 027).

Spare cells
-----------

Both levels carry groups of spare cells, so that a later fix can be made in
the metal layers alone. A group holds a tie-low cell, one scan flop, six
gates (two INVx2, NAND2x1, NOR2x1, AOI22x1 and OAI22x1) and two buffers
(BUFx2 and BUFx4), all LVT. Every gate input is tied to the group's tie cell and
every gate output is left open. The flop's D is tied too. The flow places the
groups after global placement (``flow/spares.tcl``) and names each cell
``spare_N_ROLE``.

The mix comes from ECO 1, the one functional change made so far. It copied
64 gates, added 9 flops and took 22 setup and 8 hold buffers at the top.
Mapped onto the spare types, its complex cells take several spare gates
each (an AO32 four, an OA331 seven, an OA211 or AO221 three, an AO21 or
XNOR2 two), and each of its flops that loads on an enable or behind a clock
gate needs an AOI22 and an inverter in front of D. That change needs about
150 spare gates, over a third of them inverters, 9 flops and 30 buffers, or
about 25 groups of six gates and two buffers. A change in the tile is taken
as a third of that, about 8 groups.

The reach is set by area rather than by timing. A spare x1 gate at SS takes
about 5 ps per fF of load and a wire about 0.17 fF per um (the platform's
estimate), so each micron costs about 0.85 ps. A spare gate at distance d
puts about 2d of wire into its path, out and back, and splitting a complex
cell into spare gates adds 15 to 23 ps of logic (an AO32). At a reach of
20 um a spare gate therefore costs up to about 55 ps of setup. On release
2.0's top the register inputs of the five units that ECO 1 changed have a
10th percentile of 67.5 to 215 ps of setup slack, unit by unit (run 047), so
such a change fits on nine paths in ten, and the rest take a nearer group or
drive the way back with the group's BUFx4 (about 0.23 ps per um). A reach
that suits the thinnest paths, about 11 um, would take about four times as
many groups, far beyond 2% of the top's cell area. So no register may lie
farther than 20 um (x plus y) from every cell of its nearest group.

The flow cuts each core into the fewest equal rectangles whose half width
and half height add up to 18 um, 90% of the reach, and puts one group at the
centre of each rectangle that holds registers. The other 10% is left for
legalization, after which the spare cells are fixed in place, because repair
moves even held cells toward their pins. The rectangles with the most
registers take their groups first, and a rectangle whose every register
already lies within 18 um of a group gets none. Where a centre falls on a
macro, the group goes to the register nearest the middle of the rectangle's
registers. At the top the rows are odd in number, so that no row edge runs
along the spine on the core's middle line and splits its registers between
two groups.

In the tile that gives 3 by 8 rectangles of 20.30 by 15.19 um and 22
groups, of which a change needs about 8. At the top it gives 26 by 13
rectangles of 16.00 by 19.77 um and 83 groups (79 in run 047), in the west
strip, the feeder, the SRAM channels and the spine (run 050). The registers of the
five units that ECO 1 changed (configuration, capture, search control,
threshold and hand-off) have 21 groups within 20 um, somewhat fewer than the
25 that a change of ECO 1's size takes, and the hand-off unit alone has 3.
Such a change, or one packed into a single unit, takes some groups from
further away and pays for the wire in setup.

Clocking
~~~~~~~~

A spare flop is clocked from an ungated leaf of the tree, like any register
on ``clk``, and it is stitched into a scan chain, so it is tested with the
others and needs no rewiring of its clock or scan pins when it is used. A
change that uses it connects its D and its QN in metal, and a load enable is
made from spare gates in front of D. We place no spare clock gate. It would
take about 2 uW clocked, and a gated register is made as well from a spare
flop with an AOI22 as its load-enable mux. A change that adds a clock gate
all the same must take its enable from the logic, never a tie high, because
the flow's timer leaves the registers behind a gate whose enable or test
enable is tied high untimed, while sign-off times them.

The gates and tie cells are held against removal and resizing from the
moment they are placed. The flops are held only once the clock tree is
built, because the tree builder stops on a held register
(``flow/spares_hold.tcl``).

Cost
~~~~

Spares must stay within 2% of a level's standard-cell area, and they count
toward no size figure of the function. A group takes about 1.17 um2, so the
tile's 22 groups are 0.45% of its cells' area and the top's 83 groups 1.24%
(run 050).

A clocked spare flop costs more than its 0.5 uW clock pin. Its Liberty gives
about 1.25 uW at TT, and run 033 measured 1.79 uW for an idle register whose
scan input toggles, which a spare flop in a chain has too. The tile's 22
flops count eight times, so the hierarchy carries 259 clocked spare flops,
0.3 to 0.5 mW, most of the 0.60 mW that release 1.2 left below 325 mW. The
gates only leak. In the rebuilt top the spares and the longer buses of
column 0 ("Top floorplan, power grid and back end", section Tiles and
spine) took the
top's own cells from 50.68 to 52.06 mW and the hierarchy to about
324.7 mW, and the tile's threshold recovery to 14 ps (run 047) was to
add about 0.6 mW more. So the top's
registers that load seldom are clock gated, as run 033 proposed, which
brought the top's own cells to 50.47 mW and the hierarchy to 323.23 mW
(run 048), and 51.17 mW and 323.24 mW in release 2.0's record (run 050).

Unit interfaces inside the top
------------------------------

The units of the top meet at these signals. All are synchronous to ``clk``
and active high. ``rst`` is the distributed reset.

================= ============== ========= ==============================================
signal            from           to        meaning
================= ============== ========= ==============================================
collect_start     search control collector pulse, cycle ``a + N + 23`` of each pass
collect_offset    search control collector ``S`` of that pass (11 bits), valid with the pulse
collect_bin       search control collector bin of that pass (6 bits), valid with the pulse
collect_first_bin search control collector the pass belongs to bin 0, valid with the pulse
collect_last      search control collector the last pass of the search, valid with the pulse
search_tag        search control threshold  tag of the running search, stable until the next search starts
search_threshold  search control threshold  its 8.8 threshold, stable likewise
search_records    search control threshold  its RECORDS (2 bits), stable likewise
scan_done         threshold      search     pulse, the last record of a scan is in the hand-off queue
drop_valid        capture        hand-off  pulse, one START was dropped
drop_tag          capture        hand-off  its tag, valid with the pulse
drop_pending      hand-off       capture   a dropped record waits in its slot
res_read[7:0]     collector      tiles     one per tile
res_valid[7:0]    tiles          collector one per tile
res_energy        tiles          collector 8 x 24 bits, one field per tile
================= ============== ========= ==============================================
