Table group 03: outline from the revised RTL
============================================

The stage 4 and stage 9 rework of the group's RTL brought synthesis down to
18,172 cells (2,431 um2, 2,775 flip-flops), well below the first synthesis
(23,586 cells), and the 102.384 um wide group would have ended near 48%. The
width was recomputed for 53% at the end of the flow::

    placed cells + taps + SRAMs   2,832 + 5,618 um2
    growth to the routed block    about 5% of the cell area
    core for 53%                  16,512 um2, so 96.768 x 170.64 um

========================= ========== ========== =========== ============
Run                       WNS (ps)   TNS (ps)   Hold (ps)   Utilization
========================= ========== ========== =========== ============
102.384 um, old RTL       -4.6       -8.4       10.9        49.2%
96.768 um, 18,172 cells   -4.0       -7.2       10.7        51.2%
96.768 um, 18,856 placed  +5.6       0.0        11.0        51.5%
========================= ========== ========== =========== ============

The last row is the RTL of commit 51cb22d. Global placement was run twice on
the same inputs at 8 threads and wrote byte-identical databases.

Open
----

The growth allowance is a guess until the clock tree and hold repair have
run. The RTL is not frozen, so the width will be checked again at freeze.
