Both levels: make signoff from a clean checkout
===============================================

We cloned the repository into an empty folder at commit c89f101, with an
empty build folder, and ran ``make signoff``: both levels from synthesis to
GDS, the tile's whole sign-off run, then the top's. The tile's run failed on
``record`` alone, because runs/signoff.csv still held the tile's synthesized
cells from before the RTL change of 9d54694 (36,536 against 35,572)::

    fail synth_cells: 35572, recorded as 36536 (within 731)
    SIGNOFF FAIL acq_tile (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's run then failed ``routing`` on three markers at one stub of an
unused SRAM output (run 026), where a wire of another net ended 32 nm past
the stub on the same track::

    fail rules/Lef58EolKeepOut/M4: 3 in .../routing/violations.txt: _08998_ and _13176_ at 69.808 18.576 um, ...

We stopped that run after ``ir`` (its other 23 checks had passed), put an
M4 obstruction over each stub's end-of-line zone (a660b5d, sign-off's
``routing`` check alone then passed on that layout), recorded the tile's new
cell count (a6a6166), and pulled both into the clean checkout. Only the
top's stages from global routing on were built again, because no input of
the others had changed. Then came the tile's whole run with ``--release``,
the top's whole run with ``--record``, and the project's own checks
(``make signoff-checks``), all in that checkout and its build folder.

@RESULTS@
