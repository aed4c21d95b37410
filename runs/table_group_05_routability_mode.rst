Table group 05: global placement without the routability mode
==============================================================

Global placement of the group spent most of its time in the routability
mode, which never reached its target and reverted to its best snapshot::

    [INFO GPL-1003] Routability mode iteration count: 1031
    [INFO GPL-0089] Routability finished. Reverting to minimal observed
                    routing congestion, could not reach target.
    [INFO GPL-1005] Routability final weighted congestion: 1.1677

A trial global route of the placed group, with the layer adjustment of the
flow, found no overflow at all, and its busiest layer (M3) was at 47%. The
mode's estimate is far more pessimistic than the router here, because the
cells sit at the 0.60 target density in the east half of the group while
the SRAM columns leave most of the die empty.

The mode was left out at both levels. A global placement of the group alone,
from the same scan-replaced database, was timed and routed for comparison:

============================== ============ =========== ================
Global placement               Run time     WNS (ps)    Trial overflow
============================== ============ =========== ================
Timing and routability driven  about 5 min  +22.9       0
Timing driven                  1 min 47 s   +28.4       0 (M3 at 39%)
============================== ============ =========== ================

After detailed placement the full flow gave:

============== ========== ========== ========== ========== ============
Level          WNS (ps)   TNS (ps)   Hold (ps)  Overflow   Wire (mm)
============== ========== ========== ========== ========== ============
table_group    +12.0      0.0        10.7       0          265
match_resolve  +0.9       0.0        11.6       0          389
============== ========== ========== ========== ========== ============

The top's worst path changed with the new placement. It is now the
``pclk`` to ``clk`` crossing into ``core_read_data[6]``, bounded by a
``set_max_delay`` of one core period, where long wires from the APB side
leave 0.9 ps. With the routability mode the same path had 24.7 ps and the top
met by 13.5 ps, so that margin rests on placement noise and on the wire
estimate, and it is the path to watch after the clock tree.

The placement pictures in ``doc/images`` were drawn from these two runs.
From an empty build folder, ``make ci`` took 3 min 18 s and wrote a global
placement byte-identical to the one above.
