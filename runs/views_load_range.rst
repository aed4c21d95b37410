Views load range: the input capacitance of the timing views
===========================================================

What failed
-----------

``make check-views view_levels=table_group`` on the final group of run
table_group_13g (the views that the top reads) failed at every corner, at
one pin::

    FAIL: hold at scan_en: view 176.4 ps, netlist 185.3 ps, off by -8.9 ps (allowed 3.7 ps)
    FAIL: hold at scan_en: view 141.4 ps, netlist 148.3 ps, off by -6.8 ps (allowed 3.0 ps)
    FAIL: hold at scan_en: view 125.3 ps, netlist 129.4 ps, off by -4.1 ps (allowed 3.0 ps)

(SS, TT and FF.) Every other setup, hold and clock-to-output figure lay
within the tolerance. The record of the early derate (views_early_derate)
had seen the same pin miss by 9.1 ps on the group of run table_group_10.

Cause
-----

The hold path from ``scan_en`` to ``rst_n_q/SE`` was reported on both
sides with the check's own settings (the SDC's driving cell, input delay 0):

============================ ============== ==============
Falling ``scan_en``, SS      Netlist        View
============================ ============== ==============
Load on the port             11.26 fF       14.81 fF
Slew at the port             66.8 ps        79.3 ps
Arrival at the port          30.17 ps       37.69 ps
Hold requirement             215.52 ps      214.14 ps
============================ ============== ==============

The hold table of the view is within 1.4 ps of the netlist. The difference
is the driver: the netlist's port net has a load of 9.36 to 12.91 fF of
pins and 1.90 fF of wire, since the kit's cells give each input pin a
capacitance range, and the early path takes the low end. write_timing_model
writes one capacitance per input, the high end (14.81 fF), so the level
above drove the view's pin 7.5 ps slower on its early path, and the view's
hold at ``scan_en`` was that much short of the netlist's. The same holds for
every input with a wide range; ``scan_en`` has the widest, four of its
eight loads being BUFx16f inputs (1.53 to 2.18 fF each).

Fix
---

flow/views.tcl now writes each input's ``rise_capacitance_range`` and
``fall_capacitance_range`` from the session's low and high load of its net
(pins and wire), beside the written capacitance, and stops when an input
with a load gets no range or the high end differs from the written figure.

Result
------

The group's views were written again with the new script from the same
final database, at SS and FF, one corner a session, into a scratch folder,
and checked against the same netlist and parasitics::

    views: 210 inputs given a load range, whose high end lies at most 0.0000 fF from the written capacitance
    check_views: hold    209 pins within the tolerance,    0 outside, largest difference -0.6 ps at scan_en
    check_views: table_group SS PASS
    check_views: hold    209 pins within the tolerance,    0 outside, largest difference -0.5 ps at slot_index[69]
    check_views: table_group FF PASS

TT was not written again by hand; make check-views runs it with the views
that make builds. The change alters the views that the top reads, so the
top builds again from its floorplan.
