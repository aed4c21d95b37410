Table group sign-off 01: first whole run
========================================

The first whole ``signoff run signoff/table_group.toml`` was made on the
routed group of commit 607aa33 (database ``build/table_group/6_final.odb``,
routed with no violations in 32 iterations). It ended::

    SIGNOFF FAIL table_group (not signed off): 18 passed; failed: bench,
    coverage, mutants, gatesim, power, ir, parasitics, slack, electrical, record

Placement, grid, structure, equivalence with the synthesized netlist, the
RTL comparison, crossings, macros, routing, clocks, the constraint checks,
DRC (15,177 markers only in the 14 rules that stock blocks break) and LVS
passed.

Bench and the checks behind it
------------------------------

The bench did not build::

    %Error-MODMISSING: rtl/match_resolve.sv:362:3: Cannot find file containing
    module: 'vt_monitor'

The group is tested where it stands, by the top's testbench, so its
configuration needs the monitor's model as well. With that entry added the
bench passed on all four group instances (run tg_function). Coverage, mutants,
gatesim, power and IR drop depend on it and were run again there.

Timing
------

Ten endpoints miss setup at the slow corner, all in the stage 9 extractor::

    fail setup/func/SS: -0.017219 ns (at least 0), field_byte_select[146]/QN to
    record_stateful[55]/D; 10 of 6314 endpoints miss, by 0.08448 ns in all

Hold passes at every corner (worst +10.2 ps). The flow's own final report
gave the same setup figure (-17.2 ps), so the routed repair stage of the flow
is the next step.

Parasitics and slew
-------------------

296 of 22,383 loaded nets read as having no or partial parasitics, among them
every ``record_stateful`` output. The extracted SPEF holds complete networks
for them, with coupling to neighbouring port nets. The output registers are
named after the ports that they drive, and the timer then resolves the port
name in the SPEF to the wrong object. The power run stopped on the same clash::

    error run: the parasitics do not fit the layout (pin cfg_rdata[30]:10 not found)

The final stage now renames every register that carries a port's name. On
the routed group that touches exactly 296 registers, one for each of the
partly annotated nets. The stage has not yet been rerun, so the fix is not
yet confirmed by sign-off.

The slew misses have another cause. 119 pins at SS are over the 0.32 ns
limit, the worst at 0.43 ns on ``_30076_/A2``. That net (``net1072``) is
driven by one BUFx24 placed in repair (``place1072``) and has 131 loads, so
the routed repair stage must also repair slew on high-fanout nets.

========================== ========== ========== =========== ====== ======
Run                        WNS (ps)   TNS (ps)   Hold (ps)   DRC    LVS
========================== ========== ========== =========== ====== ======
table_group sign-off 01    -17.2      -84.5      +10.2       pass   pass
========================== ========== ========== =========== ====== ======

Not run: ``--record``, because the figures will move with the repair.
