Window-1: clock window ECO on the routed release 1.1 database (trial)
======================================================================

Run window-1 is a fourth attempt at two release 1.1 targets that the
release misses: the spread of the ``clk_core`` clock pins at the slow
corner (sign-off's ``clock_skew_ns``, 0.539 ns against 0.5) and the port
registers' distance from the mean (``port_skew_ns``, 323 ps against 300).
It was a trial on the routed database of run release-1.1, not a release,
in which the stage ran only where ``CLOCK_WINDOW`` was set.

Diagnosis
---------

Arrivals of all 5,805 ``clk_core`` pins on the release-1.1 final database,
slow corner, sign-off's parasitics (OpenROAD probe with the port budgets'
own ``::clock_arrival::latencies``): mean 2.490 ns, 37 pins after 2.76 ns,
14 after 2.80 ns, 21 before 2.28 ns. The two ends:

- Latest: the writer's sample registers ``u_writer.smp_data_q[*]`` and
  ``smp_valid_q`` at 2.777 to 2.813 ns, port registers, on leaves 51 to 54
  of tile 3 (``sg13g2_buf_4``, 2 to 6 registers each). Their parent
  ``clkbuf_4_15_0_clk_tap_3_net_regs`` (``sg13g2_buf_8``, fanout 5) stands at
  (1816, 877) um and drives leaves 360 um away at the north edge: 138 ps out
  of the parent, 157 ps at the leaves' inputs, and 0.225 ns through a leaf.
  The lane 0 registers ``product_qa_q[26]`` and ``[27]`` at 2.81 ns are
  late on purpose: the timing ECO delays their clock for setup.
- Earliest: the read registers of bank 6 at 2.237 to 2.283 ns, behind the
  bank's read clock gate in tile 0, and the read registers of banks 0 and 5
  and some tile 0 leaves at 2.30 to 2.35 ns.

An estimate in the same session: the parent at ``sg13g2_buf_16`` brings
``smp_data_q[0]`` from 2.813 to 2.780 ns, and its leaves at
``sg13g2_buf_8`` to 2.746 ns; 14 pins move.

The stage
---------

flow/clock_window.tcl, sourced by the timing ECO after its clock delays
for setup and before its hold and setup repairs, on sign-off's parasitics:

- a port register more than 0.27 ns (0.3 less 30 ps for the reroute) after
  the registers' mean gets its leaf buffer and the leaf's parent one size
  up, each kept only where the register's clock comes earlier and the setup
  slack of what the buffer's registers capture and the hold slack of what
  they launch stay as they were or above the margins;
- a net whose clock pins come more than 0.46 ns (0.5 less 40 ps) before the
  latest pin gets its driver one size down at a time, kept on the same
  terms for hold where they capture and setup where they launch, and while
  the pins' transition stays under the clock leaves' bound of 0.2 ns; then
  whole delay buffers ahead of the driver where the earliest pin is still
  early, as many as keep the net's latest pin 10 ps under the block's
  latest, taken out again if hold or setup falls under its margin.

The first version took the port registers from the flow's constraints, in
which ``scan_en`` and ``test_mode`` are free: 3,926 registers, among them
the two lane registers delayed for setup, whose delay buffers it sized up,
which made them later (2.856 and 2.865 ns, dry run). Port registers are now
found with both inputs held at 0, as in mode ``func`` where sign-off counts
them (168 registers, against sign-off's 77 on ``clk_core`` and 79 on
``clk_fabric``), and a change that does not make the register earlier is
undone. The first version also inserted only whole delay buffers rounded to
the nearest count; at 0.197 ns a buffer (slow corner) none was inserted for
needs of 40 to 110 ps, hence the driver sizes first.

The run
-------

Inputs: the database of the first timing ECO round of run release-1.1
(commit a412054) and sign-off's parasitics of it; the second round run with
``CLOCK_WINDOW=1`` (flow of this record's commit), then the final stage and
a full sign-off of the base (``signoff run signoff/mtd.toml``, without the
release bars: a trial, not a release), in a build folder whose stages up to
the first timing ECO round are those of run release-1.1. The project's own
checks (scan shift, reset simulation, floorplan, hand-off, risk paths) were
not run on window-1. The stage's
report (``reports/clock_window.txt``): 5 drivers sized up (leaves 51 to 54
and their parent), 45 sized down, 13 delay buffers; 85 cells added,
resized or moved and 120 nets rerouted in the round, against 24 and 36
without the stage.

.. list-table:: Release 1.1 against window-1, base revision, mode func, sign-off's figures
   :header-rows: 1

   * - figure
     - target
     - release-1.1
     - window-1
   * - ``clock_skew_ns`` (slow)
     - at most 0.5
     - 0.539
     - **0.487**
   * - ``port_skew_ns``
     - at most 0.300
     - 0.323 (``smp_data_q[0]``)
     - **0.256** (``smp_data_q[8]``)
   * - mean ``clk_core`` insertion, slow
     - at most 3.0 ns
     - 2.490
     - 2.491
   * - clock-pin slew, typical
     - at most 150 ps
     - 114.1
     - 114.1
   * - ``clock_power_mw``
     - at most 6.7
     - 7.461 (of 13.60 mW)
     - 7.453 (of 13.59 mW)
   * - setup, slow
     - slack >= 0
     - +0.059
     - +0.010
   * - hold, fast
     - slack >= 0
     - +0.087
     - +0.082
   * - sign-off verdict (no release bars)
     -
     - PASS
     - SIGNOFF PASS, 30 checks

Excerpt of sign-off's report of window-1 (clocks, mode func):

::

    PASS  tree/func: 5892 clock pins
    PASS  port_skew/func/slow_1p08V_125C/clk_fabric: 0.074904 ns (at most 0.6), u_ahb.hold_wdata[3]_reg/CLK at 0.6396, mean 0.5647; 0 of 79 port registers over
    PASS  port_skew/func/slow_1p08V_125C/clk_core: 0.25609 ns (at most 0.5), u_writer.smp_data_q[8]_reg/CLK at 2.748, mean 2.491; 0 of 77 port registers over
    PASS  slew/func/typ_1p20V_25C: 114.1 ps (at most 150), u_ahb.hold_wdata[3]_reg/CLK; 0 of 5876 pins over
    PASS  port_skew/func/typ_1p20V_25C/clk_fabric: 0.042174 ns (at most 0.6), u_ahb.hold_wdata[3]_reg/CLK at 0.4011, mean 0.3589; 0 of 79 port registers over
    PASS  port_skew/func/typ_1p20V_25C/clk_core: 0.17188 ns (at most 0.5), u_writer.smp_data_q[8]_reg/CLK at 1.763, mean 1.591; 0 of 77 port registers over
    PASS  port_skew/func/fast_1p32V_m40C/clk_fabric: 0.024534 ns (at most 0.6), u_ahb.hold_wdata[3]_reg/CLK at 0.267, mean 0.2425; 0 of 79 port registers over
    PASS  port_skew/func/fast_1p32V_m40C/clk_core: 0.12942 ns (at most 0.5), u_writer.smp_data_q[8]_reg/CLK at 1.222, mean 1.092; 0 of 77 port registers over
    figures: clock_skew_ns=0.4865, port_skew_ns=0.2561, clock_power_mw=7.453, setup_slack_ns=0.01016, hold_slack_ns=0.08175, cell_area_um2=845815
    mtd: verdict PASS, release False

Cost: the lane multiplier path ``digits_q_q[4]`` to ``product_qa_q[27]``
of lane 0 keeps its clocks (2.814 and 12.451 ns against 12.453 ns) but
its data arrives 50 ps later (12.096 against 12.046 ns), so setup drops
from +0.059 to +0.010 ns. The resized parent (``sg13g2_buf_16``) stands in
lane 0's area; that the legalisation or the reroute around it slowed the
path is a guess that this run does not show.

Trace of the setup loss
-----------------------

The path was timed again on both final databases with sign-off's slow-corner
parasitics in mode ``func``, which reproduces sign-off's +0.0585 and
+0.0102 ns. Neither clock of the path changed, and no data cell of it was
resized, moved or buffered; its own routes are the same.

.. list-table::
   :header-rows: 1

   * - stage (slow, ns)
     - release-1.1
     - window-1
   * - ``_38123_/Y`` (o21ai_1), load 8.99 to 9.66 fF
     - 0.2374
     - 0.2453
   * - ``_38125_/Y`` (a21oi_2), load 11.13 to 14.01 fF
     - 0.1158
     - 0.1270
   * - ``_38127_/Y`` (o21ai_1), load 8.18 to 9.76 fF
     - 0.2163
     - 0.2396
   * - data arrival at ``product_qa_q[27]_reg/D``
     - 12.0460
     - 12.0962
   * - slack
     - +0.0585
     - +0.0102

The added load is coupling to ``net30619``, a 74 fF fanout net of lane 0.
The stage sized ``clkbuf_4_15_0_clk_tap_3_net_regs`` from ``buf_8``
(6.24 um wide) to ``buf_16`` (12.0 um), which did not fit where it stood,
and legalization moved six lane 0 cells beside it, ``_37543_`` among them,
a load of ``net30619``. That net was routed again on the Metal3 tracks next
to the carry chain (y = 868.1 to 872.8 um against 876.5 to 880.3 um).
Putting release 1.1's parasitics back on the three nets gives +0.0638 ns,
so the coupling accounts for the loss. The stage's guard could not see it:
it times only the registers of the changed clock net, on parasitics read
before the move and the reroute.

Fix, in the flow since commit 7a89004: a clock buffer is sized up only where
the larger cell fits at its place without moving another cell. On window-1
that drops the ``buf_16`` alone; estimated on its parasitics, the port
figure becomes 0.289 ns, the spread stays, and setup returns to about
+0.064 ns. The stage now runs in every timing ECO's second round, and it
also keeps the block's worst clock-pin slew since commit 183903e (run
route-9). The reroute of the clock nets that the stage changes can still
couple onto data nets; the second round's sign-off figures are the check.
