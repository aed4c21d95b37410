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

## Status

The design is **not signed off**. The group (`table_group`) is routed to GDS
with no router violations, and its first whole sign-off run passes DRC, LVS,
equivalence, crossings, clocks and the constraint checks, but misses setup at
the slow corner by 17.2 ps on ten extractor endpoints, slew on one
high-fanout net, and the parasitics check on the port nets (record
table_group_signoff_01). A repair on the routed group met setup and hold in
its own timing, but its detailed route against the kept wires did not
converge (run table_group_08), so the next run routes the whole group again
after a repair at global route. The top is placed, but its clock tree,
routing and GDS do not exist yet. The testbench, coverage and mutant checks pass on the
RTL. Every open item stands in [signoff/pending](signoff/pending) with its
figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 889 ps, WNS >= 0 | group -17.2 ps (routed, extracted); top +0.9 ps (placed, ideal clocks, estimate) | table_group sign-off 01, match_resolve_04 |
| Hold at FF | >= 0 | group +10.2 ps; top not yet measured | table_group sign-off 01 |
| Hit input delay, result output delay | 356 ps, 445 ps | constrained, and met in the top's placed timing (estimate) | match_resolve_04 |
| Latency | at most 10 cycles | 10 | sign-off bench, workload run |
| Throughput | 1.0 lookup per cycle per table | 1.0 | sign-off bench, workload run |
| Clock insertion, both levels | at most 600 ps | group 251 ps from its clock pin; top not yet built | table_group sign-off 01 |
| Partition utilization | 53% | 53.4% | table_group sign-off 01 |
| Top channels | at most 12 um | 10.8 um | match_resolve_04 |
| SLVT share | at most 35% of cells | group 8.2%, top 4.8% | check_targets on the latest databases |
| Static IR drop | 0.5% group, 1.5% top, 1% at the sensor | not yet measured | |
| SRAM power | 2.0 mW each | not yet measured | |
| RTL coverage | 90% lines and branches | 100%, 100% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | sign-off mutants, default draw |

The figures come from commit 607aa33 and the runs named, listed in
[runs/runs.csv](runs/runs.csv). Every timing figure rests on the SRAM's
typical-only timing view, with a 10% derate, so it is an estimate.

## Tools

You need the machine's `signoff` command, which is the project's sign-off,
and OpenROAD, Yosys with `read_slang`, OpenSTA, Verilator, Icarus Verilog,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The CI checks: sign-off's lock, design, bench and mutant checks on the RTL, the group through global placement and scan stitching, early sign-off of both levels, and the floorplan check with its planted faults. This is the test command. |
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
