Static IR drop fed at the chip grid's crossings
===============================================

Run signoff-2 gave a static drop of 0.036% on ``VDD``. With no
``power.sources`` in the configuration, sign-off feeds a net over every one
of its block pins, and the block's pins are TopMetal1 straps over the whole
height of the block::

    note: static, with ideal supplies: VSS over its 336 pin shapes on TopMetal1; VDD over its 333 pin shapes on TopMetal1

A chip does not hold a strap at its supply voltage over its whole length. It
feeds it where its own TopMetal2 straps cross it. The figure therefore rested
on a feed that no chip gives.

Fix
---

doc/integration.rst now states the chip grid that the block assumes:
horizontal TopMetal2 straps 10 um wide, ``VDD`` and ``VSS`` alternating every
100 um (each net every 200 um), with a ``VSS`` strap on the block's centre
line. ``scripts/ir_sources.tcl`` reads the database, finds every TopMetal1
strap of each supply pin and writes one source where it crosses a chip strap
of its net, as ``power.sources`` for sign-off. It fails if a strap misses a
crossing or a net has none::

    VDD: 111 straps, 6 rows at 140.71, 340.71, 540.71, 740.71, 940.71, 1140.71 um, 666 points
    VSS: 112 straps, 7 rows at 40.71, 240.71, 440.71, 640.71, 840.71, 1040.71, 1240.71 um, 784 points

The ir check was run alone on the signoff-2 database, with its configuration
including the generated sources (``signoff run ... --only ir``), once at the
assumed pitch and once at a 1,000 um pitch (``IR_PITCH=1000``), which leaves
one ``VSS`` strap on the centre line and ``VDD`` straps at 140.71 and
1,140.71 um::

    PASS  ir           2 of 2 items passed, 674 s
            note: static, with ideal supplies: VSS at the 784 points of power.sources; VDD at the 666 points of power.sources
    drop/VDD  0.037667 % (at most 3), 0.452 mV at clkbuf_leaf_98_clk_core_regs (2129.24, 1042.83)
    drop/VSS  0.023667 % (at most 3), 0.284 mV at delaybuf_88_clk_core (1769.72, 933.357)

Results
-------

The workload's power was 13.5 mW in each run.

.. list-table::
   :header-rows: 1

   * - feed
     - sources (``VDD``, ``VSS``)
     - ``VDD`` drop
     - ``VSS`` drop
     - of the block's 1.5%
   * - every pin over its length (signoff-2)
     - 333, 336 pin shapes
     - 0.036% (0.429 mV)
     - 0.023% (0.272 mV)
     - 2.4%
   * - crossings at 200 um pitch
     - 666, 784 points
     - 0.038% (0.452 mV)
     - 0.024% (0.284 mV)
     - 2.5%
   * - crossings at 1,000 um pitch
     - 222, 112 points
     - 0.054% (0.649 mV)
     - 0.040% (0.477 mV)
     - 3.6%

Feeding at the crossings raises the drop by about 5% of its value, and a
grid five times sparser raises it by half. The drop is mostly along the
Metal1 rails between the TopMetal1 straps, as the strap pitch's comment in
flow/settings.tcl records, and the straps themselves carry little of it. The
worst cells of both nets are clock buffers in the spine. The
block stays far inside its 1.5% share, and the chip keeps its own 1.5%.

Not checked
-----------

Each source is a square of the strap's width (2.2 um) at the crossing, so
the TopVia2 arrays and the TopMetal2 straps are taken as ideal. The drop in
the chip grid itself is the chip's. The power is the workload's average,
and no dynamic drop was computed. The grid was not shifted against the
block, since the alignment is stated as a requirement on the chip.
