Integration notes
=================

``mtd`` is placed twice on the chip, for the low and the high beam, between the
pulse compressor to the north and the CFAR to the south. Both instances are
the same hard macro.

Placement and pins
------------------

The samples enter on the north edge at the centre and the results leave on
the south edge at the centre, so the block abuts its neighbours' streams
without a detour. The control port, both clocks, both resets and the scan
ports are on the west edge. The pin order on each edge is written by the
floorplan script and kept in the hand-off LEF.

All signal pins are on Metal2 to Metal5 inside the block's outline. No signal
may be routed over the block above Metal5: TopMetal1 carries the block's own
supply straps and TopMetal2 is free for the chip grid.

Supply
------

The supply pins are the TopMetal1 straps ``VDD`` and ``VSS``. The SRAM array
supply ``VDDARRAY!`` is joined to ``VDD`` inside the block. The chip grid
must join the TopMetal1 straps from TopMetal2 over the whole length of the
block. The static IR-drop limit of 3% per rail is shared: the block is
designed to 1.5% at its TopMetal1 pins, which leaves 1.5% to the chip grid.

Clocks and resets
-----------------

``clk_core`` (100 MHz) and ``clk_fabric`` (50 MHz) are asynchronous to each
other, and the block needs no phase relation between them. Each reset is
asserted asynchronously and must be held low for at least 160 ns. The block
synchronizes the release of each reset itself. ``test_mode`` and ``scan_en``
must be 0 in functional operation.

Timing at the ports
-------------------

The port budgets of the specification are counted from the mean arrival of
the block's clock at its port registers: 4.0 ns for the samples and the
results, 10 ns each way for the AHB-Lite port. In scan shift every listed
port has 10 ns of the 40 ns period each way.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Chain 0 is clocked
by ``clk_fabric`` and chains 1 to 7 by ``clk_core``. In shift both clock pins
are driven at 25 MHz with ``test_mode`` = 1 and ``scan_en`` = 1, which opens
every clock gate and holds every SRAM disabled.
