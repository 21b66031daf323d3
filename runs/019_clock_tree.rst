Clock tree: the tile's own trunk and the top's tree on the new tile view
=========================================================================

Our clock check missed on the hierarchy of run 018, with 425.4 to 484.9 ps
of insertion delay at SS and 59.5 ps of skew against our own limits of
347 ps and 35 ps. The tile's stock tree took 239 to 255 ps by itself, with
seven or eight levels. Its 24 clock gates sat in one heap beside their
enable logic, up to 90 um from their registers, so each gated branch ran out
to the heap and back again, and the top's tree reached the tiles' pins that
much earlier to keep its own registers level with the tiles'.

Tile
----

The tile now builds its tree from its clk pin (``flow/tile/cts.tcl``). A
BUFx24 root at the pin drives a trunk up the middle of the tile, with a tap
in each of six bands. The gates move to the middle of their registers and
take ICGx8DC above 200 registers, ICGx4 below. The trees behind the gates
are built first, then the trees below the taps, so the free registers are
held back to match the gated ones. The builder does not balance the taps
against each other, so each tap is then sized in turn (BUFx2 to BUFx24) to
the size that leaves the least spread between the taps' mean arrivals.

The steps that led there, at the tree stage with estimated wires (late
arrival at SS, earliest to latest register):

=============================================== ======================
tree                                            insertion delay
=============================================== ======================
stock tree, gates where placement left them     248.7 to 259.9 ps
4 taps, gates moved, gated trees first          177.4 to 212.7 ps
6 taps, gates sized by load                     183.2 to 209.8 ps
trunk fed from a buffer at mid-height           197.3 to 240.2 ps
repeater half way up the trunk, taps sized      210.8 to 240.7 ps
6 taps, LVT only, taps sized (kept)             203.5 to 220.2 ps
=============================================== ======================

A first try built the trees below the taps and the gates in one pass, and
the gated registers ended up to 172 ps behind the free ones, because the
builder does not balance a gated branch that it builds in the same pass.
Feeding the trunk from the middle brought the taps within 8 ps of each
other, but the 960-register noncoherent gates then set the pace from the far
end of the short trunk half. In the kept tree they sit in the band next to
the pin. A double-width rule on the trunk looked 19 ps faster at the far end
after global routing, but the router tapered every segment of the trunk to
the default width. That layout routed with 31.6 ps of skew in the tile and
72.8 ps in the hierarchy (374.8 to 447.6 ps), so the rule was dropped. The builder picked SLVT buffers for the gated trees (over 500
of them) until they were kept out, so that the tree tracks between corners.

Sign-off's own checks of the routed tile (``--only clocks,slack,electrical``)
passed::

    PASS  electrical   13 of 13 items passed, 318 s
    PASS  slack        30 of 30 items passed, 319 s
    PASS  clocks       10 of 10 items passed, 622 s
    port_skew/func/SS/clk: 0.01082 ns (at most 0.03472), g_group[3].bc_code_clone[1]$_DFF_P_/CLK at 0.1866, mean 0.1758; 0 of 790 port registers over

Our check on the routed tile::

    clock network: 460 buffers and inverters, 24 clock gates, 7833 sinks
    insertion delay: 196.2 to 217.6 ps, mean 207.5 ps over 7833 registers, 347 ps at most  pass
    skew (latest minus earliest arrival): 21.4 ps, 35 ps at most  pass

Top
---

The top's tree is the builder's, as before, now balanced against the new
tile view, whose clock tree paths read about 205 ps at SS (240 ps before).
The top's registers came down with it. Three other trees were tried at the
tree stage on the first routed tile of this run, and none was kept:

================================================ ============== ============
top tree (tree stage, estimated wires)           tile pins      top's mean
================================================ ============== ============
builder's tree, 35 ps useful skew (kept)         216 and 263 ps 454 ps
no useful skew, skew bound 20 ps                 272 to 281 ps  489 ps
gated trees first, then the rest                 230 and 265 ps 463 ps
own spine with a tap a column                    336 to 338 ps  576 ps
================================================ ============== ============

The builder's hops of 100 to 150 um on M4 and M5 cost 60 to 85 ps each, and
the spine's repeaters, 95 um apart, cost 56 to 75 ps each. Any of these
trees reaches the east tiles near 200 ps or later, and with the tile's own
208 ps inside, the hierarchy stays near 400 ps.

Our check of the hierarchy on the routed layouts::

    own registers    8862 registers, insertion 375.5 to 436.2 ps, mean 406.7 ps
    u_tile_0         7833 registers, insertion 386.6 to 407.9 ps, mean 397.8 ps
    u_tile_4         7833 registers, insertion 412.7 to 434.0 ps, mean 423.8 ps
    insertion delay: 375.5 to 436.2 ps, mean 410.4 ps over 71526 registers, 347 ps at most  MISS
    skew (latest minus earliest arrival): 60.6 ps, 35 ps at most  MISS

Flat timing::

    flat func  ss worst setup     5.1 ps, worst hold    19.4 ps  pass
    flat func  ff worst setup   153.5 ps, worst hold    -2.0 ps  MISS
    flat shift ss worst setup  4606.3 ps, worst hold    19.4 ps  pass
    flat shift ff worst setup  4772.6 ps, worst hold    -2.0 ps  MISS

The hold miss is on ``smp_data[63]`` into ``u_config.word[63]`` (and
``word[3]`` and ``word[6]``). At FF the flat port budget counts from a tile
register at 221.7 ps, and the word register is clocked at 265.9 ps, so three
hold buffers fall 2 ps short. The top's own timing counts from the mean of
its own view, where the same register is early at SS and the path is the
top's worst setup path (+8.0 ps). It is listed in signoff/pending.

Results
-------

The figures before are those of run 018, and for the tile's sign-off those
of run 011, on the same tile.

=================================== ===================== =====================
figure                              before                run 019
=================================== ===================== =====================
tile insertion delay (own check)    238.9 to 255.1 ps     196.2 to 217.6 ps
tile skew (own check)               16.2 ps               21.4 ps
tile sign-off setup, hold           +29.0 ps, +7.3 ps     +25.5 ps, +3.6 ps
tile sign-off latency, skew         225 ps, 14.8 ps       176 ps, 22.5 ps
tile port registers from the mean   not recorded          10.8 ps
hierarchy insertion delay           425.4 to 484.9 ps     375.5 to 436.2 ps
hierarchy mean insertion delay      467.2 ps              410.4 ps
hierarchy skew                      59.5 ps               60.6 ps
flat func SS setup, hold            +0.4 ps, +21.2 ps     +5.1 ps, +19.4 ps
flat func FF hold                   +5.3 ps               -2.0 ps
top after the ECO, setup, hold      +21.7 ps, +5.9 ps     +8.0 ps, +5.5 ps
global route overflow (top)         4 tracks              11 tracks
top sign-off setup, hold            +24.3 ps, +6.0 ps     +16.5 ps, +6.0 ps
top sign-off latency, skew          399 ps, 39.0 ps       364 ps, 45.6 ps
top port registers from the mean    16.8 ps               20.9 ps
=================================== ===================== =====================

Sign-off's own checks of the routed top, with the tile's views, passed::

    PASS  electrical   13 of 13 items passed, 466 s
    PASS  slack        36 of 36 items passed, 467 s
    PASS  clocks       10 of 10 items passed, 765 s
    port_skew/func/SS/clk: 0.020853 ns (at most 0.03472), u_tally.read_word[3][4]$_DFFE_PP_/CLK at 0.3847, mean 0.3639; 0 of 161 port registers over

Not checked
-----------

The whole sign-off was not run at either level, only ``--only
clocks,slack,electrical``. The routed tile netlist, with its resized gates,
was proved equal to its RTL (``make acq_tile-equiv``, 36 s), and the top's
equivalence was not run. The run was built on commit 55cc991 with this
branch's two scripts. On the RTL of main at c59df75, where this branch now
stands, only the tile was built again to its routed layout. Our check read
193.8 to 220.1 ps with 26.3 ps of skew there, and the flow's own slack after
the ECO was +15.0 ps setup and +8.0 ps hold. The top, the flat timing and
sign-off were not repeated on that RTL. The fast corner of the tile's tree was
not studied beyond sign-off's hold figure.
