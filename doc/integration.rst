Integration notes
=================

``match_resolve`` is a hard block for one match-action stage. You place 80
copies of it, four pipelines of 20 stages, and run them in lockstep from one
core clock. Each copy abuts its stage's TCAM blocks on its north edge and
faces the action unit across a channel on its south edge. Every port is
registered inside the block, so the timing at the block's boundary is that
of one flip-flop and its pin wiring, counted from the mean clock arrival at
the block's registers.

Both levels pass sign-off on the final pair of databases, the group of run
table_group_13g and the top of run match_resolve_19. The README names the
release and its run, and says whether the block is signed off. Where a
figure below comes from a run, the run is named, and the runs are listed in
the table of runs. Every timing figure rests on the SRAM's typical-only
timing view with a 10% derate, so it is an estimate.

Outline and pins
----------------

The block is 243.216 um wide and 352.08 um high. Its 813 signal pins lie
within the spine, between 97.8 um and 145.4 um from the west edge, on the
vertical layers M5 and M7, and clear of the M5 and M7 supply straps. No pin
lies on the east or west edge, where the groups stand flush with the block's
outline.

============ ================================================== ======= ================
Edge         Ports                                              Pins    Layers
============ ================================================== ======= ================
North        ``clk``, ``hit_*``, ``apb_*``, ``pclk``,           265     M5 and M7, ``clk``
             ``sens_clk``, the three resets, ``scan_en``,               on M5 at the
             ``test_mode``, ``scan_in``                                 middle of the edge
South        ``result_*``, ``scan_out``                         548     M5 and M7
============ ================================================== ======= ================

The abstract written from the final database of run match_resolve_19 was
checked against this plan: every signal pin is on the north or south edge
and on M5 or M7 (430 on M5, 383 on M7).

Clocks
------

The three clocks have no phase relation to each other. You must balance the
stage clock to each block's ``clk`` pin and not into the block, because the
block's own tree sets the insertion from the pin to every flip-flop and
SRAM.

============ ======== ======== ===================== ===================== ===========================
Clock        func     shift    Insertion at SS (ps)  Insertion at FF (ps)  Run
============ ======== ======== ===================== ===================== ===========================
``clk``      889 ps   10 ns    259.0 to 481.5        169.7 to 294.0        match_resolve_19, flat
``pclk``     10 ns    10 ns    139.3 to 186.8        88.3 to 122.1         match_resolve_19, final
``sens_clk`` 10 ns    10 ns    156.9 to 236.5        98.6 to 141.6         match_resolve_19, final
============ ======== ======== ===================== ===================== ===========================

The ``clk`` figures are the earliest and latest arrivals at every flip-flop
and SRAM of both levels, from flat timing across the top and its four
groups, and stay within the 600 ps that the neighbouring stages allow. The
``pclk`` and ``sens_clk`` figures come from the top's own final reports of
run match_resolve_19, because no group register runs on those clocks. Its
sign-off gives a mean port-register arrival of 158.8 ps (``pclk``) and
195.2 ps (``sens_clk``) at SS. The port budgets count from the mean arrival
at the top's ``clk`` registers, which was 351.8 ps at SS, 270.6 ps at TT and
227.3 ps at FF when the views of run match_resolve_19 were written.

Modes
-----

Two modes are timed for sign-off. In the functional mode ``func``,
``scan_en`` and ``test_mode`` are held at 0. In the scan shift mode
``shift``, both are held at 1 and every clock runs at 10 ns. Capture with
``test_mode`` at 1 and ``scan_en`` at 0 is not timed. The constraints of both
modes are delivered with the views.

Latency
-------

A hit vector sampled at edge n is in the result register from edge n+9, so
you sample the result ports at edge n+10. The latency is exactly 10 cycles
at one hit vector per cycle, measured by the sustained workload of the
testbench (10 cycles, 1.0 lookup per cycle per table). The pipelines run in
lockstep, so no copy may be given extra cycles at its boundary.

Resets
------

Each reset is an asynchronous input, synchronized by two flip-flops inside
the block, and must be held low for at least four cycles of its own clock.
Each can be asserted alone. ``rst_n`` and ``presetn`` need margins between
them, given in Match resolve interface, section Core and APB resets together,
and ``presetn`` must fall on a pclk edge or while ``apb_psel`` is low. The
interface specification (Match resolve interface, section Resets) gives the
exact cycle from which each port accepts a transfer.

=============== ============ ===========================================================
Reset           Clock        What it does alone
=============== ============ ===========================================================
``rst_n``       ``clk``      Clears every spine and group register that has a reset value,
                             so every table is disabled and ``result_valid`` stays low. The
                             indirection memory keeps its contents. A register transfer
                             that meets it completes with PSLVERR. One whose request is up
                             when it comes waits for it to end.
``presetn``     ``pclk``     Clears the APB slave and the pclk side of the sensor
                             handshakes, and turns the monitor off. A raised core request
                             stays up until the clk side acknowledges it, and every
                             transfer meanwhile, sensor reads included, completes with
                             PSLVERR. With clk stopped that lasts until clk runs.
                             ``apb_pready`` is low while it is held.
``sens_rst_n``  ``sens_clk`` Turns the monitor off and drops a waiting sample. Sensor
                             register accesses complete with PSLVERR while the pclk side
                             sees it.
=============== ============ ===========================================================

In test mode each reset pin bypasses its synchronizer and drives the
domain's reset directly.

Test
----

Scan is full, and the block has 12 chains, each within one clock domain, so
no chain needs a lockup latch. You shift every chain at 10 ns with
``scan_en`` and ``test_mode`` at 1. The longest chain holds 1,420
flip-flops, so a load takes 14.2 us.

========= ============ ===================== ========================================
Chain     Clock        Flip-flops            Contents
========= ============ ===================== ========================================
0 to 7    ``clk``      1,419 or 1,420 each   Chains 2g and 2g+1 run through group g
8, 9      ``clk``      611 each              The spine's core registers
10        ``pclk``     114                   The APB slave and sensor registers
11        ``sens_clk`` 29                    The sensor control logic
========= ============ ===================== ========================================

The lengths are those of the final netlists of runs table_group_13g and
match_resolve_19, whose scan shift simulation passed on all 12 chains. The
chains invert, because the ASAP7 scan flip-flop has only an inverted output,
so the pattern generator must follow the chain order of the delivered
netlists.

Power
-----

The block's supplies are ``VDD`` and ``VSS``. Its supply pins are the M8 and
M9 straps of its grid, 1.6 um wide at a pitch of 21.6 um on each layer, and
the abstract also shows the rails and straps where they meet the outline on
M1, M2 and M6. You feed the block from bumps on its M9 straps only.

The IR drop figures assume a bump plan over the block, because the chip's
bump map was not given. Each rail has 16 um bumps on a 43.2 um grid, two M9
strap pitches, so that every bump stands over an M9 strap of its own rail.

====== ================= ================================= ===========
Rail   Bumps             First bump centre (um)            Grid
====== ================= ================================= ===========
VDD    54 (6 by 9)       x 7.2, y 3.24                     43.2 um
VSS    48 (6 by 8)       x 25.6, y 24.84                   43.2 um
====== ================= ================================= ===========

The static drop budget of 2% per rail is shared as 0.5% inside each group
and 1.5% in the top, so the chip's grid must deliver the supply at every
bump with no drop of its own.

================================ ===================== ===========================================
Figure                           Value                 Run
================================ ===================== ===========================================
Static drop, group               0.215% VDD, 0.203%    table_group_13g sign-off
                                 VSS
Static drop, group, stress       0.223% VDD, 0.313%    table_group_13g, every SRAM read in every
                                 VSS                   cycle
Static drop, top                 1.11% VDD, 1.37% VSS  match_resolve_19 sign-off, with each
                                                       group's current
Static drop at the monitor       0.204% VDD, 0.241%    match_resolve_19 targets check
                                 VSS
Power of one group               11.14 mW              table_group_13g sign-off, workload
Power of one group, stress       22.6 mW, 3.26 to      table_group_13g, every SRAM read in every
                                 3.38 mW per SRAM      cycle
Power of the block               52.7 mW               match_resolve_19 sign-off, workload
================================ ===================== ===========================================

The group's drop stays under its 0.5% share and the top's under its 1.5%.
Of the block's 52.7 mW on the workload, 44.9 mW is in the four groups. An
SRAM read in every cycle draws more than the specification's 2.0 mW, and a
configuration that keeps one table's hits in one macro gives that case, so
plan the supply for the stress figure. Every power figure rests on the SRAM's
typical view and is an estimate.

Views
-----

``make handoff`` collects the views of both levels from their final
databases into ``build/release``, with a manifest of every file's checksum
and the commit.

================ ============================================ ====================================
View             File                                         Corners
================ ============================================ ====================================
Layout           ``<level>/<level>.gds``                      none
Abstract         ``<level>/<level>.lef``                      none
Timing           ``<level>/<level>_{ss,tt,ff}.lib``           SS, TT, FF
Netlist          ``<level>/<level>.v``                        none
Parasitics       ``<level>/<level>_{ss,tt,ff}.spef``          one extraction, written for each
Constraints      ``<level>/<level>.{func,shift}.sdc``         every corner
Monitor          ``vt_monitor/`` LEF, Liberty, model and its  SS, TT, FF
                 generator
================ ============================================ ====================================

The block's GDS holds the four groups. The SRAM and the monitor have no
layout, and the SRAM's views are the ASAP7 platform's own, which the set
leaves out. ASAP7 has one extraction rule set, so the three SPEF files are
the same.

Each Liberty view is written in a session with only its own corner loaded,
from constraints without a driving cell, because the timer otherwise gives
every corner the slow clock-to-output and counts the clock's driver into
every arc. Its delay arcs are nominal, so that the chip's derates act on
them. Its setup and hold checks carry the block's own derates, as tables over
5 to 100 ps of input slew, and each data input is limited to 100 ps of slew.
Each input also carries the low and high end of its load as a rise and fall
capacitance range, so that your early paths drive the pin at the low end, as
the block's own netlist is driven (run views_load_range).

Each view carries one clock-to-output arc for each output edge, taken from
the block's latest path, so its early arrival is later than the block's own
earliest. You must therefore give every instance of the block an early cell
derate of 0.88 in the chip's constraints, in place of the chip's own early
cell derate, as the block's constraints do for its four groups::

    set_timing_derate -early -cell_delay 0.88 [get_cells {<block instances>}]

With the 5% early derate alone, hold paths from the block would be timed up
to 41 ps too kindly at SS (``scan_out[1]``). The lowest ratio of the
netlist's early clock-to-output to the view's arc, over every output, was as
follows in the view check of the final pair (runs match_resolve_19 and
table_group_13g).

============== ======= ======= =======
Level          SS      TT      FF
============== ======= ======= =======
match_resolve  0.894   0.898   0.898
table_group    0.887   0.894   0.897
============== ======= ======= =======

With 0.88, the view's early arrival at every output of either level lies
2.1 ps or more before the netlist's, and on average 11.6 ps (SS) to 9.3 ps
(FF) before it at the block's outputs. A single figure for all three
corners costs 4 to 7 ps of pessimism on average beyond an exact figure for
each corner (run views_early_derate).

The project's view check times each level's netlist with its parasitics and
then its Liberty view, at the drivers and loads of its constraints, and
compares setup and hold at every input and the late and early
clock-to-output at every output. The view is timed with the early derate of
its instances in the level above, and the early clock-to-output fails only
where the view is later than the netlist, because the late comparison holds
the same arc both ways. On the views of the final pair (runs
table_group_13g and match_resolve_19), both levels agree with their
netlists at every pin at SS, TT and FF. Setup agrees within 1.0 ps, hold
within 0.7 ps and late clock-to-output within 2.0 ps, and every early
clock-to-output is covered. The check does not compare the crossings
between clocks, the clock pin's slew, or the shift mode.

The constraints source the sign-off tool's port budget procedures
(``at_mean_arrival``), which place every port delay at the register nearest
the mean clock arrival. Outside that tool you must supply the same procedure
or replace its result by ``-clock`` with a clock latency from the table
above.

The SRAM has a typical timing view only. Every figure of a path through an
SRAM, its clock pin included, is an estimate with a 10% derate, in every
view of both levels.

Partition port budgets
----------------------

Each group is timed alone with these budgets, counted from its mean
register arrival, and the top is built on the group's views. The
constraints drive every input with a BUFx2 and load every output with 10 fF,
and the group's views limit each data input to 100 ps of slew.

Flat timing across the top and its four groups measures each group pin
against its budget in every copy. For an input, it takes the arrival at the
group's first cells after the copy's mean register arrival, the latest at SS
against ``-max`` and the earliest at FF against ``-min``. For an output, it
takes the time that the top uses after the pin at SS against ``-max``, and at
FF how long after the copy's mean the top still needs the old value against
``-min`` (a ``-min`` of -45 ps allows the top to need it up to 45 ps after
the mean). The budgets below were set from two pairs: the final databases of
run match_resolve_11b with the group it was built on, and the detailed
routes of runs table_group_12c and match_resolve_12. The worst figure of
either pair and any copy is given.

================= ====== ========== ======== ======================================= ========== ==========
Interface         Dir    -max       -min     Derived from                            Used at    At FF
                         (period)   (ps)                                             SS (ps)    (ps)
================= ====== ========== ======== ======================================= ========== ==========
``slot_flag``     in     0.56       0        stage 2 register in the north spine,    435.1      +15.3
                                             up to 200 um of buffered wire
``slot_index``    in     0.56       0        as ``slot_flag``                        464.3      +2.1
``cfg_req``,      in     0.50       -10      configuration master, registered at     276.6      -8.9
``cfg_write``,                               both ends
``cfg_addr``,
``cfg_wdata``
``rst_n``         in     0.65       0        the spine's synchronized core reset     550.0      +77.2
``scan_in``       in     0.75       0        the top's scan input pins and           686.0      +1.0
                                             repeaters
``cfg_ack``       out    0.65       -45      configuration master                    557.6      +36.2
``cfg_err``,      out    0.65       0        configuration master                    459.4      -27.1
``cfg_rdata``
``record_valid``  out    0.78       0        merge request, priority and grant       681.5      -65.8
                                             logic and the field fanout
record fields     out    0.64       0        180 um of spine and the AND-OR select   545.5      -22.1
``scan_out``      out    0.75       0        up to 120 um of repeaters to the die    652.9      -50.4
                                             edge
================= ====== ========== ======== ======================================= ========== ==========

The ``record_valid`` figures were measured on a merge that selected the
fields by a priority grant. The merge now ORs the fields of the mapped
tables, so ``record_valid`` reaches only the bus's valid register, its
collision flag and the enable of its record clock gate. Its budget was kept,
and the group was not rebuilt for it.

In shift mode the scan ports take 0.6 of the 10 ns period (the top used up
to 5.24 ns for a scan input) and every other port half of it, with the same
``-min`` budgets as in the functional mode. The 686.0 ps at ``scan_in`` is
from run match_resolve_11b, where a group scan input arrived with 533 ps of
slew before the view limited it, and the newer pair used 618.6 ps. The
configuration master needs ``cfg_ack`` held 40.2 ps after the mean at SS as
well (run match_resolve_11b), which the -45 ps covers.

On the final pair (flat timing of run match_resolve_19) every group pin
meets its budget in every copy, in both modes at SS and FF. At the inputs
the worst use at SS was 465.9 ps at ``slot_flag``, 458.9 ps at
``slot_index``, 258.8 ps at the configuration inputs, 541.2 ps at ``rst_n``
and 634.4 ps at ``scan_in``. At the outputs it was 518.2 ps at ``cfg_ack``,
522.1 ps at ``cfg_err`` and ``cfg_rdata``, 662.5 ps at ``record_valid``,
444.8 ps at the record fields and 665.4 ps at ``scan_out``. With 1.3 ps to
spare, ``scan_out[0]`` of ``u_group0`` is the tightest output. Every
``-min`` budget held at FF with at least 8.0 ps to spare (``slot_index[35]``
of ``u_group1``).

The level skew, spine registers minus the group port registers that they
exchange data with, was -3.5 to +14.5 ps on average at SS and -23.7 to -9.2
ps at FF on the final pair (flat timing of run match_resolve_19), with the
worst register pair at +64.1 ps (SS) and -41.7 ps (FF), against a planned
balance of 30 ps. The spine is balanced at SS, and the top's clock
scales less than the group's from SS to FF, so at FF the spine clocks 9 to
24 ps early. The top's hold repair covers that through the view's hold
arcs.

Spare cells
-----------

A change after release can be made in metal only, with the spare cells that
each level carries (see the specification, section Spare cells). You find
them by name (``spare_<type>_<n>``) near the logic of their tile, cut the
inputs that you need from their tie net, and wire the inputs and the open
output into the changed logic. The spare gates, their tie cells and the tie
nets are dont_touch, and the database refuses to connect or disconnect their
pins (ODB-0369 to ODB-0372), so you clear that flag on what you rewire first.
A spare flip-flop already sits on a leaf of the ``clk`` tree, so it needs
only its data and output wired, and it is not scanned. Only the changed nets
are routed again, so the base layers, the outline and the pins stay as
released, and sign-off's frozen check, with the released database as its
start and the base layers kept, shows that no cell was added, removed or
moved. The block's layout, netlist, parasitics and timing views are
delivered again, with its pins where they were.
