Table group 13e: the routed repair in rounds
============================================

The group was rebuilt from a clean build folder with the flow of commit
1a34a96. Every stage up to the detailed route gave the figures of
table_group_13d again (global route -0.9 ps setup, +8.5 ps hold, 8,756 um2,
53%; detailed route clean after 12 iterations in 37 minutes at 8 threads).
On the extracted detailed route the repair stage read -28.85 ps of setup,
+5.26 ps of hold and 7 slew misses. The worst path runs from the
configuration port's address register through the read decode and the
register read-back OR tree to ``cfg_rdata[4]``, ten cells, seven of them
RVT.

Cause
-----

The stage repaired once and then routed every net again, which it never
timed. That whole reroute read the same figures as table_group_13d::

    timing: 5_3_eco_round1 on its extraction
    worst slack max -61.69
    worst slack min -1.82
    [INFO RSZ-0034] Found 25 slew violations.

Fix
---

The stage now repairs in rounds (``flow/eco.tcl``). Each round extracts the
last routed database, repairs, and routes only what it changed, except the
first round, which may still route every net (group and top). Repair, each
route try and the final timing are sessions of their own, because a second
``detailed_route`` in one session crashed in pin access (signal 11). The
incremental global route gave no guide to the 28 nets that the repair had
made before it started, so each new net is now made again inside it under
its own name.

Round 2 of this run started from the database of round 1 (``ECO_START_ROUND=2``),
since round 1 had just been made by the same commands in the stage's first
try:

=========================== ============ =========== ===================
Database                     Setup (ps)   Hold (ps)   Slew misses
=========================== ============ =========== ===================
Detailed route               -28.85       +5.26       7
Round 1, whole reroute       -61.69       -1.82       25
Round 2, 557 nets rerouted   +7.57        -1.49       1 (382.9 ps)
=========================== ============ =========== ===================

Round 2 changed 34 cells (22 slew buffers, 3 setup buffers, 3 hold
buffers, 5 flavour swaps). Its route kept 20,370 wires: the first try
stopped on a pin without access, the stage removed the wires of the 31
nets over that cell, and the second try was clean. The remaining slew miss
is the scan input ``g_macro[2].u_macro.access_data[9]/SI``, which
``repair_design`` reported as mended on its estimate.

What failed
-----------

Round 3 crashed in ``repair_timing`` (signal 11) at its first move on
``g_table[0].u_resolver.slot_index[10]``, so the stage did not finish and
fill, final, views and sign-off were not run on this build. Whether the
crash comes from the nets made again in round 2 was not found out. The
session ended here.
