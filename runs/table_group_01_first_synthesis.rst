Table group 01: first synthesis and global placement
=====================================================

The first full-size synthesis of ``table_group`` gave 23,586 cells
(2,785 um2 of standard cells, 2,575 flip-flops, 84 clock gates, 11% SLVT).
This count sets the group outline: with scan replacement (+188 um2), taps and
about 15% of later growth, a 102.384 x 170.64 um die puts the final
utilization near 53%.

Global placement (timing and routability driven, density 0.60) then missed
setup badly::

    worst slack max -170.21
    tns max -9354.49
    [INFO GPL-1005] Routability final weighted congestion: 1.1035

Cause
-----

Every one of the worst 20 endpoints is a stage 9 record register. The path
runs from the field offset register through the 64-bit shifter into the
field adder, and Yosys had mapped the adder as a ripple carry (a chain of 14
``MAJx2`` cells)::

    _32774_/Y (MAJx2_ASAP7_75t_SL)   534.2
    ...
    _32791_/Y (MAJx2_ASAP7_75t_SL)   946.0
    record_stateful[27]/D            1003.8   (required 833.6)

Fix
---

Synthesis now maps carries with Yosys' Kogge-Stone map and runs a delay
script that repeats structural choice and delay mapping, with a target of 80%
of the period. The variants were compared by timing the synthesized netlist
without wires (``sta``, slow corner, the group's functional constraints):

=============================== ============ ========= ==========
Synthesis                       Worst slack  Cells     Area (um2)
=============================== ============ ========= ==========
Default ABC script              -142.8 ps    23,645    2,791
Kogge-Stone carries             -109.7 ps    23,920    2,843
Both, target 889 ps             +17.8 ps     25,410    2,991
Both, target 711 ps (adopted)   +60.4 ps     25,410    2,991
=============================== ============ ========= ==========

SLVT stayed at 11% of cells.

Not checked
-----------

No routing was tried. The wire-free comparison leaves out the clock tree.
