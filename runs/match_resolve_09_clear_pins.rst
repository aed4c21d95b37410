Match resolve 09: the floorplan with clear pins, and a flat estimate
=====================================================================

The top was built again from synthesis with the pins and the sensor clear of
the straps (match resolve 08). The tree came out as before, 3 ps later at
the group pins because the sensor's keep-out, beside which the trunk's last
station stands, moved::

    clock: group pins 224.4 ps, group registers 418.4 ps, spine registers 414.5 ps after 5 delay buffers
    clock: 8 repeaters on the group scan outputs

=================================== ========== ========== =========== ==========
Stage (run match_resolve_09)        WNS (ps)   TNS (ps)   Hold (ps)   Overflow
=================================== ========== ========== =========== ==========
Detailed placement, ideal clocks    -39.0      -77.6      n/a         n/a
Tree, repaired                      -22.0      -227.9     +13.7       n/a
Global route, before repair         -76.5      n/a        -10.6       0
Global route, repaired              -22.5      -1,038.2   +14.0       0
=================================== ========== ========== =========== ==========

Global route met no overflow, but left 465 endpoints below zero, against 6
in match resolve 07. Most are record paths from a group's ``record_valid``
through the merge crossbar into the result registers, and the crossbar's
clock gate enables::

    245.1  245.1   clock network delay (propagated)
    493.0  738.2 ^ u_group1/record_valid[3] (table_group)
    ...
   1251.6   data arrival time
    400.0 1289.0   clock network delay (propagated)
    -13.5   slack (VIOLATED)

The trunk was timed stage by stage on this global route, with the placement
estimate and with the global route estimate:

=============================== ================= ==================
Clock arrival at SS             Placement (ps)    Global route (ps)
=============================== ================= ==================
Trunk station 3 (die centre)    161.9             174.5
North branch buffer             223.6             233.8
South branch buffer             223.6             227.0
Upper group pins                236.5             245.4
Lower group pins                236.5             238.7
Last spine delay buffer         144.1             156.1
=============================== ================= ==================

The trunk script balances the spine on the placement estimate, so the 9 to
12 ps that the routed estimate adds to the trunk's long wires, and the 7 ps
by which the north branch now trails the south one, fall on every path out
of an upper group. The trunk's last station stands 17 um west of the spine's
middle, beside the sensor's keep-out, so both branches take a detour. In
match resolve 07 the upper group pins read 230 ps at global route; the 15 ps
between the runs was not traced further, and the result pins' new positions
may add to it.

Flat estimate
-------------

The flat timing script was run on this global route's netlist with the
placement estimate of the top's wires and the group's extracted parasitics
on all four copies (``scripts/flat_timing.tcl``, func mode).

================================= ============== ==============
Flat, func (estimate)             SS             FF
================================= ============== ==============
Setup WNS                         -59.7 ps       +70.1 ps
Hold WNS                          +33.5 ps       +11.4 ps
Insertion, worst sink             491.0 ps       339.0 ps
Group pins                        239 ps         167 ps
Group, pin to latest register     247 ps         171 ps
Spine to group skew, mean         -0.5 ps        +29.9 ps
Spine to group skew, largest      33.5 ps        55.2 ps
Group to spine skew, mean         -12.0 ps       -31.9 ps
Group to spine skew, largest      -35.8 ps       -54.4 ps
================================= ============== ==============

Insertion stays within the 600 ps limit at both corners. The balance holds
at SS, where the trunk script measures it, but at FF the group registers
run about 30 ps after the spine's, because the spine's BUFx2 delay chain
speeds up less than the group's own tree. The group's views carry a latency
for SS only, so the trunk cannot balance the fast corner. The worst setup
paths in the flat run are the scan paths into a lower group (``scan_in[6]``,
-59.7 ps) and out of an upper one (``scan_out[1]``, -42.3 ps).

The shift mode was not run flat. The top's figures rest on the placement
estimate and the SRAM's typical-only view, so all of them are estimates.
