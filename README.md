# Match resolve

`match_resolve` resolves the TCAM hits of one match-action stage of a switch
ASIC into action records. Each cycle it takes a hit flag and a 9-bit index
from each of the stage's 16 TCAM blocks, picks the winning block for each of
16 logical tables with a lookahead priority tree, reads a packed indirection
entry from SRAM, extracts five fields and adds per-table bases, and merges the
16 records onto eight result buses (536 bits) for the action unit. The latency
is exactly 10 cycles at one hit vector per cycle. Configuration and
indirection writes are over APB, and a voltage and thermal monitor sits in
the spine. The block is built in ASAP7 at 1.125 GHz (889 ps) as a top level,
`match_resolve`, with four copies of one hardened partition, `table_group`,
which holds four 256x128 SRAMs.

<img src="doc/images/match_resolve_routed.png" width="240" alt="Routed top">

The routed top of run match_resolve_11b: the four groups as two mirrored
pairs with their SRAMs at the outer edges, and the spine between them.

## Targets

The design is **not signed off**: the group `table_group` passes sign-off (run table_group_13g), and the top does not yet. The table gives each target of the
specification beside the latest measured figure, the run that made it and
the commit of that run. Every timing and power figure rests on the SRAM's
typical-only view, so it is an estimate.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, setup at SS with OCV | 889 ps, WNS >= 0 | group +10.9 ps; top -66.4 ps (old build); flat -98.9 ps (old pair) | table_group_13g sign-off; match_resolve_11b and its flat timing | 3248176, 9b462c3 |
| Hold at FF | >= 0 | group +9.1 ps; top +5.6 ps (old build); flat +5.6 ps (old pair) | table_group_13g sign-off; match_resolve_11b | 3248176, 9b462c3 |
| Hit input delay, result output delay | 356 ps, 445 ps | constrained at the top; record paths to `result_*` miss setup at SS | match_resolve_11b | 9b462c3 |
| Latency | exactly 10 cycles | 10 | sign-off bench, workload run | this commit, in CI |
| Throughput | 1 lookup per cycle per table | 1 | sign-off bench, workload run | this commit, in CI |
| Clock insertion, both levels | at most 600 ps | 490.4 ps SS, 336.5 ps FF | match_resolve_11b flat timing | 9b462c3 |
| Port register skew | 5% of the period from the mean | group 20.9 ps (limit 44.45); top 14.8 ps | table_group_13g sign-off (repair alone); match_resolve_11b | 81e5330, 9b462c3 |
| Partition utilization | 53% | 53.1% | table_group_13g sign-off | this commit |
| Top channels | at most 12 um | 10.8 um | check_targets on match_resolve_11b | 9b462c3 |
| SLVT share | at most 35% of cells | 10.7% of all cells | check_targets on match_resolve_11b | 9b462c3 |
| Static IR drop | 0.5% group, 1.5% top, 1% at the sensor | group 0.215% (table_group_13g, repair alone); top 1.09%, sensor 0.18% (without the groups' current) | table_group_13d sign-off; match_resolve_11b | a68af20, 9b462c3 |
| SRAM power | 2.0 mW per SRAM, sustained workload | 0.76 to 1.54 mW per SRAM with the clock gate (estimate); 3.18 mW before it | table_group_13d sign-off | a68af20 |
| RTL coverage | 90% lines and branches | 100%, 100% | sign-off coverage | this commit, in CI |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 (default draw) | sign-off mutants | this commit, in CI |
| Cells | about 24,000 per group, 15,000 top (locked ceilings 48,000 and 30,000) | group 18,268 synthesized; top 15,596 placed logic cells | table_group_13d, match_resolve_13 (early views) | 75d621a |

## Status

The design is not signed off. The top's figures in the table are from the
first full pass (match_resolve_11b) and stay until they are replaced. Every open item stands in
[signoff/pending](signoff/pending) with its figure.

The group was rebuilt (record table_group_13) with gated SRAM clocks, scan
chains stitched by clock leaf, the kit's delay cells for hold, strap pairs
at the rows beside the SRAM columns, spare cells, and port budgets set from
flat timing. Its routed repair works in rounds (records table_group_13e to
13g): the first round routes every net again, and each later round routes
only the nets that it changed over the kept wires. A new stage then patches
what the repair commands leave with single buffers (record
table_group_13g). On the repair alone, the whole sign-off run of
table_group_13g left hold short by 2.4 ps at one scan input and 4 pins over
the slew limit. The patch mended both, and after the patch stage was made to
extract in a session of its own, the whole sign-off run of the group gave
**SIGNOFF PASS** (setup +10.9 ps at SS, hold +9.1 ps at FF, power 11.14 mW),
recorded in runs/signoff.csv. The top is not signed off.

The top has not yet been built on the group's final views. On early views
of the group's detailed route (record match_resolve_14), the merge's record
paths missed setup by 31.6 ps, because every group's valid flag passed the
merge's priority grant and then fanned out to every field bit. The merge now
ORs the fields of the mapped tables, which is exact because an invalid
record is zero, and a collision, a configuration fault, carries the OR of
the colliding records. The same early build then read -9.1 ps on its
detailed route, before any routed repair, at the slot map's clock gate
enables.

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
| `make check-views`, `make check-spares` | The project's checks of each level's timing views against its own netlist and parasitics, and of the spare cells on the final databases. |
| `make views`, `make handoff` | The group's views for the top, and the release set of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, monitor views) in `build/release` with a manifest. |
| `make LEVEL-grid-drop`, `make LEVEL-hold-buffers` | A supply drop estimate and a count of hold buffers by endpoint class on a level's global route, to judge a run before detailed routing. |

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
