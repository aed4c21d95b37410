Table group 13g: the routed repair to its end, and a patch of its last misses
=============================================================================

The routed repair of table_group_13f was run again on the same detailed
route with the global router loaded ahead of each repair (record
table_group_13f), at commit e75570e.

Rounds
------

=============================== ============ =========== ====================
Database on its extraction       Setup (ps)   Hold (ps)   Nets rerouted
=============================== ============ =========== ====================
Detailed route                   -28.85       +5.26
Round 1, whole reroute           -49.35       -3.91       20,988
Round 2                          +10.87       -3.88       579 (second try)
Round 3                          changed nothing
=============================== ============ =========== ====================

The first try of round 2 stopped on a pin without access
(``record_meter[10]/SE``), and the second try, with the wires of the 52
nets over that cell removed, was clean. Round 3 ran without a crash but
could not mend what was left::

    [INFO RSZ-0034] Found 6 slew violations.
    [INFO RSZ-0098] No setup violations found
    final |       0 |       0 |            0 |    +0.0% |  -3.877 |  -3.877 | g_macro[2].u_macro.ram_row[7]/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    eco: round 3: 0 cells changed, 0 of them swapped in place, 0 only connected again, 0 nets changed

Sign-off of the repair alone
----------------------------

A whole sign-off run on this database (no patch) passed 26 checks and left
three open:

* slack: setup met (+10.9 ps at SS), hold missed by 0.17 ps at SS, 0.30 ps
  at TT and 2.36 ps at FF, all at one endpoint, ``scan_in[1]`` to
  ``g_macro[2].u_macro.ram_row[7]/SI``, in both modes;
* electrical: 4 pins over the 320 ps slew limit at SS, worst
  ``g_macro[2].u_macro.access_data[9]/SI`` at 372.8 ps, on a scan net from
  ``g_macro[0].u_macro.write_data[29]`` across the group;
* record: no whole run had passed.

IR (0.215%), port register skew (20.9 ps), power (11.14 mW), DRC, LVS,
equivalence, gate-level simulation and the other checks passed.

Patch
-----

A new stage (``flow/eco_patch.tcl``) mends what the repair leaves with
single buffers placed by hand. It drives each load over the slew limit from
a buffer at its net's driver, puts one buffer ahead of each input that
misses hold, and routes only their nets over the kept wires with the repair's
route script. Its first try used the kit's delay cell HB4xp67 for hold.
That mended hold (+7.78 ps) and the slew limit, but the scan input has little
setup slack in the functional mode, and the route read::

    worst slack max -78.93
    scan_in[1] -> input2453/Y (BUFx3) -> patch_hold_34403/Y (HB4xp67_ASAP7_75t_R) 185.1 ps

On that route, the buffer's flavour set the balance (slack at the scan
input, setup and hold, on the extracted wires):

===================== ============ ===========
Hold buffer           Setup (ps)   Hold (ps)
===================== ============ ===========
HB4xp67_ASAP7_75t_R   -78.93       +65.24
BUFx2_ASAP7_75t_R     +1.07        +25.53
BUFx2_ASAP7_75t_L     +20.43       +19.93
BUFx2_ASAP7_75t_SL    +30.65       +17.42
===================== ============ ===========

The stage now inserts a BUFx2 and picks its flavour on the extracted wires
after the route, which changes no metal because the flavours share one
outline. A choice made on the estimate before the route was tried and
dropped: the changed net kept its extracted parasitics, which no longer
reached the new pin, and the estimate read hold 20 ps short for every cell.

Patched sign-off
----------------

On the patched database the flow's final timing read setup +10.90 ps and
hold +9.14 ps (func, FF), and the whole sign-off run failed routing, DRC,
LVS, slack and electrical, for example::

    routing rules/Min_Area/M2 fail 6260
    drc rule/V1.M2.EN.2 fail 7919 of 'enclosure of V1 by M2 on one side : 5nm'
    drc gds/wires fail 7 wires, vias or pins of the database are missing from the GDS

The patch stage's last session extracts the routed database to pick the
hold buffer's flavour and then writes the database. Extraction rewrites
every wire as ordered paths and drops the router's patches, as the routed
repair round already notes, so the written database lost them. The fix,
not yet run, is to pick the flavour in a session that reads the SPEF of an
extraction made in a child session, as the repair round does. Slack and
electrical were not read further in this run.

Sign-off after the fix
----------------------

With the patch extracted in a session of its own, the stage picked
BUFx2_ASAP7_75t_L for the hold buffer (19.90 ps of the smaller slack on the
extracted wires) and wrote the router's patches back. The whole sign-off
run, with the group's rows removed from the open items, gave::

    figures: ... power_mw=11.139 period_ns=0.889 setup_slack_ns=0.010898 hold_slack_ns=0.009139 timed_endpoints=13244
    SIGNOFF PASS table_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures were recorded in runs/signoff.csv by a run with ``--record``,
which itself failed only the record check because the group's record row
was still open when it started. The stage chain from the routed repair to
sign-off was run in pieces in this session, so the route time of one whole
``make signoff`` is still not measured.
