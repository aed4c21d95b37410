Table group 13: SRAM clock gates, chains by clock leaf and the grid beside the SRAMs
===================================================================================

Why the group was built again
-----------------------------

The sign-off power of table group 10 charged each SRAM 3.18 mW, 12.7 of the
group's 19.1 mW, because the SRAM's view charges every clock edge whatever
its chip enable. Each macro wrapper now gates its SRAM's clock with the chip
enable (commit 3262289), so the group was built again from synthesis. The
same rebuild takes the fixes that the first full pass called for:

- The SRAM clock gates stand where the SRAM clock pins stood on the trunk:
  the branch at the clock port drives each gate, and each gate (ICGx4) sits
  beside its SRAM's clock pin.
- Once the tree is built, each scan chain is walked again leaf by leaf
  (``flow/scan_restitch.tcl``).
- The flow picks the port budgets' reference register on estimated wires,
  as sign-off picks it on extracted ones. Before, it was picked on bare
  wires, and on the clock tree of table group 12c it lay 10 ps before the
  mean at both corners.
- A strap pair feeds the rows beside each SRAM column (below).
- 188 spare cells and 34 tie cells, kept 10 um clear of the pins.

Two runs were stopped at global route to judge them: 13a without spares and
with a buffer ahead of each SRAM clock gate, and 13b with everything above.

Hold buffers
------------

Table group 12c had 2,362 hold buffers after global route. Counting them by
what each chain feeds (``make table_group-hold-buffers``) showed where they
went. Of 2,839 scan links, 998 joined two flip-flops on one clock leaf and 3
of those needed a buffer. 771 of the 1,839 links across leaves needed one.
The chains now cross leaves 340 times in place of 1,840::

    scan: chain 0 holds 1419 flip-flops, links across clock leaves 961 before and 181 after
    scan: chain 1 holds 1420 flip-flops, links across clock leaves 879 before and 159 after

In 13a each SRAM gate took the branch through a buffer of its own (43.9 ps
at FF), and the SRAM inputs took hold buffers where 12c had none: 93 fed
SRAM pins directly and 188 chains ended at the inverters ahead of them. 13b
drives the gates straight from the branch.

==================== ======================= =======================
Class                table_group_12c (GRT)   table_group_13b (GRT)
==================== ======================= =======================
Scan inputs          1,098                   177
Slot inputs          492                     480
Configuration inputs 173                     129
Other inputs         6                       5
SRAM inputs          0                       63
Other                593                     570
All                  2,362                   1,424
==================== ======================= =======================

13a had 1,795. The slot inputs still take a third of the buffers, and they
sit in the pin patch where table group 12c's detailed route spent its last
30 iterations. Their 160 port registers clock 14.5 ps (SS) and 16.4 ps (FF)
after the mean of all registers, against which the input -min of 0 counts,
and with the uncertainty, the hold time and the 15 ps margin each needs about
three buffers.

The group's reference and the top's
------------------------------------

Measured on the clock tree of 13a, the BUFx2 that the group's own SDC puts on
its clock port adds 62 ps at SS and 27 ps at FF to every register's arrival
(mean 240.3 ps with it, 178.4 ps without it, at SS). The view is written
without the driver, so the top and the group count from the same registers.
At FF on the top of match resolve 12, the earliest slot or configuration bit
reaches a group 13.6 to 27.9 ps before the group's reference, so the group
has no room for a positive input -min. The top's hold repair meets that
difference through the view's hold arcs.

Grid
----

``make table_group-grid-drop`` solves both rails on the global route, with
every SRAM clock at the full rate (each macro read in every cycle) and data
at a tenth of the clock. On table group 12c the worst node sat at the row
ends east of an SRAM column: the strap nearest that edge lies in the SRAM's
halo and meets no rail, so the rails ran 2.2 to 2.4 um to their first
strap, where the 2.7 um pitch otherwise feeds a rail from both sides at most
1.35 um away. A strap pair now starts at each of those row ends.

=========== ======== ================ ================ ================
Run         Power    VDD worst drop   VSS worst drop   Worst node
=========== ======== ================ ================ ================
12c         27.8 mW  0.38%            0.50%            row end east of SRAM column
13a         27.8 mW  0.33%            0.30%            row end east of SRAM column
13b         27.7 mW  0.23%            0.23%            clock buffers mid block
=========== ======== ================ ================ ================

These are estimates on placement parasitics at the typical corner, with a
flat activity, and not the sign-off figure.

Global route
------------

=================================== ========== =========== =============
Figure                              12c        13a         13b
=================================== ========== =========== =============
Setup before repair (ps)            -21.1      -44.6       -30.2
Hold before repair (ps)             +11.6      -26.5       +8.5
Setup after repair (ps)             +14.0      +11.4       +20.0
Hold after repair (ps)              +13.2      +7.9        +15.0
Usage (%)                           28.4       28.2        28.1
Overflow                            0          0           0
=================================== ========== =========== =============

13b's detailed route was stopped after two iterations (15,724 and 5,115
violations, against 16,803 and 5,876 for 12c), because flat timing had found
the port budgets short of the top's paths (commit f9278d2 and the
integration notes). 13c is 13b with the new budgets.

13c: new port budgets
---------------------

The configuration inputs now allow arrival 10 ps before the mean and the
acknowledge must be held 45 ps after it, so the configuration inputs took
more hold buffers, and the tighter output budgets cost setup before repair:

=================================== =============== ===============
Figure at global route              13b             13c
=================================== =============== ===============
Setup before repair (ps)            -30.2           -26.2
Hold before repair (ps)             +8.5            -6.6
Setup after repair (ps)             +20.0           -0.1
Hold after repair (ps)              +15.0           +11.9
Hold buffers                        1,424           1,569
Configuration input hold buffers    129             182
Drop estimate VDD / VSS             0.23% / 0.23%   0.22% / 0.31%
Usage (%)                           28.1            28.4
=================================== =============== ===============

13c's detailed route was stopped after 8 iterations at 964 violations
(12c had 569 at that point). At iteration 5, 1,188 of its 1,342 violations
lay in one 11 x 16 um patch beside the slot pins, which held 686 hold
buffers and 130 input buffers::

    5_2_drc.rpt-5.rpt 1342 [('Lef58EolKeepOut', 602), ('Short', 332), ...]
       [((88, 110), 1188), ((80, 110), 63), ((88, 120), 36), ...]

13d: the kit's delay cells for hold
-----------------------------------

The kit's hold buffers (HB1xp67 to HB4xp67) fall under the flow's ban on
fractional drive strengths, so hold repair had only BUFx2. At FF, HB4xp67
gives about 36 ps where BUFx2 gives 13 ps, in 1.4 times the area. The flow
now frees the HB cells for hold repair alone (proc ``repair_hold``), and 13d
is 13c with that change.

=================================== =============== ===============
Figure at global route              13c             13d
=================================== =============== ===============
Setup before repair (ps)            -26.2           -27.6
Hold before repair (ps)             -6.6            +8.9
Setup after repair (ps)             -0.1            -0.9
Hold after repair (ps)              +11.9           +8.5
Hold cells                          1,569           616
Slot input hold cells               505             165
Configuration input hold cells      182             44
Scan input hold cells               167             126
SRAM input hold cells               38              47
Other                               672             233
Usage (%)                           28.4            26.9
Drop estimate VDD / VSS             0.22% / 0.31%   0.22% / 0.31%
=================================== =============== ===============

The hold repair stopped short of its 15 ps margin (RSZ-0064), at +8.5 ps,
which the routed repair takes up.

Detailed route of 13d
---------------------

The detailed route ended with no violations after 12 iterations and 46.7
minutes of routing at 8 threads (5 hours 24 minutes of CPU), where 12c had
needed 47 iterations and 181 minutes::

    Number of violations = 12697, 3248, 2601, 258, 59, 51, 25, 13, 9, 6, 6, 0
    route: 0 violations in build/table_group/reports/5_2_drc.rpt

=================================== ========== ========== ==========
Detailed route                      12c        13c        13d
=================================== ========== ========== ==========
Violations after iteration 0        16,803     17,289     12,697
Violations after iteration 5        828        1,342      51
Iterations to none                  47         stopped    12
Minutes at 8 threads                181        stopped    47
=================================== ========== ========== ==========

Routed repair of 13d
--------------------

On the extracted wires of the detailed route (its own extraction session,
``flow/extract.tcl``), setup missed by 28.9 ps at SS on 19 endpoints, the
worst at ``cfg_rdata[4]`` against the new 0.65 output budget, and hold met
by 5.3 ps. No port register lay more than 30 ps from the port registers'
mean (267.6 ps at SS). The repair changed 27 cells (18 flavour swaps and two
buffers removed, 12 of them swapped in place), and on its estimate setup met
by 10.4 ps. The first two tries of the incremental global route stopped
with GRT-0703 in the first setup move (the second with pin swaps skipped),
so the incremental route now starts after the repair, and only the wires of
20 nets were removed.

The detailed route over the kept wires had 571 and then 436 violations in
its first two iterations, and then stopped on a pin without access
(``g_macro[2].u_macro.access_data[56]/SE``, DRT-1231). The stage removed
the wires of the 71 nets over that cell and routed again, and that second
round had 1,296 violations after its first iteration. The first route of
the same placement had been clean in 12 iterations, so the round was
stopped, and the group's routed repair now routes every net again from its
guides after the repair (``flow/table_group/eco_settings.tcl``), as before
table group 13, while the top keeps the incremental route. The routed
repair of 13d was started again that way at 05:59 UTC. Its detailed route
was clean after 10 iterations and 51 minutes (12,567, 3,202, 2,886, 247, 17,
9, 9, ..., 0 violations), but 7 nets were left open::

    [ERROR FLW-0043] the design has unrouted nets

They were the nets of the 7 buffers of the repair's slew repair, made before
the incremental global route started, which gave them no guides. Where
every net is routed again, the stage now routes the whole block globally
again, and every level stops before detailed routing on a net with neither
wires nor guides. The third try (06:55 UTC) routed every net, clean::

    route: 0 violations in build/table_group/reports/5_3_drc.rpt, 20988 nets routed again
    worst slack max -61.69
    worst slack min -1.82

Sign-off of 13d
---------------

``make signoff-table_group`` then ran fill, the final database, the views
and a whole sign-off run (out folder build/signoff/table_group, a copy in
/var/cache/match_resolve/signoff_group_13d)::

    SIGNOFF FAIL table_group (not signed off): 24 passed; failed: ir, slack, clocks,
    electrical; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

IR and clocks fail only because their pending rows no longer match a miss.
The two figures that stopped table group 10 now pass, and the power fell by
the SRAM clock gate:

================================ ================ ================
Figure                           table_group_10   table_group_13d
================================ ================ ================
Static drop (worst rail)         0.70%            0.216%
Port register skew               49.0 ps          21.3 ps
Power, sustained workload        19.1 mW          11.13 mW
SRAM power per instance          3.17 to 3.19 mW  0.76 to 1.54 mW
Setup at SS                      +9.1 ps          -61.7 ps
Hold at FF                       +4.2 ps          -1.3 ps
Slew misses at SS                0                20 pins
Utilization                      53.6%            53.0%
================================ ================ ================

The setup miss is on 6 configuration read-back registers
(``u_config_port.macro_word[0]`` to ``cfg_rdata[7]_reg``) against the new
0.65 output budget, the hold miss on one scan input, and the slew misses
(worst 381.6 ps at ``g_macro[2].u_macro.access_data[9]/SI``) on nets that the
repair had mended on the route before. The repair met setup by 10.4 ps on
its estimate of the old route, and the whole route that followed it was
never timed by a repair: that is the cost of routing every net again, and
the reason the routed repair must become an ECO. Power and SRAM power are
estimates on the SRAM's typical view. The stress IR run and the top on
these views have not run.

The top on the old views
------------------------

To try the flow's changes at the top before the group's final views exist,
the top was built to global route on the views of table group 12c's first
detailed route (build folder build_top13, 4 threads). The chains crossed
leaves 256 times in place of 956, and the top's hold buffers fell from 1,747
(match resolve 12) to 1,093, of which the scan inputs took 195 in place of
856. Its global route repair ended at +20.8 ps setup and +15.0 ps hold.
