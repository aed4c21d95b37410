Table group 09: global route repair with margins, and the routed repair over kept wires
=========================================================================================

Global route repair
-------------------

The group was routed again from its clock tree database with the global route
repair of commit 5912163, which asks for a 20 ps setup margin and a 20% slew
and load margin. The estimate after repair::

    [INFO RSZ-0038] Inserted 82 buffers in 39 nets.
    [INFO RSZ-0051] Resized 61 instances: 4 up, 0 up match, 0 down, 57 VT
    [INFO RSZ-0032] Inserted 9 hold buffers.
    worst slack max 9.22
    worst slack min 1.63

Detailed route ended with no violations after 75 minutes at 8 threads
(iteration 0 left 14,499 violations, iteration 3 left 441). The extracted
wires, read by the routed repair stage, gave::

    worst slack max -17.55
    worst slack min 4.83
    tns max -63.49

The gap to the estimate is 27 ps on the worst setup path, against 18 ps in
table group 07. The slew misses fell from 119 pins to 47 pins on 11 nets. The
worst, 362.7 ps against 320 ps, is on ``net1175``, one BUFx10 with 106 loads
and 15.6 fF of wire, so the slew comes from the resistance of the wire and
not from the driver.

Routed repair over kept wires
-----------------------------

The routed repair stage was rewritten to lock every unchanged cell during
legalization, so that only new and resized cells move, and to remove only
the wires of the nets that they touch. Repair needed little::

    [INFO RSZ-0038] Inserted 11 buffers in 11 nets.
    [INFO RSZ-0051] Resized 6 instances: 1 up, 0 up match, 0 down, 5 VT
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco: 18 cells changed, 39 nets to route again

Detailed route still took every guide of the block (260,292) and ran into
violations against the kept wires in its first iteration::

    Completing 30% with 463634 violations.
    Completing 60% with 745831 violations.

A second try removed the guides of every net that kept its wires, so that
the router saw only the 2,289 guides of the touched nets. It stopped at the
same place with the same count (463,618 at 30%), so the violations come from
the kept wires as the router reads them back, and not from the nets that it
routes. Both runs were stopped.

Fix
---

The routed repair keeps the locked legalization, which leaves the guides of
every untouched net valid, but removes every wire and routes the whole block
again from its guides. Its margins (10 ps setup, 15% slew and load, 5 ps
hold) cover the move in extraction that a second route brings.

================================ ========== ========== =========== ===========
Database                         WNS (ps)   TNS (ps)   Hold (ps)   Slew pins
================================ ========== ========== =========== ===========
Table group 07, extracted        -17.2      -84.5      +10.2       119
Global route estimate, this run  +9.2       0          +1.6
Detailed route, extracted        -17.6      -63.5      +4.8        47
================================ ========== ========== =========== ===========
