Match resolve 12: the top on the rebuilt group's early views
============================================================

The top was built from synthesis on the timing views written from the first
detailed route of table group 12c, before the group's routed repair (record
table_group_12), with the flow of commit ed3db63: the group's new output
budgets and input slew limit, resistance-aware global routing, and the top's
repeaters on clock wires over 60 um. The run used its own build folder and
named the early views in place of the group's final ones, so make rebuilds
it from the final views instead; these figures show what the new budgets
bring before the group is finished, and are not the top's sign-off.

Clock tree
----------

::

    clock: trunk of 4 buffers from the port to the die centre
    clock: group pins 224.3 ps, group registers 412.9 ps, spine registers 408.6 ps after 3 delay buffers
    [INFO RSZ-0032] Inserted 1722 hold buffers.
    worst slack max -13.27

The repeaters on long clock wires went in ahead of the delay chain
(``Inserted 20 buffers in 13 nets``), and the chain then needed three delay
buffers to bring the spine to the groups' arrival. Match resolve 09 inserted
1,853 hold buffers at the same step.

Global route
------------

==================================== ========== ========== ==========
Global route estimate                 Setup (ps) Hold (ps)  Util (%)
==================================== ========== ========== ==========
Match resolve 09 (old views)          -22.5      +14.0      80.6
This run, after its repair            +20.1      +15.0      81
==================================== ========== ========== ==========

The worst setup endpoints are still the result registers behind the merge,
now with 20 ps to spare::

    result_instr[33]/D (SDFHx1_ASAP7_75t_L) 1218.97 1198.92   20.06 (MET)
    result_meter[69]/D (SDFHx1_ASAP7_75t_L) 1213.34 1192.83   20.51 (MET)
    u_merge.g_bus[1].u_record_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1115.06 1093.47   21.59 (MET)

Detailed route and routed repair
--------------------------------

Detailed route ended with no violations after 8 iterations (322,891 vias),
as in match resolve 10. On the extracted wires the routed repair read::

    worst slack max -20.94
    worst slack min 3.90
    clock: clk reaches 697 port registers at 433.8 ps on average
    clock: 1 port registers moved to another clock net
    u_group2/scan_in[0]                   100.00  100.42   -0.42 (VIOLATED)
    [INFO RSZ-0038] Inserted 5 buffers in 6 nets.
    [INFO RSZ-0051] Resized 26 instances: 4 up, 0 up match, 0 down, 22 VT
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco: 30 cells changed, 90 nets changed

================================ ========== =========== ==================
Top, routed and extracted         Setup (ps) Hold (ps)   Slew misses
================================ ========== =========== ==================
Match resolve 10 (old views)      -49.8      +9.4        49 pins
This run                          -20.9      +3.9        1 (a group input)
================================ ========== =========== ==================

The one slew miss is a group scan input, 0.42 ps over the view's new
100 ps limit; before the limit a scan input of a lower group arrived at
533 ps. The balance step found the slot crossbar's index registers about
35 ps before the mean with no leaf near the mean behind their gate, and
left them. The second detailed route of the routed repair was running at
landing. The figures rest on the SRAM's typical-only view and on views of a
group that was still being repaired, so they are estimates.
