# Match resolve

`match_resolve` resolves the TCAM hits of one match-action stage of a switch
ASIC into action records. Each cycle it takes a hit flag and a 9-bit index
from each of the stage's 16 TCAM blocks, picks the winning block for each of
16 logical tables with a lookahead priority tree, reads a packed indirection
entry from SRAM, extracts five fields and adds per-table bases, and merges the
16 records onto eight result buses (536 bits) for the action unit. The latency
is exactly 10 cycles at one hit vector per cycle. Configuration and
indirection writes are over APB, and a voltage and thermal monitor sits in
the spine.

The block is built in ASAP7 at 1.125 GHz (889 ps) as a top level,
`match_resolve`, with four copies of one hardened partition, `table_group`,
which holds four 256x128 SRAMs.

![Top-level placement](doc/images/match_resolve_placement.png)

The picture shows the top-level placement of run match_resolve_04: the four
groups (hatched) as two mirrored pairs, the spine between them with the hit
and APB logic at the north end, the sensor at the centre, and the merge
crossbar and result registers at the south end.

![Routed group](doc/images/table_group_routed.png)

The routed group of run table_group_10, drawn from its GDS: the four SRAMs
in two columns at the west edge, the logic beside the spine edge on the
east, and the M5 and M6 straps of the power grid.

![Routed top](doc/images/match_resolve_routed.png)

The routed top of run match_resolve_11b, drawn from its layout streamed
again with the fixed stream: the four groups as two mirrored pairs with
their SRAMs at the outer edges, the spine between them with its M7 routing,
and the top's M7 straps.

## Status

The design is **not signed off**. The RTL is frozen, with the outline of
both levels, at commit 49ed72c (see the specification, Outline and RTL
freeze).

The group (`table_group`) is routed to GDS with no router violations. Its
second whole sign-off run (record table_group_10) passes 21 checks, among
them setup and hold at every corner, parasitics, slew, power, DRC, LVS,
equivalence, gate-level simulation, coverage and mutants. It fails on two
figures: five of 510 port registers arrive up to 49.0 ps from their mean
clock arrival (limit 44.45 ps), and the static drop is 0.70% (budget 0.5%).
The group is being built again (record table_group_12) with a denser M5
grid, a port register balance in the routed repair, a deeper register
tree, resistance-aware global routing, and tighter output budgets for
`record_valid` and `scan_out`, which the top's record and scan paths need.
Its first detailed route has no violations, and on the extracted wires it
missed setup by 22.4 ps and met hold by 8.5 ps; its routed repair changed 30
cells and moved 7 late port registers, and its second detailed route,
final database, views and sign-off were still running at landing.

The top (`match_resolve`) is routed to GDS and has had its first whole
sign-off run (record match_resolve_11b), on the views of the group's first
route. Gate-level simulation, equivalence, RTL comparison, placement,
macros, grid, routing, antennas, power, IR drop, corners, parasitics and the
SDC checks pass. DRC and LVS pass on the layout streamed again after a fix
to the stream, which had placed the mirrored groups one group width off.
Open: setup at SS misses by 66.4 ps on record paths from a group's
`record_valid` and by 17.6 ps at `scan_out[1]`, which the group's new
budgets address; 3 to 4 pins are up to 6 ps over the slew limit; six clock
pins reach 204 ps of slew at TT against 60 ps, which the top's flow now
repairs; the crossings and unread inputs are now listed, and both checks
pass when run alone on its netlist. Built
again on views of the rebuilt group's first route (record match_resolve_12),
the top routes with no violations and, on its extracted wires, misses setup
at SS by 20.9 ps (66.4 ps before) with hold at +3.9 ps and one slew miss of
0.4 ps; its routed repair was running at landing.

Every open item stands in [signoff/pending](signoff/pending) with its
figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 889 ps, WNS >= 0 | group +9.1 ps; top -66.4 ps; flat across both levels -98.9 ps | table_group_10 sign-off, match_resolve_11b sign-off and flat timing |
| Hold at FF | >= 0 | group +4.2 ps; top +5.6 ps; flat +5.6 ps | table_group_10 sign-off, match_resolve_11b sign-off and flat timing |
| Hit input delay, result output delay | 356 ps, 445 ps | constrained at the top; the record paths that reach `result_*` miss setup at SS | match_resolve_11b sign-off |
| Latency | at most 10 cycles | 10 | sign-off bench, workload run |
| Throughput | 1.0 lookup per cycle per table | 1.0 | sign-off bench, workload run |
| Clock insertion, both levels | at most 600 ps | 490.4 ps at SS and 336.5 ps at FF from the block pin, flat across both final levels | match_resolve_11b flat timing |
| Port register skew | within 5% of the period of the mean | group 49.0 ps (limit 44.45 ps); top 14.8 ps | table_group_10 sign-off, match_resolve_11b sign-off |
| Partition utilization | 53% | 53.6% | table_group_10 sign-off |
| Top channels | at most 12 um | 10.8 um | check_targets on match_resolve_11b |
| SLVT share | at most 35% of cells | group 8.2%, top 21.3%, 10.7% of all cells | check_targets on match_resolve_11b |
| Static IR drop | 0.5% group, 1.5% top, 1% at the sensor | group 0.70% VDD, 0.65% VSS; top 1.09% and sensor 0.16% VDD, 0.18% VSS, both without the groups' current | table_group_10 sign-off, match_resolve_11b sign-off and check_targets |
| SRAM power | 2.0 mW each | 3.18 mW each from the SRAM's typical view (estimate), which charges every clock edge | table_group_10 sign-off |
| RTL coverage | 90% lines and branches | 100%, 100% | sign-off coverage, in CI |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 (default draw) | sign-off mutants, in CI |

The figures come from the runs named, listed in [runs/runs.csv](runs/runs.csv)
with their commits. Every timing figure rests on the SRAM's typical-only
timing view, with a 10% derate, so it is an estimate.

## Tools

You need the machine's `signoff` command, which is the project's sign-off,
and OpenROAD, Yosys with `read_slang`, OpenSTA, Verilator, Icarus Verilog,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The CI checks: sign-off's lock, design, bench, mutant and coverage checks on the RTL, the group through global placement and scan stitching, early sign-off of both levels, and the floorplan check with its planted faults. This is the test command. |
| `make place` | Both levels through detailed placement, with the group's views for the top. |
| `make signoff` | Every level from a clean checkout to GDS, then `signoff run` on the group and the top, and the project's own checks. |
| `make four-state`, `make scan-shift`, `make flat-timing`, `make check-targets` | The project's own checks of what `signoff` does not measure. |

`build/` holds every result. Keep it as a link to a folder outside the
checkout, for example under /var/cache, so that a fresh clone starts empty.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `models/` | Testbench, reference model, and the SRAM and monitor models |
| `ip/vt_monitor/` | Monitor LEF and Liberty with their generator |
| `constraints/` | SDC of each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and level settings |
| `signoff/`, `designs/` | Sign-off configurations, locked limits and open items |
| `tests/` | The project's own checks and their cases |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Table of runs and records of the runs that decided something |
