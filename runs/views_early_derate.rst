Views early derate: the clock-to-output of the group and top views
==================================================================

Cause
-----

Each level's Liberty view carries one clock-to-output arc per output edge,
written from the latest path with no derate. The level above times that arc
with its own early derate of 0.95, so hold through a view's output was timed
later than the level's netlist allows. The view check found it on 303 or
all 304 of the group's outputs, by corner, and on 574 of the top's 582.

The group's views were written again from the final database of run
table_group_10 with the current view script, one corner a session at 2
threads, into a build folder of their own. They came out byte for byte equal
to the views of the release set of commit 49d7fd1, and the view check of
commit 617a7c2 read them so::

    check_views: early     0 pins within the tolerance,  304 outside, largest difference +21.2 ps at scan_out[1]
    check_views: early clock-to-output is covered by an early derate of 0.891 on the view's cell (set by record_action[8])

The top's views are those of the same release set, from the final database
of run match_resolve_11b, and were not written again.

Fix
---

The top's constraints of both modes give the four group instances an early
cell derate of 0.88 in place of 0.95, and the integration notes ask the same
of the chip for every block instance. The view check times each view with
the early derate of its instances in the level above: the group's is read
from the top's constraints, and the top's is the one that the integration
notes give. The early clock-to-output now fails only where the view is
later than the netlist, because the late comparison holds the same arc both
ways.

The figure is the lowest ratio of the netlist's early clock-to-output to the
view's nominal arc, over every output, less about 0.01. With the group
derate in place, the top's netlist reaches its scan outputs through the
groups' views earlier than before, which moved the top's ratio at TT and FF.

============== ======= ======= ======= ========================================
Level          SS      TT      FF      Lowest at
============== ======= ======= ======= ========================================
table_group    0.891   0.897   0.900   record_action[8] (SS, TT), [56] (FF)
match_resolve  0.893   0.898   0.898   apb_prdata[20] (SS), scan_out[7] (TT, FF)
============== ======= ======= ======= ========================================

One figure serves every corner, because the constraints cannot pick a
derate by corner. Beyond an exact figure for each corner, 0.88 makes the
view's early arrival 4.0 to 4.6 ps earlier on average at the group's outputs
and 5.6 to 6.8 ps at the top's, at most 11.1 ps.

Results
-------

``make check-views`` and ``make check-faults-views`` were run on these views
with a build folder of their own, the stages before them taken as built.

======================== ================== ================================
Early clock-to-output    Before (0.95)      After (0.88)
======================== ================== ================================
table_group SS           304 outside        304 within, -18.1 to -3.7 ps
table_group TT           303 outside        304 within, -16.8 to -4.1 ps
table_group FF           303 outside        304 within, -16.3 to -4.1 ps
match_resolve SS         574 outside        582 within, -29.8 to -3.4 ps
match_resolve TT         574 outside        582 within, -22.5 to -3.5 ps
match_resolve FF         574 outside        582 within, -18.4 to -3.4 ps
======================== ================== ================================

The differences are the view's early arrival less the netlist's. The top's
before figures come from the view check run on that release set, on the
top's constraints without the group derate.

Sign-off's early run of the top, on the final database of run
match_resolve_11b, passed its sdc, constrained and exceptions checks, the
derate item at all three corners of both modes. Its constraints as read show
the derate on each group instance::

    set_timing_derate -cell_delay -early 0.880000 [get_cells {u_group0}]

Sign-off refuses ``--only`` beside ``--early``, so the whole early set was
run.

``make check-views`` still fails on what the derate does not touch. The
group misses hold at ``scan_en`` by 9.1 ps at SS and at four ``slot_index``
bits by up to 7.0 ps, setup at ``slot_index[9]`` by up to 6.6 ps, and the
late clock-to-output of ``cfg_rdata[5]`` lies 7.6 ps (TT) and 9.0 ps (FF)
below the netlist's. The top misses hold at ``scan_in[4]`` and
``scan_in[5]`` by 0.2 ps or less at SS. ``make check-faults-views`` passed.
The moved setup arc still fails the check, and the group's slow view timed
with 0.95 fails it on the early clock-to-output::

    FAIL: early at cfg_ack: view 359.1 ps, netlist 343.8 ps, off by +15.3 ps (allowed 6.9 ps)
    check-faults-own: view_weak_derate failed on its bad input, as it must

Flat timing reads the groups as netlists, where the new line's filter finds
no leaf instance. Flat timing of the pair of run match_resolve_11b wrote the
same reports with the new constraints as with those of commit 617a7c2, in
both modes at FF and in the functional mode at SS.

================ ============ ============
Flat, both runs  Setup (ps)   Hold (ps)
================ ============ ============
func FF          +36.9        +5.6
shift FF         +4592.4      +5.6
func SS          -98.9        +32.5
================ ============ ============

The group's budgets for that comparison came from the constraints before
commit f9278d2, because flat timing's budget reader stops on their
``-min -10``, so both runs also report budget misses of the old budgets.
The shift mode at SS was not run.

Hold at the top
---------------

Timed alone in the functional mode on the final netlist and parasitics of
run match_resolve_11b, with these group views, hold through the group
outputs lost 16.8 ps at FF and 25.8 ps at SS and still met. The shift mode
at FF lost the same 16.8 ps on the same path.

================== =================== ===================
Hold, top          FF (ps)             SS (ps)
================== =================== ===================
0.95               +37.4               +87.5
0.88               +20.6               +61.7
================== =================== ===================

The worst path runs from ``u_group1`` to ``u_config_master.waiting_q``. The
top was built on the views of the group's first route, not on these.

Not checked
-----------

The top was not built again on the new constraints, so what its hold repair
will do with the derate is not known. The figure rests on table group 10,
and the group's rebuild must pass the view check again.
