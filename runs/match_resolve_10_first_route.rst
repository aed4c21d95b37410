Match resolve 10: first clean detailed route of the top
========================================================

The global route of match resolve 09 was routed in detail with the pins and
the sensor clear of the straps. The router went from 15,030 violations after
its first iteration to none after its eighth, in 62 minutes on 8 threads,
with no violation left on M6 or M7 after the fourth::

    [INFO DRT-0199]   Number of violations = 278.
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 0.
    route: 0 violations in build/match_resolve/reports/5_2_drc.rpt

The route has 375,963 um of wire and 292,997 vias.

Extracted timing
----------------

The routed repair stage extracted the wires and read them for both corners.
Each corner was also timed alone on the same SPEF.

=================================== ========== ========== =========== ===========
Routed, extracted                   WNS (ps)   TNS (ps)   Hold (ps)   Slew misses
=================================== ========== ========== =========== ===========
SS and FF together                  -49.8      -5,392.2   +9.4        n/a
SS alone                            -49.8      -5,392.2   +37.0       49 pins
FF alone                            +101.3     0.0        +9.4        n/a
=================================== ========== ========== =========== ===========

Setup misses on 383 endpoints, nearly all of them result registers fed from
a group's ``record_valid`` through the merge crossbar, where a BUFx24 drives
83 loads::

    215.6  215.6   clock network delay (propagated)
    496.9  712.5 ^ u_group0/record_valid[3] (table_group)
     28.4  919.8 v place5686/Y (BUFx24_ASAP7_75t_SL)
     98.7 1018.5 v place5679/Y (BUFx6f_ASAP7_75t_SL)
   1263.7   data arrival time
    -49.8   slack (VIOLATED)

The worst pins over the 320 ps slew limit are loads of the same kind of
net (366.6 ps at ``_29615_/A2``).

On the routed wires the trunk is faster than either estimate: the group pins
get the clock at 200 ps at SS and 140 ps at FF. The spine registers' mean is
402.4 ps at SS and 255.6 ps at FF, so they lie about 8 ps after the group
registers at SS and about 20 ps before them at FF, taking the group's own
latency from its view (194 ps at SS, scaled by the view's clock tree arcs at
FF).

Routed repair
-------------

The routed repair stage took setup from -49.8 ps to -17.4 ps (8 endpoints,
85 ps in all, ``scan_out[1]`` worst) and changed 197 cells, which sends the
whole block through detailed route again. Its slew repair found only 3 of
the misses, because it ran on wire load models rather than on the SPEF::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0034] Found 3 slew violations.

The second detailed route could not end in the time left, so the run was
stopped, and fill, the final database, the GDS, the final report and
sign-off were not run on the top. The figures rest on the SRAM's
typical-only view, so they are estimates.

Flat timing on the routed levels
--------------------------------

The flat timing script was run on a netlist written from this route and on
the routed repair's extraction, with the group's final netlist and extracted
parasitics on all four copies (func mode). The top's wires are those of the
first route, before the routed repair.

================================= ============== ==============
Flat, func                        SS             FF
================================= ============== ==============
Setup WNS                         -89.1 ps       +46.0 ps
Setup TNS                         -9,891.0 ps    0.0 ps
Hold WNS                          +32.5 ps       +9.4 ps
Insertion, worst sink             484.9 ps       331.1 ps
Group pins                        218 to 220 ps  154 to 156 ps
Group, pin to latest register     247 ps         172 ps
Spine to group skew, mean         -4.4 ps        +25.0 ps
Spine to group skew, largest      -35.8 ps       +49.8 ps
Group to spine skew, mean         -7.8 ps        -26.4 ps
Group to spine skew, largest      +41.6 ps       -46.3 ps
================================= ============== ==============

Insertion across both levels stays within 600 ps at both corners, the worst
sink being the configuration master's ``waiting_q``, behind two clock gates.
The mean skew between the levels is within 8 ps at SS and about 25 ps at FF,
where the group registers run late, as the estimate of match resolve 09
showed. The worst flat setup path, from ``scan_in[6]`` into a lower group's
first chain register (-89.1 ps), is about 90 ps worse than the top's own
timing on the group's view shows for that pin; the gap was not traced. The
worst record path is -59.2 ps flat against -49.8 ps on the view.

Early sign-off
--------------

``signoff run signoff/match_resolve.toml --early build/match_resolve/5_2_drt.odb``
(out folder signoff_top_01) passed lock, placement (taps), constrained,
exceptions and sdc, which is all that an early run judges::

    SIGNOFF PARTIAL match_resolve (not signed off): 5 passed
