Routed repair with an incremental route, tried on table group 12c
=================================================================

The routed repair stage (``5_3_eco``) reads the detailed route of the group,
times it on the extracted wires, mends what misses and routes the changes.
Since table group 09 it removed every wire and routed the whole block again
from its guides, because a detailed route over the kept wires had run into
half a million violations in its first iteration. On the group of table
group 12c that second route was at 112 violations after 17 iterations and
83 minutes at 8 threads when its session ended. This record finds the cause
and routes only the changed nets.

Cause
-----

The stage extracted the routed wires with ``extract_parasitics`` at its
start, and then routed in the same session. Extraction also rewrites each
net's wire in the database as ordered paths and drops the router's
patches. On the detailed route of table group 12c it rewrote all 22,652
wires::

    before extraction: 22652 wires, 3414423 entries, 1552402 shapes, 53275 patches
    after extraction:  22652 wires, 1471125 entries,  289318 shapes,      3 patches

Two detailed routes of that database with no change at all, stopped in their
first iteration at 4 threads, show the effect (``Completing`` lines):

================================================== ======================
Route over the kept wires                           Violations at 30%
================================================== ======================
read from the database                              139
read from the database, extracted first             501,479
================================================== ======================

The second matches the 463,634 of the attempt in table group 09 at the same
point of the same iteration, whose second try without the guides of the
kept nets stopped at 463,618. The full reroute hid the fault, because it
removed the rewritten wires. The old stage had a second hazard from the
same cause, because with nothing to repair it wrote the rewritten wires to
``5_3_eco.odb``.

Fix
---

The stage now extracts the detailed route in a session of its own
(``flow/extract.tcl``, which writes ``5_2_drt.spef``) and reads that SPEF for
the slow and fast corners, so the wires that it keeps stay as the router
wrote them. It then balances the port registers and repairs as before, and
routes only what changed:

* Unchanged cells are locked during legalization. A cell swapped for another
  threshold flavour keeps its outline and metal, so it is locked too and its
  nets keep their wires.
* Inside ``global_route -start_incremental`` and ``-end_incremental`` the
  wires of every net of a new, moved, resized or removed cell, and of the
  clock nets of the moved port registers, are destroyed. Only those nets get
  new guides, and every other wire is kept.
* ``detailed_route`` then runs over the kept wires. If it stops on a pin
  with no access point (DRT-1231), the wires of every net with a guide over
  that cell are removed and the route runs again, at most three times. An
  open net or a violation left at the end stops the stage with
  ``5_3_eco_failed.odb``, as in the detailed route stage.
* The stage writes its checkpoint first, then extracts the new route,
  writes ``5_3_eco.spef`` and reports setup, hold, slew and load on it.

Timing the changed nets
-----------------------

After ``read_spef`` the resizer has no parasitics source of its own, so it
timed every net that it changed on the kit's wire load, which is no wire at
all (EST-0027). On this database, a buffer inserted by ``repair_design``
left its new net with ``Wire capacitance: 0.000`` and its driver's net with
the extraction of the whole net before the split (11.3 fF), and
``report_parasitic_annotation`` found 9 unannotated and 9 partly annotated
drivers. The tool has no command that extracts a single net again, and the
two sources that read routes both stop in ``repair_design``::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'wire2656/Y'
      and net 'net2654' at grid (61275, 165015): found route to 6 pins, expected 8

The routes read back from the guides do not reach every pin. The stage
therefore sets the placement source (``est::set_parasitics_src placement``)
after reading the SPEF: a changed net gets a Steiner estimate from the
kit's layer values (3.3 fF for the same new net, 1.3 fF for its driver's
net), every other net keeps its extracted wires, and no driver is left
unannotated. The margins (15% slew and load, 10 ps setup, 10 ps hold) now
cover that estimate on the changed nets. The extraction at the end of the
stage is the first reading of those nets on real wires.

Test on table group 12c
-----------------------

The stage ran on a copy of the detailed route of table group 12c at 4
threads, beside an 8-thread run of the group's flow (load about 18 on 15
cores). On the extracted wires it found and mended::

    worst slack max -22.40
    worst slack min 8.50
    clock: 7 port registers moved to another clock net
    [INFO RSZ-0038] Inserted 9 buffers in 9 nets.
    [INFO RSZ-0040] Inserted 2 buffers.
    [INFO RSZ-0051] Resized 3 instances: 1 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0032] Inserted 9 hold buffers.
    eco: 30 cells changed, 2 of them swapped in place, 37 nets changed
    eco: wires of 17 nets removed, every other wire kept

The other 20 changed nets are the new ones behind the 20 new buffers. The
route then ran in rounds:

=========== ================================= ============ ========= ==========================
Round       Wires removed before it            Iterations   Minutes   Violations (0th, 1st, last)
=========== ================================= ============ ========= ==========================
1           17 changed nets                    2 and part   43        1,707, 744, stopped
2           60 nets over the register below    20           86        2,041, 747, 14
3           15 nets at those 14 violations     20           53        329, 101, 14
=========== ================================= ============ ========= ==========================

Round 1 stopped in its third iteration on a register that the repair had
not changed::

    [ERROR DRT-1231] Pin g_macro\[2\].u_macro.access_data\[63\]/D does not have access point

Its input net was not among the changed nets, so the router had ripped it
up by itself while mending other violations, although pin access had found
an access point for every pin. The pattern with which that form of the
stage read the log did not match the text of DRT-1231, so round 2 was run
from the round's failed checkpoint by a script that removes the wires over
that cell, as the stage now does, and then runs the stage's own route and
timing steps. From the 5th iteration on, 194 of the 241 violations lay in
the crowded patch at the east edge (x 90 to 100 um, y 110 to 120 um), where
the first route of table group 12c spent iterations 10 to 46.

Rounds 2 and 3 ran with a limit of 20 iterations and a new round for the
nets of the violations left. Round 3 restarted at 329 violations, needed the
whole block's first two sweeps again (32 minutes) to come back to where
round 2 had ended, and then stopped on the same 14 violations at the same
places. The stage therefore now leaves the router its own limit of 64
iterations and stops on violations left, as the detailed route stage does.

Against the full reroute of table group 12c, on the same database and the
same kind of repair:

================================== =========== ============ ========= ===========
Route after the repair              Threads     Iterations   Minutes   Violations
================================== =========== ============ ========= ===========
Full reroute, table group 12c       8           17           83        112 (stopped)
Kept wires, rounds 1 to 3           4           42           182       14 (stopped)
================================== =========== ============ ========= ===========

Each iteration over kept wires left a tenth to a third of the violations of
the same iteration of the full reroute (2,041 against 16,895 after the
0th, 712 against 5,914 after the 2nd), but the first four iterations still
sweep the whole block and took 10 to 19 minutes each at 4 threads.

The route kept 21,481 of the 22,652 wires exactly as they were and routed
1,191 nets, 20 of them new. The 14 violations left are M2 and M3 spacing,
shorts and V3 and V4 cut spacing, most of them between signal nets and the
VDD and VSS via stacks at x 90 to 96 um, y 111 to 117 um, 4 to 10 um east of
the new slew buffer ``load_slew5569``. The stage stopped on them
(FLW-0044), so its checkpoint is ``5_3_eco_failed.odb`` and this run has no
database for fill.

That database, extracted in a session of its own and read at SS and FF,
times as follows (setup at SS, hold at FF, slew limit 320 ps):

======================================== ========== ========== =========== =============
Database                                 WNS (ps)   TNS (ps)   Hold (ps)   Slew
======================================== ========== ========== =========== =============
Detailed route of 12c, extracted         -22.4      -31.4      +8.5        23 pins over, worst 327.8 ps
Repair estimate, SPEF and Steiner        +12.0      0          +10.5       not reported
Route over kept wires, extracted         +7.4       0          +9.4        0 pins over, worst 266.8 ps
======================================== ========== ========== =========== =============

Every driver of the last database was annotated from its own SPEF. The
extraction read setup 4.6 ps and hold 1.1 ps worse than the repair's
estimate, inside the margins of 10 ps.

Not checked
-----------

The route did not reach 0 violations, which the stage requires. The stage
was not run from end to end in one session. Round 1 ran with an earlier form
of it, and rounds 2 and 3 ran from its failed checkpoint as described, so
the stage's own response to DRT-1231 (catching the error, reading the cell
from the log and routing again in the same session) was tried only with a
stand-in for the router that raises DRT-1231 once, on this database. It
removed the wires of the same 60 nets and called the router again. The final form of the route step, with the router's own
limit and no new round for violations left, was not run, so it is not known
whether 64 iterations clear the 14 violations. The top level was not run
with the new stage, and fill, the final database, the views, DRC, LVS, the
antenna check, the port skew of the 7 moved registers and sign-off were not
run on the result. The violations that the router finds over unchanged,
unextracted wires (139 at 30% of the first iteration) were not explained.
Timing comes from one extraction read at SS and FF and rests on the SRAM's
typical-only view, so every figure is an estimate.
