Table group 08: repair on the routed wires
==========================================

The routed repair stage was first run on the detailed route of table group
07. It renamed the output port nets, extracted the routed wires and read
them for both corners, which gave the same figures as sign-off::

    worst slack max -17.22
    worst slack min 10.18
    tns max -84.48

Repair then fixed every miss with few changes::

    [INFO RSZ-0034] Found 8 slew violations.
    [INFO RSZ-0038] Inserted 8 buffers in 8 nets.
    final | 0 | 7 | 1 | 0 | 0 | +0.0% | 2.330 | -1443.6 | 0.0 | 0 | record_meter\[12\]/D
    [INFO RSZ-0032] Inserted 38 hold buffers.
    eco: 100 cells changed, 186 nets to route again

Fault
-----

Only the wires of the 186 changed nets were removed before detailed route,
but the router assigned tracks to every guide of the block again, and its
first iteration ran into a million violations against the kept wires::

    [INFO DRT-0184] Done with 119789 vertical wires in 4 frboxes and 86749 horizontal wires in 6 frboxes.
        Completing 80% with 1010013 violations.

The run was stopped after 12 minutes.

Fix
---

The routed repair now changes the block only when something misses on the
extracted wires, and asks for no margin, since any change sends the whole
block through detailed route again from its updated guides. To make that
the exception, global route repairs with a 20 ps setup margin and a 20% slew
and load margin, which cover the gap that table group 07 showed between the
global route estimate and the extracted wires (18 ps on the worst path, 33%
on the slew of the 131-load net).
