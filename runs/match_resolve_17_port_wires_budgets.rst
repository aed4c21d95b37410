Port wires and group budgets: the top's view check and flat budgets
====================================================================

What failed
-----------

On the signed-off pair (match_resolve_16 on table_group_13g), two of the
project's own checks missed. ``make check-views`` failed the top's view at
its first four scan inputs, at every corner::

    FAIL: setup at scan_in[2]: view -85.8 ps, netlist -93.9 ps, off by +8.1 ps (allowed 3.0 ps)
    FAIL: hold at scan_in[2]: view 197.9 ps, netlist 206.3 ps, off by -8.4 ps (allowed 4.1 ps)

and flat timing found three group inputs later than the group's budget at
func SS (``budgets.rpt``)::

    u_group1   rst_n                  max         588.8      577.9      -11.0      373.5 FAIL
    u_group0   rst_n                  max         586.6      577.9       -8.8      374.0 FAIL
    u_group2   slot_index[11]         max         503.1      497.8       -5.3      373.6 FAIL

Cause of the view miss
----------------------

``scan_in[0]`` to ``scan_in[3]`` sit on the north edge, and each drove 100 um
of wire (14.2 fF) to one BUFx3 beside the group's scan pins, 250 um up the
spine. The timing-driven placement had buffered that long wire at its far
end, and ``buffer_ports`` then passed over the port, because its one load
was already a buffer. No other input had a load more than 15 um from its pin
apart from ``test_mode``.

The view's setup and hold tables are timed with an ideal ramp at the port,
so they carry the wire's own delay (16.0 ps at 100 ps of slew). The level
above sees one pin capacitance of 14.2 fF and drives it as a lumped load,
and the netlist's driver, which sees the wire's resistance, gave the same
port 60.2 ps with no wire delay after it. The two differ by about 8 ps, the
sign of which moves setup and hold apart by the same amount, as the check
found. A single pin capacitance cannot model such a wire, so the fix is in
the layout and not in the view.

Cause of the budget misses
--------------------------

The top times each group through its view, whose setup at an input is the
group's own path from that pin. At ``rst_n`` that path had 224 ps to spare,
so the top's repair never looked at a reset path that ran through a BUFx2
with 133 ps of slew and six other stages. Flat timing holds every group
input to the budget of the group's own constraints (0.65 of the period at
``rst_n``), which the view does not carry.

Fix
---

- The detailed placement puts a buffer at the pin of every input whose loads
  lie more than 10 um away, once the design repair has built the scan
  enable's tree, and repairs again if it placed one. At the top that is
  ``scan_en``, ``scan_in[0]`` to ``scan_in[3]`` and ``test_mode``; at the
  group none, and the group's databases through the tree came out equal
  byte for byte.
- Before each setup repair at the top (detailed placement, tree, global
  route, each routed repair round), every group input whose budget is
  tighter than its view check gets a path delay bound that puts its
  required time at the copy's clock pin arrival plus the view's register
  latency plus the budget, less 15 ps. The margin covers the view's latency,
  6.6 ps later than flat timing's mean at u_group0, and the group's wire
  from the pin. The bounds are for repair only, so sign-off and the views
  take the constraints as written.

Run
---

The top was rebuilt from synthesis at commit 3d631e6 on the group of
table_group_13g (its views unchanged), at 8 threads, beside the clean
checkout's build, and signed off with ``signoff run`` in a folder of its
own. The detailed placement logged::

    ports: 6 inputs with loads beyond 10.0 um buffered at their pins: scan_en (13.3 um), scan_in[0] (101.6 um), scan_in[1] (101.1 um), scan_in[2] (101.5 um), scan_in[3] (101.2 um), test_mode (362.5 um)
    budgets: 828 group inputs bound to their budgets less 15.0 ps, worst slack -117.6 ps at u_group1/rst_n

and each later repair started from a better bound (-66.0 ps after the tree,
+6.2 ps at global route, +3.6 ps in the last routed round). The routed repair
took three rounds, as before.

=============================================== ===================== =====================
Figure                                          match_resolve_16      match_resolve_17
=============================================== ===================== =====================
Sign-off                                        PASS, 29 checks       PASS, 29 checks
Setup at SS, hold at FF (sign-off)              +14.0 ps, +11.4 ps    +13.4 ps, +10.9 ps
Port register skew, clock slew                  32.3 ps, 34.7 ps      35.8 ps, 34.1 ps
Static drop with the groups' current, power     1.37%, 52.7 mW        1.37%, 52.7 mW
View check, top, worst at ``scan_in[0..3]``     +8.1 / -8.4 ps, FAIL  -0.1 / -0.2 ps, PASS
View check, top, every pin                      7 misses a corner     PASS at SS, TT, FF
Flat setup func SS, hold func FF                +5.2 ps, +11.2 ps     +4.9 ps, +10.9 ps
Flat insertion at SS and FF                     482.2, 295.3 ps       488.0, 299.1 ps
Flat budget misses at func SS                   3 (inputs)            1 (an output)
``rst_n`` spare at u_group0, u_group1           -8.8, -11.0 ps        +63.3, +59.1 ps
``slot_index[11]`` spare at u_group2            -5.3 ps               +64.1 ps
=============================================== ===================== =====================

What is still open
------------------

Flat timing now misses one budget, at an output: ``scan_out[1]`` of u_group1
leaves the top 667.2 ps of the period against the group's 666.8 ps (0.75),
0.4 ps short, where match_resolve_16 had 9.9 ps to spare. The bounds cover
the group's inputs only, so nothing in the top's repair holds the paths
from a group's outputs to their budgets, and ``record_valid[2]`` of u_group1
has 2.5 ps left.

A bound through each group output to the core clock was tried in sta on this
run's extraction, and not committed. At register endpoints it read 20.7 to
20.9 ps below flat timing's spare, which is the 15 ps margin and about 6 ps
of model difference (``record_valid[2]`` of u_group1 -18.4 ps against +2.5 ps
flat). At the top's output ports it read nonsense: ``scan_out[1]`` of
u_group1 to ``scan_out[3]`` gave -435.5 ps against -0.4 ps flat, because
under a path delay bound the port's output delay loses the register
arrival that it counts from. With the top's mean register arrival added to
the bound at ports, ``scan_out[1]`` read -36.9 ps against -0.4 ps flat.
Every bound then reads 21 to 37 ps below flat timing, and the record paths
from ``record_valid`` are the top's critical paths (sign-off setup +13.4 ps
is on one of them), so holding them some 18 ps tighter could cost the top
its closure. The output bounds therefore wait for a run judged at global
route, with a margin taken from these offsets.

On this pair, the scan shift simulation passes on both levels, the
four-state simulation passes, and check_targets passes 12 of 12 (insertion
488.0 ps, sensor drop 0.240%, SLVT 9.9%). The top of this run is not the one
that the clean checkout of commit 323af13 signs off, so it is not released.
