Match resolve 05: first clock tree of the top
==============================================

The top was built again from its floorplan on the routed group's views and
taken through the clock tree with the trunk of commit 7057dec. The tree
builder made the spine's own tree with the four group clock pins taken off
it, and the trunk script hung those pins back on four BUFx16f stations down
the spine and one branch buffer for each pair of groups. A chain of five
BUFx2 delay buffers on the spine's root then brought the spine registers to
the groups' total arrival::

    clock: trunk of 4 buffers from the port to the die centre
    clock: group pins 221.5 ps, group registers 415.5 ps, spine registers 410.9 ps after 5 delay buffers

The group registers' arrival is the trunk's arrival at the group pins plus
the 194.0 ps register latency that the group's slow timing view gives. The
views carry no fast-corner latency, so the balance at FF was judged from the
spine's own arrival and the view's clock tree arcs only.

Clock arrival
-------------

Each corner was timed alone on the placement estimate of the tree.

=============================== ========== ==========
Clock arrival (clk)             SS (ps)    FF (ps)
=============================== ========== ==========
Group clock pins                218 to 219 143
Spine registers, mean           414.0      260.6
Spine registers, 1% to 99%      395 to 441 247 to 277
Spine registers, extremes       393 to 456 246 to 304
=============================== ========== ==========

The spine's mean lies 1.5 ps before the groups' registers at SS. At FF the
view's clock tree arcs scale by about 0.71, which puts the group registers
near 280 ps, about 20 ps after the spine. The latest spine registers are the
configuration master's, behind two clock gates. Insertion to the group
registers is about 230 ps to the pin plus the group's own 251 ps, so about
480 ps, within the 600 ps limit. Flat timing has not been run on this tree.

Repair
------

============================== ========== ========== ===========
Stage (run match_resolve_05)   WNS (ps)   TNS (ps)   Hold (ps)
============================== ========== ========== ===========
Detailed placement, ideal      -40.1      -78.5      n/a
Tree built, before repair      -167.0     n/a        -69.6
After repair, SS and FF        -61.0      -442.1     +13.6
SS alone                       -57.2      -434.6     n/a
FF alone                       +52.6      0.0        +13.6
============================== ========== ========== ===========

Hold repair inserted 1,853 buffers, most of them on scan inputs between
neighbouring spine registers, whose arrivals spread over 60 ps. The worst
setup paths at SS after repair were these::

    scan_out[3] (output)                  865.32  922.54  -57.22 (VIOLATED)
    u_merge.g_bus[2].u_record_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1108.41 1138.45  -30.05 (VIOLATED)
    result_stateful[53]/D (SDFHx1_ASAP7_75t_L) 1215.59 1224.17   -8.58 (VIOLATED)

The scan output path starts at an upper group, whose own arc from clk to
``scan_out`` takes 462 ps, and crosses about 270 um of spine to its pin on
the south edge, so the top's wire has about 170 ps in all. The rest are
record paths from the groups into the merge crossbar. The figures rest on the
placement estimate and on the SRAM's typical-only view, so they are
estimates.
