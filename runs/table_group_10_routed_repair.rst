Table group 10: routed repair and the second whole sign-off run
================================================================

The routed repair stage ran on the detailed route of table group 09, with
every unchanged cell locked during legalization and every wire removed
before the second detailed route (commit 2f32fcd). On the extracted wires it
found and mended::

    worst slack max -17.55
    [INFO RSZ-0038] Inserted 18 buffers in 17 nets.
    [INFO RSZ-0051] Resized 7 instances: 1 up, 0 up match, 0 down, 6 VT
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco: 26 cells changed, 55 nets changed

The second detailed route took about 80 minutes at 8 threads, on a machine
loaded to about 24, and ended with no violations. Fill, the final stage (which
renamed the 296 registers that carried a port's name), the views and the
final reports followed.

Sign-off
--------

``signoff run signoff/table_group.toml`` then passed 21 checks, among them
slack, parasitics, electrical and power, which had failed in table group
sign-off 01, and DRC, LVS, equivalence, gate-level simulation, mutants and
coverage. Two checks failed on the design::

    fail port_skew/func/SS/clk: 0.049039 ns (at most 0.04445),
      g_table[1].u_extractor.record_valid/CLK at 0.3011, mean 0.252;
      5 of 510 port registers over
    fail drop/VDD: 0.69986 % (at most 0.5), 4.9 mV at clkbuf_leaf_22_clk_regs (95.958, 83.43)
    fail drop/VSS: 0.64629 % (at most 0.5), 4.52 mV at clkbuf_leaf_22_clk_regs (95.958, 83.7)

The other failures were pending rows that nothing failed under any more.

Causes
------

The five late port registers sit on one clock leaf net. The placement
estimate of the clock tree had every port register within 17 ps of the mean
arrival, so the spread comes from the routed clock wires, and only a step
after routing can see it.

Of 63,675 supply nodes, 44 drop more than 0.5%, all in three places: under the
clock buffers at the middle of the east edge, in the SRAM channel between
the stacked macros, and at the channel's north end. The M5 straps stand 5.4 um
apart, so a cell's 18 nm M1 and M2 rails can run 2.7 um to the nearest strap.

Fix
---

The group's M5 strap pitch is now 2.7 um, which halves the longest rail run.
The routed repair stage measures each port register's clock arrival on the
extracted wires and moves any register more than 30 ps from its clock's mean
to the nearest clock net behind the same gate whose registers arrive within
10 ps of the mean. Tried on this database, it moved the five registers to a
net 13 to 53 um away. Both fixes need the group to be built again from its
power grid, which was started and had not finished when this record was
written.

================================ ========== ========== ============ =========== ==============
Run                              WNS (ps)   Hold (ps)  Port skew    IR drop     Slew misses
================================ ========== ========== ============ =========== ==============
Table group sign-off 01          -17.2      +10.2      pass         not run     119 pins
Table group 10 sign-off          +9.1       +4.2       49.0 ps      0.70%       0
================================ ========== ========== ============ =========== ==============

Power on the workload was 19.1 mW, 12.7 mW of it in the four SRAMs (3.18 mW
each, from the SRAM's typical-only view, so an estimate). The clock reaches
the port registers 252 ps after the group's clock pin at SS on average, with a
skew of 105 ps. Placed cells 21,890, utilization 53.6%. Not run: ``--record``,
because the run failed.
