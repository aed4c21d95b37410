Match resolve 14: the merge's record paths on early views
=========================================================

The top was built in a build folder of its own, with 6 threads, on timing
views written from the detailed route of table_group_13f, before the group's
routed repair. It shows where the top stands before the group is finished.
Make builds the top again from the group's final views, so these figures
are not the top's sign-off. Every figure rests on the SRAM's typical-only
view, so it is an estimate.

Worst paths
-----------

The first build (match_resolve_14, commit 013db58) was clean after its
detailed route, and on its extracted wires it read::

    worst slack max -31.63
    worst slack min 5.56
    result_meter[45]/D (SDFHx1_ASAP7_75t_L) 1211.95 1243.58  -31.63 (VIOLATED)
    result_meter[54]/D (SDFHx1_ASAP7_75t_L) 1213.59 1235.56  -21.97 (VIOLATED)
    result_action[22]/D (SDFHx1_ASAP7_75t_L) 1208.45 1228.45  -20.00 (VIOLATED)

Every failing path starts at a group's ``record_valid``, which leaves the
group pin at 540.7 ps. It passes the merge's request, priority and grant
(five gates, 847.9 ps) and then fans out through two buffers to the 66
field bits of its table on the bus, 200 ps in all, before the AND-OR select
reaches the result register at 1243.6 ps::

    2   32.5   29.3  334.9  540.7 v u_group1/record_valid[3] (table_group)
    2    2.3   43.1   55.4  847.9 ^ _19380_/Y (AND3x1_ASAP7_75t_R)
   35   40.8  115.4   54.0  902.4 ^ place6046/Y (BUFx5_ASAP7_75t_L)
   14   21.3  137.3   96.4 1050.4 ^ place6045/Y (BUFx2_ASAP7_75t_L)
    1    9.9  155.8   87.0 1202.3 ^ _21048_/Y (OR3x1_ASAP7_75t_R)

Fix
---

An invalid record has every field zero, so the merge now ORs the fields of
every table mapped to the bus, and the valid flags reach only the valid
register, the collision flag and the record gate's enable (commit e75570e).
While at most one mapped record is valid this gives the same bus as the
priority select. A collision, which only a configuration fault gives, now
carries the OR of the colliding records, and the interface says so. The
access run, which meets every pair of tables on every bus with known data,
fails the old merge against the new reference model and passes the new one.

=================================== ============= ============= ==========
Run (early views)                    GRT before    GRT after     Cell area
                                     repair (ps)   repair (ps)   (um2)
=================================== ============= ============= ==========
match_resolve_14, priority select    -23.52        +23.44        68,817
match_resolve_14b, OR of fields      +7.39         +24.16        68,650
=================================== ============= ============= ==========

Synthesis gave 1,707 um2 of top logic against 1,790, and the clock tree
step inserted 462 hold buffers against 489. Both detailed routes were clean,
and on their extracted wires, before any routed repair, they read:

=================================== ============ =========== ============
Detailed route, extracted            Setup (ps)   TNS (ps)    Slew misses
=================================== ============ =========== ============
match_resolve_14, priority select    -31.63       -238.96     10 pins
match_resolve_14b, OR of fields      -9.08        -16.63      none
=================================== ============ =========== ============

The record paths now meet, with the record gates' enables the nearest
(+0.44 ps at ``u_merge.g_bus[6].u_record_gate.u_icg/ENA``). The two
remaining misses are the enables of the slot map's clock gates::

    clone_1_u_spine_registers.u_slot_map1_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1092.18 1101.26   -9.08 (VIOLATED)
    clone_1_u_spine_registers.u_slot_map0_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1090.68 1098.23   -7.55 (VIOLATED)

Hold was +9.06 ps. No routed repair was run on either build.
