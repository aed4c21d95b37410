Table group 12: tighter output budgets, a deeper register tree and resistance-aware routing
==========================================================================================

Why the group was built again
-----------------------------

The top's first route (match resolve 10) missed setup at SS by 49.8 ps on the
result registers, fed from a group's ``record_valid`` through the merge's
request, priority and grant logic and a fanout to every field bit, and by
17.4 ps at ``scan_out[1]``. The top spends 551 ps from the group pin to the
result register on that path, and 194 ps of repeaters from a group's scan
output to the die edge. The group met its old budgets with room to spare.
Timed on the final database of table group 10 at SS::

    record_valid[3] slack 46.3 ps     (output budget 0.55 of the period)
    record_valid[0..2] 104 to 132 ps
    scan_out[1] 151.9 ps, scan_out[0] 225.8 ps (budget 0.5)

``record_valid[3]`` left its register at 311 ps, 35 ps after the mean, on a
late leaf, and an INVx1 drove it with 174 ps of slew. So ``record_valid``
and ``scan_out`` now leave the group within a quarter of the period after its
mean clock arrival (output delay 0.75 of the period), and the record fields
within 40% (0.60); commit f4b90b7. The rebuild (table group 12) started from
synthesis, which the constraints do not change. The running routed repair of
table group 11 was stopped for it.

The same commit bounds the slew at the data inputs of the group's timing
view. ``write_timing_model`` writes each input's setup and hold as one
number at an ideal input slew and sets no slew limit; on the top's first
route a scan input of a lower group arrived with 533 ps of slew, and flat
timing read the path 90 ps worse than the top's timing on the view. Each
data input of the view now carries ``max_transition : 100``, which the top's
repair and sign-off read.

First attempt: a late leaf among the SRAMs
------------------------------------------

After the tree the repair reached -16.7 ps, and the global route stage ended
at -146.4 ps with the latest register at 379 ps (295 ps after the tree). A
fresh global route of that database, timed on its estimate, showed why::

     16   93.5   41.5   34.5  235.7 ^ clkbuf_1_0__f_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
      8    6.9   32.5  163.4  399.1 ^ clkbuf_leaf_26_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
                 32.6    1.2  400.3 ^ g_macro[3].u_macro.ram_row[1]/CLK (SDFHx1_ASAP7_75t_L)

One net drove 16 leaf buffers, most of them in the logic at the east, and
``clkbuf_leaf_26`` 61 um away among the SRAMs at the west. The same kind of
leaf held the late ``record_valid`` registers of table group 10, whose port
skew failed sign-off.

Six tree settings were tried on the same placement, each judged by the
registers' clock arrival on a fresh global route (scratch runs, 2 threads,
not kept):

=================================================== ======= ======= =======
Clock tree arguments                                 Mean    99%     Max
=================================================== ======= ======= =======
stock (sink clustering)                              292.2   346.8   354.0
-balance_levels                                      292.2   346.8   354.0
-sink_clustering_max_diameter 30                     290.2   339.8   341.4
-distance_between_buffers 40                         288.9   325.6   345.2
-distance_between_buffers 25                         288.5   332.8   336.5
-distance_between_buffers 40, max diameter 30        284.9   322.2   329.9
=================================================== ======= ======= =======

The last cut the tail past the mean from 62 to 45 ps, and the group's flow
now uses it (commit b3b4777). The run was stopped in its
detailed route and started again from the tree.

Second attempt: a staircase route
---------------------------------

With the new tree the repair after the tree reached +0.03 ps setup and
+10.7 ps hold, but the global route stage ended at -303.3 ps::

      1   58.0  479.9  128.6 1017.2 ^ _29198_/Y (XOR2x2_ASAP7_75t_R)
                868.0  268.6 1285.9 ^ record_meter[46]/D (SDFHx1_ASAP7_75t_L)

The XOR sits 62 um from the record register, and the router's guide for the
net was a staircase of 167 M2 and M3 pieces with a via at every step. The
same database was routed again three ways and timed on each estimate
(scratch runs, 2 threads):

================================================ ========= ========= ============
Global route of the repaired database             Setup     Hold      Slew misses
================================================ ========= ========= ============
stock, as in the flow's final incremental route   -303.3    -37.6     n/a
stock, fresh                                      -122.1    -1.0      1 (467.9 ps)
-resistance_aware                                 -51.4     +9.5      1 (450.8 ps)
-resistance_aware -critical_nets_percentage 10    -51.4     +9.5      1 (450.8 ps)
================================================ ========= ========= ============

Global routing now uses ``-resistance_aware`` in the first route and in
every incremental route, at both levels and in the routed repair (commit
028baf5). The run
was stopped once more and started again from the global route.

Third attempt (table group 12c)
-------------------------------

Its global route stage, before detailed routing::

    worst slack max 14.00
    worst slack min 13.20

against +1.8 ps and -9.7 ps in table group 11 with the old budgets, tree
and router.

Its detailed route took 47 iterations and 180 minutes on 8 threads (table
group 11 took 14 and 99), and ended with no violations. From iteration 10 on
the violations sat in one patch of about 10 by 15 um at the east edge
(x 88 to 96 um, y 112 to 125 um), beside the pins, as M2 and M3 spacing and
end-of-line rules against the supply via stacks, which stand every 2.7 um
along each rail under the denser M5 grid::

    [INFO DRT-0199]   Number of violations = 16803.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 272.     (iteration 13)
    [INFO DRT-0199]   Number of violations = 759.     (iteration 17)
    [INFO DRT-0199]   Number of violations = 9.       (iteration 32)
    [INFO DRT-0199]   Number of violations = 0.       (iteration 46)
    route: 0 violations in build/table_group/reports/5_2_drc.rpt

The patch holds some 1,100 BUFx2, most of them hold buffers on the input
ports there, and is 70 to 72% full against 53% for the block; the hold
buffer count (2,362) is that of table group 10 (2,433), so the denser grid,
not the buffers, is new.

On the extracted wires the routed repair read, and did::

    worst slack max -22.40
    worst slack min 8.50
    clock: clk reaches 509 port registers at 272.5 ps on average
    clock: 7 port registers moved to another clock net
    [INFO RSZ-0038] Inserted 9 buffers in 9 nets.
    [INFO RSZ-0051] Resized 5 instances: 1 up, 0 up match, 0 down, 4 VT
    [INFO RSZ-0032] Inserted 9 hold buffers.
    eco: 30 cells changed, 47 nets changed

against -31.7 ps and -9.8 ps on the route of table group 11. The seven moved
registers are ``g_macro[0].u_macro.write_data[21..27]``, about 30 ps late on
a leaf among the SRAMs, now on a leaf 8 to 9 um away. The routed repair's
second detailed route, fill, the final database, the views and sign-off were
still running when this record was written.

Early views for the top
-----------------------

Timing views were written from this run's first detailed route (before its
routed repair), each corner in a session of its own, so that the top could
be built on the new budgets while the group finished (match resolve 12)::

    views: register latency 188.6 ps at SS
    views: register latency 146.9 ps at TT
    views: register latency 125.8 ps at FF
    views: 216 data inputs limited to 100.0 ps of slew
