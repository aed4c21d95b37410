Table group 13g under the stress workload: power and IR drop
============================================================

What was run
------------

``signoff run signoff/table_group_stress.toml --only power,ir -j 4`` on the
final database of run table_group_13g (the group's signed-off layout), with
the testbench's stress run (``+test=stress +seed=12``), in which all four
macros of ``u_group0`` are read in every cycle of the measured window. Its
own out folder; sign-off 1.6d. The run ends SIGNOFF PARTIAL, as any run
with ``--only`` does; both checks that it ran passed::

    PASS  power        3 of 3 items passed, 203 s
    PASS  ir           2 of 2 items passed, 275 s
            note: static, with ideal supplies: VDD over its 96 pin shapes on M6; VSS over its 96 pin shapes on M6
    figures: power_mw=22.617

Figures
-------

All power figures rest on the SRAM's typical-only view and are estimates.

================================ ================= ======================
Figure                           Stress workload   Sustained workload
                                                   (table_group_13g
                                                   sign-off)
================================ ================= ======================
Group power at TT                22.62 mW          11.14 mW
Power of the four macros         13.28 mW          -
Each macro                       3.26 to 3.38 mW   -
Worst drop, VDD                  0.223 % (1.56 mV) -
Worst drop, VSS                  0.313 % (2.19 mV) -
Limit of the group's share       0.5 %             0.5 %
================================ ================= ======================

Each macro draws 3.03 mW of internal power, 0.10 to 0.22 mW of switching
power on its pins and 0.13 mW of leakage, which is the worst legal case of
the specification (one macro read in every cycle, 3.18 mW before the
switching of its pins). The worst node of both rails is the root buffer of
a word-select clock gate of table 3 (``clkbuf_0_g_table[3].u_word_select.
u_word_gate.gated_clk``, at 62.4, 81.8 um), not a macro pin.

So the group's grid, sized for every macro read in every cycle, holds its
0.5 % share with all four macros read in every cycle.
