Match resolve 16: the top on the group's final views
====================================================

The top was built from its floorplan with make at 8 threads on the views of
the group's signed-off layout (table_group_13g), written with each input's
capacitance range (record views_load_range). Every figure rests on the
SRAM's typical-only view, so it is an estimate.

The build
---------

======================================== ============ =========== ============
Stage                                    Setup (ps)   Hold (ps)   Slew misses
======================================== ============ =========== ============
Global route, after repair               +23.59       +15.23      -
Detailed route, extracted                -4.40        +11.24      13
Round 1, whole reroute, extracted        -5.35        +11.65      30
Round 2, 56 nets rerouted, extracted     +13.97       +11.42      1
Round 3                                  changed nothing
Patch, 2 nets buffered and rerouted      +13.97       +11.37      6 at SS
======================================== ============ =========== ============

The clock tree step inserted 421 hold buffers and global route 3 more. The
detailed route was clean after 42 minutes, with a cell area of 68,644 um2
(80% of the core, the SRAMs of the groups included). The routed repair's
first round routed every net again in 54 minutes and its second round 56
nets over 17,991 kept wires, clean on the second try. Setup missed only at
a record gate's enable, ``u_merge.g_bus[7].u_record_gate.u_icg/ENA``, by up
to 5.3 ps, and round 2 mended it by resizing two cells.

Six pins over the slew limit
----------------------------

The first whole sign-off run of this build passed setup (+14.0 ps at SS),
hold (+11.4 ps at FF), IR, DRC, LVS, mutants and every other check, apart
from the rows of signoff/pending that nothing failed under, and failed
electrical at SS in both modes::

    fail slew/func/SS: 6 pins over; worst _22535_/B1 0.3262 ns (at most 0.32), _22622_/A2 0.3257 ns (at most 0.32)

All six are loads of ``net5573``, a BUFx6f_L driving 35 loads. The patch
had moved the three worst of them (up to 323.7 ps) to a new BUFx4f beside
the driver, as it does on the group, and the 33 that stayed rose by 6 to
12 ps on the patch's route, from 310.5 to 320.0 ps before it to 322.6 to
326.2 ps after it.

The patch now swaps the driver of a net that it leaves over the limit to a
faster flavour of the same outline on the extracted wires, which needs no
new wire. On this database, timed in a session of its own::

    patch: place5573 as BUFx6f_ASAP7_75t_SL leaves 0 loads over the slew limit and 119.14 ps of slack
    _22535_/B1                            320.00  318.11    1.89 (MET)

RVT, tried first by mistake, made it worse (339.8 ps), since the kit's
flavours run from RVT through LVT to SLVT. On the group nothing is over the
limit after the patch, so the group's patch stage, run again, made the same
database.

Sign-off
--------

The patch stage and the stages after it were run again with the flavour
swap, and the whole sign-off run of the top, with ``--record``, gave::

    SIGNOFF PASS match_resolve: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

========================== ================ ===================================
Figure                     Value            Where
========================== ================ ===================================
Setup, func SS             +14.0 ps         u_group0/record_valid[1] to
                                            u_merge.g_bus[6].u_record_gate ENA
Output setup, func SS      +43.8 ps         u_group1/scan_out[1] to scan_out[3]
Hold, func FF              +11.4 ps         slot_map[5] to
                                            u_slot_crossbar.hit_flag_q[14]/SI
Slew, SS                   0 pins over      worst _22535_/B1, 318.1 ps
Port register skew, SS     32.3 ps          limit 44.45 ps
Clock slew, TT             34.7 ps          limit 60 ps
Static drop                1.11% VDD,       with each group's current from its
                           1.37% VSS        own sign-off run
Power, workload, TT        52.7 mW          44.9 mW of it in the groups
DRC, LVS, mutants          pass             drc 0 violations
========================== ================ ===================================

Setup, hold, drop and skew equal those of the first sign-off run, which the
flavour swap does not reach.

Flat timing
-----------

Flat timing of this pair (both netlists, each level's own parasitics, one
session a mode and corner) met setup and hold everywhere. Its first run
stopped on the spare cells' open outputs, whose net the timer gives as
``NULL`` (``invalid command name "NULL"``), and the script now takes such an
output as driving nothing; its planted faults still fail it.

================ ============ =========== ===============
Mode, corner     Setup (ps)   Hold (ps)   Insertion (ps)
================ ============ =========== ===============
func SS          +5.2         +31.1       482.2
func FF          +150.1       +11.2       295.3
shift SS         +4573.0      +31.1       482.2
shift FF         +4705.6      +11.2       295.3
================ ============ =========== ===============

The worst setup path of the core clock is the one that sign-off of the top
reports, through a group's view there, 8.8 ps tighter flat::

    u_merge.g_bus[6].u_record_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1094.88 1089.70    5.18 (MET)
    u_group0/record_action[19]_reg/D (SDFHx1_ASAP7_75t_L) 1211.43 1200.48   10.95 (MET)

Three group port checks at func SS get less than their budget, so the check
fails::

    u_group0   rst_n                  max         586.6      577.9       -8.8      374.0 FAIL
    u_group1   rst_n                  max         588.8      577.9      -11.0      373.5 FAIL
    u_group2   slot_index[11]         max         503.1      497.8       -5.3      373.6 FAIL

The budgets stand, since a new budget rebuilds the group and its views.

Other checks on this pair
-------------------------

check_targets passed its 12 targets (utilization 53.05%, channels 10.8 um,
SLVT 9.9% of 98,886 cells, insertion 482.2 ps, sensor drop 0.204% VDD and
0.240% VSS, SRAM power 0.76 to 1.54 mW). The top's scan shift passed on all
12 chains, and check-spares passed. The view check passed the group's views
at every corner and failed the top's at ``scan_in[0]`` to ``scan_in[3]``::

    FAIL: setup at scan_in[2]: view -85.8 ps, netlist -93.9 ps, off by +8.1 ps (allowed 3.0 ps)
    FAIL: hold at scan_in[2]: view 197.9 ps, netlist 206.3 ps, off by -8.4 ps (allowed 4.1 ps)

The cause of that was not found. The four-state run and the group's scan
shift passed earlier in the same session on the same RTL and group.
