Table group 14: the first repair round over kept wires
======================================================

The routed repair's first round routes every net again (the
eco_full_reroute row). This run tried once more to route only the changed
nets in that round, on a copy of the group's detailed route from the clean
run of commit 9a550b0, which is byte for byte that of table_group_13g. The
only change was ``eco_route_scope changed`` in the group's routed repair
settings. The repair stage ran at 6 threads and low priority beside the
release run, so its times are upper bounds.

Rounds
------

=============================== ============ =========== ======================
Database on its extraction       Setup (ps)   Hold (ps)   Route
=============================== ============ =========== ======================
Detailed route                   -28.85       +5.26
Round 1, over kept wires         -11.21       +4.34       3 tries, 82 min, 507
                                                          nets, 20,481 kept
Round 2, one flavour swap        +10.37       +4.34       none (see below)
Round 3                          changed nothing
Patch                            nothing misses
=============================== ============ =========== ======================

The first two tries of round 1 each stopped on a pin without access on a
cell that the repair had not touched::

    route: no pin access on 1 cells, wires of 71 nets over them removed
    [ERROR DRT-1231] Pin record_meter\[40\]/D does not have access point
    route: no pin access on 1 cells, wires of 43 nets over them removed
    route: 0 violations in build/table_group/reports/5_3_drc.rpt, 507 nets routed again, 20481 wires kept

Each iteration of the detailed route visits the whole block, about 10
minutes at these settings, so the route over kept wires is no faster than
a whole route. It gains by keeping the timing. The whole reroute of the
release flow moves setup from -28.85 to -49.35 ps and hold to -3.91 ps, and
needs a second routed round and the patch stage. Here the kept wires left
setup at -11.21 ps and hold at +4.34 ps, and a single flavour swap met
setup. The stage ended 88 minutes after the detailed route and the patch
had nothing to do, where the release run of the same database took 93
minutes for the repair and 24 for the patch at 8 threads.

Sign-off
--------

``signoff run`` on this group (``-j 4``) failed four checks::

    routing  opens  4 of 20988 signal nets open: _03293_ (_25166_/B on M1 at 77.355 76.545 um does not reach _25075_/A), ...
    clocks   slew/func/TT  60.116 ps (at most 60), g_macro[0].u_macro.ram_chip_enable/CLK; 1 of 2851 pins over

LVS and parasitics failed on the same four nets. Every other check passed.

Cause of the open nets
----------------------

The four nets are the pins A, B, C and Y of ``_25056_``, which round 2
swapped from ``OR3x1_ASAP7_75t_R`` to ``OR3x1_ASAP7_75t_SL``. The swap
removed the four nets' wires, although the two cells share outline and
metal. With no other change, the round took the path that keeps every
wire, wrote its database without a route, and the open nets reached the
final database. In the release flow every round that swaps a cell also
routes other nets, and that route picked such nets up because they still
had guides, so sign-off found no open net there.

Fix
---

The round now notes every net with wires before the repair and counts those
that have lost them. Such nets keep their guides, so a round that routes
other nets picks them up as before, and a round with no other change now
routes them too. Round 2 run again from the database of round 1 with the
fix::

    eco: round 2: 4 nets lost their wires in the repair
    eco: round 2: 1 cells changed, 1 of them swapped in place, 0 only connected again, 0 nets changed

The route was clean after four iterations (276, 232, 227 and then no
violations), 216 nets routed again and 20,772 wires kept, and round 3
changed nothing. The extraction found 188 drivers without parasitics, as on
the database of round 1, where the open round had 192. Setup ended at
+10.22 ps and hold at +4.16 ps. The round took 48 minutes at 6 threads and
low priority, so the mend costs a whole pass of the detailed router even
for four nets.

``signoff run`` on the mended group (``-j 6``) passed routing, LVS and
parasitics, and failed only the clock slew, at the same pin::

    SIGNOFF FAIL table_group (not signed off): 27 passed; failed: clocks
    60.102 ps (at most 60), g_macro[0].u_macro.ram_chip_enable/CLK; 1 of 2851 pins over

Its setup was +9.6 ps at SS and its hold +6.7 ps at FF.

The top
-------

The same setting on a copy of the top's detailed route from the clean run
of commit 9a550b0 (byte for byte that of match_resolve_19) routed round 1
over kept wires (run match_resolve_20) in two tries and 60 minutes (600
nets, 17,629 wires kept), where the whole reroute of the release run took
44 minutes. Setup on the extraction went from -11.11 to -4.57 ps and hold
from +11.00 to +11.19 ps. Round 2 changed 3 cells, and the route of its 4
nets took 45 minutes. Round 3 swapped one cell in place and wrote its
database without a route, before the mend above, and its extraction found
one more driver without parasitics (154 against 153), which is the same
open net. The repair ended at +12.42 ps of setup and +11.25 ps of hold, 110
minutes after the detailed route, where the release run's repair took 73
minutes. Over both levels the route over kept wires saves no time, because
every route, however few its nets, costs whole iterations of the detailed
router.

What is not known
-----------------

Why the flavour swap removes the wires was not found. The clock pin 0.1 ps
over the clock slew limit was not read, and the repair does not time clock
slew. The first round therefore still routes every net in the flow, and
the mend runs in the flow only where a round loses wires.
