Run 020: equivalence with no x in the RTL
=========================================

Until now the equivalence hook let an x of the RTL reference stand for any
value in the netlist whenever the reference's findings named one (run 010).
That was needed to get a proof at all, but it meant that an x which the
design can reach would pass. We removed every x from both references, made
the hook fail on any x finding, and proved both levels again with the x kept
free.

Cause
-----

The findings of the reference writer named two kinds of x, a read past the
end of an array in the tile and constant x values at both levels (their lines
are in tools/logs/020_equivalence_strict.txt).

The first is the read-out of the noncoherent unit (the read of ``results``
at rtl/acq_noncoherent.sv:103 on main). ``read_index`` is six bits
wide and indexes 40 results, so indexes 40 to 63 read past the end. The
counter wraps at 39 after reset, but the proof does not know that, and under
a free x the tile's proof gave no answer after 915 s in run 010.

The constant x values are multiplexers with an x default. The reference
writer turns an ``always_ff`` if/else-if chain into a parallel multiplexer
behind an enable when it can show that the conditions exclude each other,
and the default arm, which the enable never selects, becomes x. An explicit
hold arm (``else q <= q``), a default assignment at the top of the
``always_ff`` or a case with a hold default gave the same x in our trials.
We traced each x to its register:

============== ====================================== ======================================
module         registers                              conditions of the chain
============== ====================================== ======================================
noncoherent    ``read_busy``, ``read_index``          ``!rst_n``, ``read_step``
config         ``write_pending``                      ``write_header``, ``write_data``
capture        ``word_count``                         ``accept``, ``write_valid``
search_control ``offset``, ``bin``, ``frequency``     ``take``, ``pass_end``
threshold      ``product``, ``multiplier``,           ``state == SCAN``, ``state == MULTIPLY``
               ``addend``
threshold      ``rec_valid``, ``send_index``,         ``state == LOAD``, ``state == SEND``
               ``rec_data``
handoff        ``queue_count``                        push without pop, pop without push
============== ====================================== ======================================

Fix
---

Each of these registers now gets a next value from an ``always_comb`` block
that starts from the register's own value, and the ``always_ff`` only loads
it (or its reset value). The read-out reads from a 64-entry view of the
results in which entries 40 to 63 are zero. Register names, ports and cycle
behaviour are unchanged. Both references now have no finding of x, z, an
undriven net or a case pragma.

The hook (tools/) now always asks the checker to keep an x of the
reference free, so the netlist has to agree whatever value the x takes.
Before it writes the job it reads the findings, prints each x finding and
stops with ``FAIL: the reference of LEVEL holds x`` and exit 1. A missing
findings file fails the same way.

To show that the rewrite kept the function, we also compared the new
synthesized netlists with the RTL of main, whose x was taken as a don't-care
for this one run. Both were equal (tile 28 s, top 25 s), so the new design
does what the old RTL did wherever the old RTL gave a value.

Results
-------

All runs used four threads, eight cycles of ``rst_n`` low and
``scan_en`` held at 0, as before. Cell counts leave out tap and fill cells.
The top was placed with the tile views of the routed tile on main, because
its tile is a black box in this check.

=========== ============================== ======== ============ =========================
level       netlist                        cells    result       time
=========== ============================== ======== ============ =========================
acq_tile    synthesized, 1_synth.v         35,572   equal        40 s
acq_tile    placed, from 7_detail.def      36,271   equal        31 s
acq_tile    routed, final.v                40,754   equal        38 s
acq_top     synthesized, 1_synth.v         36,308   equal        21 s
acq_top     placed, from 7_detail.def      46,542   equal        21 s
=========== ============================== ======== ============ =========================

The placed top's count includes the 8 tiles and 24 SRAMs. The hook's last
lines, for example::

    PASS: acq_tile equals its RTL (38 s)
    PASS: acq_top equals its RTL (21 s)

The checker's verdict lines are kept in tools/logs/020_equivalence_strict.txt.

================================ ============================ ==============================
item                             before (main, run 010 hook)  after (run 020)
================================ ============================ ==============================
x in the tile's reference        read past the end, 2 muxes   none
x in the top's reference         12 muxes with x default      none
an x of the reference            matches any value            kept free, and any x fails
tile proof, placed               equal in 35 s                equal in 31 s
top proof, placed                equal in 22 s                equal in 21 s
tile cells after synthesis       36,536                       35,572
top cells after synthesis        35,911                       36,308
tile outline from synthesis      66.096 x 130.140 um          65.664 x 129.600 um
tile setup after the ECO         24.3 ps                      18.7 ps
tile hold after the ECO          8.0 ps                       8.0 ps
tile global-route overflow       1 track                      3 tracks
================================ ============================ ==============================

The tile's placement came out at -3.8 ps (``bc_sample_clone[1][41]`` to
``g_correlator[14].u_correlator.quad_i[1][5]``, a despread path that the
change does not touch), against 23.4 ps on main. The clock tree stage
repaired it to 16.0 ps, and the routed tile ends with no router DRC
violation.

Testbench
---------

``signoff run --only lock,design,bench`` passed at both levels on the new
RTL (12 of 12 items each, 81 s and 78 s for the bench). The search took
174,531 cycles at both levels, the figure of run 018. The lock check was not
applicable in our working copy, because no lock folder lies beside it.

Coverage (``--only coverage``) passed at both levels and still misses only
the two places on the pending list, rtl/acq_noncoherent.sv:44 and
rtl/acq_threshold.sv:79, whose line numbers did not move. The counts grew
with the new blocks:

=========== ================== ================== ==================
level       item               main (pending)     run 020
=========== ================== ================== ==================
acq_tile    lines              129 of 131         138 of 140
acq_tile    branches           35 of 36           38 of 39
acq_top     lines              1,331 of 1,335     1,382 of 1,386
acq_top     branches           837 of 839         843 of 845
=========== ================== ================== ==================

Bad inputs
----------

With the old ``acq_noncoherent.sv`` in a scratch folder in place of the new
one (``RTL_acq_tile=...``), ``make acq_tile-equiv`` printed the three
findings and stopped in 1 s::

    FAIL: the reference of acq_tile holds x, see .../check/in/ref.findings

With the old ``acq_config.sv`` the top stopped on its one constant x in the
same way. Both ended with exit 1 before the checker ran.

Not checked
-----------

* The top was not routed, and the routed top was not compared.
* The tile's outline follows its synthesized area, so it shrinks by
  0.43 um in width and 0.54 um in height. The top has not been placed with
  the new tile's views.
* The reference writer's findings are the only source of x that the hook
  reads. A form of x that it does not report would pass unnoticed.
* Mutants and the gate simulations of the new netlists were not run, and
  the pending rows on coverage still give the counts of main.
