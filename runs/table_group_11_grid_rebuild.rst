Table group 11: rebuild with the 2.7 um M5 pitch
================================================

The group was built again from its power grid (commit b3ceefc, with the
routed repair's hold margin of 10 ps from the next commit), because the M5
strap pitch fell from 5.4 to 2.7 um to meet the 0.5% drop budget of table
group 10. This record holds the stages that had ended when it was written.
The second detailed route, fill, final stage, views and sign-off were still
running.

Global route
------------

The denser grid takes M5 tracks, and global route usage rose from 26.5% to
28.1%. Its repair then reached less than in table group 09::

    [INFO RSZ-0046] Found 308 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    worst slack max 1.84
    worst slack min -9.68

The hold misses are on scan inputs of the SRAM wrappers' registers, and the
setup margin of 20 ps was not reached.

Detailed route and routed repair
--------------------------------

Detailed route needed 14 iterations and 99 minutes at 8 threads (table group
09 needed 75 minutes) and ended with no violations. On the extracted wires::

    worst slack max -31.74
    worst slack min -9.83
    clock: clk reaches 510 port registers at 281.5 ps on average
    clock: no leaf near the mean for g_macro\[2\].u_macro.access_data\[25\] at 319.7 ps
    clock: 0 port registers moved to another clock net

Only one port register was more than 30 ps from the mean, at 38 ps, and every
register behind its clock gate arrives late as well, so the balance step left
it. The repair then mended::

    [INFO RSZ-0038] Inserted 37 buffers in 43 nets.
    [INFO RSZ-0051] Resized 5 instances: 1 up, 0 up match, 0 down, 4 VT
    [INFO RSZ-0032] Inserted 15 hold buffers.
    eco: 57 cells changed, 116 nets changed

=================================== ========== =========== ==============
Database                            WNS (ps)   Hold (ps)   Slew misses
=================================== ========== =========== ==============
Table group 10, sign-off            +9.1       +4.2        0
Global route estimate, this run     +1.8       -9.7
Detailed route, extracted           -31.7      -9.8        43 nets
After routed repair (estimate)      +10.8      +10.0
=================================== ========== =========== ==============

The stage then stopped before its second detailed route::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: eco.tcl, 222 GRT-0232

Every wire had been removed ahead of ``global_route -end_incremental``, which
then routed every net again over the denser grid, where the first global
route had needed its extra iterations to remove overflow. In table group 10 the
same order had passed on the sparser grid. The stage now ends the
incremental global route first, so that only the changed nets are routed
again, and removes the wires after it. It was run again from the detailed
route of this run and was still going at landing.

Not yet known: the figures after the second route, the drop on the denser
grid, and the port skew that sign-off reads on it.
