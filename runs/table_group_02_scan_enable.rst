Table group 02: placement with the new synthesis
================================================

With the Kogge-Stone carries and the repeated delay mapping, the group was
placed through detailed placement for the first time::

    worst slack max -3.15
    tns max -8.84
    Design area 8977 um^2 51% utilization.

A trial global route found no overflow (26,856 nets, 306 mm of wire), although
the routability loop of global placement had stopped at a weighted congestion
of 1.17.

Fault
-----

The slew check of the placed report flagged the scan enable::

    g_table[1].u_registers.range_error/SE  320.00 25185.14 -24865.14 (VIOLATED)
    [WARNING GRT-0281] Net scan_en has a large fanout of 2660 terminals.

Both modes hold ``scan_en`` constant by case analysis, and ``repair_design``
skips a constant net, so the port drove all 2,660 scan flip-flops and clock
gates through one buffer.

Fix
---

The placement stage now lifts the case analysis on ``scan_en`` for
``repair_design`` and sets it again before ``repair_timing``. A first try
left it free for timing repair as well. That made the functional mode time
the scan enable into every SE pin at half the period, which are false paths
there, and setup repair spent itself on them::

    [INFO RSZ-0094] Found 2169 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max -47.62

=========================== ========== ========== =========== =========
Run                         WNS (ps)   TNS (ps)   Hold (ps)   Cells
=========================== ========== ========== =========== =========
Constant enable             -3.2       -8.8       10.7        26,134
Free enable for all repair  -41.7      -1,509.6   11.1        26,573
=========================== ========== ========== =========== =========

Hold slack is with ideal clocks and means little before the clock tree.
