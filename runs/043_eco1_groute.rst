Run 043: global-route congestion of the ECO'd top
=================================================

ECO 1 routes only the nets that it changed, globally and then in detail,
so run 041 had no global-route overflow figure for the ECO'd top. ``make
eco1-groute`` (commit 74b3551, flow/top/groute_overflow.tcl) removes the
detailed wires in a scratch session and routes every net of a routed DEF
globally again, with the top's routing layers and adjustments, and counts
the gcell edges in the router's congestion report. It ran on the ECO's
final.def (sha256 a4a8fc9a...) and, to compare, on release 1.1's routed top,
in the working build folder.

=================== ============ =================================== ==========
layout              nets routed  gcell edges over adjusted capacity  total
=================== ============ =================================== ==========
release 1.1         52,850       2 (one track each)                  2 tracks
ECO 1               52,841       4 (one of them two tracks over)     5 tracks
=================== ============ =================================== ==========

All six edges lie in the horizontal layers at the west mouth of the spine
between tiles 0 and 1 (x 140.8 to 165.9 um, y 126.5 to 133.9 um), the same
area as the two edges of release 1.1's own global-route stage (x 165.3 um,
run 036). The nets that cross them are release 1.1's stage A broadcast
buses, tile resets and their neighbours. The 53 nets that the report names
for the ECO's four edges have the same pins and the same wires in the ECO's
final.def as in release 1.1's, so the ECO neither reconnected nor rerouted
any of them. The same layout routed from scratch puts
its overflow edges at other gcells than the flow's stage did (x 140.8 and
146.5 um against 165.3 um), so the router moves these few edges between
neighbouring gcells with small changes of the net set. Detailed routing of
both layouts is clean in sign-off's routing check (runs 036 and 041b). The
own target of no overflow stays unmet for both, as listed.

The first version of the script left the detailed wires in place; the
router then routed no net and the report was empty. The target now reads
the router's count of routed nets and fails on none, which it did on that
version (both layouts: "FAIL, no nets routed").
