Match resolve 07: scan output repeaters and the test mode net
=============================================================

The first detailed route of match resolve 06 was stopped in its second
iteration (15,938 violations after the first), because two faults of the
tree stage had to be mended before the top could pass sign-off, and each
needs the route again.

Causes
------

The scan outputs of the upper groups missed setup by 57 ps after the tree
and by 24 ps at global route (match resolve 06). Each path starts with the
group's own arc of about 462 ps from ``clk`` to ``scan_out``, so the top has
about 170 ps for some 300 um of spine. Placement had left a BUFx16f beside
the group pin that drove 38 fF of wire to a BUFx6f near the south edge, and
neither repair splits the wire of a net with one load.

The ``test_mode`` port drives the reset bypasses of three domains and all
four groups. Both modes hold it by case analysis, so port buffering and
every repair left its net alone::

    test_mode                             320.00  633.42 -313.42 (VIOLATED)

Fixes
-----

The top's trunk script now places a SLVT BUFx12f every 90 um along each span
from a group scan output to its port, eight in all, and then repairs slew
and load once with ``test_mode`` freed. Both run before the tree stage's
timing repair, so the repeaters are sized with the rest.

=================================== ========== ========== =========== ==========
Stage                               WNS (ps)   TNS (ps)   Hold (ps)   Overflow
=================================== ========== ========== =========== ==========
Tree, repaired (match resolve 05)   -61.0      -442.1     +13.6       n/a
Tree, repaired (match resolve 07)   -30.8      -138.6     +13.6       n/a
Global route (match resolve 06)     -24.0      -24.0      +15.0       0
Global route (match resolve 07)     -3.6       -5.7       +15.1       0
=================================== ========== ========== =========== ==========

After the tree, timed at SS alone, no pin is over its slew or load limit,
and the worst path is now a clock gate enable in the merge crossbar
(-30.8 ps). At global route six endpoints miss by 5.7 ps in all, the worst
still ``scan_out[1]`` at -3.6 ps, with no overflow (M3 at 39.7% is the
busiest layer). The tree itself is unchanged: group pins at 219 ps (SS) and
153 ps (FF), spine registers at a mean of 413.9 ps and 260.5 ps, 1,851 hold
buffers. The figures are estimates, on placement and global route
parasitics and the SRAM's typical-only view.
