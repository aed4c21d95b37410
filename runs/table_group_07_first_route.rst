Table group 07: first routed group and its first sign-off run
==============================================================

With a micron kept free on either side of the clock pin (table group 06),
the group was built again from the floorplan and went through the clock
tree, global route, detailed route, fill and the final stage to GDS.

=================================== ========== ========== =========== ==========
Stage (run table_group_07)          WNS (ps)   TNS (ps)   Hold (ps)   Overflow
=================================== ========== ========== =========== ==========
Detailed placement                  +14.0      0.0        n/a         n/a
Clock tree, after repair            +2.8       0.0        +13.7       n/a
Global route, after repair          +1.4       0.0        +10.4       0
Extracted, slow corner alone        -17.2      -84.5      +24.4       0
Extracted, fast corner alone        +197.9     0.0        -1.7        0
=================================== ========== ========== =========== ==========

Hold repair at the clock tree took 2,041 buffers and 321 more at global
route. Detailed route needed 29 iterations and 74 minutes on 8 threads to go
from 13,837 violations to none. Fill covered every site.

Sign-off
--------

The run ``build/signoff/table_group_full`` passed placement, grid, macros,
routing, drc, lvs, clocks, sdc, constrained, exceptions, equiv, rtl and
crossings. It failed on these:

* ``slack``: setup at SS in func by 17.2 ps, 10 endpoints and 84.5 ps in
  all. Hold in every mode and corner met (+10.2 ps at FF).
* ``electrical``: 119 pins over the 320 ps slew limit at SS, the worst at
  425.5 ps. All of them are loads of one buffer (``place1072``,
  BUFx24) that drives 131 mux inputs.
* ``parasitics``: 296 nets with partial parasitics, all of them on output
  ports.
* ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``power`` and ``ir``:
  the top's testbench does not build at the group's level, because the
  configuration names no model for ``vt_monitor``::

      %Error-MODMISSING: rtl/match_resolve.sv:362:3: Cannot find file containing module: 'vt_monitor'

* ``record``: runs/signoff.csv has no row for the group yet.

Causes and fixes
----------------

The worst setup path runs from a table register to a record register
through the extractor's field adder. Its start is clocked 47 ps later than
its end (281 ps against 234 ps), because the table registers sit behind two
clock gates::

    281.1  281.1   clock network delay (propagated)
    ...
    234.1 1123.1   clock network delay (propagated)
    -17.2   slack (VIOLATED)

Global route had estimated the same path with 1 ps to spare, and the
131-load net under the slew limit. A routed repair stage (5_3_eco) now
extracts the routed parasitics, reads them for both corners, repairs slew,
setup and hold, and routes again only the nets of the cells that changed.

The partial parasitics come from the SPEF reader. A net named like its bus
port, such as ``record_stateful[17]``, loses the couplings to its inner
nodes when the SPEF is read back::

    [WARNING STA-1652] build/table_group/6_final_ss.spef line 86864, pin cfg_rdata[30]:10 not found.

Renaming the 304 output nets (``record_stateful_17_port``) removed all
1,001 of these warnings in a trial extraction. The netlist then joins each
net to its port by an assign. The routed repair stage renames them before
it extracts.

Not checked
-----------

Power and IR drop were not measured, because the testbench did not build.
The SRAM paths rest on its typical-only view, so their slack is an
estimate.
