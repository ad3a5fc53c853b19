Slice: supply grid against the rails and the SRAM gaps
======================================================

The first floorplans of the slice ran on a stand-in netlist with the real
ports and SRAMs, before the slice RTL was in. The grid generator stopped
both times.

Metal5 stripes over the rows
----------------------------

The first grid had Metal5 stripes 2.0 um wide at the TopMetal1 pitch. The
generator left the VDD rails of four rows around every stripe without a via
stack, reported a channel of unconnected VDD rail from x 10.08 to 1,470.72
um at y 173.66 to 189.22 um, and every 37.8 um after it, and gave up (the
messages are among the tools' log excerpts).

Moving the stripes off the rails, into the middle of a row, did not change
the message: with 2.0 um the stripe edge lies 0.67 um from the rail, too
close for the stacked vias from Metal1 to TopMetal1. Without the Metal5
stripes the channels went away, which located the cause. Stripes 1.0 um wide
in the middle of a row (1.4 um clear of each rail) left only the channels in
the gap between the two 256x32 SRAMs.

Rows between the SRAMs
----------------------

The 20 um gaps between the SRAMs of a pair held rows that no TopMetal1 stripe
crossed, and the east end of the 256x32 pair left a 34 um strip whose
TopMetal1 piece was cut off from the rest of VDD (PSM-9098). The floorplan
now does two things:

* it spreads the 256x32 pair over the whole core width, so that no strip is left
  at the east end,
* it cuts the rows 27.36 um clear of the SRAMs' sides, which empties both gaps,
  and 1.0 um above and below, which drops the row whose rail touched the
  512x32 SRAMs' Metal1 (PDN-9522).

============================= ====================== ==============================
floorplan                     grid                   result
============================= ====================== ==============================
Metal5 2.0 um on the rails    PDN-0179               VDD channels every 37.8 um
Metal5 2.0 um mid-row         PDN-0179               the same channels
Metal5 1.0 um mid-row         PDN-0178 in the gaps   5 channels, all in the FFT gap
1.0 um, rows cut, pair spread clean                  grid built, all rails joined
============================= ====================== ==============================

The generator still warns of three Metal5 pieces over the north-east corner
that get no via to TopMetal1 (PDN-0110). The supply pins are all on nets
(0 unconnected at placement), but the grid itself is judged only by the full
sign-off, which has not run on the slice yet.
