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

The routed top of run match_resolve_19 (release 1.1): the four groups as
two mirrored pairs with their SRAMs at the outer edges, and the spine between them.

## Targets

Release 1.1 is commit 44f9e44 (tag v1.1). One `make signoff` of a clean
checkout of that commit, with `--release` at 8 threads, gave **SIGNOFF
PASS** at `table_group` (28 checks) and at `match_resolve` (29 checks), and
every check of the project's own passed in the same run (run
clean_44f9e44, 6 h 16 min). Its databases are byte for byte those of runs
table_group_13g and match_resolve_19, whose rows are in runs/signoff.csv.
Both levels are therefore signed off, but the block misses one target of
the specification: a macro read in every cycle, which a legal configuration
gives, draws up to 3.38 mW against 2.0 mW per SRAM (row SRAM power below).
Every timing and power figure rests on the SRAM's typical-only view, so it
is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 889 ps, WNS >= 0 | group +10.9 ps, top +11.5 ps, flat +10.9 ps | sign-off of both levels, flat timing |
| Hold at FF | >= 0 | group +9.1 ps, top +13.3 ps, flat +11.2 ps | as above |
| Hit input delay, result output delay | 356 ps, 445 ps | every port path meets at SS, worst output +33.4 ps (`scan_out[3]`) | top sign-off |
| Latency | exactly 10 cycles | 10 | sign-off bench, workload run |
| Throughput | 1 lookup per cycle per table | 1 | sign-off bench, workload run |
| Clock insertion, both levels | at most 600 ps | 481.5 ps at SS, 294.0 ps at FF | flat timing |
| Port register skew | 5% of the period from the mean (44.45 ps) | group 20.9 ps, top 33.2 ps | sign-off of both levels |
| Partition utilization | 53% | 53.05% | check_targets |
| Top channels | at most 12 um | 10.8 um | check_targets |
| SLVT share | at most 35% of cells | 9.9% of 98,889 cells | check_targets |
| Static IR drop | 0.5% group, 1.5% top, 1% at the sensor | group 0.215%, top 1.37% with the groups' current, sensor 0.241% | sign-off of both levels, check_targets |
| Static IR drop, every SRAM read in every cycle | 0.5% group | 0.313% | stress run table_group_13g (commit ad257de) |
| SRAM power | 2.0 mW per SRAM | **missed**: 3.26 to 3.38 mW per macro read in every cycle, the worst legal case; 0.76 to 1.54 mW on the sustained workload | stress run table_group_13g (record table_group_13g_stress_ir); check_targets for the workload |
| Block power | none | 52.7 mW (group 11.14 mW) on the workload at TT | sign-off of both levels |
| RTL coverage | 90% lines and branches | 100%, 100% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | top 30 of 30 and 20 of 20, group 30 of 30 and 20 of 20 by the main bench alone | sign-off mutants of the testbench after the release (run function_random_starts) |
| Cells | about 24,000 per group, 15,000 top (locked ceilings 48,000 and 30,000) | group 18,268 synthesized and 20,483 placed, top 14,645 and 16,957 | sign-off of both levels |

Each figure comes from run clean_44f9e44 unless the table names another.

## Status

The release run rebuilt both levels from synthesis and then ran, in this
order, the group's sign-off beside the top's build, the top's sign-off
beside the project's checks, and check_targets last. Every step passed:

| Step | Result |
|---|---|
| `signoff run --release`, group | SIGNOFF PASS, 28 checks |
| `signoff run --release`, top | SIGNOFF PASS, 29 checks |
| Flat timing, func and shift at SS and FF | setup +10.9 ps, hold +11.2 ps, every group port within its budget (least spare +1.3 ps at `scan_out[0]` of `u_group0`) |
| View check, both levels at SS, TT and FF | PASS |
| Four-state, scan shift (12 chains), metastability (52 runs), spare cells | PASS |
| check_targets | 12 of 12 |
| Planted faults of every own check | each fails as planted |

What stays open is in [signoff/pending](signoff/pending):

- SRAM power misses 2.0 mW per SRAM in the worst legal case, one macro read
  in every cycle (3.26 to 3.38 mW, estimates). check_targets judges the
  sustained workload only, on which it passes.
- A whole `make signoff` takes 6 h 16 min at 8 threads, which does not fit
  well within an eight-hour window. On a slower machine the group's
  detailed route and first repair round each took about twice as long (run
  clean_6f8376b), so the run would not fit at all. That run's group gave
  SIGNOFF PASS with `--release` and the figures of table_group_13g after
  6 h 48 min, and its top was not reached.
- The routed repair's first round routes every net again. A route over
  kept wires keeps the timing but is slower, because each iteration of the
  detailed router visits the whole block (record
  table_group_14_incremental_first_round).
- The routed repair times the nets that it changes on Steiner estimates.
- The top's IR figures rest on an assumed bump plan.
- The sign-off bench's RTL runs take 16 to 54 s, depending on the
  machine's load, against the 40 s that gate-level and mutant runs allow.
- Two mutants survive other draws at the top: a record gate held open
  (`--seed 3`), which changes no port, and the sensor control's copy gate
  held open (`--seed 4`).

Commits after the release change documents, records, one flow script and
the testbench. The testbench now starts every run but the workload and
stress runs from random flip-flop states, and first checks that no record
field left from power-up reaches a result bus. This catches the record
gate's mutants with the main bench alone, which counts at a release. Its
bench, coverage and mutant checks pass at both levels (run
function_random_starts), but sign-off allows no `--release` with
`--only`. Its gate-level runs pass at the group, on the netlists of the
clean run of commit 6f8376b (run gatesim_random_starts), but no gate-level
run at the top and no release run of it exist yet. A repair round
whose only change is a flavour swap in place now routes the nets that lost
their wires in the swap (record table_group_14_incremental_first_round).
Neither the release run nor the clean run of commit 6f8376b, whose group
repair ended as table_group_13g's, took that path.

The sensor reset run of the testbench now ends with 40 sensor resets, each
followed by a `SENS_CTRL` write a sweep of pclk edges after `sens_rst_n`
rises. Each write must complete in its second access cycle, and the monitor
must deliver a sample of the channel of each write that was taken.
Sign-off's faults check plants a sensor side that acknowledges before it is
armed (tests/cases/sensor_unarmed_acknowledge.patch), which delays such
writes, and requires that run to fail; it does, in `make ci` too. Bench,
coverage, mutants (the four draws give the figures above), faults and the
52 metastability runs pass at the top on this testbench (run
sensor_reset_writes); it has had no gate-level or release run.

## Tools

You need the machine's `signoff` command, which is the project's sign-off,
and OpenROAD, Yosys with `read_slang`, OpenSTA, Verilator, Icarus Verilog,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The CI checks: sign-off's lock, design, bench, mutant, coverage and planted-fault checks on the RTL, the group through global placement and scan stitching, early sign-off of both levels, the floorplan check with its planted faults, and the metastability runs with theirs. This is the test command. |
| `make place` | Both levels through detailed placement, with the group's views for the top. |
| `make signoff` | Every level from a clean checkout to GDS, then `signoff run` on the group and the top, and the project's own checks. The top is built while the group is signed off, and the own checks run while the top is signed off, two jobs at a time, with check_targets last. |
| `make four-state`, `make scan-shift`, `make flat-timing`, `make check-targets` | The project's own checks of what `signoff` does not measure. |
| `make metastability` | The testbench with synchronizers that pass a change at their second or, at random, their third edge, on four seeds per test, with the reset bounds' windows. It runs in `make ci` and `make signoff`. |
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
