First scan stitching and clock tree
===================================

The scan and clock tree stages were run on the database of place-1 (commit
7e2aad9 with the new stage scripts), eight threads. Scan stitching took 80 s
and the clock tree with repair 192 s.

Scan chains
-----------

Stitching found 87 clk_fabric and 5,788 clk_core scan flip-flops. Chain 0
holds every clk_fabric register, and chains 1 to 7 hold the clk_core
registers in seven slices across the core, each ordered in 40 um bands.
The shift enable was buffered by repair_design into a tree of 1,383
buffers. Its tail reached the history banks' A_MEN pins 1.1 ns late, which
setup repair in the same stage recovered::

    [INFO FLW-0043] chains of 87, 826, 827, 827, 827, 827, 827, 827 flip-flops
    [INFO RSZ-0038] Inserted 1383 buffers in 90 nets.
    slow worst slack 0.019 ns, tns 0.000 ns

The floorplan check passed every item on the stitched database and again
after the clock tree::

    PASS  scan:chains            8 chains of 87 826 827 827 827 827 827 827 flip-flops
    PASS  utilization            53.6 % (cells 824403 um2, macros 2054914 um2, core 5375893 um2)

The shift simulation (scripts/scan_shift.sh) moved a pseudo-random pattern
through every chain at its stitched length, on both databases. With one
length changed by one it failed that chain, as it must.

Clock tree
----------

The tree used 1,621 buffers, and 174 delay buffers to balance the registers
against the SRAM branch. Setup repair then needed 56 resizes, and hold
repair 445 buffers.

.. list-table::
   :header-rows: 1

   * - point
     - WNS slow (ns)
     - TNS slow (ns)
     - hold fast (ns)
     - hold slow (ns)
     - cells
     - cell area (um2)
   * - placed (place-1)
     - +0.024
     - 0
     - -0.241
     -
     - 41,606
     - 740,654
   * - stitched
     - +0.019
     - 0
     - -0.224
     -
     - 42,987
     - 754,743
   * - tree built
     - -1.812
     - -130.5
     - -0.837
     - -1.491
     -
     -
   * - tree repaired
     - +0.009
     - 0
     - +0.035
     - +0.044
     - 46,594
     - 824,403

Clock latency at the registers and SRAMs (report_clock_latency)::

    slow  clk_core    3.844 to 5.155 ns, 1.312 ns apart
    fast  clk_core    1.839 to 2.672 ns, 0.833 ns apart
    slow  clk_fabric  0.463 to 0.543 ns, 0.080 ns apart

report_clock_skew gives 2.277 ns for clk_core at setup, because it also
counts the clock gates' CLK pins as targets.

Before repair, the flow mode's scan_en constraint produced 7,948 hold
misses of up to 3.2 ns. Its input delay is given against both clocks, so
hold was checked from the clk_fabric arrival to clk_core registers, 2 ns
later. The stage drops that cross-clock hold check. Sign-off holds scan_en
by case analysis in every mode, so no such path exists there.

Diagnosis
---------

The clk_core tree is the limit. Its latency is 3.8 to 5.2 ns at the slow
corner, with 1.3 ns between the earliest and latest sink. The root enters at
the west pin and drives one H-tree across the 4.2 mm core, and the 89 clock
gates each start a subtree that is balanced afterwards with delay buffers.
Sign-off allows registers on port paths 300 ps from the mean arrival (500 ps
with macros), and at global route the sample inputs already miss hold by
0.22 ns against that mean. The setup margin of 9 ps is also too small to
survive routing. The next tree should start from a buffer at the centre of
the spine and carry its trunk on Metal4 and Metal5, with the clock wire
model set to those layers, so that both the latency and its spread shrink
with the trunk.
