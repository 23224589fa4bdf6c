Clock-pin slew at lone sinks, route-7
=====================================

Run signoff-3 on the route-6 layout missed one target, the clock-pin slew at
the typical corner, on two of 5,876 pins::

    u_gate_seq.zero_q[5]_reg/CLK   256.8 ps (limit 150)
    u_gate_seq.zero_q[4]_reg/CLK

Both registers stand beside the banks that they serve, 737 um apart, and
the clock tree hung them on one leaf 1.2 mm from the farther one, behind a
long-wire buffer (``wire35900``) that the timing ECO had already sized to
``sg13g2_buf_16``. Run route-7 rebuilds the layout from the clock-tree stage
with the fix of the third attempt below. Eight threads for every stage.

Cause
-----

A trial of the clock-tree stage on the scan database (the same tree as
route-6 before any repair) measured every register and SRAM clock pin
against the driver of its net, with the placement estimate at the slow
corner. Of 5,892 clock pins, 39 on 13 nets stand more than 400 um from their
driver, and only these go far over the limit. Up to 400 um the estimated
slew stays under 145 ps.

.. list-table::
   :header-rows: 1

   * - clock pins
     - distance to the driver
     - estimated slew, slow corner
   * - ``u_gate_seq.zero_q[11]``, ``zero_q[10]``
     - 1,692 and 1,237 um
     - 700 and 664 ps
   * - ``u_gate_seq.zero_q[5]``, ``zero_q[4]``
     - 1,259 and 522 um
     - 357 and 258 ps
   * - 22 hold registers of ``u_lane[3]``, 8 of ``u_lane[1]``
     - 405 to 646 um
     - 170 to 259 ps
   * - ``u_operand.g_entry[0].sample_q[146]``
     - 419 um
     - 240 ps
   * - 6 of ``u_ahb.hold_wdata`` (``clk_fabric``)
     - 484 to 542 um
     - under 150 ps

In route-6 the later stages repaired most of these by buffering and sizing
on the global routes, and left the two on the longest wire. The tree builder
clusters sinks, but on a gated or sparse net the leaf at a branch point of
the tree can lie far from the registers it drives.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - result
   * - 1 (route-4 to route-6)
     - the timing ECO upsizes the driver of a clock net whose pins are slow
     - the driver was already ``sg13g2_buf_16``; 256.8 ps stays
   * - 2 (trial on a copy of the route-6 database, not kept)
     - a buffer beside the loads of ``wire35900``
     - the two loads are 737 um apart, so one buffer serves only one of them
   * - 3 (route-7, commit 1fcf85a)
     - after the tree, a leaf buffer (``sg13g2_buf_4``) beside every clock
       pin whose driver stands over 400 um away, shared by such pins of one
       net within the cluster diameter of 60 um
     - 22 buffers for 39 pins (build/mtd/cts/reports/lone_sinks.txt);
       98.1 ps worst clock-pin slew at the typical corner

The buffers add about one buffer delay to the moved pins. None of them is a
``clk_core`` port register. The six ``clk_fabric`` write-data registers were
the latest of their clock at 71 ps after its mean in the trial, far inside
the port window of 500 ps.

Results
-------

Figures at global route are the flow's estimates; after routing they are
sign-off's extraction (run correlation-1), and the last row is sign-off's
own (run signoff-4).

.. list-table::
   :header-rows: 1

   * - stage
     - setup slow (ns)
     - TNS (ns)
     - hold fast (ns)
     - hold slow (ns)
   * - clock tree, before repair
     - -0.418
     - -1.901
     - -0.590
     - -1.109
   * - clock tree, after repair
     - -0.006
     - -0.006
     - +0.143
     - +0.173
   * - global route, after repair (0 overflow)
     - -0.321
     - -0.969
     - +0.100
     - +0.262
   * - detailed route (0 router violations, 0 antenna nets)
     - +0.134
     - 0
     - +0.028
     - +0.188
   * - timing ECO round 1
     - +0.133
     - 0
     - +0.076
     - +0.218
   * - timing ECO round 2 (17 cells, 27 nets rerouted)
     - +0.134
     - 0
     - +0.083
     - +0.218
   * - sign-off, signoff-4
     - +0.134
     - 0
     - +0.083
     - +0.218

.. list-table::
   :header-rows: 1

   * - figure
     - route-6 (signoff-3)
     - route-7 (signoff-4)
   * - clock-pin slew, typical corner
     - 256.8 ps on 2 pins over 150
     - 98.1 ps
   * - port registers against the mean arrival
     - 483.0 ps
     - 465.0 ps
   * - setup, slow corner
     - +0.230 ns
     - +0.134 ns
   * - hold, fast corner
     - +0.082 ns
     - +0.083 ns
   * - cell area (final)
     - 866,459 um2
     - 867,247 um2
   * - power on the workload
     - 14.5 mW
     - 14.5 mW

Stage times: clock tree 204 s, global route 336 s, detailed route 888 s,
timing ECO rounds 527 and 309 s. The setup slack fell by 96 ps against
route-6 and stays positive at every corner. Its worst path now runs through
lane 0's multiplier, from ``u_lane[0].u_mac.weight_re_q[9]_reg`` to
``u_lane[0].u_mac.product_qa_q[27]_reg``.

The first sign-off run of this layout, inside ``make -j2 signoff``, ended
SIGNOFF FAIL on one item only: signoff/pending still held the row of the
clock-slew miss, which no longer failed. The row was removed and the base
sign-off run again on the same database (signoff-4).
