Integration notes
=================

``match_resolve`` is delivered as a hard block for one match-action stage. It
abuts the stage's TCAM blocks on its north edge and faces the action unit
across a channel on its south edge. Every port is registered inside the
block, so the block's timing at its boundary is that of one flip-flop and its
pin wiring.

Views
-----

``make signoff`` builds the views of both levels from a clean checkout. The
top's views are written in the same way as the group's.

================= ================================================ ==========================
View              File                                             Level
================= ================================================ ==========================
Layout            ``build/<level>/6_final.gds``                    both
Abstract          ``build/<level>/views/<level>.lef``              both
Timing            ``build/<level>/views/<level>_{ss,tt,ff}.lib``   both
Netlist           ``build/<level>/6_final.v``                      both
Parasitics        ``build/<level>/views/<level>_{ss,ff}.spef``     both
Constraints       ``constraints/<level>.{func,shift}.sdc``         both
Monitor           ``ip/vt_monitor/vt_monitor.{lef,lib}``           top
================= ================================================ ==========================

Each Liberty view is written in a session with only its own corner loaded and
from constraints without a driving cell on the clock, because the timer
otherwise gives every corner the slow clock-to-output and counts the clock
driver into every arc. The SRAM has a typical timing view only, so every
timing figure that crosses it is an estimate with a 10% derate.

Clocks and modes
----------------

You must drive ``clk`` at 889 ps, and ``pclk`` and ``sens_clk`` at 10 ns,
with no phase relation between them. In scan shift (``scan_en`` and
``test_mode`` at 1) every clock runs at 10 ns. The block's own clock tree
keeps the insertion from the ``clk`` pin to every flip-flop and SRAM at most
600 ps, to match the neighbouring stages, so you should balance the stage
clock to the ``clk`` pin and not into the block.

Port timing
-----------

The block meets these budgets at its pins, counted from the mean clock
arrival at its port registers.

============== ============ ============== ====================================
Ports          Clock        Budget         Source or load
============== ============ ============== ====================================
``hit_*``      clk          356 ps input   abutting TCAM, BUFx2 drive
``result_*``   clk          445 ps output  action unit across a channel, 10 fF
``apb_*``      pclk         5 ns           APB fabric
scan ports     their clock  5 ns           test controller
============== ============ ============== ====================================

A result is on the result ports from edge n+9 after the hit vector was
sampled at edge n, so the action unit samples it at edge n+10. All stages run
in lockstep, so this latency must not change.

Resets
------

The three resets are asynchronous inputs, synchronized inside the block. Hold
each low for at least four cycles of its own clock. The interface
specification (Match resolve interface, section Resets) gives the exact cycle from
which each port accepts a transfer after its reset ends. The block needs no
reset sequencing between the domains.

Power
-----

The block's supplies are ``VDD`` and ``VSS``. Its grid ends in M8 and M9
straps, which you feed from the bumps above the block. The static IR drop
target of 2% per rail is shared as 0.5% inside each group and 1.5% in the
top, so the chip's grid above M9 must add nothing measurable. The monitor's
supply pins are held to 1%.

Test
----

The block has 12 scan chains, each within one clock domain. Chains 0 to 7
run through the four groups, chains 8 and 9 hold the spine's clk registers,
chain 10 its pclk registers and chain 11 its sens_clk registers. Clock gates
take ``scan_en`` on their test enable, and ``test_mode`` bypasses the reset
synchronizers so that the resets are controllable from the pins.

Engineering changes
-------------------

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
