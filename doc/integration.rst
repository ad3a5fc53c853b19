Ophelia-CHN integration notes
=============================

``chn_top`` is a hard block with an L-shaped outline that wraps the chip's
channel switch. The switch takes the northeast quarter of the block's
bounding box, and nothing of ours is drawn there. Four ``chn_slice``
instances, the hub (AXI registers, coefficient store and merger) and three
SRAMs fill the L. The exact outline follows from the slice's abstract and is
given in the design specification (Top floorplan) and, once built, in the
block's LEF.

::

    +--------------+--------------+
    | slice 0      |              |
    +--------------+    notch     |
    | slice 1      |  (channel    |
    |              |   switch)    |
    |              +----out_*-----+
    |              | hub, SRAMs   |
    +--------------+--------------+
    | slice 2      | slice 3      |
    |              |              |
    +--------------+--------------+
      smp* on the west edge; AXI, clocks, resets and scan on the
      south edge under strip E', east of slice 3

Pins
----

==================================== ==================================================
interface                            place
==================================== ==================================================
``smp0_*``, ``smp1_*``, ``smp2_*``   west edge, each beside the slice it feeds, Metal3
``smp3_*``                           west edge, at the mouth of channel B, Metal3
``out_*``                            south edge of the notch, next to its inner corner,
                                     facing the channel switch, Metal2
``s_axi_*``, ``irq``                 south edge under strip E', Metal2 and Metal4
``clk``, ``axi_clk``, ``rst_n``,     south edge under strip E', beside AXI, Metal2
``axi_rst_n``                        and Metal4
``scan_*``, ``test_mode``            south edge under strip E', Metal2 and Metal4
supplies (VDD, VSS)                  TopMetal1 stripes over the whole L
==================================== ==================================================

The boundary budgets are the specification's and stand in the hand-off SDC:
the sample inputs arrive from across the die, and the merged output and
``out_ready`` are timed for the abutting switch.

Clocks and resets
-----------------

* ``clk`` is the 115 MHz core clock. ``axi_clk`` must be made by the chip as
  a divide-by-two of ``clk``, with its rising edges aligned to those of
  ``clk`` at our pins. The block times the two together with no exception,
  so any skew between them at the pins comes off its crossing margins.
* In shift mode the chip bypasses the divider, and ``axi_clk`` follows
  ``clk`` edge for edge at 25 MHz.
* ``rst_n`` and ``axi_rst_n`` are asynchronous and active low. Each is
  synchronised inside the block on its own clock, and each may be asserted
  alone. Their minimum lengths and their effects are given in the interface
  specification. Both clocks must run while a reset is asserted.
* ``test_mode`` bypasses the reset synchronisers, so the reset ports act
  directly in test.

Power
-----

The block's supply pins are its TopMetal1 stripes, running north to south at
the slices' pitch. Nothing of ours is drawn on TopMetal2, which belongs to the
chip. We assume that the chip runs TopMetal2 straps east to west over the
whole L in VDD and VSS pairs, at the pitch given in the design specification
(Top power grid), with a via array wherever a strap crosses one of our
stripes of the same net. Those crossings are the feed points of the block's
static IR analysis. Their exact positions will be taken from the top grid
script, which does not place them yet.

The static drop limit of 3% (36 mV of 1.2 V) per rail is split between the
block's levels, 2.0% for the slice and 1.0% for the top, measured from the
assumed crossings. The chip's own drop down to those crossings is outside
this budget.

Scan
----

The block has five chains, from ``scan_in[k]`` to ``scan_out[k]``, with
``scan_en`` and ``test_mode`` high in shift mode (25 MHz).

* Chains 0 to 3 run on ``clk`` through slices 0 to 3 in turn and then
  through top registers. Each slice's part ends in a lockup latch.
* Chain 4 holds the ``axi_clk`` registers.

In the signed-off layout each slice has four chains of 558 or 559 flops, so
chains 0 to 3 of the top hold 2,631, 2,635, 2,635 and 2,636 flops and chain
4 holds 101 (run 2026-12-25-levels-signoff). The kit-update ECO keeps them.

Hand-off views
--------------

``make handoff`` writes the views of the top after the kit update into
``build/handoff``, from the ECO's routed database. Liberty and SPEF are
written one corner a session, and the Liberty from the functional SDC without
its driving cells.

======================= ================================================= ==========================
view                    contents                                          file
======================= ================================================= ==========================
GDS                     the top with its slices and SRAMs merged          ``chn_top.gds``
LEF                     bounding box 3,102.72 x 3,281.04 um, the L on     ``chn_top.lef``
                        the overlap layer, blockages cut to the L on
                        Metal1 to TopMetal1, TopMetal2 free, TopMetal1
                        supply pins
Liberty                 slow, typical and fast corners                    ``chn_top_CORNER.lib``
netlist                 routed Verilog netlist with SRAM and slice        ``chn_top.v``
                        instances
SPEF                    extracted parasitics of the top, per corner,      ``chn_top_CORNER.spef``
                        with the updated kit's rules
SDC                     functional and shift modes                        ``chn_top_func.sdc``,
                                                                          ``chn_top_shift.sdc``
======================= ================================================= ==========================

The LEF can only give the L by the overlap layer and by its blockages, so a
floorplanner that reads the size alone must be told that the northeast
quarter, from (1,551.36, 1,640.52) um, is free for the channel switch. The
SPEF covers the top's own nets; each slice's parasitics stay inside its
Liberty view, and its routed netlist and SPEF are in ``build/chn_slice_eco``.
