Match resolve 01: first top placement on the group's views
===========================================================

The top was synthesized with the groups and the sensor as black boxes
(15,093 cells, 1,777 um2 of standard cells, 1,373 flip-flops, 9% SLVT) and
placed against the Liberty views of the placed group. Global placement gave::

    worst slack max -313.20
    tns max -1095.33

Cause
-----

All four failing endpoints are the groups' reset pins::

    u_group0/rst_n (table_group)           67.55  380.75 -313.20 (VIOLATED)
    u_group1/rst_n (table_group)           67.55  378.59 -311.05 (VIOLATED)

The group's views had been written with every case analysis removed, to keep
the scan arcs in them. That also opened the test-mode reset bypass, which
feeds every reset flip-flop of the group straight from ``rst_n``, and the
view then asked for ``rst_n`` some 800 ps before the clock.

Fix
---

The views now lift only the case analysis on ``scan_en``. The reset bypass
stays off, so ``rst_n`` keeps the setup time of its pin register, and the
scan inputs still have arcs for the top's shift mode. The cost is that the
view has no arc for the bypass itself, which only matters in shift mode at
10 ns.

=========================== ========== ========== =========== ==========
Top run                     WNS (ps)   TNS (ps)   Hold (ps)   Stage
=========================== ========== ========== =========== ==========
Views without case analysis -313.2     -1,095.3   n/a         global
Views with test_mode held   +16.2      0.0        11.9        detailed
=========================== ========== ========== =========== ==========

The second run is match_resolve_02 in runs.csv. Both rest on the group's
views from placement, with ideal clocks, so they are estimates.
