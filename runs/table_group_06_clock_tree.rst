Table group 06: clock tree and global route
============================================

The group's first clock tree was built on the placement of table group 05,
with the four SRAM clock pins taken off the tree and both the slow and fast
corners loaded for repair.

Tree
----

The tree builder put the 84 clock gates on a tree of their own and the 431
ungated flip-flops on another, which it delayed by five buffers to meet the
gated branches. At the slow corner, with placement parasitics, the 2,839
scan flip-flops were clocked between 207 and 258 ps (mean 231 ps), and the
1,430 registers on port paths lay within 24 ps of their mean at both
corners.

Every SRAM input comes straight from a register, with more than 400 ps of
setup slack on both sides of the macro::

    g_macro[0].u_macro.u_ram.u_ram/wd_in[103]   812.00  259.71  552.29 (MET)
    g_table[1].u_entry_select.word[62]/D        813.97  400.99  412.99 (MET)

The SRAMs are therefore driven from a branch at the clock port, one buffer
beside each clock pin, and are clocked at about 185 ps, ahead of the
registers. This covers the macro's 50 ps hold time without delay cells.

Two faults of the tree builder in a two-corner session had to be avoided::

    [ERROR CTS-0118] No phyiscal master cell found for dummy cell CKINVDCx14_ASAP7_75t_R.
    [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx13_ASAP7_75t_SL.

The clock inverters are marked dont_use and the tree is built without dummy
loads.

Hold repair
-----------

The first run freed the scan enable for hold repair, so that the chains
would be repaired for shift mode. That only added the paths from
``scan_en`` to the SE pins, which both signed-off modes hold constant, and
the repair stopped on them::

    final |  0 |  19 |  0 | +1.8% | -58.631 | -436.932 | g_macro[0].u_macro.write_data[8]/SE
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

With the enable held at 0 the scan inputs are still timed, so the enable now
stays held for hold repair. The repair then met a 15 ps margin with 2,117
hold buffers.

Global route
------------

Global route on M2 to M6 found no overflow (M3 at 43% is the busiest
layer), and repair on the routed parasitics met setup and hold:

=================================== ========== ========== ===========
Stage (run table_group_06)          WNS (ps)   TNS (ps)   Hold (ps)
=================================== ========== ========== ===========
Tree built, before repair           -37.3      n/a        -61.9
After repair at the clock tree      -2.6       -8.8       +13.1
Global route, before repair         -68.9      n/a        -19.9
Global route, after repair          +0.2       0.0        +13.2
=================================== ========== ========== ===========

Detailed route
--------------

Detailed route came down from 14,062 violations to 2 by the seventh
iteration and stayed there::

    violation type: Metal Spacing
        srcs: net:clk net:cfg_addr[0]
        bbox = (96.6130, 85.3200) - (96.7680, 85.3440) on Layer M4

The tree gives the clock port's net a double spacing rule, and the pin
placer had put signal pins on the next M4 tracks on either side of the clock
pin. The pin placer now keeps a micron free on either side of the clock pin
at both levels, and the run was stopped and started again from the
floorplan as table group 07.
