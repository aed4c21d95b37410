Match resolve 11b: routed repair, final database and the top's first whole sign-off run
========================================================================================

The routed repair of match resolve 11 was run again from the detailed route
of match resolve 10, on the views of the group's first route (not those of
table group 10), with commit 9b462c3 of the flow. It read the extracted
wires, balanced no port register, and changed 384 cells::

    worst slack max -49.82
    worst slack min 9.38
    clock: clk reaches 697 port registers at 431.9 ps on average
    clock: 0 port registers moved to another clock net
    [INFO RSZ-0034] Found 18 slew violations.
    [INFO RSZ-0051] Resized 410 instances: 161 up, 1 up match, 0 down, 248 VT
    eco: 384 cells changed, 1092 nets changed

Its detailed route from the kept guides ended with no violations (about 70
minutes on 8 threads), and fill, the final database, the GDS and the final
reports followed. The final reports, each corner and mode alone::

    func_ss_wns_ps -66.4     func_ss_tns_ps -10163.9    func_ss_hold_ps 38.1
    func_tt_wns_ps 60.1      func_ff_hold_ps 5.6
    ir_vdd_pct 1.29          ir_vss_pct 1.29

The repair's estimate had reached -17.4 ps; on the second route's own
extraction the record paths came out 17 ps worse than before the repair.

Whole sign-off run
------------------

``signoff run signoff/match_resolve.toml -j 6`` (out folder signoff_top_02,
about 40 minutes)::

    SIGNOFF FAIL match_resolve (not signed off): 7 passed; failed: gatesim,
    equiv, rtl, placement, macros, grid, routing, antenna, power, ir, corners,
    parasitics, sdc, constrained, exceptions; open: structure, crossings, drc,
    lvs, slack, clocks, electrical, levels, record

Every check in the "failed" list failed only because its pending row, which
said the final database did not exist yet, had nothing left under it: gate
simulation, equivalence, RTL comparison, placement, macros, grid, routing,
antennas, power, IR drop, corners, parasitics and the three SDC checks pass
on the top. Sign-off's figures: 20,680 placed cells, 80.6% utilization,
377,130 um of wire, power 9.99 mW on the workload (the groups' own power is
not in it, since their views carry none and no run of the group was given),
static drop 1.09%, insertion 403 ps at SS, port skew 14.8 ps.

What failed on its own:

======================= ===================================================================
Check                   Finding
======================= ===================================================================
slack                   setup -66.4 ps at SS on 418 of 3,644 endpoints, from
                        ``u_group0/record_valid[3]`` to the result registers; -17.6 ps
                        at ``scan_out[1]``
electrical              3 pins at SS, 4 at FF over 320 ps of slew, worst 326.0 ps
clocks                  6 of 1,376 clock pins over 60 ps of slew at TT, worst 204.0 ps at
                        ``u_config_master.waiting_q/CLK``
structure               3 unread inputs: ``apb_paddr[1:0]``, ``apb_penable``
crossings               1,317 crossings with no entry
drc, lvs                the two mirrored groups were not at their places in the GDS
levels                  no run of the group had judged the group layout
======================= ===================================================================

Diagnosis and fixes
-------------------

- The mirrored groups: the stream gave the layout reader the group's LEF by
  a path relative to the project, and the reader counts relative paths from
  the DEF's folder. It warned ``Macro not found in LEF file: table_group -
  creating dummy macro`` and placed a macro of no size, so each mirrored copy
  stood at x = 146.448 um instead of 243.216 um, over the spine's cells; the
  DRC markers (ACTIVE, LIG, LISD and M1 spacing) lie in that overlap. The
  stream now makes every LEF path absolute and stops on a missing LEF or a
  master that no LEF defines (commit 80bb95a); both stops were
  seen on a bad input. The re-streamed layout of this run puts the mirrored
  copies at 146.448 to 243.216 um, and ``signoff run --only drc,lvs`` on it
  (out folder signoff_top_03_restream) passes both; only their stale pending
  rows failed::

      FAIL  lvs          7 of 8 items passed, 190 s
              fail pending/*: nothing fails under the pending row match_resolve:lvs: remove the row
      FAIL  drc          3 of 4 items passed, 622 s
              fail pending/*: nothing fails under the pending row match_resolve:drc: remove the row
              note: 85792 markers lie in 17 rules that stock blocks break too, and are not judged
- The clock slew: the tree builder drove six configuration master registers
  from a buffer 116 um south of them in the narrow spine. The top's trunk
  script now buffers clock wires over 60 um before its delay chain
  balances the spine (commit ed3db63). On the placement of match resolve 10
  that took the worst clock slew from 154.3 ps to 47.0 ps and the spine's
  mean arrival up by 35 ps, which the delay chain absorbs; 40 um added
  95 ps. The tree builder's own ``-distance_between_buffers`` and cluster
  diameter changed nothing at the top.
- Crossings and unread inputs: the handshakes, reset synchronizers and held
  words are now listed (commit 9673335). ``--only crossings,structure`` on
  this run's netlist passes them; only the stale pending rows failed.
- Slack: the group's budgets now give ``record_valid`` and ``scan_out`` a
  quarter of the period (table group 12). The top has to be built again on
  the new group's views.

Figures rest on the SRAM's typical-only view and the views of the group's
first route, so they are estimates, and the top is not signed off.

Flat timing and targets on the final databases
----------------------------------------------

``make flat-timing`` was run on this run's final netlist and SPEF and on the
final netlist and SPEF of the group that its views came from (the group's
first route), each mode and corner in a session of its own::

    flat_timing: setup WNS -98.9 ps, TNS -14851.6 ps        (func SS)
    flat_timing: hold WNS 32.5 ps, TNS 0.0 ps
    flat_timing: insertion at most 490.4 ps at u_config_master.waiting_q/CLK (limit 600.0 ps)
    flat_timing: spine to group setup, 828 endpoints, worst slack -98.9 ps from scan_in[6] to u_group3/g_table[1].u_entry_select.word[94]/SI
    flat_timing: group to spine setup, 596 endpoints, worst slack -76.5 ps from u_group0/g_table[3].u_extractor.record_valid/QN to result_meter[41]_reg/D
    flat_timing: spine to group skew, capture minus launch, over 820 register pairs: mean -4.1 ps, largest -40.0 ps
    flat_timing: group to spine skew, capture minus launch, over 579 register pairs: mean -6.7 ps, largest 45.8 ps
    flat_timing: func FF PASS  (setup +36.9 ps, hold +5.6 ps, insertion 336.5 ps)
    flat_timing: shift SS PASS, shift FF PASS
    flat-timing: FAIL

The scan input path is the one traced above: the top's wire reaches the
lower group's scan pin with 533 ps of slew, which the view's scalar setup
does not see; the group's views now carry a 100 ps slew limit on every data
input. ``scripts/check_targets.tcl`` on the same pair, with this run's IR
files and the SRAM power of the run table_group_10 sign-off (the group of
this pair had no power run of its own), passed all nine targets; the SRAM
power is reported rather than judged, and its note says the view's 3.18 mW
per macro lies 1.18 mW above the specification's 2.0 mW::

    check_targets: group utilization                    53.45%                     53.0% +-1.0            PASS
    check_targets: top channels                         10.800 um (u_group0 south) at most 12.0 um        PASS
    check_targets: SLVT share, all (4 groups)           10.7% of 107324            at most 35.0%          PASS
    check_targets: clock insertion                      490.4 ps (func_ss)         at most 600.0 ps       PASS
    check_targets: sensor supply drop, VDD              0.156% (1.09 mV, 1 nodes)  at most 1.0%           PASS
    check_targets: sensor supply drop, VSS              0.179% (1.25 mV, 1 nodes)  at most 1.0%           PASS
    check_targets: SRAM power                           3.18 mW mean, 3.19 max, 4  reported, spec 2.0 mW  PASS
    check_targets: PASS (9 targets)

The drop at the sensor leaves out the groups' current, as sign-off's power
run did, so it is low.
