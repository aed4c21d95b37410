Top with the group outputs held, to its final database
=======================================================

What was open
-------------

Flat timing on the pair of match_resolve_17 and table_group_13g met every
group input budget but missed the output budget of ``scan_out[1]`` of
u_group1 by 0.4 ps. The flow now moves each group output's late
clock-to-output arc to the latest arrival that its budget allows, from the
tree on (record match_resolve_18). That build was stopped in its routed
repair, so no final database of this flow existed.

Run
---

The top of commit 9a550b0 was built at 8 threads, at low priority, on the
group of the clean run of commit c95cb11, whose 17 recorded sign-off figures
equal those of table_group_13g. The group's flow has not changed since that
commit, and the clean make signoff of 9a550b0 started beside this build
rebuilt the group byte for byte: its ``6_final.odb`` and its detailed route
equal that run's, and its sign-off gave SIGNOFF PASS (28 checks) with the
same 17 figures. This top's global route and detailed route also came out
byte for byte equal to those of build match_resolve_18.

Every stage from the floorplan on ran again, because the output budgets
changed the stamps. The routed repair took two rounds. The budget lines of
the repair's last timing, before the patch, read::

    budgets: 828 group inputs bound to their budgets less 15.0 ps, worst slack -1.4 ps at u_group2/scan_in[1]
    budgets: 2432 clock-to-output arcs of the group outputs moved to their budgets with 2.0 ps of margin, worst slack 21.4 ps at u_group1/scan_out[0] fall

The input bounds keep 15 ps in hand, so -1.4 ps there is still 13.6 ps
inside the group's budget.

Flat timing and the view check
------------------------------

``make flat-timing`` and ``make check-views`` were run on this build with
its own scripts. Flat timing passes in both modes at SS and FF, and every
timed group port meets its budget. From ``build/flat/logs/func_ss.log``::

    flat_timing: setup WNS 10.9 ps, TNS 0.0 ps
    flat_timing: insertion at most 481.5 ps at cfg_wdata[103]/CLK (limit 600.0 ps)
    flat_timing: group to spine setup, 596 endpoints, worst slack 12.0 ps from u_group1/g_macro[3].u_macro.ram_row[6]/QN to scan_out[3]
    flat_timing: every timed group port meets its budget (budgets.rpt)
    flat_timing: func SS PASS

The worst setup path lies inside the groups (``record_action[19]_reg/D``,
10.95 ps on every copy), as in the group's own sign-off. The tightest
output budgets are ``scan_out[0]`` of u_group0 and u_group1 (1.3 and 1.6 ps
to spare at func SS) and ``scan_out[1]`` of u_group1 (4.8 ps), which
match_resolve_17 missed by 0.4 ps. The tightest ``-min`` budgets at func FF
are ``slot_index`` pins of u_group1 with 8.0 ps to spare.

==================================== ======================= =======================
Flat timing                          match_resolve_17        match_resolve_19
==================================== ======================= =======================
func SS setup, hold                  +4.9 ps, +31.1 ps       +10.9 ps, +33.8 ps
func FF setup, hold                  +150.1 ps, +10.9 ps     +146.5 ps, +11.2 ps
Insertion, SS and FF                 488.0 ps, 299.1 ps      481.5 ps, 294.0 ps
Group ports short of their budget    1 (scan_out[1], 0.4 ps) 0
Least output budget spare, func SS   -0.4 ps                 +1.3 ps
==================================== ======================= =======================

The view check passes at SS, TT and FF. At FF, for example::

    check_views: setup   225 pins within the tolerance,    0 outside, largest difference +0.4 ps at hit_index[38]
    check_views: late    582 pins within the tolerance,    0 outside, largest difference -1.8 ps at apb_prdata[17]
    check_views: match_resolve FF PASS

Sign-off
--------

``signoff run signoff/match_resolve.toml --record`` on this build, with the
sign-off of the clean run's group beside it, gave SIGNOFF PASS (28 checks;
lock, frozen, antenna, rebuilt, faults and record not applicable) and wrote
the top's rows in runs/signoff.csv::

    SIGNOFF PASS match_resolve: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

=================================== ===================== =====================
Top sign-off                        match_resolve_17      match_resolve_19
=================================== ===================== =====================
Setup at SS, func                   +13.4 ps              +11.5 ps
Output setup at SS, func            not recorded          +33.4 ps
Hold at FF                          +10.9 ps              +13.3 ps
Port register skew at SS (clk)      35.8 ps               33.2 ps
Static IR drop, worst rail          not recorded          1.37% (VSS)
Power on the workload, TT           52.7 mW               52.7 mW
=================================== ===================== =====================

check_targets on the two sign-off results passes its 12 targets (top
channels 10.8 um, SLVT share 9.9%, insertion 481.5 ps, sensor drop 0.241%,
SRAM power 0.76 to 1.54 mW). Every timing and power figure through the SRAM
rests on its typical-only view, so it is an estimate.

The first ``--record`` run failed ``levels``::

    fail table_group: no run of its own has judged this GDS; see 'signoff help levels'

because this build's group GDS had been streamed in the earlier run, and
its header dates differ from those of the clean run's GDS, which the group's
sign-off judged (1,160 bytes differ, all of them in the date fields). Its
power also fell back to the group's Liberty (8.1 mW). The clean run's group
GDS was put in place and the run repeated, which gave the result above.

What was not checked here
-------------------------

This build is not the clean run of a checkout, since its group came from an
earlier run. The clean make signoff of 9a550b0 builds the same top from
nothing, and runs.csv says whether it finished and what it gave.
