Match resolve 08: pins under the spine straps
==============================================

Detailed route of match resolve 07 came down from 16,479 violations after
the first iteration to 77 after the fifth, and then stalled on violations
that it cannot mend::

    Viol/Layer          M2     M3     V3     M4     V4     M5     M6     M7
    Metal Spacing        1      3      0      3      0      8     20      1
    Short                3      1      0      6      0      8      2      0
    eolKeepOut           3      0      0     10      0      0      0      0

The run was stopped in its seventh iteration at 63 violations, since the
stage would have ended on them with no database.

Causes
------

The report of the fifth iteration shows three faults of the floorplan, all
of them between signal pins and the supply straps.

* The sensor's pins are M5 stubs along its north edge, inside its keep-out,
  so they can be reached only from M6. A VSS strap pair on M6 ran over the
  pin row (straps at 183.969 to 184.641, pins at 183.852 to 184.140), and
  each of the twelve pins met it::

      violation type: Metal Spacing
          srcs: net:monitor_code\[10\] net:VSS
          bbox = (127.0450, 183.9680) - (127.2110, 183.9690) on Layer M6

* The pin placer runs before the grid, so ten port pins on the north edge
  lay on or within 50 nm of an M5 strap, which ran to the die edge::

      violation type: Short
          srcs: net:VDD net:apb_pwdata[15]
          bbox = (114.6520, 351.9250) - (114.7200, 352.0410) on Layer M5

* ``sens_clk`` had its M7 pin over an M7 VSS strap (120.528 to 121.072), so
  the router dropped to M6 between the two edge straps there.

Pins placed right against a group's edge also ran into the group's
abstract, which blocks the tracks up to its edge.

Fix
---

The spine's strap geometry now stands once in the top's settings, and the
grid, the pin placer and the sensor placement read it. The pin placer leaves
out every M5 and M7 strap pair and 0.1 um beside it on the north and south
edges, and keeps a micron from each group. The sensor moves by whole rows,
at most ten, until the middle of its pin row is nearest the middle of a gap
between M6 strap pairs; that took it nine rows down, to y = 165.51.

=================================== ===================== =====================
Floorplan                           Before                After
=================================== ===================== =====================
Pin slots                           1,779                 1,352
Pins on or within 50 nm of a strap  10                    0
Sensor pin row (y, um)              183.852 to 184.140    181.422 to 181.710
Nearest M6 straps (y, um)           183.969 to 184.641    178.569 to 179.241,
                                                          183.969 to 184.641
=================================== ===================== =====================

The pins keep their edges and their order, but many move by a few tracks,
so the neighbouring blocks need the new positions.
