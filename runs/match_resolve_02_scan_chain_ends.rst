Match resolve 02: scan chain ends
=================================

With the group's views fixed (match_resolve 01), the top met setup after
detailed placement, but its worst endpoint was a scan output::

    scan_out[9] (output)                  417.50  401.29   16.21 (MET)

Cause
-----

The stitching step split the spine's clk flip-flops into a south and a north
chain and walked every chain from south to north. Chain 9 therefore ended at
the north end of the spine, and its last flip-flop drove the scan output on
the south edge over some 350 um of wire.

Fix
---

Each chain now walks its bands towards its scan output, so it ends next to
the port. A level setting chooses the axis along which a clock's flip-flops
are split: north and south in the group, whose scan ports sit at the middle
of the east edge, and west and east at the top, whose scan outputs all lie on
the south edge. Both chains of the top then run the full length of the spine.

========================== ================ ================ ==========
Run                        scan_out[8] (ps) scan_out[9] (ps) Top WNS
========================== ================ ================ ==========
South to north             n/a              16.2 slack       16.2
Towards the scan output    246.0 slack      293.5 slack      13.5
========================== ================ ================ ==========

The top's worst path is now ``result_next[37]`` (13.5 ps), from a lower
group's record register through the merge crossbar. Chain lengths are 611,
611, 113 and 26 flip-flops on chains 8 to 11, and the group's two chains hold
1,419 and 1,420. The chain order was not simulated here.
