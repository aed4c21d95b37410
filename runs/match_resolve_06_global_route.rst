Match resolve 06: first global route of the top
================================================

The clock tree of match resolve 05 was routed globally on M2 to M7 and
repaired on the routed estimate with the flow's 20 ps setup margin and 20%
slew and load margins. Global route found no overflow on any layer::

    M3              646033        261632           40.50%             0 /  0 /  0
    M5              475500        138884           29.21%             0 /  0 /  0
    M7              315113         64942           20.61%             0 /  0 /  0
    Total          2761713        645621           23.38%             0 /  0 /  0

M6 carries 3% of its tracks, because the groups' abstracts block it and the
spine's M6 is mostly straps. With no overflow the router wrote no congestion
report, so no hot spot was looked for.

=============================== ========== ========== =========== ==========
Stage (run match_resolve_06)    WNS (ps)   TNS (ps)   Hold (ps)   Overflow
=============================== ========== ========== =========== ==========
Global route, before repair     -50.4      n/a        -1.4        0
Global route, after repair      -24.0      -24.0      +15.0       0
SS alone, after repair          -24.0      -24.0      +35.3       0
=============================== ========== ========== =========== ==========

Repair resized 326 cells, added 41 slew buffers and 56 hold buffers, and
left one endpoint below zero, the scan output of chain 1::

    229.7  229.7   clock network delay (propagated)
    462.7  692.4 v u_group0/scan_out[1] (table_group)
     45.9  738.3 v place7283/Y (BUFx16f_ASAP7_75t_SL)
    140.5  878.8 v place3171/Y (BUFx6f_ASAP7_75t_SL)
     22.7  901.6 v output8487/Y (BUFx12f_ASAP7_75t_SL)
    -24.0   slack (VIOLATED)

The BUFx16f beside the upper group's pin drives 38 fF of wire to a BUFx6f
near the south edge, and neither repair splits that wire. The next endpoint
is the scan input of a lower group at +6.2 ps, and the record paths into the
result registers have 11 ps or more. The figures rest on the global route
estimate and the SRAM's typical-only view, so they are estimates.
