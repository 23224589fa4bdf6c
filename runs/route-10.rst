Route-10: the base with spare cells to sign-off (trial)
=======================================================

Run route-10 built the base from a clean clone of commit 49f6a1f, with
flow/clock_window.tcl of commit 183903e, from release 1.1's global
placement (which the flow reproduced bit for bit), and ran the base's
sign-off configuration without the release bars and the project's own base
checks (``make signoff_base``). Its flow equals that of commit 910dff9 for
the base. Route-9, the same flow before the fabric reset of the spare
flip-flops and the window's slew bound, is the base of trial eco-metal-1.

What changed against release 1.1: 2,205 spare cells inserted after global
placement (runs/spares-1.rst), ``res_flag`` through a port buffer, and the
clock window in the timing ECO's second round, which sized 271 leaf drivers
down and added 99 delay buffers to early leaves, and sized none up (no
larger cell fitted where it stood).

Figures
-------

Sign-off's figures, base revision, mode ``func``:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release-1.1
     - route-9
     - route-10
   * - setup, slow
     - slack >= 0
     - +0.059
     - +0.091
     - +0.053
   * - hold, fast / typical / slow
     - slack >= 0
     - +0.087 / +0.164 / +0.286
     - +0.081 / +0.163 / +0.290
     - +0.083 / +0.160 / +0.278
   * - ``clock_skew_ns`` (spread, slow)
     - at most 0.5
     - 0.539
     - 0.493
     - 0.501, missed by 0.6 ps
   * - ``port_skew_ns``
     - at most 0.300
     - 0.323
     - 0.211
     - 0.208
   * - mean ``clk_core`` insertion, slow
     - at most 3.0 ns, no worse than release 1.1
     - 2.490
     - 2.519
     - 2.524
   * - slow minus fast
     - at most 1.7 ns
     - 1.40
     - 1.41
     - 1.42
   * - clock-pin slew, typical
     - at most 150 ps
     - 114.1
     - 132.6
     - 107.9
   * - ``clock_power_mw`` (of ``power_mw``)
     - at most 6.7
     - 7.46 (13.60)
     - 7.96 (14.55)
     - 7.95 (14.54), of which 0.445 mW the spare flip-flops
   * - cell area (um2)
     -
     - 846,011
     - 871,785
     - 871,952
   * - crossings
     - pass
     - pass
     - fail (fabric spares)
     - pass
   * - sign-off verdict
     -
     - PASS
     - FAIL: crossings, record
     - FAIL: record only

The record check failed because runs/signoff.csv held release 1.1's cell
area, power and excepted endpoints, and it was then renewed from route-10's
final database (``signoff run signoff/mtd.toml --only
slack,power,routing,size,placement,constrained,exceptions --record``); the spares add 26,467 um2 and the
spare flip-flops' clock pins 0.445 mW (the sum over the 109 spare
flip-flops in sign-off's power report). Without them the clock power is
7.51 mW, 0.05 mW over release 1.1. The window's delay buffers raise the mean
insertion delay by 34 ps; its slew bound keeps the worst clock-pin slew
under release 1.1's. The spread is 0.6 ps over its target, between two
leaves that the window left alone.

Project checks: scan shift through all eight chains (89 and 842 or 843
flip-flops, the spares included), the four-state reset simulation and its
bad input, the floorplan and scan check (utilization 52.2% on the design's
own cells, spares 26,467 um2 more), ``make spare_reach`` on the placed
database (worst 144 um, and failing on the copy without the pocket
clusters), the hand-off views (12 views and the spare list) and the risk
paths (failing on the SPEF without a clock net) passed.

::

    PASS  setup/func/slow_1p08V_125C 0.053479 ns (at least 0), u_lane[0].u_mac.digits_q_q[4]_reg/Q to u_lane[0].u_mac.product_qa_q[26]_reg/D
    PASS  port_skew/func/slow_1p08V_125C/clk_core 0.20796 ns (at most 0.5), u_writer.smp_data_q[14]_reg/CLK at 2.732, mean 2.524; 0 of 79 port registers over
    PASS  slew/func/typ_1p20V_25C 107.91 ps (at most 150), spare_g161_sdfrbpq_1_14/CLK; 0 of 5985 pins over
    PASS  crossings/unlisted/func 0 crossings with no [[crossing]] entry
    PASS  equiv/registers 5876 of 5876 registers' next states proved equal to the synthesised netlist
    SIGNOFF FAIL mtd (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The lock was not compared in this run, which ran outside the project's
checkout.

The final DEF and GDS of route-10 have the digests in eco/base.sha256.
