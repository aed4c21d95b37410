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

The routed top of run match_resolve_19: the four groups as two mirrored
pairs with their SRAMs at the outer edges, and the spine between them.

## Targets

The table gives the figures of the newest pair where they changed: the top
of run clean_9a550b0 (equal to match_resolve_19) on the group of
table_group_13g. The Status section says where that run stands.

Release 1.0 is commit 323af13 (tag v1.0). One `make signoff` of a clean
checkout of that commit, with `--release`, gave **SIGNOFF PASS** at
`table_group` (28 checks) and at `match_resolve` (29 checks). Its databases
are byte for byte those of runs table_group_13g and match_resolve_16, whose
figures are in runs/signoff.csv. The block is **not signed off**, because
two of the project's own checks failed in that run. Flat timing meets setup
and hold everywhere but finds `rst_n` of two groups and `slot_index[11]` of
one 5.3 to 11.0 ps short of the group's budgets. The top's timing view also
misses its netlist at `scan_in[0]` to `scan_in[3]` by up to 8.4 ps. The
four-state simulation, scan shift, check_targets, check_spares and every
planted-fault check passed in that run. Every timing and power figure rests
on the SRAM's typical-only view, so it is an estimate.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, setup at SS with OCV | 889 ps, WNS >= 0 | group +10.9 ps; top +11.5 ps; flat +10.9 ps | table_group_13g and match_resolve_19 sign-off; flat timing on that pair | 3248176, 9a550b0 |
| Hold at FF | >= 0 | group +9.1 ps; top +13.3 ps; flat +11.2 ps | as above | 3248176, 9a550b0 |
| Hit input delay, result output delay | 356 ps, 445 ps | met at the top, output setup +43.8 ps at SS | match_resolve_16 sign-off | this commit |
| Latency | exactly 10 cycles | 10 | sign-off bench, workload run | this commit, in CI |
| Throughput | 1 lookup per cycle per table | 1 | sign-off bench, workload run | this commit, in CI |
| Clock insertion, both levels | at most 600 ps | 482.2 ps SS, 295.3 ps FF | flat timing of match_resolve_16 | this commit |
| Port register skew | 5% of the period from the mean | group 20.9 ps, top 32.3 ps (limit 44.45) | table_group_13g, match_resolve_16 sign-off | 3248176, this commit |
| Partition utilization | 53% | 53.05% | check_targets on table_group_13g | this commit |
| Top channels | at most 12 um | 10.8 um | check_targets on match_resolve_16 | this commit |
| SLVT share | at most 35% of cells | 9.9% of 98,886 cells | check_targets on match_resolve_16 | this commit |
| Static IR drop | 0.5% group, 1.5% top, 1% at the sensor | group 0.215% (0.313% with all four SRAMs read every cycle); top 1.37% with the groups' current; sensor 0.240% | table_group_13g sign-off and stress run; match_resolve_16 sign-off and check_targets | 3248176, ad257de, this commit |
| SRAM power | 2.0 mW per SRAM, sustained workload | 0.76 to 1.54 mW (estimate) | check_targets on table_group_13g | this commit |
| RTL coverage | 90% lines and branches | 100%, 100% | sign-off coverage | this commit, in CI |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 (default draw) | sign-off mutants | this commit, in CI |
| Cells | about 24,000 per group, 15,000 top (locked ceilings 48,000 and 30,000) | group 18,268 synthesized and 20,483 placed; top 14,645 synthesized and 16,954 placed | table_group_13g, match_resolve_16 sign-off | this commit |

## Status

The current flow holds the group outputs to their budgets. A clean `make
signoff` of commit 9a550b0 with `--release` (run clean_9a550b0, 6 h 15 min
at 8 threads) gave **SIGNOFF PASS** at `table_group` (28 checks, the figures
of table_group_13g) and at `match_resolve` (29 checks: setup +11.5 ps, hold
+13.3 ps, port skew 33.2 ps, IR 1.37%, 52.7 mW). Its top is byte for byte
that of record match_resolve_19, whose `--record` run gives the top's rows
in runs/signoff.csv. Four-state, scan shift, check_spares, the view check
and every planted-fault check passed in that run. Flat timing did not run,
because it started before the top's final reports had written the
parasitics it reads, and check_targets then failed on the missing insertion.
Run again on the same build, flat timing passes in both modes at SS and FF
with every group port within its budget (least spare +1.3 ps), and
check_targets passes 12 of 12. Commit 65cbca1 fixes the order. The block is
therefore **not yet signed off**: no single clean run of one commit has
passed every step, and flat_timing stays in signoff/pending until one does.

The testbench now also runs with metastable synchronizers (`make
metastability`, 52 of 52 runs), its pclk and sens_clk start at their drawn
phases, and the reset bounds of the interface count a third synchronizer
edge (design review R16). These change no RTL or flow script.

Both levels pass sign-off on one pair of databases. The group was built
with gated SRAM clocks, scan chains stitched by clock leaf, the kit's delay
cells for hold, spare cells and port budgets set from flat timing (records
table_group_13 to 13g). The top was built on the group's final views
(record match_resolve_16), after two fixes that this pair needed: the views
now carry each input's capacitance range (record views_load_range), and
the patch stage swaps the driver of a net that it leaves over the slew
limit to a faster flavour.

The release run took 6 h 44 min at 8 threads (group 2 h 53 min to its
sign-off, top 3 h 23 min, project checks 28 min). Every database came out
equal to the signed-off build's.

A top rebuilt on the same group with two flow changes (commit 3d631e6,
record match_resolve_17) also gives SIGNOFF PASS (29 checks, setup +13.4 ps
at SS, hold +10.9 ps at FF). Its inputs that drove long wires are now
buffered at their pins, so its timing view passes the view check at every
pin and corner. Its setup repair now holds every group input to the group's
budget, so flat timing meets every input budget, and it misses only the
output budget of `scan_out[1]` of one group, by 0.4 ps. That top was not
built by the release run, so it is not part of release 1.0.

A clean `make signoff` of commit c95cb11, which has those two flow changes,
rebuilt that pair: SIGNOFF PASS with `--release` at both levels (28 and 29
checks) with the figures of table_group_13g and match_resolve_17. On its
databases the view check passes at SS, TT and FF, and flat timing again
misses only the output budget of `scan_out[1]` by 0.4 ps. Four-state,
scan shift, check_targets (12 of 12), check_spares and every planted-fault
check pass in that run, which ended after 7 h 35 min. It is not cut as a
release, since the current commit differs from it.

The current commit also holds the group outputs to their budgets in the
top's repair, from the tree on, by moving each output's late arrival in the
views to the latest time that its budget allows (record
match_resolve_18). At global route that top meets every output budget with
23.3 ps to spare, and the flat estimate there misses one budget at func SS
where the flow without it misses four. No final database of this flow
exists yet; the next clean `make signoff` of the current commit builds one.

What still stands is in [signoff/pending](signoff/pending), each with its
figure:

- On the signed-off pair, flat timing meets setup and hold in both modes at
  SS and FF, but `rst_n` of two groups and `slot_index[11]` of one arrive
  5.3 to 11.0 ps later than the group's budget at SS, and the top's timing
  view misses its netlist at `scan_in[0]` to `scan_in[3]` by up to 8.4 ps.
  Both are fixed in match_resolve_17 and in the clean run of c95cb11, whose
  view check passes; flat timing there misses one output budget by 0.4 ps
  instead, and the current commit holds the outputs too.
- A whole `make signoff` took 6 h 44 min for release 1.0, and the clean run
  of c95cb11 reached the top's final database after 6 h 48 min, so it does
  not fit well within a session.
- The routed repair's first round still routes every net again, and the
  top's IR figure rests on an assumed bump plan.

## Tools

You need the machine's `signoff` command, which is the project's sign-off,
and OpenROAD, Yosys with `read_slang`, OpenSTA, Verilator, Icarus Verilog,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The CI checks: sign-off's lock, design, bench, mutant and coverage checks on the RTL, the group through global placement and scan stitching, early sign-off of both levels, the floorplan check with its planted faults, and the metastability runs with theirs. This is the test command. |
| `make place` | Both levels through detailed placement, with the group's views for the top. |
| `make signoff` | Every level from a clean checkout to GDS, then `signoff run` on the group and the top, and the project's own checks. The top is built while the group is signed off, and the own checks run while the top is signed off, two jobs at a time; no whole run has used this order yet. |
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
