Table group 13f: the routed repair's crash on an incremental route
===================================================================

The group was built again from a clean build folder with the flow of commit
013db58 on a new machine. Global route read -0.90 ps of setup and +8.54 ps
of hold, as on table_group_13e, and the detailed route was clean after 12
iterations (12,697, 3,248, 2,601, 258 and then under 60 violations) in 42
minutes at 8 threads, while other runs shared the machine.

Route over kept wires in round 1
--------------------------------

A copy of the build, with the first round set to route only the changed
nets, tried the route over kept wires once more (the eco_full_reroute row).
The repair changed 27 cells and 29 nets, and the route of those nets over
20,961 kept wires left 701 and then 460 violations, and stopped on a pin
without access in its third iteration::

    [ERROR DRT-1231] Pin g_macro\[2\].u_macro.access_data\[56\]/SE does not have access point
    route: no pin access on 1 cells, wires of 71 nets over them removed

Its second try started at 1,039 violations. Each iteration visits the whole
block, so the try took as long as a whole reroute, and it was stopped after
35 minutes. The first round still routes every net again.

Rounds
------

=============================== ============ =========== ================
Database on its extraction       Setup (ps)   Hold (ps)   Slew misses
=============================== ============ =========== ================
Detailed route                   -28.85       +5.26       7 (repair count)
Round 1, whole reroute           -47.19       -3.13       1 pin over 320 ps
Round 2, 448 nets rerouted       +4.92        -2.83       1 pin over 320 ps
=============================== ============ =========== ================

Round 2 changed 278 cells: 20 slew buffers, 3 setup buffers and 4 hold
buffers, with 245 cells whose pins moved to the new nets. Its route kept
20,511 wires and was clean on the first try. The pin over the slew limit in
both rounds is the scan input ``g_macro[2].u_macro.access_data[9]/SI``
(370.5 ps at SS), driven by the ``SDFHx1`` flop
``g_macro[0].u_macro.write_data[29]`` across the group, with 24.8 fF on its
net and 65 ps of wire delay.

Crash
-----

Round 3 crashed at its first resize, as on table_group_13e::

     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
     4# odb::dbInst::swapMaster(odb::dbMaster*)
     6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float)

The same repair in a session of its own crashed on the database of round 2
without ``repair_design`` and without the routing layer settings, and passed
on the database of round 1, whose last global route was a whole one.
Swapping a cell on each of the 27 nets that round 2 made, with no timing
loaded, did not crash. Started ahead of the repair and kept open, the
incremental global route stopped in ``repair_timing`` (GRT-0703, a kept wire
missing the pin of a new slew buffer). Opened and closed at once ahead of
the repair, it let the repair on the database of round 2 pass, with setup
going from 4.92 ps to 11.20 ps on the estimate.

Fix
---

The repair session now opens and closes the incremental global route before
it repairs, and the round's own incremental route starts after the repair
as before. The comparison of cells before and after the repair now also
compares each pin's net, so that a pin swap reroutes both nets. Round 1 of
this run changed no pin that way.

What is not known
-----------------

Why the router's callback fails only after an incremental route was not
found. The stage was started again from round 1 with the fix (run
table_group_13g).
