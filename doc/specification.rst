Match resolve specification
===========================

``match_resolve`` resolves the TCAM hits of one match-action stage into action
records. Each clk cycle the 16 TCAM blocks of the stage deliver a hit flag and
a 9-bit priority-encoded index each. Up to 16 logical tables share these
blocks. For each table the block resolves the winning block, forms a hit
address, reads a packed indirection entry from SRAM, extracts five fields
from it and adds per-table bases, giving a 67-bit record. The 16 records are
merged onto eight result buses for the action unit. Configuration, including
writes to the indirection memory, is over APB.

The block is implemented in ASAP7 at 1.125 GHz (889 ps) as a top level,
``match_resolve``, with four copies of one hardened partition,
``table_group``. The ports, registers and the behaviour that you can observe
are specified in the document Match resolve interface. This document
gives the plan: the pipeline, the hierarchy and its sizes, the floorplan, the
clocking, the power grid, the timing budgets and the test approach.

Function
--------

The spine's slot crossbar places TCAM block ``SLOT_MAP[s]`` on slot s, so
that a table owns a range of consecutive slots in rank order. For each table,
a lookahead priority tree over the 16 slot requests picks the winning slot,
using the block lookahead of "Low Power Circuits for Multiple Match Resolution
and Detection in Ternary CAMs", section 3.3 (Lookahead and Bypassing): the 16
requests form four blocks of four, each block computes an any-request signal,
and a block is enabled only when no higher-priority block has a request. The
hit address is the winner's rank within the table followed by its 9-bit index.

The entry size of the table (8, 16, 32 or 64 bits) splits the hit address into
a word address and a sub-word select. The word address selects a macro of the
table's pool and a row. The extractor shifts the zero-extended entry right by
each field's offset, masks it to the field's length and adds the field's
base. The merge crossbar ORs the records of the tables mapped to each bus,
which is exact because an invalid record is zero, and flags a collision if
two valid records meet.

Pipeline
--------

Every table takes one hit vector per cycle and nothing stalls. The latency is
exactly 10 cycles: the vector sampled at edge n is in the result register from
edge n+9 and is sampled by the action unit at edge n+10.

====== ============= ================================================ ==========================
Stage  Level         Work                                             Register at its end
====== ============= ================================================ ==========================
1      top, north    none                                             hit input (160)
2      top, north    slot crossbar, 16:1 per slot                     slot vector (160)
3      group         none                                             group input (160)
4      group         slot mask, priority tree, index select, rank     hit address (13), hit
5      group         shift, macro select, owner check, arbitration    SRAM control
6      group         SRAM read                                        inside the macro
7      group         select the table's macro                         read word (128)
8      group         sub-word select                                  entry (64)
9      group         extractor                                        record (67), group output
10     top, south    merge crossbar, collision detect                 result buses (536)
====== ============= ================================================ ==========================

Every port of both levels is registered, so each level boundary lies between
two registers and carries only wire delay and the logic of one side.

Hierarchy and sizing
--------------------

The sizing parameter ``TABLES_PER_GROUP`` is held in ``match_resolve_pkg``,
so that the top instantiates ``table_group`` without a parameter override.
The table count is four times it and the bus count half the table count. The
number of TCAM blocks (16), slots (16) and macros (four per group) does not
depend on it.

=================== ==================================================== ===============
Level               Contents                                             Planned cells
=================== ==================================================== ===============
``table_group`` x4  group input, resolvers, address, four SRAMs, read,   24,000 each
                    sub-word, extractor, table and access registers
``match_resolve``   hit input, slot crossbar, configuration master,      15,000
                    spine registers, APB slave, sensor logic, merge
                    crossbar, result registers
=================== ==================================================== ===============

Sizing choice
~~~~~~~~~~~~~

The first synthesis of each level gave 23,586 cells for the group (run
table_group_01) and 15,093 for the top's own logic (run match_resolve_01), so
109,437 cells in all at four tables per group, against the planned 111,000.
Five tables per group would have given about 130,000 cells by those counts,
and 20 tables for 16 TCAM blocks, more than the stage can use, because the
requirements give up to 16 logical tables. ``TABLES_PER_GROUP`` therefore
stays at 4.

The later rework of stages 4 and 9 for timing brought the group down to
18,172 synthesized cells (run table_group_03), so the placed total is now
about 91,000 (runs table_group_05 and match_resolve_04). By these counts
five tables per group would come nearer 111,000, but only by adding tables
that the 16 blocks cannot feed, so no logic is added to reach the planned
size.

The locked limits plan 48,000 cells for the group and 30,000 for the top,
twice the estimates above. They are ceilings, not targets: synthesis
settings alone move a level's count by about half, and sign-off allows up
to 1.5 times the planned figure.

Memories
~~~~~~~~

The indirection memory of each group is four ``fakeram_256x128`` macros of the
ASAP7 platform (16.72 x 84 um, pins on M4 along one long edge, obstruction on
M1 to M4), each behind the ``indirection_ram`` wrapper. Each macro belongs to
one table at a time (``MACRO_OWNER``), and a table's pool is the run of macros
from its ``MACRO_BASE``. The macro has a typical timing view only, so it is
timed with a 10% derate. Its read data is 218 ps after the clock, with 50 ps
setup and hold. The platform's behavioural model ORs write data into the word,
so the project uses its own model (models/fakeram_256x128.sv), which writes
the word as a single-port SRAM does.

Clock gates (``ICGx1_ASAP7_75t_R``) and synchronizers are also behind
wrappers (``clock_gate``, ``synchronizer`` and ``reset_sync``).

Sensor
~~~~~~

The voltage and thermal monitor ``vt_monitor`` is a black box of 20 x 16 um
(20.304 x 16.2 um in its LEF, a whole number of placement sites and rows)
with views written by the project in ip/vt_monitor/ from the analog team's
figures. It obstructs M1 to M5, has its signal pins on one edge and its supply
pins on M5, and needs a 5 um halo free of cells and no signal routing below M6
over it. It runs on ``sens_clk``, and its controls and samples cross to pclk by
four-phase handshakes.

Clocks, resets and modes
------------------------

========== ========== ============ ============ ==================================
Clock      Port       func         shift        Also legal in functional mode
========== ========== ============ ============ ==================================
clk        clk        889 ps       10 ns        Any longer period, or stopped
pclk       pclk       10 ns        10 ns
sens_clk   sens_clk   10 ns        10 ns
========== ========== ============ ============ ==================================

The three clocks are asynchronous to each other. The uncertainty is 27 ps for
setup and 8 ps for hold on every clock. The functional mode ``func`` has
``scan_en`` and ``test_mode`` at 0, and the scan shift mode ``shift`` has both
at 1. Only these two modes are signed off. A slower or stopped clk is for
bring-up, for example while the PLL locks, and is not timed. clk must not stop
while a core register transfer is under way or its handshake returns to idle.

Each domain has its own reset input, held low for at least four cycles of its
own clock, with margins between the core and APB resets. The ASAP7 scan flops
have no asynchronous reset, so every reset is synchronized by two flops in its
domain and used synchronously. In test mode the reset pin bypasses the
synchronizer. Pipeline data flops have no reset,
and valid and control flops do. A clock-gated register bank that has a reset
value has its gate enable ORed with the synchronized reset, because a
synchronous reset cannot act through a closed gate. The group registers the
spine's synchronized core reset once more.

Crossings carry held words qualified by a synchronized request or
acknowledge. The core path from pclk to clk and the sensor paths between pclk
and sens_clk are four-phase handshakes. The APB slave holds a core transfer's
address and data in its pin registers from the launch of the request until
the request falls, and the clk side loads them up to three of its own cycles
after the request rises. A raised core request therefore falls only on its
acknowledge, in a core reset and in an APB reset alike, unless an APB reset
meets a core reset as described below. Every request that is not dropped in
such a joint reset gets exactly one acknowledge, and its response agrees with
its effect (see the design review, R8 and R15). If an APB reset dropped the
request, a clk slower than two thirds of the pclk period (6.7 ns) could
perform it with the address and data that the bus carries in reset. The slave
raises a new request only after it has seen the previous acknowledge low, in
and after an APB reset as well, so an old acknowledge never completes a later
transfer.

A request that an APB reset leaves raised belongs to no transfer. The APB
slave marks the request of each transfer that it launches, and only a marked
request completes a transfer. A transfer that meets an unmarked request is
refused with PSLVERR in its second access cycle, sensor transfers included,
because the pin registers still hold the cut transfer's address. Its
acknowledge is held off for as long as clk is stopped or the core is in
reset, so a transfer that waited for it could hang the bus, and an APB reset
would not clear the hang. When the cut request falls, and so when a transfer
after the reset can still be refused, is given in the document Match resolve
interface, section APB reset.

The request has no known value at power-up, so an APB reset drops it while the
slave also sees the core reset, at power-up and whenever else the two resets
meet. The slave sees the core reset through two pclk flip-flops behind the clk
side's own reset synchronizer. This copy lags the clk side at both ends of the
reset, and at power-up it can show a reset that the clk side is not in. It is
the margins between the two resets that keep the clk side in reset from the
drop until it has seen the request low. The margins, the time that ``presetn``
must stay low at power-up and the derivation from the synchronizer depths are
given in the document Match resolve interface, section Core and APB resets
together.

Three hazards are left to the integration rather than the design. A core
transfer whose request is up when the core reset comes waits for the reset to
end, because a short core reset can end before the clk side sees the request,
and the clk side then performs it. Answering such a transfer early with
PSLVERR would make the response disagree with the effect. A stopped clk holds
a core transfer and the return of its handshake to idle, so clk must not stop
then. ``presetn`` must fall on a pclk edge or while ``apb_psel`` is low,
because the slave acts on the bus for a few pclk cycles after it falls (see
the document Match resolve interface, section APB reset).

The testbench run ``test=slow_apb_reset`` runs clk at 20 ns. It cuts a core
write with an APB reset at 120 offsets 2 ns apart through the transfer, with
both resets falling within 4 ns of each other at 48 offsets, with the core
reset held after the APB reset at 8 offsets, and with clk stopped before the
request rises 4 times. The bus carries another register's address and data in
reset, so that a write taken from the bus shows in that register. It also
resets APB at 16 offsets while a completed write's handshake returns to idle,
and starts a read or a write at the first edge that sees ``presetn`` high, with
clk stopped in two of them. It holds the core reset from about the rise of a
write's request 4 times, as does ``test=core_reset`` at 889 ps. The run
``test=apb_reset`` cuts 8 core writes around the rise of their request with an
APB reset of the minimum width at 889 ps and starts a transfer at edge k.

The testbench uses the RTL synchronizers, which have no metastability and pass
every change at their second edge. The 48 joint resets hold ``rst_n`` low for
the first margin plus up to 2 ns after the later fall. ``make metastability``
builds the same testbench with a synchronizer model that passes each change at
its second edge or, at random, its third, and runs every test on four more
seeds with ``+metastable``. In that mode each check that counts synchronizer
edges allows each synchronizer on its path the cycles that the document Match
resolve interface, section Resets, counts, and no more. The model can add the
third edge to any change, not only to one inside the first flip-flop's setup
and hold window, so it is pessimistic in the same way as those counts. Its
checks therefore accept a refusal wherever the counts allow one, including
the one after an APB reset at 889 ps that the interface rules out because the
acknowledge arrives far outside that window. ``make metastability`` runs in
``make ci`` and in ``make signoff``.

Floorplan
---------

The floorplan follows the data flow. Hits enter on the north edge of the
spine, are registered and crossed onto slots in the north spine, and fan out
to the four groups, whose pins all sit on their spine-facing edges. Records
leave the groups at the south ends of those edges and converge on the merge
crossbar and the result registers in the south spine, next to the 536 result
pins on the south edge.

Partition
~~~~~~~~~

The four SRAMs form two columns of two at the group's outer edge, mirrored so
that their pins face the spine, and flush with the outer, north and south
edges. Two stacked macros are 168 um tall, which sets the group's height. The
inner column's pins and logic use a channel of at least 15 um between the
columns, because rows narrower than 14 um beside a macro get no well taps.
The datapath fills the area beside the spine edge. The width follows from the
utilization target of 53% (standard cells, taps and macros over the core).

Top level
~~~~~~~~~

The west groups are placed R0 and the east groups MY, flush with the die's
west and east edges and on the routing tracks. A 10 um channel lies between
the upper and lower pairs, which keeps every channel within the
specification's 12 um. The spine, about 50 um wide, holds at its north end
the hit and APB pins, the hit input registers, the slot crossbar and the pclk
domain, in the middle the sensor with its halo, the sens_clk logic and the
configuration master, and at the south end the merge crossbar and the result
registers. The 536 result pins are spread over M5 and M7.

Clock tree
----------

The clock pin is on the north edge at the spine. A trunk runs down the spine
to the die centre and on to each group's clock pin at the middle of its spine
edge. Insertion from the block pin to every flop and SRAM is at most 600 ps
across both levels, planned as at most 280 ps from the block pin to each group
pin and at most 270 ps inside the group, with 50 ps of margin for OCV. The
spine's own registers exchange data with the group registers, so they are
balanced to the groups' total arrival (about 540 ps, taken from the group's
timing view) within 30 ps, and not to the group pins. SRAM clock pins are
driven from the group's trunk and not from leaf clusters. Port registers get
balanced branches within 30 ps of their mean.

Power grid
----------

The group's grid uses M1 and M2 rails with M5 and M6 straps, and its M6
straps are its supply pins. The top adds M7 straps joined to the groups' M6
and M8 and M9 straps fed at the chip's bump points. The static IR drop limit of
2% per rail is shared as 0.5% inside a group and 1.5% at the top, because the
drops of the two levels add. The sensor's supply pins get at most 1%.

SRAM power
~~~~~~~~~~

The platform's SRAM view charges 1.345 pJ on every clock edge whatever the
chip enable, so each macro's clock passes through its own clock gate
(``u_ram_gate`` in ``tg_macro``). The gate is enabled by the registered chip
enable and passes only the edges at which the macro is read or written. Its
test enable takes ``scan_en``, so the macro is clocked on every edge during
shift.

The specification allows 2.0 mW per SRAM instance. The block meets that on
the sustained workload, which is the run of the testbench that gives the
activity for power, and misses it in its worst legal case. You judge the
workload figure with ``make check-targets``, which reads each macro's row of
the group's power report, fails any instance above 2.0 mW and refuses a
report that was made on another workload.

The worst legal case is one macro read in every cycle, as a table alone on
its result bus whose hits keep landing in one macro gives (a catch-all TCAM
entry that hits in every cycle, for example). The macro's chip enable is then
high in every cycle and its clock gate passes every edge. Such a macro draws
3.26 to 3.38 mW on the final group (stress run of table_group_13g), which is
up to 1.38 mW over the limit. Nothing in the block bounds the reads of one
macro, so this is a miss of the specification's limit, not a configuration
fault. The figure is an estimate, because the macro has a typical view only.
On average, at most 8 records leave the block per cycle, one per result bus,
and they are read from 16 macros, so the average macro is read in at most
half of the cycles. That gives about 1.66 mW per macro on the same view (half
of the 3.05 mW dynamic power plus 0.13 mW of leakage).

The group's grid is not thinned on the strength of the gate. Both grids
stay sized for every macro read in every cycle. The group's IR drop is also
judged on a stress run of the testbench (``+test=stress``), in which all four
macros of ``u_group0`` are read in every cycle of the measured window, with
its own sign-off configuration of the group for power and IR. On the final
group of run table_group_13g that run drew 22.6 mW and dropped 0.22% on VDD
and 0.31% on VSS against the group's 0.5%
(record table_group_13g_stress_ir; estimates on the SRAM's typical view).

Timing budgets
--------------

The top's port budgets are the specification's: 356 ps input delay on
``hit_*``, 445 ps output delay on ``result_*`` with a 10 fF load, 5 ns on
``apb_*`` in func, and 5 ns on every port in shift. Port delays count from the
mean clock arrival at the port registers.

The group's budgets are the project's own. They were first derived from
the top's wires (a slot bit crosses up to about 200 um of spine to the
farthest group pin, a record bit about 180 um and the merge crossbar), and
then set from flat timing, which measures the share that the top uses of
each group pin in every copy. Inputs take ``slot_*`` 0.56 of the period,
``cfg_*`` 0.5 and ``rst_n`` 0.65. Outputs take ``record_valid`` 0.78, the
record fields 0.64 and ``cfg_*`` 0.65. The scan ports take 0.75 (0.6 of the
shift period). The ``-min`` budgets are 0, except that the configuration
inputs may arrive 10 ps before the mean and ``cfg_ack`` must be held 45 ps
after it. The integration notes give the figures behind each budget.

No multicycle or false path is planned inside one clock. Crossings are
bounded by ``set_max_delay -ignore_clock_latency`` with the hold check
removed, each with a written reason in the constraints.

Outline and RTL freeze
----------------------

The RTL was frozen at commit 49ed72c. A later RTL change needs a reason
from a report, a review finding or a failing test, and its commit message
and run record give it. Two changes followed: the SRAM clock gate (commit
3262289), for the SRAM power of the group's sign-off (run table_group_10,
record table_group_13), and the APB slave's handling of a core request cut
by an APB reset (design review R15), for the bench run at a core clock
slower than APB's that found writes performed which the master never
started. The outline of each level is
fixed with the RTL.

============= ============ ============= ============== =============================
Level         Width (um)   Height (um)   Area (um2)     Set by
============= ============ ============= ============== =============================
table_group   96.768       170.64        16,512.5       SRAM stack, 53% utilization
match_resolve 243.216      352.08        85,631.5       four groups, spine, channel
============= ============ ============= ============== =============================

The group's height comes from its two stacked SRAMs (2 x 84 um = 168 um),
which stand flush with its north and south edges, rounded up to a whole
multiple of 2.16 um (79 pitches) so that its pins land on the top's M4
tracks in every copy. The gap left between the stacked macros is 2.64 um.

The group's width comes from the utilization target. The core is the die,
and its four macros cover 4 x 16.72 x 84 = 5,617.9 um2. At 53% of
16,512.5 um2 (8,751.6 um2) that leaves 3,133.7 um2 for standard cells and
taps, which is what the routed group holds (3,125 um2 in run table_group_07,
3,230 um2 after the global route repair with margins in run table_group_09).
The width is the sum of two macro columns (2 x 16.72 um), the 18.144 um
channel between them and 45.184 um of logic beside the spine edge, 224 steps
of 0.432 um, the common pitch of the placement sites and the M5 tracks.

The top's width is two groups and the 49.68 um spine (2 x 96.768 + 49.68 =
243.216 um) and its height two groups and the 10.8 um channel (2 x 170.64 +
10.8 = 352.08 um). The spine is 115 steps of 0.432 um wide. Its own cells
(2,027 um2 in run match_resolve_04) fill about 11% of the 19,581 um2 outside
the groups, so the spine's width is set by the sensor with its halo (30.3 um)
and the wiring between the groups' pins and the pin rows on the north and
south edges, not by cell area. With the groups, 79.9% of the die is used.

Test
----

Scan is full. Every flop is a scan flop except the first stage of each
synchronizer, and the chains stay within one clock domain, so no lockup
latches are needed. Clock gates take ``scan_en`` on their test enable. Chains
are stitched by placement in a flow stage of their own, because the stock
scan replacement fails on ASAP7. Each group has two chains, and the spine has
two chains for clk and one each for pclk and sens_clk.

The self-checking top-level testbench drives the block from the interface
document against an untimed reference model (tb/match_resolve_ref.sv). Its
sustained workload run prints ``FIGURE lookups_per_cycle`` (1.0 required)
and ``FIGURE latency_cycles`` (10 required) and gives the activity for power.
The groups are tested where they stand, by the top's testbench. Every run
except the workload and stress runs starts from random flip-flop states
(``+verilator+rand+reset+2``), and first maps every table to one bus with one
table hitting, so that a record field left from power-up in any other table
shows on that bus. The sensor reset run ends with 40 sensor resets, each
followed by a ``SENS_CTRL`` write at one of 10 pclk edges after
``sens_rst_n`` rises, with 4 reset widths a quarter sens_clk cycle apart. Each write must complete in its second access cycle,
since no control update is under way, and the monitor must then deliver a
sample of the channel of each write that was taken.

Spare cells
-----------

Each level carries spare cells, so that a change after release can be made
in metal only. They are added at detailed placement, after scan stitching
and before legalization, and are spread over tiles of 20 x 20 um in
proportion to the logic cells that each tile holds. No spare is placed over
a macro, the sensor halo or another blockage, so in the group the spares lie
in the logic beside the spine edge and in the channel between the SRAM
columns, and at the top they lie in the spine, most of them at its north
and south ends beside the slot crossbar and the merge crossbar.

================ ==================== ===================== =================
Type             Cell                 ``table_group`` each  ``match_resolve``
================ ==================== ===================== =================
inverter         ``INVx2``            40                    32
buffer           ``BUFx2``            32                    24
nand2            ``NAND2x1``          40                    32
nor2             ``NOR2x1``           40                    32
mux2             ``AO22x1``           24                    20
flop             ``DFFHQNx1``         12                    10
total                                 188                   150
================ ==================== ===================== =================

The counts are about 1% of each level's logic cells and are the minimum
that a placed level must hold. Every cell is of the first flavour in the
flow's threshold list (LVT). The kit has no 2:1 multiplexer, so an AO22
serves as one, with a spare inverter on the select. A spare is named
``spare_<type>_<n>``. Its inputs are tied low by a ``TIELOx1`` of its own
tile (``spare_tie_<n>``, at most 16 pins each) and its output is left open.
The gates, the tie cells and their nets are set dont_touch, so that repair
keeps them. The flip-flops are left free, because the clock tree builder
stops on a dont_touch flop, and each is clocked from ``clk`` and gets a leaf
of the tree. They are plain flops with their data tied, so they never become
scan flops and lie on no chain.
