Run 046: the router's markers at the unused SRAM outputs
========================================================

Each unused output of a tally SRAM (rd_out[30] and rd_out[31], 16 pins)
has an M4 stub of its own net, 72 nm out into the channel. Since run 027 an
M4 obstruction kept other wires out of the stub's end-of-line zone. The
router's report of the routed top then ended with 32 markers, one short and
one end-of-line marker at every stub::

    Violations left: 16 Lef58SpacingEndOfLine on M4, 16 Short on M4.
      4 at ( 25.71 18.01 ) - ( 25.71 18.64 ): an obstruction takes the tracks
    violation type: Short
        srcs: net:_08878_ obstruction:
        bbox = (25.7110, 18.0480) - (25.7130, 18.0720) on Layer M4

Cause
-----

The obstruction was 48 nm wide and abutted the stub's end. The router
checks a pair of fixed shapes in its final report, and it checks an
obstruction as it checks metal. So the abutting obstruction is a short with
the stub, and it stands 0 nm from a line end for which the layer's
end-of-line rule asks 24 nm. The router's own check of the routed top with
fixed pairs gave the same 32 markers (the same report, byte for byte), and
without fixed pairs it gave none.

We redrew the obstruction on the routed top in a scratch session and ran
the router's check over the tally SRAMs' edge, with fixed pairs. The route
here is the one made without any obstruction, so the new shapes meet the
same wires in every row:

=========================================== =====================================
obstruction past the stub's end             markers
=========================================== =====================================
48 nm wide, abutting (as before)            32 (16 end-of-line, 16 short)
48 nm wide, 24 nm clear                     18 metal spacing (16 at the stubs)
48 nm wide, 72 nm clear                     5, none at the stubs
24 nm wide, 23 nm clear                     32 (16 end-of-line, 16 metal spacing)
24 nm wide, 24 nm clear                     0
25 nm wide, 24 nm clear                     0
=========================================== =====================================

A 48 nm obstruction counts as wide metal and needs the spacing table's
72 nm. A bar of the layer's width needs only the 24 nm of the end-of-line
rule, and nothing fits into a 24 nm gap.

Fix
---

Each stub now gets three obstructions, all 24 nm wide (c1d5e28). A bar
across the stub's track and both neighbour tracks stands 24 nm past the
end, where the old obstruction began. A bar on each neighbour track runs
along the stub, 24 nm clear of it and of the SRAM. The zone of the rule
(LEF58_EOLKEEPOUT, 48 nm forward, 48 nm back and 24.25 nm to each side)
therefore has no track left on which another wire can end. The old
obstruction covered only the part past the end. The stub itself is
unchanged, so its metal in the GDS is the same as before.

Runs and figures
----------------

The stages ran by hand on a copy of a clocked top of the current design
(8_cts.def, sha256 fc098424...), with the checkout's scripts, four threads
and the tile views that made that layout. The global and detailed routes
of the old script reproduced the copied layout's 9_groute.def, guides and
10_route.def exactly, 32 markers included.

======================================= ================= =================
figure                                  before (a660b5d)  after (c1d5e28)
======================================= ================= =================
detailed route, router's report         32                0
ECO route, router's report              32                0
router's check of final.def             32                0
global route overflow                   2 tracks, 2 edges 2 tracks, 2 edges
setup, hold after detailed routing      +13.1, -9.6 ps    +13.1, -9.6 ps
SRAM edges, top's M4 (own check)        not run here      0 (712 abstract)
======================================= ================= =================

The final.def before is the copied layout's own. Both detailed routes wrote
the same wires, and the guides are the same. Only the BLOCKAGES section of
the DEF differs (16 rectangles before, 48 after).
A route with no obstruction at all also ended with 0 markers and the same
wires, so on this layout no wire comes near a stub. The bars stay because
run 027's layout had a wire 32 nm past a stub. The router's check does
flag such a wire. One drawn in for trial on a stub's track, 32 nm past its
end, gave 2 Lef58EolKeepOut markers and 1 Lef58SpacingEndOfLine. Which
stage of run 027 left that wire was not looked into.

The ECO and final stages ran on both routes with the ECO script as it
stands in the checkout, which is newer than the one that made the copied
layout. Both ECOs gave the same repair (setup +8.6 ps, hold +6.5 ps,
against +13.0 and +6.5 ps in the copied layout) and the same wires, so the
change of figures comes from the ECO script and not from the stubs. The
GDS was written by flow/top/gds.py from the new final.def, with the tiles
left empty, which the check does not read. The obstructions have no layer
in the GDS. ``make check-sram-edges`` on it printed::

    24 SRAMs: 712 markers between shapes of a kit abstract alone, 0 where the top's M4 takes part
    PASS: the top's M4 keeps the deck's width and spacing at every SRAM edge

Not run: the flow's stages in the build folder, sign-off (routing and
DRC), and CI. The row acq_top-router-markers of signoff/pending still
stands until a build with c1d5e28 has been routed.
